====
Runs
====

Each run that decided something. runs/signoff.csv holds the main figures
of the last whole sign-off run, written by ``signoff run --record``. Setup figures are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 10% on the SRAM macros and 28 ps uncertainty,
from placement-estimated parasitics and ideal clocks until a tree is built.
Hold is at the same corner and says little before the tree. Every path
through an SRAM rests on the typical-only fakeram views, so those figures are
estimates. Cells exclude taps. ``01dd099+`` is a working copy between
commits 01dd099 and e0e0266.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - synth, C=3 / C=2
     - e0e0266
     - synthesis
     -
     -
     -
     -
     -
     - 72,826 / 69,508
     - 10,631 / 10,008
     - Trial synthesis for CARRIERS 2 and 3
   * - place 1
     - 01dd099+
     - placement
     - -380.6
     - -171,139
     - +9.0
     - not run
     - not run
     -
     -
     - First placement of the complete RTL
   * - place 2
     - 01dd099+
     - placement
     - -217.7
     - -93,046
     - +9.0
     - not run
     - not run
     - 78,340
     - 12,568
     - First placement of the complete RTL
   * - place 3
     - e0e0266
     - placement
     - -118.2
     - -9,923
     - +8.9
     - not run
     - not run
     - 72,388
     - 12,189
     - First placement of the complete RTL
   * - place 4
     - db969c6
     - placement
     - -41.9
     - -300
     - +9.0
     - not run
     - not run
     -
     -
     - First placement of the complete RTL
   * - place 5
     - db969c6
     - placement
     - -43.6
     - -1,163
     - +8.9
     - not run
     - not run
     - 72,025
     - 12,244
     - First placement of the complete RTL
   * - place 6
     - 2a9e5bd
     - placement
     - -143.3
     - -696
     - +9.0
     - not run
     - not run
     - 72,105
     - 12,334
     - Placement runs 6 to 8
   * - place 7
     - 82cbd83
     - placement
     - -50.0
     - -367
     - +6.1
     - not run
     - not run
     - 72,008
     - 12,324
     - Placement runs 6 to 8
   * - place 8
     - a827ca1
     - placement
     - -44.1
     - -368
     - +9.0
     - not run
     - not run
     - 72,033
     - 12,327
     - Placement runs 6 to 8
   * - cts-1, tree D
     - 2a9e5bd
     - clock tree
     - -0.5
     - -0.6
     - -92.8 (FF)
     - not run
     - not run
     - 90,317
     - 14,011
     - Clock tree for clk and pclk
   * - cts-2, tree E
     - 2a9e5bd
     - global route
     - -23.1
     - -476
     - -31.9 (FF)
     - 0
     - stopped
     - 98,537
     - 14,670
     - Routing of the first full block
   * - cts-3, tree E, split trunk
     - 2a9e5bd
     - global route
     - -29.7
     - -432
     - -26.0 (FF)
     - 0
     - 21,669 at half of the second pass, not finished
     - 98,464
     - 14,675
     - Routing of the first full block
   * - first pass, cts-4 tree F, global route
     - 8962289
     - global route
     - -32.4
     - -932
     - -15.4 (FF)
     - 0
     -
     - 102,606
     - 15,331
     - First full pass to GDS
   * - first pass, routed and signed off
     - b4bec8f
     - GDS, whole signoff run (FAIL, 8 checks)
     - -29.6
     - -739
     - -31.2 (FF)
     - 0
     - 0 from the router; 265 in the supply grid from signoff drc
     - 102,606
     - 15,331
     - First full pass to GDS
   * - second pass, global route
     - ca07274
     - global route
     - -12.0
     - -100
     - -15.0 (FF)
     - 0
     -
     - 88,728
     - 14,332
     - Second full pass: make signoff from a clean checkout
   * - second pass, detailed route
     - ca07274
     - detailed route (RCX)
     - -4.5
     - -4.5
     - -27.0 (FF)
     - 0
     - 0 from the router
     - 88,728
     - 14,332
     - Second full pass: make signoff from a clean checkout
   * - second pass, signed off
     - 8a96f87
     - GDS, whole signoff run (FAIL: slack, clocks, sdc, and stale pending rows in drc and ir; open: rtl, electrical)
     - -4.5
     - -4.5
     - -27.0 (FF, func); -41.3 (SS, shift)
     - 0
     - 0 from the router; drc breaks no judged rule
     - 88,728
     - 14,332
     - Second full pass: make signoff from a clean checkout
   * - third pass, global route
     - ccb61a2
     - global route
     - -3.9
     - -21
     - -7.0 (FF)
     - 0
     -
     - 85,143
     - 13,917
     - Third full pass: own clock trees, synthesis names, completed views
   * - third pass, detailed route
     - ccb61a2
     - detailed route (RCX)
     - -0.1
     - -0.1
     - -15.4 (FF)
     - 0
     - 0 from the router
     - 85,143
     - 13,917
     - Third full pass: own clock trees, synthesis names, completed views
   * - third pass, signed off
     - ccb61a2
     - GDS, whole signoff run (FAIL: slack, clocks)
     - -0.1 (func); -82.9 (shift, rst_n)
     - -0.1 (func)
     - -15.4 (FF)
     - 0
     - 0 from the router; drc passes
     - 85,143
     - 13,917
     - Third full pass: own clock trees, synthesis names, completed views
   * - fourth pass, global route
     - 657556e
     - global route
     - +5.2
     - 0
     - +1.1 (FF)
     - 0
     -
     - 88,458
     - 14,261
     - Fourth full pass: frozen outline, shared clock chains, repair on routed estimates
   * - fourth pass, detailed route
     - 657556e
     - detailed route, stopped in iteration 8 (20 violations left)
     -
     -
     -
     - 0
     - 24 after iteration 7
     - 88,458
     - 14,261
     - Fourth full pass: frozen outline, shared clock chains, repair on routed estimates
   * - chain pads, trial
     - 1327d10
     - global route
     - +5.1
     - 0
     - +3.8 (FF)
     - 0
     -
     - 83,251
     - 13,644
     - Fourth full pass: frozen outline, shared clock chains, repair on routed estimates (Trial at global route)
   * - mixed-net leaves, trial
     - a669d4c
     - global route
     - +5.1
     - 0
     - +3.0 (FF)
     - 0
     -
     - 83,239
     - 13,644
     - Fourth full pass: frozen outline, shared clock chains, repair on routed estimates (Trial at global route)
   * - fifth pass, global route
     - 43e870c
     - global route
     - +5.1
     - 0
     - +3.0 (FF)
     - 0
     -
     - 83,241
     - 13,644
     - Fifth full pass: mixed-net pclk leaves, bounded router, whole sign-off run
   * - fifth pass, detailed route
     - 43e870c
     - detailed route
     - +2.4
     - 0
     - -21.1 (FF)
     - 0
     - 0 from the router
     - 83,241
     - 13,644
     - Fifth full pass: mixed-net pclk leaves, bounded router, whole sign-off run
   * - fifth pass, sign-off run
     - 43e870c
     - GDS, views, whole sign-off run (ECO swaps only)
     - +5.2 (func); +232.2 (shift)
     - 0
     - -8.7 (FF)
     - 0
     - 0 from the router; drc passes
     - 83,241
     - 13,644
     - Fifth full pass: mixed-net pclk leaves, bounded router, whole sign-off run
   * - sixth pass, ECO
     - 31187ab
     - ECO on the fifth pass's routed block (data and clock-buffer swaps)
     - +5.2
     - 0
     - +0.5 (FF)
     - 0
     - 0 from the router
     - 83,241
     - 13,644
     - Sixth pass: clock-buffer swaps in the ECO stage, whole sign-off run
   * - sixth pass, signed off
     - 5cdcdad
     - GDS, views, whole sign-off run: SIGNOFF PASS
     - +5.2 (func); +232.2 (shift)
     - 0
     - +0.5 (FF)
     - 0
     - 0 from the router; drc passes
     - 83,241
     - 13,644
     - Sixth pass: clock-buffer swaps in the ECO stage, whole sign-off run
   * - sixth pass, clean rebuild
     - 5cdcdad
     - GDS, views, whole sign-off run from an empty build folder: SIGNOFF PASS
     - +18.0 (func); +237.3 (shift)
     - 0
     - +1.6 (FF)
     - 0
     - 0 from the router; drc passes
     - 83,241
     - 13,644
     - Sixth pass: clock-buffer swaps in the ECO stage, whole sign-off run (Clean rebuild)
   * - seventh pass, CI
     - 8e794d3
     - legalized global placement, audit, floorplan check, early run
     -
     -
     -
     -
     -
     -
     -
     - Seventh pass: repeatable tree stage, clock wires as routed, clean sign-off run (CI to global placement)
   * - seventh pass, release run
     - 4163b5c
     - GDS, views, whole sign-off run from an empty build folder: SIGNOFF FAIL (slack)
     - +13.3 (func); +240.7 (shift)
     - 0
     - -6.3 (FF, 4 input-port paths)
     - 0
     - 0 from the router; drc passes
     - 83,399
     - 13,676
     - Seventh pass: repeatable tree stage, clock wires as routed, clean sign-off run (Release run)
   * - seventh pass, trial of 41fa17f
     - 41fa17f
     - global route (port paths repaired to 10 ps more hold slack)
     - +5.2
     - 0
     - +3.7 (fast, with the port margin)
     - 0 congested
     - not routed
     - 83,600
     - 13,691
     - Seventh pass: repeatable tree stage, clock wires as routed, clean sign-off run (Release run)
   * - seventh pass, trial of fa264f1
     - fa264f1
     - global route (port paths repaired to 30 ps more hold slack)
     - +5.4
     - 0
     - +3.7 (fast, with the port margin)
     - 0 congested
     - not routed
     - 83,802
     - 13,706
     - Seventh pass: repeatable tree stage, clock wires as routed, clean sign-off run (Release run)
   * - eighth pass, release run
     - ef148a2
     - GDS, views, whole sign-off run from an empty build folder: SIGNOFF FAIL (electrical: 13 pins of one net at 323.8 ps against 320 ps; slack: a stale pending row)
     - +7.7 (func); +224.4 (shift)
     - 0
     - +2.0 (FF), +2.7 (TT), +4.3 (SS)
     - 0
     - 0 from the router; drc passes
     - 83,802
     - 13,705
     - Eighth pass: clean sign-off run of the hold fix, slew repair in the ECO stage (Release run)
   * - eighth pass, ECO-onward run
     - cd750a0
     - ECO, GDS, views, whole sign-off run on the release run's detailed route: SIGNOFF PASS; own checks pass
     - +7.7 (func); +224.4 (shift)
     - 0
     - +2.0 (FF), +2.7 (TT), +4.3 (SS)
     - 0
     - 0 from the router; drc passes
     - 83,802
     - 13,705
     - Eighth pass: clean sign-off run of the hold fix, slew repair in the ECO stage (Sign-off of the routed block through the changed ECO stage)
   * - eighth pass, CI
     - cd750a0
     - legalized global placement, audit, floorplan check, early run; ``.ci/run`` with an empty HOME passed in 1,331 s
     -
     -
     -
     -
     -
     -
     -
     - Eighth pass: clean sign-off run of the hold fix, slew repair in the ECO stage (Open after this pass)
   * - ninth pass, release run (release 1.0)
     - d184ea2
     - GDS, views, whole sign-off run from an empty build folder: SIGNOFF PASS; own checks pass; every checkpoint equal to the eighth pass's
     - +7.7 (func); +224.4 (shift)
     - 0
     - +2.0 (FF), +2.7 (TT), +4.3 (SS)
     - 0
     - 0 from the router; drc passes
     - 83,802
     - 13,705
     - Ninth pass: clean sign-off run, release 1.0 (Release run)
   * - ninth pass, CI
     - 0410c56
     - legalized global placement, audit, floorplan check, early run; ``.ci/run`` with an empty HOME passed in 1,403 s
     -
     -
     -
     -
     -
     -
     -
     - Ninth pass: clean sign-off run, release 1.0 (Open after this pass)
   * - ninth pass, sign-off at the release commit
     - e927844
     - whole sign-off run and own checks on a copy of the release run's build folder, every stage up to date: SIGNOFF PASS (record compared); own checks pass
     - +7.7 (func); +224.4 (shift)
     - 0
     - +2.0 (FF), +2.7 (TT), +4.3 (SS)
     - 0
     - 0 from the router; drc passes
     - 83,802
     - 13,705
     - Ninth pass: clean sign-off run, release 1.0 (Sign-off at the release commit)
   * - tenth pass, tree trials
     - 31c1769, 656a343, 560fa8b
     - tree stage alone (``CTS_TREE_ONLY=1``) and whole, on release 1.0's placed block: tree figures, own clock-tree check, tree-stage power
     -
     -
     -
     -
     -
     -
     -
     - Tenth pass: clock tree balanced by structure, release 1.1 (The new tree)
   * - tenth pass, first whole tree stage
     - 656a343
     - through the ECO stage, stopped in finishing: skew 83.0 ps at the tree stage, 2 router violations left, hold -1.5 ps after the ECO stage
     - +5.0 (func)
     - 0
     - -1.5 (FF)
     - 0
     - 2 from the router
     - 81,963
     -
     - Tenth pass: clock tree balanced by structure, release 1.1 (First whole tree stage)
   * - tenth pass, CI
     - 656a343
     - legalized global placement, audit, floorplan check, early run, clock report faults; ``.ci/run`` with an empty HOME passed in 1,153 s
     -
     -
     -
     -
     -
     -
     -
     - Tenth pass: clock tree balanced by structure, release 1.1
   * - tenth pass, whole flow with tree A
     - 560fa8b
     - whole flow and sign-off: SIGNOFF FAIL on slack (hold -12.5 ps at SS, -3.3 ps at TT) and rebuilt; own checks pass
     - +6.7 (func)
     - 0
     - -12.5 (SS), -3.3 (TT), +2.0 (FF)
     - 0
     - 0 from the router; drc passes
     - 80,459
     -
     - Tenth pass: clock tree balanced by structure, release 1.1 (Whole flow with tree A)
   * - tenth pass, whole flow with the refitted clock wires
     - be88310
     - whole flow and sign-off: SIGNOFF FAIL on rebuilt only (1.0's models and constraints then committed); own checks pass; its views committed at 4b909ea
     - +8.2 (func); +228.2 (shift)
     - 0
     - +2.0 (SS), +3.8 (TT), +2.0 (FF)
     - 0
     - 0 from the router; drc passes
     - 80,000
     - 13,029
     - Tenth pass: clock tree balanced by structure, release 1.1 (Whole flow with the refitted clock wires)
   * - tenth pass, release run (release 1.1)
     - 4b909ea
     - new clone, empty build folder: SIGNOFF PASS (28 passed); own checks pass
     - +8.2 (func); +228.2 (shift)
     - 0
     - +2.0 (SS), +3.8 (TT), +2.0 (FF)
     - 0
     - 0 from the router; drc passes
     - 80,000
     - 13,029
     - Tenth pass: clock tree balanced by structure, release 1.1 (Release run)
   * - tenth pass, CI of release 1.1's flow
     - c6effe6
     - legalized global placement, audit, floorplan check, early run, clock report faults; ``.ci/run`` with an empty HOME passed in 1,318 s
     -
     -
     -
     -
     -
     -
     -
     - Tenth pass: clock tree balanced by structure, release 1.1 (Release run)
   * - tenth pass, sign-off at the declaring commit
     - 46a68d8
     - whole sign-off run and own checks on a copy of the release run's build folder, every stage up to date: SIGNOFF PASS (29 passed, record compared); own checks pass
     - +8.2 (func); +228.2 (shift)
     - 0
     - +2.0 (SS), +3.8 (TT), +2.0 (FF)
     - 0
     - 0 from the router; drc passes
     - 80,000
     - 13,029
     - Tenth pass: clock tree balanced by structure, release 1.1 (Release run)
   * - eleventh pass, CI with spares and the revision field
     - 2c161da
     - legalized global placement, audit, floorplan check, early run, clock report faults; ``.ci/run`` with an empty HOME passed in 1,270 s
     -
     -
     -
     -
     -
     -
     -
     - Eleventh pass: spare cells, revision field and scan order, release 1.2
   * - eleventh pass, first whole run
     - 2c161da
     - ECO stage (stopped at finishing): 32 slew misses left
     - +6.7
     - 0
     - +15.4 (SS), +10.0 (TT), +4.0 (FF)
     - 0
     - 0 from the router
     - 77,696
     - 12,914
     - Eleventh pass: spare cells, revision field and scan order, release 1.2 (First whole run)
   * - eleventh pass, second whole run
     - dc425b8
     - views, from the first run's tree stage; own checks of the finished block pass
     - +6.3
     - 0
     - +15.9 (SS), +10.0 (TT), +4.0 (FF)
     - 0
     - 0 from the router
     - 77,702
     - 12,916
     - Eleventh pass: spare cells, revision field and scan order, release 1.2 (Second whole run)
   * - eleventh pass, release run (release 1.2)
     - 2353888
     - new clone with the locked limits beside it, empty build folder: SIGNOFF FAIL (28 passed; failed: clocks, the clock-pin slew at TT, 67.0 ps against 60)
     - +6.3 (func); +225.1 (shift)
     - 0
     - +15.9 (SS), +10.0 (TT), +4.0 (FF)
     - 0
     - 0 from the router; drc passes
     - 77,702
     - 12,916
     - Eleventh pass: spare cells, revision field and scan order, release 1.2 (Release run)
   * - twelfth pass, whole flow
     - 7a61022
     - whole flow to GDS and views (committed at 904f142); ECO stage 301 threshold-voltage swaps and no other change
     - +7.9 (func); +243.1 (shift)
     - 0
     - +13.6 (SS), +10.3 (TT), +4.0 (FF)
     - 0
     - 0 from the router
     - 77,844
     - 12,924
     - Twelfth pass: stream ports closed ahead of the core reset, release 1.3 (Whole-flow run and release run)
   * - twelfth pass, sign-off of the whole-flow block at ``-j 4``
     - 7a61022
     - ``signoff run`` beside the release run: rtl failed (4,833 of 16,943 register next states and 72 SRAM inputs reported different) on the netlist on which the release run passed it
     - +7.9 (func)
     - 0
     - +13.6 (SS), +10.3 (TT), +4.0 (FF)
     - 0
     - 0 from the router; drc passes
     - 77,844
     - 12,924
     - Twelfth pass: stream ports closed ahead of the core reset, release 1.3 (Whole-flow run and release run)
   * - twelfth pass, release run of 904f142
     - 904f142
     - new clone with the locked limits beside it, empty build folder: SIGNOFF FAIL (28 passed; failed: clocks, on the pending row left from 1.2 under which nothing failed); own checks pass
     - +7.9 (func); +243.1 (shift)
     - 0
     - +13.6 (SS), +10.3 (TT), +4.0 (FF)
     - 0
     - 0 from the router; drc passes
     - 77,844
     - 12,924
     - Twelfth pass: stream ports closed ahead of the core reset, release 1.3 (Whole-flow run and release run)
   * - twelfth pass, CI
     - e775890
     - legalized global placement, audit, floorplan check, early run, clock report faults; ``.ci/run`` with an empty HOME passed in 1,105 s
     -
     -
     -
     -
     -
     -
     -
     - Twelfth pass: stream ports closed ahead of the core reset, release 1.3 (Second release run)
   * - twelfth pass, release run (release 1.3)
     - 7c11756
     - new clone with the locked limits beside it, empty build folder, 8 threads, nothing else running: SIGNOFF PASS (29 passed; rtl 7 of 7); own checks pass (all eight); finished database with the MD5 of 7a61022's
     - +7.9 (func); +243.1 (shift)
     - 0
     - +13.6 (SS), +10.3 (TT), +4.0 (FF)
     - 0
     - 0 from the router after 7 iterations; drc passes
     - 77,844
     - 12,924
     - Twelfth pass: stream ports closed ahead of the core reset, release 1.3 (Second release run)
   * - twelfth pass, CI after the release run
     - a1f42c3
     - legalized global placement, audit, floorplan check, early run, clock report faults; ``.ci/run`` with an empty HOME passed in 1,826 s (global placement 19.8 minutes)
     -
     -
     -
     -
     -
     -
     -
     - Twelfth pass: stream ports closed ahead of the core reset, release 1.3 (Second release run)
