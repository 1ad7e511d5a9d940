MRU integration notes
=====================

The MRU is hardened as one flat ASAP7 block, ``mru``, with no hierarchy below it. It takes cells
from the west link layer and returns them on the west egress bus, talks to fabric planes 0 and 1 on
its north edge and 2 and 3 on its south edge, and carries the 576-bit link-layer pass-through from
its west edge to its east edge in three ``lnk_clk`` stages. The top sees a block that uses every
layer up to M7, offers its supplies as M7 straps, and leaves M8 and M9 to the top's grid.

Every figure below names the run that made it (A to D, listed under Runs). The block is not
signed off. The sign-off run of this layout (run B) failed its static IR-drop check, so the power
grid, and with it the pitch of the supply straps, is not final.

Outline and pins
----------------

.. list-table:: Outline (LEF of run C)
   :header-rows: 1

   * - item
     - value
   * - die
     - 274.32 x 171.45 um, origin at the south-west corner, long side west to east
   * - core
     - 272.16 x 169.29 um, 1.08 um inside the die on every side
   * - blocked in the LEF
     - M1 to M7 over the whole die, so the top routes over the block on M8 and M9 only
   * - pins
     - 3,870 signal pins on the die edge, 2 supply pins

Positions are measured from the south edge for west and east pins and from the west edge for
north and south pins.

.. list-table:: Pins per edge (LEF of run C)
   :header-rows: 1
   :widths: 8 10 10 72

   * - edge
     - layers
     - pins
     - ports, with position in um
   * - west
     - M4, M6
     - 1,174
     - ``pt_in[575:288]`` 128.8 to 170.3, ingress bus and ``ing_ready`` 91.5 to 128.7, clocks,
       resets and test 90.6 to 91.4, scan ports 84.9 to 90.5, egress bus and ``egr_ready`` 42.8 to
       84.8, ``pt_in[287:0]`` 1.2 to 42.6
   * - north
     - M5, M7
     - 1,060
     - plane 0 receive and window-return outputs 48.5 to 98.1, plane 1 receive and window-return
       outputs 98.5 to 148.1, plane 0 transmit, credit and window-return inputs 181.6 to 214.6,
       plane 1 transmit, credit and window-return inputs 214.8 to 247.8
   * - south
     - M5, M7
     - 1,060
     - planes 2 and 3 at the positions of planes 0 and 1
   * - east
     - M6
     - 576
     - ``pt_out[287:0]`` 1.2 to 85.6, ``pt_out[575:288]`` 85.8 to 170.3

The clock, reset and test pins sit together on the west edge:

.. list-table:: Clock, reset and test pins (LEF of run C)
   :header-rows: 1

   * - pin
     - layer
     - y (um)
   * - ``core_clk``
     - M6
     - 91.41
   * - ``lnk_clk``
     - M4
     - 91.21
   * - ``scan_clk``
     - M6
     - 91.15
   * - ``core_rst_n``
     - M4
     - 90.92
   * - ``lnk_rst_n``
     - M6
     - 90.90
   * - ``test_mode``
     - M4
     - 90.64
   * - ``scan_en``
     - M6
     - 90.64

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the block's vertical M7 straps, 0.544 um wide, running from
y = 1.071 um to 170.379 um. In run C there are 13 of each. ``VDD`` straps start at x = 7.104 um and
repeat every 21.6 um, and each ``VSS`` strap lies 0.896 um west of a ``VDD`` strap. The top joins
them from its M8 straps. Below M7 the block has M6 straps, M5 straps, M1 rails with copies on M2,
and M5 straps across the SRAMs' M4 supply stripes.

Sign-off judged the grid of this layout with ideal supplies on the 13 pin shapes of each net and
found a static drop of 3.23% on ``VDD`` and 3.47% on ``VSS`` at the queue table of plane 2
(``u_reorder2.u_table``), against a limit of 2% (run B). Any drop in the top's grid down to these
straps comes on top of the block's own.

Constraints
-----------

Both modes are handed over as they are signed off. The layout flow reads a third file of its own,
which is not part of the hand-off.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - clocks
     - held by case analysis
   * - ``mru_func.sdc``
     - functional
     - ``core_clk`` 941 ps, ``lnk_clk`` 800 ps, no path between them
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``mru_shift.sdc``
     - scan shift
     - ``scan_clk`` 10 ns, through both clock muxes
     - ``test_mode`` = 1, ``scan_en`` = 1

Both files are in ps and fF. Setup uncertainty is 30 ps on ``core_clk`` and ``scan_clk`` and 25 ps
on ``lnk_clk``, and hold uncertainty is 10 ps. Every input is driven by ``BUFx2_ASAP7_75t_L`` and
every port carries 4 fF. Transitions are limited to 150 ps and fanout to 32. Cell and wire delays
are derated by 5% early and late, and SRAM cell delays by 10%.

.. list-table:: Functional port budgets (delay outside the block, ps)
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
   * - ``ing_valid``, ``ing_last``, ``ing_data``, ``egr_ready`` in, ``ing_ready`` and ``egr_*`` out
     - ``core_clk``
     - 375
     - 0
   * - plane ports, ``core_rst_n``
     - ``core_clk``
     - 470
     - 0
   * - ``pt_in``, ``pt_out``
     - ``lnk_clk``
     - 360
     - 0
   * - ``lnk_rst_n``
     - ``lnk_clk``
     - 470
     - 0
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 200
     - 0
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``lnk_clk``
     - 200
     - 0

In the shift mode every port has a budget of 3,000 ps outside (0 minimum) against ``scan_clk``.

Every budget counts from the mean clock arrival at the domain's registers, not from the clock pin.
The SDC names as reference pin the register whose arrival lies nearest that mean, through
``at_mean_arrival`` of the sign-off command's ``sdc.tcl``, which both files source. It does so only
when ``::clock_tree_built`` is set. Without it the delays count from the ideal clock. The means of
this layout are given below. A top that times the block by its Liberty models gets the same
reference, because the models carry the clock tree's delay in their arcs.

.. list-table:: Mean register clock arrival (run C)
   :header-rows: 1

   * - clock
     - registers
     - slow (ps)
     - fast (ps)
   * - ``core_clk``
     - 14,152
     - 304.0
     - 202.7
   * - ``lnk_clk``
     - 1,730
     - 262.6
     - 178.8

The ``core_clk`` mean is the register-weighted mean of the branch means in the clock report.

Clocks
------

``core_clk`` enters on M6 at the west edge, passes an input buffer and the test mux
(``u_clocks.u_core_mux``) next to its pin, and runs as a trunk to one tap buffer at the die centre.
The tap drives the four regional gates and the root of the ungated branch and nothing else. The
flow placed the tap at (137.16, 85.59) um, 0.13 um south of the die centre (run A, clock tree
step). Below the tap the five branches are balanced at their leaves. Clock nets route on M5 to M7.

.. list-table:: core_clk tap and leaves (run C, ps)
   :header-rows: 1

   * - point
     - sinks
     - slow min / mean / max
     - fast min / mean / max
   * - regional gates' clock pins (tap)
     - 4
     - 143.8 / 144.0 / 144.2
     - 98.1 / 98.3 / 98.5
   * - sprayer and transmit leaves
     - 5,742
     - 296.6 / 306.4 / 313.1
     - 193.2 / 203.0 / 208.3
   * - north receive and reorder leaves
     - 2,762
     - 298.6 / 302.6 / 305.5
     - 198.6 / 202.7 / 206.1
   * - south receive and reorder leaves
     - 2,762
     - 300.1 / 303.7 / 306.9
     - 199.8 / 204.1 / 207.7
   * - release and egress leaves
     - 1,685
     - 291.4 / 302.4 / 312.5
     - 192.6 / 201.5 / 211.2
   * - ungated branch leaves
     - 1,201
     - 290.2 / 298.2 / 312.6
     - 189.7 / 199.8 / 205.3
   * - SRAM clock pins, north
     - 4
     - 296.5 / 299.0 / 300.7
     - 197.9 / 200.2 / 201.8
   * - SRAM clock pins, south
     - 4
     - 298.6 / 301.0 / 303.7
     - 200.1 / 202.3 / 204.5
   * - group table clock pin (release)
     - 1
     - 363.0
     - 248.1

The gates' clock pins lie within 0.3 ps of each other at the slow corner and 0.4 ps at the fast
one (limit 20). Over all 14,152 flops, insertion is at most 313.1 ps slow and 211.2 ps fast (limit
350) and skew is 22.9 ps and 21.5 ps (limit 80). Of these flops 12,951 (91.5%) sit behind a
regional gate, against at least 75%.

``lnk_clk`` enters on M4 at the west edge, passes its own input buffer and test mux, and reaches
the 1,728 pass-through flops and the two flops of the link reset through up to five buffers.
Insertion is 256.7 to 267.1 ps slow and 173.3 to 183.6 ps fast, a skew of 10.4 ps and 10.3 ps
(run C). In the shift mode ``scan_clk`` takes both trees through the test muxes.

Pass-through stage timing
-------------------------

``pt_out`` is ``pt_in`` delayed by exactly three ``lnk_clk`` cycles. The table gives each stage's
place and clock and the worst slack of the four segments, with the functional SDC and the sign-off
run's parasitics (run C, ``scripts/passthrough_timing.tcl``). The pin segments already include the
360 ps outside the block, measured from the mean ``lnk_clk`` arrival. For example, a neighbour that
launches ``pt_in`` 360 ps after that mean still leaves 157.4 ps of setup slack at the slow corner.

.. list-table:: Stage places and lnk_clk arrival (run C)
   :header-rows: 1

   * - stage
     - flops
     - mean x (um)
     - x range (um)
     - slow min / mean / max (ps)
     - fast min / mean / max (ps)
   * - 1
     - 576
     - 3.5
     - 1.9 to 8.0
     - 256.8 / 261.2 / 265.3
     - 173.6 / 178.0 / 183.3
   * - 2
     - 576
     - 105.8
     - 6.5 to 202.3
     - 256.7 / 263.2 / 267.0
     - 173.3 / 179.7 / 183.4
   * - 3
     - 576
     - 206.0
     - 70.9 to 243.3
     - 258.1 / 263.4 / 267.1
     - 173.7 / 178.7 / 183.6

.. list-table:: Worst slack per segment (run C, ps)
   :header-rows: 1

   * - segment
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``pt_in`` to stage 1
     - 157.4
     - 283.9
     - 82.1
     - 25.5
   * - stage 1 to stage 2
     - 249.0
     - 511.3
     - 81.5
     - 31.7
   * - stage 2 to stage 3
     - 247.7
     - 515.6
     - 88.9
     - 35.5
   * - stage 3 to ``pt_out``
     - 100.6
     - 241.7
     - 96.5
     - 36.7

OpenROAD's own timer, which sign-off uses, gave the same slack within 0.3 ps on the first three
segments (run D), but 119.4, 249.1, 115.3 and 49.7 ps on stage 3 to ``pt_out``. For an output
budget it takes the reference register's late clock arrival for setup and its early arrival for
hold, with no reconvergence credit. The layout tool's timer, which made the table, takes the
midpoint of the two, so the table keeps the smaller figures.

Every one of the 576 endpoints of each segment was timed. With the block's own extraction in place
of the sign-off run's (the second hand-off of run C), the slacks moved by at most 16.1 ps and none
fell below 24.3 ps.

Resets
------

Both resets are synchronous and active low, and each is captured by a flop at the west edge and
passed through one more register. If edge ``n`` of the domain's clock is the first to sample the
reset low, the reset acts at edge ``n`` + 2. If edge ``m`` is the first to sample it high, the
domain runs from edge ``m`` + 2. The ingress port drops ``ing_ready`` after edge ``n`` and raises it
after edge ``m`` + 1 at the earliest, so the first ingress transfer can be at edge ``m`` + 2. A
plane beat 0 taken at edge ``m`` + 2 needs its early-valid at edge ``m`` + 1. A link reset clears
the three stages, so ``pt_out`` is zero from edge ``n`` + 2 until the ``pt_in`` sampled at edge
``m`` + 2 appears after edge ``m`` + 4. The core keeps running through a link reset, and the
pass-through through a core reset.

Every flow starts again at sequence 0 after a core reset, and a cell that stays too long in a
plane comes back looking live. The top must therefore keep these rules:

* The remote ends of all four planes are reset together with the MRU, and the two resets overlap.
* Both resets are held for longer than any cell, credit or window return can stay in the planes,
  so that nothing sent before the reset arrives after it.
* No cell stays in a plane while its flow advances by 768 sequences or more. At the full rate of
  one flow that is 1,536 ``core_clk`` cycles (1.445 us).

Software must likewise restart a flow only after it has been idle for longer than anything can
stay in the planes. These rules come from the interface specification (Resets, Receive and reorder,
Configuration).

SRAM models
-----------

The nine SRAMs (four ``fakeram7_256x256``, four ``fakeram_32x46`` and one ``fakeram7_2048x39``)
have typical timing views only, which serve both corners with their cell delays derated by 10%.
Every figure that rests on them, such as the SRAM clock-pin arrivals above and every internal path
to or from an SRAM, is an estimate. A one-off timing query on layout A in the functional mode, with
the parasitics of run B, found no path from an input port to an SRAM pin or from an SRAM pin to an
output port, so the port arcs of the Liberty models do not pass through an SRAM view.

The kit has no layout for these macros. The GDS merge of run A left them out, so they are empty
cells in ``mru.gds``, and their LEF pins stand in for them in sign-off's LVS and DRC.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final database. It depends on the
final DEF, so make first brings the layout up to date if its inputs have changed.
``HANDOFF_SIGNOFF`` names the output folder of a sign-off run (default ``build/signoff/mru``). Its
SS and FF parasitics are taken when they are newer than the final DEF, and otherwise the SPEF is
extracted from the final database with the platform's extraction rules. ``MANIFEST.txt`` records the
commit, the source of each SPEF and the file sizes.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - file
     - contents
     - written by
   * - ``mru.gds``
     - layout, with the standard cells merged
     - copy of the flow's final GDS
   * - ``mru.def``
     - routed design
     - copy of the flow's final DEF
   * - ``mru.v``
     - final netlist without physical-only cells
     - copy of the flow's final netlist
   * - ``mru_func.sdc``, ``mru_shift.sdc``
     - constraints of both modes
     - copies of ``constraints/``
   * - ``mru_slow.spef``, ``mru_fast.spef``
     - parasitics per corner
     - sign-off run, or extraction
   * - ``mru.lef``
     - abstract, all used layers blocked over the die
     - ``scripts/handoff_views.tcl``, a session of its own
   * - ``mru_slow.lib``, ``mru_fast.lib``
     - timing models of the functional mode, library ``mru_slow`` and ``mru_fast``
     - ``scripts/handoff_views.tcl``, one session per corner, from the functional SDC without its
       ``set_driving_cell`` line
   * - ``passthrough_timing.txt``, ``clock_tree.txt``
     - the pass-through and clock figures of this note
     - ``scripts/passthrough_timing.tcl``, ``scripts/clock_report.tcl``

Each Liberty model is written with only its own corner loaded, so that it carries that corner's
delays alone. The driving cell is left out because the model would otherwise add its delay to every
arc from an input. As a check, the rising clock-to-output delay of ``pt_out[5]``, for a sharp clock
edge and 5.7 fF, is 457.6 ps in ``mru_slow.lib`` and 288.8 ps in ``mru_fast.lib``. In these
functional models ``scan_en`` and ``test_mode`` carry no arcs, because both are held by case
analysis.

.. list-table:: make handoff, run C (4 threads)
   :header-rows: 1

   * - file
     - size (MB)
   * - ``mru.gds``
     - 117.9
   * - ``mru.def``
     - 104.6
   * - ``mru.v``
     - 11.5
   * - ``mru_slow.spef``, ``mru_fast.spef``
     - 151.2 each
   * - ``mru.lef``
     - 0.6
   * - ``mru_slow.lib``
     - 10.1
   * - ``mru_fast.lib``
     - 9.9

The whole target took 24 s with the sign-off run's parasitics and 37 s when it extracted them
itself (127.7 MB per SPEF).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - run
     - what was run
     - commit
   * - A
     - ``make final``, synthesis through routing, fill and GDS
     - f989633
   * - B
     - ``signoff run signoff/mru.toml`` on layout A, both modes, extracted parasitics at SS, TT and FF
     - f989633
   * - C
     - ``make handoff`` on layout A, with ``HANDOFF_SIGNOFF`` at run B's output so that the SPEF
       files are run B's. A second ``make handoff`` into a scratch folder extracted its own SPEF.
     - f989633, with ``flow/handoff.mk``, ``scripts/handoff_views.tcl`` and
       ``scripts/passthrough_timing.tcl`` added
   * - D
     - ``scripts/passthrough_timing.tcl`` in OpenROAD on the DEF of layout A, with run B's SPEF
     - as run C

Run B had not ended when these notes were written, so its verdict is not given. Of its checks,
slack, corners, electrical, parasitics, drc and lvs had passed, and ir and mutants had failed.

Not run: Liberty models of the shift mode and of the typical corner. The LEF and the Liberty
models were not read into a top, and no run compared the models' arcs with the flat timing of the
layout (sign-off does not judge a block's Liberty against its layout). The hand-off GDS is the one
that run B checked and was not checked again.
