Release 2.1: ing_ready at a core reset, and the timers' first period
====================================================================

Release 2.1 repairs two rules of the interface specification (Resets; Release) that release 2.0's
RTL broke, lays the block out again with the same flow and signs the layout off at both grades
(plan, Release 2.1). This record gives the runs in order: the held testbench on release 2.0's RTL,
the RTL change, the layouts, and the runs of record. Each layout was built by ``make final``.

The held testbench on release 2.0's RTL
---------------------------------------

The lock's testbench now holds ``ing_ready`` low from the edge that samples ``core_rst_n`` low
(``tb/mru_tb.sv``) and bounds every skip below by ``timeout_limit`` prescale periods after the
arrival of the cell behind the missing sequence (``tb/mru_ref_pkg.sv``). With that testbench and
release 2.0's RTL (a worktree of 1899122 with the lock's two files), ``make bench`` printed ``24 of
24 runs failed``:

* every run, at its first reset: ``ing_ready not low after an edge that samples core_rst_n low``
  (46 errors in all);
* the stale run at 0.8 and 0.941 ns: ``flow 8 skipped 1 sequences before 6 at cycle 1951, expected
  1958 to 1996``, a skip seven cycles before the lower bound (prescale 15, limit 8), and two
  window-return errors that follow from it.

The RTL change
--------------

``mru_resets`` drives the ingress hold from the pin as well as from its capture flop
(``core_reset_pin | ~core_rst_n``), so the ``ing_ready`` register is low after edge ``n``. In
``mru_release`` a timer on a tick either expires, when its count already equals the limit, or
counts, so it expires at its limit + 1st tick, and a skip comes between ``timeout_limit`` and
``timeout_limit`` + 1 periods after the timer starts or restarts. No register was added or removed.
Of the rules of the Resets section only ``ing_ready`` is fixed from edge ``n``, and the release
unit's timers are the only count of prescaler ticks. With the change, ``make bench`` printed ``0
of 24 runs failed`` (3 min 52 s).

Synthesis kept 15,886 registers of the new RTL under their names and removed three unused bits
(``u_ingress.entry_beat0[263]``, ``entry_beat0[7]`` and ``first_beat[7]``; the synthesis register
list). ``make equivalence-rtl``, the netlist of the new RTL against release 2.0's RTL (commit
1899122) as the golden side, ended ``NOT-EQUIVALENT, 1944 outputs and 1337 box pins compared`` in 95 s, as it must:
the first difference is at ``ing_ready`` in frame 8, and the diagnosis found 81 points that differ,
listing 16 (``u_ingress.ing_ready`` and 15 bits of ``u_release.ticks``), with 35,107 left undecided.
It is therefore no proof that nothing else changed. What covers the change are the held runs: the
testbench at both periods and sign-off's gate-level simulation at both grades, on the netlist of
the layout, and the equivalence of that netlist with the new RTL (sign-off ``equiv``;
``make equivalence`` on the placed netlist: ``EQUIVALENT, 1924 outputs and 1337 box pins
compared``).

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - commit
     - layout
     - result
   * - 063e271
     - the first run of the new RTL
     - stopped after global placement: timing-driven placement strung seven repeaters between
       ``egr_data[26]`` and its register's output inverter, and the egress output trace, which
       followed eight drivers, could not reach the register
   * - 4c6bb48
     - the trace follows up to 16 drivers and names them when it fails
     - GDS; sign-off at the fast grade ``--only slack,electrical``: electrical passed, slack
       failed 34 of 36: setup +11.9 ps, hold -1.6 ps at FF in func and shift on
       ``u_egress.cfg_table_rdata[26]`` to ``u_config.cfg_resp_word[58]``
   * - da009bd
     - the last hold fix takes paths between registers with 50 ps of setup to spare
     - GDS; slack and electrical passed, setup +11.9 ps, hold +1.8 ps
   * - 4176668
     - the same files but for ``tb/pending``: the layout of record
     - the same final DEF (MD5 0a2677dd...) in three builds

The hold miss of the second layout was a path between registers launched behind the release gate
and captured behind the ungated branch and the response gate, 46 ps later, with no hold buffer on
it. The last hold fix took only paths from input pins. Its views read that endpoint at +0.50 ps, so
the extended fix took it and three other response-word bits fed by the table read, with 56 port
paths, in one round; none was left for lack of setup (the least setup at those endpoints in any
view was 331 ps).

``core_rst_n`` to the ``ing_ready`` register, on the layout of record (fast grade, sign-off's
timing): setup +76.7 ps at SS and +173.3 ps at FF, hold +26.1 ps at FF and +54.5 ps at SS.

Runs of record
--------------

The layout of record is that of commit 4176668, built by ``make final`` in two clean checkouts;
their final DEFs have the same MD5 as each other and as the working build (0a2677dd...). Each
grade's run with ``--record`` ran in one of them. The first run of the mission grade was stopped by
the machine's memory limit while the fast grade's ran beside it with another job, and was started
again once that job had ended.

.. list-table::
   :header-rows: 1

   * - run
     - verdict, as printed
   * - ``signoff run signoff/mru_fast.toml --record``
     - ``SIGNOFF OPEN mru_fast (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/mru.toml --record``
     - ``SIGNOFF OPEN mru (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``

Figures of the layout of record, fast grade (sign-off ``slack``, ``power``, ``goals``, ``ir``,
``clocks``):

::

   pass setup/func/SS: 0.011881 ns (at least 0), pl3_rx_data[0] to u_rx3.write_pointer[1]$_DFF_P_/D
   pass hold/func/FF: 0.001794 ns (at least 0), pt_in[83] to u_passthrough.stage1[83]$_SDFF_PP0_/D
   pass hold/shift/FF: 0.002219 ns (at least 0), u_egress.cfg_table_rdata[30]$_DFF_P_/QN to u_config.cfg_resp_word[62]$_DFF_P_/D
   pass total: 105.9 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.4851 % (at most 2), 10.4 mV at u_reorder2.u_table.u_ram (56.338, 43.272)
   pass port_skew/func/SS/core_clk: 0.024268 ns (at most 0.04), ... 0 of 5832 port registers over
   pass cell_area_um2: 10943 (at most 11440)
   pass synth_cells: 47730 (at most 52500)

Mission grade, the same layout (``core_clk`` 0.941 ns):

::

   pass setup/func/SS: 0.084691 ns (at least 0), lnk_rst_n to u_resets.link_reset_pin$_DFF_P_/D
   pass hold/func/FF: 0.001794 ns (at least 0), pt_in[83] to u_passthrough.stage1[83]$_SDFF_PP0_/D
   pass hold/shift/FF: 0.002219 ns (at least 0), u_egress.cfg_table_rdata[30]$_DFF_P_/QN to u_config.cfg_resp_word[62]$_DFF_P_/D
   pass total: 92.23 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.2684 % (at most 2), 8.88 mV at u_reorder2.u_table.u_ram (56.338, 43.272)
   pass port_skew/func/SS/core_clk: 0.024268 ns (at most 0.04705), ... 0 of 5832 port registers over

The worst ``core_clk`` path at the mission grade is +152.9 ps (``pl3_rx_data[0]`` to
``u_rx3.write_pointer[1]``); the ``lnk_rst_n`` path on ``lnk_clk`` sets the worst figure, as in
release 2.0.

The mutant check drew the same 30 mutants as on release 2.0's netlist and caught 24 at each grade,
with the same survivors (11, 13, 21, 25, 31 and 34), so the two rows of ``tb/pending`` stay. The
gate-level simulation passed at both grades on the layout of record's netlist, and its two
pending rows left.

The project's own checks on the layout of record (the working build of 4176668's files unless
said otherwise):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make hold-buffers``
     - ``PASS hold buffers: 4745, limit 11000``: 440 BUFx2, 3,847 HB, 458 larger (release 2.0: 463,
       3,896, 451 of 4,810); the 60 BUFx2 of the last hold fix are counted apart
   * - ``make setup-path-holds`` on the fast grade's record run
     - ``PASS worst setup path at SS: +0.0119 ns from pl3_rx_data[0] to u_rx3.write_pointer[1]$_DFF_P_
       ..., 8 cells, no hold buffer``
   * - ``make vt-mix``
     - ``PASS vt mix: SLVT 7.3% of 70610 cells, limit 28%``
   * - ``make spare-report``
     - ``PASS spares: 700 cells, 86.27 um2, none in a keep-out or pass-through column, no flop below a
       local gate``; none in use
   * - ``make check-floorplan``
     - keep-outs, pins (3,870 on their edges and layers, in order), pass-through columns, chains
       (20 of 432 to 960 flops) and layers passed
   * - ``make clock-report`` on the final database with the fast run's SS parasitics
     - ``core_clk`` insertion / skew 321.6 / 38.8 ps slow, 213.3 / 23.1 ps fast; ``lnk_clk`` 234.8 /
       7.9 ps slow, 162.6 / 8.2 ps fast; gate spread 0.1 ps; nine SRAM clock pins each behind one
       regional gate; gated share 91.4%
   * - ``make gate-enables`` on the final database (no parasitics)
     - regional setup >= +67.6 ps (north gate), hold >= +183.7 ps; local setup >= +215.1 ps, hold
       >= +84.9 ps
   * - ``make scan-shift`` in the clean checkout of the fast grade's record
     - ``20 passed, 0 failed``, chains of 432 to 960 flops
   * - ``make xcheck``
     - ``17 passed, 0 failed``
   * - ``make power-domains`` and ``make power-split`` on the fast run's power table
     - ``core_clk`` 91.18 mW (54.69 of cells and SRAM views, 36.49 of SRAM power that the
       specification adds), ``lnk_clk`` 13.47, leakage 1.27, 105.92 in all; macros 28.09, clock
       network 6.99, registers 14.87, combinational logic 18.12, hold buffers 1.36 of a table total
       of 69.43 mW

In the working build, ``make scan-shift`` first failed on all 20 chains: ``make check-floorplan``
had run placement again, since the flow's settings file had changed after that build's placement,
and the placement stage wrote its own chain list over the one that the tree stage had written for
the final layout. The clean build passed. The hazard is listed in the release notes.

The metal-only change's steps (``eco/``, outside the build and CI) ran on this layout with ``make
eco-standin`` in the working build of 4176668's files: M6 free on 1,017 of 2,645 tracks over the
east memory column (1,204 taken by signal wires, 424 by supply wires); nine stand-in nets routed on
M1 to M6 with no router marker, spliced, compared and streamed, every via of the changed nets in
the GDS (2 min 12 s).

Hand-off
--------

In the clean checkout of the fast grade's record run, moved to faff0ae (documents only after the
record), ``make handoff`` wrote both grades' views with the fast run's parasitics and named both
record runs; the manifest says ``working tree clean``. Release 2.0's views for the baseline were
written by ``make final`` and ``make handoff`` in a worktree of 1899122, with no sign-off run; that
``make final`` gave release 2.0's record DEF again (MD5 87166aaf...). The comparison found the LEF
and the four SDC sources the same as release 2.0's, and 30,920 differences in all, each the
reference pin of a port budget in a resolved SDC file. Every model lies within 1.01 ps of flat
timing. ``make handoff-check`` with that baseline printed ``8 passed, 1 failed``, the database
check failing on its count of nets (73,579 in the DEF, 73,577 in the database), as in release 2.0.

Release checks
--------------

In a clean checkout of faff0ae (the record committed), with the lock beside it and an empty build,
``make signoff`` rebuilt the layout (final DEF MD5 0a2677dd..., the record's) and printed
``SIGNOFF OPEN mru_fast (not signed off): 28 passed; open: mutants`` and ``SIGNOFF OPEN mru (not
signed off): 28 passed; open: mutants``, then ``8 passed, 2 failed`` with all eight own checks
passed (72 minutes). CI (``.ci/run``) in a fresh clone of f6a4bba with an empty HOME printed ``6
passed, 0 failed`` and ended after 495 s beside that run. Not run: the release runs
(``--release``), ``make proofs``, and the four-state simulator on the mutant tests.
