r13: release attempts before release 1.0
========================================

Three runs of `make signoff` from a clean checkout came before the release run r14. Their flow
inputs equal r14's, and every stage report that they reached equals r14's.

.. list-table::
   :header-rows: 1

   * - commit
     - flags
     - end
   * - 146a7a2
     - ``-j 12 --release --record``
     - every stage and view built in 64 minutes, then ``SIGNOFF ERROR``, no check run
   * - 191d7d0
     - ``-j 8 --release``
     - stopped in its first minute, in a checkout whose lock check reads N/A
   * - 191d7d0
     - ``-j 8 --release``
     - SIGNOFF PASS (29 passed), then the floorplan check stopped on the final database

The first attempt asked for the release bars and the record in one run, which the sign-off command
refuses, since a release compares its figures with the record:

.. code-block:: text

   signoff run signoff/melkweg_wc.toml -j 12 --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 191d7d0 changed only the Makefile's note on the flags. The sign-off of that attempt's build,
run by hand with the release bars, ended SIGNOFF PASS with r12's figures, but its lock check read
N/A because the checkout stood where the locked limits cannot be found. The next attempt was stopped
and started again in a checkout where the lock check compares them.

The third attempt ran for 91 minutes and ended SIGNOFF PASS with the release bars, the lock check
passed and every figure equal to r12's. The Vt report passed, and then the floorplan check stopped:

.. code-block:: text

   PASS ddr_ pins lie on the south edge west of the staging banks and under no macro (0 not)
   Error: floorplan_check.tcl, 362 Invalid method. Must be one of: configure cget -acquire ...
   make: *** [Makefile:195: signoff] Error 1

The check's layer loop asked a dbWire for a list of shapes, which it does not have. On a placed
database no net has a wire, so the loop never ran there, and in r11 and r12 the check had been run
on the placed database only. Commit 0610a70 reads the wires through the wire decoder (the layer of
every path, point and patch, and a via's upper layer). On r13's final database the check then
passed (``PASS no signal net has a wire above M7 (0)``), and on a copy with one signal wire on M8
(test input floorplan_high_wire.tcl) it failed:

.. code-block:: text

   FAIL no signal net has a wire above M7 (1)
   floorplan check: 1 failures

The other scripts that `make signoff` runs after the floorplan check were run by hand on r13's build
and passed: the four-state run (16 controls known over 1,060 core cycles), the chain flush (16
chains, 7,856 flops) and the pass-through check (576 bits).
