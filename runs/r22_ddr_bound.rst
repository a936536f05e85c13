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

Not run or not judged
---------------------

* DRC drew the sign-off default windows only. No seeded draw was made on this run's databases.
* Only the bound itself and 256 cycles were run. The first-beat latencies between them were not run by
  the project.
* The items open after r21 stand: the derivative's DRC covered 306 of 496 windows, mutant 24 of the
  derivative and mutant 22 of the release survive, the margins of release 1.1 stay thin, the counter-zero
  flops are on no scan chain in release 1.1, the ECO's hold-buffer step is unproven, the release bench
  keeps review finding Z6's gap, and the bench processes share one random stream.
