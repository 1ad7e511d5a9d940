Mutant survivors of release 2.0
===============================

Release 2.0 restructured the receive port and the egress, release and configuration units for
0.800 ns. On its netlist the sign-off command's mutant check at the fast grade (``signoff run
signoff/mru_fast.toml --only lock,design,bench,coverage,mutants``) caught 24 of 30 in the whole
draw and 20 of 20 in the control draw, against a bar of 85%. The survivors were 11, 13, 21, 25, 31
and 34. Numbers 11, 13 and 21 are the changes that the release 1.5 record called 11, 13 and 20, and
34 is its survivor 29. Numbers 25 and 31 are new and lie in the restructured receive port. The mutant
check was not run again here, so the figures above are those of the lead's run.

We took each new survivor to the interface specification and the RTL first, to see whether any
pin sequence can show it. Both can, so both got a test rather than a proof. The tests are runs
added to a copy of the held testbench (``tests/mutants/cut_ring.patch`` and
``tests/mutants/cut_slot.patch``), because ``tb/`` is locked. ``make mutant-tests`` applies each
patch to a copy, builds it in Verilator on the RTL and on a copy of ``rtl/`` with the survivor's
change (``tests/cases/mutant_25.patch``, ``tests/cases/mutant_31.patch``), and requires a pass on
the RTL and a ``BENCH FAIL`` on the changed copy at both core_clk periods. The held testbench does
not run these tests, so the sign-off command's mutant check still counts 25 and 31 as survivors.

Survivor 25
-----------

The change keeps bit 0 of ``head_wait`` set in receive port 3 when the ring head is discarded,
so a cut cell discarded from entry 0 leaves its head flag behind. That flag is cleared only when
entry 0 is loaded again. A cut cell normally takes a write slot in the cycle after its beat 0,
before the cut is known, and is then never discarded. It is discarded only when it waits at the
head, which needs release reads on the same plane, because the ring keeps up with back-to-back
cells on its own. The held testbench sends its cut cells while the block is idle, so the discard
never happens there.

If the write pointer then comes back to entry 0 without loading it (a second cut cell on entry 3,
then a drained ring), the read pointer meets the stale flag and discards entry 0 again. The read
pointer then runs one entry ahead of the write pointer. The next cell is written on entries 0 and
1 while the read pointer waits on entry 1, which holds a beat 1, so the port never writes it and
every later cell on plane 3 stays in the ring.

The ``cut_ring`` run does exactly this in sixteen cases, each from a core reset. Four cells of flow
3 take the ring once round and wait in memory 3 behind sequence 0, which then comes on plane 0, so
the release unit reads them back to back. The cut cell, a whole cell of flow 4 and a second cut cell
follow on plane 3, with the cut cell's arrival moved by one cycle per case. One more cell of flow 4
must then leave. On the changed copy, cases 4 to 11 fail before the run stops at its error limit.

.. code-block:: text

   ERROR cycle 843: run does not drain within 400 cycles: 1 cells and 1 window returns open
   ERROR cycle 843: offset 4: the cell after the cut cells on plane 3 never left

Survivor 31
-----------

The change inverts ``at_write[2]`` in ``cut_if_beat1`` of receive port 0. Where a beat 1 arrives
into entry 2, entry 2 keeps a cut flag that the design would clear. That entry holds a beat 1 with
no head flag, and a beat 1 entry's cut flag is never read, so that half of the change is invisible.
In the other half, a cut cell waiting on entry 2 loses its cut flag when the beat 1 of the next
cell arrives elsewhere. It then takes a two-cycle write slot instead of being discarded in one
cycle. Its second cycle finds the next cell's beat 0, so nothing is committed, no counter moves and
no window return changes. What remains at the pins is timing. The cells behind the cut cell, and
the release reads that wait for the slot, come one cycle later.

The ``cut_slot`` run sets this up like ``cut_ring`` on plane 0, with sequence 0 on plane 1. Flow 4's
sequence 0, a cut cell and flow 4's sequence 1 follow back to back on plane 0, swept over the
reads. In cases 6 to 12 the reads hold the first cell long enough, and both cells of flow 4 leave
one cycle later on the changed copy. The run checks those release cycles. They are the design's
own, and the specification fixes latency only without contention (6 cycles, limit 8), so this
catch rests on the RTL's timing and not on a rule of the specification. A future change to slot
timing in the receive port will have to update the run's expected cycles.

.. code-block:: text

   ERROR cycle 536: offset 6: flow 4 leaves 10 and 17 cycles after its beats 0, expected 9 and 16
   ERROR cycle 603: offset 7: flow 4 leaves 11 and 16 cycles after its beats 0, expected 10 and 15

The changed copies
------------------

The sign-off command changes one cell of the elaborated design, in one instance and one loop
index. A source edit of ``mru_rx_port.sv`` would change all four ports and all four entries, so each
changed copy adds a parameter ``MUTATE`` to the receive port and sets it on the one instance
(``u_rx3`` for 25, ``u_rx0`` for 31). The edited term applies only where ``MUTATE`` is set and the
loop index is the mutant's (0 for 25, 2 for 31). The changes were read from the mutated netlist of
the lead's run (the cell's inputs and the select bit), not taken from a copy of it.

Survivors 11, 13, 21 and 34
---------------------------

``survivor-11`` and ``survivor-20`` were proved again on the current RTL. Mutant 21 is the same
cell as the entry ``survivor-20`` (``rtl/mru_tx_port.sv:37``, ``u_tx2.beat1_next`` inverted in
``beat1_next & waiting_valid``), and the entry matched it unchanged. Survivor 13's entry
``survivor-13-rx`` was proved on this RTL in the lead's run (87 s) and was not run here. The reasoning
of the release 1.5 record still holds for 13. Its changed copy reads memory 3 at every edge, but
every cycle that uses the read register follows an edge at which the design reads the same address.
Survivor 34 is the old survivor 29, the reset address of flow 6's head pointer in reorder unit 3.
It was not looked at again and stays undecided after its bounded search of 5 steps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 36 16 40

   * - survivor
     - change
     - outcome
     - evidence
   * - 11
     - ``rtl/mru_clocks.sv:45``: ``u_clocks.enable_spray`` stuck at 1
     - proved equivalent
     - ``survivor-11`` PROVEN, invariant of 33 clauses (153 s)
   * - 13
     - ``rtl/mru_ram_256x256.sv:11``: reorder memory 3's chip enable stuck at 1
     - proved equivalent
     - ``survivor-13-rx`` PROVEN in the lead's run (87 s), not run here
   * - 21
     - ``rtl/mru_tx_port.sv:37``: ``u_tx2.beat1_next`` inverted in ``beat1_next & waiting_valid``
     - proved equivalent
     - ``survivor-20`` PROVEN, invariant of 28 clauses (64 s)
   * - 25
     - ``rtl/mru_rx_port.sv:229``: ``~(at_read[i] & discard)`` stuck at 1 for entry 0 of ``u_rx3``
     - caught by the new test
     - ``cut_ring`` passes on the RTL and fails on the changed copy at 0.941 and 0.800 ns
   * - 31
     - ``rtl/mru_rx_port.sv:246``: ``at_write[2]`` of ``u_rx0`` inverted in ``cut_if_beat1``
     - caught by the new test, by timing only
     - ``cut_slot`` passes on the RTL and fails on the changed copy at 0.941 and 0.800 ns
   * - 34
     - bit 1 of the constant address of a reset write to ``u_reorder3.head_pointer``
     - undecided
     - the release 1.5 record's bounded search, no difference within 5 steps; not run again

Commands
--------

Everything ran on the RTL and testbench of commit 051bb5f with at most three threads. The mutant
tests ran on the files of commit 13e3860, before it was made; the first run still echoed the
Verilator command lines, which the committed target no longer does. The verdict lines, shortened:

.. code-block:: text

   make proof P=survivor-11
   PROVEN survivor-11: miter output never rises; inductive invariant of 33 clauses (153 s; expected
   PROVEN; scope spray; change rtl/mru_clocks.sv:45: u_clocks.enable_spray stuck at 1)

   make proof P=survivor-20
   PROVEN survivor-20: miter output never rises; inductive invariant of 28 clauses (64 s; expected
   PROVEN; scope spray; change rtl/mru_tx_port.sv:37: u_tx2.beat1_next inverted in 'beat1_next &
   waiting_valid')

   make mutant-tests THREADS=3
   cut_ring   clean    0.941 ns  pass   ok
   cut_ring   mutant   0.941 ns  fail   ok
   cut_ring   clean    0.8 ns  pass   ok
   cut_ring   mutant   0.8 ns  fail   ok
   cut_slot   clean    0.941 ns  pass   ok
   cut_slot   mutant   0.941 ns  fail   ok
   cut_slot   clean    0.8 ns  pass   ok
   cut_slot   mutant   0.8 ns  fail   ok
   mutant tests: 0 wrong

The target's own check was seen to fail on a bad pairing. ``cut_ring`` against mutant 31, which it
does not catch, ends with the mutant side marked wrong:

.. code-block:: text

   make mutant-tests MUTANT_PAIRS=cut_ring:31 THREADS=3
   cut_ring   mutant   0.941 ns  pass   WRONG
   cut_ring   mutant   0.8 ns  pass   WRONG
   mutant tests: 2 wrong
   make: *** [tests/mutants/mutants.mk:23: mutant-tests] Error 1

Not done
--------

The sign-off command's mutant check was not run again, and ``make bench`` was not run, since
neither the RTL nor ``tb/`` changed. The new runs were not run in the four-state simulator. The
``cut_slot`` catch holds only as long as the receive port's slot timing stays as it is. Survivors 13
and 34 were not rerun, and 34 has no proof and no test. The ``north`` scope and ``make proofs`` as a
whole were not run.
