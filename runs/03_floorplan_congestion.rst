Floorplan and congestion
========================

With the release-side timing fixed, the design met timing at global route (core_clk setup +46 ps
after repair with its margins, hold repaired) but global route overflowed by 22,467 tracks, 21,362
of them on M6. The congestion report put nearly all of it over the second memory column (x 80 to
120 um), over its whole height.

Every fakeram blocks M1 to M4, and two stacked memories fill 168 of the 169.29 um core height, so
each memory column is a wall that horizontal wires can cross only on M6. The 40 um channel of the
plan held under half of the release side at the placement density of 0.6 (the release side is
about 5,965 of 11,686 um2 of placed cells). The placer put receive ports 1 and 3, the reorder
control, the release stage, pass-through stage 1 and the ingress logic east of the second column,
so write data, read data and the port buses all crossed it. The receive pins of planes 1 and 3
stood over the column too and needed an M6 jog each.

The channel was widened to 100 um, taken from the sprayer region, the receive pins were moved over
the channel (planes 0 and 2 on its west half, 1 and 3 on its east half), and pass-through stage 1
and the ingress capture registers were held at their west pins during global placement and freed
after it, so that the long wires east fall on register-to-register paths. Region guides per unit
were tried and failed, because the placer treats each region as a fence and the unnamed logic and
buffers then had nowhere to go.

.. list-table:: Global route, slow corner
   :header-rows: 1

   * - run
     - overflow M2 / M4 / M6 / total
     - after repair
     - core_clk setup WNS (ps)
     - lnk_clk setup WNS (ps)
     - hold WNS (ps)
     - utilisation
   * - 40 um channel
     - 613 / 492 / 21,362 / 22,467
     - 24,093
     - +45.8
     - not run
     - +15.0
     - 59.5%
   * - 100 um channel, receive pins over it
     - 2 / 7 / 18 / 27
     - 11
     - +25.0
     - +35.1
     - +12.7
     - 59.1%
   * - and port registers held at their pins
     - 0 / 5 / 8 / 13
     - 9
     - +56.8
     - +55.9
     - +14.1
     - 59.4%
   * - and the egress register held too
     - 6 / 12 / 46 / 64
     - 41
     - +12.9
     - +34.2
     - +13.9
     - 59.6%

The third row is the configuration kept. Holding the egress register at its pins pulled the skid
into the port strip and cost 44 ps, so it was taken back. On the kept configuration the clock tree
gave core_clk insertion of 278 to 298 ps with 19.7 ps of skew and lnk_clk 237 to 245 ps, from the
flow's own report. Setup margins in the table include the flow's repair margin of 10 ps. IR drop
was not analysed in these runs.
