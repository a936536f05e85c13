r22: all three configurations with the destage rate measured at the DDR bound
=============================================================================

The destage goal (at most 4,096 egress cycles a line) had been measured with a DDR slave that offered a
burst's first beat in the cycle after its AR handshake. The specification allows the DDR a first beat up
to 254 cycles after the address of a bank's first burst (section Destage), so the figure had never been
taken under the condition that the documents promise to tolerate. Commit f4d5fda gives the bench's DDR
slave a first-beat latency counted from the AR handshake and sets it to 254 cycles in the workload run of
the release bench and of both patched benches. A burst issued while another returns follows that burst's
last beat, and the beats of a burst follow without gaps. The RTL, constraints and flow are unchanged.

A fresh clone of f4d5fda, beside the folder of the locked limits, with ``build`` a link to an empty
folder, ran

.. code-block:: text

   make signoff CORES=12 SIGNOFF_FLAGS="-j 8 --release"

on a machine of 15 cores and 47 GB. It started at 03:27 and ended with exit 0 after 128 minutes (peak
RSS 13.9 GB). The same make took 264 minutes in r21 on another machine.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
   * - release flow to the routed database; derivative flow to the routed database
     - 03:27
     - 04:10
   * - release: Vt stage, judgement (repair found nothing), final database and GDS
     - 04:10
     - 04:20
   * - ECO of release 1.1 to its GDS, then its views and model check
     - 04:20
     - 04:53
   * - derivative: repair stage, final database, GDS, views and model check
     - 04:10
     - 04:52
   * - sign-off of the derivative (04:52 to 05:11) and of the release configuration (04:57 to 05:13)
     - 04:52
     - 05:13
   * - sign-off of the ECO configuration, project scripts
     - 05:15
     - 05:35

Results
-------

All three configurations ended **SIGNOFF PASS** with the release bars and the lock judged:
melkweg_wc 29 passed, melkweg_wc-zero_counters 30 passed, melkweg_wc_d16 29 passed. The record check
passed 19 of 19 in each against runs/signoff.csv, which was not rewritten. The Vt report, floorplan check,
four-state run, chain flush, pass-through check and model check passed on every final database.

.. code-block:: text

   workload log: FIGURE destage_cycles 4096
   workload log: workload: DDR first beat 254 cycles after the AR handshake, or right after the burst ahead (254 to 380 seen)
   bench_destage_cycles: 4096 (at most 4096)

The three workload logs print the same two lines. The latencies above 254 cycles belong to the second
burst of each bank, which is issued two cycles after the first and returns right behind its 128 beats.

Every layout and timing figure equals r21's: setup +3.25 ps on the ECO database, +4.06 ps on the release
database and +8.66 ps on the derivative, hold +3.15, +2.90 and +5.60 ps at FF, slew, port skew, IR drop,
cell counts and areas, and the ECO's counts (341 added, 242 removed, 43 resized, 0 moved, 2,870 nets
rerouted). The flow's inputs did not change, so the databases were rebuilt to the same figures on a new
machine. Only the power moves, because the workload now waits for the DDR.

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - power at TT, workload run: ECO database
     - 91.33 mW
     - 91.30 mW
   * - release database
     - 91.33 mW
     - 91.30 mW
   * - derivative
     - 91.81 mW
     - 91.77 mW
   * - workload length (core_clk cycles, release bench)
     - 34,746
     - 35,286
   * - coverage, release / ECO / derivative (lines, branches)
     - 99.8 / 99.0, 99.8 / 99.0, 99.8 / 99.2%
     - 99.8 / 99.0, 99.8 / 99.0, 99.8 / 99.2%
   * - mutants caught, each configuration
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

SHA-256 of the final DEFs, for later runs to compare against: release ``2602369c23c984bb...``, ECO
``9411683ffeeeb052...``, derivative ``b6376ef50e3e0a20...``.

The failing case
----------------

``make destage-bad`` runs the release bench and the goals check with tests/cases/ddr_first_beat_256.patch,
which sets every first beat to 256 cycles. The bench passes and sign-off fails the goal:

.. code-block:: text

   FIGURE destage_cycles 4104
   workload: DDR first beat 256 cycles after the AR handshake, or right after the burst ahead (256 to 382 seen)
   bench_destage_cycles: fail 4104 (at most 4096)

The bench's own check, that no first beat came sooner than the bound, was seen to fail once with the
workload's latency setting removed (``BENCH FAIL: ... a DDR first beat came 1 cycles after its AR
handshake, before the bound of 254``).

DRC draws of the derivative
---------------------------

After the run, seeds 1 to 25 (``signoff run signoff/melkweg_wc_d16.toml --only drc --seed N -j 3``,
each with its own ``--out``) ran on this run's derivative database, five at a time, about 18 minutes
each. Every one passed, with no marker in a rule beyond a stock block's. Seeds 1 to 15 gave the
same counts of windows and new windows, seed by seed, as in r21. ``scripts/drc_windows.py`` over the default draw and the 25 seeds:

.. code-block:: text

   .../melkweg_wc_d16/drc: 100 files, 100 windows, 100 new, 100 covered so far
   .../s15/drc: 100 files, 100 windows, 7 new, 306 covered so far
   .../s20/drc: 100 files, 100 windows, 5 new, 330 covered so far
   .../s21/drc: 100 files, 100 windows, 1 new, 331 covered so far
   .../s25/drc: 100 files, 100 windows, 4 new, 344 covered so far
   die 300.240 x 150.120 um, 31 x 16 windows of 9.685 x 9.383 um
   covered 344 of 496 windows; in the least clear file its window held 48% of the small shapes

Four window files (one in s4, two in s17, one in s19) could not be assigned to one window, and the
script exits 1 on them. They are left out of the count. The 152 windows never drawn (column, row from
the south-west corner) lie mostly over the macro banks and along the top and bottom rows:

.. code-block:: text

   1,0 1,2 1,3 1,10 1,11 1,13 1,14 1,15 2,0 2,2 2,4 2,7 2,8 2,10 2,11 2,13 2,14 3,11 3,15 4,0 4,1 4,2
   4,3 4,7 4,8 4,9 4,10 4,12 4,13 4,14 5,0 5,2 5,3 5,4 5,5 5,6 5,7 5,10 5,11 5,12 5,15 6,0 6,3 6,4 6,7
   6,8 6,9 6,10 6,11 6,13 6,15 7,15 8,0 8,1 8,2 8,3 8,7 8,8 8,10 8,11 8,12 8,13 8,14 9,0 9,2 9,3 9,13
   9,14 9,15 10,2 10,15 11,0 11,1 11,2 11,3 11,15 12,0 12,1 13,2 14,3 15,3 16,2 16,3 16,15 17,3 18,14
   18,15 19,3 19,5 19,6 20,2 21,2 21,11 21,12 21,14 22,0 22,1 22,2 22,3 22,4 22,6 22,7 22,13 22,14
   22,15 23,13 23,14 23,15 24,1 24,2 24,3 24,4 24,6 24,10 24,11 24,12 24,13 24,14 24,15 25,0 25,3 25,7
   25,11 25,12 25,13 25,14 25,15 26,0 26,1 26,2 26,3 26,5 26,7 26,15 27,0 27,1 27,2 28,0 28,2 28,4
   28,6 28,7 28,8 28,13 28,14 29,0 29,1 29,2 29,3 29,4 29,13 30,0

Not run or not judged
---------------------

* The release and ECO databases had only the sign-off default DRC draw.
* Only the bound itself and 256 cycles were run. The first-beat latencies between them were not run by
  the project.
* The items open after r21 stand: mutant 24 of the
  derivative and mutant 22 of the release survive, the margins of release 1.1 stay thin, the counter-zero
  flops are on no scan chain in release 1.1, the ECO's hold-buffer step is unproven, the release bench
  keeps review finding Z6's gap, and the bench processes share one random stream.
