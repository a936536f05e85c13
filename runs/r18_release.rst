r18: release 1.1, the zero-counters ECO from a clean checkout
==============================================================

Release 1.1 is commit bf42bd0: release 1.0.1's RTL (7bb4f2c), flow and constraints, with CTRL.zero
counters (bit 5) added as a functional ECO on the release's routed database. A fresh clone of that
commit, with ``build`` a link to an empty folder, ran

.. code-block:: text

   make signoff CORES=12 SIGNOFF_FLAGS="-j 8 --release"

in one invocation on a new machine of 15 cores and 48 GB, which had no build folder from earlier
runs. It rebuilt the release database, ran the ECO on it, wrote the hand-off views from the ECO's
database, ran the model check on those views, signed off both configurations with the release bars,
and ran the project's scripts on both final databases. It ended with exit 0 after 227 minutes; two
sign-off DRC draws of the ECO database (below) ran beside its last 30 minutes and four beside
nothing but each other afterwards.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - minutes
   * - release flow, synthesis to GDS
     - 22:08
     - 23:44
     - 96
   * - ECO: synthesis of the patched RTL, cones, placement
     - 23:44
     - 23:56
     - 12
   * - ECO: held-wire route, plain route
     - 23:56
     - 00:29
     - 33 (9 and 14 of routing)
   * - ECO: extraction, repair, final database, GDS
     - 00:29
     - 00:39
     - 10
   * - views of the ECO database and the model check
     - 00:39
     - 00:50
     - 11
   * - sign-off of the release configuration, project scripts
     - 00:50
     - 01:19
     - 29
   * - sign-off of the ECO configuration, project scripts
     - 01:19
     - 01:55
     - 36

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS melkweg_wc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS melkweg_wc-zero_counters: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both configurations compared their figures with runs/signoff.csv and passed (record, 19 of 19 each).
The lock check was not applicable, since the clone lay outside the folder that holds the locked
limits. ``signoff run ... --only lock`` of each configuration, in a checkout of the same files where
the lock folder is present, passed (2 of 2 and 1 of 1 items). Every project script passed on both
databases: the Vt report, the floorplan check, the four-state run (with the patched lite_regs for the
ECO), the chain flush (16 chains, 7,856 flops), the pass-through check (576 bits) and the model check
on the ECO's views. The check lines, the main items and the script verdicts are in
``runs/signoff_r18.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release (build/melkweg_wc)
     - ECO (build/melkweg_wc_zero_counters), delivered
   * - setup at SS, func
     - +4.2 ps
     - +5.2 ps (mapper_phase into u_mapper.stage1_node[0][6])
   * - hold at FF / SS, both modes
     - +2.9 / +20.4 ps
     - +3.2 / +23.2 ps
   * - port skew at SS, core_clk / fab_clk
     - 50.0 / 26.3 ps (limits 55.6 / 62.5)
     - 50.2 / 25.9 ps
   * - clock slew at TT
     - 35.4 ps
     - 35.4 ps
   * - IR drop VDD / VSS
     - 1.17% / 1.14%
     - 1.17% / 1.14%
   * - power (TT, workload)
     - 91.33 mW
     - 91.33 mW
   * - cells (DEF, without taps and fill), RVT share
     - 54,904, 97.0% (1,649 LVT)
     - 55,003, 96.9% (1,715 LVT), 0 SLVT
   * - bench, coverage
     - 12 of 12 runs, 99.8% lines, 99.0% branches
     - 12 of 12 runs (patched bench), 99.8%, 99.0%
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - routing, DRC, LVS
     - clean
     - clean
   * - frozen against release 1.0.1's database
     - -
     - ports, pins, pin order, outline: 0 changes; placement and clock tree: only the 242 removed
       cells and 2 new flops under except
   * - goals of the change
     - -
     - cells_added 341 (at most 361), cells_moved 0 (at most 361), nets_rerouted 2,870 (at most
       3,202); cells_removed 242, cells_resized 43

Every figure of the release configuration equals run r15's (release 1.0.1), and every figure of
the ECO configuration equals run r17's, the first sign-off of the ECO in a scratch checkout. The
earlier databases were on a machine that has since been replaced, so the files were not compared
byte for byte.

The ECO
-------

The stages ran as eco/zero_counters.mk orders them, each saving its database. Their lines, from
the run's log:

.. code-block:: text

   cones: 683 endpoints changed; values of every net in both netlists, 32 rounds of 256 patterns
   cones: 2427 proofs by z3; 434 rewirings that passed simulation failed their proof
   cones: patched release equals the new netlist at all 10586 endpoints over 8192 further patterns
   cones: 0 registers mended by a release net, 564 by rewiring, 119 by a copied cone
   cones: 0 gates reused, 277 cells added, 119 register inputs rewired, 831 gate pins moved
   cones: 242 dead cells removed
   cones: 64 buffers on new nets of more than 24 loads
   cones: 40 new gates with more than four loads given a stronger drive
   cones: 341 cells added, 242 removed, 586 nets touched
   place: 290 of 290 new cells moved by the legalizer, 264.3 um in all
   place: 555 nets to route, 31 touched nets keep their pins in place
   eco_route: 53209 nets held with 997315 shapes; 3510 nets to route, 2955 of them in 9 crowded tiles of 10 um
   eco_route: 3510 nets routed, 46918.1 um of wire, 0 left without wires
   nets rerouted: 2143, 39769.3 um of wire now, 37874.4 um before
   nets added: 341, 5806.6 um of wire
   nets removed: 242
   repair: setup round 0, 38 endpoints under 2 ps, 65 cells to LVT, worst 5.2 ps
   repair: 1 drivers of loads over 300 ps of slew to LVT
   repair: 0 hold buffers; setup 5.2 ps, hold 3.2 ps before their wires

The held-wire route went from 3,174 violations after its first pass to 0 after its thirteenth (9
minutes); the plain route of the whole block that follows it started from 51 and ended at 0 (14
minutes). Run r17's record counted seven passes for the held-wire route; its log did not survive
the machine, and this run's log of the same inputs shows thirteen, with the same result. Timing
at each step, from the stage reports (setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold FF (ps)
   * - release database
     - +4.2
     - +2.9
   * - cones, placed (release parasitics)
     - +4.2
     - +2.9
   * - routed, extracted
     - -122.9 (TNS -2.06 ns)
     - +3.2
   * - repaired (66 RVT to LVT swaps) and final
     - +5.2
     - +3.2

The project's count (eco/wire_changes.py, which compares each net's wires with the release's) is
2,143 of the release's nets rerouted, 341 added and 242 removed; sign-off's frozen check counts 2,870
nets rerouted by its own rule, which was not traced. The layout picture ``runs/layout_eco.png`` marks
the 341 added cells in red and the 43 release cells resized by the repair in blue (23 of the repair's
66 swaps were of added cells, which stay red), drawn by scripts/layout_picture.py with ``-rd
changes=...`` on the two change reports. They lie together north of the die's middle, with a few
resized cells to the east.

.. image:: layout_eco.png

DRC draws on the ECO database
-----------------------------

The sign-off draws 90 of the die's 450 windows, weighted to those with more wires, so one draw
need not cover the changed area. Seeds 1 to 6 of the ECO configuration's DRC (``signoff run
signoff/melkweg_wc_zero_counters.toml --only drc --seed N -j 2``, each with its own ``--out``) ran
on the release run's ECO database, two beside the run's ECO sign-off and four after it, 42 to 48
minutes each. Every one passed, with no marker in a rule beyond a stock block's (44,204 to 47,408
markers in 14 to 17 such rules a draw).

``scripts/drc_windows.py`` counted the windows covered by the default draw and the six seeds, and,
with ``--cells`` on the final DEF and the cone step's change report, the windows that hold an added
cell:

.. code-block:: text

   build/signoff/melkweg_wc-zero_counters/drc: 90 files, 90 windows, 90 new, 90 covered so far
   FAIL .../s1/drc/window89.gds: no window holds twice as many of its small shapes as any other (48%)
   .../s1/drc: 90 files, 89 windows, 45 new, 135 covered so far
   .../s2/drc: 90 files, 90 windows, 24 new, 159 covered so far
   .../s3/drc: 90 files, 90 windows, 24 new, 183 covered so far
   FAIL .../s4/drc/window88.gds: no window holds twice as many of its small shapes as any other (42%)
   .../s4/drc: 90 files, 89 windows, 12 new, 195 covered so far
   .../s5/drc: 90 files, 90 windows, 14 new, 209 covered so far
   .../s6/drc: 90 files, 90 windows, 15 new, 224 covered so far
   covered 224 of 450 windows; in the least clear file its window held 52% of the small shapes
   added cells: 341 in 17 windows, 17 of them covered

The two FAIL lines are window files that the script could not assign to one window (it exits 1 on
them); they are left out of the count, so the coverage is if anything larger. All 17 windows that
hold an added cell were drawn at least once and are clean. The 2,143 rerouted release nets reach
beyond those windows, and the windows that only their wires cross were not counted. The script's
new option failed, as it should, on a change report that names a cell missing from the DEF (test
input drc_added_unplaced.txt: ``FAIL added cell eco_zero_counters_no_such_cell is not placed``, exit 1).

Not run or not judged
---------------------

* The lock check inside the release run (above); it was run on its own in a checkout of the same files.
* DRC: seven draws covered 224 of the ECO database's 450 windows, all 17 that hold an added cell
  among them; windows crossed only by rerouted wires were not counted, and 226 windows of the ECO
  database were never drawn. The memories are black boxes taken as their LEF pins.
* antennas: the kit has no antenna rules (N/A). rebuilt, levels, faults: nothing listed (N/A).
* The two new flops (u_lite_regs.zero_counters and command_zeroed_q) are plain flops on no scan
  chain, so the chain flush and the scan chain view are those of release 1.0.
* The rtl and equiv checks compare with scan_en at 0 and leave the 16 scan_out ports out.
* LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
  device was extracted.
* The release bench keeps the drive-audit gap of review finding Z6; only the patched bench closes it.
* The bench processes share one random stream, so a coverage build and a plain build run different
  stimulus.
* Margins stay thin: setup +5.2 ps, hold +3.2 ps, core_clk port skew 50.2 of 55.6 ps.

After the release: the hold-buffer step tried
---------------------------------------------

No endpoint of the ECO missed hold, so the repair's hold-buffer step (place a buffer before the data
pin of each endpoint under the target, route the buffers' nets with every other wire held, then the
plain route) had never run. It was tried on a copy of this run's routed and extracted ECO database
with ``ECO_HOLD_TARGET=10`` (ps), so that endpoints under 10 ps of hold get buffers. Two faults
came up and are fixed after release 1.1:

- The step looked up each endpoint's instance by the timer's name, and names with brackets matched
  no database instance (``invalid command name "NULL"``). It now takes the database pin from the
  timer's pin object.
- The timer's path objects were read after the first buffer changed the netlist, and the timer
  stopped on an assertion in its edge table (signal 6). The endpoints are now listed before the
  first edit.

With both fixed, the step placed 54 buffers (BUFx2) and raised the worst hold at FF from 3.2 to
10.1 ps before their wires, with setup unchanged at +5.2 ps. The held-wire route of their 108 nets
kept four shorts on M2 between a buffer's net and a held neighbour for 26 passes (about 1.4 minutes
each), where the held wires left the new pins no way out, and was stopped. The held route of the
repair now stops after eight passes and leaves the rest to the plain route of the whole block that
follows it. In the second trial the held route ended after its eight passes with 108 nets routed
(426.5 um of wire) and the plain route started from four violations. The plain route kept those four violations through
its 13 passes (21 minutes) and ended with them, so the step does not yet give a clean route where a
buffer lands beside held wires. Timing with the buffers' wires extracted was not measured. The
hold-buffer step therefore stays unproven: a hold miss in a later ECO would need those shorts mended
(for instance by releasing the neighbours' nets around each buffer, as the cone step's route does in
crowded tiles) before sign-off.

These changes alter eco/zero_counters_repair.tcl and eco/zero_counters_common.tcl, which release
1.1's ECO stages read, so ``make`` redoes those stages on the next build. At the target of 0 ps no
endpoint takes a buffer and the held route of the cone stage keeps the router's own pass limit, so
the result should equal this run's; that rebuild has not been run.
