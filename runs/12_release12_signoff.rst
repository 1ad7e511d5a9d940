Release 1.2 sign-off: local clock gates, size and power
=======================================================

The layout of record of release 1.2 is built from commit bb16f19 (the local gates with their entry
arrays packed, and the flow of the first tree, run record: local gates). A first full run on the
layout of commit 276e3de stopped the ``rtl`` check with an error: with one clock gate per entry, the
receive ring, the ingress queue and the egress skid wrote their unpacked entry arrays from several
clocks, and the check's reader kept them as a memory (``$mem_v2``) that no Liberty file models.
Declared as packed arrays they read as registers; the netlist is otherwise the same. That run also
showed ``egr_ready`` without a port buffer (placement's repair had removed it), which the clock
tree step now puts back before the tree.

A full run of the sign-off command with ``--record`` on the layout of bb16f19 ended
``SIGNOFF PASS mru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
and renewed ``runs/signoff.csv`` (commit 9aa37c0). The goals of the project's configuration
passed: 45,973 cells after synthesis against at most 52,500, and 94.8 mW against at most 97.1.

Global route of this layout ended with an overflow of 124 tracks (31 in release 1.1), which the
detailed router cleared: no violation is left, and sign-off's ``drc`` passed.

Size and power
--------------

.. list-table:: Before and after, from the sign-off command's figures
   :header-rows: 1

   * - figure
     - release 1.1 (c3f52a9)
     - release 1.2 (bb16f19)
   * - cells after synthesis (``synth_cells``)
     - 62,283
     - 45,973
   * - logic cells in the layout
     - 61,034
     - 45,456
   * - cell area
     - 13,183 um2
     - 12,194 um2
   * - utilization of the core, macros and fill excepted
     - 67.4%
     - 65.1%
   * - wire length
     - 892,402 um
     - 854,353 um
   * - workload power at TT (``power_mw``)
     - 107.9 mW
     - 94.8 mW
   * - workload energy
     - 586.0 nJ
     - 514.9 nJ

The sign-off power check splits its total into clock network, registers, combinational logic and
macros. ``make power-split`` reads the same check's per-instance table (the same activity) and the
final DEF, traces the clock network from the clock ports, and divides further. The macro figure is
the check's own: 24.1 mW from the SRAMs' Liberty plus the 31.0 mW that the specification states
for them.

.. list-table:: Workload power at TT by category (mW)
   :header-rows: 1

   * - category
     - release 1.1
     - release 1.2
     - change
   * - macros
     - 55.09
     - 55.08
     - 0.00
   * - clock network (tree buffers, test muxes, clock gates)
     - 9.30
     - 6.23
     - -3.07
   * - registers
     - 21.74
     - 13.18
     - -8.56
   * - of these, the wide beat registers (11,247 flops)
     - 13.83
     - 5.21
     - -8.62
   * - combinational logic
     - 21.76
     - 20.31
     - -1.45
   * - of these, buffers (hold and repair included)
     - 12.05
     - 11.69
     - -0.36
   * - of these, inverters
     - 6.85
     - 5.94
     - -0.91
   * - of these, other logic
     - 2.86
     - 2.68
     - -0.18
   * - total
     - 107.88
     - 94.79
     - -13.09

Most of the cut is the clock power of the beat registers' flops, which now see an edge only when
they load, and the clock leaf buffers that drive only them (4.59 mW in release 1.1, 1.20 mW now).
The multiplexers and their inverters are gone from the logic, but the 4,882 extra hold buffers
(22,011 against 17,129) take back part of it.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack func, SS / TT / FF
     - +71.5 / +161.1 / +194.9 ps
     - +78.2 / +167.4 / +200.1 ps
   * - hold slack func, FF / SS
     - +18.8 / +55.9 ps
     - +18.3 / +55.1 ps
   * - hold slack shift, FF / SS
     - +20.8 / +55.4 ps
     - +16.6 / +51.4 ps
   * - setup slack shift, SS
     - +6.54 ns
     - +6.52 ns
   * - port registers from the mean clock arrival, func SS, ``core_clk`` / ``lnk_clk``
       (limits 47.05 / 40 ps)
     - 8.8 / 11.7 ps
     - 30.8 / 4.8 ps
   * - ``core_clk`` insertion, slow / fast (clock report, extracted)
     - 311.3 / 208.6 ps
     - 337.8 / 227.2 ps
   * - ``core_clk`` skew, slow / fast
     - 16.9 / 15.8 ps
     - 52.7 / 30.1 ps
   * - regional gate clock pins, slow / fast
     - within 0.5 / 0.6 ps
     - within 0.2 / 0.3 ps
   * - ``lnk_clk`` insertion / skew, slow
     - 248.8 / 17.9 ps
     - 237.8 / 9.6 ps
   * - core flops behind a regional gate
     - 91.5%
     - 91.5% (10,593 of them behind a local gate under one)
   * - hold buffers in the layout
     - 17,129
     - 22,011
   * - static drop VDD
     - 1.27%
     - 1.27%

The release 1.1 figures are those of its sign-off record and clock report. The port register
farthest from the mean ``core_clk`` arrival is now an ingress capture flop on the ungated branch
(285.1 ps against a mean of 315.9 ps), since the flops behind local gates pull the mean later. Worst paths of the
release 1.2 run (``scripts/worst_paths.py``):

.. code-block:: text

   func SS setup, core_clk
        +78.2 ps  pl2_rx_valid -> u_rx2.write_pointer[1]$_DFFE_PP_; 470 ps outside
   func FF hold, core_clk
        +18.3 ps  u_reorder2.slot_seq[0]$_DFFE_PP_ -> u_reorder2.u_table.u_ram
   shift FF hold, scan_clk
        +16.6 ps  scan_in[0] -> u_rx2.entry_data[229]$_DFF_P_; 0 ps outside

The clock report with the run's extracted parasitics (``make clock-report`` on the final database):

.. code-block:: text

   core_clk tap      clock_tap23155/Y                     BUFx12f_ASAP7_75t_SL      140.4     94.6
   core_clk local gates: 41, 38 under a regional gate, 3 on the ungated branch
   core_clk local gate   10742     296.1  317.5  337.8      198.5  210.6  227.2
   core_clk other         3410     285.0  310.5  324.6      197.1  208.7  219.4
   PASS core_clk insertion slow: 337.8 ps, limit 350
   PASS core_clk skew slow: 52.7 ps, limit 80
   PASS core_clk gate spread slow: 0.2 ps, limit 20
   PASS core_clk gated share: 12951 of 14152 flops behind a regional gate, 91.5%, limit 75%
   PASS core_clk local gate enables: the ENA cones of 41 local gates reach only flops and constants

The tap and the regional gates come 13 ps later than in release 1.1 (140.4 against 127.1 ps at
the tap, slow), and the group table's clock pin, fed like the nearest leaf of the release branch
(171 um away, since the flops around it are now behind local gates), arrives at 349.5 ps. The clock
report counts flops for insertion, as in release 1.1 (then 338.1 ps at that pin). Neither was
looked into further.

Mutants
-------

The draw moved with the RTL. 26 of 30 caught (bar 26), 19 of 20 in control logic (bar 14); one
mutant was set aside by the command's rule. The survivors and what was done about them:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - 11
     - the spray regional gate's enable stuck at 1
     - proved equivalent (``make proofs``, ``survivor-11``)
   * - 13
     - reorder memory 3's chip enable stuck at 1
     - undecided, as in release 1.1
   * - 20
     - a term of transmit port 2's room (release 1.1's survivor 7)
     - proved equivalent (``survivor-20``)
   * - 29
     - a write address bit of reorder unit 3's head pointer table
     - undecided, as in release 1.1
   * - 109 (control)
     - a return count left out of the release gate's enable
     - caught by a testbench patch (``tests/cases/tb_idle_stale_returns.patch``) on a copy; the
       locked testbench passes it

With the patch applied on a copy, all twelve runs pass on the RTL in Verilator and in the
four-state simulator. On the command's mutant build with the patched testbench, mutant 109 fails
the ``stale`` run (``run does not drain within 200 cycles: 0 cells and 1 window returns open``)
and the other runs pass.

Not done: the worst setup path at the slow corner still ends in a hold buffer (run record, local
gates).
