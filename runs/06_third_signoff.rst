Third sign-off: supply grid
===========================

The second run missed the static drop target (3.23% VDD, 3.47% VSS) at the queue tables and in the
dense rows at the channel's east end. Commit 7fb5020 gave the four queue tables their own macro grid
with M5 straps every 1.08 um (the SRAM grid's 5.4 um pitch had left one strap over a 6.08 um wide
table), and the core grid M5 every 5.4 um and M7 every 10.8 um, which doubles the M7 supply pins to
25 a net. The flow ran again from the floorplan to GDS with no router violation and 24 tracks of
global-route overflow, which the detailed router cleared. The full sign-off run was made on commit
f28b3e6, which also carries the extended bench.

.. list-table::
   :header-rows: 1

   * - figure
     - second run (f989633)
     - third run (f28b3e6)
   * - static drop VDD / VSS
     - 3.23% / 3.47%
     - 1.27% / 1.25%
   * - setup slack func SS / FF
     - +79.5 / +248.8 ps
     - +78.1 / +250.6 ps
   * - hold slack func FF / shift FF
     - +18.3 / +17.1 ps
     - +20.4 / +17.1 ps
   * - mutants all / control
     - 21 of 30 / 17 of 20
     - 23 of 30 / 19 of 20
   * - core_clk insertion slow / fast, extracted
     - 313 / 211 ps
     - 306 / 210 ps
   * - core_clk skew slow / fast, extracted
     - 22.9 / 21.5 ps
     - 18.5 / 21.6 ps

The run passed 26 checks (clocks, constrained, sdc and exceptions among them) and measured 110 mW on
the workload at the typical corner. Its verdict was SIGNOFF FAIL only on ``ir``, whose two pending
rows no longer had anything under them, and the mutant check was open under its pending row.

The insertion and skew rows come from the project's clock report with each run's extracted
parasitics. The mutant bar (26 of 30) is still missed and stands in ``signoff/pending``.

After the two static-drop rows were removed, the sign-off command ran once more in full on commit
c7116fb (the same layout) and ended SIGNOFF OPEN: 28 checks passed, record among them, and only the
mutant check stayed open under its pending row.

Worst paths
-----------

The path reports of this run were not kept. The timing checks were run again on the layout rebuilt
from the same scripts at commit 364681d (``signoff run signoff/mru.toml --only timing``, stopped
after slack, corners, electrical and parasitics had passed), and gave the same worst slack in every
mode and corner. The lines below come from its ``setup.rpt`` and ``hold.rpt`` through
``scripts/worst_paths.py``, two paths per clock, with the largest single step inside the block.

.. code-block:: text

   func SS setup, core_clk
        +78.1 ps  pl3_rx_data[1] -> u_rx3.frame_state[1]; 470 ps outside; largest step 49.5 ps at OR3x2
        +83.2 ps  pl3_rx_data[1] -> u_rx3.write_pointer[1]; 470 ps outside; largest step 49.5 ps at OR3x2
   func SS setup, lnk_clk
        +90.1 ps  lnk_rst_n -> u_resets.link_reset_pin; 470 ps outside; largest step 40.9 ps at a hold buffer
       +124.7 ps  u_passthrough.stage3[423] -> pt_out[423]; largest step 90.5 ps, the flop's clock-to-output
   func FF setup, core_clk
       +250.6 ps  pl3_rx_data[1] -> u_rx3.frame_state[1]; 470 ps outside
   func FF hold, core_clk
        +20.4 ps  pl2_rx_data[43] -> u_rx2.entry_data[0][43]; 0 ps outside; largest step 18.0 ps at AO32x1
        +20.7 ps  pl2_rx_data[44] -> u_rx2.entry_data[0][44]; 0 ps outside; largest step 19.0 ps at AO32x1
   func FF hold, lnk_clk
        +23.1 ps  u_passthrough.stage3[262] -> u_passthrough.stage3[107], scan path
        +23.5 ps  u_passthrough.stage1[302] -> u_passthrough.stage1[300], scan path
   func SS hold, core_clk
        +53.8 ps  pl2_rx_last -> u_rx2.count_orphan; 0 ps outside; largest step 44.5 ps at OA331x1
   shift SS setup, scan_clk
     +6503.1 ps  u_tx2.tx_data[226] -> scan_out[1]; largest step 77.3 ps at a slew buffer
   shift FF hold, scan_clk
        +17.1 ps  pl2_rx_data[43] -> u_rx2.entry_data[0][43]; 0 ps outside; largest step 18.0 ps at AO32x1

Setup at the slow corner is limited by the plane receive pins. The planes take 470 of the 941 ps,
and the input buffer, a hold buffer, a rebuffer and the framing decode use the rest. The next step
would be to keep hold buffers off the pins whose setup slack is small, since the hold margin at
these pins is a fast-corner matter. Hold at the fast corner is limited by the same pins with their
minimum delay of 0 ps, where the flow's margin of 25 ps ended at 20.4 ps after extraction. The two
earlier sign-off runs (first and second) did not keep their path reports, so their records give
only the worst slack.
