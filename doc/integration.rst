MRU integration notes
=====================

The MRU is hardened as one flat ASAP7 block, ``mru``, with no hierarchy below it. It takes cells
from the west link layer and returns them on the west egress bus, talks to fabric planes 0 and 1 on
its north edge and 2 and 3 on its south edge, and carries the 576-bit link-layer pass-through from
its west edge to its east edge in three ``lnk_clk`` stages. The top sees a block that uses every
layer up to M7, offers its supplies as M7 straps, and leaves M8 and M9 to the top's grid.

Release 1.2 gives each wide register group a clock gate of its own (plan, Local clock gates).
That changes the clock tree, the power and the timing at the ports, while the outline, the pins,
the supply straps and the constraints stay those of release 1.1. Every figure below comes from the
release 1.2 layout and names the run that made it (A to F, listed under Runs). The layout was built
by ``make final`` at commit bb16f19 (run A). The later commits change documents, run records, a
testbench patch and proof scripts only, so the sign-off inputs are still those of bb16f19. Run B
signed off that layout with ``--record`` and ended SIGNOFF PASS with 28 checks passed and six not
applicable. Run C wrote the hand-off views from the layout with run B's parasitics, and run D read
them back with the hand-off checks.

The release runs were made in a clean checkout of 56ba5d5, whose sign-off inputs are those of
bb16f19. Its ``make signoff`` (run E) rebuilt the layout of run A byte for byte, final DEF and
synthesized netlist alike, and ended SIGNOFF PASS with 29 checks passed. Its ``make handoff`` views
are those of run C apart from the date line of the SPEF files and the paths named in the reports'
first lines, and the release run (F) ended SIGNOFF PASS too. The release note quotes both verdicts.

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
drop of 1.27% (8.88 mV) on ``VDD`` at the queue table of plane 2 and 1.11% (7.74 mV) on ``VSS`` at
the queue table of plane 3, against a limit of 2% (run B, 94.8 mW on the workload at the typical
corner). Any drop in the top's grid down to these straps comes on top of the block's own.

.. list-table:: Workload power at the typical corner (run B)
   :header-rows: 1

   * - part
     - mW
   * - SRAMs (estimate, see SRAM models)
     - 55.1
   * - registers
     - 13.2
   * - combinational logic
     - 20.3
   * - clock network (tree buffers, test muxes, clock gates)
     - 6.2
   * - total, of which 1.2 mW leakage
     - 94.8

The activity comes from the workload simulation without cell delays, so glitch power is left out.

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
(for example ``u_egress.egr_data[239]`` for ``core_clk`` in the functional mode and
``u_rx0.entry_data[277]`` for ``scan_clk`` in the shift mode, both at the slow corner) and need
nothing else. The means of this layout are given below. A top that times the block by its Liberty
models gets the same reference, because the models carry the clock tree's delay in their arcs.

.. list-table:: Mean register clock arrival (run C)
   :header-rows: 1

   * - clock
     - registers
     - slow (ps)
     - fast (ps)
   * - ``core_clk``
     - 14,152
     - 315.8
     - 210.1
   * - ``lnk_clk``
     - 1,730
     - 233.0
     - 160.8

The ``core_clk`` mean is the register-weighted mean of the branch means in the clock report. Run B's
clock check puts the means at 315.9 ps and 210.1 ps for ``core_clk`` and at 232.9 ps and 160.8 ps
for ``lnk_clk``. At the slow corner the ``core_clk`` mean is 12.2 ps later than in release 1.1
(303.6 ps), and the ``lnk_clk`` mean 9.6 ps earlier (242.6 ps).

Clocks
------

``core_clk`` enters on M6 at the west edge, passes an input buffer and the test mux
(``u_clocks.u_core_mux``) next to its pin, and runs as a trunk to one tap buffer at the die centre.
The tap drives the four regional gates and the root of the ungated branch and nothing else. The
flow centred the tap point on the four gates at (137.16, 85.59) um, 0.13 um south of the die centre
(run A, clock tree step), and the tap buffer (``clock_tap23155``) stands just west of them. Clock
nets route on M5 to M7.

Below this first level of gating, 41 local gates clock the register groups of 32 bits or more that
load under one enable (plan, Local clock gates). Of these, 38 sit under a regional gate and three,
those of the configuration unit, on the ungated branch. No local gate drives another, and each takes
``scan_en`` as its test enable, so that all of them are open in shift. After global placement the
flow put each local gate at the centroid of its flops (``flow/local_gates.tcl``). Before the tree
was built, it swapped each for ``ICGx5_ASAP7_75t_SL``, in the tree's threshold flavour, so that the
gate drives its subtree as strongly as a tree buffer would. The tree builder then built every
gate's subtree and balanced it against the rest of its branch (``flow/cts.tcl``). In the final DEF
of run A, 40 of the local gates stand within 17 um of the centroid of their flops. The clock tree
step moved the configuration request gate, which now stands 56 um west of its flops' centroid. The
hand-off netlist therefore holds ``ICGx5_ASAP7_75t_SL`` at the local gates, although the RTL
wrapper ``mru_clock_gate`` names ``ICGx1_ASAP7_75t_L``. The regional gates stay ``ICGx1``.

.. list-table:: core_clk tap, gates and leaves (run C, ps)
   :header-rows: 1

   * - point
     - sinks
     - slow min / mean / max
     - fast min / mean / max
   * - tap buffer output
     - 1
     - 140.4
     - 94.6
   * - regional gates' clock pins
     - 4
     - 141.2 / 141.4 / 141.5
     - 95.6 / 95.8 / 95.9
   * - local gates' clock pins
     - 41
     - 217.3 / 236.3 / 272.8
     - 147.1 / 158.2 / 183.4
   * - sprayer and transmit leaves
     - 5,742
     - 310.7 / 323.7 / 337.8
     - 205.2 / 214.4 / 227.2
   * - north receive and reorder leaves
     - 2,762
     - 307.0 / 312.3 / 320.6
     - 203.4 / 207.6 / 213.9
   * - south receive and reorder leaves
     - 2,762
     - 301.9 / 308.4 / 316.3
     - 198.5 / 204.7 / 212.7
   * - release and egress leaves
     - 1,685
     - 309.3 / 317.8 / 329.3
     - 204.8 / 210.6 / 221.7
   * - ungated branch leaves
     - 1,201
     - 285.0 / 300.3 / 315.2
     - 197.1 / 207.4 / 217.8
   * - leaves behind a local gate, all branches
     - 10,742
     - 296.1 / 317.5 / 337.8
     - 198.5 / 210.6 / 227.2
   * - other leaves, all branches
     - 3,410
     - 285.0 / 310.5 / 324.6
     - 197.1 / 208.7 / 219.4
   * - SRAM clock pins, north
     - 4
     - 317.8 / 324.2 / 331.4
     - 211.1 / 216.7 / 223.2
   * - SRAM clock pins, south
     - 4
     - 307.7 / 311.9 / 316.3
     - 204.3 / 207.7 / 211.4
   * - group table clock pin (release)
     - 1
     - 349.5
     - 239.1

The leaves of each branch include the flops behind its local gates. The regional gates' clock pins
lie within 0.2 ps of each other at the slow corner and 0.3 ps at the fast one (limit 20). Over all
14,152 flops, insertion is at most 337.8 ps slow and 227.2 ps fast (limit 350), through up to eight
buffers from the root, and skew is 52.7 ps and 30.1 ps (limit 80). The latest flops sit behind local
gates of the sprayer branch and the earliest on the ungated branch. The group table's clock pin is
fed like the nearest leaf buffer of the release branch, whose output lies 171 um from the pin along
x and y (run A, clock tree step), and arrives later than any flop. The clock report counts only
flops for insertion, so this pin is not held to the 350 ps limit there.

Of the 14,152 flops, 12,951 (91.5%) sit behind a regional gate, against at least 75%. Of these,
2,358 hang on a regional gate directly and 10,593 behind a local gate under one. The 1,201 flops of
the ungated branch do not count, whether they hang on it directly (1,052) or behind one of its three
local gates (149).

A local gate's clock pin runs ahead of the mean arrival at its flops by the delay of its own
subtree, which leaves its enable that much less of the cycle. The enables come from flops inside
the block through the groups' own load logic, and no port drives one (run C).

.. list-table:: Local gates by kind (run C, ps)
   :header-rows: 1

   * - kind
     - gates
     - flops each
     - branch
     - clock pin, slow
     - ahead of its flops, slow
     - ahead of its flops, fast
   * - receive ring entry
     - 16
     - 256
     - north, south
     - 225.6 to 234.2
     - 76.1 to 80.7
     - 49.5 to 52.7
   * - transmit output beat
     - 4
     - 256
     - sprayer
     - 247.7 to 250.8
     - 75.6 to 86.5
     - 49.4 to 59.1
   * - transmit held beat 1
     - 4
     - 256
     - sprayer
     - 246.5 to 247.8
     - 82.5 to 84.3
     - 53.6 to 55.2
   * - transmit waiting cell
     - 4
     - 512
     - sprayer
     - 223.3 to 224.2
     - 94.7 to 95.4
     - 62.1 to 62.3
   * - ingress framing register
     - 1
     - 255
     - sprayer
     - 222.1
     - 98.6
     - 64.2
   * - ingress queue entry
     - 2
     - 512
     - sprayer
     - 222.0 to 222.2
     - 102.8 to 103.1
     - 67.1 to 67.4
   * - egress skid beat 0
     - 2
     - 256
     - release
     - 231.9 to 232.0
     - 83.6 to 84.9
     - 53.0 to 55.8
   * - egress skid beat 1
     - 2
     - 256
     - release
     - 231.1 to 231.9
     - 86.6 to 88.0
     - 53.7 to 56.6
   * - egress skid mask
     - 2
     - 32
     - release
     - 270.0 to 272.8
     - 45.4 to 56.1
     - 28.5 to 35.1
   * - egress table read data
     - 1
     - 34
     - release
     - 269.9
     - 39.9
     - 25.3
   * - configuration request
     - 1
     - 53
     - ungated
     - 217.3
     - 89.7
     - 57.4
   * - configuration response
     - 1
     - 64
     - ungated
     - 245.2
     - 68.0
     - 44.4
   * - configuration flip data
     - 1
     - 32
     - ungated
     - 251.5
     - 45.6
     - 29.9

Over the 41 gates the lead is 39.9 to 103.1 ps at the slow corner and 25.3 to 67.4 ps at the fast
one. The three ingress gates and the four transmit waiting cell gates lead most, by 94.7 to
103.1 ps at the slow corner.

Port registers
~~~~~~~~~~~~~~

Every budget counts from the mean arrival, so the top needs to know how far the port registers lie
from it. Two groups of port registers are clocked through local gates:

* the receive ring entries (``u_rxP.entry_data``, 4,096 flops), which capture ``plP_rx_data``
  behind 16 gates under the north and south regional gates,
* the transmit output beats (``u_txP.tx_data``, 1,024 flops), which drive ``plP_tx_data`` behind
  four gates under the sprayer gate.

Every other functional port register hangs on a regional gate directly or on the ungated branch.
The scan ports, which the functional mode times as well, also reach local gates: the first flop of
12 of the 16 core chains and the last flop of 12 of them sit behind one. These counts come from a
trace of the connections in run A's final DEF. A gate decides only in which cycles its flops see an
edge, so a gated port register is clocked at the same time in every cycle in which it loads.

.. list-table:: Port register farthest from the mean clock arrival (run B, ps)
   :header-rows: 1

   * - mode, clock
     - corner
     - register
     - arrival
     - mean
     - distance
     - limit
   * - func, ``core_clk``
     - slow
     - ``u_ingress.capture_data[238]``
     - 285.1
     - 315.9
     - 30.8
     - 47.05
   * - func, ``core_clk``
     - typical
     - ``u_ingress.capture_data[238]``
     - 227.3
     - 246.7
     - 19.4
     - 47.05
   * - func, ``core_clk``
     - fast
     - ``u_tx1.tx_data[167]``
     - 227.2
     - 210.1
     - 17.1
     - 47.05
   * - func, ``lnk_clk``
     - slow
     - ``u_passthrough.stage3[287]``
     - 228.1
     - 232.9
     - 4.8
     - 40
   * - func, ``lnk_clk``
     - typical
     - ``u_passthrough.stage3[287]``
     - 180.1
     - 185.4
     - 5.3
     - 40
   * - func, ``lnk_clk``
     - fast
     - ``u_passthrough.stage3[317]``
     - 155.1
     - 160.8
     - 5.7
     - 40
   * - shift, ``scan_clk``
     - slow
     - ``u_passthrough.stage3[287]``
     - 280.6
     - 320.0
     - 39.4
     - 500
   * - shift, ``scan_clk``
     - typical
     - ``u_passthrough.stage3[287]``
     - 218.7
     - 248.7
     - 30.0
     - 500
   * - shift, ``scan_clk``
     - fast
     - ``u_passthrough.stage3[317]``
     - 185.9
     - 210.5
     - 24.6
     - 500

Sign-off's clock check covers 5,834 ``core_clk``, 1,153 ``lnk_clk`` and 6,987 ``scan_clk`` port
registers, and none lies beyond its limit. At the slow corner the farthest ``core_clk`` port
register is an ingress capture flop on the ungated branch, 30.8 ps early, because the flops behind
local gates pull the mean later. At the fast corner it is a transmit output beat, 17.1 ps late. In
release 1.1 the farthest ``core_clk`` port register lay 8.8 ps from the mean at the slow corner.

lnk_clk
~~~~~~~

``lnk_clk`` enters on M4 at the west edge and passes its own input buffer and test mux, which stand
a micron from the pin with no buffer between them. It has no gate. It reaches the 1,728 pass-through
flops and the two flops of the link reset through up to six buffers from the root. Insertion is
228.2 to 237.8 ps slow and 155.1 to 164.8 ps fast, a skew of 9.6 ps and 9.7 ps (run C). In the
shift mode ``scan_clk`` takes both trees through the test muxes.

Pass-through stage timing
-------------------------

``pt_out`` is ``pt_in`` delayed by exactly three ``lnk_clk`` cycles. The stages stand as columns of
flops in the bit order of their pins. Stage 1 is at the ``pt_in`` pins, stage 2 just east of the
second memory column, following the ``pt_in`` pins in two columns per half, and stage 3 against the
group table's west halo, following the ``pt_out`` pins. The table gives each stage's place and clock
and the worst slack of the four segments, with the functional SDC and run B's parasitics
(run C, ``scripts/passthrough_timing.tcl``). The pin segments already include the 360 ps outside
the block, measured from the mean ``lnk_clk`` arrival. For example, a neighbour that launches
``pt_in`` 360 ps after that mean still leaves 194.5 ps of setup slack at the slow corner.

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
     - 3.6
     - 1.9 to 7.1
     - 229.7 / 235.3 / 237.2
     - 157.4 / 161.6 / 163.9
   * - 2
     - 576
     - 185.0
     - 184.3 to 185.7
     - 230.8 / 232.6 / 234.5
     - 159.6 / 161.6 / 163.9
   * - 3
     - 576
     - 247.1
     - 247.1
     - 228.2 / 231.1 / 234.7
     - 155.1 / 159.2 / 163.2

.. list-table:: Worst slack per segment (run C, ps)
   :header-rows: 1

   * - segment
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``pt_in`` to stage 1
     - 194.5
     - 299.7
     - 74.7
     - 21.7
   * - stage 1 to stage 2
     - 209.6
     - 500.5
     - 200.4
     - 90.4
   * - stage 2 to stage 3
     - 421.9
     - 605.0
     - 118.3
     - 54.9
   * - stage 3 to ``pt_out``
     - 214.1
     - 314.6
     - 96.4
     - 37.8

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
94.8 mW) and every internal path to or from an SRAM, is an estimate. A trace of the connections in
run A's final DEF, forward through combinational cells up to the first flop, clock gate or SRAM,
found no path from an input port to an SRAM pin and none from an SRAM output to an output port, so
the port arcs of the Liberty models do not pass through an SRAM view. A timing query found the same
on the layout of the second sign-off (commit f989633), but it was not repeated on this layout.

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
     - read by the layout tool, block ``mru`` with the DEF's die, 192,116 instances and 89,834 nets:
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
     - no warning, every driver with a load annotated: pass (135 drivers without a load have none)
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
     - -65.4 / 173.7
     - -94.3 / 155.4
   * - plane receive data
     - func
     - 5.3 / 213.7
     - -37.7 / 166.0
   * - ``pt_in``
     - func
     - -37.6 / 133.1
     - -63.5 / 120.6
   * - ``scan_in``
     - shift
     - 57.5 / 245.6
     - -27.7 / 178.6

.. list-table:: Clock-to-output at 4 fF (run D, ps)
   :header-rows: 1

   * - ports
     - mode
     - slow max / min
     - fast max / min
   * - ``egr_data``
     - func
     - 643.7 / 405.7
     - 369.3 / 254.1
   * - plane transmit data
     - func
     - 618.6 / 404.3
     - 363.1 / 251.0
   * - ``pt_out``
     - func
     - 412.4 / 321.5
     - 250.7 / 198.0
   * - ``scan_out``
     - shift
     - 719.1 / 400.1
     - 409.0 / 245.9

Each row is the worst over the bus and the four planes. A negative setup time means that the data may
arrive after the clock edge at the pin, because the block's own clock tree delays the capturing
register. The plane ports moved most against release 1.1. The plane receive data need 34.9 ps less
setup at the slow corner (40.2 ps before), and the plane transmit data leave up to 79.1 ps later
(539.5 ps before). Against its 470 ps budget the worst transmit data output still keeps 137.0 ps
of setup slack at the slow corner (``u_tx1.tx_data[220]`` to ``pl1_tx_data[220]``, run B).

The models hold the block's clock tree as clock tree path arcs, and their setup and hold arcs carry
the block's 5% derate, but their clock-to-output arcs carry none. The top must therefore derate cell
delays by 5% early and late, as the block's SDC does, and the check does the same. On an earlier
layout of release 1.0's RTL, seven ports of the functional mode and five of the shift mode were
compared at the slow corner with the flat timing of the layout under the same SDC and parasitics.
With the derate the models agreed within 0.7 ps, and without it the clock-to-output delay of
``pt_out[5]`` was 22 ps short. That comparison was not repeated on the release 1.2 layout, whose
netlist differs. A top that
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
with the expected line. All seven were seen to fail when the check was written, on an earlier layout.
They were not run again on the views of run C.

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
Run C wrote no manifest. Its folder holds the views and the logs of their sessions only, and the logs
of the parasitics name run B's SS and FF files as their source. Nothing in the folder names a
commit, so its views are not a release.

.. list-table:: Hand-off views, run C (4 threads)
   :header-rows: 1

   * - file
     - size (MB)
   * - ``mru.gds``
     - 106.1
   * - ``mru.def``
     - 94.5
   * - ``mru.odb``
     - 175.6
   * - ``mru.v``
     - 9.8
   * - ``mru_slow.spef``, ``mru_fast.spef``
     - 131.4 each
   * - ``mru_func_resolved.sdc``, ``mru_shift_resolved.sdc``
     - 1.8 and 1.7
   * - ``mru.lef``
     - 0.6
   * - each of the four models
     - 9.8 to 10.0

Not run: models of the typical corner, any check of ``passthrough_timing.txt`` and
``clock_tree.txt`` beyond their own PASS lines, the bad inputs on the views of run C, a manifest for
them, and a comparison of the models with the flat layout. Capture mode has no model.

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
     - bb16f19
   * - B
     - ``signoff run signoff/mru.toml --record`` on layout A, both modes, extracted parasitics at SS,
       TT and FF: ``SIGNOFF PASS mru: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record``
     - sign-off inputs of bb16f19
   * - C
     - hand-off views of layout A, written by the recipes of ``flow/handoff.mk`` with run B's SS and
       FF parasitics, ``passthrough_timing.txt`` and ``clock_tree.txt`` among them. No manifest was
       written.
     - layout of bb16f19
   * - D
     - ``make handoff-check`` on a copy of the views of run C: 5 passed, 0 failed
     - checks of 0fecb80
   * - E
     - ``make signoff`` in a clean checkout: the flow from RTL to GDS, then the sign-off command,
       ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
       and the own checks, 6 passed; then ``make handoff`` and ``make handoff-check``, 5 passed
     - 56ba5d5
   * - F
     - ``signoff run signoff/mru.toml --release`` on the build of run E, in an output folder of its
       own: ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults``
     - 56ba5d5
