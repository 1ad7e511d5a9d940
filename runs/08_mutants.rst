Mutants: tests for the survivors
================================

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic, and
the bench must catch 26 and 14 of them. The third sign-off caught 23 and 19. The draw and the
design were kept. Each survivor was worked through from the interface specification, which gained
rules for capture mode, for what the outputs hold while their valid is low or while a beat waits
for ``egr_ready``, and for the cycle of the plane choice with the transmit room rule. The bench
gained phases in its existing runs for each (testbench README).

Both lists come from ``mutants/mutants.csv`` of ``signoff run signoff/mru.toml --only mutants``,
before on the bench of the third sign-off (unchanged until commit 38a7981) and after on the bench of
38a7981, each in an output folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - mutant
     - change
     - before
     - after
   * - 4
     - ``rtl/mru_release.sv:343``: ``returns[p][f] <= returns_next[p][f]`` stuck at 1 (a window-return
       count that reset does not clear)
     - survived
     - caught by ``core_reset``
   * - 7
     - ``rtl/mru_tx_port.sv:30``: ``u_tx2.beat1_next`` inverted in ``beat1_next & waiting_valid``, in the
       room of transmit port 2
     - survived
     - survived
   * - 10
     - ``rtl/mru_clocks.sv:45``: ``u_clocks.enable_spray`` stuck at 1
     - survived
     - survived
   * - 11
     - ``rtl/mru_clock_gate.sv:9``: the north gate's enable stuck at 1 at pin ENA
     - survived
     - survived
   * - 12
     - ``rtl/mru_clock_mux.sv:18``: ``u_clocks.u_core_mux.select_functional`` stuck at 1
     - survived
     - caught by ``link_reset``
   * - 13
     - ``rtl/mru_ram_256x256.sv:11``: reorder memory 3's chip enable stuck at 1
     - survived
     - survived
   * - 16
     - ``rtl/mru_ram_2048x39.sv:11``: group table address bit 8 inverted
     - set aside
     - set aside
   * - 29
     - bit 1 of a constant address of a reset write to ``u_reorder3.head_pointer``
     - survived
     - survived
   * - 100 (control)
     - ``rtl/mru_reorder.sv:284``: ``any_queued`` stuck at 1 after its set
     - survived
     - survived

All: 23 of 30 before, 25 of 30 after (bar 26). Control: 19 of 20 both times (bar 14).

Mutant 12 holds the functional select of the core clock mux high, so the clock root becomes
``core_clk`` OR ``scan_clk`` in test mode. No run had ever set ``test_mode``. The ``link_reset`` run
now switches to capture mode with all three clocks low, raises ``core_clk`` and ``lnk_clk`` and
holds them high, as the specification allows since both are ignored in test mode, and runs 503
``scan_clk`` cycles of traffic and pass-through data with a link reset inside. Under the mutant the
root sits high and nothing moves::

    ERROR cycle 1201: plane choice: in cycle 1201 the transmit pins show cell 505 on plane 0, the model expects no beat 0

Mutant 4 keeps one (flow, plane) return count through a core reset. It survived because the
one-cycle reset of ``core_reset`` is followed by nothing that runs the release side, and the
8-cycle reset six cycles later drained the kept count with ``plP_win_out_valid`` held low. The run
now sends one cell through every plane between the two resets. The check that no window return
follows a core reset is the bound on each (flow, plane)'s returns, which a reset sets to zero, and
this is the bad input on which it was seen to fail::

    ERROR cycle 2885: plane 3 returns window 1 of flow 3, at most 0 are due

The mutated count is plane 3's for flow 3 (bits 38 to 36 of the flattened array), not flow 12 as
the earlier record said.

Mutant 7 changes the room of transmit port 2 in two cases. Room is refused where it should be given
when a cell waits and neither a beat 0 is on the pins nor a cell is being written, and given where
it should be refused when a cell waits behind a beat 0 on the pins. The second case never occurs,
because a waiting cell starts as soon as the beat 1 ahead of it leaves. The first occurs only in the
cycle ``k`` + 3 after choices on plane 2 in cycles ``k`` and ``k`` + 1. Two choices in a row empty
the two-cell ingress queue, and ``ing_ready`` was low in cycle ``k`` + 1 because the queue was full
in cycle ``k``, so the next cell's beat 1 moves at edge ``k`` + 3 at the earliest and the cell reaches
the head in cycle ``k`` + 4. No cell can therefore use the room that the mutant withholds. The bench
now predicts every cell's plane and beat-0 cycle from the pins and checks them in every run. The
``latency`` run makes the two back-to-back choices on one plane six times, and in a stress trial
outside the bench the mutant made them 562 times without a difference at the pins. This is
reasoning and simulation, not a proof.

Mutants 10, 11 and 13 only add clock edges to a gated region or idle reads to a memory, and 29 moves
a reset write of a head pointer whose queue is empty after reset and whose slots count from it. No
pin sequence is known for any of them, so they stay listed with mutant 7 in ``signoff/pending``, and
the bar stays missed at 25 of 30.

The new output rules (egress beat held until taken, ``egr_last`` and ``egr_resp`` low without
``egr_valid``, ``plP_tx_last`` only with ``plP_tx_valid``, transmit data and window-return flow held
while their valid is low) catch no mutant of this draw. Each was seen to fail once on a copy of the
RTL with a fault switched on by a plusarg, outside the repository.

Not run here: the gate-level simulation of the new capture-mode phase, which the next full sign-off
run covers.
