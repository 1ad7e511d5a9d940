MRU implementation plan
=======================

The MRU is the multicast sprayer and resequencer of the fabric element. It stamps each data cell
from the west link layer with a per-flow sequence number, sprays it over four fabric planes, holds
the cells that come back in four reorder memories, and releases them in order on the west egress
bus with a 32-link mask from the group table. A 576-bit link-layer path crosses the block on its
own clock. The block is one level, ``mru``, implemented flat in ASAP7 at the slow corner (SS,
0.63 V, 100 C). What is seen at the ports and registers is specified in the interface
specification. This document covers how the block is built: units, clocks, floorplan, power and
the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
     - clock region
   * - ``mru``
     - top, wiring only
     -
   * - ``mru_ingress``
     - ingress port, framing, two-cell queue, kind split, ingress limit
     - ungated capture, sprayer and transmit
   * - ``mru_sprayer``
     - sequences, plane sequences, window counts, credits, plane choice
     - counts ungated, datapath sprayer and transmit
   * - ``mru_tx_port`` (4)
     - two-cell buffer and transmit port
     - sprayer and transmit
   * - ``mru_config``
     - registers, counters, requests and responses
     - ungated
   * - ``mru_rx_port`` (4)
     - receive port, two-cell capture buffer, framing, gap detection
     - early-valid ungated, rest north or south
   * - ``mru_reorder`` (4)
     - reorder memory and queue table slots, summaries
     - north (planes 0 and 1) or south (planes 2 and 3)
   * - ``mru_release``
     - expected sequences, arbiter, timers, window returns
     - expected sequences and timers ungated, arbiter release and egress
   * - ``mru_egress``
     - 4:1 read mux, group lookup, SECDED, skid, responses, egress port
     - release and egress
   * - ``mru_passthrough``
     - three ``lnk_clk`` stages
     - ``lnk_clk``
   * - ``mru_clocks``
     - test muxes, four regional gates, ungated branch
     -
   * - ``mru_resets``
     - reset capture and registered fan-out
     - ungated
   * - wrappers
     - ``mru_ram_256x256``, ``mru_ram_32x46``, ``mru_ram_2048x39``, ``mru_clock_gate``,
       ``mru_clock_mux``
     -

The flow count is the parameter ``FLOWS``. It scales the flow state, the summaries, the timers and
the arbiter. Memories, tables and ports stay at full size.

Size
----

The block was first planned at about 48,000 cells with 10,700 registers. With ``FLOWS`` = 16 the
synthesized netlist of release 1.1 has 62,283 cells and 15,882 registers (the sign-off bar is
96,000). Release 1.2 puts local clock gates on the wide registers and comes to 45,982 cells with
the same registers (see Local clock gates below); the table and paragraph that follow describe
release 1.1. Two thirds of the cells come with the registers. The only
flop that has a scan twin in the kit has just an inverted output, so synthesis puts an inverter
behind every register, and every register with a load enable gets a 2:1 multiplexer
(``AO32x1``) in front of it. A register with an enable therefore costs three cells, one without
costs two, and the 15,882 registers with their 12,782 enables account for about 44,500 cells.
The rest, about 17,700 cells, is the logic itself.

.. list-table:: Registers by unit after synthesis, ``FLOWS`` = 16
   :header-rows: 1

   * - unit
     - registers
     - with enable
     - cells from registers
     - what holds them
   * - receive ports (4)
     - 4,420
     - 4,320
     - 13,160
     - two captured cells of two beats per port
   * - transmit ports (4)
     - 4,108
     - 4,096
     - 12,312
     - the output beat, the held beat 1 and the waiting cell per port
   * - pass-through
     - 1,728
     - 0
     - 3,456
     - three stages of 576 bits
   * - ingress
     - 1,574
     - 1,299
     - 4,447
     - pin capture, the framing register and the two-cell queue
   * - egress
     - 1,439
     - 1,427
     - 4,305
     - the two-cell skid and the egress register
   * - reorder units (4)
     - 1,108
     - 836
     - 3,052
     - summaries, queue counts and head pointers
   * - sprayer, release, configuration, resets
     - 1,505
     - 804
     - 3,814
     - sequences, window counts, timers, registers and counters

The beat buffers of the ports, the pass-through, ingress and egress hold more than four fifths of
the registers. The plan had counted them, but not the inverter and the multiplexer that each of
their bits brings in this kit. Release 1.2 removes most of the multiplexers with clock gates that
are written in the RTL, so the register policy of the RTL check is kept.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - count
     - area (um2)
   * - reorder memory, row {flow, slot, beat}
     - fakeram7_256x256
     - 33.25 x 84.0
     - 4
     - 11,172
   * - queue table, row per flow
     - fakeram_32x46
     - 6.08 x 11.2
     - 4
     - 272
   * - group table, mask and SECDED
     - fakeram7_2048x39
     - 20.33 x 166.6
     - 1
     - 3,387

The macros have typical timing views only, so every figure that rests on them is an estimate, and
their cell delays are derated by 10% instead of 5%. All their pins sit on M4 along one vertical edge.
They stay upright (R0, MX, MY or R180).

Receive and release pipeline
----------------------------

A reorder memory and its queue table are single-port and are shared in two-cycle slots. A receive
slot writes beat 0 and reads the table row in its first cycle, and writes beat 1 and the table row
in its second. A release slot reads beat 0 and the table row in its first cycle (the row gives the
next head's sequence) and beat 1 in its second. Each receive port holds two captured cells, so a
write can wait while the release stage reads, and the release stage goes first while at most one
cell waits. This replaces a rule that gave the receive port the two cycles after every beat 0, which
cut a single flow to one cell every four cycles when its planes had different delays.

.. list-table:: Latency of an in-order cell with no contention
   :header-rows: 1

   * - cycle
     - receive side
     - release side
   * - 0
     - beat 0 at the pins, captured
     -
   * - 1
     - beat 0 written, table row read, live and full checks
     -
   * - 2
     - beat 1 written, table row and summary written
     -
   * - 3
     -
     - head equals the expected sequence, plane free, flow picked, beat 0 read
   * - 4
     -
     - beat 1 read, beat 0 through the 4:1 mux, group to the group table
   * - 5
     -
     - mask corrected, egress register loads beat 0 and the mask
   * - 6
     -
     - beat 0 on the egress pins

The limit is 8 cycles, so two cycles are left for retiming registers on long wires if placement
needs them. A retiming stage between the pick and the egress register grows the skid from two cells
to three, because the skid must cover half the cycles from a pick to beat 1 in the egress register,
rounded up.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - drives
   * - ``core_clk``
     - 0.941 ns (1.0625 GHz)
     - port, mid-west
     - everything but the pass-through
   * - ``lnk_clk``
     - 0.800 ns (1.25 GHz)
     - port, west
     - the pass-through only
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - port, west
     - every flop in the ``shift`` mode

The modes are ``func`` and ``shift``. A test mux at each root selects ``scan_clk`` when
``test_mode`` is high. ASAP7 has no clock mux cell, so the mux is built from kit cells behind the
``mru_clock_mux`` wrapper. Its select is static in each mode. No signal crosses between
``core_clk`` and ``lnk_clk``, so the block has no synchronizers.

``core_clk`` runs from its pin through the test mux as a trunk to a tap point near the die centre.
The four regional gates and the root of the ungated branch sit together at the tap, so that their
clock pins lie within 20 ps of each other. The five branches are balanced at the leaves, because
port registers sit under all five and must be clocked within 5% of the period (47 ps) of the mean
arrival, and the whole domain within 80 ps.

.. list-table:: Regional gates
   :header-rows: 1

   * - region
     - enable, from flops next to the gate
   * - sprayer and transmit
     - a captured ingress beat, a cell at the ingress queue head, a cell in a transmit buffer, a
       transmit valid high
   * - north receive and reorder
     - registered early-valid of plane 0 or 1, a captured cell or a slot in progress on them,
       cells queued on them
   * - south receive and reorder
     - the same for planes 2 and 3
   * - release and egress
     - any cell queued, a pick in flight, skid not empty, ``egr_valid`` high, window returns
       pending, a response or a table access pending
   * - ungated branch
     - configuration, counters, timers, expected sequences, window counts and credits, early-valid,
       credit and window-return captures, reset flops

A gate stays open until every operation started under it has finished, and while any valid output
register in its region is high, through the edge that clears it. Without that last rule, a cell
whose beat 1 waits for ``egr_ready`` after the queues have emptied would be sent again in every
cycle with the gate shut. Each gate's clock pin runs ahead of its leaves by the regional tree
depth, so an enable has one cycle less that advance. No port drives a gate: the early-valid and the
ingress beat are captured on the ungated branch first. Each gate's test enable is ``scan_en``, and
every gate is held open during reset and for the first edge after it.

The tree uses SLVT buffers. With LVT buffers the first tree ended 366 ps from the clock pin at the
slow corner on a placed design, against the limit of 350 ps, and with SLVT 315 ps. A dedicated tap
buffer drives the four gates and the root of the ungated branch and nothing else, because the tree
builder otherwise padded some gate clock pins and spread them by about 20 ps. The SRAM clock pins
are taken off the tree while it is built. Afterwards each gets a leaf buffer of its own beside the
pin, fed from the nearest buffer-driven net of its regional branch above every local gate, with a
repeater every 80 um on a long way, and padded in front of the leaf toward its region's mean
arrival. An SRAM must never be clocked from below a local gate: the ring-entry gates of a plane are
closed while the plane is idle, and a read issued then would return the previous word. Clock nets
route on M5 to M7.

``lnk_clk`` runs from its west pin along the pass-through. Stage 1 stands at the west pins, stage 2
just east of the second memory column and stage 3 against the group table, so the tree spans the
whole width (about 250 um) but reaches only three narrow columns.

Local clock gates
-----------------

Release 1.1 clocks every beat register in every cycle that its regional gate is open, which in the
workload is nearly every cycle, while a plane port loads a beat in about one cycle of four. In
release 1.2 each register group of 32 bits or more that loads under one enable has a clock gate of
its own, another instance of ``mru_clock_gate`` under the group's regional gate (or on the ungated
branch for the configuration unit), and no load multiplexer. The gate's test enable is
``scan_en``, so in shift every local gate is open, and in capture each follows its functional
enable as the regional gates do. No port drives a local gate and no local gate drives another.

Every enable is made from flops through the group's own load logic, and covers every load of the
group, so no register moves by a cycle and the latencies and port timing of the interface
specification are unchanged. The 41 gates are listed below by kind. The widths come from the
synthesized netlist (``scripts/register_groups.py build/synth`` prints every group with its
branch and gate).

.. list-table:: Local gates, release 1.2
   :header-rows: 1

   * - unit
     - register groups
     - width
     - branch
     - enable
   * - receive ports (4)
     - ``entry_data[0..3]``, one gate each (16)
     - 256
     - north, south
     - registered early-valid or a cell in progress (``beat_due``) and the write pointer at the
       entry
   * - transmit ports (4)
     - ``tx_data`` (4)
     - 256
     - spray
     - beat 1 due, the waiting cell starting, or a registered push starting
   * -
     - ``second_beat`` (4)
     - 256
     - spray
     - the waiting cell starting or a registered push starting
   * -
     - ``waiting_beat0`` and ``waiting_beat1``, one gate (4)
     - 512
     - spray
     - a registered push that cannot start at once
   * - ingress
     - ``first_beat``
     - 255
     - spray
     - a captured beat 0
   * -
     - ``entry_beat0``, ``entry_beat1`` and ``entry_request`` of each queue entry (2)
     - 512
     - spray
     - a complete cell to keep and the tail at the entry
   * - egress
     - ``entry_data0[0..1]`` (2)
     - 256
     - release
     - a pick one cycle earlier (``fetch_valid``) and the fill index at the entry
   * -
     - ``entry_data1[0..1]`` (2)
     - 256
     - release
     - beat 1 due and the write pointer at the entry
   * -
     - ``entry_mask[0..1]`` (2)
     - 32
     - release
     - a lookup in decode and the write pointer at the entry
   * -
     - ``cfg_table_rdata`` and ``cfg_table_status``
     - 34
     - release
     - a table write issued or a table read in decode
   * - configuration
     - ``request_write``, ``request_table``, ``request_tag``, ``request_address`` and
       ``request_data``
     - 53
     - ungated
     - a request accepted (the ingress queue head and the request state)
   * -
     - ``cfg_resp_word``
     - 64
     - ungated
     - a register request pending, or a table acknowledge
   * -
     - ``table_flip_data``
     - 32
     - ungated
     - core reset, or a register write to its address

Only ``table_flip_data`` has a reset value among the gated groups. Its gate is opened by the core
reset, as the regional gates are, so the reset still clears it. The other groups have none.

Two wide groups keep their multiplexers. The egress register (``egr_data``, 256 bits, and
``egr_mask``, 32 bits) loads when ``egr_valid`` is low or ``egr_ready`` is high. A gate enabled by
the pipeline alone would let beat 1 overwrite a held beat 0, and a gate on the real condition
would put ``egr_ready`` on a gate enable, a port endpoint clocked 50 to 80 ps ahead of the mean
arrival, outside the 47 ps that port registers are allowed. Every group narrower than 32 bits
(1,752 register bits in all, such as the 10-bit expected and head sequences) also keeps its
multiplexer. These groups hold about one seventh of the enabled bits, and each gate would add a
subtree that the tree has to balance within the insertion limit of 350 ps.

A local gate's clock pin runs ahead of its flops by the delay of its own subtree, so its enable
has that much less of the cycle than the data path through the multiplexer had. On the first clock
tree the gates were clocked 43 to 104 ps ahead of the mean of their flops at the slow corner, and
the worst enable setup slack was 277.5 ps (an ingress queue gate). At placement, with ideal
clocks, it was 373.5 ps.

In the layout a script finds every local gate by query after global placement and places it at
the centroid of its flops. Before the tree is built each local gate becomes ``ICGx5`` in the tree's
threshold flavour, because the wrapper's ``ICGx1`` took 26 ps to drive the root buffer that the tree
builder puts below every gate. The builder then builds each gate's subtree and balances it against
the rest of its branch. The flops behind local gates end up to 337.8 ps from the clock pin at the
slow corner, against 311.3 ps for release 1.1's latest flop (run record, release 1.2 sign-off).

.. list-table:: Size before and after the local gates, ``FLOWS`` = 16, after synthesis
   :header-rows: 1

   * - release
     - registers
     - with a load multiplexer
     - behind a local gate
     - local gates
     - cells
   * - 1.1
     - 15,882
     - 12,782
     - 0
     - 0
     - 62,283
   * - 1.2
     - 15,882
     - 2,040
     - 10,742
     - 41
     - 45,982

The cells fall by more than the 10,742 multiplexers, because each of them also needed an inverter
from the flop's inverted output, and their enables needed buffer trees. The plan had expected about
51,600.

.. list-table:: Registers by unit, release 1.2
   :header-rows: 1

   * - unit
     - registers
     - with a load multiplexer
     - behind a local gate
   * - receive ports (4)
     - 4,420
     - 224
     - 4,096
   * - transmit ports (4)
     - 4,108
     - 0
     - 4,096
   * - pass-through
     - 1,728
     - 0
     - 0
   * - ingress
     - 1,574
     - 20
     - 1,279
   * - egress
     - 1,439
     - 305
     - 1,122
   * - reorder units (4)
     - 1,108
     - 836
     - 0
   * - sprayer, release, configuration, resets
     - 1,505
     - 655
     - 149

Floorplan
---------

The die is 1.6:1 with its long side west to east. The core is sized so that cells and macros fill
52% of it after the first synthesis, and it is at least 169.2 um high: two reorder memories stacked
(168 um) with a 1 um gap that no cell uses, the group table (166.6 um), and the rows rounded to the
0.27 um row height. If 52% gives less, the core takes that height and the shortfall against 52% is
listed. The first synthesis (62,699 cells, 9,060 um2 of cells and 14,831 um2 of macros) gave
exactly the least height: a die of 274.32 x 171.45 um and a core of 272.16 x 169.29 um (627 rows),
which the netlist fills to 51.9%. The 0.1% shortfall is row rounding.

.. list-table::
   :header-rows: 1

   * - from the west core edge
     - contents
   * - 0 to 14 um
     - port strip: ingress capture registers, the link reset's capture flop, clock muxes,
       pass-through stage 1
   * - 14 to 47 um
     - reorder memories 0 (MY) flush with the north core edge and 2 (R180) flush with the south edge,
       pins facing east
   * - 47 to 147 um
     - channel: receive buffers and write path, queue tables beside their memories, summaries,
       release stage, 4:1 read mux and egress skid, the clock tap at the die centre
   * - 147 to 181 um
     - reorder memories 1 (R0) and 3 (MX), pins facing west
   * - 183 to 248 um
     - sprayer, ingress queue, the core reset's capture flop and the ``ing_ready`` register beside
       the ingress logic, transmit buffers 0 and 1 along the north edge, 2 and 3 along the south
       edge, pass-through stage 2 at the west end and stage 3 at the east end
   * - last 24 um
     - group table, R0, pins facing west, with its 5 um pin-side halo

The two memory columns are walls for horizontal wires: the memories block M1 to M4 and fill 168 of
the 169.29 um core height, so every wire that crosses a column does so on M6. The plan first gave
the channel 40 um, with the release side in it and the port registers in the strip. The placer
could not fit the release side there (about 6,000 um2 of cells, half of the design), spread it east
of the second column, and global route overflowed by 22,467 tracks, 21,362 of them on M6 over the
second column. The channel is now 100 um wide, taken from the sprayer region, the receive pins sit
over the channel only, and the port registers are held at their pins during global placement.
Overflow fell to 13 (run record: floorplan and congestion).

Macro halos are 5 um on the pin side, for hold buffers, and 2 um elsewhere.

.. list-table:: Pins per edge
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ingress (259), egress (292), ``pt_in`` (576), clocks, resets, test and scan (47)
     - 1,174
   * - north
     - planes 0 and 1, 530 each (transmit 259, receive 259, window returns 12)
     - 1,060
   * - south
     - planes 2 and 3
     - 1,060
   * - east
     - ``pt_out``
     - 576

West pins run, north to south: pass-through bits 575 to 288, ingress, clocks, resets and test,
egress, pass-through bits 287 to 0. The 518 receive pins of an edge sit over the 100 um channel on
M5 and M7, planes 0 and 2 over its west half and 1 and 3 over its east half, so that they reach the
receive buffers without crossing a memory column. Transmit pins lie over their buffers in the
sprayer region.

The pass-through crosses both memory columns on M6. Its stages are placed as columns of flops
before global placement, each in the bit order of its pins, and stay fixed to the end. Stage 1
stands at the ``pt_in`` pins in the port strip. Stage 2 starts where the rows begin east of the
second memory column (x = 183.5 um) and follows the ``pt_in`` pins in two columns per half, so the
long segment from stage 1 runs straight east within the pin bands. Stage 3 is one column against
the group table's west halo (x = 245.2 to 247.9 um) and follows the ``pt_out`` pins, so the jog
from the narrow west bands to the full-height east edge falls between stages 2 and 3 in the sprayer
region and not in the channel. The two columns take about 7 um of the sprayer region's 64 um. A
first try with both stages level with the ``pt_out`` pins put that jog in the channel and raised
the global-route overflow from 24 to 61 tracks (run record: pass-through stages).

Signals route on M2 to M7, since M1 holds the cell pins and rails. M8 and M9 carry the top's
grid. West pins are on M4 and M6, north and south pins on M5 and M7, and the east pins on M6 only,
because M4 there would run into the group table's obstruction within the 1.08 um die margin. The block's grid is M1 rails, M5 straps over
the macros to their M4 supply stripes, M6, and M7 straps, which are the block's supply pins.

Timing budgets
--------------

The outside budgets are the same in picoseconds at both grades, so the fast grade takes its
141 ps from the paths inside the block.

.. list-table::
   :header-rows: 1

   * - path
     - mission grade (ps)
     - fast grade (ps)
     - derivation
   * - register to register, ``core_clk``
     - about 865
     - about 732
     - period less 30 uncertainty, less 5% derate on the path
   * - SRAM read to register
     - about 570
     - about 440
     - the above less a read of 218 ps typical, 240 ps with the 10% derate, and the setup
   * - ingress or egress pin to register
     - 536
     - 395
     - period less 375 outside, less 30 uncertainty
   * - plane pin to register
     - 441
     - 300
     - period less 470, less 30, so the capture register sits under its pin
   * - pass-through pin to stage, stage to pin
     - 415
     - 415
     - 800 less 360, less 25
   * - pass-through stage to stage
     - 775
     - 775
     - 800 less 25

Every port budget counts from the mean clock arrival at the registers, so port registers are
balanced with the rest of the tree, not clocked early.

Scan
----

Sixteen core chains and four link chains, none crossing a domain, are stitched by location within
each region after the first global placement, so no lockup latches are needed. Flops are swapped for
the scan flop ``SDFH`` after the floorplan. Chains are 432 to 957 flops long and shift at 100 MHz.
After the clock tree the chains are stitched again along the tree (see below), each keeping the
region, scan pins and length that the first stitch gave it.

Hold repair and chain order
---------------------------

Release 1.2's layout holds 22,011 hold buffers beside 45,456 logic cells. ``make hold-buffers`` on
that layout sorts them by the path they pad:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2
   * - scan input, within a leaf group
     - 2,773
   * - scan input, across groups
     - 9,518
   * - string continuation
     - 6,370
   * - functional
     - 1,472
   * - receive pin
     - 1,011
   * - SRAM
     - 867

They drew 3.88 mW of the workload's 94.8 mW and covered 1,833 um2, 15% of the cell area. There
were three causes.

- Chain order. The chains were stitched before the tree, in bands by place, so neighbours in a
  chain sat under different leaf buffers and often under different local gates. Within a region
  the flops end between 285 and 330 ps at the slow corner, and the 5% derate applies to the part of
  two clock paths that they do not share.
- Repair margin. Hold repair padded every path to 25 ps beyond the 10 ps uncertainty, on estimates.
  Two scan neighbours on one leaf have 5 to 20 ps of estimated slack, so nearly all were padded,
  although nobody had measured how far the estimates lie from extraction.
- SRAM clock pins. The clock report counted flops only, while the group table's clock pin arrived
  at 349.5 ps at the slow corner, 0.5 ps inside the insertion limit, from a copy of the nearest
  leaf of its branch 171 um away.

Release 1.3 changes the flow only. After the tree, ``flow/scan_restitch.tcl`` stitches each
region's chains again: the flops are grouped by the net that clocks them at the last level of the
tree, the groups are put in bands from north to south by their centroids and run east along a
band's northern half and back west along its southern half, and within a group the chain runs from
the latest clock arrival to the earliest, so that a capturing flop is clocked no later than the flop
that launches to it. The cuts between chains fall where the old chain lengths put them, so the
longest chain stays at 957 flops and the scan pins keep their chains' ends. About 96% of the scan
inputs then follow a flop on the same leaf net.

The flow already reads the sign-off derates (its constraints source the functional mode's), and the
timer removes the common clock path. What stays between the flow's view and sign-off's is not only
parasitics, though. The flow times one union of the modes with the flops on ``core_clk`` and
``lnk_clk``, whereas sign-off's shift mode clocks every flop from ``scan_clk`` and puts every port's
budget at the mean arrival of all of them, the ``lnk_clk`` flops included. For a receive pin that
makes sign-off's hold about 14 ps worse than the flow's. Each kind of path therefore gets a margin
of its own, taken from a trial layout with the new chain order (run record, hold repair): the hold
slack at the fast corner of every endpoint whose estimate lay under 45 ps was read three ways, the
flow's view on placement estimates (as after the tree), on global routes, and sign-off's with
extraction, the worse of its two modes. The margin is the worst excess of the estimate over
sign-off's slack for the kind, plus an allowance of 2 ps, rounded up.

.. list-table::
   :header-rows: 1

   * - kind
     - endpoints
     - after the tree: mean / worst excess, margin (ps)
     - at global route: mean / worst excess, margin (ps)
   * - scan input within a group
     - 14,992
     - 0.5 / 7.7, 10
     - 0.6 / 5.7, 8
   * - scan input across groups
     - 557
     - 0.4 / 14.8, 17
     - 0.1 / 8.4, 11
   * - scan input from a scan pin
     - 13
     - 15.5 / 25.3, 28
     - 14.1 / 29.1, 32
   * - receive pin
     - 3,101
     - 14.4 / 23.0, 25
     - 12.8 / 20.8, 23
   * - other input pin
     - 282
     - 13.4 / 22.5, 25
     - 14.1 / 21.3, 24
   * - pass-through input
     - 576
     - 3.7 / 6.3, 9
     - 1.0 / 4.1, 7
   * - flop to flop
     - 3,626
     - 1.4 / 18.8, 21
     - 1.3 / 15.6, 18
   * - flop to SRAM pin
     - 1,197
     - 0.7 / 10.6, 13
     - 2.7 / 11.7, 14
   * - flop to output pin
     - 510
     - 0.8 / 8.9, 11
     - -0.5 / 5.1, 8

Hold repair after the tree and at global route (``flow/hold_kinds.tcl``) runs one pass for each
kind with its margin, the endpoints of every other kind held out of that pass by a hold-only false
path that is removed again after it. These false paths live only inside the repair and never reach
a written constraint. The flow's own repair at global route pads every kind to the smallest margin
(7 ps) first. The trial layout came out at 6,249 hold buffers against the target of 11,000 (SRAM
860, receive pins 1,083, scan inputs 308, functional 1,160, continuations 2,838), so the full run
went ahead with these margins.

The margins cover the worst endpoint of each kind, so most endpoints end padded beyond their need.
After detailed routing ``flow/hold_trim.tcl`` takes that back: the layout is extracted, each mode
at each corner is timed in a run of its own with sign-off's constraints, and the last buffer of a
string whose loads are all register or SRAM data pins comes out where every view keeps at least
5 ps of hold slack without it. Only the buffer next to the endpoints can go, so a path loses at most
one buffer a round. Each round is rerouted, extracted and timed again, and after the last one every
remaining hold buffer is checked in all four views. Hold buffers and power of the release layout
are in the run record (hold repair).

A hold buffer must not sit on the worst setup path at the slow corner. Repair buffers a net for
the short paths through it, and a long path that shares the net pays the buffer's delay as well.
In release 1.3 that set the worst path: a buffer in the framing logic of receive plane 2 padded the
paths from ``pl2_rx_data[0]`` and delayed those from ``pl2_rx_last`` by 33 ps (run record, hold
buffers off the setup path). After the hold repair of each stage, ``flow/hold_branches.tcl`` takes
every hold buffer off the paths within 40 ps of the worst setup slack. The buffer's loads on those
paths go back to its input net, and an endpoint that this leaves below the margin of its kind, or
below its old slack if that was less, gets a buffer of its own. That buffer goes on the pin of the
endpoint's hold path with the most setup slack, as long as its paths stay outside the window. If
the hold path has no such pin, the buffer stays where it was and the stage's record
(``hold_branches_cts.txt``, ``hold_branches_grt.txt`` among the reports) names the endpoints.

The window of 40 ps comes from release 1.3's layout. On the paths near the worst, the flow's setup
slack at global route was up to 6.7 ps above sign-off's at SS, and on register paths it was up to
33.6 ps below (``u_release.returns_pending`` read 45.9 ps in the flow and 79.5 ps at sign-off). A
path that sign-off ranks worst therefore lies within about 40 ps of the flow's worst.
``make setup-path-holds`` reads sign-off's SS setup reports of both modes and fails if the worst
path passes a hold buffer.

Global route must end without overflow, and the flow stops if it does not. Release 1.2 overflowed
by 124 tracks in two places. The middle of the channel, where the four reorder units' heads meet
the release unit's selects, is placed under a density cap of 45% (``flow/channel_density.tcl``),
and the placer aims routing demand at 90% of capacity. West of the channel, the ingress, egress and
pass-through buses cross the west memory column on M6 alone, since the SRAMs block M1 to M4, and in
the ingress band they need about 11 tracks a micron. M6 keeps all of its tracks for global route
instead of the platform's 75% (see below), the gaps between stacked memories are closed on M2 to M4 so that
wires do not funnel into them, and where the incremental updates after repair leave an edge over
capacity the repaired netlist is routed again in full.

With the spare cells of release 1.4 (and a netlist that synthesis built anew around the kept patch
points), one to five edges stayed a single track over capacity after hold repair, on M2, M4 or M6
by turns. They sat at two places: the west column's pin edge beside its gap, where the ingress band
crosses, and the south end of the pass-through stage-2 column, whose reset gates stand east of the
column, so that each of those bits crosses it three times. Neither place holds a spare, and a run
without the spares overflowed there too. M2 and M4 now keep 85% of their tracks for global route
(their average use is 17% and 40%) and M6 all of them, since over the memories its wires run
straight and reach no pin; detailed routing has ended without a violation on every layout since.
The run record of releases 1.4 and 1.5 lists the tries.

Spare cells and metal-only changes
----------------------------------

Release 1.3 has no spare cells, so any fix after it would cost a new placement and every mask.
Release 1.4 puts spare cells into the base layers, and release 1.5 uses them for the first
functional change after the freeze, the ``plane_disable`` register, made in metal alone on release
1.4's routed layout.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` runs after global placement, before the scan chains are stitched. It places
clusters of spare cells on a grid of 27 x 28 um over the core, so that no point of the core is
more than about 28 um (Manhattan) from a cluster, and adds one cluster in each tile between grid
points where the sprayer, the release stage and the configuration unit own a quarter or more of
the flops, or forty of them, at the centroid of their flops (only registers keep their module's
name after synthesis, so flops are what can be counted). The count rule catches the configuration
unit's request registers, which placement put among the sprayer's datapath east of the east memory
column. A cluster whose 12 x 5 um box would touch a macro's halo or a pass-through stage's column
is left out. On release 1.4's placement that gives 28 clusters on the grid and 11 in the control
logic.

Each cluster holds the gates below, with every input tied to the cluster's own tie-low cell and
every output open. Spare gates and ties are ``dont_touch``, so repair and restructuring leave them
alone. The mix covers small control fixes: inversion, buffering, every two-input function, and
the two-input AND-OR and OR-AND that make a mux or a clear term in one cell. The strong buffer is
there for a wire across a memory column: with two-drive cells alone, crossings of 70 to 115 um
ended at 0.16 to 0.29 ns of slew at the slow corner, against the 0.15 ns allowed.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - in release 1.4
     - area um2
   * - ``INVx2``
     - 1
     - 39
     - 2.27
   * - ``BUFx2``
     - 2
     - 78
     - 5.69
   * - ``BUFx6f``
     - 1
     - 39
     - 5.69
   * - ``NAND2x1``
     - 2
     - 78
     - 6.82
   * - ``NOR2x1``
     - 2
     - 78
     - 6.82
   * - ``AND2x2``
     - 1
     - 39
     - 3.41
   * - ``OR2x2``
     - 2
     - 78
     - 6.82
   * - ``AO22x1``
     - 1
     - 39
     - 5.12
   * - ``OA22x2``
     - 1
     - 39
     - 5.69
   * - ``XOR2x1``
     - 1
     - 39
     - 6.82
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 78
     - 3.42
   * - ``SDFHx1`` (scan flop)
     - one per branch
     - 78
     - 28.43
   * - all
     -
     - 702
     - 87.00

That is 1.5% of the logic cells and 0.8% of the cell area. Spare cells count in the cell area, the
power, the scan chains and the hold-buffer report, not in the cell count after synthesis. Of the
78 spare flops, 22 hang on the ungated branch, 20 on the spray branch, 14 on the north, 13 on the
release and 9 on the south branch.

Spare flops are ordinary sinks of the clock tree, so the tree is built and balanced with them and
an ECO that uses one changes no clock net. A cluster gets a spare flop on each branch that has at
least eight flops within half a grid pitch of it: the ungated branch (the core clock root net at
the regional gates' clock pins) and the regional branches, each connected to its regional gate's
output above every local gate, as the SRAM clock pins are. A register added by an ECO must use a
spare on its RTL clock's branch. A register of the configuration unit on a regional branch would
miss a write made while that region is gated off (review E1). Each spare flop takes its data from
the tie-low cell and sits in its branch's region's scan chain, so a used spare stays in the chain.
The lnk_clk domain has no spares, since its flops are the pass-through stages, whose columns keep
spares out. ``make spare-report`` lists the spares by type, area and clock branch and fails if a
spare lies in a keep-out or a pass-through column, or if a spare flop is clocked below a local
gate.

The scan pins keep release 1.3's regions, fixed in ``flow/scan_stitch.tcl`` rather than taken from
where a chain's head falls, and listed in the interface specification. The spare flops lengthen
the spray chains from 957 to 961 flops.

Patch points
~~~~~~~~~~~~

An ECO needs named nets to attach to, and synthesis renames or merges most combinational nets.
Synthesis and the flow therefore keep, with no buffers and under their RTL names, each plane's
transmit room net ``tx_room[P]``, which feeds only that plane's eligible term in the sprayer, and
the configuration unit's register read terms ``u_config.register_known`` and
``u_config.register_data[3:0]``. Registers keep their names anyway, so the request registers, the
pending flag and the core reset register serve as they are.

The plane disable ECO
~~~~~~~~~~~~~~~~~~~~~

Resynthesizing the patched RTL changes the next state of about 280 registers behind the plane
choice, far more than the spares can hold (review E4), and no tool computes a functional patch.
The netlist change is therefore written by hand in ``eco/plane_disable.tcl``. It reconnects spare
cells only. In the terms below ``~x`` is a register's inverted output, which is what the scan flop
gives, and ``sel`` means that the request address is 0x006.

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - ``sel``, east part: address bits 3 to 10 clear, from their eight inverted outputs
     - 4 NAND2, 2 NOR2, AO22 (as an AND)
   * - ``sel``, west part: bits 1 and 2 set and bit 0 clear
     - NOR2, NAND2
   * - write strobe: ``sel`` and ``register_pending`` and ``request_write``
     - NOR2, AO22 or AND2, NAND2, INV
   * - next state of bit P: 0 in reset, ``request_data[P]`` on the write, kept otherwise
     - two OR2 and two INV shared; OA22 and INV at each bit, and a buffer on each data bit
   * - the register, bits 3:0
     - four spare flops of the ungated branch, each beside its plane's eligible term
   * - response status: 0 for any register request to 0x006
     - NOR2, NAND2, and an AND2 on each status bit of the response register
   * - response data 3:0: bit P on a read of 0x006
     - AND2, NAND2 and a buffer shared; NOR2 and OR2 on each data bit of the response register
   * - eligible room of plane P: ``tx_room[P]`` and not bit P
     - AND2 for each plane, beside the plane's eligible term
   * - every net across the east memory column (seven of them, and one for each bit)
     - a strong buffer (``BUFx6f``) at its start

Placement split the request registers between the channel (address bits 0 to 2, the pending flag)
and the sprayer side of the east memory column (bits 3 to 10, the write flag, the data), so each
side matches its own bits. The read terms go on the data pins of the response register
(``cfg_resp_word`` bits 16, 17 and 32 to 35) rather than on ``register_known`` and
``register_data``, which release 1.4 keeps as well: the response logic after those takes a
quarter of the cycle, and the first trial that patched them missed setup by 0.16 ns. Each gate is
the nearest unused spare of its kind to the registers or pins it serves. The new flops take their
data over a whole cycle and are on the ungated branch, as the RTL's ``clk_free`` is.

Every net whose connections change loses its wiring and is routed again in a session of its own:
the router run on a routed database also moves neighbouring wires and clock trunks (review E3), so
the scratch session reads the patched DEF, holds every other net as special wiring, routes only the
changed nets, and their wiring is spliced into the patched DEF. The configuration unit's read logic
lies west of the east memory column and the plane choice east of it. The column blocks M1 to M4,
its gap is closed on M2 to M4 and M5 runs north to south, so every wire across it runs on M6 (review
E2). The change uses M1 to M6 and the vias V1 to V5, nothing on M7, and M6's free tracks over the
east column are counted before the route. No cell is added, removed, moved or resized, fill
included, and the clock tree, pins and outline stay.

``signoff/mru_eco.toml`` signs the change off: the locked limits, the patched copy's sources and
synthesized netlist, a ``[frozen]`` table whose start is release 1.4's routed DEF with ports,
placement, base layers, clock tree, pins, pin order and outline kept and V6 to M9 unchanged (M1 to
M6 and V1 to V5 are the layers of the change), goals of no cell added, removed, moved or resized,
and release 1.3's goals. Equivalence is with the patched RTL. The project's own checks run on the
ECO's database too (``make eco-checks``).

Routing the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO changes connections and nothing else. A patch script reconnects spare cells in the
routed layout and writes a patched DEF in which only connectivity has changed, with a list of the
changed nets, whose old wiring it drops. No cell is added, removed, moved or resized, fill included,
and every other wire, the clock tree's too, must stay exactly as in the start layout.

The router cannot simply be run again on the routed database: it moves neighbouring wires and clock
trunks to make room for new ones, whatever their wire type or dont_touch. We therefore route the
changed nets in a scratch session of their own, read from the patched DEF. In that session every
other net is made special and its wiring becomes special wires, which the router keeps as they are.
Only the changed nets are routed, globally and then in detail, and their entries are spliced into
the patched DEF, whose other bytes all stay as they were.

The changed nets may use M1 to M6 and the vias between them, and nothing on M7. A net from the
configuration unit in the channel to the sprayer region has to cross the east memory column. With M1
to M4 blocked by the memories and M5 running north to south, such a net crosses on M6. The flow
closes the gap between two stacked memories to global route only, and the detailed router still runs
wires through it (release 1.3 has M2 and M4 wires there). The scratch session therefore closes the
gaps on M2 to M4 with obstructions of its own, which it removes again before the router's last
count. Before the route we count the M6 tracks that are free across the whole column, 1 um beyond it
on either side, within its height. Each net that crosses takes one track, and by default at least as
many tracks must be free as nets are listed. Note that the column is no wall at its ends: with M6
taken away, the stand-in's nets ran on M2 above the memories, outside the core (run record: metal-
only ECO stand-in).

``make eco`` runs the steps below in order and stops at the first that fails. It takes the
start layout from ``ECO_START`` (``build/flow``, its ``6_final.def`` and ``6_final.gds``), the
patch from ``ECO_PATCHED_DEF`` and the list from ``ECO_NETS``, and writes to ``ECO_DIR``
(``build/eco``).

.. list-table::
   :header-rows: 1

   * - target
     - script
     - fails when
   * - ``eco-capacity``
     - ``eco/m6_capacity.tcl``
     - fewer M6 tracks are free over the column than ``ECO_CAPACITY_MIN``
   * - ``eco-route``
     - ``eco/scratch_route.tcl``
     - the held layout has a router marker other than the changed nets' opens, any marker is left
       after routing, a changed net stays unrouted, or an M2 to M4 wire runs through a gap
   * - ``eco-splice``
     - ``eco/splice_nets.py``
     - a changed net is missing, unrouted, connected otherwise than in the patch, or uses a layer
       or via outside M1 to M6 and V1 to V5
   * - ``eco-compare``
     - ``eco/strip_nets.py``
     - the final DEF differs from the patched DEF anywhere but in the changed nets' wiring
   * - ``eco-gds``
     - the flow's ``def2stream.py``
     - the merge fails
   * - ``eco-vias``
     - ``eco/gds_vias.py``
     - a via of a changed net lacks a cut in the GDS, or a cut layer's count is not the start GDS's
       less the old wiring's cuts plus the new wiring's

The GDS is merged as the flow merges its own, with a technology file made for the ECO's folder. The
flow's technology file names the LEFs relative to the DEF's folder, so a DEF streamed with it from
another folder loses every via of the technology LEF, with warnings only. ``make eco-standin``
builds a stand-in change on the start layout: the signal nets of the configuration unit that cross
the east column, their wiring stripped as a patch would leave them, then ``make eco`` on them. The
bad inputs of these checks are the ``eco_*`` cases of ``make check-cases``.

Sign-off's layout-freeze check compares the final layout with the start layout's DEF. For the
stand-in, whose connections do not change, its ``keep`` list is ports, netlist, clock_tree,
placement, base_layers, pins, pin_order and outline; for a real change the netlist is left out. Its
``layers`` are the layers that must not change, written as in the technology LEF (``V6``, ``M7`` and
up), not the layers that the ECO uses: each of those fails on the changed nets.

Release 2.0: the 1.25 GHz speed grade
-------------------------------------

Release 2.0 closes the block at ``core_clk`` 1.25 GHz (0.800 ns) in the same slot: the same outline,
pins, edges, memories, layers, clock structure and scan regions as release 1.5, whose function it
keeps with the ``plane_disable`` register now in the RTL. One routed layout is run through
sign-off twice, at the fast grade (``signoff/mru_fast.toml``) and at the mission grade of 1.0625
GHz (``signoff/mru.toml``), open on the mutant bar alone at both, so the chip keeps one MRU
database for both parts.

Grade and budgets
~~~~~~~~~~~~~~~~~

Only the ``core_clk`` period and the SRAM powers differ between the grades. The port budgets stay
in picoseconds (375 ps at ingress and egress, 470 ps at plane ports, early-valid and both resets,
360 ps at the pass-through), because they stand for the neighbours' clock-to-output and wires,
which do not shrink with our period, and the link layer already works to them at 800 ps on
``lnk_clk`` (review S1 of the speed grade). Uncertainty is jitter and stays at 30 ps setup and 10
ps hold. The SRAM powers scale with their access rate to 7.06 mW per 256x256 memory, 3.53 mW for
the group table and 1.18 mW per 32x46. The clock targets are the mission's, and the plan's rule
for port registers becomes 5% of 800 ps, 40 ps from the mean arrival.

Each grade's period stands once, in ``constraints/parts/grade_mission.sdc`` and
``grade_fast.sdc``. ``scripts/constraints.py`` writes the mode files of both grades from the parts,
which are arranged by clock and interface and are the same at both grades, and the fast grade's
design description from ``design.json``, so the bench, the workload activity, the power and the
timing of each configuration run at its own period. ``make check-constraints`` fails when a
generated file no longer matches its parts.

Short paths at the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and the flow were pointed at 0.800 ns with release 1.5's RTL before anything was changed.
The first placement (slow corner, ideal clocks, placement parasitics, ``scripts/setup_endpoints.tcl``
on ``3_place.odb``) had 92 endpoints within 30 ps of failing and 50 failing, in these classes:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints below 0
     - worst (ps)
   * - ``u_rxP.release_free`` to the reorder memory address, write and chip enables
     - 22
     - -35.3
   * - configuration counters, ``add_full_drop`` and ``add_flow_drop`` to ``counter``
     - 4
     - -12.8
   * - group table read through SECDED to ``egr_mask``
     - 10
     - -10.3
   * - ``u_rxP.entry_data`` to the reorder memory write enable
     - 1
     - -8.1
   * - ``u_rxP.release_free`` to ``entry_head`` and itself
     - 12
     - -5.3
   * - ``u_egress.egr_resp`` to its pin
     - 1
     - -1.3
   * - plane pins to the framing flops (``plP_rx_last`` to ``write_pointer``, ``entry_beat1``)
     - 0
     - +21.6
   * - ``egr_ready`` to the release credits and the egress register
     - 0
     - +4.2
   * - ``fetch_valid`` to ``returns_pending``
     - 0
     - +15.4

After the tree, before any repair, the worst path was an output (``pl2_tx_data[210]``, -158.5 ps)
with 638 endpoints short. The placement estimate thus had the plan's classes in a different order
from release 1.4's retimed report: the port classes were within reach, and the worst was the path
from the receive ports' release flag to the reorder memory address.

Fixes at the cause
~~~~~~~~~~~~~~~~~~

Each RTL change names the report path that asked for it, keeps every register and every cycle of
the interface specification, and is proved equivalent to release 1.5's RTL (commit 1ba1971) by
``make equivalence-rtl``. No register was added, so no retiming stage and no skid growth were
needed.

.. list-table::
   :header-rows: 1

   * - path
     - cause
     - change
   * - plane pins to the framing flops (review S1)
     - ``plP_rx_valid`` and ``plP_rx_last`` entered the next-state logic of each flop
     - the pins are decoded into three classes, and each flop picks last among one next value per
       class, made from registers the cycle before
   * - ``egr_ready`` to the egress register (review S1)
     - the pin reached 302 flops through their load logic
     - the flops pick between a load and a hold value made from registers, under
       ``u_egress.out_free`` (``~egr_valid | egr_ready``), which the flow buffers as one net
   * - ``release_free`` to the reorder memory address
     - the release flag gates every flow's request ahead of the round robin, and the grant comes
       back through the match, a 16-way OR and the row encode
     - in the reorder unit everything that does not wait for the grant is computed ahead of it
   * - ``read_pointer`` and ``entry_data`` to ``slot_stale``
     - a full subtraction ahead of the compare
     - the top bits of the difference are compared, and the borrow of the low bits picks
   * - group table through SECDED to ``egr_mask``
     - correction on every mask bit behind the syndrome decode
     - each bit picks between the stored bit and its inverse on its syndrome match
   * - counters
     - a 16-bit add behind each event
     - the event adds into the low four bits, and the carry meets one AND and one XOR
   * - ``fetch_valid`` and the reorder read to ``returns_pending``
     - the gap compare behind the fetch
     - a two-bit compare on the gap, with the fetch at the last select

Placement comes first in the order of fixes. The receive release path crosses the die twice (about
110 ps of wire to the release stage in the middle and 150 ps from there to the memory's pins at
the corner), and the memories stay where they are, so its fix was logic. Vt and sizing are left to
the flow's repair, which after the tree swapped 11,086 cells' Vt, and SLVT ended at 7.3% on the
first layout (limit 28%).

Clock and hold
~~~~~~~~~~~~~~

The clock structure is unchanged, with the mission's limits: insertion at most 350 ps and skew at
most 80 ps across ``core_clk`` with the SRAM clock pins at both corners, regional gate pins within
20 ps, at least 75% gated, and ``lnk_clk`` at most 350 and 80 ps.

Faster setup paths shorten hold paths too, so the hold margins by kind were measured again on the
first routed layout at 800 ps (``scripts/hold_slack.tcl`` and ``hold_correlation.py``). The final
hold slack is set by the trim after routing, not by the repair margins. The trim keeps 5 ps, and
sign-off ended within 0.2 ps of it on register and SRAM pins. On strings fed from an input port it
kept 10 ps, and sign-off read the port paths down to +0.2 ps at FF, so those strings keep 12 ps.
The S1 changes put each plane pin one select from its flops, so the receive pins' hold padding
grew by about 2,000 buffers. Hold repair may now use the kit's HB delay cells, one of which stands
for two to four BUFx2. On the 800 ps layout that took the hold buffers from 7,855 to 4,822 and the
workload's power at 1.0625 GHz from 95.92 to 93.57 mW.

Hold branches (see Hold repair and chain order) leave out paths that start at an input pin. At
800 ps the plane data pins' paths to ``entry_data`` lie within 40 ps of the worst setup slack, and
a hold buffer there pads the pin's only path to its flop, so there is no branch to move it to. At
global route each such trial took an incremental route, and the first run had tried 781 of 3,379
after 40 minutes, keeping every one.

Routing
~~~~~~~

Release 1.4 left two causes of congestion. The link reset's buffer chain ended at the south end of
the stage-2 column beside about 220 reset gates east of it, 12.8 um from their flops at the
median, through a tree of 269 cells 17 levels deep. ``flow/passthrough_place.tcl`` now holds the
stage-2 and stage-3 reset gates within 3 um of their flops, and ``flow/link_reset.tcl`` builds one
driver per stage and half with a leaf buffer for every 24 gates beside them. Demand in the box at
the column's south end fell from 33.9% to 18.2% of the free tracks on M3 and from 30.6% to 15.8% on
M5. Over the west memory column the load on M6 was not the ingress band itself (54% on average)
but 195 of the 256 ``egr_data`` flops bunched in the port strip at y 64 to 90 um, whose next-state
wires and 70 ingress capture wires crossed the column at 73 to 89% of its tracks.
``flow/bus_registers.tcl`` holds the egress register and the ingress first beat level with their
pins during global placement, and ``flow/egress_outputs.tcl`` puts each output's inverter by its
flop and its buffer by its pin. The worst 5 um band across the west column fell from 88.7% to
66.2%.

Each routing layer keeps back the share of its tracks that its busiest place can spare. The
repaired netlist is routed in full with nothing kept back, and for every window of 9 x 9 gcells
the wires that cross its edges are counted against the tracks left free by straps, rails and macro
obstructions (``scripts/route_demand.tcl``). In a layer's busiest window, the free tracks that the
demand leaves can be kept back, spread over the window's 81 gcells and rounded down to whole
tracks, up to the platform's quarter. M6 peaks where the ingress data and the configuration unit's
nets cross the east memory column beside its gap, 495 wires on 603 free tracks, which leaves 1.3
of the nine tracks in a gcell, so M6 keeps back one track (10%). M4 peaks at 671 wires on 924
tracks in the middle of the channel, which leaves 3.1 of 12, and M2, M3, M5 and M7 stay under 60%,
so they keep 25%. A full route of the same netlist overflows by one track with M6 at 15% and by
three with 25% on every layer, so M6 has no spare track beyond the one kept back.

Power and area
~~~~~~~~~~~~~~

The grade may cost 3% more power and 6% more cell area than release 1.5 at the mission's clock:
at most 95.4 mW in the workload at TT at 1.0625 GHz (92.6 mW in release 1.5) and 11,440 um2 of
cells (10,794). The cost comes from the flow's repair at 800 ps (lower Vt, larger cells and more
buffers on the paths it speeds up) and from the receive pins' hold padding. Leakage stays small at
TT (1.27 mW in all, 1.16 of it in the SRAM views), so the share of LVT and SLVT costs little
power there. At 1.25 GHz the power is recorded and tabled with its split between ``core_clk``,
``lnk_clk`` and leakage, not bounded (review S2): a layout within 95.4 mW at the mission clock
stays below release 1.5's figure scaled to 1.25 GHz plus 3%, 112.2 mW.

Metal-only changes after release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's patch left with it: ``eco/plane_disable.patch``, the netlist change
``eco/plane_disable.tcl``, ``eco/eco.mk`` with its patched copy and ``eco/design_json.py``, and
the ECO's sign-off configuration ``signoff/mru_eco.toml``. Release 1.5 still builds from commit
0a818f1. ``eco/`` keeps the generic steps for a later change on release 2.0: the M6 capacity check
(``m6_capacity.tcl``), the separate route of the changed nets (``scratch_route.tcl``), the splice
(``splice_nets.py`` with ``strip_nets.py`` and ``def_nets.py``), the GDS vias (``gds_vias.py``),
and the stand-in change that exercises them (``standin_nets.tcl``, ``make eco-standin``). Spare
cells go into the base as in release 1.4, and the transmit room nets and the register read terms
stay as patch points, marked before global placement.

Release 2.1: ing_ready at a core reset, and the timers' first period
--------------------------------------------------------------------

Release 2.1 repairs two rules of the interface specification that release 2.0's RTL broke, and
nothing else. ``ing_ready`` must be low after the edge that first samples ``core_rst_n`` low, so
its register now samples the pin itself as well as the pin's capture flop. A flow's skip must come
no sooner than ``timeout_limit`` prescale periods after its timer starts, since the first tick
can fall anywhere in the period, so a timer now expires at the tick that finds its count already
at the limit. The register set, the outline, the pins, the memories, the clock structure and the
scan regions are release 2.0's.

The change alters the next-state logic of the 16 timers (64 count and 16 expiry flops) across the
release unit and puts ``core_rst_n`` on the ``ing_ready`` register's input. As a metal-only change
that would take spare gates for every timer, where the spares are planned for a few nets, and the
flow builds the block from RTL in minutes, so the release takes a new layout from the same flow.

``core_rst_n`` keeps its budget of 470 ps outside, which leaves 300 ps inside at the fast grade,
as for a plane pin. The pin is on the west edge, and the ``ing_ready`` register sits beside the
reset's capture flop in the ingress logic, 185 um east of the pin, so the path is a wire across the
west memory column, the receive area and the middle memory column, with repeaters and one gate.

The last hold fix also takes paths between registers that the trim's views read below its bound
of 4 ps, where every view leaves the endpoint 50 ps of setup for the BUFx2. Paths from input pins
are taken as before.

RTL freeze
----------

The RTL is frozen at commit 61946f5, after the first full pass to GDS and sign-off. The 52% start
utilization of that RTL gave a die of 274.32 x 171.45 um and a core of 272.16 x 169.29 um, which is
the outline to keep. From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.
