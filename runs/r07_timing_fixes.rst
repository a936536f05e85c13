r07: the r06 timing fixes, port buffers and slew repair on routed lengths
=========================================================================

Commit c8f7049 changed the RTL at the causes that r06 reported (a lite-clock reset synchronizer for the
lite readies, lite_phase registered, every DDR read beat registered before the staging write, the egress
output entry fed from the queue head, a one-hot tag bank select). The flow of commit 9eef4d3 buffers every
port before global routing, repairs slew again on global-route parasitics, and lets hold buffers move
further when they are legalized. The run was made with `make gds BUILD=build/main2 CORES=8`.

Two stages failed on the way, and both were fixed in the flow and the run restarted from the stage
before:

.. code-block:: text

   cts:          [ERROR DPL-0036] Detailed placement failed.   (135 of 3,350 hold buffers)
   global_route: Signal 8 received ... dpl::Opendp::pointOffMacro ... rsz::Resizer::bufferInputs

The first was cured by a larger displacement for the detailed placement after hold repair
(-max_displacement {500 100}). The second came from buffer_ports after global routing; the ports are now
buffered and legalized on the tree database before routing.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS
     - FF hold WNS
     - TT setup WNS
     - cells without taps
   * - detailed placement (no setup repair)
     - -163.3 ps / -11.0 ns
     - -5.6 ps (ideal clocks)
     - +155.0 ps
     - 45,765
   * - clock tree and repair
     - -12.9 ps / -0.1 ns
     - +4.4 ps
     - +148.3 ps
     - 53,645
   * - global route and repair
     - -0.1 ps / -0.0001 ns
     - +10.0 ps
     - +117.1 ps
     - 56,709

Against r06 the tree-stage WNS went from -180.7 to -12.9 ps and the global-route WNS from -190.7 to -0.1 ps;
the lite readies, lite_phase and the DDR read beats no longer appear among the failing paths. The worst
paths after the tree were the destage engine's command pick into the egress queue (-12.9 ps) and the tag
bank select into the victim choice (-12.4 ps). The core is the same as in r06 (293.76 x 145.80 um), with a
start of 51.6%. Global routing reached zero overflow with M2 at 39.6% and M6 at 31.7%. The cell count grew
by 1,113 port buffers and 434 slew buffers on routed lengths.

Detailed routing did not converge within the session: 162,307 violations after the first pass, 30,352
after the second and 27,672 after the third, against 21,416, 2,712 and 1,708 in r06. The changes since
r06 that add cells at the block edges (1,113 port buffers, and 259 registers with their hold buffers
behind the DDR read pins) are the suspects; no violation report was read, so the cause is not
confirmed. There is no final database and no sign-off run of r07.
