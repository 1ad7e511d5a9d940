Fourth sign-off: stage columns, port buffers and a last slew repair
===================================================================

This layout carries the pass-through stages as columns (run record: pass-through stages), the setup
repair margin of 50 ps, the ``lnk_clk`` pin net without a root buffer, and the extended bench
(run record: mutants). Three problems came up on the way, each in a partial sign-off run of a trial
layout, and each was fixed in the flow before the layout of record was built.

* With the higher setup margin, repair after the clock tree removed the input inverter of
  ``egr_ready`` and hung an OR2 and a NOR2 on the port net, and sign-off's electrical check failed
  on the unbuffered port. The clock tree step now marks every signal port net whose one cell is a
  buffer or an inverter as do-not-touch (3,855 nets), so the port buffers can be resized but not
  removed.
* A first version marked every port net, which also kept the ``scan_in`` nets, whose chains start
  at the port, from their hold buffers. Seven scan paths missed hold by up to 64 ps and ten scan
  inputs met logic unbuffered. Only buffered port nets are kept now.
* Timing repair at global route rebuffers nets after the flow's own design repair, and one such net
  came out at 185 ps against the 150 ps slew limit once extracted. A hook after global route runs
  design repair once more with 20% slew and 10% capacitance margins, which added 18 buffers.

Global route of the layout of record overflowed by 31 tracks (23 in the last trial of the stage
columns), and the detailed router cleared them. The layout of record was built by ``make final`` in
a clean checkout of d0ce047 and judged by a full run of the sign-off command with ``--record``,
whose figures ``runs/signoff.csv`` now holds. The run ended SIGNOFF OPEN: 27 checks passed, six had
nothing to judge, and only the mutant bar (25 of 30 caught, 26 needed) is open under its row in
``signoff/pending``. The own checks ran on the same layout and all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - third sign-off (f28b3e6)
     - fourth sign-off (d0ce047)
   * - setup slack func SS / FF
     - +78.1 / +187.9 ps
     - +71.5 / +194.9 ps
   * - hold slack func FF / shift FF
     - +20.4 / +17.1 ps
     - +18.8 / +20.8 ps
   * - shift setup SS
     - +6.50 ns
     - +6.54 ns
   * - static drop VDD / VSS
     - 1.27% / 1.25%
     - 1.27% / 1.11%
   * - power, workload at TT
     - 110.1 mW
     - 107.9 mW
   * - wire length
     - 924,349 um
     - 892,402 um
   * - core_clk insertion / skew, slow, extracted
     - 305.7 / 18.5 ps
     - 311.3 / 16.9 ps
   * - lnk_clk insertion / skew, slow, extracted
     - 254.9 / 21.9 ps
     - 248.8 / 17.9 ps
   * - pass-through last segment, setup slow
     - 100.6 ps
     - 208.4 ps
   * - SLVT share of cells
     - 2.5%
     - 1.3%
   * - mutants all / control
     - 23 of 30 / 19 of 20
     - 25 of 30 / 19 of 20

At the fast corner the worst setup path is the ``lnk_rst_n`` capture in both layouts. The third
sign-off's record and the README gave +250.6 ps there, which is the worst ``core_clk`` path only;
the rerun of its timing checks (third sign-off's record, Worst paths) shows +187.9 ps over both
clocks.

Worst paths from the run's ``setup.rpt`` and ``hold.rpt`` (``scripts/worst_paths.py``):

.. code-block:: text

   func SS setup, core_clk
        +71.5 ps  pl3_rx_data[1] -> u_rx3.frame_state[1]; 470 ps outside; largest step 60.0 ps at a hold buffer
        +74.5 ps  pl3_rx_data[1] -> u_rx3.entry_cut[2]; 470 ps outside; largest step 60.0 ps at a hold buffer
   func SS setup, lnk_clk
        +93.6 ps  lnk_rst_n -> u_resets.link_reset_pin; 470 ps outside; largest step 40.7 ps at a hold buffer
       +175.1 ps  u_resets.reset_link -> u_passthrough.stage1[545]; largest step 98.5 ps, the flop's clock-to-output
   func FF setup, core_clk
       +248.2 ps  pl2_rx_data[0] -> u_rx2.write_pointer[1]; 470 ps outside
   func FF hold, core_clk
        +18.8 ps  scan_in[13] -> u_rx0.entry_data[1][234]; 0 ps outside; largest step 28.4 ps at a slew buffer
        +19.4 ps  scan_in[14] -> u_rx0.entry_data[3][254]; 0 ps outside
   func FF hold, lnk_clk
        +19.9 ps  scan_in[16] -> u_passthrough.stage1[170]; 0 ps outside; largest step 15.1 ps at a hold buffer
   func SS hold, core_clk
        +55.9 ps  pl3_rx_last -> u_rx3.count_orphan; 0 ps outside; largest step 47.9 ps at OA331x1
   shift SS setup, scan_clk
     +6541.1 ps  egr_ready -> u_release.credits[1]; 3000 ps outside
   shift FF hold, scan_clk
        +20.8 ps  u_reorder0.slot_seq[5] -> u_reorder0.u_table.u_ram; SRAM write data, typical view only

Setup at the slow corner is still limited by the plane receive pins. The largest step on the worst
path is now a 60 ps hold buffer between the pin and the framing decode, which the fast corner's hold
repair put there. The next step would be to let hold repair buffer these pins after their fan-out
and not in front of it, so that the setup path passes one buffer less. Hold at the fast corner is
limited by the scan inputs, timed in the functional mode against ``core_clk`` with 0 ps outside, and
the flow's 25 ps margin ended at 18.8 ps after extraction.

Own checks on the same layout (``make vt-mix``, ``check-floorplan``, ``xcheck``, ``scan-shift``, and
``make handoff``'s clock report with the run's parasitics):

.. code-block:: text

   PASS vt mix: SLVT 1.3% of 98487 cells, limit 28%
   PASS pass-through: stage 1 in the port strip to 13.01 um, stage 2 in 2 column(s) at x 183.55-187.60 um following pt_in, stage 3 in 1 column(s) at x 245.16-247.86 um following pt_out, each band in its pins' rows and order
   PASS chains: 20 chains of 432 to 957 flops, 15882 scan flops
   PASS scan chain 0: 921 flops, inverted
   PASS core_clk skew slow: 16.9 ps, limit 80
   PASS core_clk gated share: 12951 of 14152 flops behind a regional gate, 91.5%, limit 75%

Every scan chain shifted through in the four-state simulation, and the reset check found no control
output unknown. The release run rebuilt this layout from a clean checkout of 556d588 with
``make signoff``, and its final DEF is the same file as this run's, byte for byte. Its verdicts are
in the release note.

Not run: the typical corner's own Liberty views, and any sign-off of the SRAMs beyond their typical
views, whose figures stay estimates.
