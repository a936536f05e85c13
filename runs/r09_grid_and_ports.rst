r09: the r08 grid and clock fixes with port buffers at placement
================================================================

Commit 7f567ac puts the r08 grid (M7 straps, 12 um M8/M9 mesh, M5 at 5.4 um, no M5-to-M8 stack) and
clock step into the flow, hangs each memory clock one level above its nearest leaf buffer, adds 30 ps of
hold margin at the memory clock pins during repair only, and inserts the port buffers at detailed
placement instead of after the tree. RTL c8f7049, `make gds CORES=8` from an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS
     - FF hold WNS
     - TT setup WNS
     - cells with taps
   * - detailed placement (no setup repair)
     - -163.3 ps / -11.1 ns
     - -4.7 ps (ideal clocks)
     - +121.3 ps
     - 56,060
   * - clock tree and repair (5,110 hold buffers)
     - -28.3 ps / -0.6 ns
     - +9.8 ps
     - +144.6 ps
     - 62,856
   * - global route and repair
     - -9.0 ps / -0.02 ns
     - +10.0 ps
     - +133.5 ps
     - 64,028

The clock step moved one register off a branch net. Global routing ended without overflow (M6 35.0%,
M7 3.8%). The worst paths at global route are the lookup FIFO count into a dirty bank (-9.0 ps) and
the mapper phase into the mapper's first stage (-6.0 ps). The hold margin at the memories cost about
1,700 of the 5,110 hold buffers.

Detailed routing did not converge before the session ended. Violations after each pass:

.. code-block:: text

   79982. 18013. 13496. 10005. 9411. 9330. 9123. 9019. 8948.

The report of the second pass (18,013) was read. Of its markers 12,700 lie east of x = 240 um and
7,228 in one 24 x 15 um tile at the south-east corner (x 270 to 294, y 0 to 15), mostly shorts and
end-of-line keep-outs on M3 to M6. That corner holds the lowest flops of the east fabric column, the
east end of the DDR pins along the south edge and their port buffers, which buffer_ports now places at
detailed placement. Only 1,128 markers involve a supply net. The cause in that corner was not traced
further, and no final database, GDS or sign-off run exists for r09.

Unchecked: the grid's drop and DRC on a routed database, the memory hold margin after routing, and
whether the half-pitch M5 straps add to the routing violations away from the corner.
