r16: first trial of the zero-counters ECO on the release database
=================================================================

The functional ECO for CTRL.zero counters runs on release 1.0.1's final database (equal to release
1.0's) as a script of its own, saving a database after each step. This trial ran the first steps
with an early form of the RTL change (the zero on the event counts, low_full and DRIVE_COMMANDS,
without command_zeroed_q, whose need the change's own review settled afterwards). Its figures
are those of that form, not of eco/zero_counters_rtl.patch.

Cones
-----

The patched RTL was synthesized by flow/synth.tcl unchanged. The changed registers were found by
comparing each register's fan-in cone in the two synthesized netlists, by register name. Each
changed cone was brought into the database from the new netlist, reusing a database gate of the same
function on the same inputs (looking through repair and hold buffers), and the gates left without a
load were removed.

.. code-block:: text

   cones: 410 gates reused, 1381 cells added, 682 register inputs rewired
   cones: 1363 dead cells removed
   cones: 403 new gates in the places of removed ones
   cones: u_lite_regs.zero_counters$_SDFF_PN0_ clocked from clknet_leaf_212_core_clk_regs, 0.4 um from the nearest register on it
   cones: 40 buffers on new nets of more than 24 loads
   cones: 1421 cells added, 1363 removed, 2377 nets touched

Synthesis rebuilt the counters' incrementers, so most of their gates are new although the change to
each count bit is one reset term. The new cells were placed with every other cell locked.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold FF (ps)
     - standard cells
   * - release database
     - +4.2
     - +2.9
     - 63,140 with taps
   * - cones brought in
     - +4.2
     - -66.3 (one path)
     - 63,198
   * - new cells placed
     - +4.2
     - -66.3
     - 63,198

The hold miss is on a new path of the zero and was left to the repair step, which this trial did
not reach.

Routing with the other wires held
---------------------------------

The 2,238 nets whose pins changed were routed with every other signal wire held as it was, apart
from nets that cross the few 10 um tiles crowded with new cells, which were released too. The
detailed router did not converge in the time of the trial:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7358.
   [INFO DRT-0199]   Number of violations = 4416.
   ...
   [INFO DRT-0199]   Number of violations = 1198.
   [INFO DRT-0199]   Number of violations = 852.

Later iterations took about 12 minutes each. Extraction, setup and hold repair with routed hold
buffers, fill and the GDS were not reached, and no sign-off of the ECO configuration ran.

Second trial, with the reviewed patch
-------------------------------------

The same steps ran with eco/zero_counters_rtl.patch. Cones were compared by biased random simulation
of both synthesized netlists (16 rounds of 256 vectors), because the change made ABC rebuild
unrelated logic (u_mapper) and keep another of two equal registers, so structural hashing saw
changes that are not there. 683 endpoints changed: 384 drive_commands bits, 288 event_count bits, 9
low_full flags and the two new flops.

.. code-block:: text

   cones: 360 gates reused, 1,499 cells added (1,455 gates, 2 flops, 42 BUFx4 on nets of over 24 loads)
   cones: 1,410 dead cells removed, 392 new gates in the places of removed ones of the same cell
   placement: 1,107 cells moved, 3,618 um in all, check_placement clean
   nets whose pins moved: 2,303

Setup stayed at +4.2 ps and hold at FF read -66.5 ps on w_data_q[5] (lite_clk) into
u_lite_regs.zero_counters, a path that needs hold buffers as start_clear has them. The repair script
that adds them has not run yet.

The 2,303 nets were routed with the other wires held, except signal nets through 13 tiles of 10 um
crowded with new cells (2,270 more nets). Violations fell to 298 after 18 passes of about 11 minutes,
277 of them between newly routed nets in about 20 x 20 um at x 110 to 130 um, y 110 to 120 um, and
the run was stopped after 2 h 46 min. With every other net held, the router stood at 8,081 after six
passes and was stopped too.

The cause is the placement. The legalizer packs the new gates round their centroids in the counter
area instead of on the sites that the removed gates freed, so the new nets crowd one spot. Each
event_count bit differs from the release only in the reset input of its last AND3, so moving that
pin to the new reset net would change about 700 nets and add about 50 cells, against 1,500 cells
and 4,600 nets for the synthesized cones. The equiv check would prove it.

What it decided
---------------

The cone copy works on the routed block, but its placement must put new gates on freed sites, or
the patch must rewire the existing gates, before the held-wire routing can converge. Extraction,
repair with routed hold buffers, fill, the GDS and every sign-off of the ECO are open. The goals of
signoff/melkweg_wc_zero_counters.toml (cells_added and cells_moved at most 1,531, nets_rerouted at
most 4,637) were recounted from the reviewed patch's cone step, with 32 hold buffers budgeted, before
its routing; no sign-off has run against them or the first trial's figures. The ECO is not yet wired
into ``make signoff``.
