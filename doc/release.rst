Release 2.1
===========

Release 2.1 repairs two rules of the interface specification that release 2.0's RTL broke, and
nothing else (plan, Release 2.1). ``ing_ready`` is now low after the edge that first samples
``core_rst_n`` low (interface specification, Resets), and a flow's timer skips no sooner than
``timeout_limit`` prescale periods after it starts or restarts (Release). The register set, outline,
pins, memories, clock structure, scan regions and both grades are release 2.0's. The block was laid
out again by the same flow, whose last hold fix now also pads paths between registers, and the new
layout is run through sign-off at both grades, open on the mutant bar alone. The held testbench,
which checks both rules, passes at both periods; on release 2.0's RTL every one of its 24 runs fails
(run record, Release 2.1).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``signoff run signoff/mru_fast.toml --record``, clean checkout of 4176668
     - ``SIGNOFF OPEN mru_fast (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/mru.toml --record``, another clean checkout of 4176668
     - ``SIGNOFF OPEN mru (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``make signoff``, clean checkout of faff0ae (the record committed) with the lock beside it,
       empty build: the fast grade
     - ``SIGNOFF OPEN mru_fast (not signed off): 28 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - the same ``make signoff``: the mission grade, then the own checks
     - ``SIGNOFF OPEN mru (not signed off): 28 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``; the own checks (clock report, hold buffers, setup-path
       holds, Vt mix, scan shift through all 20 chains, four-state reset, floorplan, spare report)
       all passed, and the target printed ``8 passed, 2 failed``, the two being the verdicts that are
       not SIGNOFF PASS (72 minutes; the final DEF the same as the record's)

Both configurations read the same synthesized netlist, DEF and GDS. The release runs
(``--release``) were not run; with the mutant bar open they end SIGNOFF FAIL, as in release 2.0.
The one item open at each grade is the mutant bar: the draw on the new netlist is release 2.0's and
catches 24 of 30 against 26, with the same survivors, listed in ``tb/pending``. The gate-level
simulation passes at both grades, so its pending rows are gone.

The RTL differs from release 2.0's in ``mru_resets`` and ``mru_release`` alone. Against release
2.0's RTL the new netlist is, as it must be, not equivalent (``make equivalence-rtl`` with the
RTL of 1899122 as the golden side: first difference at ``ing_ready``, 81 points found that differ
and the rest undecided), so that run proves nothing about the rest of the block. The change is covered
by the held testbench at both periods, by sign-off's gate-level simulation of the layout's netlist
at both grades, and by the equivalence of that netlist with the new RTL (sign-off ``equiv`` at
both grades, ``make equivalence`` on the placed netlist).

Hand-off
--------

In the clean checkout of the fast grade's record run, ``make handoff`` wrote both grades' views of
the layout of record with that run's parasitics, naming both record runs; its manifest says
``working tree clean`` and commit faff0ae. Every model of both grades lies within 1.01 ps of flat
timing. Against release 2.0's views, rebuilt at its commit 1899122, the LEF and the four SDC sources
are the same, and the only differences are the 30,920 reference pins of the port budgets in the
resolved SDC files. ``make handoff-check`` with that baseline printed ``8 passed, 1 failed``: the
database check still fails on its count of nets (73,579 in the DEF against 73,577, VDD and VSS
listed twice), as in release 2.0 (integration notes, Release 2.1).

CI (``make ci`` through ``.ci/run`` in a fresh clone of f6a4bba with an empty HOME) printed ``6
passed, 0 failed`` in 495 seconds; its mutant check is open on the listed rows, as at sign-off.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 2.0
     - release 2.1
   * - SIGNOFF PASS of ``mru_fast`` and ``mru`` on one layout
     - open on the mutant bar at both grades, every other check passed
     - the same
   * - worst setup, func, SS, fast / mission grade
     - +22.5 / +81.2 ps
     - +11.9 / +84.7 ps (``lnk_rst_n`` on ``lnk_clk``; ``core_clk``'s own worst +152.9 ps)
   * - worst hold at FF, func / shift
     - +2.5 / +5.8 ps
     - +1.8 / +2.2 ps
   * - workload power at TT at 1.0625 GHz, at most 95.4 mW
     - 92.12 mW
     - 92.23 mW
   * - workload power at TT at 1.25 GHz, recorded
     - 105.8 mW
     - 105.9 mW: ``core_clk`` 91.18, ``lnk_clk`` 13.47, leakage 1.27
   * - cell area, at most 11,440 um2
     - 10,902 um2
     - 10,943 um2
   * - cells after synthesis, at most 52,500
     - 47,639
     - 47,730
   * - hold buffers, at most 11,000
     - 4,810
     - 4,745
   * - worst setup path at SS passes no hold buffer
     - none
     - none
   * - SLVT share, at most 28%
     - 6.1%
     - 7.3%
   * - spare cells
     - 670, 84.0 um2
     - 700, 86.3 um2
   * - throughput and release latency
     - 2.00 / 2.00 cycles per cell, 6 cycles
     - the same at both grades

Known limits
------------

* The mutant bar is open at both grades, with release 2.0's survivors: 25 and 31 are caught by two
  tests on a copy of the held testbench (``make mutant-tests``), which the held testbench lacks;
  11, 13 and 21 are proved equivalent; 34 has no proof and no test.
* Hold at FF is thinner than in release 2.0: +1.8 ps in func (``pt_in[83]`` to pass-through stage
  1) and +2.2 ps in shift (``u_egress.cfg_table_rdata[30]`` to ``u_config.cfg_resp_word[62]``, a
  path between registers). The trim's extracted views read those two endpoints at +4.65 and +4.02
  ps, 2.9 and 1.8 ps above sign-off and just above the last hold fix's bound of 4 ps, so the fix
  left them. Why the flow's views and estimates read hold above sign-off was not found.
* Hold branches leave paths from input pins out, since a hold buffer there pads the pin's only
  path; on a port path that sets the worst setup slack, a hold buffer could then sit on it. ``make
  setup-path-holds`` found none on the worst path of this layout.
* The M5 pins at the north and south edges are release 2.0's, which moved 956 pins of release 1.5
  along their edges (release 2.0, Known limits); "the same pins" against release 1.5 is still
  missed on them.
* The hand-off's database check still counts the supply nets twice (release 2.0, Hand-off): the
  link reset script connects its drivers' supply pins itself.
* M6 holds back one track of nine in global route and has no spare track beyond it.
* The power at 1.25 GHz is recorded, not bounded, and the SRAMs' figures rest on the
  specification's powers scaled with the access rate.
* ``make scan-shift`` reads the chain list that the flow's tree stage writes among its results. A
  check that runs placement again in the same build, such as ``make check-floorplan`` after the
  flow's settings changed, writes the placement's list over it, and the shift then fails on every
  chain of a final layout that was not rebuilt. ``make signoff`` builds from empty and runs the
  shift before the floorplan check.
* The metal-only change's steps in ``eco/`` are not used by this layout. They stay in the tree,
  outside the build and CI, and ran on this layout with ``make eco-standin`` at commit 4176668's
  files (run record, Release 2.1).


Release 2.0
===========

Release 2.0 is the 1.25 GHz speed grade: the same block in the same slot, closed at ``core_clk``
0.800 ns and run through sign-off on one layout at both grades, ``mru_fast`` at 1.25 GHz and ``mru``
at the mission's 1.0625 GHz, open on the mutant bar alone (plan, Release 2.0: the 1.25 GHz speed
grade). The ``plane_disable`` register of release 1.5 is now part of the RTL, the reference model
and the testbench, which the lock holds. The receive framing, the reorder request, the release
stage's ``returns_pending``, the egress register's load from ``egr_ready``, the group table's
correction and the configuration counters were restructured for the shorter cycle, each change
proved equivalent to release 1.5's RTL. The flow targets 0.800 ns throughout, hold repair may use
the kit's delay cells, a last hold fix pads port paths after the trim, the ungated clock branch has
a second root stage, the link reset tree is built within the pass-through columns, the egress and
ingress bus registers are held by their pins, the global route's holdback is derived from measured
demand, and the supply grid's M5 straps are twice as dense.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``signoff run signoff/mru_fast.toml --record``, clean checkout of 7ee2b79
     - ``SIGNOFF OPEN mru_fast (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/mru.toml --record``, another clean checkout of 7ee2b79
     - ``SIGNOFF OPEN mru (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``make signoff``, clean checkout of 38b4faf (the record committed) with the lock beside it,
       empty build: the fast grade
     - ``SIGNOFF OPEN mru_fast (not signed off): 28 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - the same ``make signoff``: the mission grade, then the own checks
     - ``SIGNOFF OPEN mru (not signed off): 28 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``; the own checks (clock report, hold buffers, setup-path
       holds, Vt mix, scan shift through all 20 chains, four-state reset, floorplan, spare report)
       all passed, and the target printed ``8 passed, 2 failed``, the two being the verdicts that are
       not SIGNOFF PASS (76 minutes)
   * - ``signoff run signoff/mru_fast.toml --release``, own ``--out``, another clean checkout of
       38b4faf
     - ``SIGNOFF FAIL mru_fast (not signed off): 28 passed; failed: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/mru.toml --release``, own ``--out``, the same checkout
     - ``SIGNOFF FAIL mru (not signed off): 28 passed; failed: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``

Both configurations read the same synthesized netlist, DEF and GDS. The one item open at each
grade is the mutant bar (24 of 30 against 26), listed in ``tb/pending``: survivors 25 and 31 of the
restructured receive framing are caught by two tests on a copy of the held testbench (``make
mutant-tests``), which the held testbench lacks; 11, 13 and 21 are proved equivalent and 34 is
undecided (run record, mutants of the fast grade). A release run admits no open item, so the
release runs end on that item too.

Hand-off
--------

In the checkout of the release runs, ``make handoff`` wrote both grades' views from the layout of
record (13 minutes), naming the fast grade's release run and the mission grade's run with
``--record`` (the mission grade's release run had not ended yet); the manifest says ``working tree
clean`` and commit 38b4faf. Every model of both grades lies within 2 ps of flat timing (largest
-1.04 ps, ``scan_out[12]`` clock-to-output min at the slow corner in shift). ``make handoff-check``
with release 1.5's views as the baseline printed ``7 passed, 2 failed``:

* ``handoff-check-explained`` failed on 1,912 LEF lines, the 956 M5 pins that moved (Known limits).
  The other 17,402 less 1,912 differences are of their kinds: 15,460 reference pins in the
  resolved SDC, 22 comment lines of the generated SDC, 2 lines of the period variable, 2 of the
  fast grade's period and 4 new files.
* The database check failed on its count of nets: the DEF's NETS section holds 73,320 nets and the
  database 73,318, with the same names. The two are VDD and VSS, which the DEF now lists among the
  regular nets as well, with the supply pins of the six link reset drivers: ``flow/link_reset.tcl``
  connects those pins itself, not through the global supply connection. Sign-off's LVS, IR and
  power checks passed on the same files; the script was not changed, since that needs another
  layout.

CI (``make ci`` through ``.ci/run`` in a fresh clone of 3622884 with an empty HOME) printed ``6
passed, 0 failed`` in 355 seconds; its mutant check is open on the listed rows, as at sign-off.

Each run applies its own grade's period, shown once in its logs: the bench and the workload run
``core_clk`` at 0.8 ns in ``mru_fast`` and at 0.941 ns in ``mru`` (``pass clock/core_clk: period_ns
is 0.8; the runs applied 0.8 ns`` and ``period_ns is 0.941; the runs applied 0.941 ns``), and the
power check's workload likewise (``the workload test=workload runs core_clk at 0.8 ns, and the mode
func signs it off at 0.8 ns``).

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.5
     - release 2.0
   * - SIGNOFF PASS of ``mru_fast`` and ``mru`` on one layout
     - ``mru`` and ``mru_eco`` passed
     - open on the mutant bar at both grades, every other check passed
   * - workload power at TT at 1.0625 GHz, at most 95.4 mW
     - 92.60 mW
     - 92.12 mW
   * - workload power at TT at 1.25 GHz, recorded
     -
     - 105.8 mW: ``core_clk`` 91.03, ``lnk_clk`` 13.51, leakage 1.26
   * - cell area, at most 11,440 um2
     - 10,794 um2
     - 10,902 um2
   * - cells after synthesis, at most 52,500
     - 45,929
     - 47,639
   * - hold buffers, at most 11,000
     - 3,356
     - 4,810
   * - worst setup path at SS passes no hold buffer
     - none
     - none
   * - global route overflow
     - none (15% held back on M2 and M4, none on M6)
     - none (10% held back on M6, 25% on the other layers, derived)
   * - SLVT share, at most 28%
     - 3.9%
     - 6.1%
   * - longest scan chain
     - 961
     - 960
   * - throughput and release latency
     - 2.00 / 2.00 cycles per cell, 6 cycles
     - the same at both grades

Known limits
------------

* The mutant bar is open at both grades (above). Survivor 31 is caught only through the release
  cycles that the design sets, which the specification does not fix under contention, and 34 has
  no proof and no test.
* Hold at FF is thin: +2.5 ps in func (``pt_in[291]`` to pass-through stage 1) and +5.8 ps in
  shift. The flow's hold estimates read some port paths 30 ps better than extraction (the credit
  pins' paths to the sprayer); the last hold fix pads the port paths that the trim's own extracted
  views read below 4 ps, and those views still read up to 2.7 ps above sign-off. Why the estimates
  are that far off was not found.
* Hold branches leave paths from input pins out, since a hold buffer there pads the pin's only
  path; on a port path that sets the worst setup slack, a hold buffer could then sit on it.
  ``make setup-path-holds`` found none on the worst path of this layout.
* M6 holds back one track of nine in global route and has no spare track beyond it: a full route
  with two overflowed. A later change that adds wires across the east memory column has little
  room there.
* The reorder request path from the receive ports' release flag to the memory address stayed
  short at placement (-31.5 ps) after its restructuring; only the flow's repair after the tree
  closed it. It crosses the die twice, and moving the memories was out of the release's scope.
* The power at 1.25 GHz is recorded, not bounded, and the SRAMs' figures rest on the
  specification's powers scaled with the access rate.
* The pins on M5 at the north and south edges moved along their edges: the supply grid's M5
  straps every 2.7 um (for the fast grade's IR drop) left other free tracks near the edges, and
  the pin script places each edge's pins on the tracks that the straps leave free. 956 pins moved,
  by 0.16 um on average and 0.67 um at most; edges, layers and order are those of release 1.5, and
  the M7 pins and the west and east edges did not move. Release 2.0 therefore misses "the same
  pins" of the plan on those 956 pins, and the hand-off's comparison with release 1.5 lists them as
  unexplained, so ``make handoff-check`` with the baseline fails. The fix is to give the pin script
  release 1.5's positions, or to keep M5 at 5.4 um and add the straps on a layer that carries no
  pins; it needs another layout and sign-off, which this release did not have the time for.
* Those of release 1.5 that concern the layout no longer hold (its change is not made on this
  layout); release 1.5's patch and its scripts left main with it.


Release 1.5
===========

Release 1.5 adds the ``plane_disable`` register at 0x006 (interface specification,
Configuration): a set bit keeps its plane out of the spray without stopping the block. It is made
as a metal-only change on release 1.4's routed layout (plan, Spare cells and metal-only changes):
61 spare cells are reconnected and 101 nets routed again on M1 to M6, and no cell is added,
removed, moved or resized. The change's sources are ``eco/plane_disable.patch`` (RTL, reference
model and testbench), which ``make eco-src`` applies to a copy, so ``rtl/`` and ``tb/`` stay release
1.4's and the lock still holds. Its sign-off configuration is ``signoff/mru_eco.toml``, whose
``[frozen]`` table starts from release 1.4's final DEF.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``signoff run signoff/mru_eco.toml --record``, on the change made at 4374c11 from the layout
       of 02e64c1
     - ``SIGNOFF PASS mru_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/mru_eco.toml --release``, own ``--out``, in the clean checkout of
       02e64c1 brought to 4b87b9e (documents and the record only), with the change built there
     - ``SIGNOFF PASS mru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ``make signoff``, clean checkout of 840f132 (after release 1.4's part above)
     - ``SIGNOFF PASS mru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, then
       the own checks on the change's layout; the whole target printed ``12 passed, 0 failed``

The change that ``make signoff`` made has the final DEF of the record and release runs byte for byte
(MD5 ``ee722407...``), and the own checks on it (``make eco-checks``: the clock report, hold
buffers, the worst setup path's hold buffers, the Vt mix, scan shift through all 20 chains, the
four-state reset check of the patched RTL, the floorplan check and the spare report with 61
spares in use) printed ``8 passed, 0 failed``.

In the same checkout after ``make signoff``, ``make handoff-eco`` wrote release 1.5's views from
the change's database (6 minutes); the manifest says ``working tree clean``, names commit 840f132
and the report of that ``make signoff`` run (``SIGNOFF PASS mru_eco: 4 n/a, 30 pass``).
``make handoff-check`` passed all seven checks on them (5 minutes), the scan chains traced again
and the models held to flat timing among them. The views add ``scan_chains.txt`` with each flop's
inversion, ``model_vs_flat.txt`` (largest difference +1.32 ps, func slow) and
``baseline_diff.txt`` against release 1.3's views: the LEF and the SDC sources are unchanged, and
the 15,460 lines that differ in the resolved SDC files name another reference pin for a port
budget (integration notes, Hand-off of release 1.5). CI (``make ci`` in a fresh clone of fac3a4d
with an empty HOME) printed ``6 passed, 0 failed`` in 19 minutes 14 seconds, with two sign-off runs
sharing the machine.

The ``[frozen]`` figures of the record run: ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=101``, with ports, placement, base layers, clock tree, pins, pin order
and outline kept and the layers V6 to M9 unchanged. Equivalence (``equiv``) is with the patched RTL
synthesized, and ``rtl`` with the patched RTL itself. The change uses 61 spares and routes 101 nets
on M1 to M6; 975 of the 2,645 M6 tracks over the east memory column were free before it. The
bench of the patched copy runs twelve runs, one of them the seven ``plane_disable`` cases, and
measures 2.00 cycles per cell with one plane disabled, as the specification gives for the plane
model's defaults (2.333 at a plane delay of 20).

Known limits
------------

Those of release 1.4, and:

* The change's decode, write and read terms stand up to 30 um from the registers they serve, and
  every net across the east memory column needs a strong buffer; the column limits how far a
  metal-only change can reach without one.
* ``register_known`` and ``register_data`` were kept as patch points but are not used: the change
  patches the response register's inputs, since the logic between those terms and the register
  took a quarter of the cycle.
* The hand-off's models of release 1.5 differ from release 1.4's only in the configuration response
  paths; see the integration notes.


Release 1.4
===========

Release 1.4 keeps release 1.3's RTL, constraints, outline, pins, floorplan and clock structure and
adds 702 spare cells in 39 clusters to the base layers: inverters, buffers (a strong one in each
cluster), NAND2, NOR2, AND2, OR2, AO22, OA22, XOR2, tie cells and 78 scan flops on the clock tree,
1.5% of the logic cells. Synthesis and the flow keep the four transmit room nets and the
configuration unit's read terms under their RTL names, the scan pins keep release 1.3's regions,
global route holds back less on M2, M4 and M6, the hold trim keeps 10 ps on strings from an input
port, and hold buffers stay off the setup-critical paths. A request for 0x006 is answered with
status 3, as any unlisted address.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``signoff run signoff/mru.toml --record``, clean checkout of 02e64c1
     - ``SIGNOFF PASS mru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/mru.toml --release``, own ``--out``, in the same checkout after the run
       with ``--record``, on the record it wrote (the one committed in 840f132)
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``make signoff``, clean checkout of 840f132 with the lock beside it, empty build (95 min,
       release 1.4 and then release 1.5)
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
       then the own checks on release 1.4's layout

The layout that ``make signoff`` rebuilt from RTL has the final DEF of the record and release runs
byte for byte (MD5 ``1977168a...``). Its own checks on that layout (the clock report, hold buffers,
the worst setup path's hold buffers, the Vt mix, scan shift through all 20 chains, the four-state
reset check, the floorplan check and the spare report) all passed.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3
     - release 1.4
   * - workload power at TT, at most 93.0 mW
     - 92.8 mW
     - 92.65 mW
   * - cell area, at most 11,300 um2
     - 10,599 um2
     - 10,794 um2 (87 um2 of spares)
   * - cells after synthesis, at most 52,500
     - 45,973
     - 46,010
   * - hold buffers, at most 11,000
     - 3,182
     - 3,356
   * - worst setup path at SS passes no hold buffer
     - one (``hold34308``)
     - none
   * - global route overflow
     - none
     - none
   * - longest scan chain
     - 957
     - 961 (the spare flops)

Known limits
------------

Those of release 1.3, and:

* Hold at the fast corner is +2.8 ps in ``func`` and +4.3 ps in ``shift``; the ingress data pins
  needed the trim to keep 10 ps on strings from an input port.
* One hold buffer pads a spare flop's scan input where its chain crosses leaf groups.
* 702 spares are 1.5% of the logic cells, more than the 1% planned, since each cluster has a strong
  buffer and the control units' tiles get clusters by count as well as by share.
* Global route holds back only 15% on M2 and M4 and nothing on M6; detailed routing ended without a
  violation, but the margin for later changes on those layers is smaller.
* Release 1.3's scan patterns do not apply: the chains hold the spare flops.


Release 1.3
===========

Release 1.3 changes the flow only, for hold buffers, area and power (plan, Hold repair and chain
order). The RTL, the constraints' budgets, the outline, the floorplan, the pins and the clock
structure are release 1.2's. Each SRAM clock pin has a leaf of its own above the local gates,
padded to its region's mean arrival; the scan chains are stitched again along the clock tree; hold
repair works with a margin for each kind of path, set from the measured difference between the
flow's estimates and sign-off's extraction; hold buffers that extraction shows unneeded come out
after routing; and global route ends without overflow. The layout of record is built from commit
48d7c1f, and the release runs are made at 7c4731f, whose sign-off inputs are those of 48d7c1f
with the release 1.3 goals. The testbench is the one the lock holds, with the idle stale-return
case in its ``stale`` run.

Sign-off
--------

Both runs were made in one clean checkout of 7c4731f, one after the other, on the same build;
the release run wrote to an output folder of its own so that the hand-off manifest keeps the report
of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``make signoff``
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/mru.toml --release``
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

``make signoff`` took 49 minutes and the release run 40 minutes. The own checks of ``make signoff`` on
the same layout (the clock report with the SRAM clock pins, the hold buffers by kind, the Vt mix,
scan shift through all 20 chains, the four-state reset check and the floorplan check) and the
sign-off verdict printed ``7 passed, 0 failed``. The clean rebuild's final DEF and synthesized
netlist are byte for byte those of a separate ``make final`` at 48d7c1f, the layout that run B
signed off with ``--record``; the two GDS files differ only in the date stamps of their library and structure
records. The record check passed against the figures of ``runs/signoff.csv`` in both runs above.
While the release run ran, ``make handoff`` wrote the views from the clean checkout (1 minute),
and its manifest says ``working tree clean`` and names commit 7c4731f and the report of that ``make
signoff`` run; ``make handoff-check`` passed all five checks (4 minutes), and ``make
handoff-check-cases`` saw each of its seven checks fail on its bad input on these views. The views
are those listed under release 1.0, with the SRAM clock leaves and the restitched chains in the
netlist and DEF. CI (``make ci`` in a fresh clone with an empty HOME) printed ``5 passed, 0
failed`` in 7 minutes 44 seconds with 4 threads, on commit 7c4731f itself.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2
     - release 1.3
   * - hold buffers in the layout, at most 11,000 (``make hold-buffers``)
     - 22,011
     - 3,182
   * - workload power at TT, at most 93.0 mW
     - 94.8 mW
     - 92.8 mW
   * - cell area, at most 11,300 um2
     - 12,194 um2
     - 10,599 um2
   * - ``core_clk`` insertion with the SRAM clock pins, at most 350 ps, slow / fast
     - 349.5 / 239.1 ps
     - 334.5 / 224.8 ps
   * - ``core_clk`` skew with the SRAM clock pins, at most 80 ps, slow / fast
     - 64.5 / 41.9 ps
     - 56.8 / 37.0 ps
   * - overflow at global route, none
     - 124 tracks
     - none
   * - cells after synthesis, at most 52,500
     - 45,973
     - 45,973

Power and area are goals of the project's sign-off configuration, beside release 1.2's, and passed
in every run above. Every limit that release 1.2 met is met, the outline and the gated share
(91.5%) are unchanged, and the floorplan check passes. The hold margins are thinner: +3.6 ps in
func and +6.3 ps in shift at the fast corner (+18.3 and +16.6 ps), since the trim after routing
keeps 5 ps on its own extraction. The run record (release 1.3) tables the hold buffers by kind,
the correlation by kind, power by category, the SRAM arrivals and the worst slack of each mode and
corner, before and after.

Mutant bar
----------

The draw moved with the testbench: 27 of 30 caught, and 20 of 20 in control logic. Survivor 109 of
release 1.2 is caught by the ``stale`` run. Survivors 11 and 20 are those that ``make proofs``
proves equivalent; 29 stays undecided; 13 was set aside by the command's rule and redrawn.

Known limits
------------

Those of release 1.2 that still hold, and:

* Hold at the fast corner is +3.6 ps at its worst, from ``pt_in`` to the pass-through's first
  stage (+21.7 ps in release 1.2); a top that times the block flat has little margin there for the
  wire from its own pass-through source.
* The worst setup path at the slow corner (+45.6 ps) passes a hold buffer inside the receive
  framing logic of plane 2, which the trim cannot take, since it takes only buffers next to
  register or SRAM pins.
* The group table's leaf is fed 183 um from the release branch's root through two repeaters.
* Every chain has a new order, and chains 4, 6, 7, 8, 9, 11 and 12 now belong to other regions
  than in release 1.2, since the first stitch assigns the scan pins by the position of each chain's
  head and the placement moved. Release 1.2's scan patterns do not apply.
* The flow does not model the shift mode's port budgets; the receive and input pins carry that
  difference in their hold margins, and the trim takes back what sign-off shows unneeded.

Release 1.2
===========

Release 1.2 puts a clock gate in front of each register group of 32 bits or more that loads under
one enable, 47 groups behind 41 gates, and drops their load multiplexers (plan, Local clock gates).
It is built from commit 56ba5d5. The RTL changed at 80e38ec and bb16f19 and is frozen again at
56ba5d5, together with the constraints and the flow; the layout of the release runs is that of the
sign-off run with ``--record`` on bb16f19, byte for byte. The testbench is release 1.1's, held in
the lock, and passes unchanged.

Sign-off
--------

Both runs were made in one clean checkout of 56ba5d5, one after the other, on the same build;
the release run wrote to an output folder of its own so that the hand-off manifest keeps the
report of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``make signoff``
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/mru.toml --release``
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

``make signoff`` took 46 minutes and the release run 33, and the own checks of ``make signoff`` on
the same layout (scan shift through all 20 chains, the four-state reset check, the clock report with
its two levels of gating, the Vt mix and the floorplan check) printed ``6 passed, 0 failed``. The
figures of record had moved, so they were renewed before the release commit by a full run with
``--record`` on the layout of bb16f19, which the clean rebuild reproduced byte for byte (its final
DEF and synthesized netlist are the same files); the record check then passed against them in both
runs above. Between the two runs, ``make handoff`` wrote the views from the clean checkout, and its
manifest names commit 56ba5d5 and the report of that ``make signoff`` run; ``make handoff-check``
passed all five checks. The views are those listed under release 1.0, with the local gates in the
netlist, LEF and models. CI (``make ci`` in a fresh clone of 1a9ea08, whose sign-off inputs are
those of 56ba5d5, with an empty HOME) printed ``5 passed, 0 failed`` in 11 minutes 18 seconds.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1
     - release 1.2
   * - cells after synthesis, at most 52,500
     - 62,283
     - 45,973
   * - workload power at TT, at most 97.1 mW (10% below release 1.1)
     - 107.9 mW
     - 94.8 mW

Both are goals of the project's sign-off configuration, and both passed in every run above. The
power fell in the registers (21.7 to 13.2 mW) and the clock network (9.3 to 6.2 mW); the sign-off
record of release 1.2 splits it further. Every limit that release 1.1 met is met, with less margin
in some: ``core_clk`` insertion 337.8 ps against 350 (311.3 before), skew 52.7 ps against 80 (16.9),
the farthest port register 30.8 ps from the mean arrival against 47.05 (8.8), and hold in shift at
the fast corner +16.6 ps (+20.8).

Mutant bar
----------

The draw moved with the RTL: 26 of 30 caught against 26, and 19 of 20 in control logic against 14.
Survivors 11 and 20 (release 1.1's survivors 10 and 7, at their new places) are proved equivalent
by ``make proofs``, which now follows two levels of gating, and 13 and 29 stay undecided.
Survivor 109 of the control draw, a return count left out of the release gate's enable, shows at
the pins only when a dropped cell's window return is the one thing left to do; the locked
testbench passes it. A patch added that case to the ``stale`` run and caught it on a copy, with
every run still passing; the lock now holds the testbench with it, and release 1.3 runs it.

Known limits
------------

Those of release 1.1, and:

* The worst setup path at the slow corner (+78.2 ps) ends in a hold buffer that hold repair put
  there on placement estimates. No hold buffer lies in front of the receive pins' framing branch.
* The layout has 22,011 hold buffers against 17,129, since the local gates' subtrees raised the
  skew within the regional branches.
* The group table's clock pin arrives at 349.5 ps at the slow corner; the clock report's insertion
  counts flops (337.8 ps).
* The local gates are ``ICGx5`` cells in the layout, while the RTL wrapper names ``ICGx1``.

Release 1.1
===========

Release 1.1 is release 1.0's layout, now signed off. It is built from commit c3f52a9; the RTL
(frozen at 61946f5), the constraints, the flow and therefore the layout are those of release 1.0,
and the final DEF of the 1.1 runs is release 1.0's, byte for byte. What changed is the testbench
and the specification, and the mutant bar is now met: 26 of 30 caught against 26 (control logic
20 of 20 against 14).

Sign-off
--------

Both runs were made in one clean checkout of c3f52a9, one after the other, on the same build;
the release run wrote to an output folder of its own so that the hand-off manifest keeps the
report of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``make signoff``
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/mru.toml --release``
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

``make signoff`` took 54 minutes and the release run 53. The own checks of ``make signoff`` on the
same layout (scan shift through all 20 chains, the four-state reset check, the clock report, the
Vt mix and the floorplan check) printed ``6 passed, 0 failed``. No figure of record moved, so
``runs/signoff.csv`` was not renewed: the record check passed against it in both runs. Between
the two, ``make handoff`` wrote the views from the clean checkout, and its manifest names commit
c3f52a9 and the report of that ``make signoff`` run; ``make handoff-check`` passed all five checks.
The views and their checks are those of release 1.0 below. CI (``make ci`` in a fresh clone of
7bd1f08, whose sign-off inputs are those of c3f52a9, with an empty HOME) printed ``5 passed, 0
failed`` in 7 minutes 18 seconds.

The commits after c3f52a9 change only the proof scripts of ``tests/formal``, the run records and
the documents; none is an input of the sign-off runs.

The third attempt on the mutant bar
-----------------------------------

Release 1.0 left five survivors (7, 10, 11, 13, 29). This attempt decided them by proof
(``runs/10_proofs.rst``):

* The sign-off command's own proof could not decide them. Its logs show every survivor's proof
  stopped at a CPU limit of 20 s (24 s for the set-aside analysis) on a model of the whole design;
  a run at patience 30 gave the proofs the same limits and decided nothing, so patience stays 3.
* The project's proofs (``make proofs``, ``tests/formal``) build a miter of a few units and a copy
  with the change, and prove with ABC's PDR that nothing leaving the scope tells them apart.
  Survivors 7 and 10 are proved equivalent: no state that the design reaches lets either change
  a flip-flop or an output. Both stay survivors of the command's draw, which cannot decide them
  within its limits.
* Mutant 11's proof ended in a counterexample: with the north gate held open, a stray beat 1 on
  plane 1 while the plane pair is idle is counted as an orphan. The specification now says when a
  plane pair's clock is stopped and that a stray beat then passes unseen, and the ``loss`` run ends
  with such a beat on planes 1 and 2. It catches mutant 11, and mutant 100 of the control draw
  (a reorder queue's flag held set) with it: 26 of 30 and 20 of 20.
* Survivors 13 and 29 stay undecided. For 13, at the reorder unit alone the change shows on the
  unit's read data in a cycle without a read; with the release and egress units that read it, PDR
  stopped at its time limit, with and without the memory's model. For 29 only a bounded search of
  5 steps was run, which decides nothing.

The best figure of the attempt is the bar itself: 26 of 30, from 25.

Known limits
------------

Those of release 1.0 below, except the mutant bar, which is met. Survivors 13 and 29 are neither
caught nor proved.

Release 1.0
===========

Release 1.0 hands the MRU to chip integration as one flat ASAP7 block, ``mru``, built from commit
556d588. It is the layout of the fourth sign-off (commit d0ce047), rebuilt from a clean checkout;
the two commits differ only in the recorded sign-off figures, and the final DEF of the release run
is the same file as that of the fourth sign-off, byte for byte.

The block is not signed off. The mutant bar of the sign-off command is missed by one (25 of 30
caught, 26 needed) and stays listed in ``signoff/pending``. Every other check passes.

Sign-off
--------

Both runs were made in one clean checkout of 556d588, one after the other, on the same build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``make signoff``
     - ``SIGNOFF OPEN mru (not signed off): 28 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/mru.toml --release``
     - ``SIGNOFF FAIL mru (not signed off): 28 passed; failed: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``

The release bars allow nothing open, so the mutant bar, which ``make signoff`` carries as an open
item under its row in ``signoff/pending``, fails the release run: 25 of 30 caught against 26. The
release goes on from this routed database with that miss listed. Every other check passed in both
runs, among them slack in both modes at the slow, typical and fast corners, DRC, LVS, static drop
and the record of figures. The project's own checks of ``make signoff`` on the same layout (scan
shift through all 20 chains, the four-state reset check, the clock report, the Vt mix and the
floorplan check) passed. That ``make signoff`` printed ``6 passed, 0 failed`` because it then
counted the sign-off command as passed on its exit code. It now counts only ``SIGNOFF PASS``.

``make handoff`` then wrote the views from a clean working tree, and its manifest names commit
556d588 and the report of the ``make signoff`` run. ``make handoff-check`` passed all five checks
on them. The views other than the GDS, whose records carry a date, are the same files as those that
the integration notes were measured on (runs C and D there).

Hand-off views
--------------

``make handoff`` on the release layout wrote the views below into ``build/handoff/``, and
``MANIFEST.txt`` names the commit and the sign-off run of ``make signoff`` that each comes from.
``make handoff-check`` read each view as its user would. The integration notes describe each view,
its check and the figures that chip integration needs.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``mru.gds``, ``mru.def``, ``mru.odb`` (the routed database)
   * - netlist
     - ``mru.v``
   * - abstract
     - ``mru.lef``
   * - timing models
     - ``mru_func_slow.lib``, ``mru_func_fast.lib``, ``mru_shift_slow.lib``, ``mru_shift_fast.lib``
   * - parasitics
     - ``mru_slow.spef``, ``mru_fast.spef``
   * - constraints
     - ``mru_func.sdc``, ``mru_shift.sdc``, and both as the timer holds them
       (``mru_func_resolved.sdc``, ``mru_shift_resolved.sdc``)
   * - reports
     - ``passthrough_timing.txt``, ``clock_tree.txt``

Known limits
------------

* The mutant bar is missed: 25 of 30 caught against 26. For the five survivors no pin sequence is
  known, which rests on reasoning and simulation, not on a proof (mutants run record).
* The nine SRAMs have typical timing views only. Every figure that involves them, the macro power
  among them (55.1 of 107.9 mW), is an estimate.
* The kit has no layout for the SRAMs, so they are empty cells in ``mru.gds``.
* The timing models carry no derate on their clock-to-output arcs. The top must derate cell delays
  by 5%, as the block's SDC does.
* No typical-corner models and no capture-mode model are delivered.
* The source SDC files call a procedure of the sign-off command. The resolved files do not.
* ``mru.odb`` is written by the layout tool, whose database schema is newer than OpenROAD's.
* The slow and fast SPEF are the same file, because the platform has one set of extraction rules.
