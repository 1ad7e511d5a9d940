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
