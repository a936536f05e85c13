r05: one shared stripe mapper at 8 drives, and the drive count
==============================================================

The stripe mapper was rewritten with its member-count tables registered and carry-select adds, and one
instance now serves the host path and the destage engine, selected by the slot phase. NUM_DRIVES was 8
in this run. The database was taken through the clock tree with bounded setup repair and hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
   * - SS WNS / TNS
     - -620 ps / -62 ns
     - -205.8 ps / -34 ns
   * - TT WNS
     - -40 ps
     - -48 ps
   * - FF hold WNS
     - -42.8 ps (ideal clocks)
     - +2.7 ps
   * - cells without taps
     - 40,146
     - 47,154 (1,385 tree cells, about 5,400 hold buffers, 1,523 cells swapped to LVT)

Synthesis gave 34,320 cells with 15 macros and a core of 285.12 x 141.48 um at 51.0%.

The drive count was set from this run. At 8 drives the design counts 47,154 cells as placed with its
tree and hold buffers, and each drive adds about 700 synthesized and 800 placed cells (its depths, free
map, last position, counters and member table). Twelve drives come to about 50,400 and 16 to about
53,600, so NUM_DRIVES is 12. The drive queues then take two fakeram_256x64, and the block has 16 macros.
All eleven bench runs pass at 8 and at 12 drives.
