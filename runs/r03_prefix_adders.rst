r03: parallel-prefix carries, then a trial tree and global route
================================================================

Synthesis of the same RTL as r02 was changed to map carries with Yosys's Kogge-Stone map
(synth -extra-map +/choices/kogge-stone.v), for 909 more cells. Placed SS WNS went from -1,914.5 to
-1,323.7 ps and TNS from -2,978 to -2,067 ns. The remaining worst paths were the same RTL groups.

A delay-oriented ABC script on the whole top (synth -noabc, then &nf) was also tried: 65,408 cells
(+15,600) and WNS -1,629 ps, so it was not taken.

The database was then taken through a trial clock tree, hold repair and global route to shake out the
later stages:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - setup repair after the tree
     - no visible progress in 7 minutes on 3,351 endpoints; with -repair_tns 1 about 40 moves a minute, WNS -1,347 to -1,011 ps in 630 moves
   * - clock tree
     - 668 buffers and 16 memory clock buffers; core insertion about 430 ps, fabric 300 to 370 ps
   * - hold repair at FF
     - 5,486 buffers on 1,659 endpoints, hold WNS +9.1 ps (RSZ-0064 at the 10 ps margin)
   * - global route
     - overflow 0 after 22 extra congestion iterations; M2 38%, M3 32%, M4 31%, M5 19%, M6 30%, M7 7%

A short probe before those iterations showed 204 overflows (M6 142, M5 42), all over the staging banks
along an M6 strap where the ddr_rdata inputs and the fabric bits cross. A routability-driven placement at
density 0.45 gave the same timing and 440 more cells, so it was not taken.

The stages now bound setup repair (-repair_tns 5 -max_iterations 600) while the RTL misses the period.
Cell count with the tree and hold buffers: 71,657 at 16 drives.
