Second sign-off
===============

The fixes of the first sign-off (the scan tie net, the bench's ``scan_out`` check, the constant
part-selects in the queue-table write, the ``scan_clk`` input buffer and a hold margin of 25 ps)
went into commit f989633, and the flow ran again from synthesis to GDS in under three minutes with
no router violation. The sign-off command then ran in full, with ``--record``, and took 46 minutes,
most of it in the port audit of the timing checks.

26 checks passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions and goals. Two failed.

.. list-table:: Sign-off figures (func, extracted parasitics)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +79.5 ps (``pl0_rx_data[1]`` to ``u_rx0.frame_state[1]``)
   * - setup slack, FF
     - +248.8 ps
   * - hold slack, FF
     - +18.3 ps (``pl2_rx_data[6]`` to a receive buffer entry)
   * - shift setup, SS
     - +6.53 ns
   * - power, workload
     - 108.3 mW at TT, SRAMs at the specification's figures
   * - synthesized cells
     - 62,283
   * - cell area, placed
     - 13,169 um2
   * - wire length
     - 909,068 um

Failures:

* ``ir``: 3.23% on VDD and 3.47% on VSS, against 2%. 450 of 215,474 supply pins were below 2%, all
  at the four queue tables and in the first and last rows of the channel's east end (x 130 to
  150 um). The tables had one M5 strap each, because the SRAM grid's 5.4 um pitch fits once over a
  6.08 um wide macro, and the core grid had M5 every 10.8 um and M7 every 21.6 um. Commit 7fb5020
  gives the tables straps every 1.08 um, the core M5 every 5.4 um and M7 every 10.8 um.
* ``mutants``: 21 of 30 over all modules (bar 26) and 17 of 20 in control logic (bar 14). The
  bench then got three more checks (commit f28b3e6), and the mutant check alone, in a copy of the
  project, caught 23 of 30 and 19 of 20. Four survivors change no output in functional mode, and
  three are open (see ``signoff/pending``).

The project's own checks ran on the same layout: scan shift 20 of 20 chains, four-state reset check
17 of 17, clock report (core_clk insertion 295 ps slow, skew 26.6 ps, gate spread 0.1 ps, gated
share 91.5%, lnk_clk 257.5 ps), Vt mix (SLVT 3.5%), floorplan check.

The path reports of this run were not kept, and its layout was not rebuilt, so this record gives
only the worst slack. The records from the third sign-off on list the worst paths per clock and
corner.
