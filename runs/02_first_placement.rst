First placement
===============

The full RTL (``FLOWS`` = 16) was taken through the floorplan, global placement with scan
stitching, and detailed placement, in about a minute from the netlist. The outline came out at the
least height: die 274.32 x 171.45 um (1.6:1), core 272.16 x 169.29 um (627 rows), with the netlist
filling 51.9% of the core and 58.7% once placed with taps, port buffers and repair buffers. 91.5%
of the core flops sit behind a regional gate.

.. list-table:: Slow corner, ideal clocks, no timing repair
   :header-rows: 1

   * - stage
     - clock
     - setup WNS (ps)
     - setup TNS (ps)
     - failing ends
     - hold WNS (ps)
   * - global placement
     - core_clk
     - -191
     - -6,800
     - 160
     - +37
   * - global placement
     - lnk_clk
     - -21
     - -20
     - 2
     - +59
   * - detailed placement
     - core_clk
     - -170
     - -38,700
     - 994
     - +37
   * - detailed placement
     - lnk_clk
     - +19
     - 0
     - 0
     - +58

The misses are in the RTL, not the floorplan:

* 721 paths from ``pl0_rx_valid`` (and fewer on the other planes) end at the load enables of the
  receive buffer, up to -120 ps. The port drives 512 enables directly with 441 ps to spare, and
  the fan-out tree that repair builds makes it worse.
* The same-cycle pick and read, from the receive buffer's fill state through plane availability,
  flow readiness and the round robin to every reorder memory's address, is about 20 levels and
  -170 ps.
* Busy and second-read state to the head-match flags (-86 ps), and ``egr_ready`` to the egress
  register enables (-15 ps).

The fix is in the RTL: enables from flops at the receive pins, and readiness computed a cycle ahead
so that the pick cycle holds only the round robin and the address choice.

Pinning the port registers under their pins was tried during this run and made both clocks worse
(core_clk -269 to -532 ps, lnk_clk -304 to -385 ps), because the port-driven enables then spanned
the die and the port strip filled. It was removed.

The stop checks of the flow at global placement failed once on this run's constraints: one input
(``test_mode``) had no input delay in the flow's constraints. It now gets the shift budget.

Not run: the clock tree, routing, fast-corner timing, equivalence and IR drop.
