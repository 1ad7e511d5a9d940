First routed design and sign-off
================================

The design of commit 2f82a38 (100 um channel, SLVT clock buffers, repair margins of 10 ps setup and
15 ps hold) went through the clock tree, global and detailed routing in under two minutes. The
detailed router ended with no violation after its fifth pass, and the flow wrote the GDS. The
sign-off command then ran in full on it and was stopped during its last timing audit, after every
other check had reported.

.. list-table:: Sign-off, extracted parasitics
   :header-rows: 1

   * - check
     - result
   * - placement, grid, macros, routing, drc, lvs, crossings, coverage, bench, size, design, lock
     - pass
   * - slack
     - setup met at every corner (func SS +64.6 ps, FF +243.8 ps; shift SS +6.53 ns); hold
       -0.5 ps at FF on one path, ``u_config.request_address[3]`` to the group table's
       ``addr_in[3]``
   * - electrical
     - ``scan_clk`` reaches the test muxes with no input buffer
   * - structure, equiv, rtl
     - ``scan_out[0]``'s port net had a second driver in the written netlist, and
       ``u_reorder1.u_table.u_ram/wd_in[40]`` differed from the RTL
   * - gatesim, power, ir
     - the final netlist failed every run in its first cycle on the bench's check that
       ``scan_out`` is low in functional runs
   * - mutants
     - could not start: the RTL as Yosys reads it failed the workload run in Verilator
   * - clocks, sdc, constrained, exceptions, goals, record
     - not reached

Causes and fixes:

* The tie net that drove ``scan_out[0]`` in the RTL also drove the table bits that are written
  zero, and synthesis named it ``scan_out[0]``. Stitching moved the port to the chain tail but left
  the net with the port's name, so the written netlist joined the two again. The stitch script now
  renames such a net.
* The bench checked ``scan_out`` in functional runs, which no longer holds once the chains are
  stitched. The check was removed and the specification leaves ``scan_out`` unspecified there.
* A variable part-select in the queue-table write became a shift by a negative amount in the
  netlist that Yosys writes, and Verilator cut the amount to four bits, so slots 1 to 3 of every
  table row were written as zero in that netlist only. The first difference was a head-match flag
  at cycle 886 of the workload run. The write now uses constant part-selects.
* ``scan_clk`` gets an input buffer beside its pin before global placement.
* The hold margin of the flow's repair went from 15 to 25 ps for the SRAM input that missed by
  0.5 ps at the fast corner.

The path reports of this run were not kept, and its layout was not rebuilt, so this record gives
only the worst slack. The records from the third sign-off on list the worst paths per clock and
corner.
