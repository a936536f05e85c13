r19: first full pass of the 16-drive derivative
===============================================

The derivative melkweg_wc_d16 (release 1.1's RTL with the counter-zero change, NUM_DRIVES 16, top
renamed) was taken from its first synthesis to a whole sign-off run with the release's flow scripts,
unchanged, on 8 threads:

.. code-block:: text

   make d16-place CORES=12
   make d16-cts d16-port-clocks CORES=12
   make d16-gds CORES=12
   make d16-signoff CORES=12

The flow inputs were those of commit c439912, and the sign-off read the bench of commit ed3727d. The
make targets ran one after the other from 04:09 to 06:50, 116 minutes to GDS and 45 of sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS
     - FF hold WNS
     - cells without taps
     - ends at
   * - synthesis
     - -
     - -
     - 42,142 (21,612 um2 with the macros)
     - 04:10
   * - floorplan, scan swap
     - -
     - -
     - 8,378 scan flops, 6,399 um2 of standard cells
     - 04:14
   * - detailed placement (ideal clocks, no setup repair)
     - -160.3 ps / -15.1 ns
     - +1.8 ps
     - 51,252
     - 04:22
   * - clock tree, setup and hold repair
     - -29.9 ps / -2.3 ns
     - +10.0 ps
     - 57,314 (4,210 hold buffers)
     - 04:32
   * - port clocks, global route and repair
     - -28.8 ps / -0.3 ns
     - +10.0 ps
     - 57,870
     - 04:52
   * - detailed route
     - -
     - -
     - 57,870
     - 05:38
   * - extraction, Vt repair (flow/eco.tcl)
     - -29.2 ps before, +3.0 ps after
     - -1.9 ps before, -1.8 ps after (flow's report)
     - 57,854
     - 06:00
   * - sign-off
     - +2.97 ps
     - +1.94 ps
     - 57,854
     - 06:50

Synthesis gave 6,399.0 um2 of standard cells after the scan swap, so the release's outline rule gives a
298.08 x 147.96 um core (548 rows) in a 300.24 x 150.12 um die (45,072 um2) at a starting utilization of
51.1%. Global routing reached zero overflow after 9 extra passes, with M2 at 35.9%, M4 at 28.9% and M6
at 33.2% of their resources. Detailed routing went from 17,851 violations to 0 in six passes
(617,514 um of wire). The flow's last stage returned 1,573 LVT cells to RVT and swapped 1,706 RVT
cells to LVT on five failing rounds. That stage read hold at -1.8 ps with its three corners loaded in
one session; the final stage's FF report read +1.9 ps and sign-off, one corner at a time, +1.94 ps. The
difference was not traced.

Placed timing
-------------

At detailed placement, with ideal clocks and no setup repair, the worst paths were the read
balancer's distance compare into the lookup FIFO (-160.3 ps, u_read_balancer.last_b_q[37] to
u_lookup_pipeline.fifo_entry[1][62]) and the mapper's modulo (-158.1 ps into u_mapper.stage1_node,
-157.2 ps into u_mapper.secondary_row). The release's own placement read -269.4 ps on the same
balancer path, so the wider selects did not make placement worse. After the tree and repair the block
was at -29.9 ps, 2.7% of the period, on the destage pick into the egress command queue
(u_destage_engine.pick_entry[1] to u_egress_port.command_queue[2][13]) and the core reset into the
free maps (-26.3 ps), which grew from 384 to 512 flops. scripts/select_paths.tcl gives the worst path
through each drive-indexed select:

.. list-table::
   :header-rows: 1

   * - structure
     - placed, tree and repair (ps)
     - release, same stage (ps)
     - final, extracted (ps)
   * - read balancer depth and distance compare
     - -1.8
     - +18.5
     - +21.9
   * - queue room and blocked into the W-stage slot
     - +79.4
     - +106.6
     - +102.4
   * - DRIVE_COMMANDS select
     - +48.5
     - +88.0
     - +151.6
   * - command count of the selected drive
     - +474.0
     - +400.6
     - +475.1
   * - queue macro address
     - +361.6
     - +402.2
     - +423.7
   * - stripe mapper modulo
     - -17.8
     - +19.2
     - +3.3

Each select lost 20 to 40 ps of margin against the release at the placed stage, and the mapper's
modulo is again the block's worst path after routing. The sign-off's worst setup path is the core
reset into u_drive_queues.free_map[0][246] (+2.97 ps).

The per-drive registers were placed where their readers are (scripts/drive_state_places.tcl on the
final database): DRIVE_COMMANDS[12] to [15] at the same centre as [0] to [11] (x 124 um, y 122 um),
under the north pins beside the rest of lite_regs; the last positions with the balancer in the middle
(151, 77); the depths (157, 105) and free maps (167, 121) in the north middle, between the lookup
pipeline and the balancer that read them, about 100 um west of the queue macros (267, 128). The
release places them the same way (152, 111 and 170, 118), so the plan's "by the queues in the
north-east" does not describe either block, and the queue macro address path keeps +424 ps.

Sign-off
--------

``signoff run signoff/melkweg_wc_d16.toml -j 12``: SIGNOFF FAIL, 27 passed, failed electrical and
record (key lines in signoff_r19.txt).

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 239 s
           fail slew/func/SS: 5 pins over; worst u_egress_port.data_queue[0][32]$_DFFE_PP_/SI 0.4029 ns (at most 0.32), _70362_/A1 0.3943 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst u_clocking.u_core_reset_sync.sync_meta$_DFF_PN0_/D 0.3226 ns (at most 0.32), ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for melkweg_wc_d16: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - derivative (r19)
     - release 1.1 (r18)
   * - setup, SS, func
     - +2.97 ps
     - +5.2 ps
   * - hold, FF and SS
     - +1.94 ps, +4.41 ps
     - +3.2 ps, +23.2 ps
   * - port skew at SS, core_clk and fab_clk
     - 33.3 and 46.6 ps
     - 50.2 and 25.9 ps
   * - IR drop, VDD and VSS
     - 1.17%, 1.17%
     - 1.17%, 1.14%
   * - power, run workload at TT
     - 91.81 mW
     - 91.33 mW
   * - placed standard cells, RVT share
     - 57,854, 96.0% (55,521 RVT, 2,333 LVT, 0 SLVT)
     - 55,003, 96.9%
   * - die
     - 45,072 um2
     - 43,784 um2
   * - coverage, mutants
     - 99.8% and 99.2%, 29 of 30 and 19 of 20
     - 99.8% and 99.0%, 29 of 30 and 19 of 20

Bench, gate-level runs on the synthesized and final netlists of melkweg_wc_d16, equivalence, RTL
match, crossings, LVS, routing, DRC (100 of 496 windows, default draw), grid, IR, clocks and the four
goals passed. The port-clock stage moved 132 of 2,600 port registers to a leaf nearer their mean, and
core_clk's port skew came out at 33.3 of 55.6 ps. The project's scripts all passed on the final
database: Vt report, floorplan check (144 checks; 143 on the placed database), four-state run, chain
flush (16 chains, 8,378 flops, the zero-counters flops on chain 5), pass-through (576 bits) and the
model check of the views (setup +2.97 ps, hold +1.94 ps FF and +4.41 ps SS on the delivered views).
``make d16-signoff`` stopped at the sign-off's FAIL, so those scripts were run by hand with its
commands. Once both misses stood in signoff/pending, ``make d16-signoff CORES=12`` was run again on the
same database (commit 6e1514e, 07:21 to 08:01): the views and the model check again, then SIGNOFF OPEN
with 27 passed and electrical and record open, the same figures line, and every project script passed
inside make.

Misses and what follows
-----------------------

- Slew: five pins at SS over 320 ps (402.9 ps at u_egress_port.data_queue[0][32] SI), and the core
  reset synchronizer's D and SETN pins 0.2 to 2.6 ps over at TT and FF. The flow's last stage swaps Vt
  only; closure needs a driver repair on the routed database, as the release's ECO does.
- Record: the derivative has no row in runs/signoff.csv. Its figures are recorded when it closes.
- Thin margins, as in the release: setup +2.97 ps, hold +1.94 ps.
- Not run: DRC windows beyond the default draw (396 of 496 not drawn), the flat timing of a chip
  with both blocks.

Both misses stand in signoff/pending under melkweg_wc_d16.

The floorplan check now holds each block's fixed outline. Run with the derivative's name on the
release's placed database it fails those three checks, as it must:

.. code-block:: text

   FAIL die 295.920 x 147.960 um is the fixed 300.240 x 150.120 um
   FAIL core 293.760 x 145.800 um is the fixed 298.080 x 147.960 um
   FAIL core holds 540 rows of 0.27 um, the fixed 548
