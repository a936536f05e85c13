r11: first whole sign-off of the current RTL
============================================

RTL 7bb4f2c (the F4 fix: an aborted destage entry never replays), flow with the r10 pins and the ECO
stage of b496fed. `make gds CORES=8` from synthesis, then `signoff run --record` in both modes.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS
     - FF hold WNS
     - cells (with taps, without filler)
   * - detailed placement (no setup repair)
     - -269.4 ps / -19.3 ns
     - +2.2 ps (ideal clocks)
     - 56,179
   * - clock tree and repair (4,097 hold buffers)
     - -9.2 ps / -0.08 ns
     - +10.0 ps
     - 62,024
   * - global route and repair (924 hold buffers)
     - -29.2 ps / -0.43 ns
     - +10.0 ps
     - 62,957
   * - routed, extracted
     - -6.0 ps
     - +0.7 ps
     - 62,957
   * - ECO stage (105 cells RVT to LVT)
     - +4.9 ps / 0
     - +0.7 ps
     - 62,957

Global routing ended without overflow (M2 36.0%, M6 34.0%, 683,370 um). Detailed routing converged in
six passes: 16,654, 2,567, 1,876, 97, 2, 0.

Sign-off (key lines in ``runs/signoff_r11.txt``, figures in ``runs/signoff.csv``):

.. code-block:: text

   slack        setup/func/SS 0.004933 ns, hold/func/FF 0.003214 ns, hold/func/SS 0.025851 ns
   electrical   slew/func/SS 0 pins over; port_buffers 0 ports meet logic with no buffer
   ir           drop/VDD 1.1734 % (at most 2.5), drop/VSS 1.1426 %
   power        total 91.13 mW on the run test=workload, mode func, corner TT
   clocks       slew/func/TT 28.168 ps (at most 60)
                port_skew/func/SS/core_clk 0.076897 ns (at most 0.05555), 90 of 1406 port registers over
                port_skew/func/SS/fab_clk 0.06297 ns (at most 0.0625), 32 of 1152 port registers over
   routing      rules/Corner_Spacing/M3: 3694 ... note: no wire has a patch
   drc          rule/V1.M2.EN.2: 23238, M3.S.6: 1922, M2.S.6: 294 and 4 more rules; gds/wires: 9
   lvs          gds/wires: 9 wires, vias or pins of the database are missing from the GDS

Setup, hold, slew, capacitance, port buffers, IR drop and the clock pin slew of r06 are all met. The
M6.W.2 markers of r06 are gone with the r08 grid. Three failures had two causes in the flow:

- The ECO stage extracted parasitics in its own session and then wrote its database, and extraction
  drops the router's patches. Every routing and DRC marker above comes from the missing patches.
  Commit caf21bf extracts in a separate session (flow/extract.tcl) and the ECO reads the SPEF.
- The layout stream's DEF reader merges a wire piece shorter than its width with no end extension
  into its neighbour, which then loses its extension past a via (9 places on M2). The same commit
  writes every wire piece of such a net and layer from the database (flow/short_wires.py, 10 nets and
  148 boxes) and adds them to the GDS.

With both, `make gds` redid the ECO stage, final and GDS (setup and hold unchanged), and
`signoff run --only routing,drc,lvs --out build/signoff-r11b` passed all three (drc failed only on
its stale pending row).

Open: port skew. The signed mean arrival of core_clk is 401.7 ps at SS, and the latest port register
(u_lookup_pipeline.fifo_entry[1][63], on a three-sink leaf at x = 32 um) is clocked at 478.5 ps. The
tree stage's estimate put every core_clk port register within 32 ps of the mean and every fab_clk one
within 14 ps, so the balancing was done on an estimate that sees less than half of the routed spread.
On global-route parasitics the same registers read up to 54 ps (core_clk) and 72 ps (fab_clk) from
the mean, which is nearer the routed figures.

Also read in this run: the worst path through the read balancer (review finding F10) has +20.2 ps at
SS on the final parasitics (u_read_balancer.last_b_q into u_drive_queues.next_slot), and the worst
endpoint inside the balancer +43.3 ps. The project's own checks passed: chain
flush and pass-through check on the final database, the four-state run (16 controls known over 1,060
cycles), and the floorplan check on the placed database only (on a routed one it stopped, see r13).
