r12: port registers judged on global-route parasitics
=====================================================

Run r11 missed only the port skew: core_clk port registers up to 76.9 ps from the mean arrival at SS
(limit 55.6 ps, 90 of 1,406 over) and fab_clk ones up to 63.0 ps (limit 62.5 ps, 32 of 1,152 over). The
tree stage's placement estimate had put every core_clk port register within 32 ps of the mean and
every fab_clk one within 14 ps, so the tree was balanced on an estimate that sees less than half of
the routed spread. On global-route parasitics the same registers read up to 54 ps and 72 ps.

Fix (commit 0d7380b, flow/port_clocks.tcl, a stage of its own between the tree and global routing).
The block is routed globally, the clock arrival of every register is read at SS on those
parasitics, and a port register more than 30 ps from its clock's mean moves to the leaf buffer within
30 um whose registers are clocked nearest the mean. A leaf takes at most four such registers and keeps
its last own one. The port registers are the registers at the ends of the timing paths from data
inputs and to outputs (2,638, against 2,661 that sign-off counts). 254 moved. Two trials failed first:
moving inside the global-route stage stopped with EST-0104 on the next estimate, and a move that left
a leaf without a sink stopped detailed routing with DRT-0222.

The ECO stage of this run also has the Vt recovery of commit 7da2385: 1,346 of 1,874 LVT cells went
back to RVT, then 1,121 went to LVT again in four setup rounds (setup -11.2 ps to +3.8 ps on the
routed parasitics, hold +0.8 ps).

RTL 7bb4f2c; stages up to the tree are those of r11 (same inputs), `make gds CORES=8` from there.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - FF hold WNS
     - cells with taps
   * - global route and repair (1,099 hold buffers)
     - -28.7 ps
     - +10.0 ps
     - 63,140
   * - routed, extracted
     - -11.2 ps
     - +0.8 ps
     - 63,140
   * - ECO stage
     - +3.8 ps
     - +0.8 ps
     - 63,140
   * - sign-off
     - +4.2 ps
     - +2.9 ps
     - 63,140

Detailed routing converged in five passes: 16,733, 2,708, 2,057, 119, 0. The flow's own final report
reads -6.7 ps setup and -1.7 ps hold, while sign-off, on its own extraction, reads +4.2 ps and +2.9 ps.
In r11 the two agreed to 0.1 ps. The difference was not traced in this run; sign-off's figures are
the ones that count, and the flow's final report is no longer taken as a sign-off estimate.

The whole `signoff run --record` on the main build (the r12 databases) ended with SIGNOFF PASS, 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable. Key lines are in
``runs/signoff_r12.txt`` and the figures in ``runs/signoff.csv``:

.. code-block:: text

   clocks   port_skew/func/SS/core_clk 0.04999 ns (at most 0.05555), 0 of 1406 port registers over
            port_skew/func/SS/fab_clk 0.026307 ns (at most 0.0625), 0 of 1152 port registers over
   slack    setup/func/SS 0.004155 ns, hold/func/FF 0.0029 ns
   ir       drop/VDD 1.1734 %, drop/VSS 1.1426 % (at most 2.5)
   power    total 91.33 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS melkweg_wc: 28 passed

The project's own checks passed: chain flush (16 chains, 7,856 flops) and pass-through check
(576 bits) on the final database, the four-state run on the RTL, and the floorplan check on the
placed database only. On a routed database the floorplan check stopped at its wire loop (found in
r13). The Vt report of the DEF and
GDS gives 53,255 RVT (97.0%), 1,649 LVT and 0 SLVT.

Not run on r12: `make signoff` from an empty build folder in one go. The stages up to the tree come
from r11's run of the same inputs, the later ones from `make gds` in a second checkout of the same
files, and make found the main build up to date after the copy. The margins are thin (setup +4.2 ps,
hold +2.9 ps, core_clk port skew 50.0 ps against 55.6 ps).
