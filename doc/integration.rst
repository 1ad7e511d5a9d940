MRU integration notes
=====================

The MRU is hardened as one flat ASAP7 block, ``mru``, with no hierarchy below it. It takes cells
from the west link layer and returns them on the west egress bus, talks to fabric planes 0 and 1 on
its north edge and 2 and 3 on its south edge, and carries the 576-bit link-layer pass-through from
its west edge to its east edge in three ``lnk_clk`` stages. The top sees a block that uses every
layer up to M7, offers its supplies as M7 straps, and leaves M8 and M9 to the top's grid.

Release 1.3 changes the flow only (plan, Hold repair and chain order). The RTL, the constraints,
the outline, the pins, the supply straps and the clock structure are those of release 1.2, and the
LEF and both SDC files of run C are byte for byte release 1.2's hand-off files. Each SRAM clock pin
now has a leaf buffer of its own beside the pin, the scan chains are stitched again along the clock
tree, hold repair pads each kind of path by a margin of its own, and a trim after routing takes out
the hold buffers that sign-off's constraints show to be unneeded. ``make hold-buffers`` counts
3,182 hold buffers on the layout, against 22,011 in release 1.2. The cell area falls from 12,194 to
10,599 um2 and the workload power from 94.8 to 92.8 mW (run B). For the top this moves the clock
arrivals, the port timing of the models and the scan chain order, so the netlist, DEF, GDS, SPEF
and models must all be taken again.

Every figure below comes from the release 1.3 layout and names the run that made it (A to M,
listed under Runs), apart from those of release 2.0's hand-off, which runs N to R made on a
development layout of release 2.0, and those of the section Release 2.1, which runs S to U made on
release 2.1's layout. The layout was built by ``make final`` at commit 48d7c1f (run A). The later
commits change checks, documents and the sign-off goals only, so the layout is still that of
48d7c1f. Run B signed off that layout with ``--record`` and ended SIGNOFF PASS with 28 checks
passed and six not applicable. Run C wrote draft hand-off views from it, which are not of record
(see Manifest).

The release runs were made in a clean checkout of 7c4731f. Its ``make signoff`` (run E) rebuilt
the layout from RTL, and its final DEF and synthesized netlist are byte for byte those of a
separate ``make final`` at 48d7c1f. Run E ended ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and the release run (F) ended
``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. In the same checkout ``make handoff`` (run G) wrote the views of record with
run E's parasitics, and ``make handoff-check`` (run H) read them back. Every figure below that
names run G or H was read from those views and their checks; the figures of the hand-off files,
the clock tree and the pass-through that run C gave on the draft views are the same.

Runs I to M were made later, at commit e4af645, to develop the hand-off targets for release 1.5.
They read run E's layout and parasitics in place and wrote to a build folder of their own. Run I
wrote release 1.3's views again with the scan chain list, the comparison of the models with flat
timing and the comparison with run G's views; its models, LEF and SDC files are byte for byte those
of run G, so its figures hold for the views of record too.

Releases 1.4 and 1.5
--------------------

Release 1.4 keeps release 1.3's RTL, constraints, outline, pins, floorplan and clock structure,
and adds 702 spare cells to the base layers (plan, Spare cells and metal-only changes). Release
1.5 adds one configuration register, ``plane_disable`` at 0x006 (interface specification,
Configuration), as a metal-only change on release 1.4's layout: no cell is added, removed, moved or
resized, and only M1 to M6 and the vias V1 to V5 change. The views of release 1.5 are written from
the change's database. For the top, release 1.4 moves the clock arrivals, the port timing and the
scan chains (the spare flops join them), so every view must be taken again; release 1.5 changes
only wiring and connections, so its LEF is release 1.4's and its models differ in the timing of
the configuration response.

.. list-table:: Spare cells of release 1.4
   :header-rows: 1

   * - cell
     - count
     - area um2
     - use
   * - ``INVx2``, ``BUFx2``, ``BUFx6f``
     - 39, 78, 39
     - 13.65
     - inversion, buffering, wires across a memory column
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``
     - 78, 78, 39, 78, 39
     - 30.69
     - two-input functions
   * - ``AO22x1``, ``OA22x2``
     - 39, 39
     - 10.81
     - a mux or a clear term in one cell
   * - ``TIEHIx1``, ``TIELOx1``
     - 39, 39
     - 3.42
     - constants; the tie-low cell holds every input of its cluster
   * - ``SDFHx1``
     - 78
     - 28.43
     - registers: 22 on the ungated branch, 20 on the spray, 14 on the north, 13 on the release and
       9 on the south branch, each in its branch's chain
   * - all
     - 702
     - 87.00
     -

The spares stand in 39 clusters: 28 on a grid of 27 x 28 um over the core and 11 where the
sprayer, the release stage and the configuration unit hold their flops, 22 in the channel and 17 in
the sprayer area, none in the port strip, the pass-through columns or the macro halos. Spare flops
are sinks of the clock tree like any other. ``make spare-report`` lists them by type, area and
branch, and the ones in use. Release 1.5 uses 61 of them: 57 gates and four flops of the ungated
branch beside the sprayer's plane choice (9 ``BUFx6f``, 9 NOR2, 8 AND2, 8 NAND2, 7 INV, 6 OR2,
5 ``BUFx2``, 4 OA22, one AO22). It changes 101 nets: 57 that it makes, the four transmit room
nets and the six inputs of the response register that it splits, 18 register outputs that it taps,
the tie nets of the 12 clusters whose spares it uses, and the outputs of the four flops. The
changed nets run on M1 to M6, and those across the east memory column on M6 over it; 975 of its
2,645 M6 tracks were free there before the change.

Hand-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-eco`` writes the views from the change's database (``build/eco/final``) and the
parasitics of its sign-off run; ``make handoff`` still writes release 1.4's. Three gaps of release
1.3's hand-off are closed in them:

* ``scan_chains.txt`` gives each flop's inversion as well as its order, traced in the database
  (Scan chains, below). Ten chains return ``scan_in`` at ``scan_out`` (0, 1, 3, 5, 6, 10, 11, 13, 17,
  19) and ten its complement, which ``make scan-shift`` finds by shifting the netlist as well.
* ``model_vs_flat.txt`` compares every arc of the four models with flat timing of the released
  layout under the same SDC and parasitics (Models against flat timing, below). The largest
  difference is +1.32 ps (func, slow, ``scan_out[5]``), against a bound of 2 ps; func fast +0.57,
  shift slow -0.71 and shift fast +0.51 ps.
* ``baseline_diff.txt`` lists every difference of the LEF and SDC files against release 1.3's
  hand-off (run G's views, from commit 7c4731f). The LEF (size, pins and their shapes, supplies,
  obstructions) and the two SDC sources are the same as release 1.3's. All 15,460 differences lie
  in the two resolved SDC files, 7,730 each, and each is the reference pin of one port budget: the
  budgets count from the flop at the tree's mean arrival, which is another flop in the new layout
  (for core_clk in func, ``u_egress.entry_data1[292]`` in place of ``[105]``). The delays and
  ports are the same.

Release 2.0
-----------

Release 2.0 closes the same block at a faster grade, ``core_clk`` at 1.25 GHz (800 ps) in place of
1.0625 GHz (941 ps), with the same outline, pins, memories and layers. One routed layout is run
through sign-off at both grades, by ``signoff/mru_fast.toml`` at the fast grade and by
``signoff/mru.toml`` at the mission grade, open on the mutant bar alone. The port budgets stay in
picoseconds, so at the fast grade a plane input keeps 800 - 470 - 30 = 300 ps inside the block and
an ingress or egress input 395 ps.

A top that clocks the block at 1.25 GHz takes the fast grade's constraints and models, and a top at
1.0625 GHz takes the mission grade's. The layout, netlist, abstract, parasitics and reports are one
set for both.

.. list-table:: Views of release 2.0 by grade
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - fast grade, ``core_clk`` 800 ps
     - mission grade, ``core_clk`` 941 ps
   * - constraints as sign-off reads them
     - ``mru_fast_func.sdc``, ``mru_fast_shift.sdc``
     - ``mru_func.sdc``, ``mru_shift.sdc``
   * - constraints with the reference pins resolved
     - ``mru_fast_func_resolved.sdc``, ``mru_fast_shift_resolved.sdc``
     - ``mru_func_resolved.sdc``, ``mru_shift_resolved.sdc``
   * - timing models at SS and FF
     - ``mru_fast_func_slow.lib``, ``mru_fast_func_fast.lib``, ``mru_fast_shift_slow.lib``,
       ``mru_fast_shift_fast.lib``
     - ``mru_func_slow.lib``, ``mru_func_fast.lib``, ``mru_shift_slow.lib``, ``mru_shift_fast.lib``
   * - sign-off run named in the manifest
     - ``build/signoff/mru_fast``
     - ``build/signoff/mru``
   * - layout, netlist, abstract, parasitics
     - ``mru.gds``, ``mru.def``, ``mru.odb``, ``mru.v``, ``mru.lef``, ``mru_slow.spef``,
       ``mru_fast.spef``
     - the same files
   * - reports
     - ``passthrough_timing.txt``, ``clock_tree.txt``, ``scan_chains.txt``, ``model_vs_flat.txt``,
       ``baseline_diff.txt``
     - the same files

The constraints of the two grades come from the same parts (``scripts/constraints.py``). The
functional files differ in their comments and in the value of ``core_clk_period``, and the shift
files in their first line alone. Of the resolved files, the functional ones differ only in the
``create_clock`` line of ``core_clk``, because the reference pins follow the clock tree and not the
period, and the shift ones are the same file (run N). ``make
handoff-check`` compares each fast grade file with its mission grade twin and fails on any other
difference (Baseline comparison, below).

Each grade's models are written from that grade's SDC, one mode and corner per session, as before.
A model arc counts from the clock pin, so it does not depend on the period. On the development
layout (run N) the fast grade's four models were the mission grade's line for line apart from the
library name, and both grades' models lay within the same 0.75 ps of flat timing. We keep both sets
so that a top reads the models of the grade that it signs off, with the period that its own SDC
gives.

The pass-through report and the clock tree report read the fast grade's functional SDC. The
``lnk_clk`` domain is constrained alike at both grades, and the clock tree figures do not depend on
the ``core_clk`` period, so one report serves both grades.

Hand-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes both grades' views from the one layout. The manifest names the sign-off run
of each grade (``HANDOFF_SIGNOFF_FAST``, default ``build/signoff/mru_fast``, and
``HANDOFF_SIGNOFF``, default ``build/signoff/mru``) with its verdict and checks, and says for each
run whether its SS and FF parasitics are the files handed over. The parasitics are copied from the
fast grade's run, or from the mission grade's where the first has none. Both runs extract the same
layout with the same rules.

With ``HANDOFF_BASELINE`` set to release 1.5's views of record (from its clean hand-off at commit
840f132), ``baseline_diff.txt`` lists every difference of the LEF and SDC files, each with its
kind. The kinds, and what run N found against release 1.5 on the development layout, are:

.. list-table:: Differences against release 1.5's hand-off (run N)
   :header-rows: 1
   :widths: 18 10 72

   * - kind
     - count
     - what it is
   * - new file
     - 4
     - the four SDC files of the fast grade, which release 1.5 did not have. Their lines are
       compared with the mission grade's files of the same hand-off instead.
   * - grade period
     - 2
     - the ``core_clk`` period of the fast grade, 800 in ``mru_fast_func.sdc`` and
       ``mru_fast_func_resolved.sdc`` against 941 in the mission grade's files
   * - comment
     - 22
     - comment and blank lines. The mission SDC is now generated from ``constraints/parts``, with a
       header that names the grade and the generator, and section comments that name the clock.
   * - period variable
     - 2
     - the new ``set core_clk_period 941`` line and the ``create_clock`` line that uses it, which
       gives the same 941 ps as release 1.5's literal period
   * - reference pin
     - 15,460
     - the reference pin of each port budget in the two resolved mission files, 7,730 in each. It
       is the register nearest the mean clock arrival, which is another register on a new layout
       (for ``core_clk`` in the functional mode ``u_sprayer.plane_sequence[9][3][0]`` in place of
       ``u_egress.entry_data1[292]``). The delays and ports are the same.
   * - unexplained
     - 0
     - none

The LEF shows no difference in pins, shapes, obstructions, size or header. As a file it differs
from release 1.5's, because release 1.5's abstract lists the two supply pins ahead of the signal
pins and this one after them. ``make handoff-check`` with ``HANDOFF_BASELINE`` set fails on any
difference of the unexplained kind.

These figures come from a development layout of release 2.0 (final DEF with SHA-256
c2f3105c6c049685), with partial sign-off runs of the slack check at the fast grade and the power
check at the mission grade, so its manifest says ``SIGNOFF PARTIAL`` for both.

On the layout of record (commit 38b4faf, final DEF MD5 87166aaf...), ``make handoff`` with release
1.5's views as the baseline found 17,402 differences: 15,460 reference pins, 22 comment lines, 2
period-variable lines, 2 fast-grade period lines, 4 new files, and 1,912 unexplained LEF lines.
Those are 956 pins on M5 at the north and south edges that moved along their edges by 0.16 um on
average and 0.67 um at most, since the supply grid's denser M5 straps left other free tracks near
the edges (release notes, Known limits). Edges, layers and order are release 1.5's, and the M7,
west and east pins did not move. A top that placed release 1.5's abstract must take the new LEF's
M5 pin positions. The models of both grades lie within 2 ps of flat timing (largest -1.04 ps).

.. list-table:: Models against flat timing on the development layout (run N, ps, model less flat)
   :header-rows: 1

   * - set, corner
     - largest difference
     - against OpenROAD: most optimistic, most pessimistic
   * - ``func`` and ``fast_func``, slow
     - +0.71, ``scan_out[5]`` clock-to-output max, falling
     - +0.37 (``pl0_tx_valid`` max, rising), -8.70 (``pl0_rx_valid`` hold, falling)
   * - ``func`` and ``fast_func``, fast
     - +0.55, ``egr_mask[18]`` clock-to-output max, rising
     - +0.19 (``pt_out[216]`` min, falling), -4.44 (``egr_ready`` setup, rising)
   * - ``shift`` and ``fast_shift``, slow
     - -0.75, ``pl2_tx_data[88]`` clock-to-output min, falling
     - +0.48 (``pt_out[112]`` max, falling), -0.52 (``pt_out[238]`` min, rising)
   * - ``shift`` and ``fast_shift``, fast
     - +0.50, ``egr_mask[18]`` clock-to-output max, rising
     - +0.15 (``core_rst_n`` hold, falling), -0.43 (``pt_out[265]`` max, rising)

Every model has 15,460 arcs, and each grade's row equals the other's. The bound stays at 2 ps at
both grades. It judges how well a model reproduces flat timing, which has nothing to do with the
period, and it is a fifth of the 10 ps hold uncertainty that the top adds at either grade. In the
shift models OpenROAD leaves 9,636 arcs untimed, which are compared with the layout tool alone (see
Models against flat timing).

Release 2.1
-----------

Release 2.1 changes the RTL in two places and nothing else (release notes, Release 2.1), and its
layout is a new run of the same flow on release 2.0's floorplan, pins and supply grid (layout of
commit 4176668, runs S to U). For the top:

* Behaviour. ``ing_ready`` falls after the edge that first samples ``core_rst_n`` low, one edge
  earlier than in release 2.0, so no ingress beat is taken at an edge that acts in reset (Resets,
  below). A flow's timer skips a missing sequence no sooner than ``timeout_limit`` prescale periods
  after it starts or restarts, where release 2.0 could skip up to one period sooner; a top that set
  ``timeout_limit`` for release 2.0's timing sees each skip up to one period later.
* Timing. ``core_rst_n`` now also feeds the ``ing_ready`` register in the same cycle. It keeps its
  470 ps budget outside the block, and the models carry the new setup and hold arcs of that path.
  In the fast grade's sign-off it has +76.7 ps of setup at SS and +26.1 ps of hold at FF.
* Views. Every view of the layout is new: netlist, DEF, GDS, abstract database, parasitics, both
  grades' models, the scan chain list and the reports; take them all again. The LEF, the four SDC
  sources and the pins are release 2.0's: against release 2.0's views (rebuilt at its commit
  1899122, run T), the hand-off's comparison found only the 30,920 reference pins of the port
  budgets in the four resolved SDC files, 7,730 in each, and no other difference (run S).
* The models of both grades lie within 1.01 ps of flat timing (largest +1.01 ps, ``scan_out[11]``
  clock-to-output max at the slow corner in ``func``); the bound is 2 ps (run S).

``make handoff-check`` with release 2.0's views as the baseline printed ``8 passed, 1 failed``
(run U). The comparison with release 2.0, the scan chains traced again, the models against flat
timing and the grades' constraints passed. The database check failed on its count of nets, as in
release 2.0: the DEF's NETS section holds 73,579 nets and the database 73,577, the two being VDD
and VSS, which the link reset script's drivers connect themselves (release notes, Release 2.0,
Hand-off).

Outline and pins
----------------

.. list-table:: Outline (LEF of run G)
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

.. list-table:: Pins per edge (LEF of run G)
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

.. list-table:: Clock, reset and test pins (LEF of run G)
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
every 10.8 um, and each ``VSS`` strap lies 0.896 um west of a ``VDD`` strap (LEF of run G). The top
joins them from its M8 straps. Below M7 the block has M5 straps every 5.4 um, M1 rails with copies
on M2, M5 straps across the SRAMs' M4 supply stripes, and straps every 1.08 um over the four queue
tables.

Sign-off judged the grid with ideal supplies on the 25 pin shapes of each net and found a static
drop of 1.27% (8.88 mV) on ``VDD`` at the queue table of plane 2 and 1.11% (7.75 mV) on ``VSS`` at
the queue table of plane 3, against a limit of 2% (run B, 92.8 mW on the workload at the typical
corner). Any drop in the top's grid down to these straps comes on top of the block's own.

.. list-table:: Workload power at the typical corner (run B)
   :header-rows: 1

   * - part
     - mW
   * - SRAMs (estimate, see SRAM models)
     - 55.1
   * - registers
     - 13.2
   * - combinational logic, hold buffers included
     - 18.5
   * - clock network (tree buffers, test muxes, clock gates)
     - 6.0
   * - total, of which 1.2 mW leakage
     - 92.8

The activity comes from the workload simulation without cell delays, so glitch power is left out.
Split by ``make power-split`` from run B's table of instances, the hold buffers draw 1.6 mW of the
combinational logic's share (3.9 mW in release 1.2).

Constraints
-----------

Both modes are handed over as sign-off reads them, and again as the timer holds them, with the
port budgets' reference pins resolved (``mru_func_resolved.sdc`` and ``mru_shift_resolved.sdc``).
Release 2.0 adds the same four files at the fast grade (``mru_fast_func.sdc`` and so on), in which
only ``core_clk`` runs at 800 ps. The layout flow reads a file of its own, which is not part of the
hand-off.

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
   * - ``mru_fast_func.sdc``
     - functional, fast grade
     - ``core_clk`` 800 ps, ``lnk_clk`` 800 ps, no path between them
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``mru_fast_shift.sdc``
     - scan shift, fast grade
     - ``scan_clk`` 10 ns, through both clock muxes
     - ``test_mode`` = 1, ``scan_en`` = 1

All four files are in ps and fF. Setup uncertainty is 30 ps on ``core_clk`` and ``scan_clk`` and 25 ps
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
(for example ``u_egress.entry_data1[105]`` for ``core_clk`` in the functional mode and
``u_reorder0.head_seq[12][3]`` for ``scan_clk`` in the shift mode, both at the slow corner) and need
nothing else. The means of this layout are given below. A top that times the block by its Liberty
models gets the same reference, because the models carry the clock tree's delay in their arcs.

.. list-table:: Mean register clock arrival (run G)
   :header-rows: 1

   * - clock
     - registers
     - slow (ps)
     - fast (ps)
   * - ``core_clk``
     - 14,152
     - 313.6
     - 207.4
   * - ``lnk_clk``
     - 1,730
     - 216.7
     - 148.4

The ``core_clk`` mean is the register-weighted mean of the branch means in the clock report. Run B's
clock check puts the means at 313.6 ps and 207.4 ps for ``core_clk`` and at 216.5 ps and 148.4 ps
for ``lnk_clk``. At the slow corner the ``core_clk`` mean is 2.2 ps earlier than in release 1.2
(315.8 ps), and the ``lnk_clk`` mean 16.3 ps earlier (233.0 ps).

Clocks
------

``core_clk`` enters on M6 at the west edge, passes an input buffer and the test mux
(``u_clocks.u_core_mux``) next to its pin, and runs as a trunk to one tap buffer at the die centre.
The tap drives the four regional gates and the root of the ungated branch and nothing else. The
flow centred the tap point on the four gates at (137.16, 85.59) um, 0.13 um south of the die centre
(run A, clock tree step), and the tap buffer (``clock_tap22283``) stands just west of them. Clock
nets route on M5 to M7.

Below this first level of gating, 41 local gates clock the register groups of 32 bits or more that
load under one enable (plan, Local clock gates). Of these, 38 sit under a regional gate and three,
those of the configuration unit, on the ungated branch. No local gate drives another, and each takes
``scan_en`` as its test enable, so that all of them are open in shift. After global placement the
flow put each local gate at the centroid of its flops (``flow/local_gates.tcl``). Before the tree
was built, it swapped each for ``ICGx5_ASAP7_75t_SL``, in the tree's threshold flavour, so that the
gate drives its subtree as strongly as a tree buffer would. The tree builder then built every
gate's subtree and balanced it against the rest of its branch (``flow/cts.tcl``). In the final DEF
of run A, 38 of the local gates stand within 17.3 um (along x and y) of the centroid of their flops.
The clock tree step moved three receive ring entry gates of planes 2 and 3, which now stand 25.5 to
31.2 um from their flops' centroids (``u_rx2.g_entry[0]``, ``u_rx2.g_entry[2]`` and
``u_rx3.g_entry[3]``). The hand-off netlist therefore holds ``ICGx5_ASAP7_75t_SL`` at the local
gates, although the RTL wrapper ``mru_clock_gate`` names ``ICGx1_ASAP7_75t_L``. The regional gates
stay ``ICGx1``.

.. list-table:: core_clk tap, gates and leaves (run G, ps)
   :header-rows: 1

   * - point
     - sinks
     - slow min / mean / max
     - fast min / mean / max
   * - tap buffer output
     - 1
     - 132.8
     - 87.3
   * - regional gates' clock pins
     - 4
     - 133.5 / 133.7 / 133.8
     - 88.2 / 88.4 / 88.6
   * - local gates' clock pins
     - 41
     - 213.1 / 234.9 / 270.3
     - 141.1 / 155.5 / 173.8
   * - sprayer and transmit leaves
     - 5,742
     - 306.1 / 324.9 / 334.5
     - 199.0 / 215.2 / 224.8
   * - north receive and reorder leaves
     - 2,762
     - 304.5 / 308.3 / 312.3
     - 200.0 / 203.8 / 208.1
   * - south receive and reorder leaves
     - 2,762
     - 301.9 / 308.3 / 314.3
     - 194.9 / 202.0 / 209.1
   * - release and egress leaves
     - 1,685
     - 293.2 / 312.4 / 318.1
     - 188.9 / 202.6 / 207.4
   * - ungated branch leaves
     - 1,201
     - 277.7 / 285.4 / 301.5
     - 187.8 / 197.0 / 209.5
   * - leaves behind a local gate, all branches
     - 10,742
     - 280.5 / 317.6 / 334.5
     - 187.8 / 209.4 / 224.8
   * - other leaves, all branches
     - 3,410
     - 277.7 / 300.9 / 315.7
     - 188.9 / 201.1 / 211.7
   * - SRAM clock pins, see below
     - 9
     - 303.7 / 308.7 / 317.7
     - 193.2 / 197.3 / 202.2

The leaves of each branch include the flops behind its local gates. The regional gates' clock pins
lie within 0.3 ps of each other at the slow corner and 0.4 ps at the fast one (limit 20). The clock
report counts the nine SRAM clock pins as sinks beside the 14,152 flops. Over all of them,
insertion is at most 334.5 ps slow and 224.8 ps fast (limit 350), through up to nine buffers from
the root, and skew is 56.8 ps and 37.0 ps (limit 80). The latest sinks are flops behind local
gates of the sprayer branch (``u_tx2.second_beat``) and the earliest are flops on the ungated
branch, so no SRAM pin sets either end.

Of the 14,152 flops, 12,951 (91.5%) sit behind a regional gate, against at least 75%. Of these,
2,358 hang on a regional gate directly and 10,593 behind a local gate under one. The 1,201 flops of
the ungated branch do not count, whether they hang on it directly (1,052) or behind one of its three
local gates (149).

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins are held off the tree while it is built. Afterwards each pin gets a leaf buffer
of its own beside it (``flow/sram_clocks.tcl``). The leaf is fed from the nearest
buffer-driven net of its regional branch above every local gate, with a repeater every 80 um on a
long way, and buffers in front of the leaf pad its arrival toward the mean of its region's flops.
An SRAM must never be clocked from below a local gate, because the ring-entry gates of a plane are
closed while the plane is idle, and a read issued then would return the previous word. The clock
report checks that each SRAM clock path passes its regional gate and no other gate, and it passed
in run G. The feeding buffers stand 24.5 to 100.7 um from the pins of the eight plane memories
along x and y, with one repeater on the longest way, and 183.3 um from the group table's pin, with
two repeaters (run A, clock tree step).

.. list-table:: SRAM clock pins against their region's flops (run G, ps)
   :header-rows: 1

   * - SRAM
     - clock pin
     - region
     - slow
     - region's flops, slow mean
     - fast
     - region's flops, fast mean
   * - group table
     - ``u_egress.u_group.u_ram/clk``
     - release
     - 303.8
     - 312.4
     - 194.3
     - 202.6
   * - reorder memory 0
     - ``u_reorder0.u_mem.u_ram/clk``
     - north
     - 313.3
     - 308.3
     - 202.2
     - 203.8
   * - queue table 0
     - ``u_reorder0.u_table.u_ram/clk``
     - north
     - 303.7
     - 308.3
     - 196.0
     - 203.8
   * - reorder memory 1
     - ``u_reorder1.u_mem.u_ram/clk``
     - north
     - 310.1
     - 308.3
     - 198.7
     - 203.8
   * - queue table 1
     - ``u_reorder1.u_table.u_ram/clk``
     - north
     - 310.0
     - 308.3
     - 194.2
     - 203.8
   * - reorder memory 2
     - ``u_reorder2.u_mem.u_ram/clk``
     - south
     - 306.2
     - 308.3
     - 198.7
     - 202.0
   * - queue table 2
     - ``u_reorder2.u_table.u_ram/clk``
     - south
     - 309.1
     - 308.3
     - 198.1
     - 202.0
   * - reorder memory 3
     - ``u_reorder3.u_mem.u_ram/clk``
     - south
     - 304.8
     - 308.3
     - 193.2
     - 202.0
   * - queue table 3
     - ``u_reorder3.u_table.u_ram/clk``
     - south
     - 317.7
     - 308.3
     - 200.3
     - 202.0

Every SRAM clock pin lies within 9.6 ps of its region's flop mean at both corners. The farthest
are the queue table of plane 3, 9.4 ps late at the slow corner, and the queue table of plane 1,
9.6 ps early at the fast one. At the fast corner all nine arrive ahead of their region's mean. In
release 1.2 the group table's clock pin was fed like the nearest leaf buffer of its branch, 171 um
away, and arrived at 349.5 ps at the slow corner, later than any flop.

Local gates
~~~~~~~~~~~

A local gate's clock pin runs ahead of the mean arrival at its flops by the delay of its own
subtree, which leaves its enable that much less of the cycle. The enables come from flops inside
the block through the groups' own load logic, and no port drives one (run G).

.. list-table:: Local gates by kind (run G, ps)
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
     - 221.3 to 231.2
     - 78.0 to 88.7
     - 50.6 to 57.4
   * - transmit output beat
     - 4
     - 256
     - sprayer
     - 250.9 to 253.9
     - 70.6 to 78.1
     - 46.3 to 52.6
   * - transmit held beat 1
     - 4
     - 256
     - sprayer
     - 247.2 to 249.8
     - 81.1 to 82.0
     - 51.2 to 54.5
   * - transmit waiting cell
     - 4
     - 512
     - sprayer
     - 226.2 to 228.4
     - 98.5 to 99.1
     - 64.5 to 65.1
   * - ingress framing register
     - 1
     - 255
     - sprayer
     - 235.1
     - 85.8
     - 56.0
   * - ingress queue entry
     - 2
     - 512
     - sprayer
     - 217.2 to 217.3
     - 102.7 to 103.6
     - 65.9 to 66.9
   * - egress skid beat 0
     - 2
     - 256
     - release
     - 235.1 to 235.2
     - 78.6 to 80.0
     - 51.4 to 52.1
   * - egress skid beat 1
     - 2
     - 256
     - release
     - 235.2
     - 79.1 to 79.2
     - 51.6 to 51.7
   * - egress skid mask
     - 2
     - 32
     - release
     - 269.9
     - 43.8 to 44.2
     - 28.1 to 28.4
   * - egress table read data
     - 1
     - 34
     - release
     - 270.3
     - 42.3
     - 26.6
   * - configuration request
     - 1
     - 53
     - ungated
     - 213.1
     - 82.7
     - 56.4
   * - configuration response
     - 1
     - 64
     - ungated
     - 216.0
     - 79.6
     - 53.1
   * - configuration flip data
     - 1
     - 32
     - ungated
     - 233.0
     - 48.1
     - 30.0

Over the 41 gates the lead is 42.3 to 103.6 ps at the slow corner and 26.6 to 66.9 ps at the fast
one. The two ingress queue entry gates and the four transmit waiting cell gates lead most, by 98.5
to 103.6 ps at the slow corner.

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
12 of the 16 core chains and the last flop of 11 of them sit behind one. These counts come from a
trace of the connections in run A's final netlist. A gate decides only in which cycles its flops
see an edge, so a gated port register is clocked at the same time in every cycle in which it loads.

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
     - ``u_rx2.early``
     - 279.0
     - 313.6
     - 34.6
     - 47.05
   * - func, ``core_clk``
     - typical
     - ``u_rx2.early``
     - 221.3
     - 244.0
     - 22.7
     - 47.05
   * - func, ``core_clk``
     - fast
     - ``u_release.credit_ok``
     - 189.1
     - 207.4
     - 18.2
     - 47.05
   * - func, ``lnk_clk``
     - slow
     - ``u_passthrough.stage1[256]``
     - 221.7
     - 216.5
     - 5.2
     - 40
   * - func, ``lnk_clk``
     - typical
     - ``u_passthrough.stage1[256]``
     - 176.8
     - 171.8
     - 5.0
     - 40
   * - func, ``lnk_clk``
     - fast
     - ``u_passthrough.stage1[256]``
     - 153.6
     - 148.4
     - 5.2
     - 40
   * - shift, ``scan_clk``
     - slow
     - ``u_passthrough.stage3[385]``
     - 265.6
     - 315.3
     - 49.7
     - 500
   * - shift, ``scan_clk``
     - typical
     - ``u_passthrough.stage3[161]``
     - 207.2
     - 244.2
     - 37.0
     - 500
   * - shift, ``scan_clk``
     - fast
     - ``u_passthrough.stage3[161]``
     - 176.3
     - 206.3
     - 30.0
     - 500

Sign-off's clock check covers 5,834 ``core_clk``, 1,153 ``lnk_clk`` and 6,987 ``scan_clk`` port
registers, and none lies beyond its limit. At the slow and typical corners the farthest
``core_clk`` port register is the early-valid capture flop of plane 2 on the ungated branch, 34.6 ps
early at the slow corner, because the flops behind local gates pull the mean later. At the fast
corner it is a release flop on its regional gate, 18.2 ps early. In release 1.2 the farthest
``core_clk`` port register lay 30.8 ps from the mean at the slow corner
(``u_ingress.capture_data[238]``). The farthest ``lnk_clk`` port register is now a first-stage
flop, 5.2 ps late, where release 1.2's was a third-stage flop 4.8 ps early.

lnk_clk
~~~~~~~

``lnk_clk`` enters on M4 at the west edge and passes its test mux (``u_clocks.u_lnk_mux``) and the
first buffer of its tree, both within 3 um of the pin (run A, final DEF). It has no gate. It reaches
the 1,728 pass-through flops and the two flops of the link reset through up to six buffers from the
root. Insertion is 213.4 to 221.9 ps slow and 144.9 to 153.6 ps fast, a skew of 8.5 ps and 8.7 ps
(run G). In the shift mode ``scan_clk`` takes both trees through the test muxes.

Pass-through stage timing
-------------------------

``pt_out`` is ``pt_in`` delayed by exactly three ``lnk_clk`` cycles. The stages stand as columns of
flops in the bit order of their pins. Stage 1 is at the ``pt_in`` pins, stage 2 just east of the
second memory column, following the ``pt_in`` pins in two columns per half, and stage 3 against the
group table's west halo, following the ``pt_out`` pins. The table gives each stage's place and clock
and the worst slack of the four segments, with the functional SDC and run E's parasitics
(run G, ``scripts/passthrough_timing.tcl``). The pin segments already include the 360 ps outside
the block, measured from the mean ``lnk_clk`` arrival. For example, a neighbour that launches
``pt_in`` 360 ps after that mean still leaves 215.1 ps of setup slack at the slow corner.

.. list-table:: Stage places and lnk_clk arrival (run G)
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
     - 1.9 to 7.0
     - 215.1 / 218.4 / 221.9
     - 146.8 / 150.1 / 153.6
   * - 2
     - 576
     - 185.0
     - 184.3 to 185.7
     - 213.4 / 215.6 / 216.9
     - 144.9 / 147.5 / 149.9
   * - 3
     - 576
     - 247.1
     - 247.1
     - 214.3 / 216.1 / 218.3
     - 146.0 / 147.8 / 150.1

.. list-table:: Worst slack per segment (run G, ps)
   :header-rows: 1

   * - segment
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``pt_in`` to stage 1
     - 215.1
     - 312.3
     - 31.9
     - 3.8
   * - stage 1 to stage 2
     - 216.0
     - 499.4
     - 207.3
     - 95.2
   * - stage 2 to stage 3
     - 400.1
     - 602.2
     - 117.3
     - 53.2
   * - stage 3 to ``pt_out``
     - 212.0
     - 317.4
     - 94.9
     - 36.2

Note that ``pt_in`` keeps only 3.8 ps of hold slack at the fast corner (21.7 ps in release 1.2),
with the minimum budget of 0 ps after the mean ``lnk_clk`` arrival. Sign-off puts the same path at
3.6 ps (``pt_in[196]`` to stage 1, run B), the least hold slack in the block. Release 1.3 pads the
pass-through inputs by a margin of their own and trims the padding after routing (plan, Hold repair
and chain order). In run A's final netlist 547 of the 576 paths carry one hold buffer, 7 carry two
and 22 none, where release 1.2 had two on every path. The neighbour must therefore hold ``pt_in``
at least until the mean ``lnk_clk`` arrival at the block's registers, as the budget says, and has
no margin beyond it.

Every one of the 576 endpoints of each segment was timed. The layout tool's timer made the table. On
the layout of the second sign-off (commit f989633), OpenROAD's own timer, which sign-off uses, gave
the same slack within 0.3 ps on the first three segments and up to 19 ps more on the last, because
it takes the reference register's late arrival for setup and early arrival for hold, where the
layout tool takes their midpoint. That comparison was not repeated on this layout.

Resets
------

Both resets are synchronous and active low, and each is captured by a flop and passed through one
more register. The link reset's capture flop is in the port strip at the west edge; the core reset's
sits beside the ingress logic, with the ``ing_ready`` register. If edge ``n`` of the domain's clock
is the first to sample the reset low, the reset acts at edge ``n`` + 2. If edge ``m`` is the first
to sample it high, the domain runs from edge ``m`` + 2. The ingress port drops ``ing_ready`` after
edge ``n`` and raises it after edge ``m`` + 1 at the earliest, so the first ingress transfer can be
at edge ``m`` + 2. A plane beat 0 taken at edge ``m`` + 2 needs its early-valid at edge ``m`` + 1. A
link reset clears the three stages, so ``pt_out`` is zero from edge ``n`` + 2 until the ``pt_in``
sampled at edge ``m`` + 2 appears after edge ``m`` + 4. The core keeps running through a link reset,
and the pass-through through a core reset.

Every flow starts again at sequence 0 after a core reset, and a cell that stays too long in a
plane comes back looking live. The top must therefore keep these rules:

* The remote ends of all four planes are reset together with the MRU, and the two resets overlap.
* Both resets are held for longer than any cell, credit or window return can stay in the planes,
  so that nothing sent before the reset arrives after it.
* No cell stays in a plane while its flow advances by 768 sequences or more. At the full rate of
  one flow that is 1,536 ``core_clk`` cycles (1.445 us).

Software must likewise restart a flow only when nothing of it is left in the planes or queued at
the remote receiver: after the flow has been idle for longer than a cell, credit or window return
can stay in the planes, and the remote receiver has released or skipped every cell sent before. Its
skips alone can take 16 x (``timeout_limit`` + 1) prescale periods at its settings, a limit of 0
counted as 1. These rules come from the interface specification (Resets, Receive and reorder,
Configuration).

Scan chains
-----------

With ``test_mode`` and ``scan_en`` high, the flops shift from ``scan_in[k]`` to ``scan_out[k]``
through 20 chains at 100 MHz. Chains 0 to 15 hold ``core_clk`` flops and chains 16 to 19
``lnk_clk`` flops, and each stays inside one region, so no lockup latch is needed.

.. list-table:: Scan chains (run A)
   :header-rows: 1

   * - chains
     - region
     - flops
   * - 13, 14, 15
     - north receive and reorder
     - 921, 921, 920
   * - 0, 1, 9
     - south receive and reorder
     - 921, 921, 920
   * - 2, 3, 5, 7, 10, 11
     - sprayer and transmit
     - 957 each
   * - 4, 8
     - release and egress
     - 843, 842
   * - 6, 12
     - ungated branch
     - 601, 600
   * - 16, 17, 18, 19
     - pass-through and link reset (``lnk_clk``)
     - 433, 432, 433, 432

After the clock tree the flow stitches each region's chains again along the tree
(``flow/scan_restitch.tcl``). The flops are grouped by the leaf net that clocks them, and within a
group a chain runs from the latest clock arrival to the earliest, so that a capturing flop is
clocked no later than the flop that launches to it (plan, Hold repair and chain order). The cuts
between a region's chains keep the lengths that placement's stitching gave them, and each scan pin
keeps its region. The clock tree step counts 15,267 scan inputs fed from a flop on the same leaf
net and 595 fed from another leaf net or a scan pin (run A).

The lengths per region are those of release 1.2, but seven scan pins now lead to a chain of another
region: 4, 6, 7, 8, 9, 11 and 12. For example, chain 4 was a south chain of 920 flops and is now a
release chain of 843. Test patterns written for release 1.2 therefore do not apply.

The hand-off lists every chain flop by flop in ``scan_chains.txt``, with each flop's clock,
region, place and the value it holds, in the columns that the interface specification gives (Test
mode and scan). The list is traced in ``mru.odb`` from each ``scan_out`` back to its ``scan_in``,
and the trace fails if a chain breaks, forks, passes a cell that is not a buffer, inverter or scan
flop, or leaves a scan flop out. For release 1.3 its order, clocks and regions are those of the list
that the flow wrote when it stitched the chains, flop for flop (run I's list, compared by hand). Each flop shifts out through
its inverting output, and every chain also passes 2 to 130 inverters on the way, so a chain's
inversion does not follow from its length.

.. list-table:: Scan chain inversion (run I)
   :header-rows: 1

   * - chain
     - clock, region
     - flops
     - inverting cells, flops included
     - ``scan_out`` returns
   * - 0
     - ``core_clk``, south
     - 921
     - 925
     - ``~scan_in``
   * - 1
     - ``core_clk``, south
     - 921
     - 923
     - ``~scan_in``
   * - 2
     - ``core_clk``, spray
     - 957
     - 1,021
     - ``~scan_in``
   * - 3
     - ``core_clk``, spray
     - 957
     - 1,055
     - ``~scan_in``
   * - 4
     - ``core_clk``, release
     - 843
     - 905
     - ``~scan_in``
   * - 5
     - ``core_clk``, spray
     - 957
     - 1,017
     - ``~scan_in``
   * - 6
     - ``core_clk``, ungated
     - 601
     - 685
     - ``~scan_in``
   * - 7
     - ``core_clk``, spray
     - 957
     - 1,061
     - ``~scan_in``
   * - 8
     - ``core_clk``, release
     - 842
     - 904
     - ``scan_in``
   * - 9
     - ``core_clk``, south
     - 920
     - 1,050
     - ``scan_in``
   * - 10
     - ``core_clk``, spray
     - 957
     - 1,017
     - ``~scan_in``
   * - 11
     - ``core_clk``, spray
     - 957
     - 1,007
     - ``~scan_in``
   * - 12
     - ``core_clk``, ungated
     - 600
     - 666
     - ``scan_in``
   * - 13
     - ``core_clk``, north
     - 921
     - 1,003
     - ``~scan_in``
   * - 14
     - ``core_clk``, north
     - 921
     - 965
     - ``~scan_in``
   * - 15
     - ``core_clk``, north
     - 920
     - 924
     - ``scan_in``
   * - 16
     - ``lnk_clk``, ungated
     - 433
     - 449
     - ``~scan_in``
   * - 17
     - ``lnk_clk``, ungated
     - 432
     - 452
     - ``scan_in``
   * - 18
     - ``lnk_clk``, ungated
     - 433
     - 441
     - ``~scan_in``
   * - 19
     - ``lnk_clk``, ungated
     - 432
     - 442
     - ``scan_in``

Six chains (8, 9, 12, 15, 17 and 19) return the bits as they were shifted in, and the other
fourteen return them inverted.

SRAM models
-----------

The nine SRAMs (four ``fakeram7_256x256``, four ``fakeram_32x46`` and one ``fakeram7_2048x39``) have
typical timing views only, which serve both corners with their cell delays derated by 10%. Every
figure that rests on them, such as the SRAM clock-pin arrivals above, the macro power (55.1 of the
92.8 mW) and every internal path to or from an SRAM, is an estimate. A trace of the connections in
run A's final netlist, forward through combinational cells up to the first flop, clock gate or SRAM,
found no path from an input port to an SRAM pin and none from an SRAM output to an output port, so
the port arcs of the Liberty models do not pass through an SRAM view. A timing query found the same
on the layout of the second sign-off (commit f989633), but it was not repeated on this layout.

The kit has no layout for these macros. The GDS merge leaves them out, so they are empty cells in
``mru.gds``, and their LEF pins stand in for them in sign-off's LVS and DRC.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff/`` and lists them in
``MANIFEST.txt``. It depends on the final DEF, so make first brings the layout up to date if its
inputs have changed. The parasitics are the SS and FF files of the fast grade's sign-off run in
``HANDOFF_SIGNOFF_FAST`` (default ``build/signoff/mru_fast``), or else of the mission grade's run in
``HANDOFF_SIGNOFF`` (default ``build/signoff/mru``), when they are newer than the final DEF, and
otherwise they are extracted from the final database with the platform's rules. The platform has one
set of rules, so the slow and the fast SPEF are the same file either way.

The layout is the flow's own (``build/flow``) unless another is named. ``HANDOFF_LAYOUT`` names a
folder that holds ``6_final.def``, ``6_final.gds`` and, if it has them, ``6_final.odb`` and the
final netlist (``6_final.v`` there or under ``results/asap7/mru/base/``), and each file can also be
named alone:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - if the file is missing
   * - ``HANDOFF_LAYOUT_DEF``
     - ``$(HANDOFF_LAYOUT)/6_final.def``
     - make stops
   * - ``HANDOFF_LAYOUT_GDS``
     - ``$(HANDOFF_LAYOUT)/6_final.gds``
     - make stops
   * - ``HANDOFF_LAYOUT_ODB``
     - ``$(HANDOFF_LAYOUT)/6_final.odb``
     - written from the DEF by the layout tool (``read_def``, ``write_db``)
   * - ``HANDOFF_LAYOUT_NETLIST``
     - ``6_final.v`` as above
     - written from the database without taps, fillers and decaps, as the flow writes it

For example, the views of an ECO database and its sign-off run are written by

.. code-block:: sh

   make handoff HANDOFF_LAYOUT=build/eco/flow HANDOFF_SIGNOFF=build/eco/signoff/mru \
       HANDOFF_SIGNOFF_FAST=build/eco/signoff/mru_fast HANDOFF_BASELINE=$REL13_VIEWS

where ``REL13_VIEWS`` holds a copy of release 1.3's views. The sign-off run must be the one that
judged that layout's DEF (see Manifest). Run M wrote release 1.3's views from its DEF alone, with
the database and the netlist made here. Every view came out byte for byte the same as in run I,
apart from four. The database differs as a file. The netlist holds the same lines in another order
and without the layout tool's header line. The LEF lists the supply pins first, with the same pins,
shapes and obstructions (no difference by ``scripts/handoff_diff.py``). The first line of the
pass-through report names the database that it read.

Each timing model is written in a session of its own with one corner loaded. With both corners
loaded the fast model would take the slow clock-to-output delays and hide hold at the top. The
models are written from each mode's SDC without its ``set_driving_cell`` line, because the driver's
delay would otherwise be added to every arc from an input. The library is named after its file
(``mru_func_slow``, ``mru_fast_func_slow`` and so on), and the cell is ``mru`` in all eight.

.. list-table:: Hand-off views (runs G and I) and their checks (runs H and J)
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
     - read by the layout tool, block ``mru`` with the DEF's die, 177,033 instances and 70,404 nets:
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
   * - ``mru_fast_func.sdc``, ``mru_fast_shift.sdc`` and both resolved files
     - the same at the fast grade (release 2.0)
     - as the mission grade's
     - func, shift
     - as the mission grade's, and against them: only comments and the ``core_clk`` period differ
       (run O)
   * - ``mru_func_resolved.sdc``, ``mru_shift_resolved.sdc``
     - the same constraints as the timer holds them, reference pins resolved
     - ``scripts/handoff_views.tcl``, slow corner
     - func, shift
     - as above: pass
   * - ``mru_slow.spef``, ``mru_fast.spef``
     - parasitics
     - sign-off run E
     - slow, fast
     - no warning, every driver with a load annotated: pass (132 drivers without a load have none)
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
   * - ``mru_fast_func_*.lib``, ``mru_fast_shift_*.lib``
     - the same at the fast grade (release 2.0)
     - ``scripts/handoff_views.tcl``, from the fast grade's SDC
     - func, shift at SS, FF
     - in a top of their own with the fast grade's clocks: pass (run O)
   * - ``passthrough_timing.txt``, ``clock_tree.txt``
     - the pass-through and clock figures of this note
     - ``scripts/passthrough_timing.tcl``, ``scripts/clock_report.tcl``, with the fast grade's
       functional SDC
     - slow, fast
     - not checked
   * - ``scan_chains.txt``
     - every scan chain flop by flop, with clock, region, place and inversion
     - ``scripts/handoff_scan_chains.tcl``, traced in ``mru.odb``
     - shift
     - traced again in ``mru.def`` by OpenROAD, the same list: pass (run J)
   * - ``model_vs_flat.txt``
     - each model's arcs against flat timing of the layout, arc by arc
     - ``scripts/handoff_model_flat.py``
     - func, shift at SS, FF, at both grades since release 2.0
     - each model timed again and held to the flat figures of the file: pass (runs J and O)
   * - ``baseline_diff.txt``
     - LEF and SDC differences against a baseline hand-off, each with its kind, written only with
       ``HANDOFF_BASELINE``
     - ``scripts/handoff_diff.py``
     -
     - compared again with ``HANDOFF_BASELINE`` set, failing on an unexplained difference (run O);
       ``make handoff-check-baseline`` fails on any difference

The LEF and Liberty check (``scripts/handoff_check.tcl``) reads the platform's technology and cell
LEF, ``mru.lef``, the cell models of one corner and one ``mru`` model into a fresh OpenROAD session.
It writes a top with ``mru`` as a macro on ports of the same names, links it, and creates the
clocks of the set's SDC (``core_clk`` at the grade's period and ``lnk_clk`` 800 ps as unrelated
clocks, or ``scan_clk`` 10 ns), propagated as after the top's own tree. A period given by the
grade's variable is read from the file, and a clock whose period cannot be read fails the check. Every output carries 4 fF. It fails if a pin is missing from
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
     - -107.0 / 208.2
     - -104.9 / 162.5
   * - plane receive data
     - func
     - 14.0 / 230.1
     - -30.9 / 173.0
   * - ``pt_in``
     - func
     - -40.8 / 160.7
     - -62.1 / 126.4
   * - ``scan_in``
     - shift
     - 10.0 / 265.7
     - -42.8 / 183.8

.. list-table:: Clock-to-output at 4 fF (run H, ps)
   :header-rows: 1

   * - ports
     - mode
     - slow max / min
     - fast max / min
   * - ``egr_data``
     - func
     - 644.5 / 394.0
     - 364.0 / 241.3
   * - plane transmit data
     - func
     - 607.8 / 387.6
     - 361.8 / 243.8
   * - ``pt_out``
     - func
     - 398.6 / 307.0
     - 235.5 / 189.2
   * - ``scan_out``
     - shift
     - 742.3 / 372.4
     - 431.5 / 229.9

Each row is the worst over the bus and the four planes. A negative setup time means that the data may
arrive after the clock edge at the pin, because the block's own clock tree delays the capturing
register. Against release 1.2 the hold side moved most. At the slow corner the four inputs above
need 16.4 to 34.5 ps more hold than before (``ing_data`` 173.7 ps, plane receive data 213.7 ps,
``pt_in`` 133.1 ps and ``scan_in`` 245.6 ps in release 1.2), and the minimum clock-to-output delays
of the four outputs fell by 11.7 to 27.7 ps. A top that met hold against release 1.2's models must
therefore be timed again. On the setup side ``ing_data`` needs 41.6 ps less than before and
``scan_out`` leaves up to 23.2 ps later. Against its 470 ps budget the worst transmit data output
still keeps 145.4 ps of setup slack at the slow corner (``u_tx0.tx_data[126]`` to
``pl0_tx_data[126]``, run B).

The models hold the block's clock tree in their arcs. A setup or hold arc is the data path from the
pin less the clock's insertion at the capturing register, plus that register's own check, and a
clock-to-output arc runs from the clock pin through the tree. None of them carries the clock
uncertainty, which the top adds itself. The setup and hold arcs carry the block's 5% derate, but the
clock-to-output arcs carry none, so the top must derate cell delays by 5% early and late, as the
block's SDC does, and the check does the same. A top that still has ideal clocks sees the arcs
without the block's clock tree.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``model_vs_flat.txt`` compares every arc of the models, four at each grade since release 2.0, with
the same figure from flat timing of the layout (``scripts/handoff_port_timing.tcl`` and ``scripts/handoff_model_flat.py``). The flat
side reads ``mru.v``, the corner's SPEF and the mode's SDC without ``set_driving_cell``, as the
models were written, and also without the port delays and the clock uncertainty. It then puts an
input delay of 0 on every input and an output delay of 0 on every output against each clock in
turn, with the clocks kept apart, and reads each port's slacks for rising and falling data:

* an input's setup is the period less its setup slack, and its hold is its hold slack negated
* an output's clock-to-output delay is the period less its setup slack at max, and its hold slack
  at min

The model side puts one model as a macro into a top of its own, with the same clocks propagated
from the top's ports, the block's derates and 4 fF on every output, and reads the same figures.
Inputs and clocks have no driver on either side, so every slew at a port is 0, which is where the
models' setup and hold tables start. One more pass against a virtual clock finds any path from port
to port, for combinational arcs, of which these models have none. The ports that the SDC holds by
case analysis (``test_mode``, ``scan_en``) are left out on both sides, since OpenROAD still times
the checks at their loads.

Every arc of a model, by pin, clock, kind and transition, must have a flat figure, and every flat
figure an arc, and no difference may exceed 2 ps. The tables are rounded to 0.01 ps and read at the
SDC's slews and load, and only the clock-to-output tables are interpolated (at 4 fF, between their
load points), so against the timer that wrote them the models should agree to a fraction of a
picosecond. The 2 ps bound is a fifth of the 10 ps hold uncertainty that the top adds, so a model
error within it leaves most of that margin. The flat side runs twice, in the layout tool, which
wrote the models and is held to the bound, and in OpenROAD, which sign-off times the layout with.
Against OpenROAD the file gives how far the model is optimistic (a setup, hold or maximum delay
below flat, or a minimum delay above) and pessimistic. An optimistic arc may also be 2 ps off at
most, and a pessimistic one is listed but does not fail.

.. list-table:: Models against flat timing (run I, ps, model less flat)
   :header-rows: 1

   * - mode, corner
     - arcs
     - largest difference
     - mean / mean of magnitudes
     - against OpenROAD: most optimistic, most pessimistic
   * - func, slow
     - 15,460
     - +1.09, ``scan_out[2]`` clock-to-output max, rising
     - -0.02 / 0.09
     - 0.56 (``pl3_tx_data[11]`` max, falling), 14.00 (``egr_ready`` hold, falling)
   * - func, fast
     - 15,460
     - +0.55, ``pl0_tx_data[73]`` clock-to-output max, falling
     - +0.04 / 0.09
     - 0.23 (``ing_valid`` setup, rising), 6.99 (``egr_ready`` hold, falling)
   * - shift, slow
     - 15,460
     - -0.74, ``scan_out[11]`` clock-to-output min, falling
     - -0.05 / 0.11
     - 0.57 (``scan_out[16]`` max, falling), 0.51 (``pt_out[324]`` min, falling)
   * - shift, fast
     - 15,460
     - +0.50, ``pl3_tx_data[245]`` clock-to-output max, falling
     - +0.03 / 0.09
     - 0.19 (``ing_valid`` setup, rising), 0.34 (``pt_out[0]`` max, falling)

Each model has 15,460 arcs: setup and hold of 1,921 inputs and the late and early clock-to-output
delay of 1,944 outputs, each for rising and falling data. Against OpenROAD the functional models are
pessimistic by up to 14.0 ps at ``egr_ready`` and up to 4.9 ps at the receive inputs of the planes,
and within 1.2 ps elsewhere. On the path of the rising ``egr_ready`` hold arc, the AO32 cell
``_062663_`` takes 28.6 ps from its falling B2 input in the layout tool and 34.3 ps in OpenROAD, at
the same slew and load, which makes most of that arc's 6.2 ps. The timers differ there, not the
model, and on that arc the model is the more pessimistic of the two. The falling arc's 14.0 ps was
not traced.

In the shift mode OpenROAD leaves 1,047 inputs and 1,361 outputs untimed, 9,632 arcs of each shift
model, which were therefore compared with the layout tool alone. Among them are all the plane
receive inputs. For example, ``pl0_rx_data[0]`` reaches the data pin of ``u_rx0.entry_cut[0]``,
which OpenROAD leaves unconstrained with ``scan_en`` held at 1, while the layout tool times its
setup and hold checks. A flop ignores its data pin while it shifts, so these arcs of the shift
models are pessimistic. Why OpenROAD drops them, and why the 1,361 outputs go untimed, was not
traced.

The clock pins' clock tree path, minimum pulse width and minimum period arcs are not compared (six
of each over the four models). The layout tool does not say how it measures the clock tree path
arcs, and they match no simple figure of the flat tree. For ``core_clk`` at the slow corner the
functional model gives 244.8 ps and 318.7 ps (rising, slew 0), while a query in the layout tool on
the same layout put the derated clock arrival at the registers between 232.5 ps and 334.7 ps.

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

The scan check traces the chains again, in ``mru.def`` and with OpenROAD, and fails unless the
trace passes and gives ``scan_chains.txt`` line for line after its first. The model check times
each model again in a top of its own, as ``make handoff`` did, and holds it to the flat figures
listed in ``model_vs_flat.txt`` by the same rules, so a model that was changed after the comparison
fails.

``make handoff-check-cases`` runs each check on a bad input from ``tests/cases/``, and each must
fail with the expected line. The first seven were seen to fail when their checks were written, on an
earlier layout, and again on the views of run G. In run K all twelve failed on the views of run I,
each with the line below (3 minutes, 4 threads). The last three came with release 2.0's checks, and
in run Q all fifteen failed on the views of run N, the baseline case with its kind added to the
line.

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
   * - ``handoff_scan_nand.mk``
     - a DEF in which a NAND2, both inputs on the chain's net, drives a flop's scan input
     - ``FAIL scan chains: chain 6 passes scan_case_nand/Y``
   * - ``handoff_scan_fork.mk``
     - a DEF in which a flop's scan input sits on the net of the flop two places before it
     - ``FAIL scan chains: chain 6 forks at net _015803_``
   * - ``handoff_scan_break.mk``
     - a DEF in which one flop's scan input is left open
     - ``FAIL scan chains: chain 6 breaks``, and 601 flops on no chain
   * - ``handoff_model_arc_moved.mk``
     - functional slow model with the setup arc of ``ing_data[3]`` 50 ps later
     - ``FAIL model func slow: largest difference +50.00 ps at ing_data[3] setup fall``
   * - ``handoff_baseline_pin_moved.mk``
     - the hand-off against itself with the ``core_clk`` pin of the LEF 8 nm further north
     - ``FAIL baseline: 2 differences (mru.lef 2)``, the old and the new shape
   * - ``handoff_liberty_period_unset.mk``
     - the fast grade's functional SDC without its ``set core_clk_period`` line, for the LEF and
       Liberty check
     - ``FAIL fast_func slow clocks``, the period of ``core_clk`` not set in the file
   * - ``handoff_grades_uncertainty.mk``
     - the fast grade's functional SDC with 20 ps of setup uncertainty on ``core_clk`` in place of 30
     - ``FAIL grades:`` with ``unexplained 2``, the old and the new line
   * - ``handoff_baseline_unexplained.mk``
     - the hand-off against itself with the first comment of ``mru_func.sdc`` reworded and its
       transition limit at 200 ps
     - ``FAIL baseline: 4 differences (mru_func.sdc 4); by kind: comment 2, unexplained 2``

Baseline comparison
~~~~~~~~~~~~~~~~~~~

``make handoff-diff HANDOFF_BASELINE=FOLDER`` lists every difference of the hand-off's LEF and SDC
files against those of a baseline hand-off, such as release 1.5's views of record
(``scripts/handoff_diff.py``). ``HANDOFF_DIFF_VIEWS`` names another folder to compare in place of
``build/handoff``, and ``HANDOFF_DIFF_OUT`` the list. With ``HANDOFF_BASELINE`` set, ``make
handoff`` also writes the list as ``baseline_diff.txt`` among the views. The comparison covers:

* the LEF's header, and the macro's class, size, origin, symmetry, site and foreign statements
* every pin, supply pins apart, with its direction, use, antenna figures and each of its shapes by
  layer
* the obstructions, shape by shape and layer by layer
* the SDC files of both grades and their resolved files, line by line, with runs of spaces taken as
  one

Each difference is one line with the file, the item (a pin, a supply, an obstruction layer or an
SDC line number), what differs, the baseline's and the hand-off's value, and its kind. The kinds
are listed with their counts at the end of the file:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - kind
     - rule
   * - comment
     - a comment or blank line of an SDC file
   * - period variable
     - an SDC line that equals the baseline's once the file's own variables are put in, and the new
       ``set core_clk_period`` line itself. The value is judged through the line that uses it, so a
       changed period is not of this kind.
   * - reference pin
     - an SDC line that equals the baseline's but for the register named by ``-reference_pin``
   * - new file
     - a fast grade file that the baseline lacks. Its lines are compared with the mission grade's
       file of the same hand-off, where ``grade period`` is allowed as well.
   * - grade period
     - in that comparison only, a line that differs in the ``core_clk`` period alone
   * - unexplained
     - any other difference, every difference of the LEF among them, and a file on one side only
       that is not a new fast grade file

Removed and added lines of one changed block are paired by the first rule that makes them equal,
in the order of the table, and each pair counts once. The list is written whatever it holds, and
the script fails only on a file that it cannot read. ``make handoff-check`` runs the comparison of
the grades every time (``handoff-check-grades``), and the comparison with the baseline when
``HANDOFF_BASELINE`` names one (``handoff-check-explained``), and fails on any unexplained
difference. Without a baseline its last line counts that check as not run. ``make
handoff-check-baseline`` runs the comparison with the baseline and fails on any difference at all,
for views that must not have changed.

In run L, release 1.3's views of run G compared with themselves gave no difference, and so did the
views of run I against those of run G. The LEF, both SDC files and both resolved SDC files of run I
are also byte for byte those of run G.

Manifest
~~~~~~~~

``MANIFEST.txt`` gives the commit, the final database, and the sign-off run of each grade with its
report, verdict and checks, and whether its SS and FF parasitics are the SPEF files handed over. For every view it gives the size, the SHA-256, what wrote it, and whether the sign-off
run judged that same file. The report holds no commit, so the manifest names the commits whose files
equal the report's committed inputs. If the folder holds no report, the manifest says that no
sign-off run covers the views.

``make handoff`` refuses in the cases below and leaves no manifest. It checks them before it writes
any view and again when it writes the manifest, after make has brought the layout up to date.

* The working tree has uncommitted or untracked files, because such views can never be rebuilt or
  traced. ``HANDOFF_ALLOW_DIRTY=1`` writes them anyway, and the manifest lists the changes and says
  that the views are not a release.
* The sign-off report is older than the layout's DEF, so it judged an earlier layout.
* A file among the report's inputs differs from the same file at the commit or in the run's own
  build. That is the folder two above the run's folder (``build/`` for ``build/signoff/mru``) where
  it holds the file, and otherwise the project's ``build/``.
* The DEF that the report judged is not the layout's DEF.
* The report cannot be read, or it is the report of another configuration than the grade's
  (``mru_fast`` for ``HANDOFF_SIGNOFF_FAST``, ``mru`` for ``HANDOFF_SIGNOFF``).

Each refusal was seen once when the manifest was written, on an earlier layout: ``make handoff``
refused a dirty working tree, and ``scripts/handoff_manifest.py check``, run by hand, refused a
database newer than the report, a copy of the report with one input's hash changed and a cut copy.
Run by hand with release 1.3's clock tree DEF (``4_cts.def``) as the layout and run E's report, it
refused the report as one that judged ``build/flow/6_final.def``. With the mission grade's
report of the development layout given for both grades, ``scripts/handoff_manifest.py check``
refused it as ``a report of mru, not of mru_fast`` (run R).
The manifest of run G, written in the clean checkout of 7c4731f after run E, says
``working tree clean`` and names that commit and run E's report (``SIGNOFF PASS mru: 5 n/a, 29
pass``, with the record check among the checks run). It states that the report's 31 committed
inputs are the same at every commit from 808c2ef to 7c4731f. By its list, run E judged
``mru.gds``, ``mru.def`` and both source SDC files as handed over, and the two SPEF files are run
E's own parasitics. The slow and the fast SPEF have the same SHA-256, as the platform's single set
of extraction rules gives.

Run C, earlier, was written with ``HANDOFF_ALLOW_DIRTY=1`` at commit fd61101 while the working tree
held the draft run record of release 1.3 as an untracked file. Its manifest therefore says NOT CLEAN
and that the views are not a release, and it is not of record.

.. list-table:: Hand-off views, run G (4 threads, 1 minute)
   :header-rows: 1

   * - file
     - size (MB)
   * - ``mru.gds``
     - 94.9
   * - ``mru.def``
     - 84.4
   * - ``mru.odb``
     - 157.7
   * - ``mru.v``
     - 8.2
   * - ``mru_slow.spef``, ``mru_fast.spef``
     - 117.3 each
   * - ``mru_func_resolved.sdc``, ``mru_shift_resolved.sdc``
     - 1.8 each
   * - ``mru.lef``
     - 0.6
   * - each of the four models
     - 9.9 to 10.1

Not run: models of the typical corner, any check of ``passthrough_timing.txt`` and
``clock_tree.txt`` beyond their own PASS lines, a comparison of run G's LEF and SDC files with run
C's or release 1.2's (run C's views were not kept), and a comparison of the clock pins' clock tree
path, pulse width and period arcs with the flat layout. Capture mode has no model.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - run
     - what was run
     - commit
   * - A
     - ``make final``, synthesis through routing, the hold trim, fill and GDS
     - 48d7c1f
   * - B
     - ``signoff run signoff/mru.toml --record`` on layout A, both modes, extracted parasitics at SS,
       TT and FF: ``SIGNOFF PASS mru: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record``
     - sign-off inputs of 48d7c1f, with the release 1.3 goals of 09aad53
   * - C
     - hand-off views of layout A, written by ``make handoff HANDOFF_ALLOW_DIRTY=1`` with run B's SS
       and FF parasitics, ``passthrough_timing.txt`` and ``clock_tree.txt`` among them. Its manifest
       says NOT CLEAN and is not of record.
     - fd61101 with an untracked file, layout of 48d7c1f
   * - D
     - ``make handoff-check`` on the views of run C: 5 passed, 0 failed
     - checks of fd61101
   * - E
     - ``make signoff`` in a clean checkout, 49 minutes: the flow from RTL to GDS (final DEF and
       netlist byte for byte those of layout A), then the sign-off command, ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and the
       project's own checks on the same layout: ``7 passed, 0 failed``
     - 7c4731f
   * - F
     - ``signoff run signoff/mru.toml --release`` on run E's build, in an output folder of its own:
       ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 7c4731f
   * - G
     - ``make handoff`` in run E's checkout after it, with run E's SS and FF parasitics; its
       manifest says ``working tree clean`` and names run E's report
     - 7c4731f
   * - H
     - ``make handoff-check`` on the views of run G: 5 passed, 0 failed; ``make
       handoff-check-cases``: each of the seven bad inputs failed with its line
     - 7c4731f
   * - I
     - ``make handoff HANDOFF_LAYOUT=... HANDOFF_SIGNOFF=... HANDOFF_BASELINE=...`` on run E's
       layout, sign-off report and parasitics, with run G's views as the baseline, 6.5 minutes on 4
       threads; its manifest says ``working tree clean``, names run E's report and lists
       ``scan_chains.txt``, ``model_vs_flat.txt`` (every arc within 2 ps) and ``baseline_diff.txt``
       (no difference)
     - e4af645
   * - J
     - ``make handoff-check`` on the views of run I: 7 passed, 0 failed
     - e4af645
   * - K
     - ``make handoff-check-cases`` on the views of run I: each of the twelve bad inputs failed with
       its line
     - e4af645
   * - L
     - ``make handoff-diff`` of run G's views against themselves and of run I's against run G's,
       then ``make handoff-check-baseline`` of run I's against run G's: no difference in any
     - e4af645
   * - M
     - ``make handoff`` as run I but from run E's DEF alone (``HANDOFF_LAYOUT_ODB`` and
       ``HANDOFF_LAYOUT_NETLIST`` empty), into a folder of its own, 6 minutes
     - e4af645
   * - N
     - ``make handoff HANDOFF_LAYOUT=... HANDOFF_SIGNOFF=... HANDOFF_SIGNOFF_FAST=...
       HANDOFF_BASELINE=...`` on a development layout of release 2.0 (final DEF c2f3105c6c049685),
       with a sign-off run of the slack check at the fast grade and of the power check at the
       mission grade, and release 1.5's views of record as the baseline, 12 minutes on 4 threads.
       Its manifest says ``working tree clean`` and ``SIGNOFF PARTIAL`` for both runs, and
       ``baseline_diff.txt`` holds 15,490 differences, none unexplained.
     - 4c0da90
   * - O
     - ``make handoff-check HANDOFF_BASELINE=...`` on the views of run N: ``9 passed, 0 failed``
       (9 minutes)
     - 4c0da90
   * - P
     - ``make handoff-check`` on the views of run N without a baseline: ``8 passed, 0 failed, 1 not
       run``
     - 4c0da90
   * - Q
     - ``make handoff-check-cases`` on the views of run N: each of the fifteen bad inputs failed with
       its line (2 minutes)
     - 4c0da90
   * - R
     - ``scripts/handoff_manifest.py check`` with the mission grade's report of the development
       layout given for both grades: refused
     - 4c0da90
   * - S
     - ``make handoff HANDOFF_SIGNOFF=... HANDOFF_BASELINE=...`` in the clean checkout of the fast
       grade's record run of release 2.1 (layout of 4176668, final DEF MD5 0a2677dd...), with that
       run's parasitics, the mission grade's record run and run T's views as the baseline, 20
       minutes beside another sign-off run; its manifest says ``working tree clean``, names both
       record runs (``SIGNOFF OPEN``, 27 passed, 1 open) and says that their 31 committed inputs are
       the same at every commit from 063e271 to faff0ae
     - faff0ae
   * - T
     - ``make final`` then ``make handoff`` with no sign-off run (parasitics extracted by the
       hand-off itself) in a worktree of release 2.0's commit, for the baseline of run S; its final
       DEF is that of release 2.0's record (MD5 87166aaf...)
     - 1899122
   * - U
     - ``make handoff-check HANDOFF_BASELINE=...`` on the views of run S with run T's as the
       baseline: ``8 passed, 1 failed``, the database check on its count of nets
     - faff0ae
