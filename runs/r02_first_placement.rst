r02: first placement of the complete RTL
========================================

The first complete RTL (commit 3b9cb02, 16 drives) was synthesized with RVT cells only and placed with
timing-driven global placement, repair_design and detailed placement, without repair_timing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesis
     - 48,932 cells with 16 macros, 7,746 DFFHQNx1, 6 reset synchronizer flops, 1 ICG
   * - core
     - 302.40 x 150.12 um, start utilization 51.2%
   * - SS setup WNS / TNS
     - -1,914.5 ps / -2,978 ns, 3,240 failing endpoints
   * - TT setup WNS
     - -916.6 ps
   * - FF hold WNS (ideal clocks)
     - -42.8 ps
   * - placed cells
     - 63,346: 41,163 logic, 7,753 flops, 14,414 repair buffers, 16 macros

The worst group ran from u_lookup_pipeline.d_secondary to u_drive_queues.free_map (512 endpoints), with
the same start reaching the response FIFO, the balancer's last positions, the queue depths and the egress
queue. It is about 50 gates deep: the balancer's two 40-bit distances and their compare, the drive
choice, the lowest free slot and the allocation, all in the W cycle. The two stripe mappers followed at
-1,301 ps. Sizing and LVT cannot recover that, so the RTL had to be cut (r04).

The CI check found a floorplan fault in the same run: the north macros stood 6 to 24 nm above the core,
because place_macro puts pins on M4 tracks and the core top was not on the 0.048 um M4 pitch. The core
height now grows to the next row count whose top falls on that pitch. Cells that timing-driven placement
added had unconnected supplies (global_connect now follows every stage), and 234 cells sat inside macro
halos (the halos are now hard placement blockages).

This run also gave the first cell count: 63,346 placed at 16 drives, against 50,000 planned.
