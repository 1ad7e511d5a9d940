Release 1.1
===========

Release 1.1 is release 1.0's layout, now signed off. It is built from commit c3f52a9; the RTL
(frozen at 61946f5), the constraints, the flow and therefore the layout are those of release 1.0,
and the final DEF of the 1.1 runs is release 1.0's, byte for byte. What changed is the testbench
and the specification, and the mutant bar is now met: 26 of 30 caught against 26 (control logic
20 of 20 against 14).

Sign-off
--------

Both runs were made in one clean checkout of c3f52a9, one after the other, on the same build;
the release run wrote to an output folder of its own so that the hand-off manifest keeps the
report of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``make signoff``
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/mru.toml --release``
     - ``SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

``make signoff`` took 54 minutes and the release run 53. The own checks of ``make signoff`` on the
same layout (scan shift through all 20 chains, the four-state reset check, the clock report, the
Vt mix and the floorplan check) printed ``6 passed, 0 failed``. No figure of record moved, so
``runs/signoff.csv`` was not renewed: the record check passed against it in both runs. Between
the two, ``make handoff`` wrote the views from the clean checkout, and its manifest names commit
c3f52a9 and the report of that ``make signoff`` run; ``make handoff-check`` passed all five checks.
The views and their checks are those of release 1.0 below. CI (``make ci`` in a fresh clone of
7bd1f08, whose sign-off inputs are those of c3f52a9, with an empty HOME) printed ``5 passed, 0
failed`` in 7 minutes 18 seconds.

The commits after c3f52a9 change only the proof scripts of ``tests/formal``, the run records and
the documents; none is an input of the sign-off runs.

The third attempt on the mutant bar
-----------------------------------

Release 1.0 left five survivors (7, 10, 11, 13, 29). This attempt decided them by proof
(``runs/10_proofs.rst``):

* The sign-off command's own proof could not decide them. Its logs show every survivor's proof
  stopped at a CPU limit of 20 s (24 s for the set-aside analysis) on a model of the whole design;
  a run at patience 30 gave the proofs the same limits and decided nothing, so patience stays 3.
* The project's proofs (``make proofs``, ``tests/formal``) build a miter of a few units and a copy
  with the change, and prove with ABC's PDR that nothing leaving the scope tells them apart.
  Survivors 7 and 10 are proved equivalent: no state that the design reaches lets either change
  a flip-flop or an output. Both stay survivors of the command's draw, which cannot decide them
  within its limits.
* Mutant 11's proof ended in a counterexample: with the north gate held open, a stray beat 1 on
  plane 1 while the plane pair is idle is counted as an orphan. The specification now says when a
  plane pair's clock is stopped and that a stray beat then passes unseen, and the ``loss`` run ends
  with such a beat on planes 1 and 2. It catches mutant 11, and mutant 100 of the control draw
  (a reorder queue's flag held set) with it: 26 of 30 and 20 of 20.
* Survivors 13 and 29 stay undecided. For 13, at the reorder unit alone the change shows on the
  unit's read data in a cycle without a read; with the release and egress units that read it, PDR
  stopped at its time limit, with and without the memory's model. For 29 only a bounded search of
  5 steps was run, which decides nothing.

The best figure of the attempt is the bar itself: 26 of 30, from 25.

Known limits
------------

Those of release 1.0 below, except the mutant bar, which is met. Survivors 13 and 29 are neither
caught nor proved.

Release 1.0
===========

Release 1.0 hands the MRU to chip integration as one flat ASAP7 block, ``mru``, built from commit
556d588. It is the layout of the fourth sign-off (commit d0ce047), rebuilt from a clean checkout;
the two commits differ only in the recorded sign-off figures, and the final DEF of the release run
is the same file as that of the fourth sign-off, byte for byte.

The block is not signed off. The mutant bar of the sign-off command is missed by one (25 of 30
caught, 26 needed) and stays listed in ``signoff/pending``. Every other check passes.

Sign-off
--------

Both runs were made in one clean checkout of 556d588, one after the other, on the same build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict, as printed
   * - ``make signoff``
     - ``SIGNOFF OPEN mru (not signed off): 28 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/mru.toml --release``
     - ``SIGNOFF FAIL mru (not signed off): 28 passed; failed: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults``

The release bars allow nothing open, so the mutant bar, which ``make signoff`` carries as an open
item under its row in ``signoff/pending``, fails the release run: 25 of 30 caught against 26. The
release goes on from this routed database with that miss listed. Every other check passed in both
runs, among them slack in both modes at the slow, typical and fast corners, DRC, LVS, static drop
and the record of figures. The project's own checks of ``make signoff`` on the same layout (scan
shift through all 20 chains, the four-state reset check, the clock report, the Vt mix and the
floorplan check) passed. That ``make signoff`` printed ``6 passed, 0 failed`` because it then
counted the sign-off command as passed on its exit code. It now counts only ``SIGNOFF PASS``.

``make handoff`` then wrote the views from a clean working tree, and its manifest names commit
556d588 and the report of the ``make signoff`` run. ``make handoff-check`` passed all five checks
on them. The views other than the GDS, whose records carry a date, are the same files as those that
the integration notes were measured on (runs C and D there).

Hand-off views
--------------

``make handoff`` on the release layout wrote the views below into ``build/handoff/``, and
``MANIFEST.txt`` names the commit and the sign-off run of ``make signoff`` that each comes from.
``make handoff-check`` read each view as its user would. The integration notes describe each view,
its check and the figures that chip integration needs.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``mru.gds``, ``mru.def``, ``mru.odb`` (the routed database)
   * - netlist
     - ``mru.v``
   * - abstract
     - ``mru.lef``
   * - timing models
     - ``mru_func_slow.lib``, ``mru_func_fast.lib``, ``mru_shift_slow.lib``, ``mru_shift_fast.lib``
   * - parasitics
     - ``mru_slow.spef``, ``mru_fast.spef``
   * - constraints
     - ``mru_func.sdc``, ``mru_shift.sdc``, and both as the timer holds them
       (``mru_func_resolved.sdc``, ``mru_shift_resolved.sdc``)
   * - reports
     - ``passthrough_timing.txt``, ``clock_tree.txt``

Known limits
------------

* The mutant bar is missed: 25 of 30 caught against 26. For the five survivors no pin sequence is
  known, which rests on reasoning and simulation, not on a proof (mutants run record).
* The nine SRAMs have typical timing views only. Every figure that involves them, the macro power
  among them (55.1 of 107.9 mW), is an estimate.
* The kit has no layout for the SRAMs, so they are empty cells in ``mru.gds``.
* The timing models carry no derate on their clock-to-output arcs. The top must derate cell delays
  by 5%, as the block's SDC does.
* No typical-corner models and no capture-mode model are delivered.
* The source SDC files call a procedure of the sign-off command. The resolved files do not.
* ``mru.odb`` is written by the layout tool, whose database schema is newer than OpenROAD's.
* The slow and fast SPEF are the same file, because the platform has one set of extraction rules.
