===========================
melkweg_wc Protocol Models
===========================

The map protocol of melkweg_wc is checked by two Murphi models, run with
Rumur. The message model covers the messages between the host, the lookup
pipeline, the destage engine, the completion unit, the back end and the two
drives of one mirror, for one line. The pipeline model covers the lookup
pipeline edge by edge, with the map macros, the forwarding path and the slot
arbiter, for two sets that share one in-flight word. Both are written at the
smallest size at which requests collide.

``make model`` builds and runs both models and then the seeded runs. Rumur
generates a C verifier, which is compiled with ``cc -O2 -mcx16`` and run on two
threads under a limit of 300 s. A run fails when the verifier reports an error,
does not report "No error found", crashes or reaches the limit. A seeded run
turns off one rule of the design by changing one constant in a copy of the
model under ``build/model``, and it passes only when the verifier stops on the
counterexample that names that rule.

Message model
-------------

The model holds one way of one set. Copy A is on drive 0 and copy B on drive 1.
The map state of the line is the tag word's valid, fill-pending and read-hold
fields, one dirty bit, both outstanding bits and the epoch. The destage engine
has one entry, which is the only entry that a line can have. The drive queues
have two slots for each drive, each with its slot record. Between the block
and each drive there is a command queue (egress to back end) and a completion
queue (back end to cpl\_). Every decision of the lookup pipeline is one atomic
step, because its cycle timing is covered by the pipeline model.

Data is tracked as versions. Each host WRITE gets the next version, its DMA
writes that version into the cache line, and COMMIT makes it the committed
version. The destage fetch copies the cache line into the entry, the data
beats carry it to each drive, and a drive that completes a WRITE writes it to
its media. A WRITE to another stripe that takes the way as a victim relabels
both copies and the cache line with the newest version, so that later checks
compare against the new stripe.

The steps of the model are listed below. Any of them can fire whenever its
condition holds, so messages in flight are taken in any order that the queues
allow.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - agent
     - steps
   * - host
     - WRITE (allocate, hit, or victim of another stripe), DMA landing, COMMIT,
       ABORT, READ of dirty data from the cache, READ of a clean line from a
       drive with room, RELEASE
   * - destage engine
     - claim, WRITE to each copy, DDR fetch, DDR read error, data beats, ABORT
       to each live copy, end of the entry (update, replay or abort)
   * - completion unit
     - completion of a slot, RESET with the slot walk, RESET_ACK
   * - back end and drives
     - take a command in order (or discard it while in a reset window),
       complete a held command with OK or ERROR in any order, drive reset
   * - core and firmware
     - core reset (optionally with a WRITE whose ADMIT is lost), recovery pass,
       enable

The model is cut to the sizes below. Epochs are held relative to the line's
epoch, so a claim ages every epoch in flight by one. This is exact, because
epochs are only compared for equality, and it divides the states by four.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - parameter
     - value
     - reason
   * - host WRITEs
     - 2
     - two versions are the least that shows an old write landing after a new one
   * - read holds
     - 1
     - a second hold only exercises the counter
   * - slots for each drive
     - 2
     - a read and a destage WRITE can be live on one drive together
   * - epoch
     - 2 bits
     - the width of the design
   * - command queue, completion queue
     - 3, 2
     - WRITE, data and RESET_ACK, or two completions, fit
   * - RESETs pending at the back end
     - 2
     - a drive can reset again before its first RESET_ACK arrives

The checks are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - class
     - check
   * - message
     - Each of these is an error: WRITE or READ to a busy slot, data beats for a
       slot without its WRITE, ABORT of a read, RESET_ACK without a reset, a
       completion for a free slot or with a stale epoch, a destage completion
       or walked slot without its entry, ABORTED for a destage that was not
       aborted, a read completion without a waiting read.
   * - ownership
     - A victim has no entry, no live slot and no host read. Host data never
       lands in a line under destage, and a destage never fetches a line that
       the host is filling. A claim finds the line valid, dirty and without a
       fill, and a new claim finds no copy outstanding. The hold count equals
       the host's reads, and fill-pending belongs to the host's WRITE, while
       the ingress is open. Outstanding bits are set exactly while the line
       has an entry.
   * - data
     - When a destage clears the dirty bit, both copies and the entry hold the
       committed version. A clean line's copies hold the committed version. A
       drive read returns the committed version. Dirty data in the cache is
       the committed version.
   * - order
     - No drive writes a version older than the one on its media.
   * - deadlock
     - From every state, a state is reachable in which the line has no entry
       and no outstanding bit, one in which every drive read has been
       answered, and one in which both back ends have left their reset
       windows.

The deadlock checks are Rumur liveness properties, which ask that the goal
stays reachable from every state. They find a state from which a destage can
never end, but they do not prove that it ends under every schedule.

Pipeline model
--------------

The model holds sets 0 and 512. Both sets are in tag and dirty bank 0 (rows 0
and 128), and they share in-flight bank 0, row 0, as halves 0 and 1. One abstract
value stands for the tag and dirty words of each set and one for each
in-flight half. A slot changes the words that its operation names by
inverting their value, so a slot that starts from a stale word leaves a value
that differs from the decided state. The operations are a lookup that writes
nothing, the tag and dirty word, the set's in-flight half, both, and (for the
walker's access window) the whole in-flight word.

Each step of the model is one clock edge. The macros behave as the kit's
models do: the output is registered, a write returns the old word, and an edge
without an access leaves the output unknown. Grants fall on every second edge.
At the A edge the words are read, at C the outputs are captured and the
previous slot's D register replaces them where it holds a write to the same
set (tag and dirty) or the same word (in-flight), at D the new words are
decided and registered, and at W they are written. Requests from the
completion unit, the destage engine, the walker and the host can be raised at
any time and are held until granted. The host raises its request again as soon
as it is granted, which is the retry storm of a stalled WRITE. The arbiter
serves updates, then claims, then the walker after three host grants in a row
or when the host cannot go, then the host. A host slot is granted only when
the response FIFO (two entries) has room for every host slot in the pipeline.
Second responses enter only into room that is left over.

The checks are that each slot's captured words equal the state decided by all
earlier slots (for the in-flight word, both halves), that the macros equal the
decided state once the D register is written, that no macro is read and
written at one edge, that no unknown output is captured, that the response
FIFO never overflows, that an update waits at most one slot, and that the
walker waits for at most three host slots (the counter's range).

Results
-------

Both models pass at the sizes above. The figures are from ``make model`` on two
threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 4,130,661
     - 28,940,253
     - 121 s
     - no error
   * - pipeline
     - 1,858,112
     - 25,227,552
     - 76 s
     - no error

The liveness checks are proved only in the two passing runs, because a seeded
run stops at its first error. The models were written before the RTL and have
not been compared with it. Every seeded run ends in its own counterexample.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - seeded run
     - rule turned off
     - first error found
   * - reset_count
     - the back end counts RESETs and RESET_ACKs (it keeps one flag instead)
     - RESET_ACK without a drive reset
   * - reorder_reads
     - each drive's completions arrive in order
     - drive read returns data that is not the committed data
   * - reorder_epoch
     - as above, with drive reads removed
     - ABORTED for a destage that was not aborted
   * - replay_early
     - a replay waits until the entry has no live slot
     - destage slot without its entry
   * - allocate_early
     - a drive's slots are allocated only after its RESET_ACK
     - data beats for a slot without its WRITE
   * - recovery_early
     - firmware starts the recovery pass after host DMA has stopped
     - dirty data in the cache is the committed data
   * - no_forwarding
     - forwarding from the previous slot's D register
     - slot sees a stale tag or dirty word
   * - flight_by_set
     - in-flight forwarding compares the word address, not the set
     - slot sees a stale in-flight word
   * - every_cycle
     - one slot every two cycles (a slot every cycle)
     - slot sees a stale tag or dirty word
   * - host_first
     - updates and claims before the host
     - an update is granted within one slot

Findings
--------

RESET and RESET_ACK must pair up at the back end. A drive can reset a second
time before its first RESET_ACK reaches the back end. A back end that keeps a
single discard flag leaves its reset window at the first RESET_ACK. It then
takes the commands sent between the two walks, which the second walk has
already freed. The drive later completes them into freed or reused slots and
can land an old WRITE after a newer one. The block sends one RESET_ACK for each
RESET that it takes, in order, and the back end must discard a drive's
commands until it has received as many RESET_ACKs as it has sent RESETs.

Each drive's completions must reach cpl\_ in the order in which the drive
produced them, and a RESET must follow every completion that the drive sent
before it. If a completion is passed by its drive's RESET, the walk frees its
slot and the slot can be reused. A read slot then takes the stale read data
(reads carry no line epoch). A WRITE slot takes a stale completion once the
2-bit epoch has wrapped, which takes four claims. A DDR read error ends a claim
without any drive traffic, so the number of claims between the two events has
no bound, and no epoch width would be enough. A run of reorder_epoch with a
3-bit epoch, made by hand and not part of ``make model``, fails in the same
way after eight claims (14,203,603 states, 188 s).

The 2-bit epoch is wide enough under the in-order rule, because the epoch then
never decides the outcome of a completion. The message model with the epoch
removed also passes (1,083,349 states). The epoch is kept at 2 bits as a check
of the back end. A completion whose epoch differs from its slot's is dropped
and counted, and a nonzero count shows that the back end has broken the order
rule.

The second review's fixes are each needed. Without the wait for live slots, the
replay reuses the entry while the other copy's slot is still live, and that
slot's completion or walk then finds no entry. Without the block on allocation
until RESET_ACK, a WRITE issued after the walk is discarded by the back end and
its data beats arrive after RESET_ACK for a slot that the drive never took.
Without the wait for host DMA, a DMA that was admitted before a core reset lands
after the recovery pass has cleared fill-pending. The dirty line then holds
data that was never committed, and its next destage sends that data to both
copies.

One bypass is enough at one slot every two cycles. Each slot reads after the
write of the slot two ahead and before the write of the slot just ahead, so
only the D register of the slot just ahead needs to be forwarded. At one slot
every cycle a second bypass would be needed. Forwarding of the in-flight word
must compare the word address, because a slot to the other set writes back the
whole word. Reads at A edges and writes at W edges never meet on a macro.

Updates are never starved. With updates first, an update waits for at most one
slot under a host retry storm, whereas with the host first it waits for as long
as the storm lasts. The walker gets a slot after at most three host slots.

Decisions made for the models
-----------------------------

These choices were made where the design left a point open. Each one is part of
the specification.

* An entry with a DDR read error ends without a replay, even when a drive reset
  has also marked it. The line stays dirty and a later destage request writes
  it.
* A replay starts only when the entry has no live slot. A copy that has not yet
  been sent (its drive was full or blocked) is sent with the new epoch.
* Both outstanding bits are cleared by one update when the entry ends, because
  WRITE stalls on either bit.
* The entry is freed by its update slot, in the step that clears the bits, so
  a line never has outstanding bits without an entry while the ingress is
  open.
* A read hold survives READ_ERROR. The host drops it with RELEASE, as after
  READ_DONE.
* A host DMA that fails (ABORT) or is cut off by a core reset may already have
  written the cache line. When those sectors were dirty, the written data is
  destaged as the line's data, and the host must write the sectors again.
* After a core reset the host abandons its reads and holds and sends no RELEASE
  for them. A COMMIT for a fill that the recovery pass cleared gets ERROR.
* The block, the back end and the drives are reset together by core_rst_n, so
  no command or completion survives a core reset.
* A drive writes a WRITE's data only when it completes it with OK. A failed or
  aborted WRITE writes nothing.

What the models leave out
-------------------------

The message model leaves out the sector mask (one line is one sector), the other
ways of the set, victim choice among them and the LRU, the other seven entries
and their CAM, the request FIFO and the sweep, READ misses of a line that is not
present, the balancer's choice by depth and distance, the staging banks and
the interleaving of data beats between copies, the response port and its
backpressure, the counters, the map access window and the restore after a
power loss. A drive write is atomic, so partial media writes are not modelled.
A drive reset keeps the media. The host writes two versions and then only
reads, aborts and releases, so the liveness checks hold within that bound.

The pipeline model leaves out the 4-way compare and the LRU (their words are
one value), the queue-room check at D and the allocation at W, the destage
allocation on free W edges, the ingress phase and the admit latency (measured
by the testbench), the other banks (separate macros), the walker's pass
sequencing and a core reset in mid-pipeline. It does not check that the host
is served, because the arbiter gives the host no bound while updates and
claims arrive at every slot.

Testbench cases
---------------

Each counterexample is a testbench case. The cases are listed below with the
model run that they come from and the bench run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 20

   * - testbench case
     - from
     - sequence and check
     - bench run
   * - drive_reset_twice
     - reset_count
     - Destage a line, then report RESET twice for copy B's drive before the
       back end takes the first RESET_ACK. Exactly two RESET_ACKs follow in
       order, the line is replayed, both copies hold the data and no
       completion is dropped.
     - none, the bench's back end keeps one discard flag for each drive
   * - stale_completion
     - reorder_reads, reorder_epoch
     - Deliver a READ's OK and a destage's ABORTED after their drive's RESET.
       Both are dropped and counted, the READ gets READ_ERROR, and the next
       claim of the line uses the next epoch.
     - drive_reset, in part (a completion with a stale epoch after a RESET and
       one for a free slot)
   * - replay_waits_for_copy
     - replay_early
     - Reset copy B's drive while copy A's WRITE is held. No WRITE for the line
       leaves until copy A completes, and the replay then carries the next
       epoch to both drives.
     - drive_reset
   * - reset_ack_before_allocation
     - allocate_early
     - Reset a drive while a destage waits for a slot on it. RESET_ACK leaves
       before any new command for that drive, and no data beat leaves for a
       slot whose WRITE was not sent after RESET_ACK.
     - drive_reset, in part (all entries busy and reads queued at the reset)
   * - core_reset_landed_write
     - recovery_early
     - Core reset after a WRITE's DMA has landed on a dirty line but before
       COMMIT. After the recovery pass and enable, COMMIT gets ERROR and the
       replay sends the cache line as it was at the pass.
     - core_reset, in part (COMMIT gets ERROR 3, in-flight destage replayed)
   * - shared_inflight_word
     - flight_by_set
     - Claim a line in set 0 and, in the next slot, change a way of set 512.
       Both sets keep their own in-flight bits.
     - commands (sets 100 and 612)
   * - same_set_next_slot
     - no_forwarding, every_cycle
     - WRITE then COMMIT, and COMMIT then READ, to one set in consecutive
       slots. Each command sees the state left by the one before.
     - commands
   * - retry_storm
     - host_first
     - Retry a WRITE that stalls on a copy outstanding at every slot while
       both copies complete. The update slot is granted at the first slot
       after it is requested and the WRITE is then admitted.
     - retry
