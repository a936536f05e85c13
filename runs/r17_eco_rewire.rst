r17: zero-counters ECO by rewiring, to sign-off on the release database
=======================================================================

Run r16 copied the changed cones from the new netlist and left 1,499 new cells packed around their
old places, where held-wire routing did not converge. This run mends each changed register in the
cheapest way that can be proven, and takes the ECO through routing, repair, fill, GDS and the ECO
configuration's sign-off. All stages ran on release 1.0.1's final database (equal to release 1.0's)
in a scratch checkout, stage by stage with the commands of eco/zero_counters.mk, at 8 threads.

Cones
-----

eco/netlist_cones.py now compares the patched RTL's netlist with the release database's own netlist
(final.v), so that repair buffers, clones and Vt swaps are seen as they are placed. Every net of both
netlists gets a value over 32 rounds of 256 random patterns, with the bits of each register bus biased
together so that counter carries occur. A changed register is mended by one of three means, the
cheapest in new gates:

- its data pin moves to a release net that carries the new function;
- pins of gates that feed only that register move to signals of the new netlist, found greedily by
  how many patterns each move mends (a rewire);
- the new netlist's cone is copied in.

A signal of the new netlist is made of a release net wherever one carries its function, or its
complement through one inverter, and only the rest of its cone is copied. Every such net and every
rewire is proven by z3 on the cones, with registers, ports and memory outputs free; a failed proof
gives its counterexample as a new pattern and the search starts again. The patched release netlist is
then simulated against the new netlist at every endpoint on 8,192 further patterns.

.. code-block:: text

   cones: 683 endpoints changed; values of every net in both netlists, 32 rounds of 256 patterns
   cones: 2427 proofs by z3; 434 rewirings that passed simulation failed their proof
   cones: patched release equals the new netlist at all 10586 endpoints over 8192 further patterns
   cones: 0 registers mended by a release net, 564 by rewiring, 119 by a copied cone
   cones: 2 new registers (u_lite_regs.command_zeroed_q u_lite_regs.zero_counters), 275 new gates
          (OA211 117 NAND2 82 AND3 28 INV 23 OR2 8 AOI21 6 OR3 3 OAI21 3 NOR2 2 OA21 2 AND2 1),
          831 gate pins rewired, 119 register inputs moved

Each event-count bit keeps its gates and takes the new reset term on one pin. The 119 copied cones
are DRIVE_COMMANDS bits whose old gates could not take the gated count step on a private pin; the
count step itself is made once and shared by the twelve drives.

.. code-block:: text

   cones: 0 gates reused, 277 cells added, 119 register inputs rewired, 831 gate pins moved
   cones: 242 dead cells removed
   cones: 51 new gates in the places of removed ones
   cones: 64 buffers on new nets of more than 24 loads
   cones: 40 new gates with more than four loads given a stronger drive
   cones: 341 cells added, 242 removed, 586 nets touched
   place: 290 of 290 new cells moved by the legalizer, 264.3 um in all
   place: 555 nets to route, 31 touched nets keep their pins in place

.. list-table::
   :header-rows: 1

   * - cone step
     - r16 (copied cones)
     - r17 (rewiring)
   * - cells added
     - 1,499
     - 341
   * - cells removed
     - 1,410
     - 242
   * - nets to route
     - 2,303 + 2,270 window nets
     - 555 + 2,955 window nets

Routing
-------

The first routing of this form held every other wire as special metal and routed 3,138 nets in
7 passes (3,164 to 0 violations, 8 minutes). Two tool faults came up on the way:

- At the end of detailed routing the router crashed (signal 11 in dbITerm::setAccessPoint while
  writing its access points). pin_access alone reproduced it on the database with held nets, and not
  without them. With the release's stored access points removed first, it ran through.
- The router does not judge corner spacing or end-of-line rules against held metal. The first ECO
  sign-off found 197 routing markers and 85 DRC markers (M2.S.6, M3.S.6, M4.S.2) beside the new
  wires, none in the release. Routing the nets of those markers again with the rest held left about
  as many (246 then 218 markers beside routed nets). A plain detailed route of the whole block
  afterwards, with every wire attached, starts from the wires in place and reroutes only around its
  violations (35 to 4 in its own count, 10 minutes), and left 20 markers of the router's check that
  the release lacks, none of them corner spacing.

The route stage is now the held-wire route followed by that plain route, each in a session of its own.
On the final form it routed 3,510 nets with the rest held (0 violations after 7 passes, 10.5 minutes;
the release run r18 logged 13 passes, 3,174 to 0, for the same stage with the same result, and the log
behind the count of 7 did not survive),
and the plain route went from 35 to 0 violations in 10 minutes. Against the release's wires:

.. code-block:: text

   nets with the release's wires: 54405
   nets rerouted: 2143, 39769.3 um of wire now, 37874.4 um before
   nets added: 341, 5806.6 um of wire
   nets removed: 242

First sign-off
--------------

The ECO configuration's first sign-off (before the tree and routing fixes above) failed on:

- frozen: 103 except names that match no change. New cells other than flops are no start cells,
  and Vt swaps keep their places, so the except list holds only the 242 removed cells and the two
  new flops (eco/except_list.py writes it from the change reports).
- electrical: 54 pins over the 320 ps slew limit, worst 431 ps at the inputs of the buffers on one
  INVx1 that drove 16 of them. The trees now group six buffers to a driver above the first level,
  and a new gate with more than four loads takes the x4 (or x3, x2) drive of its cell.
- coverage: run zero_counters failed in the coverage build (review finding Z6, a gap in the bench's
  reference model), fixed in the patched bench.
- routing and drc, as above.

Setup was +5.2 ps at SS and hold +4.8 ps at FF after the repair, which swapped 102 release cells on
the count-step paths from RVT to LVT (-129.4 ps before it, from three new gates after the carry chain
of DRIVE_COMMANDS). No hold buffer was needed.

Repair and sign-off
-------------------

On the final form the repair swapped 65 cells on failing setup paths from RVT to LVT, and the driver
of one new buffer tree whose loads reached 320.2 ps of slew (the second sign-off failed only on that,
six pins 0.04 to 0.18 ps over the 320 ps limit). The repair now swaps every driver whose ECO net
reaches a load at more than 300 ps. No endpoint missed hold, so no hold buffer was placed and the
repair's buffer routing did not run.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold FF (ps)
   * - release database
     - +4.2
     - +2.9
   * - routed, extracted
     - -122.9 (TNS -2.06 ns)
     - +3.2
   * - repaired and final
     - +5.2
     - +3.2

The ECO configuration's sign-off (``signoff run signoff/melkweg_wc_zero_counters.toml -j 12
--record`` in the scratch checkout, so the lock was not compared) ended as below. The record run's
figures are in runs/signoff.csv, and its check lines in runs/signoff_r17.txt.

.. code-block:: text

   SIGNOFF PASS melkweg_wc-zero_counters: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Figures: cells added 341, removed 242, resized 43, moved 0, nets rerouted 2,870 (goals 361, 361 and
3,202); setup +5.2 ps at SS, hold +3.2 ps at FF and +23.2 ps at SS in both modes; port skew 50.2 ps;
IR drop 1.17%; 91.33 mW; RVT 96.9% (53,288 RVT, 1,715 LVT, no SLVT); bench 12 of 12 runs, coverage
99.8% lines and 99.0% branches, mutants 29 of 30 and 19 of 20. On its final database the Vt report,
floorplan check, chain flush (16 chains, 7,856 flops), pass-through check and the four-state run with
the patched register block passed.

Not done: the new flops are on no scan chain; the release run of release 1.1 (one ``make signoff`` with
the release bars from a clean checkout) was not made; ``make views`` was not run on the ECO database,
so the model check has not judged its views.
