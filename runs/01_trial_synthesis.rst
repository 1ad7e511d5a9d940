Trial synthesis and the flow count
==================================

The whole RTL was synthesized at the slow corner in LVT and RVT with registers kept as written,
once with ``FLOWS`` = 32 and once with 16, to set the flow count nearest to the planned 48,000
cells.

.. list-table::
   :header-rows: 1

   * - FLOWS
     - cells
     - registers
     - area with macros (um2)
   * - 32
     - 75,497
     - 18,001
     - 25,396
   * - 16
     - 60,949 (62,699 in the flow's own run)
     - 15,873
     - 23,536 (23,668)

``FLOWS`` = 16 comes nearest, so it is the top's default. The design is still about 30% over the
planned size, and the flow count cannot close that. Most of the excess is per register, not per
flow: the only scan-capable flop (``SDFH``, and ``DFFHQN`` before the swap) has an inverted output,
so each register brings an inverter (about 15,000 ``INVx1``), and each register with an enable
brings a multiplexer (about 13,000 ``AO32x1``). The receive buffers (four ports of two cells, 4,096
flops), the transmit buffers (four ports of two cells, 4,096 flops) and the egress skid (1,024
flops) hold most of the registers. Nothing was padded or cut.

The registers are 70% over the plan's estimate of 10,700, so the core scan chains are up to 957
flops long against the planned 700.
