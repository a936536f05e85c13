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

What it decided
---------------

The cones step and the locked placement work on the routed block, and the held-wire routing
converges, slowly: by 15:00 it stood at 307 violations after about 20 iterations. The scripts are in
eco/ and the sign-off configuration signoff/melkweg_wc_zero_counters.toml with its [frozen] table.
Its goals (cells_added and cells_moved at most 1,453, nets_rerouted at most 4,497) come from this
trial's cone count before any routed ECO database existed. They are not yet wired into ``make
signoff``. The ECO of the reviewed patch, its repair, its sign-off and release 1.1 are open.
