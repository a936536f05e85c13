r21: release 1.2, both blocks from one clean checkout
====================================================

Release 1.2 is commit cc0df07. It delivers release 1.1 (melkweg_wc with its counter-zero ECO) and the
16-drive derivative melkweg_wc_d16 from the same sources, flow and constraints. A fresh clone of that
commit, beside the folder of the locked limits, with ``build`` a link to an empty folder, ran

.. code-block:: text

   make signoff CORES=12 SIGNOFF_FLAGS="-j 8 --release"

in one invocation on a machine of 15 cores and 47 GB. make ran the two blocks' flows side by side
(``make -j 2``, each flow at 8 threads), wrote the hand-off views of both delivered databases, ran the
model check on each, signed off all three configurations with the release bars, and ran the project's
scripts on each final database. It started at 14:59 and ended with exit 0 after 264 minutes.
DRC draws of the derivative (below) ran beside it at one or two cores each, and the depth proof at one
or two.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - minutes
   * - release flow, synthesis to routing
     - 14:59
     - 16:38
     - 99
   * - release: extraction, Vt stage, judgement (repair found nothing), final database and GDS
     - 16:38
     - 17:03
     - 25
   * - ECO: synthesis of the patched RTL, cones, placement
     - 17:03
     - 17:20
     - 17
   * - ECO: held-wire route, plain route, extraction, repair, final database, GDS
     - 17:20
     - 18:03
     - 43
   * - views of the ECO database and the model check
     - 18:03
     - 18:10
     - 7
   * - sign-off of the release configuration, project scripts
     - 18:10
     - 18:47
     - 37
   * - sign-off of the ECO configuration, project scripts
     - 18:47
     - 19:23
     - 36
   * - derivative flow, synthesis to routing
     - 14:59
     - 16:38
     - 99
   * - derivative: extraction, Vt stage, repair stage (21 cells, held and plain route, Vt stage again)
     - 16:38
     - 17:52
     - 74
   * - derivative: final database, GDS, views, model check
     - 17:52
     - 18:03
     - 11
   * - sign-off of the derivative, project scripts
     - 18:03
     - 18:48
     - 45

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS melkweg_wc_d16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS melkweg_wc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS melkweg_wc-zero_counters: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check was judged in all three (2 of 2, 2 of 2 and 1 of 1 items), and every configuration
compared its figures with runs/signoff.csv and passed (record, 19 of 19 items each). Every project script
passed on each final database: the Vt report, the floorplan check (placed and final database), the
four-state run, the chain flush (16 chains, 7,856 flops in release 1.1, 8,378 in the derivative), the
pass-through check (576 bits) and the model check on the views of the ECO database and of the
derivative. The check lines and the scripts' verdicts are in ``runs/signoff_r21.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release database (melkweg_wc)
     - ECO database, release 1.1 delivered
     - melkweg_wc_d16, delivered
   * - setup at SS, func
     - +4.06 ps at the output egr_cmd_mask[0]; +4.16 ps between registers (r18 +4.16 for both)
     - +3.25 ps (r18 +5.16)
     - +8.66 ps (r20 +8.66)
   * - hold at FF / SS, both modes
     - +2.90 / +20.41 ps (r18 the same)
     - +3.15 / +23.16 ps (r18 +3.15 / +23.16)
     - +5.60 / +12.36 ps
   * - port skew at SS, core_clk / fab_clk
     - 50.0 / 26.3 ps (limits 55.6 / 62.5)
     - 50.2 / 25.9 ps
     - 33.5 / 46.6 ps
   * - worst slew at SS
     - 308.2 ps (limit 320)
     - 308.2 ps
     - 308.1 ps (limit 320)
   * - IR drop VDD / VSS, power
     - 1.17% / 1.14%, 91.33 mW
     - 1.17% / 1.14%, 91.33 mW
     - 1.17% / 1.17%, 91.81 mW
   * - cells (DEF, without taps and fill), RVT share
     - 54,904, 97.1% (1,578 LVT)
     - 55,003, 97.0% (1,644 LVT), 0 SLVT
     - 57,875, 96.7% (1,914 LVT), 0 SLVT
   * - bench, coverage, mutants
     - 12 of 12, 99.8% lines, 99.0% branches, 29 of 30 and 19 of 20
     - 12 of 12 (patched bench), 99.8%, 99.0%, 29 of 30 and 19 of 20
     - 12 of 12, 99.8%, 99.2%, 29 of 30 and 19 of 20
   * - routing, DRC, LVS
     - clean
     - clean
     - clean
   * - goals of the change
     - -
     - cells_added 341 (at most 361), cells_moved 0 (at most 361), nets_rerouted 2,870 (at most 3,202); 242 removed, 43 resized; frozen items 0 changes
     - -

The derivative's final DEF is byte-equal to run r20's, and its GDS differs from r20's only in the date
fields of the stream's structure headers (948 bytes in 6-byte groups, same length). The routed databases
of both blocks are byte-equal to r18's (release) and r20's (derivative), so every difference lies in
the stages after routing.

Release 1.1's figures against run r18
-------------------------------------

Commit 374c988 changed two things that release 1.1 reads after routing: the Vt stage reads the
parasitics before the constraints, and the repair stage judges each corner and mode. The repair stage
found nothing on the release database (setup +4.06 ps, hold +2.90 ps, no pin over 320 ps), so it passed the
database on unchanged. The Vt stage did change it. Its log, r18 against r21:

.. code-block:: text

   r18  eco: before, setup -11.2 ps, hold 0.8 ps
   r21  eco: before, setup -11.2 ps, hold 2.9 ps
   r18  eco: setup round 0, 192 failing endpoints, 1006 cells to LVT, worst now -9.4 ps
   r21  eco: setup round 0, 175 failing endpoints, 937 cells to LVT, worst now -9.4 ps
   r18  eco: 1121 cells to LVT for setup, 0 back to RVT for hold; setup 3.8 ps, hold 0.8 ps
   r21  eco: 1052 cells to LVT for setup, 0 back to RVT for hold; setup 4.2 ps, hold 2.9 ps

With the constraints read first, the core_clk port budgets took their reference pin from clock arrivals
without wires (run r20 traced this on the derivative), and the stage started with 17 more endpoints under its
2 ps target and swapped 69 more cells. The release database now has 1,578 LVT
cells instead of 1,649 (RVT 97.1% instead of 97.0%), setup +4.06 instead of +4.16 ps, and the same hold
and power to the second decimal. Against r18's final DEF, 141 logic cells have another Vt master (106
from LVT to RVT, 35 from RVT to LVT), and filler and decap cells follow their neighbours; every cell keeps
its name and place, and every wire equals r18's.

The ECO repeated r18 step for step up to its repair: the same 683 changed endpoints, 341 cells added, 242
removed, 290 cells legalized over 264.3 um, 3,510 nets routed with the others held, 2,143 release nets
rerouted, and the same 66 RVT-to-LVT swaps (its change report equals r18's). Its setup ends lower, at
+3.25 ps instead of +5.2 ps, on a path that r18's Vt stage had made fast:

.. code-block:: text

   Startpoint: cpl_valid (input port clocked by core_clk)
   Endpoint: u_completion_unit.input_queue[0][3]$_DFFE_PP_
                         426.2  426.2   clock network delay (propagated)
                         555.0  981.2 ^ input external delay
        1   25.1  207.6   88.5 1072.9 ^ input19494/Y (BUFx2_ASAP7_75t_R)
       10    7.7  108.6   52.7 1299.9 ^ _49774_/Y (NAND2x1_ASAP7_75t_L)
                                  3.0   slack (MET)

In r18 all eight cells of this path were LVT, because the Vt stage judged the cpl_valid budget against
the wrong reference. In r21 only _49774_ is, and the path is +4.7 ps on the release database, above the
2 ps target, so it is left alone. On the ECO database its clock arrivals move (the reference 2.6 ps
earlier, the capture 2.4 ps earlier) and the data takes 2.0 ps longer (0.4 fF more on the input
buffer's net and the slower edge into _49771_), so it ends at +3.0 ps in the ECO's flow and at +3.25
ps at sign-off. That is above
the ECO repair's 2 ps target as well, so the repair does not touch it. Hold, port skew, IR drop, power
and the change's counts are r18's, and the ECO database has 1,644 LVT cells instead of 1,715.

runs/signoff.csv keeps the rows that r18 and r20 wrote. The record check compared every figure of this
run with them and passed: the largest move is the ECO's setup, 1.9 ps against the 22.2 ps allowed.

The derivative
--------------

Every figure of the derivative equals run r20's, which signed it from ``make d16-signoff`` on a build
folder that carried r19's stages up to routing. Here it was rebuilt from an empty folder, with the
release bars, and passed with the lock judged and its figures compared with the row that r20 wrote
(r20: 28 passed, record not applicable in the run that wrote it).

DRC draws of the derivative
---------------------------

The sign-off draws 100 of the derivative's 496 windows, weighted to those with more wires. Draws with
seeds 4 to 15 (``signoff run signoff/melkweg_wc_d16.toml --only drc --seed N``, each with its
own ``--out``) ran on the derivative's database in the working checkout's build folder, whose DEF is
byte-equal to this run's, beside the run and after it: seeds 4 to 11 at two cores (seed 7 at one), 42 to
56 minutes each (101 for seed 7), seeds 12 to 15 at three, 31 minutes each. Every one passed, with no marker in a rule
beyond a stock block's.
``scripts/drc_windows.py`` over the default draw and seeds 1 to 15:

.. code-block:: text

   .../default_drc: 100 files, 100 windows, 100 new, 100 covered so far
   .../s1/drc: 100 files, 100 windows, 54 new, 154 covered so far
   .../s2/drc: 100 files, 100 windows, 36 new, 190 covered so far
   .../s3/drc: 100 files, 100 windows, 24 new, 214 covered so far
   FAIL .../s4/drc/window98.gds: no window holds twice as many of its small shapes as any other (47%)
   .../s4/drc: 100 files, 99 windows, 15 new, 229 covered so far
   .../s5/drc: 100 files, 100 windows, 12 new, 241 covered so far
   .../s6/drc: 100 files, 100 windows, 10 new, 251 covered so far
   .../s7/drc: 100 files, 100 windows, 10 new, 261 covered so far
   .../s8/drc: 100 files, 100 windows, 7 new, 268 covered so far
   .../s9/drc: 100 files, 100 windows, 8 new, 276 covered so far
   .../s10/drc: 100 files, 100 windows, 2 new, 278 covered so far
   .../s11/drc: 100 files, 100 windows, 5 new, 283 covered so far
   .../s12/drc: 100 files, 100 windows, 8 new, 291 covered so far
   .../s13/drc: 100 files, 100 windows, 3 new, 294 covered so far
   .../s14/drc: 100 files, 100 windows, 5 new, 299 covered so far
   .../s15/drc: 100 files, 100 windows, 7 new, 306 covered so far
   die 300.240 x 150.120 um, 31 x 16 windows of 9.685 x 9.383 um
   covered 306 of 496 windows; in the least clear file its window held 57% of the small shapes

The FAIL line is a window file that the script could not assign to one window (it exits 1 on such a
file); it is left out of the count, so the coverage is if anything larger. New windows came at two to eight a draw at the end, so two thirds of the die (331 windows) would take
many more draws. The windows never drawn (column, row from the south-west corner) lie mostly over the
macro banks (columns 1 to 8 and 22 to 29) and along the top and bottom rows, where the weighting makes a
draw unlikely, since few signal wires cross them:

.. code-block:: text

   not covered (column,row): 1,0 1,2 1,3 1,4 1,7 1,10 1,11 1,13 1,14 1,15 2,0 2,2 2,4 2,7 2,8 2,10 2,11
   2,12 2,13 2,14 2,15 3,2 3,11 3,12 3,13 3,15 4,0 4,1 4,2 4,3 4,7 4,8 4,9 4,10 4,11 4,12 4,13 4,14
   4,15 5,0 5,2 5,3 5,4 5,5 5,6 5,7 5,10 5,11 5,12 5,14 5,15 6,0 6,3 6,4 6,7 6,8 6,9 6,10 6,11 6,12
   6,13 6,15 7,2 7,13 7,15 8,0 8,1 8,2 8,3 8,7 8,8 8,9 8,10 8,11 8,12 8,13 8,14 8,15 9,0 9,1 9,2 9,3
   9,13 9,14 9,15 10,2 10,15 11,0 11,1 11,2 11,3 11,15 12,0 12,1 13,2 14,1 14,3 15,3 16,2 16,3 16,15
   17,3 18,0 18,14 18,15 19,3 19,5 19,6 19,15 20,2 20,14 20,15 21,2 21,4 21,5 21,11 21,12 21,14 22,0
   22,1 22,2 22,3 22,4 22,5 22,6 22,7 22,13 22,14 22,15 23,11 23,12 23,13 23,14 23,15 24,0 24,1 24,2
   24,3 24,4 24,6 24,10 24,11 24,12 24,13 24,14 24,15 25,0 25,1 25,3 25,7 25,10 25,11 25,12 25,13 25,14
   25,15 26,0 26,1 26,2 26,3 26,5 26,6 26,7 26,11 26,12 26,13 26,15 27,0 27,1 27,2 28,0 28,1 28,2 28,3
   28,4 28,6 28,7 28,8 28,13 28,14 28,15 29,0 29,1 29,2 29,3 29,4 29,13 29,14 30,0 30,15

Not run or not judged
---------------------

* DRC: 306 of the derivative's 496 windows were drawn; the others were never drawn. The ECO
  database's DRC is that of r18 (224 of 450 windows in 7 draws); the release database's windows were
  drawn in r15 on a database with different Vt masters, since only the default draw ran here.
* antennas: the kit has no antenna rules (N/A). rebuilt, levels, faults: nothing listed (N/A).
* The ECO's two new flops are on no scan chain in release 1.1 (the derivative has them on chain 5).
* The rtl and equiv checks compare with scan_en at 0 and leave the 16 scan_out ports out.
* LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
  device was extracted.
* The release bench keeps the drive-audit gap of review finding Z6; the bench processes share one
  random stream.
* Release 1.1's margins stay thin (setup +3.25 ps, hold +3.2 ps, core_clk port skew 50.2 ps of 55.6 ps).
