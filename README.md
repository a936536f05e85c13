# melkweg_wc

melkweg_wc is the mirrored write-cache engine of a RAID-on-chip controller. It keeps the metadata of a
256 MiB write cache held in DDR (4,096 lines of 64 KiB in 1,024 sets of 4 ways), admits host commands
against it one lookup every two cycles, destages dirty lines to both members of a RAID-10 or RAID-1E
mirror, picks the copy for each read miss, and carries the 576-bit host fabric bus across the block in
exactly two fabric cycles. It tracks 12 drives (NUM_DRIVES) and is one flat ASAP7 block with 16 SRAM
macros, built from RVT and LVT cells only (no SLVT), for 900 MHz at SS (0.63 V, 100 C). A derivative that
tracks all 16 drives, melkweg_wc_d16, is built from the same sources. Release 1.2 (commit cc0df07, run r21)
delivers both blocks from one commit, each signed off with the release bars. Run r22 signed all three
configurations again at commit f4d5fda, whose workload measures the destage rate with the DDR's first beat
at the specified bound of 254 cycles.

![layout of the routed block, drawn by scripts/layout_picture.py](runs/layout.png)

The picture is the final database of release 1.0, run r14, which release 1.0.1 (run r15) rebuilt byte for byte
(293.76 x 145.80 um core). Release 1.1 keeps every cell of it in place; its ECO's new and resized cells are
marked in [runs/layout_eco.png](runs/layout_eco.png). Release 1.2 changes only Vt masters in the release
database, of 141 logic cells and of some filler and decap cells (section Release 1.2). The tag banks stand along the
north edge and the dirty and in-flight banks along the south edge of the west region, the drive queues in
the north-east and the staging banks in the south-east. The ddr_ pins sit on the south edge between the
in-flight and staging banks, where the standard-cell rows reach it. The two fabric stages fill 12 um
columns along the west and east core edges. The derivative's picture is in section Derivative melkweg_wc_d16.

## Targets and results

All figures come from run r22 ([runs/r22_ddr_bound.rst](runs/r22_ddr_bound.rst)): one `make signoff CORES=12
SIGNOFF_FLAGS="-j 8 --release"` from a clean checkout of commit f4d5fda beside the locked limits, with the
release bars and the lock judged, key lines in [runs/signoff_r22.txt](runs/signoff_r22.txt). They equal
release 1.2's (run r21) except the power, which follows the workload. The melkweg_wc
column is release 1.1 as delivered, the final database of the counter-zero ECO; the melkweg_wc_d16 column is
the derivative's final database. A row that names another source says so. Figures that rest on the
typical-only SRAM views (timing derated by 10%, power and drop) are estimates.

| target | specification | melkweg_wc (release 1.1, ECO database) | melkweg_wc_d16 | from | state |
|---|---|---|---|---|---|
| setup at SS with 5% OCV, mode func | slack >= 0 at 900 MHz | +3.25 ps (cpl_valid into u_completion_unit.input_queue); release database +4.06 ps | +8.66 ps (mapper stage2_odd_remainder into secondary_row) | r22 sign-off | met |
| setup, mode shift (100 MHz) | slack >= 0 | met in every corner; the views read the signed shift figures in OpenSTA | the same | r22 sign-off and model check | met |
| hold at SS and FF, both modes | slack >= 0 | +3.15 ps at FF, +23.16 ps at SS; release database +2.90 and +20.41 ps | +5.60 ps at FF, +12.36 ps at SS | r22 sign-off | met |
| no SLVT in netlist, DEF and GDS | 0 cells | 0 in synth.v, final.def and final.gds, and in the delivered netlist and GDS | 0, the same files | r22 Vt report | met |
| RVT share of standard cells | >= 25% | 97.0% (53,359 RVT, 1,644 LVT; taps, filler and decap not counted); release database 97.1% | 96.7% (55,961 RVT, 1,914 LVT) | r22 Vt report of the DEF and GDS | met |
| command to admit or stall response | <= 6 cycles | 5 (4 or 5 with the slot phase) | 5 | bench, run workload | met |
| set state written in one cycle seen by the next slot | next cycle | back-to-back same-set cases pass | the same | bench, run commands | met |
| lookup rate | one every 2 cycles | 2.0 cycles a lookup | 2.0 | bench, run workload | met |
| 64 KiB line destaged to both copies | <= 4,096 cycles, with the DDR's first beat up to 254 cycles after its address | 4,096 with every first beat 254 cycles after its AR handshake or right behind the burst ahead; 4,104 at 256 cycles (`make destage-bad`) | 4,096 at 254 cycles | r22 bench, run workload | met |
| pass-through | exactly 2 fabric cycles | 2 cycles; two fab_clk registers on all 576 bits | the same | bench; pass-through check on r22 | met |
| static IR drop per rail | <= 2.5% | 1.17% VDD, 1.14% VSS at 91.30 mW | 1.17% VDD, 1.17% VSS at 91.77 mW | r22 sign-off | met |
| DRC, routing and LVS | clean | clean, no class beyond a stock block's, on every window drawn: on the ECO database 224 of 450 windows in 7 draws (r18), all 17 windows with an added cell among them | clean on every window drawn, 344 of 496 windows in 26 draws (r22) | r22 sign-off and draws | met on the windows drawn |
| clock pin slew at TT | <= 60 ps | 35.4 ps | 36.1 ps | r22 sign-off | met |
| registers at ports near the mean clock arrival | within 5% of the period | core_clk 50.2 ps against 55.6 ps, fab_clk 25.9 ps against 62.5 ps at SS, no register over | core_clk 33.5 ps, fab_clk 46.6 ps | r22 sign-off | met |
| slew, capacitance, port buffers | Liberty limits, a buffer at each port | 0 pins over (worst 308.2 ps against 320 ps), every port buffered | 0 pins over (worst 308.1 ps), every port buffered | r22 sign-off | met |
| scan | 16 chains, 3 fabric of 384, 13 core within 10% | 16 chains, 7,856 flops flushed; the ECO's two new flops are on no chain | 16 chains, 8,378 flops flushed, the counter-zero flops on chain 5 | chain flush on r22 | met |
| size | about 50,000 cells as placed | 55,003 placed standard cells without taps and fill at NUM_DRIVES 12 (39,397 at synthesis) | 57,875 at NUM_DRIVES 16 (42,126 at synthesis) | r22 sign-off and Vt report | planned size corrected in the specification |
| die area (goal) | <= 43,785 um2; derivative <= 45,073 um2 | 43,784 um2 | 45,072 um2 | r22 sign-off | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs of the patched bench, 99.8% lines, 99.0% branches, 29 of 30 and 19 of 20; the release bench the same on the release RTL | 12 of 12 runs of the derivative's bench, 99.8% lines, 99.2% branches, 29 of 30 and 19 of 20 | r22 sign-off | met |

## Release 1.2

Release 1.2 is commit cc0df07. It delivers release 1.1 and the 16-drive derivative melkweg_wc_d16 from one
commit. One `make signoff CORES=12 SIGNOFF_FLAGS="-j 8 --release"` from a clean checkout beside the locked
limits, with an empty build folder (run r21, [runs/r21_release.rst](runs/r21_release.rst), 264 minutes),
ran both blocks' flows side by side, wrote both sets of hand-off views, and ended with **SIGNOFF PASS** for all
three configurations under the release bars, the lock judged in each: melkweg_wc (29 passed),
melkweg_wc-zero_counters (30 passed) and melkweg_wc_d16 (29 passed). The model check passed on the
views of the ECO database and of the derivative, and the Vt report, floorplan check, four-state run, chain
flush and pass-through check passed on every final database. signoff/pending holds no row.

Release 1.1 as rebuilt here differs from run r18 in the Vt masters only. Commit 374c988 makes the flow's Vt
stage read the parasitics before the constraints, as sign-off does, and adds a repair stage that judges
each corner and mode; the repair stage found nothing on the release database. With the constraints read first, the
port budgets of core_clk had taken their reference pin from clock arrivals without wires (traced in run
r20); the corrected stage starts with 17 fewer endpoints under its target and swaps 1,052 cells to LVT
instead of 1,121. Placement and wires equal r18's. The ECO repeats r18 step for step, with the
same 341 cells added, 242 removed, 43 resized, 0 moved and 2,870 nets rerouted, and the same 66 swaps.

| figure | r18 (release 1.1) | r21 (release 1.2) | cause of the difference |
|---|---|---|---|
| release database: LVT cells, setup, hold FF / SS | 1,649, +4.2 ps, +2.9 / +20.4 ps | 1,578, +4.06 ps (output egr_cmd_mask[0]; +4.16 between registers), +2.90 / +20.41 ps | the corrected Vt stage (141 cells of another Vt) |
| ECO database: setup at SS | +5.2 ps | +3.25 ps | the input path cpl_valid into u_completion_unit.input_queue[0][3] was all LVT in r18; in r21 it is +4.7 ps on the release database, above the 2 ps target, and the ECO's database makes it 1.7 ps slower, still above the ECO repair's target |
| ECO database: hold FF / SS | +3.2 / +23.2 ps | +3.15 ps / +23.16 ps | |
| ECO database: cells added, removed, resized, moved, nets rerouted | 341, 242, 43, 0, 2,870 | 341, 242, 43, 0, 2,870 | |
| ECO database: LVT cells, RVT share | 1,715, 96.9% | 1,644, 97.0% | the release database's Vt mix |

What is open in release 1.2, none of which fails a target:

- DRC: each sign-off draws about a fifth of the windows. On r22's derivative database the default draw
  and seeds 1 to 25 covered 344 of 496 windows (69%), all clean; the 152 windows left lie mostly over the
  macro banks and along the top and bottom rows. Release 1.1's figures stand as under Release 1.1, and
  release 1.2's release and ECO databases had only the default draw.
- Margins of release 1.1 stay thin: setup +3.25 ps, hold +3.15 ps, core_clk port skew 50.2 ps of 55.6 ps.
- Mutant 24 of the derivative (and mutant 22 of the release) survives. `make depth-proof` proves the
  invariant that makes it harmless for all 16 drives, under four assumptions on the clients that are not
  proven (Specification, section Derivative at 16 drives).
- The items open under Release 1.1 stand: the two counter-zero flops are on no scan chain in release 1.1,
  the ECO's hold-buffer step is not shown to route cleanly, the release bench keeps review finding Z6's gap,
  and the bench processes share one random stream.

## Release 1.1

Release 1.1 is commit bf42bd0. It adds CTRL.zero counters (bit 5), a write-one bit that clears every event
counter and DRIVE_COMMANDS[d] while traffic runs, as a functional ECO on the routed database of release
1.0.1, so that the released design stays as signed and `make` still rebuilds it. The delivered design is the
ECO's final database: `make views` writes every hand-off view from it. One `make signoff CORES=12
SIGNOFF_FLAGS="-j 8 --release"` from a clean checkout with an empty build folder (run r18, 227 minutes on a
new machine) rebuilt the release, ran the ECO and the views, and ended with **SIGNOFF PASS** for both
configurations under the release bars: melkweg_wc (28 passed) and melkweg_wc-zero_counters (29 passed,
frozen and the change's goals among them). The model check passed on the ECO's views, and the Vt report,
floorplan check, four-state run, chain flush and pass-through check passed on both final databases. The
lock check was not applicable in that clone, which lay outside the folder of the locked limits; it passed
on its own (`--only lock`) for both configurations in a checkout of the same files. Records:
[runs/r18_release.rst](runs/r18_release.rst) (the release run) and
[runs/r17_eco_rewire.rst](runs/r17_eco_rewire.rst) (how the ECO came to its form).

How the change is made: the RTL and bench changes are patches in eco/, which make applies to copies
under build/. eco/zero_counters.mk synthesizes the patched RTL, mends each changed register on the release
database by the cheapest change that z3 proves (a release net, pins of the register's own gates moved to new
signals, or a copied cone), places the new cells with every other cell locked, routes the changed nets with
every other wire held and then once plainly, extracts in a session of its own, repairs on the extracted
parasitics, fills and writes the GDS. Its sign-off configuration, signoff/melkweg_wc_zero_counters.toml,
holds the result to the release's ports, pins, pin order, outline, placement and clock tree, with only the
removed cells and the new flops under except, and sets goals on the change counted before the ECO ran.

| figure (run r18) | release database | ECO database, delivered |
|---|---|---|
| cells added, removed, resized, moved | - | 341, 242, 43, 0 (goals: at most 361 added, 361 moved) |
| nets rerouted | - | 2,870 (goal: at most 3,202) |
| setup at SS | +4.2 ps | -122.9 ps after routing, +5.2 ps after 66 RVT-to-LVT swaps |
| hold at FF / SS | +2.9 / +20.4 ps | +3.2 / +23.2 ps, no hold buffer needed |
| port skew core_clk / fab_clk | 50.0 / 26.3 ps | 50.2 / 25.9 ps |
| IR drop, power | 1.17%, 91.33 mW | 1.17%, 91.33 mW |
| RVT share, SLVT | 97.0%, 0 | 96.9%, 0 |

What is open in release 1.1, none of which fails a target:

- The two new flops (zero_counters and command_zeroed_q) are plain flops on no scan chain.
- DRC: each sign-off draws 90 of the 450 windows; seven draws of the ECO database covered 224 windows, among them all 17 that hold an added cell, and
  226 were never drawn (windows crossed only by rerouted wires were not counted).
- The release bench keeps the drive-audit gap of review finding Z6; the patched bench closes it.
- The bench processes share one random stream, so a coverage build and a plain build run different
  stimulus.
- Margins stay thin (setup +5.2 ps, hold +3.2 ps, core_clk port skew 50.2 of 55.6 ps), and the weaknesses
  listed under release 1.0 hold for release 1.1 too.
- No endpoint of the ECO missed hold, so the repair's hold-buffer step did not run in release 1.1. A trial
  afterwards with a 10 ps target (r18 record) found and fixed two faults in that step and placed 54 buffers
  (hold 3.2 to 10.1 ps before wires), but the routing of their nets ended with four shorts against
  neighbouring wires, so the step is not yet proven.

## Release 1.0.1

Release 1.0.1 is commit 1d6a697, with the RTL and layout of release 1.0. One `make signoff CORES=12
SIGNOFF_FLAGS="-j 8 --release"` from a clean checkout with an empty build folder (run r15, 76 minutes) ended
with **SIGNOFF PASS** under the release bars, and every project script passed. Its final DEF equals
release 1.0's byte for byte. The release changes three things ([runs/r15_release.rst](runs/r15_release.rst)):

- The shift constraints hold scan_en on the scan flops' SE pins instead of the port, so OpenSTA follows
  lite_clk through the lite clock gate. The delivered netlist, SPEF and shift SDC now read +20.4 ps hold at
  SS and +2.9 ps at FF in OpenSTA, the signed figures (release 1.0's file read -53.2 and -57.3 ps), and the
  model check fails on a negative slack of the delivered views in either mode.
- The sign-off DRC draws 90 of the die's 450 windows. The default draw and seeds 1 to 19 covered 300
  windows, all clean. The 150 never drawn lie mostly over the macros and in the sparse middle of the die.
- The text on the surviving mutants and the bench count now says what the specification says.

## Release 1.0

Release 1.0 is commit 0610a70. One `make signoff CORES=12 SIGNOFF_FLAGS="-j 8 --release"` from a clean
checkout with an empty build folder (run r14) built every stage, the views and the model check, and
ended with **SIGNOFF PASS** under the release bars. The Vt report, floorplan check, four-state run,
chain flush, pass-through check and model check passed in the same run. The pending list is empty, so
the block is signed off at 900 MHz with no SLVT cell and the pass-through at two cycles. The record of
the release, with every target, what was not run and what was not judged, is
[runs/r14_release.rst](runs/r14_release.rst). The attempt before it (run r13, commit 191d7d0) also ended
SIGNOFF PASS, but its floorplan check stopped on the routed database, which commit 0610a70 fixed.

The margins are thin (setup +4.2 ps, hold +2.9 ps, core_clk port skew 50.0 of 55.6 ps). Known weaknesses,
none of which fails a target:

- The flow stages before the final one read the constraints before their parasitics, so their port
  budgets count from a register chosen on clock arrivals without wires, a few ps off sign-off's choice.
- Hold ECOs on the routed database are Vt swaps only. Adding and routing hold buffers there was not made
  to work.
- Two mutants of the standard draw survive (22 and 95). Neither changes a value that the design uses: one changes
  the slot choice only when a drive has no free slot, when no slot is allocated, and one forces a bit that every
  READ already carries.
- Power and IR drop rest on estimated macro powers, and the memories' timing on typical-only views.
- The release bench's reference model records a drive's expected data only when both copies of a destage
  complete OK, so its drive audit misses a copy that completed OK beside a failed one (review finding Z6).
  The patched bench of release 1.1 records every OK completion.

## Derivative melkweg_wc_d16 (16 drives)

melkweg_wc_d16 tracks all 16 of the controller's drives, so that an array can span every drive. It is a
second block built by `make` from the same sources: rtl/ with release 1.1's counter-zero change applied to
a copy, at NUM_DRIVES 16, with the top renamed so that a chip can hold both blocks, through the release's
flow scripts into `build/melkweg_wc_d16/` (d16/d16.mk). Clocks, ports, budgets, memories and bench figures
are the release's. Its bench is the patched bench with d16/bench.patch, which adds 16-drive cases to seven
of the twelve runs; `make d16-bench-twelve` shows those seven failing on its RTL at 12 drives.

![layout of the derivative, drawn by scripts/layout_picture.py](runs/layout_d16.png)

The picture is the final database of runs r20 and r21 (byte-equal DEFs). Its first full pass (run r19,
[runs/r19_d16_first_pass.rst](runs/r19_d16_first_pass.rst)) failed on slew (a scan stitch across the macro
channel at a weak flop output, 402.9 ps, and a tie cell shared by four reset synchronizers and ten ports) and
had no record row. Run r20 closed it with the flow's repair stage: a tie cell for each far load, a buffer
beside the stitch's driver, delay buffers on six SI pins, the changed nets routed with the rest held, the Vt
stage again to +8 ps; and traced the flow's hold misreading (-1.8 against +1.94 ps) to the Vt stage reading
its constraints before its parasitics. Run r21 rebuilt it from an empty build folder inside the release
run, with the release bars and the lock judged, to the same DEF and the same figures.

| figure | derivative (runs r20 and r21) | target |
|---|---|---|
| outline | 300.24 x 150.12 um die (45,072 um2), 298.08 x 147.96 um core, 548 rows, 51.1% at the start | 2:1 at 52%; die_area_um2 goal at most 45,073 |
| setup at SS / hold at FF and SS | +8.66 ps / +5.60 and +12.36 ps, both modes | >= 0 |
| slew | worst 308.1 ps at SS, 0 pins over | <= 320 ps |
| port skew core_clk / fab_clk | 33.5 / 46.6 ps | 55.6 / 62.5 ps |
| IR drop, power | 1.17% VDD, 1.17% VSS at 91.81 mW | <= 2.5% |
| cells | 42,126 synthesized, 57,875 placed without taps (96.7% RVT, 1,914 LVT, 0 SLVT) | about 60,000 planned |
| bench figures | lookup 2.0 cycles, destage 4,096, admit 5, fabric 2 | 2, 4,096, 6, exactly 2 |
| bench, coverage, mutants | 12 of 12, 99.8% lines, 99.2% branches, 29 of 30 and 19 of 20 | all, 90%, 85% and 70% |
| scan | 16 chains, every flop flushed | 16 chains |
| DRC | clean on 344 of 496 windows drawn (run r22: default draw and seeds 1 to 25) | clean |

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, pipeline, destage and replay, resets, clocks, memories, floorplan, power and size |
| [doc/interface.rst](doc/interface.rst) | ports, encodings, registers, and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | duties of the back end, DDR port, firmware and host; pin order; IR share |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/models.rst](doc/models.rst) | the Murphi protocol models, their findings and what they leave out |
| [runs/index.rst](runs/index.rst) | the table of flow runs and a record of each run that decided something |

## RTL freeze

The RTL was frozen at commit f4cec65 for the first full pass (r06). Two changes followed, each with its
reason. Commit c8f7049 registers lite_phase, the DDR read beats and the reset of the lite readies, and
selects the tag bank from its own register (r06 reports). Commit 7bb4f2c keeps an aborted destage entry
from replaying, as the specification requires (review finding F4, run abort_reset failed before it). Any
later RTL change needs a reason from a report, a review finding or a failing test.

The outline is fixed from the synthesized area at 52% starting utilization, 2:1 with the long side
east-west: 5,863 um2 of standard cells after the scan swap and 16,152 um2 of macros give 42,336 um2 at 52%,
and rows are added until the core top lies on the M4 track pitch, so the core is 293.76 x 145.80 um (540
rows, die 295.92 x 147.96 um) and the start is 51.4% (51.6% with commit c8f7049).

## Building and testing

Tools: the `signoff` command (the project's sign-off, `signoff help`), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, z3 (the ECO's cone step proves its rewiring with it), rumur
(Debian package) for the protocol models, and SymbiYosys with yices for the depth proof. The ASAP7
kit is read from `$FLOW_HOME/platforms/asap7`; `make setup` makes a run-time copy of it without any SLVT
view under `build/`.

| command | what it does | time on 8 threads |
|---|---|---|
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the same design, bench and mutants checks of the zero-counters ECO configuration on the patched RTL and bench, lock, design, bench, coverage and mutants of the derivative, the four-state run on all three RTLs, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check | about 20 min (13 min on 15 cores at commit c0846f3, derivative included) |
| `make gds` | synthesis, floorplan, placement, clock tree, global and detailed routing, the ECO stage on extracted parasitics, final database and GDS under `build/melkweg_wc/` | 96 min in r18 |
| `make eco-zero-counters` | the zero-counters ECO on the release's final database (eco/zero_counters.mk): patched RTL and bench copies, synthesis, cones, placement, routing, extraction, repair, fill and GDS under `build/melkweg_wc_zero_counters/` | 55 min more in r18 |
| `make views` | the hand-off views from the ECO's final database into `build/melkweg_wc_zero_counters/views/`, and the check of the timing models against the block | 11 min more in r18 |
| `make signoff` | both blocks side by side (`make -j 2`, each flow at its own 8 threads): `make gds`, the ECO and `make views` for release 1.1, `make d16-gds` and the derivative's views; then the whole `signoff run` of all three configurations (`SIGNOFF_FLAGS`, by default `-j CORES`; a release adds `--release`), and on each delivered database the Vt report, the floorplan check, the four-state run, the chain flush, the pass-through check and the model check | 128 min in r22 (264 in r21 on another machine) |
| `make d16-gds`, `make d16-signoff` | the derivative melkweg_wc_d16 alone: to GDS under `build/melkweg_wc_d16/`, then its views, model check, `signoff run signoff/melkweg_wc_d16.toml` and the project's scripts on its databases | 116 min to GDS and 45 of sign-off in r19, 47 more for the repair stage in r20 |
| `make d16-bench-twelve` | the derivative's bench on its RTL at 12 drives, which passes when exactly the seven runs with 16-drive cases fail | about 2 min |
| `make model` | both Murphi models and their seeded counterexample runs (not in CI) | about 5 min |
| `make destage-bad` | the release bench and goals with every DDR first beat at 256 cycles (tests/cases/ddr_first_beat_256.patch), which must fail the destage goal (4,104 cycles, not in CI) | under 1 min |
| `make depth-proof`, `make depth-proof-bad` | SymbiYosys proof that each drive's queue depth counts its busy slots (16 k-induction tasks, a fill run and its cover), and the same tasks on two broken copies, which must fail (not in CI) | about 5 and 3 min |

`build/` is a work folder and is never committed. Every result is rebuilt from the committed files, and a
stage is redone only when the content of its inputs changes. The thread count is one of those inputs,
because OpenROAD's results repeat exactly only at a fixed count: a target made with another `CORES` than
the build folder's redoes every stage from synthesis.

The project's own checks, each seen to fail on an input in `tests/cases/`: `scripts/four_state.sh` (no
control output unknown after reset, Icarus), `scripts/vt_report.tcl` (no SLVT in the netlist, DEF and GDS,
RVT share of standard cells), `scripts/floorplan_check.tcl` (utilization, outline, macro regions and
orientation, keep-outs, pin sides, layers, chains), `scripts/chain_flush.py` (a pattern through all 16
chains), `scripts/passthrough_check.tcl` (exactly two fab_clk registers on every fabric bit), `scripts/model_check.tcl`
(the Liberty views' port arcs at SS and FF against the block's own timing with parasitics, and no negative
slack on the delivered netlist, SPEF and SDC of either mode at SS and FF), `scripts/drc_windows.py` (which
windows of the die the sign-off DRC runs covered, counted from their window files, and with `--cells` which
windows that hold a change's added cells were drawn), `formal/drive_queues_depth.sv` (the depth proof,
`make depth-proof-bad`), and
`flow/ci_checks.tcl` (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies).
Skew at port registers is judged by the clocks check of `signoff` itself, so the project has no script for it.
