r14: release 1.0, one make signoff from a clean checkout
========================================================

Release 1.0 is commit 0610a70 (RTL 7bb4f2c, flow 146a7a2, floorplan check 0610a70). A fresh clone
of that commit, with an empty build folder, ran

.. code-block:: text

   make signoff CORES=12 SIGNOFF_FLAGS="-j 8 --release"

in one invocation on 15 cores: synthesis, floorplan, placement, clock tree, port clock moves, global
and detailed routing, extraction and the ECO stage, the final database, the GDS, the hand-off views
and the model check, then the whole sign-off with the release bars, the Vt report, the floorplan
check, the four-state run, the chain flush and the pass-through check. OpenROAD ran on 8 threads.

**Verdict: SIGNOFF PASS** with the release bars, 29 checks passed and frozen, antenna, rebuilt,
levels and faults not applicable. The lock check compared the locked limits and passed. The run took
91 minutes and ran to its last step without an error. Key lines are in ``runs/signoff_r14.txt``:

.. code-block:: text

   slack    setup/func/SS 0.004155 ns, hold/func/FF 0.0029 ns, hold/func/SS 0.020412 ns
   clocks   port_skew/func/SS/core_clk 0.04999 ns (at most 0.05555), fab_clk 0.026307 ns (at most 0.0625)
   ir       drop/VDD 1.1734 %, drop/VSS 1.1426 % (at most 2.5)
   SIGNOFF PASS melkweg_wc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   MODEL CHECK PASS
   floorplan check: pass
   FOUR-STATE PASS: 16 controls known over 1060 core cycles
   CHAIN FLUSH PASS (16 chains, 7856 flops)
   PASS-THROUGH PASS

signoff/pending holds only its header, so no row is open. Every project script passed: the Vt report, the model check, the
floorplan check, the four-state run, the chain flush and the pass-through check.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - r14
   * - setup at SS with 5% OCV
     - slack >= 0 at 900 MHz, both modes
     - +4.2 ps func (u_read_balancer.last_b_q[34] to u_lookup_pipeline.fifo_entry[0][63]),
       +5,380.8 ps shift
   * - hold at SS and FF
     - slack >= 0, both modes
     - +2.9 ps at FF, +20.4 ps at SS (same in both modes)
   * - zero SLVT in netlist, DEF and GDS
     - 0 instances
     - 0 in each (Vt report)
   * - RVT share of standard cells
     - >= 25%
     - 97.0% (53,255 RVT, 1,649 LVT)
   * - command to admit or stall response
     - <= 6 core cycles
     - 5 (bench, workload)
   * - set state seen by the next cycle's command
     - next cycle
     - same-set cases pass (bench, commands)
   * - lookup rate
     - one every 2 cycles
     - 2.0 cycles (bench, workload)
   * - 64 KiB line to both copies
     - <= 4,096 cycles
     - 4,096 (bench, workload)
   * - pass-through
     - exactly 2 fabric cycles
     - 2 (bench); two fab_clk registers on all 576 bits (pass-through check)
   * - static IR drop per rail
     - <= 2.5%
     - 1.17% VDD (8.2 mV), 1.14% VSS (8.0 mV), estimate
   * - port registers near the mean clock arrival
     - within 5% of the period
     - core_clk 50.0 ps (limit 55.6), fab_clk 26.3 ps (limit 62.5) at SS
   * - clock pin slew at TT
     - <= 60 ps
     - 35.4 ps
   * - slew and capacitance
     - Liberty limits
     - 0 pins over; worst slew 308 ps against 320 ps (fab stage-2 D pin, SS)
   * - DRC, routing, LVS
     - clean (ASAP7: no class beyond a stock block's)
     - 0 router violations, 0 opens, 0 shorts; deck clean on the 90 of 450 windows drawn
   * - die area (goal)
     - <= 43,785 um2
     - 43,784 um2
   * - bench, coverage, mutants
     - every run passes; bars of the limits
     - 12 of 12 runs, 99.8% lines, 99.0% branches, 29 of 30 and 19 of 20 mutants
   * - scan
     - 16 chains, fabric flops on their own
     - 16 chains, 7,856 flops flushed (3 x 384 fabric, 13 x 515 or 516)

Power is 91.33 mW at TT on the workload run. Figures that rest on the typical-only SRAM views
(the memories' timing, derated by 10%, their power and the drop) are estimates.

Reproducibility
---------------

Every stage report of r14 equals those of r13, and every one up to global routing equals r12's,
which was assembled from two runs of the same inputs (global route -28.7 ps). The sign-off figures
equal r12's to the last digit, apart from the RTL simulation's run time. The record check compared r14's figures with ``runs/signoff.csv``
(r12) and passed 19 of 19 items. The release run did not rewrite that file, because the sign-off
command refuses ``--record`` together with ``--release``.

The attempts before r14 are recorded as run r13. The last of them, on commit 191d7d0,
ended SIGNOFF PASS with the same figures, but the floorplan check stopped on the final database.

Flow report against sign-off
----------------------------

Commit 146a7a2 moved the final stage's constraints after the extracted parasitics. The SDC takes
each port budget's reference register from the clock arrivals at the moment it is read. Read
before the parasitics, the final stage had chosen u_lookup_pipeline.d_host_tag[6], clocked 8.4 ps
after the mean once wires count, and it reported -6.7 ps setup (the output egr_cmd_epoch[1]) and
-1.7 ps hold where sign-off read +4.2 ps and +2.9 ps (r12). The final report of r14 reads:

.. code-block:: text

   timing final ss setup: worst 4.2 ps, total 0.0 ps
   timing final ff hold: worst 2.9 ps, total 0.0 ps

The earlier stages still read the SDC before their parasitics estimate, so their port budgets
count from a register chosen on arrivals without wires. Their repairs see port paths a few ps off
sign-off's view. This is listed, not fixed, in release 1.0.

Views
-----

``make views`` wrote every hand-off view of the melkweg_wc Integration Notes (section Views) from
r14's final database, each timing model in a session with only its own corner loaded. The model
check passed, with the models within 0.79 ps of the block on every sampled port (110 setup and 58
hold comparisons at SS and FF). Read in OpenSTA, the delivered constraints give +141.1 ps setup and
+16.3 ps hold in func mode at TT, and -53.2 ps hold in shift mode at SS. That shift figure is the
lite clock gate held open by scan_en, through which OpenSTA passes no edge, so lite_clk loses the
125.3 ps ahead of the gate. Sign-off times through the gate and passes shift hold at +2.9 ps (FF).

Not run or not judged
---------------------

* antennas: the kit has no antenna rules (N/A).
* frozen, rebuilt, levels, faults: nothing is listed for them (N/A).
* DRC: the deck ran on 90 of the die's 450 windows; 45,455 markers in 18 rules that stock blocks
  also break are not judged. The memories are black boxes taken as their LEF pins.
* The rtl and equiv checks compare with scan_en at 0 and leave the 16 scan_out ports out.
* LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
  device was extracted.
* Crossings: structure only; shift mode, which only shifts the chains, was not searched.
* Fanout: neither Liberty nor the constraints limit it.
* The memories have typical-only views: their timing is derated by 10%, and power and IR drop
  rest on estimated macro powers.
* Hold ECOs are Vt swaps only. An incremental route of added hold buffers was not made to work.
* Two mutants survive (22 and 95). This record first said that they were reachable only without a
  reset; both change only a value that the design never uses (corrected with release 1.0.1, run r15).
