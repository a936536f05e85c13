# melkweg_wc

melkweg_wc is the mirrored write-cache engine of a RAID-on-chip controller. It keeps the metadata of a
256 MiB write cache held in DDR (4,096 lines of 64 KiB in 1,024 sets of 4 ways), admits host commands
against it one lookup every two cycles, destages dirty lines to both members of a RAID-10 or RAID-1E
mirror, picks the copy for each read miss, and carries the 576-bit host fabric bus across the block in
exactly two fabric cycles. It tracks 12 drives (NUM_DRIVES) and is one flat ASAP7 block with 16 SRAM
macros, built from RVT and LVT cells only (no SLVT), for 900 MHz at SS (0.63 V, 100 C).

![layout of the routed block, drawn by scripts/layout_picture.py](runs/layout.png)

The picture is the GDS of run r06 (293.76 x 145.80 um core): the tag banks stand along the north edge and
the dirty and in-flight banks along the south edge of the west region, the drive queues in the north-east
and the staging banks in the south-east over the DDR pins; only M1 to M3, M7 and the M8/M9 mesh are drawn.

## Targets and results

All figures come from run r06 ([runs/r06_main_run.rst](runs/r06_main_run.rst), RTL commit f4cec65,
`signoff run --record`, key lines in [runs/signoff_r06.txt](runs/signoff_r06.txt)) and from the bench on the
current RTL. Figures that rest on the typical-only SRAM views (timing derated by 10%, power and drop) are
estimates.

| target | specification | measured | from | state |
|---|---|---|---|---|
| setup at SS with 5% OCV, mode func | slack >= 0 at 900 MHz | -155.7 ps signed (DDR read beats into the staging macros, lite_awready); -0.1 ps in the flow at global route with the fixes of c8f7049 | r06 sign-off; r07 global route | open |
| setup, mode shift (100 MHz) | slack >= 0 | +1,121.7 ps | r06 sign-off | met |
| hold at SS and FF, both modes | slack >= 0 | -88.4 ps (SS), -88.0 ps (FF) signed, DDR read beats into the staging macros; +10.0 ps at FF in the flow at global route with c8f7049 | r06 sign-off; r07 global route | open |
| no SLVT in netlist, DEF and GDS | 0 cells | 0 in synth.v, final.def and final.gds | r06 Vt report | met |
| RVT share of standard cells | >= 25% | 95.8% (51,608 RVT, 2,258 LVT) | r06 Vt report of the GDS | met |
| command to admit or stall response | <= 6 cycles | 5 (4 or 5 with the slot phase) | bench, run workload | met |
| set state written in one cycle seen by the next slot | next cycle | back-to-back same-set cases pass | bench, run commands | met |
| lookup rate | one every 2 cycles | 2.0 cycles a lookup | bench, run workload | met |
| 64 KiB line destaged to both copies | <= 4,096 cycles | 4,096 | bench, run workload | met |
| pass-through | exactly 2 fabric cycles | 2 cycles; two fab_clk registers on all 576 bits | bench; passthrough check on r06 | met |
| static IR drop per rail | <= 2.5% | 7.9% VDD, 6.4% VSS at 91.3 mW | r06 sign-off | open |
| DRC and LVS | clean | LVS clean; 66 markers of M6.W.2 at power-grid via stacks | r06 sign-off | open |
| clock pin slew at TT | <= 60 ps | 366 ps on 2 fabric stage-2 flops | r06 sign-off | open |
| registers at ports near the mean clock arrival | within 5% of the period or 30 ps | passes, port skew 53.9 ps | r06 sign-off | met |
| slew, capacitance, port buffers | Liberty limits, a buffer at each port | 310 fabric inputs up to 0.66 ns; 257 ports unbuffered | r06 sign-off | open, flow fix in b30d86e |
| scan | 16 chains, 3 fabric of 384, 13 core within 10% | 16 chains, 7,591 flops flushed | chain flush on r06 | met |
| size | about 50,000 cells as placed | 53,866 placed at NUM_DRIVES 12 (38,870 at synthesis) | r06 sign-off | planned size corrected in the specification |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | 11 of 11 runs, 99.6% lines, 98.9% branches, 29 of 30 and 19 of 20; run abort_reset, outside the run list, fails on the RTL (review finding F4) | `signoff run --only lock,design,bench,coverage,mutants` on commit c15d440, build/signoff-bench-final | met, F4 open |

Run r07 ([runs/r07_timing_fixes.rst](runs/r07_timing_fixes.rst)) takes the RTL of commit c8f7049 to -12.9 ps
after the clock tree and -0.1 ps at global route, but its detailed routing did not converge within the
session (27,672 violations after the third pass, against 1,708 in r06), so it has no sign-off run yet.
The causes and tested fixes of the IR drop, the M6.W.2 markers and the slow clock pins are in
[runs/r08_grid_trial.rst](runs/r08_grid_trial.rst). Run r09 ([runs/r09_grid_and_ports.rst](runs/r09_grid_and_ports.rst),
flow commit 7f567ac) puts them into the flow with the port buffers inserted at placement, and reaches
-9.0 ps setup and +10.0 ps hold at global route without overflow, but its detailed routing had not converged
when the session ended (8,948 violations after nine passes, most in the south-east corner), so the last
signed figures are still those of r06.

The block is **not signed off**: the items open in [signoff/pending](signoff/pending) are listed there with
their figures, and the last whole `signoff run` ended with SIGNOFF FAIL: its remaining misses are setup and hold slack, IR drop, one DRC rule, clock slew on two fabric flops and slew on the fabric's stage-2 inputs (the other failures were rows left in the pending list, since removed).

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

The RTL was frozen at commit f4cec65 for the first full pass (r06). One change followed, with its reason
from the r06 reports: commit c8f7049 registers lite_phase, the DDR read beats and the reset of the lite
readies, and selects the tag bank from its own register. Any later RTL change needs a reason from a report, a
review finding or a failing test.

The outline is fixed from the synthesized area at 52% starting utilization, 2:1 with the long side
east-west: 5,863 um2 of standard cells after the scan swap and 16,152 um2 of macros give 42,336 um2 at 52%,
and rows are added until the core top lies on the M4 track pitch, so the core is 293.76 x 145.80 um (540
rows, die 295.92 x 147.96 um) and the start is 51.4% (51.6% with commit c8f7049).

## Building and testing

Tools: the `signoff` command (the project's sign-off, `signoff help`), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and rumur (Debian package) for the protocol models. The ASAP7
kit is read from `$FLOW_HOME/platforms/asap7`; `make setup` makes a run-time copy of it without any SLVT
view under `build/`.

| command | what it does | time on 8 threads |
|---|---|---|
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants`, the four-state run, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check | about 20 min |
| `make gds` | synthesis, floorplan, placement, clock tree, routing, final database and GDS under `build/melkweg_wc/` | about 1 hour 20 minutes |
| `make signoff` | `make gds`, then the whole `signoff run`, the Vt report, the floorplan check, the chain flush and the pass-through check | about 20 minutes more |
| `make model` | both Murphi models and their seeded counterexample runs (not in CI) | about 5 min |

`build/` is a work folder and is never committed. Every result is rebuilt from the committed files, and a
stage is redone only when the content of its inputs changes.

The project's own checks, each seen to fail on an input in `tests/cases/`: `scripts/four_state.sh` (no
control output unknown after reset, Icarus), `scripts/vt_report.tcl` (no SLVT in the netlist, DEF and GDS,
RVT share of standard cells), `scripts/floorplan_check.tcl` (utilization, outline, macro regions and
orientation, keep-outs, pin sides, layers, chains), `scripts/chain_flush.py` (a pattern through all 16
chains), `scripts/passthrough_check.tcl` (exactly two fab_clk registers on every fabric bit), and
`flow/ci_checks.tcl` (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies).
Skew at port registers is judged by the clocks check of `signoff` itself, so the project has no script for it.
