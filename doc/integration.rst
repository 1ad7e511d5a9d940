MRU integration notes
=====================

The MRU is hardened as one flat ASAP7 block, ``mru``, with no hierarchy below it. It takes cells
from the west link layer and returns them on the west egress bus, talks to fabric planes 0 and 1 on
its north edge and 2 and 3 on its south edge, and carries the 576-bit link-layer pass-through from
its west edge to its east edge in three ``lnk_clk`` stages. The top sees a block that uses every
layer up to M7, offers its supplies as M7 straps, and leaves M8 and M9 to the top's grid.

Every figure below names the run that made it (A to I, listed under Runs). The block is not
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

.. list-table:: Hand-off views (run G) and their checks (run H)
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
   * - ``mru_slow.spef``, ``mru_fast.spef``
     - parasitics
     - sign-off run F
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
other mode's clocks may carry no arc, and in run H none of them carried one.

.. list-table:: Port timing at the block pins, from the clock pin (run H, ps)
   :header-rows: 1

   * - ports
     - mode
     - slow setup / hold
     - fast setup / hold
   * - ``ing_data``
     - func
     - -46.7 / 166.9
     - -79.9 / 143.2
   * - plane receive data
     - func
     - 38.3 / 208.7
     - -22.8 / 156.8
   * - ``pt_in``
     - func
     - -30.3 / 147.9
     - -57.2 / 116.3
   * - ``scan_in``
     - shift
     - 50.2 / 196.7
     - -16.3 / 154.3

.. list-table:: Clock-to-output at 4 fF (run H, ps)
   :header-rows: 1

   * - ports
     - mode
     - slow max / min
     - fast max / min
   * - ``egr_data``
     - func
     - 679.5 / 387.8
     - 393.1 / 236.7
   * - plane transmit data
     - func
     - 539.1 / 360.3
     - 317.1 / 228.7
   * - ``pt_out``
     - func
     - 523.1 / 323.5
     - 310.9 / 202.6
   * - ``scan_out``
     - shift
     - 779.0 / 344.9
     - 438.1 / 213.6

Each row is the worst over the bus and the four planes. A negative setup time means that the data may
arrive after the clock edge at the pin, because the block's own clock tree delays the capturing
register.

The models hold the block's clock tree as clock tree path arcs, and their setup and hold arcs carry
the block's 5% derate, but their clock-to-output arcs carry none. The top must therefore derate cell
delays by 5% early and late, as the block's SDC does, and the check does the same. We compared seven
ports of the functional mode and five of the shift mode at the slow corner with the flat timing of
the layout under the same SDC and parasitics (run I). With the derate, the models agree within 0.7
ps. Without it the clock-to-output delay of ``pt_out[5]`` is 443.1 ps where the layout gives 465.3
ps. A top that still has ideal clocks sees the arcs without the block's clock tree (230.7 ps for
``pt_out[5]``).

Chip integration times scan shift on its own scan clock, which the functional models cannot serve,
since ``scan_clk`` carries no arc in them. The shift models time every port against ``scan_clk``
through both clock muxes. In both modes ``test_mode`` and ``scan_en`` carry no arc, because each SDC
holds them by case analysis. The top must hold them static within a mode and time the change of
``scan_en`` between shift and capture itself. Capture has no model.

The SDC check reads each mode's file against ``mru.v`` with ``::clock_tree_built`` set, so that the
port budgets find their reference registers, and fails on any warning or error. Both files source
``sdc.tcl`` of the sign-off command at ``/opt/signoff/sdc.tcl``, so they can be read only where that
is installed. The SPEF check reads each corner's file against ``mru.v`` and fails on any warning and
on any driver that ``report_parasitic_annotation`` reports without or with partial parasitics,
except a driver whose net has no load and therefore no wire (155 full-adder ``CON`` outputs and 24
unused read bits of the ``fakeram_32x46`` tables). The GDS check opens ``mru.gds`` with KLayout's
Python module. The database check reads ``mru.odb`` with the layout tool, because its schema (0.139)
is newer than the one that OpenROAD reads (0.129).

``make handoff-check-cases`` runs each check on a bad input from ``tests/cases/``, and each must fail
with the expected line. In run H all seven did.

.. list-table:: Bad inputs (run H)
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

In run G each refusal was seen once. ``make handoff`` refused the dirty working tree, and
``scripts/handoff_manifest.py check``, run by hand, refused a database newer than the report, a copy
of the report with one input's hash changed and a cut copy. Run G itself used
``HANDOFF_ALLOW_DIRTY=1``, and its sign-off run F covered the parasitics alone, so its manifest
reads ``SIGNOFF PARTIAL`` and names run F as having judged ``mru.def`` and both SDC files.

.. list-table:: make handoff, run G (4 threads)
   :header-rows: 1

   * - file
     - size (MB)
   * - ``mru.gds``
     - 121.8
   * - ``mru.def``
     - 108.3
   * - ``mru.odb``
     - 202.1
   * - ``mru.v``
     - 11.4
   * - ``mru_slow.spef``, ``mru_fast.spef``
     - 153.9 each
   * - ``mru.lef``
     - 0.6
   * - each of the four models
     - 9.8 to 10.1

The target took 59 s with the sign-off run's parasitics. An earlier run of the target on layout E,
which extracted its own parasitics (130.4 MB per SPEF), took 65 s. ``make handoff-check`` took
3 min 16 s in run H.

Not run: a full sign-off run on layout E, models of the typical corner, and any check of
``passthrough_timing.txt`` and ``clock_tree.txt``. The models were compared with the flat layout at
twelve ports only (run I), and capture mode has no model.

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
   * - E
     - ``make final`` on 8 threads, synthesis through routing, fill and GDS
     - 1c477a1
   * - F
     - ``signoff run signoff/mru.toml --only parasitics`` on layout E, SS, TT and FF extraction,
       verdict ``SIGNOFF PARTIAL`` with ``parasitics`` passed
     - 1c477a1
   * - G
     - ``make handoff HANDOFF_ALLOW_DIRTY=1`` on layout E, with ``HANDOFF_SIGNOFF`` at run F's output,
       and the refusals listed under Manifest
     - 1c477a1, with the hand-off changes uncommitted
   * - H
     - ``make handoff-check`` and ``make check-cases`` on the views of run G
     - as run G
   * - I
     - a one-off timing query on layout E at the slow corner, with run F's SS parasitics, against the
       models of run G in a top
     - as run G

Run B had not ended when these notes were written, so its verdict is not given. Of its checks,
slack, corners, electrical, parasitics, drc and lvs had passed, and ir and mutants had failed.
