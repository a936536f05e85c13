r10: ddr pins where the rows reach the south edge
=================================================

Run r09 did not converge in detailed routing, and 7,228 of the 18,013 markers of its second pass lay in
one 24 x 15 um tile at the south-east corner. The ddr_ pins were spread under the staging banks, which
stand flush on the core's south edge, so neither the port buffers (inserted at detailed placement since
7f567ac) nor the R-beat registers could stand near their pins. Counted in the detailed placement of
this run's RTL with the r09 pins (a scratch script over the database, cells by name and master):

.. list-table::
   :header-rows: 1

   * - area
     - port buffers
     - R-beat registers
     - fabric flops
     - cell area / free area
   * - staging channel at x = 221 to 227 um
     - 107
     - 110
     - 0
     - 24% of the channel
   * - staging channel at x = 260 to 266 um
     - 129
     - 144
     - 0
     - 28% of the channel
   * - east column corner, y below 15 um
     - 80
     - 2
     - 44
     - 16% of the rows
   * - middle of the south edge, x = 115 to 203 um, y below 30 um
     - 10
     - 0
     - 0
     - 1%

The density at the corner is low, so the cells alone do not explain the markers. Every ddr_ net had to
leave its M5 pin under a macro, along the 1.08 um strip between die and core edge or over the macro on
M5 and M6, and turn into a channel or the column corner. That is the pin escape that failed.

Fix (commit 33335d0, flow/pins.tcl). The 308 ddr_ pins take the south edge between the in-flight and
staging banks (118.8 to 200.0 um, every fifth M5 track, kept clear of the M5 supply straps), where
the standard-cell rows reach the edge and the middle of the block was nearly empty. The floorplan
check now requires every ddr_ pin on that stretch and under no macro, and fails on the bad case in
``tests/cases/floorplan_moved_macro.tcl``.

Result. RTL c8f7049 with 33335d0, `make route CORES=8` from an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - FF hold WNS
     - cells with taps
   * - detailed placement (no setup repair)
     - -193.1 ps (mapper phase into the mapper's first stage)
     - +3.6 ps (ideal clocks)
     - 56,057
   * - clock tree and repair
     - -25.9 ps
     - +10.0 ps
     - 62,011
   * - global route and repair
     - +0.2 ps
     - +10.0 ps
     - 63,503
   * - routed, extracted (first lines of the ECO stage)
     - -16.9 ps (34 endpoints, worst egr_data[3])
     - -5.4 ps (u_destage_engine.out_bank SI)
     - 63,503

Global routing needed 6 extra iterations (r09: 30) and ended without overflow: M2 35.8%, M5 7.3%,
M6 34.5%, M7 1.2%, 676,790 um of wire. Detailed routing converged in 22 minutes:

.. code-block:: text

   r10  18977. 3378. 2085. 174. 56. 53. 17. 17. 0.
   r09  79982. 18013. 13496. 10005. 9411. 9330. 9123. 9019. 8948.  (stopped)
   r06  21416. 2712. 1708.  (first three passes, as recorded in r07; converged to 0)

The report after the second pass holds 2 markers in the former hot tile (r09: 7,228) and 651 east of
x = 240 um (r09: 12,700).

M5 strap pitch. The same run with the M5 straps at 10.8 um instead of 5.4 um (4 threads, a scratch
copy of the flow) gave 15,344 / 2,173 / 1,357 / 53 / 3 / 3 / 0. The half pitch costs about 20% more
markers in the first pass and 55% more in the second, but both converge, so the 5.4 um pitch stays
for its IR margin (1.17% against 2.05% in the r08 estimate).

Hold buffers. The tree stage inserted 4,212 hold buffers (r09: 5,110). Each was traced to the endpoint
of its worst hold path at FF on the placed parasitics:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold buffers
   * - fabric stage-1 D pins (fab_in)
     - 1,799
   * - staging macro write data (wd_in)
     - 838
   * - destage engine D pins (R-beat registers from ddr_rdata)
     - 723
   * - lite_regs D and SI pins
     - 411
   * - other SI pins of the core chains
     - 230
   * - lookup and queue macros
     - 119
   * - other
     - 92

Two causes stand out in the paths read. An input budget counts from the mean clock arrival, so an
input register clocked later than the mean needs that difference in data delay: fab_in[8] into
stage_west[8] is captured at 223 ps against a mean of 168 ps, because its leaf buffer takes 94 ps where
others take 52 ps on the 145 um tall column. The same holds for the R-beat registers behind ddr_rdata.
Second, lite_clk leaves the ICG after 68 ps and reaches its registers at 115 ps, while the core
register tree reaches them at 231 ps, so every lite-to-core path needs about 116 ps of buffers (ten in
the path read, into drive_commands SI). A tree that balances lite_clk against the core registers and
splits the fabric column's leaves would save most of these buffers. It was not tried in this run.

ECO stage. Trials of flow/eco.tcl on a copy of this run's routed database (4 threads):

- repair_timing without global routing state crashed in the global router's callback of a cell swap;
- with global routing again and its incremental mode, repair_timing stopped with RSZ-0074 on one net
  (_04477_, four pins within 1.2 um) whose global route reached one pin of three, on every retry, also
  with the net and its cells set dont_touch;
- three hold buffers placed by insert_buffer and routed by detailed_route with guides on their nets
  only: the router took every net again over the old wires (748,796 violations at 30% of the first
  pass) and was stopped.

The stage that stands (commit b496fed) swaps the RVT cells on the worst path of each failing setup
endpoint for their LVT twins, which share footprint and pins, so no wire moves. On this database: 78
cells in two rounds, setup from -16.9 ps to +2.4 ps on the extracted parasitics. The hold miss
(-5.4 ps at u_destage_engine.out_bank SI) has no LVT cell to take back and stays.

Unchecked in this run: sign-off, IR drop and DRC on the routed database. The RTL then changed
(7bb4f2c), and the next run is r11.
