Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup at SS with 5% OCV and the
specified uncertainty, hold is the worst hold slack at FF, and cells are standard cells without taps and
end caps. A dash means the stage was not reached. Figures before routing have no extracted parasitics, and
every figure rests on the typical-only SRAM views derated by 10%, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - drives
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - std cell area (um2)
   * - r01_grid_standin
     - stand-in netlist
     - 16
     - floorplan and grid
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r02_first_placement
     - 3b9cb02
     - 16
     - detailed placement
     - -1,914.5
     - -2,978
     - -42.8 (ideal clocks)
     - -
     - -
     - 63,346
     - 7,113 (synthesis)
   * - r03_prefix_adders
     - 3b9cb02
     - 16
     - detailed placement, then tree and global route trial
     - -1,323.7 (placed), -1,347.2 (tree)
     - -2,067 (placed)
     - +9.1 (after hold repair)
     - 0 after 22 extra iterations
     - -
     - 64,513 placed, 71,657 with tree and hold buffers
     - -
   * - r04_w_stage_cut
     - 1b9a642
     - 16
     - detailed placement
     - -757
     - -196
     - -43 (ideal clocks)
     - -
     - -
     - 61,183
     - -
   * - r05_shared_mapper
     - 43152c7 (8 drives)
     - 8
     - clock tree with hold repair, routing trial
     - -620 (placed), -205.8 (tree)
     - -62 (placed), -34 (tree)
     - +2.7
     - see record
     - -
     - 40,146 placed, 47,154 with tree and hold buffers
     - 5,133 (synthesis, after scan swap)
   * - r06_main_run
     - f4cec65
     - 12
     - GDS, detailed route clean
     - -170.2 (extracted)
     - -34.8
     - -87.8 (extracted)
     - 0
     - 0 (router)
     - 53,882 and fill
     - 5,863 (after scan swap)
   * - r07_timing_fixes
     - c8f7049
     - 12
     - detailed routing, not converged (27,672 violations after 3 passes)
     - -12.9 (tree), -0.1 (global route)
     - -0.1 (tree)
     - +10.0 (global route)
     - 0
     - -
     - 56,709 at global route
     - -
   * - r08_grid_trial
     - f4cec65 (r06 database)
     - 12
     - grid and tree trials to global route
     - -
     - -
     - -
     - 0
     - M6.W.2 348 to 0 on the grid layers
     - -
     - -
   * - r09_grid_and_ports
     - c8f7049
     - 12
     - detailed routing, not converged (8,948 violations after 9 passes)
     - -28.3 (tree), -9.0 (global route)
     - -0.02 (global route)
     - +10.0 (global route)
     - 0
     - -
     - 64,028 at global route with taps
     - -
   * - r10_south_pins
     - c8f7049 (flow 33335d0)
     - 12
     - detailed routing, converged (0 violations after 9 passes)
     - -25.9 (tree), +0.2 (global route), -16.9 (routed, extracted)
     - 0 (global route)
     - +10.0 (global route), -5.4 (routed, extracted)
     - 0
     - 0 (router)
     - 63,503 at global route with taps
     - -
   * - r11_main_run
     - 7bb4f2c
     - 12
     - whole sign-off (SIGNOFF FAIL), then routing, DRC and LVS passed after caf21bf
     - -9.2 (tree), -29.2 (global route), -6.0 (routed), +4.9 (after ECO, signed)
     - 0 (signed)
     - +3.2 (signed, FF)
     - 0
     - 0 (deck, after caf21bf)
     - 62,957 with taps
     - 7,320 (signed)
   * - r12_port_clocks
     - 7bb4f2c (flow 0d7380b)
     - 12
     - whole sign-off, SIGNOFF PASS
     - -28.7 (global route), -11.2 (routed), +4.2 (signed)
     - 0 (signed)
     - +2.9 (signed, FF)
     - 0
     - 0 (deck)
     - 63,140 with taps
     - 7,334 (signed)
   * - r13_release_attempts
     - 7bb4f2c (commit 191d7d0)
     - 12
     - `make signoff` from a clean checkout, SIGNOFF PASS with the release bars, then the floorplan check stopped
     - -28.7 (global route), +4.2 (final report and signed)
     - 0 (signed)
     - +2.9 (final report and signed, FF)
     - 0
     - 0 (deck)
     - 63,140 with taps
     - 7,334 (signed)
   * - r14_release
     - 7bb4f2c (release 1.0, commit 0610a70)
     - 12
     - one `make signoff` from a clean checkout, SIGNOFF PASS with the release bars, every own script passed
     - -28.7 (global route), +4.2 (final report and signed)
     - 0 (signed)
     - +2.9 (final report and signed, FF)
     - 0
     - 0 (deck)
     - 63,140 with taps
     - 7,334 (signed)
   * - r15_release
     - 7bb4f2c (release 1.0.1, commit 1d6a697)
     - 12
     - one `make signoff` from a clean checkout, SIGNOFF PASS with the release bars, every own script
       passed; DRC seeds 1 to 19 on its database covered 300 of 450 windows
     - -28.7 (global route), +4.2 (final report and signed)
     - 0 (signed)
     - +2.9 (final report and signed, FF)
     - 0
     - 0 (deck, 20 draws)
     - 63,140 with taps
     - 7,334 (signed)
   * - r16_eco_trial
     - 7bb4f2c with an early form of the zero-counters change
     - 12
     - ECO on the release database: cones and locked placement done, held-wire detailed routing not
       converged (7,358 to 307 violations)
     - +4.2 (placed, release parasitics)
     - 0
     - -66.3 (new path, before repair)
     - -
     - 307 (router, unfinished)
     - 63,198 with taps
     - -
   * - r17_eco_rewire
     - 7bb4f2c with eco/zero_counters_rtl.patch
     - 12
     - ECO on the release database through repair, fill, GDS and the ECO configuration's sign-off (scratch
       checkout, not the release run)
     - +5.2 (signed)
     - 0 (signed)
     - +3.2 (signed, FF)
     - 0
     - 0 (router and deck)
     - 63,239 with taps (341 added, 242 removed)
     - 7,345 (signed)
   * - r18_release
     - 7bb4f2c with eco/zero_counters_rtl.patch (release 1.1, commit bf42bd0)
     - 12
     - one `make signoff` from a clean checkout: release flow, ECO, views, both sign-offs SIGNOFF PASS
       with the release bars, every own script passed on both databases
     - -122.9 (ECO routed), +5.2 (signed); release database +4.2
     - 0 (signed)
     - +3.2 (signed, FF); release database +2.9
     - 0
     - 0 (router and deck)
     - 63,239 with taps (341 added, 242 removed)
     - 7,345 (signed)
   * - r19_d16_first_pass
     - 7bb4f2c with eco/zero_counters_rtl.patch at NUM_DRIVES 16, top melkweg_wc_d16 (commit ed3727d)
     - 16
     - the derivative's first full pass: synthesis to GDS, views, whole sign-off SIGNOFF FAIL on slew
       (5 pins at SS) and the missing record row, every own script passed
     - -160.3 (placed), -29.9 (tree), -28.8 (global route), +2.97 (signed)
     - -15.1 (placed), 0 (signed)
     - +1.94 (signed, FF)
     - 0
     - 0 (router and deck)
     - 66,138 with taps (57,854 without)
     - 7,850 (signed)
   * - r20_d16_closure
     - 7bb4f2c with eco/zero_counters_rtl.patch at NUM_DRIVES 16, top melkweg_wc_d16 (commit 374c988)
     - 16
     - repair stage on r19's routed database (tie cells, a scan-stitch buffer, hold buffers, held and
       plain route, Vt stage again), whole sign-off SIGNOFF PASS with --record, every own script passed
     - +8.7 (repair stage), +8.66 (signed)
     - 0 (signed)
     - +5.60 (signed, FF)
     - 0
     - 0 (router and deck)
     - 57,875 without taps (21 added)
     - 7,851 (signed)
   * - r21_release
     - 7bb4f2c with eco/zero_counters_rtl.patch, and the same at NUM_DRIVES 16 (release 1.2, commit cc0df07)
     - 12 and 16
     - one `make signoff` from a clean checkout beside the locked limits: both blocks' flows side by side,
       release database, ECO, derivative, views, all three sign-offs SIGNOFF PASS with the release bars,
       lock judged, every own script passed; 264 minutes
     - ECO +3.25 (signed), release database +4.06, derivative +8.66
     - 0 (signed)
     - ECO +3.15, release database +2.90, derivative +5.60 (signed, FF)
     - 0
     - 0 (router and deck)
     - 55,003 and 57,875 without taps
     - 7,345 and 7,851 (signed)
   * - r22_ddr_bound
     - the same as r21, bench with the DDR's first beat at 254 cycles in the workload (commit f4d5fda)
     - 12 and 16
     - one `make signoff` from a clean checkout beside the locked limits, all three sign-offs SIGNOFF
       PASS with the release bars, lock judged, every own script passed; destage 4,096 cycles a line at
       the DDR bound (4,104 at 256 cycles with `make destage-bad`); 128 minutes; derivative DRC clean
       on 344 of 496 windows in 26 draws
     - ECO +3.25 (signed), release database +4.06, derivative +8.66
     - 0 (signed)
     - ECO +3.15, release database +2.90, derivative +5.60 (signed, FF)
     - 0
     - 0 (router and deck)
     - 55,003 and 57,875 without taps
     - 7,345 and 7,851 (signed)
