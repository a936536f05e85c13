r04: W-stage allocation chain cut
=================================

The RTL was changed at the causes found in r02 (commit 1b9a642). The balancer registers the pair's last
positions in D and makes one compare in W; the slot allocation is applied one edge after W with its record
write; the completion unit looks up the free slot beside the record read; egress queues are pointer
FIFOs; counters take registered events and share one incrementer.

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (placed)
     - r04 (placed)
   * - SS WNS
     - -1,323.7 ps
     - -757 ps
   * - SS TNS
     - -2,067 ns
     - -196 ns
   * - failing endpoints
     - 3,240
     - 1,239
   * - placed cells
     - 64,513
     - 61,183

The old W chain no longer appears. The worst paths moved to the two stripe mappers (-757 ps, and a path
between the two instances whose member-count tables synthesis had merged), the destage engine's command
choice into the egress queue (-464 ps), and the new balancer arithmetic into the response FIFO (-457 ps).
