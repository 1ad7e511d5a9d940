Mutant survivors of the fast grade
==================================

The sign-off command's mutant check at the fast grade (``signoff run signoff/mru_fast.toml --only
lock,design,bench,coverage,mutants`` on commit fe5ef50) caught 26 of 30, with survivors 11, 13, 20
and 29. Release 1.3's draw had 27 of 30 with survivors 11, 20 and 29. Survivor 13 was set aside by
the command's own rule then, and now it is not; why was not looked into. Neither the RTL nor the
testbench changed here, and the mutant check was not run again.

Each survivor was taken to the sequential miter proofs of ``tests/formal`` (README there). The
plane disable register of release 2.0 changed the sprayer's ports, so ``make scopes`` wrote the
``spray`` scope again, with ``plane_disable`` as one more free input. The other scopes came out
unchanged, and every change that an entry names still matched one cell of the current RTL.

Survivor 13
-----------

The change holds reorder memory 3's chip enable high, so the memory reads at every edge of the
south clock and its read register holds another word in idle cycles. That register reaches only
two units. The release unit adds the gap bits to a window return when ``fetch_valid`` and
``fetch_plane[3]`` are set, one cycle after the pick. The egress unit uses the word as beat 0 in
that same cycle (group table address, ``entry_data0``) and as beat 1 one cycle later, when
``beat1_due`` and ``beat1_plane[3]`` are set (``entry_data1``). Both cycles follow an edge at which
the original reads too, at the same address: the pick raises ``read_start``, and ``reading`` holds
the enable for the beat 1 read. A head that can be picked has a queued cell, so the south gate is
open at both edges. Writes are the same in both designs, because the write enable only rises
together with the chip enable. No pin sequence can therefore show the change, and no test was
written for it. The one counterexample found before (release 1.2, proofs record) raised
``scan_en``, which the interface specification keeps low in functional and capture mode. With it
high the flops shift their chains, which the RTL does not hold, so the proofs hold it low.

The proof in the ``south3`` scope (clocks, resets, reorder unit 3, release, egress) stopped at its
time limit again, both with a read register in each copy and with a new stale-read model, in which
the changed copy sees any word while its last read differs from the original's. That scope leaves
receive port 3 out, so its write commit is a free input and a queue count can pass 4 and wrap to
0 with its head flag still set. By reasoning, not by a search, that lets the release unit start a
read while the south gate is closed, after which an idle edge gives beat 1 from read registers
that differ. The new ``south3rx`` scope adds receive port 3, which commits only to a queue that
is not full and frees no release slot while another is in its second cycle. There the stale-read
model is proved by PDR:

.. code-block:: text

   PROVEN survivor-13-rx: miter output never rises; inductive invariant of 6832 clauses (398 s;
   expected PROVEN; scope south3rx; change rtl/mru_ram_256x256.sv:11: u_reorder3.u_mem.chip_enable
   stuck at 1 at pin ce_in of u_reorder3.u_mem.u_ram)

The stale flag has its own check in both scopes. It is a change outside the draw that leaves
``reading`` out of the memory's chip enable, so the original reads beat 1 alone. Both checks end
in a counterexample at ``u_egress.entry_data1``. On a copy of the RTL with the same change, built
in Verilator as ``make bench`` builds it, the ``latency`` and ``workload`` runs fail at 0.800 ns
(``ERROR cycle 117: egress flow 0 sequence 0 beat 1 differs``, ``BENCH FAIL: 21 errors in
latency``).

Survivor 29
-----------

The change leaves flow 6's head pointer in reorder unit 3 as it was at a core reset, so its later
cells use other rows of the memory and other slots of the flow's table row. Reads and writes both count from the same
pointer, so by reasoning nothing at the pins changes, but the two designs differ in state and only
the two-copy miter fits. Its bounded search found no difference within 5 steps, which is fewer
than the shortest sequence that could show it. It stays undecided.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 38 14 40

   * - survivor
     - change
     - outcome
     - evidence
   * - 11
     - ``rtl/mru_clocks.sv:45``: ``u_clocks.enable_spray`` stuck at 1
     - equivalent
     - ``survivor-11`` PROVEN, invariant of 33 clauses (286 s)
   * - 13
     - ``rtl/mru_ram_256x256.sv:11``: reorder memory 3's chip enable stuck at 1
     - equivalent
     - ``survivor-13-rx`` PROVEN, invariant of 6832 clauses (398 s, and 417 s on the commit);
       ``survivor-13`` and
       ``survivor-13-stale`` in ``south3`` UNDECIDED at 1800 s (frame 8)
   * - 20
     - ``rtl/mru_tx_port.sv:37``: ``u_tx2.beat1_next`` inverted in ``beat1_next &
       waiting_valid``
     - equivalent
     - ``survivor-20`` PROVEN, invariant of 28 clauses (98 s)
   * - 29
     - bit 1 of the constant address of a reset write to ``u_reorder3.head_pointer``
     - undecided
     - ``survivor-29-unit`` bounded, no difference within 5 steps (444 s)

Every proof ran as ``make proof P=NAME``, three at a time on one machine, with the default time
limit of 1800 s. The files were those of commit f76c5f6 in every part that an entry uses; the
first runs came before the commit, and ``survivor-13-rx``, ``check-stale-rx`` and ``check-stale``
were run again on the commit itself with the same verdicts. The verdict lines, shortened:

.. code-block:: text

   PROVEN survivor-20: miter output never rises; inductive invariant of 28 clauses (98 s)
   PROVEN survivor-11: miter output never rises; inductive invariant of 33 clauses (286 s)
   COUNTEREXAMPLE check-8: a difference in step 2 (...) u_ingress.cell_select, u_ingress.cell_valid (100 s)
   COUNTEREXAMPLE survivor-13-unit: a difference in step 2 (...) output.out_plane_read_data (116 s)
   COUNTEREXAMPLE check-95: a difference in step 0 (...) u_reorder3.u_mem.u_ram.mem.write0.enable (98 s)
   COUNTEREXAMPLE check-28: a difference in step 8 (...) u_egress.entry_valid, read_pointer, u_release.credits (72 s)
   UNDECIDED survivor-13: PDR stopped at its time limit of 1800 s in frame 8 (1883 s)
   UNDECIDED survivor-13-stale: PDR stopped at its time limit of 1800 s in frame 8 (1886 s)
   COUNTEREXAMPLE check-stale: a difference in step 8 (...) u_egress.entry_data1[0] (96 s)
   PROVEN survivor-13-rx: miter output never rises; inductive invariant of 6832 clauses (398 s)
   COUNTEREXAMPLE check-stale-rx: a difference in step 9 (...) u_egress.entry_data1[1] (72 s)
   UNDECIDED survivor-29-unit: bounded: no difference within 5 steps (BMC, not a proof) (444 s)

Every verdict is the one its entry expects, except the three UNDECIDED ones, which expect PROVEN.

Not done
--------

The mutant check was not run again, and the survivors above are those of the lead's run. The
``north`` scope's entries (``north-gate-open``, ``check-1``, ``check-9``) were not run, since no
survivor of this draw lies there, and ``make proofs`` was not run as a whole. Outside the
entries, PDR after signal correspondence on the ``south3`` stale-read model stopped by hand after
about 570 s (frame 8), PDR on the flag's property alone was stopped after about a minute, and
a search of up to 20 steps on the same model was stopped after 16 steps without a difference. None
of these decides anything. The path by which the ``south3`` scope might show survivor
13 was reasoned out and not searched for. Survivor 29 has no proof and no test.
