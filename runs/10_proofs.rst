Mutant survivors decided by proof
=================================

Release 1.0 ended on the mutant bar alone: 25 of 30 caught against 26, with survivors 7, 10, 11,
13 and 29. This record covers the third attempt, which decides each survivor by a proof and leaves
the design, the draw and the RTL as they were.

The sign-off command's own proof
--------------------------------

``signoff run signoff/mru.toml --only mutants`` at commit f8d7d43 (patience 3, output folder
``signoff-mut1``) took 187 s and caught 25 of 30. In its ``mutants/proofs/`` folder every
survivor's proof command ran ABC under ``prlimit --cpu=20`` and the set-aside analysis under
``--cpu=24``, and all ten logs were empty: each was stopped at its CPU limit before it printed
anything. The proof model is the whole design: ABC read the command's ``proof.aig`` at 15,873
latches and 159,638 AND nodes, and the same preprocessing that the proof commands start with
(``&lcorr; &scl; &scorr``) took 8.3 s of CPU on that model alone, one copy; a miter holds two.

``signoff help`` says that patience multiplies every tool's time-out, so one run was made at
patience 30 (output folder ``signoff-mut30``, 200 s, nothing else changed). The proofs got the same
limits, 20 s and 24 s, so patience does not reach them. How each ended:

==========  ===============================================================================
survivor    proof at patience 30 (set-aside analysis: every one stopped at 24 s, empty log)
==========  ===============================================================================
7           no output failed in 4 frames, then the local conflict limit (500)
10          output asserted in frame 0: the gate's enable pin is cut out and compared
11          stopped at the CPU limit, empty log
13          output asserted in frame 0: the memory's chip-enable pin is cut out and compared
29          no output failed in 4 frames, then the local conflict limit (500)
==========  ===============================================================================

Nothing was decided, so the value was not kept: ``signoff/mru.toml`` keeps patience 3. The
mutant check took 200 s at patience 30 against 187 s at patience 3; a full run was not made at
patience 30, so its cost on the other checks was not measured.

The project's proofs
--------------------

``make proofs`` (``tests/formal``, README there) builds a miter of a scope of units and its copy with
one survivor's change, and proves with ABC that nothing leaving the scope tells them apart. The
team's equivalence checker was tried first on survivor 10 and gave no answer within 600 s
(``tools/README.rst``), so the proofs run on Yosys and ABC. No input of any scope is held or ruled;
the model steps once per edge of the core clock root with the kit clock gates as enables, from a
start of zeros (the ``north`` and ``south3`` scopes start with the reset fan-out high, interface
specification, "Resets").

One ``make proofs`` run (``PROOF_JOBS=4``) in a clean checkout of commit 7bd1f08, on the same
machine while a full sign-off ran beside it, gave the results below and ended ``proofs: 7 as
expected, 2 not`` after 37 minutes, the two being the undecided survivors; the times are wall time per
proof, model building included. Earlier runs of the same proofs took from 37 s (survivor 10) to a
few minutes, so the times show the load as much as the proofs.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - proof
     - scope
     - method, engine
     - verdict (time)
   * - ``survivor-7``
     - spray
     - state-sharing, PDR
     - PROVEN, inductive invariant of 120 clauses (149 s)
   * - ``survivor-10``
     - spray
     - state-sharing, PDR
     - PROVEN, inductive invariant of 52 clauses (388 s)
   * - ``mutant-11``
     - north
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 2: ``u_rx1.count_orphan`` takes another value (173 s)
   * - ``survivor-13-unit``
     - reorder3
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 2: the reorder unit's read data differs in a cycle with no read
       (158 s)
   * - ``survivor-13``
     - south3
     - state-sharing, PDR
     - UNDECIDED: PDR stopped at its time limit of 1800 s in frame 9 (1892 s)
   * - ``survivor-29-unit``
     - reorder3
     - two-copy, BMC to 5 steps
     - UNDECIDED: bounded, no difference within 5 steps, not a proof (588 s)
   * - ``check-28``
     - spray
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 0: ``u_ingress.cell_valid`` and ``cell_select`` (152 s)
   * - ``check-1``
     - north
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 3: ``u_rx1.entry_beat1`` (143 s)
   * - ``check-96``
     - reorder3
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 0: the reorder memory's write enable (130 s)

The scopes: ``spray`` holds the clock unit, the reset fan-out, ingress, the sprayer and the four
transmit ports (every unit behind the spray gate); ``north`` the clock unit, the reset fan-out,
receive ports 0 and 1, reorder units 0 and 1 and the release unit (whose output is the north
gate's enable); ``reorder3`` reorder unit 3 alone; ``south3`` the clock unit, the reset fan-out,
reorder unit 3 and the units that read its memory, release and egress. No input of any scope is
held or ruled, so each scope allows more than the block does. The ``north`` and ``south3`` scopes
start in a core reset (the reset fan-out high in step 0), citing the interface specification's
"Resets"; ``spray`` and ``reorder3`` start from all zeros with no reset at all.

Survivor 7 refuses transmit room on plane 2 when a cell waits and the port sends no beat 0, and
grants it where it should not when a cell waits behind a beat 0. The proof shows that in no state
the design reaches does either change the sprayer's choice, a flip-flop or an output. Survivor 10
clocks the spray region in every cycle; the proof shows that whenever the spray gate is closed
every flip-flop of the region would keep its value anyway. Both are equivalent to the design, and
both are of a kind that the sign-off command replaces once its proof shows that no output changes;
its proof stops at its CPU limit first (above).

Survivor 13 reads reorder memory 3 in every cycle. At the reorder unit alone the read register
then holds another word in idle cycles, which the unit's read-data output shows. With the units
that read that output, the proof has to show that they look at it only in the two cycles after a
read, a relation between 256-bit words in two copies; PDR stopped at its limit both times, with the
memory's model (2400 s, frame 8) and with the memory cut out and a read register in each copy
(1800 s, frame 9, in the run above). ABC's k-induction to 4 and 8 steps was also tried on the second model and left it
undecided, and so did, by hand on the model of the run above, ``dprove`` with its default limits
(162 s), interpolation (``int``, 900 s) and PDR after signal correspondence (``&scorr -F 2``) or
latch correspondence (``&lcorr``), 900 s each. The survivor stays undecided.

Survivor 29 lets a core reset leave flow 6's head pointer of reorder unit 3 as it was, so that its
next cells are stored in other rows. Its copies differ in state, so only the two-copy miter fits,
and with both copies of the memory model the AIGER model has 134,778 latches. Only a bounded
search was run: no difference within 5 steps, in 588 s. The shortest sequence that can show the change (a cell of flow 6
written and released, a core reset, another cell) is longer, so this decides nothing, and the
survivor stays undecided.

The proofs' own checks use mutants of the draw that the testbench catches, one in each scope: 28
(spray), 1 (north) and 96 (reorder3); each ends in a counterexample. Mutant 12 changes the clock
path, which the model abstracts (one step per root edge), so no proof here can show it. Mutant 4
is a write enable of one word slice of the release unit's return counts; the front end used here
elaborates that array with other write ports than the draw describes, so it was not matched, and
mutant 1 stands for the north scope, which holds the release unit.

What was not done: no proof covers the south gate or the release gate, which no survivor changes;
memories and registers without a reset start at zero in both copies, not at any equal value; the
proofs were not run with another seed or solver.


Mutant 11: the counterexample
-----------------------------

The north scope's counterexample is three steps long: after the reset, with every input low, plane
1 presents a beat 1 with no beat 0 and no early-valid. The original's north gate is closed and the
receive port never sees the beat; with the gate held open the port counts an orphan, and
``cnt_orphan`` differs. The specification said only that such a beat "may" pass uncounted. It now
says when a plane pair's clock is stopped and that a stray beat then passes unseen ("Receive and
reorder"), and the ``loss`` run ends with a stray beat on plane 1 and one on plane 2 once
everything has drained, which the model does not count. On a copy of the RTL with the north gate's
enable tied high, outside the repository, the run fails::

    ERROR cycle 4245: cnt_orphan reads 1, expected 0 to 0

``signoff run signoff/mru.toml --only mutants`` on that bench (commit 4e3eb83, output folder
``signoff-mut11``, 184 s) caught 26 of 30 and 19 of 20, and reported the pending row as having
nothing left to cover, so the row was removed.


Release 1.2
-----------

Release 1.2 (commits 80e38ec and bb16f19) put 41 local clock gates into the units, each clocked by
a regional gate's output or by the ungated root, and dropped the load multiplexers behind them.
``make proofs`` then stopped before any proof: the clock-enable rewrite refused a gate clocked by
another gate (``formal_spray: gate u_ingress.g_entry[0].u_load_gate.u_icg is clocked by another
gate``), the scopes lacked the new ``scan_en`` connections, and the entries that name a source
position matched nothing.

The rewrite now follows each chain of gates to the root, and a flip-flop behind a local gate under
a regional gate takes its D when both enables are high. The scopes were generated again. Every
change that an entry names is still in the RTL, at ``mru_tx_port.sv:37`` (was 30),
``mru_ingress.sv:167`` (was 146) and ``mru_rx_port.sv:188`` (was 175), and at the same lines in
``mru_clocks.sv`` and ``mru_reorder.sv``; none was a load multiplexer that the release removed. The
entries now carry the numbers of the draw after bb16f19: ``survivor-7`` became ``survivor-20``,
``survivor-10`` ``survivor-11``, ``check-28`` ``check-8``, ``check-96`` ``check-95``, and
``mutant-11``, which the draw no longer holds, ``north-gate-open``. Two own checks were added:
``check-9`` (mutant 9, a local gate of receive port 0 open in every cycle, caught by the
``fullrate`` run) and ``check-28`` (mutant 28, the egress skid's head, caught by the ``latency``
run), the first in the ``south3`` scope.

A first run with every input free ended ``survivor-13`` in a counterexample in step 7 that raises
``scan_en``: the egress skid's local gates open, and ``entry_data1`` loads the reorder memory's
read data, which the changed copy holds differently. The interface specification ("Test mode and
scan") keeps ``scan_en`` low in functional and capture mode, and with it high the netlist shifts
its chains, which the RTL does not hold, so the proofs now hold ``scan_en`` low. Survivors 11 and 20
were proved in that first run too, with ``scan_en`` free.

One ``make proofs`` run (``PROOF_JOBS=4``, ``PROOF_TIMEOUT=1600`` so that no proof gets more than
30 minutes of CPU) at commit bb16f19 with the files of ``tests/formal`` as they now stand gave the
results below and ended ``proofs: 9 as expected, 2 not`` after 32 minutes, the two being the
undecided survivors 13 and 29. Times are wall time per proof, model building included.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 58

   * - proof (release 1.1)
     - scope
     - method, engine
     - verdict (time)
   * - ``survivor-20`` (``survivor-7``)
     - spray
     - state-sharing, PDR
     - PROVEN, inductive invariant of 46 clauses (121 s)
   * - ``survivor-11`` (``survivor-10``)
     - spray
     - state-sharing, PDR
     - PROVEN, inductive invariant of 33 clauses (287 s)
   * - ``north-gate-open`` (``mutant-11``)
     - north
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 2: ``u_rx0.count_orphan`` (124 s)
   * - ``survivor-13-unit``
     - reorder3
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 2: the reorder unit's read data differs in a cycle with no read
       (120 s)
   * - ``survivor-13``
     - south3
     - state-sharing, PDR
     - UNDECIDED: PDR stopped at its time limit of 1600 s in frame 8 (1673 s)
   * - ``survivor-29-unit``
     - reorder3
     - two-copy, BMC to 5 steps
     - UNDECIDED: bounded, no difference within 5 steps, not a proof (522 s)
   * - ``check-8`` (``check-28``)
     - spray
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 2: ``u_ingress.cell_valid`` and ``cell_select`` (125 s)
   * - ``check-1``
     - north
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 3: ``u_rx1.entry_beat1`` (99 s)
   * - ``check-9`` (new)
     - north
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 0: ``u_rx0.entry_data[2]`` (97 s)
   * - ``check-95`` (``check-96``)
     - reorder3
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 0: the reorder memory's write enable (96 s)
   * - ``check-28`` (new)
     - south3
     - state-sharing, PDR
     - COUNTEREXAMPLE in step 6: ``u_egress.entry_valid``, ``read_pointer`` and the release unit's
       credits (73 s)

Survivors 11 and 20 stay equivalent to the design with the local gates in place. Survivor 13
stays undecided (frame 8 at 1600 s, against frame 9 at 1800 s before), and survivor 29 has only its
bounded search, as before. Survivor 109 (the release unit's ``returns_pending``) has no proof entry;
it is left to the testbench. What was not done: the proofs ran once, with one solver; scan shift is
not modelled, since the RTL holds no scan chains; no proof covers a local gate on the ungated root,
since the configuration unit, which holds all three, is in no scope.
