MRU integration notes
=====================

The MRU is hardened as one flat ASAP7 block, ``mru``, with no hierarchy below it. It takes cells
from the west link layer and returns them on the west egress bus, talks to fabric planes 0 and 1 on
its north edge and 2 and 3 on its south edge, and carries the 576-bit link-layer pass-through from
its west edge to its east edge in three ``lnk_clk`` stages. The top sees a block that uses every
layer up to M7, offers its supplies as M7 straps, and leaves M8 and M9 to the top's grid.

Every figure below comes from the release layout and names the run that made it (A to E, listed
under Runs). The layout was built at commit d0ce047 (run A) and signed off with run B. The release
run E rebuilt it from a clean checkout of 556d588, which changes only the recorded figures, and its
final DEF is the same file, byte for byte. Run B ended SIGNOFF OPEN with 27 checks passed and the
mutant bar (25 of 30 caught, 26 needed) open. Release 1.1 is this layout too: its runs from a clean
checkout of c3f52a9 rebuilt the same final DEF, and both its ``make signoff`` and its release run
ended SIGNOFF PASS with the mutant bar met, so every figure here holds for it unchanged. The
release note gives the verdicts of both releases.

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
y = 1.071 um to 170.379 um. There are 25 of each. ``VDD`` straps start at x = 7.104 um and repeat
every 10.8 um, and each ``VSS`` strap lies 0.896 um west of a ``VDD`` strap (LEF of run C). The top
joins them from its M8 straps. Below M7 the block has M5 straps every 5.4 um, M1 rails with copies
on M2, M5 straps across the SRAMs' M4 supply stripes, and straps every 1.08 um over the four queue
tables.

Sign-off judged the grid with ideal supplies on the 25 pin shapes of each net and found a static
drop of 1.27% (8.87 mV) on ``VDD`` at the queue table of plane 2 and 1.11% (7.75 mV) on ``VSS`` at
the queue table of plane 3, against a limit of 2% (run B, 107.9 mW on the workload at the typical
corner). Any drop in the top's grid down to these straps comes on top of the block's own.

Constraints
-----------

Both modes are handed over as they are signed off, and again as the timer holds them, with the
port budgets' reference pins resolved (``mru_func_resolved.sdc`` and ``mru_shift_resolved.sdc``).
The layout flow reads a third file of its own, which is not part of the hand-off.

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
``at_mean_arrival`` of the sign-off command's ``sdc.tcl``, which both files source, so they read
only where that command is installed. It does so only when ``::clock_tree_built`` is set. Without
it the delays count from the ideal clock. The resolved files name the chosen register directly
(for example ``u_egress.entry_data1[1][32]`` for ``core_clk`` at the slow corner) and need nothing
else. The means of this layout are given below. A top that times the block by its Liberty models gets the same
reference, because the models carry the clock tree's delay in their arcs.

.. list-table:: Mean register clock arrival (run C)
   :header-rows: 1

   * - clock
     - registers
     - slow (ps)
     - fast (ps)
   * - ``core_clk``
     - 14,152
     - 303.6
     - 199.9
   * - ``lnk_clk``
     - 1,730
     - 242.6
     - 167.1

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
     - 143.5 / 143.8 / 144.0
     - 96.0 / 96.4 / 96.6
   * - sprayer and transmit leaves
     - 5,742
     - 298.2 / 306.2 / 311.3
     - 195.5 / 201.8 / 207.0
   * - north receive and reorder leaves
     - 2,762
     - 299.1 / 304.4 / 307.4
     - 193.3 / 199.2 / 202.8
   * - south receive and reorder leaves
     - 2,762
     - 295.8 / 300.8 / 304.0
     - 193.3 / 197.7 / 201.0
   * - release and egress leaves
     - 1,685
     - 298.3 / 302.9 / 310.1
     - 192.8 / 197.3 / 205.2
   * - ungated branch leaves
     - 1,201
     - 294.3 / 297.1 / 302.1
     - 194.6 / 201.2 / 208.6
   * - SRAM clock pins, north
     - 4
     - 298.5 / 299.7 / 300.8
     - 195.2 / 196.3 / 197.2
   * - SRAM clock pins, south
     - 4
     - 287.4 / 290.5 / 292.0
     - 187.6 / 190.5 / 192.0
   * - group table clock pin (release)
     - 1
     - 338.1
     - 225.1

The gates' clock pins lie within 0.5 ps of each other at the slow corner and 0.6 ps at the fast
one (limit 20). Over all 14,152 flops, insertion is at most 311.3 ps slow and 208.6 ps fast (limit
350) and skew is 16.9 ps and 15.8 ps (limit 80). Of these flops 12,951 (91.5%) sit behind a
regional gate, against at least 75%. Sign-off's clock check found every port register within
8.8 ps of the mean arrival at the slow corner (limit 47.05 ps, run B).

``lnk_clk`` enters on M4 at the west edge and passes its own input buffer and test mux, which stand
a micron from the pin with no buffer between them. It reaches the 1,728 pass-through flops and the
two flops of the link reset through up to five buffers. Insertion is 230.9 to 248.8 ps slow and
159.8 to 172.1 ps fast, a skew of 17.9 ps and 12.3 ps (run C). In the shift mode ``scan_clk`` takes
both trees through the test muxes.

Pass-through stage timing
-------------------------

``pt_out`` is ``pt_in`` delayed by exactly three ``lnk_clk`` cycles. The stages stand as columns of
flops in the bit order of their pins. Stage 1 is at the ``pt_in`` pins, stage 2 just east of the
second memory column, following the ``pt_in`` pins in two columns per half, and stage 3 against the
group table's west halo, following the ``pt_out`` pins. The table gives each stage's place and clock
and the worst slack of the four segments, with the functional SDC and the sign-off run's parasitics
(run C, ``scripts/passthrough_timing.tcl``). The pin segments already include the 360 ps outside
the block, measured from the mean ``lnk_clk`` arrival. For example, a neighbour that launches
``pt_in`` 360 ps after that mean still leaves 182.7 ps of setup slack at the slow corner.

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
     - 3.4
     - 1.9 to 8.0
     - 236.1 / 239.6 / 241.3
     - 164.0 / 167.1 / 169.2
   * - 2
     - 576
     - 185.0
     - 184.3 to 185.7
     - 233.5 / 242.5 / 245.9
     - 160.3 / 165.6 / 168.2
   * - 3
     - 576
     - 247.1
     - 247.1
     - 230.9 / 245.6 / 248.8
     - 159.8 / 168.8 / 172.1

.. list-table:: Worst slack per segment (run C, ps)
   :header-rows: 1

   * - segment
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``pt_in`` to stage 1
     - 182.7
     - 295.7
     - 77.3
     - 22.6
   * - stage 1 to stage 2
     - 228.6
     - 509.7
     - 206.3
     - 97.1
   * - stage 2 to stage 3
     - 403.5
     - 601.3
     - 118.5
     - 44.8
   * - stage 3 to ``pt_out``
     - 208.4
     - 315.2
     - 92.7
     - 34.7

Every one of the 576 endpoints of each segment was timed. The layout tool's timer made the table. On
the layout of the second sign-off (commit f989633), OpenROAD's own timer, which sign-off uses, gave
the same slack within 0.3 ps on the first three segments and up to 19 ps more on the last, because
it takes the reference register's late arrival for setup and early arrival for hold, where the
layout tool takes their midpoint. That comparison was not repeated on this layout.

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

The nine SRAMs (four ``fakeram7_256x256``, four ``fakeram_32x46`` and one ``fakeram7_2048x39``) have
typical timing views only, which serve both corners with their cell delays derated by 10%. Every
figure that rests on them, such as the SRAM clock-pin arrivals above, the macro power (55.1 of the
107.9 mW) and every internal path to or from an SRAM, is an estimate. A timing query on the layout
of the second sign-off (commit f989633) found no path from an input port to an SRAM pin or from an
SRAM pin to an output port, so the port arcs of the Liberty models do not pass through an SRAM view.
The netlist and the SRAM placement have not changed since.

The kit has no layout for these macros. The GDS merge leaves them out, so they are empty cells in
``mru.gds``, and their LEF pins stand in for them in sign-off's LVS and DRC.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff/`` and lists them in
``MANIFEST.txt``. It depends on the final DEF, so make first brings the layout up to date if its
inputs have changed. The parasitics are the SS and FF files of the sign-off run in
``HANDOFF_SIGNOFF`` (default ``build/signoff/mru``) when they are newer than the final DEF, and
otherwise they are extracted from the final database with the platform's rules. The platform has one
set of rules, so the slow and the fast SPEF are the same file either way.

Each timing model is written in a session of its own with one corner loaded. With both corners
loaded the fast model would take the slow clock-to-output delays and hide hold at the top. The
models are written from each mode's SDC without its ``set_driving_cell`` line, because the driver's
delay would otherwise be added to every arc from an input. The library is named after its file
(``mru_func_slow`` and so on), and the cell is ``mru`` in all four.

.. list-table:: Hand-off views (run C) and their checks (run D)
   :header-rows: 1
   :widths: 18 16 20 12 34

   * - file
     - contents
     - written by
     - corners, modes
     - checked by ``make handoff-check``
   * - ``mru.gds``
     - layout, standard cells merged, SRAMs as empty cells
     - copy of the flow's final GDS
     -
     - top cell ``mru`` alone, outline equal to the die of ``mru.def``, 4 + 4 + 1 SRAM instances,
       no other empty cell: pass
   * - ``mru.def``
     - routed design
     - copy of the flow's final DEF
     -
     - reference of the GDS and database checks
   * - ``mru.odb``
     - routed database
     - copy of the flow's final database
     -
     - read by the layout tool, block ``mru`` with the DEF's die, 213,376 instances and 101,332 nets:
       pass
   * - ``mru.v``
     - final netlist without physical-only cells
     - copy of the flow's final netlist
     -
     - read and linked by the SDC and SPEF checks: pass
   * - ``mru_func.sdc``, ``mru_shift.sdc``
     - constraints of each mode
     - copies of ``constraints/``
     - func, shift
     - read against ``mru.v`` with the SS cell and SRAM models, no warning or error: pass
   * - ``mru_func_resolved.sdc``, ``mru_shift_resolved.sdc``
     - the same constraints as the timer holds them, reference pins resolved
     - ``scripts/handoff_views.tcl``, slow corner
     - func, shift
     - as above: pass
   * - ``mru_slow.spef``, ``mru_fast.spef``
     - parasitics
     - sign-off run B
     - slow, fast
     - no warning, every driver with a load annotated: pass (179 drivers without a load have none)
   * - ``mru.lef``
     - abstract, M1 to M7 blocked over the die
     - ``scripts/handoff_views.tcl``
     -
     - same 3,870 signal pins, names and directions as each model: pass
   * - ``mru_func_slow.lib``, ``mru_func_fast.lib``
     - timing models, ``test_mode`` and ``scan_en`` at 0
     - ``scripts/handoff_views.tcl``
     - func at SS, FF
     - in a top of their own, see below: pass
   * - ``mru_shift_slow.lib``, ``mru_shift_fast.lib``
     - timing models, ``test_mode`` and ``scan_en`` at 1
     - ``scripts/handoff_views.tcl``
     - shift at SS, FF
     - in a top of their own, see below: pass
   * - ``passthrough_timing.txt``, ``clock_tree.txt``
     - the pass-through and clock figures of this note
     - ``scripts/passthrough_timing.tcl``, ``scripts/clock_report.tcl``
     - slow, fast
     - not checked

The LEF and Liberty check (``scripts/handoff_check.tcl``) reads the platform's technology and cell
LEF, ``mru.lef``, the cell models of one corner and one ``mru`` model into a fresh OpenROAD session.
It writes a top with ``mru`` as a macro on ports of the same names, links it, and creates the mode's
clocks (``core_clk`` 941 ps and ``lnk_clk`` 800 ps as unrelated clocks, or ``scan_clk`` 10 ns),
propagated as after the top's own tree. Every output carries 4 fF. It fails if a pin is missing from
either view, if a clock pin is not a clock in the model, or if an input lacks a setup or a hold check
or an output lacks a clock-to-output arc at max or min. The fast session also fails unless every
output's clock-to-output delay lies below the slow model's. Only ``test_mode``, ``scan_en`` and the
other mode's clocks may carry no arc, and in run D none of them carried one.

.. list-table:: Port timing at the block pins, from the clock pin (run D, ps)
   :header-rows: 1

   * - ports
     - mode
     - slow setup / hold
     - fast setup / hold
   * - ``ing_data``
     - func
     - -42.5 / 166.1
     - -76.8 / 145.6
   * - plane receive data
     - func
     - 40.2 / 218.5
     - -22.0 / 160.5
   * - ``pt_in``
     - func
     - -36.5 / 144.9
     - -63.7 / 126.3
   * - ``scan_in``
     - shift
     - 47.8 / 238.8
     - -12.3 / 168.8

.. list-table:: Clock-to-output at 4 fF (run D, ps)
   :header-rows: 1

   * - ports
     - mode
     - slow max / min
     - fast max / min
   * - ``egr_data``
     - func
     - 652.2 / 392.4
     - 372.9 / 239.0
   * - plane transmit data
     - func
     - 539.5 / 363.9
     - 314.8 / 230.0
   * - ``pt_out``
     - func
     - 430.7 / 327.1
     - 259.3 / 203.7
   * - ``scan_out``
     - shift
     - 646.2 / 377.7
     - 377.7 / 235.4

Each row is the worst over the bus and the four planes. A negative setup time means that the data may
arrive after the clock edge at the pin, because the block's own clock tree delays the capturing
register.

The models hold the block's clock tree as clock tree path arcs, and their setup and hold arcs carry
the block's 5% derate, but their clock-to-output arcs carry none. The top must therefore derate cell
delays by 5% early and late, as the block's SDC does, and the check does the same. On an earlier
layout of the same netlist, seven ports of the functional mode and five of the shift mode were
compared at the slow corner with the flat timing of the layout under the same SDC and parasitics.
With the derate the models agreed within 0.7 ps, and without it the clock-to-output delay of
``pt_out[5]`` was 22 ps short. That comparison was not repeated on the release layout. A top that
still has ideal clocks sees the arcs without the block's clock tree.

Chip integration times scan shift on its own scan clock, which the functional models cannot serve,
since ``scan_clk`` carries no arc in them. The shift models time every port against ``scan_clk``
through both clock muxes. In both modes ``test_mode`` and ``scan_en`` carry no arc, because each SDC
holds them by case analysis. The top must hold them static within a mode and time the change of
``scan_en`` between shift and capture itself. Capture has no model.

The SDC check reads each mode's file against ``mru.v`` with ``::clock_tree_built`` set, so that the
port budgets find their reference registers, and fails on any warning or error. The source files
call ``at_mean_arrival`` of the sign-off command, and the resolved files need nothing but the
netlist. The SPEF check reads each corner's file against ``mru.v`` and fails on any warning and on
any driver that ``report_parasitic_annotation`` reports without or with partial parasitics, except a
driver whose net has no load and therefore no wire (full-adder ``CON`` outputs and unused read bits
of the ``fakeram_32x46`` tables). The GDS check opens ``mru.gds`` with KLayout's Python module. The
database check reads ``mru.odb`` with the layout tool, because its schema is newer than the one
that OpenROAD reads.

``make handoff-check-cases`` runs each check on a bad input from ``tests/cases/``, and each must fail
with the expected line. All seven were seen to fail when the check was written, on an earlier layout;
they were not run again on the release views.

.. list-table:: Bad inputs
   :header-rows: 1

   * - case
     - bad input
     - failing line
   * - ``handoff_liberty_no_pin.mk``
     - functional slow model without ``ing_valid``
     - ``FAIL func slow ports``, LEF only ``ing_valid``
   * - ``handoff_liberty_no_arcs.mk``
     - functional slow model without the arcs of ``pt_out[5]``
     - ``FAIL func slow arcs``, without ``pt_out[5]``
   * - ``handoff_liberty_fast_is_slow.mk``
     - slow model handed over as the fast one
     - ``FAIL func corners``, 1,944 outputs not faster
   * - ``handoff_sdc_unknown_port.mk``
     - SDC naming ``ing_vld``
     - ``FAIL sdc func``, port ``ing_vld`` not found
   * - ``handoff_spef_unknown_net.mk``
     - SPEF of one net that the netlist lacks
     - ``FAIL spef slow read``, net and instance not found
   * - ``handoff_gds_small.mk``
     - GDS of a 100 um square without SRAMs
     - ``FAIL gds outline``
   * - ``handoff_odb_cut.mk``
     - first 4 MB of the database
     - ``FAIL odb``, not read

Manifest
~~~~~~~~

``MANIFEST.txt`` gives the commit, the final database, and the sign-off run with its report, verdict
and checks. For every view it gives the size, the SHA-256, what wrote it, and whether the sign-off
run judged that same file. The report holds no commit, so the manifest names the commits whose files
equal the report's committed inputs. If the folder holds no report, the manifest says that no
sign-off run covers the views.

``make handoff`` refuses in the cases below and leaves no manifest. It checks them before it writes
any view and again when it writes the manifest, after make has brought the layout up to date.

* The working tree has uncommitted or untracked files, because such views can never be rebuilt or
  traced. ``HANDOFF_ALLOW_DIRTY=1`` writes them anyway, and the manifest lists the changes and says
  that the views are not a release.
* The sign-off report is older than the final database, so it judged an earlier layout.
* A file among the report's inputs differs from the same file at the commit or in the build.
* The report cannot be read.

Each refusal was seen once when the manifest was written, on an earlier layout: ``make handoff``
refused a dirty working tree, and ``scripts/handoff_manifest.py check``, run by hand, refused a
database newer than the report, a copy of the report with one input's hash changed and a cut copy.
Run C used ``HANDOFF_ALLOW_DIRTY=1``, because its checkout held the figures that run B had just
recorded, so its manifest says that its views are not a release. The release views come from run E.

.. list-table:: make handoff, run C (4 threads)
   :header-rows: 1

   * - file
     - size (MB)
   * - ``mru.gds``
     - 119.3
   * - ``mru.def``
     - 106.7
   * - ``mru.odb``
     - 199.3
   * - ``mru.v``
     - 11.5
   * - ``mru_slow.spef``, ``mru_fast.spef``
     - 149.8 each
   * - ``mru_func_resolved.sdc``, ``mru_shift_resolved.sdc``
     - 1.8 each
   * - ``mru.lef``
     - 0.6
   * - each of the four models
     - 9.7 to 10.0

Not run: models of the typical corner, any check of ``passthrough_timing.txt`` and
``clock_tree.txt`` beyond their own PASS lines, and a comparison of the release models with the
flat layout. Capture mode has no model.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - run
     - what was run
     - commit
   * - A
     - ``make final`` in a clean checkout, synthesis through routing, fill and GDS, 8 threads
     - d0ce047
   * - B
     - ``signoff run signoff/mru.toml --record`` on layout A, both modes, extracted parasitics at SS,
       TT and FF: SIGNOFF OPEN, 27 checks passed, mutants open under ``signoff/pending``
     - d0ce047
   * - C
     - ``make handoff HANDOFF_ALLOW_DIRTY=1`` on layout A with run B's parasitics, which also wrote
       ``passthrough_timing.txt`` and ``clock_tree.txt``
     - d0ce047, with run B's figures in ``runs/signoff.csv``
   * - D
     - ``make handoff-check`` on the views of run C
     - as run C
   * - E
     - the release run: ``make signoff`` in a clean checkout, then ``signoff run signoff/mru.toml
       --release`` and ``make handoff`` on its layout, whose final DEF equals layout A's
     - 556d588
