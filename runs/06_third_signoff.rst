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
