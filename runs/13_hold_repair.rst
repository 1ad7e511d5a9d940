Release 1.3: hold repair, chain order and the SRAM clock pins
=============================================================

Release 1.3 changes the flow only (plan, Hold repair and chain order). The layout of record is built
by ``make final`` at commit 48d7c1f. The commits after it change checks, documents and the sign-off
configuration's goals, not the layout. A full run of the sign-off command with ``--record`` on that
layout ended ``SIGNOFF PASS mru: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` and renewed ``runs/signoff.csv`` (commit fd61101). That run is called run B here
and in the integration notes; the goals passed: 45,973 cells after synthesis (at most 52,500),
92.8 mW (at most 93.0, and 97.1 of release 1.2) and a cell area of 10,599 um2 (at most 11,300).

Trial and first runs
--------------------

The first trial (release 1.2's placement, chains restitched, hold margins by kind from release
1.2's layout) came to 6,249 hold buffers and passed sign-off's ``slack`` with hold at +8.7 ps. Its
hold slack by kind, read three ways, set the margins of the plan's table. Three faults showed on the
way to the layout of record, each caught by a run and mended before it:

- The restitch reused the buffer at the end of a chain even where placement's repair had made it
  drive logic as well. Chains 18 and 19 shared one with the pass-through, so the new chain end drove
  ``pt_out``: sign-off's ``gatesim`` and ``power`` failed every test from cycle 10 on, and
  equivalence of the netlist after the tree failed at ``pt_out[288]``. ``make scan-shift`` had
  passed, as it only shifts. A port buffer is now reused only when it drives ``scan_out`` alone
  (commit e330022).
- Global route overflowed in the middle of the channel (157 tracks with the new chains, 124 in
  release 1.2) and at the mouths of the gaps between stacked memories. A routability aim of 80% over
  the whole die cleared the middle, but placement's repair then put in 2,628 buffers (740 before),
  and the workload came to 94.4 mW. The density cap over the middle alone, with an aim of 90%, keeps
  the repair at 785 buffers.
- With that placement the group table's leaf was fed 196 um from the release gate's output and
  broke the slew limit (377 ps at SS) and arrived 106 ps after its region. Its leaf now gets a
  repeater every 80 um.

Power then stood at 93.09 mW against the goal of 93.0. Setup repair aimed at 50 ps had left +74 ps
at the slow corner; aimed at 30 ps it leaves +45.6 ps and the workload 92.8 mW. A pass of
``repair_routed_timing -recover`` before the trim, to give setup slack to area, was undone by the
tool itself in both tries (its gain weighed less than the hold slack it took) and is not in the flow.

Hold buffers
------------

.. list-table:: Hold buffers by kind (``make hold-buffers``)
   :header-rows: 1

   * - kind
     - release 1.2 (bb16f19)
     - trial, expected
     - 1.3 before the trim
     - 1.3 layout of record
   * - scan input within a group
     - 2,773
     - 0
     - 5
     - 0
   * - scan input across groups
     - 9,518
     - 308
     - 231
     - 35
   * - string continuation
     - 6,370
     - 2,838
     - 2,899
     - 622
   * - functional
     - 1,472
     - 1,160
     - 1,152
     - 1,011
   * - receive pin
     - 1,011
     - 1,083
     - 1,017
     - 977
   * - SRAM
     - 867
     - 860
     - 948
     - 537
   * - total (limit 11,000)
     - 22,011
     - 6,249
     - 6,252
     - 3,182
   * - area
     - 1,833 um2
     - 
     - 546 um2
     - 287 um2

The trim ran four rounds and removed 2,826, 224 and 20 buffers; the fourth found none. After it the
worst hold slack through a remaining hold buffer was +4.3 ps (func, fast) and +8.9 ps (shift, fast)
on the trim's own extraction. ``make hold-buffers`` fails above 11,000 and fails on its case
``hold_buffers_over_limit.mk``.

Hold slack by kind on the layout of record
------------------------------------------

The table of the plan comes from the trial. Read again on the layout of record (the flow's view on
placement and on global-route estimates against sign-off's extraction of run B, worse of both
modes, at FF, endpoints under 45 ps in the estimate), the excess stays inside the margins except
on receive pins after the tree (14.1 ps against a margin of 25 less the allowance) and on flop to
SRAM pins at global route (14.4 against 14); both are covered by the trim, which reads sign-off's
constraints itself.

.. list-table:: Excess of the flow's estimate over sign-off, layout of record (ps)
   :header-rows: 1

   * - kind
     - endpoints
     - after the tree, mean / worst
     - at global route, mean / worst
     - least sign-off slack
   * - scan input within a group
     - 14,963
     - 0.4 / 6.6
     - 0.6 / 5.9
     - 9.0
   * - scan input across groups
     - 543
     - 0.5 / 11.2
     - 0.3 / 8.5
     - 6.4
   * - scan input from a scan pin
     - 16
     - 6.3 / 13.8
     - 0.3 / 6.7
     - 4.7
   * - receive pin
     - 4,137
     - 1.7 / 14.1
     - 0.1 / 6.9
     - 2.8
   * - other input pin
     - 288
     - 0.7 / 14.0
     - -4.2 / 3.8
     - 2.3
   * - pass-through input
     - 576
     - -0.8 / 2.9
     - -4.5 / -1.8
     - 3.6
   * - flop to flop
     - 3,684
     - 3.1 / 10.9
     - 2.3 / 14.4
     - 8.6
   * - flop to SRAM pin
     - 1,187
     - 1.6 / 12.5
     - 2.8 / 14.4
     - 6.5

On the trial, sign-off's receive pins lay 14.4 ps below the flow's view on average, from the shift
mode's port reference; on the layout of record the mean is 1.7 ps. Why it moved was not looked
into.

Power, area and wire
--------------------

.. list-table:: Before and after, from the sign-off command's figures
   :header-rows: 1

   * - figure
     - release 1.2 (bb16f19)
     - release 1.3 (48d7c1f)
   * - cells after synthesis
     - 45,973
     - 45,973
   * - cell area
     - 12,194 um2
     - 10,599 um2
   * - wire length
     - 854,353 um
     - 850,206 um
   * - workload power at TT (``power_mw``)
     - 94.8 mW
     - 92.8 mW

.. list-table:: Workload power at TT by category, ``make power-split`` on the check's table (mW)
   :header-rows: 1

   * - category
     - release 1.2
     - release 1.3
   * - macros (Liberty; the specification's 31.0 mW comes on top)
     - 24.08
     - 24.08
   * - clock network
     - 6.23
     - 6.03
   * - registers
     - 13.18
     - 13.21
   * - combinational logic, hold buffers apart
     - 16.43
     - 16.81
   * - hold buffers
     - 3.88
     - 1.64
   * - total of the table
     - 63.79
     - 61.78

Of release 1.3's hold buffers, those on strings from the receive pins draw 0.86 mW, functional
ones 0.60 mW, SRAM ones 0.18 mW and scan ones 2 uW. Combinational logic draws 0.38 mW more than in
release 1.2, from the different placement.

Clock
-----

.. list-table:: core_clk with the SRAM clock pins, clock report with run B's parasitics (ps)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - insertion, slow / fast
     - 349.5 / 239.1 (the group table)
     - 334.5 / 224.8 (a flop)
   * - skew, slow / fast
     - 64.5 / 41.9
     - 56.8 / 37.0
   * - regional gate pins, slow / fast
     - within 0.2 / 0.3
     - within 0.3 / 0.4
   * - gated share
     - 91.5%
     - 91.5%

.. list-table:: SRAM clock pins against their region's flops, slow / fast (ps)
   :header-rows: 1

   * - SRAM
     - region
     - release 1.2
     - release 1.3
     - region's flops 1.3, mean
   * - group table
     - release
     - 349.5 / 239.1
     - 303.8 / 194.3
     - 312.4 / 202.6
   * - reorder memory 0
     - north
     - 331.4 / 223.2
     - 313.3 / 202.2
     - 308.3 / 203.8
   * - queue table 0
     - north
     - 321.3 / 214.4
     - 303.7 / 196.0
     - 308.3 / 203.8
   * - reorder memory 1
     - north
     - 326.2 / 218.3
     - 310.1 / 198.7
     - 308.3 / 203.8
   * - queue table 1
     - north
     - 317.8 / 211.1
     - 310.0 / 194.2
     - 308.3 / 203.8
   * - reorder memory 2
     - south
     - 316.3 / 211.4
     - 306.2 / 198.7
     - 308.3 / 202.0
   * - queue table 2
     - south
     - 308.7 / 204.8
     - 309.1 / 198.1
     - 308.3 / 202.0
   * - reorder memory 3
     - south
     - 314.9 / 210.3
     - 304.8 / 193.2
     - 308.3 / 202.0
   * - queue table 3
     - south
     - 307.7 / 204.3
     - 317.7 / 200.3
     - 308.3 / 202.0

Every SRAM now lies within 10 ps of its region's mean at both corners. Its clock passes its
regional gate and no other gate (clock report). Release 1.2's figures are read by the same report
on its own layout and parasitics.

Routing
-------

.. list-table:: Global route overflow, tracks over the adjusted capacity
   :header-rows: 1

   * - run
     - first route
     - before detailed routing
   * - release 1.2 (bb16f19)
     - 124
     - 113 (the incremental updates after repair)
   * - 1.3, new chains, release 1.2's placement and settings
     - 169
     - 157
   * - 1.3, routability aim 80% over the die
     - 48
     - 16
   * - layout of record: cap over the middle, aim 90%, M6 at 90%, gaps closed
     - 1
     - 0 (1 after the incremental updates, routed again in full)

Detailed routing left no violation, and sign-off's ``drc`` passed. Wire length after global route
is 996,106 um.

The stop before detailed routing was seen to fail once on a bad input, the case
``grt_overflow.mk`` of ``make check-cases``: the flow's global route stage, run again from the
clock-tree database of the release checkout with M2 to M7 closed over a 10 x 10 um window of 240
cells and every full route allowed to end congested, printed ``Global route: 397 gcell edges over
capacity after the repairs, routed again in full`` and then stopped with ``global route: 392 gcell
edges over capacity before detailed routing`` (about a minute, 4 threads). Without the allowance
the router itself stops on such overflow before the flow's check is reached.

Timing
------

.. list-table:: Worst slack per mode and corner, sign-off ``slack`` (run B; release 1.2's record run)
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3
   * - setup, func, SS / TT / FF
     - +78.2 / +167.4 / +200.1 ps
     - +45.6 / +163.3 / +206.0 ps
   * - setup, shift, SS / TT / FF
     - +6.521 / +6.656 / +6.731 ns
     - +6.523 / +6.651 / +6.721 ns
   * - hold, func, SS / TT / FF
     - +55.1 / +35.7 / +18.3 ps
     - +27.3 / +12.1 / +3.6 ps
   * - hold, shift, SS / TT / FF
     - +51.4 / +32.8 / +16.6 ps
     - +27.3 / +15.6 / +6.3 ps

The worst setup path at SS runs from ``pl2_rx_last`` to ``u_rx2.entry_cut[0]`` (+45.6 ps, setup
repair aimed at 30 ps) and passes a hold buffer (``hold34308``) in the middle of the framing logic,
after two OR gates and before an inverter with seven loads. Hold repair put it there for the
shorter paths from the same pins through that net, at the receive pins' margin, and the trim takes
only buffers next to register or SRAM pins, so it stays. The worst hold path at FF (+3.6 ps, func)
runs from ``pt_in[196]`` to its stage-1 register; on ``core_clk`` the worst (+6.3 ps, both modes)
runs between two ingress beat registers.

Chains
------

Twenty chains as before: 16 on ``core_clk`` (three north, three south, six spray, two release, two
ungated) and four on ``lnk_clk``, 432 to 957 flops long, the longest as long as in release 1.2. Of
15,862 scan inputs, 15,267 follow a flop on the same leaf net and 595 come from another leaf or a
scan pin. ``make scan-shift`` shifts all 20 chains through the netlist of the layout of record.

Release runs
------------

In a clean checkout of 7c4731f (the lock beside it, build folder empty), ``make signoff`` rebuilt
the layout from RTL in 4 minutes and ran the sign-off command and the project's own checks: 49
minutes in all, ending ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` and ``7 passed, 0 failed``. Its final DEF and synthesized netlist have the same
MD5 sums as those of a separate ``make final`` at 48d7c1f (``559c1ca8...`` and ``63ac00d8...``);
the GDS files differ only in the date stamps of their library and structure records. Every figure
of the sign-off report equals run B's (the record check passed 17 of 17). Then, on the same build,
``signoff run signoff/mru.toml --release`` in an output folder of its own ended ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
(40 minutes). While it ran, ``make handoff`` wrote the views (manifest: ``working tree clean``, commit
7c4731f, that ``make signoff`` run's report), ``make handoff-check`` printed ``5 passed, 0 failed``
and ``make handoff-check-cases`` saw all seven checks fail on their bad inputs.

Not done
--------

- The trim removes only the last buffer of strings that end at register or SRAM data pins: 178
  string ends that feed logic or a port were left alone.
- The flow's view of the shift mode's port budgets is not modelled; the margins of the receive and
  input pins carry that difference instead, and the trim then takes back what sign-off shows
  unneeded.
- Hold at the fast corner is +3.6 ps at its worst (func) and +6.3 ps (shift), against +18.3 and
  +16.6 ps in release 1.2: the trim keeps 5 ps on its own extraction, and sign-off reads up to
  about 2 ps less. There is little hold margin left for a top that times the block flat.
