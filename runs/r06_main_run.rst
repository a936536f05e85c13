r06: first full pass to GDS at 12 drives
========================================

The RTL frozen at commit f4cec65 (12 drives, shared stripe mapper, registered destage command choice and
egress output) was taken through every stage to GDS with `make gds` on 8 threads, with the global-route
adjustments of commit "Global route with adjustments of 0.5 on M2 and 0.15 above".

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS
     - FF hold WNS
     - TT setup WNS
     - cells without taps
   * - detailed placement
     - -213.9 ps / -19.1 ns
     - -42.8 ps (ideal clocks)
     - +63.9 ps
     - 45,084
   * - clock tree and repair
     - -180.7 ps / -14.2 ns
     - +4.6 ps
     - -32.9 ps
     - 52,415
   * - global route and repair
     - -190.7 ps / -41.5 ns
     - +10.0 ps
     - -41.6 ps
     - 53,882
   * - final, extracted
     - -170.2 ps / -34.8 ns
     - -87.8 ps
     - -29.0 ps
     - 53,882 and fill

Synthesis gave 21,133 um2 with the macros (5,863 um2 of standard cells after the scan swap), so the core is
293.76 x 145.80 um (die 295.92 x 147.96 um, 2:1) at a starting utilization of 51.4%. Global routing
reached zero overflow after 21 extra passes with M2 at 38.8%, M4 at 29.7% and M6 at 30.0% of their
resources; detailed routing ended with 0 violations. The Vt report of the GDS: 51,608 RVT (95.8%), 2,258
LVT, 0 SLVT.

The worst setup paths after the tree were the core reset into the AXI4-Lite readies (-180.7 ps: the
readies are timed from the lite clock, about 170 ps into the tree, but were gated by core flops at about
420 ps), lite_phase into the lite clock gate near the root (-132.5 ps) and the DDR read beats into the
staging macros (-73.7 ps, and -134 ps at global route). The hold misses after extraction are the same DDR
inputs, whose -min budget of 0 meets the macros' 50 ps hold time. Each has an RTL fix in commit c8f7049
(a lite-clock reset synchronizer for the lite readies, lite_phase registered, the R beats registered),
which the next run takes.

The whole sign-off run on this database (`signoff run signoff/melkweg_wc.toml --record`, key lines in
signoff_r06.txt, figures in signoff.csv) passed lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, lvs, corners,
parasitics, sdc, constrained, exceptions and goals; those checks failed only because their rows were
still in the pending list, which now holds the real misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -155.7 ps, hold -88.4 ps at SS
     - DDR read beats straight into the staging macros; core reset gating the lite readies
   * - ir
     - 7.9% on VDD, 6.4% on VSS at 91.3 mW
     - straps too sparse for 2.1 W/mm2
   * - drc
     - 66 markers of M6.W.2
     - M6 pads of the M5 to M8 via stacks under the 1.6 um M8 straps
   * - clocks
     - 366 ps clock slew on 2 fabric flops at TT
     - fabric tree
   * - electrical
     - 310 fabric inputs over 320 ps, 257 ports with no buffer
     - fabric bits about 280 um over the macros, longer than placement estimated; no port buffering

Cells as sign-off counts them: 38,870 at synthesis and 53,866 placed (7,184 um2), utilization 55.0%
with the macros. Power 91.3 mW at TT on the workload run, of which 65.6 mW are the macros' Liberty
figures, so power and drop are estimates.
