Release 2.0: the 1.25 GHz speed grade
=====================================

Release 2.0 closes the block at ``core_clk`` 0.800 ns and signs the one layout off at both grades
(plan, Release 2.0: the 1.25 GHz speed grade). This record follows the layouts of the release in
order: the first placement and routed layout at 800 ps with release 1.5's RTL, the RTL changes,
the hold and routing changes, and the layout of record. Each layout was built by ``make final`` in
a worktree of the commit named, and judged by sign-off runs with ``--only`` in their own ``--out``
folders unless the row says otherwise. The runs of record are in the last section.

First placement and first routed layout
---------------------------------------

With synthesis and the flow pointed at 0.800 ns and release 1.5's RTL (commit 1ba1971), the first
placement had 92 endpoints within 30 ps of failing and 50 failing, at the slow corner with ideal
clocks and placement parasitics (``scripts/setup_endpoints.tcl`` on ``3_place.odb``; classes in
the plan). Its worst path was ``u_rx0.release_free`` to reorder memory 2's address (-35.3 ps).
After the tree, before repair, the worst path was the output ``pl2_tx_data[210]`` at -158.5 ps
with 638 endpoints short; the flow's repair ended at +17.8 ps (flow estimate) after resizing
22,065 cells, 11,086 of them to another Vt.

::

   Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol | Worst
      0 |       0 |       0 |        0 | ... | -158.474 |   -17712.1 |  638 | pl2_tx_data[210]
     1s |       0 |   11615 |        0 | ... | -105.137 |    -9470.1 |  422 | pl2_tx_data[210]
     2b |    3034 |   18814 |     2407 | ... |   -5.135 |    -2076.7 |  178 | u_release.returns_pending
    28c |    3531 |   22065 |     2954 | ... |   13.310 |     -953.4 |   90 | u_rx2.entry_cut[0]

The hold branches then tried every hold buffer within 40 ps of the worst setup slack at global
route. After 40 minutes they had tried 781 of 3,379, all on the plane data pins' paths to
``entry_data`` and all kept, since each such buffer pads the pin's only path to its flop. That run
was stopped; paths from an input pin now stay out of the candidates (commit 8e209a1). The same
layout then routed in seven minutes on four threads, with no gcell edge over capacity after a full
reroute. Sign-off at the fast grade (``--only slack,electrical``) read:

.. list-table::
   :header-rows: 1

   * - check
     - first routed layout at 800 ps (8e209a1)
   * - setup, func, SS
     - +19.4 ps (``pl2_rx_last`` to ``u_rx2.entry_cut[0]``)
   * - hold, func, FF
     - +1.8 ps (``pt_in[470]`` to ``u_passthrough.stage1[470]``)
   * - hold, shift, FF
     - +0.2 ps (``pl0_rx_valid`` to ``u_rx0.frame_state[1]``)
   * - setup at the mission grade, func, SS
     - +149.4 ps
   * - SLVT / LVT share
     - 7.3% / 9.1%
   * - hold buffers
     - 4,441

Hold margins by kind, measured again
------------------------------------

The hold slack of every endpoint within reach was taken three ways on that layout
(``scripts/hold_slack.tcl``, ``scripts/hold_correlation.py``): the flow's estimate after the tree
and at global route, and sign-off's extraction at FF in both modes. "over" is the estimate less
sign-off's slack, and "least ref" sign-off's least slack of the kind.

::

   estimate   kind             paths   mean    p95  worst margin least ref
   cts        flop_to_flop      3132    1.3    4.7   20.1   22.1       5.1
   cts        input_port         460    3.2   17.2   28.1   30.1       1.4
   cts        passthrough_in     576    1.5   12.5   14.3   16.3       1.0
   cts        receive_pin       4172    8.4   17.3   21.8   23.8       0.4
   cts        sram              1151    4.9   15.2   26.7   28.7       4.8
   grt        flop_to_flop      3309    0.7    5.5   29.1   31.1       5.1
   grt        passthrough_in     576   14.3   22.5   29.6   31.6       1.0
   grt        receive_pin       4172   11.5   19.8   29.0   31.0       0.4
   grt        sram              1135   10.1   18.8   28.5   30.5       4.8

Unlike release 1.3's trial, this layout was trimmed after routing, and the trim removed 2,911
buffers wherever its own extraction left more than its margin, so sign-off's slack sits close to
the trim's margin for every kind and the "over" columns measure the trim more than the repair. The
repair margins therefore stayed as they were. What the table does show is the trim's error: on
register and SRAM pins, trimmed at 5 ps, sign-off ended within 0.2 ps of the margin, and on the
port paths, trimmed at 10 ps, it read down to +0.2 ps, 9.8 ps below. Strings fed from an input port
now keep 12 ps (commit d54abc1).

RTL changes
-----------

Two units were restructured in worktrees of their own, each change naming its path and proved
equivalent to release 1.5's RTL (``make equivalence-rtl``, golden 1ba1971), whose last line read:

::

   EQUIVALENT, 1944 outputs and 1337 box pins compared

.. list-table::
   :header-rows: 1

   * - class at the first placement (worst, ps)
     - before
     - after the change, placement
   * - plane pins to the framing flops (S1)
     - +21.6
     - +46.8
   * - ``release_free`` to the reorder memory address
     - -35.3 (20 endpoints)
     - -31.5 (3 endpoints)
   * - ``release_free`` to ``entry_head``
     - -5.3
     - +52.9
   * - ``read_pointer`` to ``slot_stale``
     - +0.4
     - no endpoint below +30
   * - group table through SECDED to ``egr_mask``
     - -10.3
     - +30.8
   * - counters
     - -12.8
     - +26.9
   * - ``egr_ready`` to the egress register (S1)
     - +7.7
     - +38.4
   * - ``egr_ready`` to the release credits
     - +4.2
     - +100.1
   * - ``egr_resp`` to its pin
     - -1.3
     - +127.5
   * - ``fetch_valid`` to ``returns_pending``
     - +15.4
     - +226.6

Single placements moved unrelated classes by 25 to 35 ps between near-identical netlists, so each
figure above is one run. The receive release path stays short at placement: it crosses the die
twice, and the flow's repair after the tree closes it. Cells after synthesis went from 46,552 to
46,878 with the receive changes and to 46,450 with the egress changes.

Hold buffers and power
----------------------

With both RTL changes the layout of commit 0b7fb36 held 7,855 hold buffers, against 4,441 before:
each plane pin now stands one select in front of its flops, so its short paths need padding that
the logic in front of them used to give. The workload at 1.0625 GHz drew 95.92 mW against the goal
of 95.4 mW, 3.52 mW of it in hold buffers. With the kit's HB delay cells free for hold repair
(commit ff610c7) the same RTL ended at 4,822 hold buffers and 93.57 mW, and setup at SS at
+30.3 ps. HB cells in front of SRAM pins broke the slew limit (up to 0.22 ns against 0.15 ns at SS,
ten pins), so hold repair leaves them out for SRAM endpoints, and after the trim any HB cell left
in front of an SRAM pin gets a BUFx2 (commits 051bb5f and 9776213).

Routing
-------

The two causes that release 1.4 left were fixed in a worktree of their own and judged at global
route (plan, Routing). Demand against free tracks, from a full route with nothing held back:

.. list-table::
   :header-rows: 1

   * - place, layer
     - before
     - after
   * - stage-2 column's south end (x 183 to 195 um, y 0 to 45 um), M3
     - 33.9%
     - 18.2%
   * - the same, M5
     - 30.6%
     - 15.8%
   * - the same, M7
     - 28.5%
     - 14.9%
   * - worst 5 um band across the west memory column, M6
     - 88.7%
     - 66.2%
   * - worst band across the east memory column, M6
     - 87.1%
     - 80.0%

.. list-table::
   :header-rows: 1

   * - holdback M2/M3/M4/M5/M6/M7
     - overflow before repair
     - overflow, final netlist
   * - 15/25/15/25/0/25 (release 1.4)
     - 0
     - 0
   * - 25/25/25/25/10/25 (derived)
     - 0
     - 0
   * - 25 everywhere, M6 at 15%
     - 29
     - 1 (M6)
   * - 25% everywhere
     - 28
     - 3

Two faults of the new link reset tree showed at sign-off on the layout of 21a7b81: its drivers had
the names of their nets, which stopped the gate-level simulation's netlist reader, and extraction
left those six nets partial. The drivers are now named apart from their nets, after which both
checks passed on the layout of 9776213.

Port registers
--------------

Sign-off's clock check on the layout of 0b7fb36 found 49 port registers more than 40 ps ahead of
the mean arrival at SS (5% of 800 ps), the worst ``u_sprayer.credit_pulse[0]`` at 44.6 ps: the
ungated branch has no gate and ran ahead of the gated flops. The branch root got a second stage
(commit 9f0549d).

Supply grid
-----------

The runs with ``--record`` on the layout of ba2fb54 (stopped after the fast grade's ``ir`` check)
read a static drop of 2.1% of VDD at the fast grade, against 2%, under a clock buffer of the
ungated branch (``clkbuf_3_5__f_clock_free_delay``, 14.7 mV); the mission grade read 1.79% on the
layout of 9f0549d. The core's M5 straps now stand every 2.7 um instead of 5.4 um (commit 7ee2b79); the worst drop fell to 1.49% at the
fast grade, now at a queue table's supply pins, and global route still ended without overflow.

Runs of record
--------------

The layout of record is that of commit 7ee2b79, built by ``make final`` in two clean checkouts (the
same files under a commit whose ancestors' messages were reworded afterwards); both final DEFs have
the same MD5 as each other and as a worktree build. Each grade's run with ``--record`` ran in one
of them, one at a time where memory allowed, since two at once ran out of memory on this machine
twice.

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

   pass setup/func/SS: 0.022494 ns, pl2_rx_last to u_rx2.write_pointer[0]$_DFF_P_/D
   pass hold/func/FF: 0.002528 ns, pt_in[291] to u_passthrough.stage1[291]$_SDFF_PP0_/D
   pass hold/shift/FF: 0.005829 ns, pl2_tx_credit to u_sprayer.credit_pulse[2]$_DFF_P_/D
   pass total: 105.8 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.4856 % (at most 2), 10.4 mV at u_reorder2.u_table.u_ram
   pass port_skew/func/SS/core_clk: 0.026636 ns (at most 0.04), 0 of 5834 port registers over
   pass cell_area_um2: 10902 (at most 11440)
   pass synth_cells: 47639 (at most 52500)

Short paths at the release, fast grade, slow corner, with the run's extraction
(``scripts/setup_endpoints.tcl`` with its SPEF, which reads the worst path 2.9 ps below sign-off):
83 endpoints below +30 ps and one below +20 ps, and by class:

.. list-table::
   :header-rows: 1

   * - class
     - first placement (worst ps)
     - release (worst ps)
   * - plane pins to the framing flops (S1)
     - +21.6 (+19.4 at sign-off on the first routed layout)
     - +19.6 (``pl2_rx_last`` to ``u_rx2.entry_cut[2]``, 72 endpoints below +120)
   * - ``egr_ready`` to the egress register (S1)
     - +7.7
     - +68.0 (295 endpoints below +120)
   * - plane data pins to ``entry_data``
     - above +30
     - +27.7
   * - group table to ``egr_mask``
     - -10.3
     - +81.1
   * - ``release_free`` to the reorder memory address
     - -35.3
     - +102.8
   * - ``returns_pending``
     - +15.4
     - +52.2

Release checks
--------------

In a clean checkout of 38b4faf (the record committed), ``make signoff`` rebuilt the layout (same
final DEF) and printed ``SIGNOFF OPEN mru_fast (not signed off): 28 passed; open: mutants`` and
``SIGNOFF OPEN mru (not signed off): 28 passed; open: mutants``, then ``8 passed, 2 failed`` with all
eight own checks passed (76 minutes). In another clean checkout of 38b4faf the release runs printed
``SIGNOFF FAIL mru_fast (not signed off): 28 passed; failed: mutants`` and ``SIGNOFF FAIL mru (not
signed off): 28 passed; failed: mutants``. ``make handoff`` there with release 1.5's views as the
baseline, then ``make handoff-check``: ``7 passed, 2 failed``, on 956 moved M5 pins and on the count
of nets (release notes, Hand-off). Not run: ``make proofs`` as a whole on the final RTL (the
survivors' own proofs were run), and the four-state simulator on the two mutant tests.
