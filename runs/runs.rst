Runs
====

One row per run that reached a stage. Timing is at the slow corner in ``func``, from the placement
tool's own report with ideal clocks before the clock tree, so it is an estimate until sign-off.
Commits are those of the RTL and scripts that the run used.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS / TNS (ps)
     - lnk_clk WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, FLOWS = 32
     - before 3b5b730
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 25,396 with macros
     - `trial synthesis <01_trial_synthesis.rst>`_
   * - trial synthesis, FLOWS = 16
     - 3b5b730
     - synthesis
     - -172 (estimate)
     -
     -
     -
     -
     - 23,668 with macros
     - `trial synthesis <01_trial_synthesis.rst>`_
   * - first placement
     - 5ceb090
     - detailed placement
     - -170 / -38,700
     - +19
     - +37
     - not run
     - not run
     - 9,060 cells, 14,831 macros
     - `first placement <02_first_placement.rst>`_
   * - global route, 40 um channel
     - 3d79742
     - global route
     - +45.8 / 0
     -
     - +15.0
     - 22,467
     - not run
     - 12,382 movable
     - `floorplan and congestion <03_floorplan_congestion.rst>`_
   * - global route, 100 um channel
     - 9b9d2c6
     - global route
     - +56.8 / 0
     - +55.9
     - +14.1
     - 13
     - not run
     - 12,317 movable
     - `floorplan and congestion <03_floorplan_congestion.rst>`_
   * - first routed design and sign-off
     - 2f82a38
     - GDS, sign-off
     - +64.6 / 0 (sign-off, SS)
     - met
     - -0.5 (FF)
     - 13 at global route
     - 0 (router), drc pass
     - 12,317 movable
     - `first sign-off <04_first_signoff.rst>`_
   * - second sign-off
     - f989633
     - GDS, sign-off
     - +79.5 / 0 (sign-off, SS)
     - met
     - +18.3 (FF)
     - 13 at global route
     - 0 (router), drc pass
     - 13,169 placed
     - `second sign-off <05_second_signoff.rst>`_
   * - third sign-off, denser grid
     - f28b3e6
     - GDS, sign-off
     - +78.1 / 0 (sign-off, SS)
     - met
     - +17.1 (FF)
     - 24 at global route
     - 0 (router), drc pass
     - 13,247 placed
     - `third sign-off <06_third_signoff.rst>`_
   * - pass-through stages in columns, trials 1 to 5
     - 364681d and later
     - global route
     - +67.0 / 0 (global route, trial 5)
     - +92.8
     - +24.6 (FF)
     - 23 at global route
     - not run
     - not read
     - `pass-through stages <07_passthrough_stages.rst>`_
   * - fourth sign-off, stage columns
     - d0ce047
     - GDS, sign-off
     - +71.5 / 0 (sign-off, SS)
     - +93.6
     - +18.8 (FF)
     - 31 at global route
     - 0 (router), drc pass
     - 13,183
     - `fourth sign-off <09_fourth_signoff.rst>`_
   * - mutant survivors
     - 38a7981
     - sign-off mutants only
     -
     -
     -
     -
     -
     -
     - `mutants <08_mutants.rst>`_
   * - release 1.0: make signoff and the release run
     - 556d588
     - GDS, sign-off
     - +71.5 / 0 (sign-off, SS)
     - +93.6
     - +18.8 (FF)
     - 31 at global route
     - 0 (router), drc pass
     - 13,183
     - `release note <../doc/release.rst>`_
   * - mutant survivors by proof
     - 4e3eb83, 7bd1f08
     - sign-off mutants only, proofs
     -
     -
     -
     -
     -
     -
     - `proofs <10_proofs.rst>`_
   * - release 1.1: make signoff and the release run
     - c3f52a9
     - GDS, sign-off
     - +71.5 / 0 (sign-off, SS)
     - +93.6
     - +18.8 (FF)
     - 31 at global route
     - 0 (router), drc pass
     - 13,183
     - `release note <../doc/release.rst>`_
   * - local clock gates, placement and tree variants
     - 80e38ec, 276e3de
     - clock tree; GDS and partial sign-off for the kept tree
     - +373.5 (worst local gate enable, placement, ideal clocks)
     -
     -
     -
     -
     -
     - `local gates <11_local_gates.rst>`_
   * - release 1.2 layout, sign-off with --record
     - bb16f19
     - GDS, sign-off
     - +78.2 / 0 (sign-off, SS)
     - +109.5
     - +16.6 (FF, shift)
     - 124 at global route
     - 0 (router), drc pass
     - 12,194
     - `release 1.2 sign-off <12_release12_signoff.rst>`_
   * - release 1.2: make signoff and the release run
     - 56ba5d5
     - GDS, sign-off
     - +78.2 / 0 (sign-off, SS)
     - +109.5
     - +16.6 (FF, shift)
     - 124 at global route
     - 0 (router), drc pass
     - 12,194
     - `release note <../doc/release.rst>`_
   * - release 1.3 trial: chains along the tree, hold margins by kind
     - working tree before 3c14a6a
     - GDS, sign-off slack
     - +91.4 / 0 (sign-off, SS)
     -
     - +8.7 (FF, shift)
     - 16 at global route
     - 0 (router)
     -
     - `release 1.3 <13_hold_repair.rst>`_
   * - release 1.3 layout, sign-off with --record
     - 48d7c1f
     - GDS, sign-off
     - +45.6 / 0 (sign-off, SS)
     - +113.1
     - +3.6 (FF, func)
     - 0 at global route
     - 0 (router), drc pass
     - 10,599
     - `release 1.3 <13_hold_repair.rst>`_
   * - release 1.3: make signoff and the release run
     - 7c4731f
     - GDS, sign-off
     - +45.6 / 0 (sign-off, SS)
     - +113.1
     - +3.6 (FF, func)
     - 0 at global route
     - 0 (router), drc pass
     - 10,599
     - `release note <../doc/release.rst>`_
   * - release 1.4: hold buffers off the worst setup path
     - 818dc0e
     - GDS, sign-off slack only
     - +73.1 / 0 (sign-off, SS)
     - +145.8
     - +3.5 (FF, func)
     - 0 at global route
     - 0 (router), sign-off drc not run
     - not measured
     - `hold buffers off the setup path <14_hold_branches.rst>`_
   * - metal-only ECO stand-in on release 1.3: ten nets rerouted alone
     - 4da19b9 on release 1.3's layout
     - scratch route, splice, GDS; sign-off frozen, drc, routing, lvs
     - not timed
     -
     -
     - none (ten nets)
     - 0 (router), drc pass (101 windows)
     - 10,599 (no cell changed)
     - `ECO stand-in <15_eco_standin.rst>`_
   * - release 1.4: spare cells, sign-off with ``--record`` and release run
     - 02e64c1
     - GDS, full sign-off
     - +64.4 / 0 (sign-off, SS)
     - see sign-off
     - +2.8 (FF, func)
     - 0 at global route
     - 0 (router), drc pass
     - 10,794
     - `spares and the change <16_spares_eco.rst>`_
   * - release 1.5: the plane disable register in metal, sign-off with ``--record``
     - 4374c11 on the layout of 02e64c1
     - GDS, full sign-off with the layout freeze
     - +63.6 / 0 (sign-off, SS)
     - see sign-off
     - +3.1 (FF, func)
     - none (101 nets routed alone)
     - 0 (router), drc pass
     - 10,794 (no cell changed)
     - `spares and the change <16_spares_eco.rst>`_
   * - mutant survivors of release 2.0, tests and proofs
     - 051bb5f
     - tests and proofs only
     -
     -
     -
     -
     -
     -
     - `mutants of the fast grade <17_mutants_fast.rst>`_
   * - release 2.0: first placement at 0.800 ns, release 1.5's RTL
     - 1ba1971
     - placement
     - -35.3 / 50 endpoints below 0
     -
     -
     -
     -
     -
     - `the 1.25 GHz speed grade <18_fast_grade.rst>`_
   * - release 2.0: first routed layout at 0.800 ns
     - 8e209a1
     - GDS, sign-off ``--only slack,electrical``
     - +19.4 / 0 (sign-off, SS)
     - see sign-off
     - +0.2 (FF, shift)
     - none (full reroute)
     - 0 (router)
     -
     - `the 1.25 GHz speed grade <18_fast_grade.rst>`_
   * - release 2.0: both RTL changes
     - 0b7fb36
     - GDS, sign-off ``--only slack,electrical,clocks`` and power
     - +28.1 / 0 (sign-off, SS)
     - see sign-off
     - +3.7 (FF)
     - none
     - 0 (router)
     -
     - `the 1.25 GHz speed grade <18_fast_grade.rst>`_
   * - release 2.0: layout of record, sign-off with ``--record`` at both grades
     - 7ee2b79
     - GDS, full sign-off at both grades
     - +22.5 / 0 (sign-off, SS, fast grade)
     - see sign-off
     - +2.5 (FF, func)
     - none
     - 0 (router), drc pass
     - 10,902
     - `the 1.25 GHz speed grade <18_fast_grade.rst>`_
   * - release 2.1: first run of its RTL
     - 063e271
     - global placement, stopped by the egress output trace
     -
     -
     -
     -
     -
     -
     - `release 2.1 <19_release21.rst>`_
   * - release 2.1: first routed layout
     - 4c6bb48
     - GDS, sign-off ``--only slack,electrical``
     - +11.9 / 0 (sign-off, SS, fast grade)
     - see sign-off
     - -1.6 (FF, func and shift)
     - none
     - 0 (router)
     -
     - `release 2.1 <19_release21.rst>`_
   * - release 2.1: layout of record, sign-off with ``--record`` at both grades
     - 4176668
     - GDS, full sign-off at both grades
     - +11.9 / 0 (sign-off, SS, fast grade)
     - see sign-off
     - +1.8 (FF, func)
     - none
     - 0 (router), drc pass
     - 10,943
     - `release 2.1 <19_release21.rst>`_
