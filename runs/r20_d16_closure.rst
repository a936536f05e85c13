r20: the derivative closed by a repair stage on extracted parasitics
===================================================================

Run r19 left melkweg_wc_d16 with slew over the 320 ps limit and thin margins. This run added a repair
stage to the flow (commit 374c988: flow/repair.sh, flow/judge.tcl, flow/repair.tcl,
flow/repair_route.tcl, targets per block in flow/closure.tcl) and corrected the Vt stage's order of
parasitics and constraints (flow/eco.tcl), then rebuilt the derivative from its routed database of run
r19, whose earlier stages' inputs did not change:

.. code-block:: text

   make d16-repair CORES=12                                 09:24 to 10:35
   make d16-signoff CORES=12 SIGNOFF_FLAGS="-j 12 --record" 10:38 to 11:42

Causes, read on the routed database of r19
------------------------------------------

Each pin over the limit was traced to its net (scripts in build, one openroad session on final.odb):

.. list-table::
   :header-rows: 1

   * - pins
     - net, driver, loads, wire
     - cause and fix
   * - u_egress_port.data_queue[0][32] SI 402.9 ps, _70362_ A1, _50907_ B, _49476_ A, send_beat[7] QN
       (394 ps), SS
     - _02400_, driven by u_destage_engine.send_beat[7] (SDFHx1 QN) at (226.7, 13.2) um, three logic
       loads within 1 um and the scan stitch to data_queue[0][32] at (246.9, 86.7) um; 96.4 um routed,
       72 um of it on M5
     - A scan stitch across the macro channel. Chain 14 visits a cluster of 17 destage flops at the south
       edge (y 6 to 13 um) between flops at y 93 and y 86 um; the cluster lies away from both ends of the
       chain, whose ports are on the north edge, so no order within the chain avoids entering and leaving
       it (the stitch into it, from out_read, is 102 um). Of 8,378 stitches 15 exceed 80 um, 13 of them
       from the scan_in ports. Fix: the far load moves to a BUFx4 beside the driver, so the weak QN
       drives only its three near loads.
   * - core reset synchronizer D and SETN, core-lite synchronizer SETN; 320.2 ps TT, 322.6 ps FF
     - _40140_, one TIEHIx1 at (127.5, 147.7) um driving the D and SETN pins of all four reset
       synchronizers (12 pins) and ten constant DDR output ports (ddr_arsize, ddr_arlen, ddr_arburst);
       171 um, 150 um of it on M3
     - A shared tie net with fan-out to synchronizers 52 um away and to ports. Fix: each far load
       instance and each far port gets its own tie cell beside it (14 tie cells).

The derivative's hold at FF was under +5 ps on six SI pins (scan shift paths, 1.94 to 4.46 ps): one
delay buffer (BUFx2) each, beside the endpoint, with 439 to 913 ps of setup slack there.

Hold correlation
----------------

The flow's Vt stage read hold -1.9 ps before and -1.8 ps after its swaps, the final stage's FF report
+1.9 ps and sign-off +1.94 ps. The same database and parasitics (eco.odb, routed.spef of r19) were timed
four ways:

.. list-table::
   :header-rows: 1

   * - corners loaded
     - order
     - worst hold
   * - SS, TT, FF
     - constraints, then parasitics (the Vt stage)
     - -1.8 ps, scan_in[4] to u_lookup_pipeline.c_dirty_word[18] SI
   * - FF
     - constraints, then parasitics
     - +1.94 ps
   * - SS, TT, FF
     - parasitics, then constraints (the final stage)
     - +1.94 ps
   * - FF
     - parasitics, then constraints
     - +1.94 ps

The port budgets take their reference pin from the clock arrivals when the constraints are read. Read
before the parasitics, those arrivals had no wires, and with three corners the chosen core_clk reference
was u_destage_engine.clm_set[4] CLK (202.6 ps at FF) instead of u_drive_queues.free_map[0][20] CLK
(206.7 ps): the scan_in[4] path's launch moved 4.1 ps. flow/eco.tcl now reads the parasitics first, as
flow/final.tcl does, and its "before" hold read +1.9 ps in this run. The repair stage's judgement
(flow/judge.tcl) loads one corner and one mode a session, as sign-off does; its figures equalled
sign-off's to 0.01 ps on r19's database (setup +2.97, hold +1.94 FF, +4.41 SS, the same slew pins) and
on this run's (setup +8.66, hold +5.60 FF, +12.36 SS).

The repair stage
----------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - Vt stage on r19's routed database (target +8 ps)
     - 1,573 of 2,200 LVT back to RVT, 1,920 to LVT in five rounds, setup +8.7 ps, hold +1.9 ps
     - 22
   * - judgement, 6 sessions
     - 8 pins over 310 ps (SS), 3 at TT and FF; 6 hold endpoints under 5 ps
     - 2
   * - edits and legalization
     - 21 cells: 14 TIEHIx1, 1 BUFx4, 6 BUFx2; 29 nets; largest move 0.5 um
     - 3
   * - held route, plain route
     - 189 nets (160 crossing one crowded 10 um tile by the port ties), 3 to 0 violations; plain
       route 0 violations
     - 5 and 11
   * - extraction, Vt stage again
     - 1,694 of 2,547 LVT back to RVT, 1,061 to LVT, setup +8.7 ps, hold +4.1 ps (three corners)
     - 26
   * - judgement
     - setup +8.66 ps, hold +5.60 ps FF, +12.36 ps SS, no pin over 310 ps in either mode
     - 2

The final database has 57,875 standard cells without taps and fill: 55,961 RVT (96.7%), 1,914 LVT,
0 SLVT (r19: 96.0%).

Sign-off
--------

``signoff run signoff/melkweg_wc_d16.toml -j 12 --record`` inside make d16-signoff: **SIGNOFF PASS**,
28 passed; not applicable frozen, antenna, rebuilt, levels, faults, and record (the row was written).
Key lines in signoff_r20.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - setup, SS
     - +2.97 ps
     - +8.66 ps (u_mapper.stage2_odd_remainder[3] to secondary_row[26])
   * - hold, FF and SS
     - +1.94 ps, +4.41 ps
     - +5.60 ps (fabric stage_west[284] to [285] SI), +12.36 ps
   * - worst slew, SS
     - 402.9 ps, 5 pins over
     - 308.1 ps (scan enable at out_payload[0][20] SE), 0 over
   * - port skew at SS, core_clk and fab_clk
     - 33.3, 46.6 ps
     - 33.5, 46.6 ps
   * - IR drop, power
     - 1.17%, 91.81 mW
     - 1.17% / 1.17%, 91.81 mW
   * - coverage, mutants
     - 99.8/99.2%, 29 of 30, 19 of 20
     - the same; survivors 24 and 95
   * - die
     - 45,072 um2
     - 45,072 um2 (goal at most 45,073)

Every project script passed inside make: views and the model check, Vt report, floorplan check on the
placed and final databases, four-state run, chain flush (16 chains, every flop holds its bit) and
pass-through (576 bits).

Also in this run
----------------

- Release flow before this run's flow change (commit 6a481ef, a clean clone beside the lock, one
  ``make signoff CORES=12 SIGNOFF_FLAGS="-j 8 --release"``, 08:30 to 12:33, 243 minutes while the
  derivative's stages ran beside it): SIGNOFF PASS for melkweg_wc (29 passed, the lock item judged) and
  melkweg_wc-zero_counters (30 passed). The release's final DEF and the ECO's final DEF are byte-equal
  to run r18's, so the change of flow/config.tcl and the ECO script changes of d024dbd leave release 1.1
  as released.
- The corrected Vt stage on the release's routed database (4 threads, scratch folder): hold read +2.9 ps
  before its swaps (was +0.8 ps with the old order, sign-off +2.9 ps), 1,052 cells to LVT instead of
  1,121, setup +4.2 ps instead of +3.8 ps at that stage. The release's database therefore changes with
  commit 374c988, and release 1.1's run must be redone and its differences explained; that run was not
  made here.
- Pin order of both blocks compared (scripts/pin_compare.py): the same 2,155 signal ports with the same
  direction, side, layer and interface; pins move along their edges by 1.056 um (west), 1.056 to 1.152 um
  (east), 2.160 um (north) and 1.872 to 2.400 um (south); 24 VDD and 25 VSS straps on M9 in the release,
  25 and 25 in the derivative, 12 um apart from the same start. The script fails on a pin file that lacks
  a port (tests/cases/pin_compare_missing_port.txt).
- DRC draws of the derivative's final GDS with seeds 1 to 3 (``--only drc --seed N -j 2``, own --out):
  all pass. scripts/drc_windows.py over the default draw and the three seeds: 214 of 496 windows
  (31 x 16 of 9.7 x 9.4 um) drawn, adding 100, 54, 36 and 24. Two thirds (331) is not reached; the
  282 undrawn windows lie mostly in columns 1 to 8 (the west macro banks along the north and south
  edges), columns 22 to 29 (the queue and staging macros in the east) and the top and bottom rows.
  More draws were not run.
