==========================
melkweg_wc Design Review
==========================

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. A second review covered the reset and
recovery rules. The protocol models, the testbench and the first flow runs
then found further faults, and the changes they caused were reviewed the same
way. Every fault below was shown with its failing case, and the melkweg_wc
Specification carries its fix.

A bench run is named by its test (run commands, for example, is
``+test=commands``). All twelve bench runs pass at NUM_DRIVES 12. A model cover
passes in ``make model``, where each seeded run that turns the fix off stops on
the failing case. A cover that does not pass yet says so.

Architecture review
===================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - WRITE of sector 3 into a newly allocated way, COMMIT, destage. The
       whole line was sent, so both drives got 15 sectors of another stripe's
       old data.
     - serious
     - Only dirty sectors are fetched and sent. The drive command carries the
       line and a 16-bit sector mask.
     - run commands (sector 3 alone, sectors 0 and 15, both copies checked)
   * - R2
     - ARLEN 255 with 32-byte beats is 8 KiB, so every destage burst crossed
       a 4 KiB boundary, which AXI4 forbids.
     - serious
     - One aligned 4 KiB burst (ARLEN 127) per sector, two per staging bank,
       two in flight.
     - AXI4 checks on ``ddr_`` in every run, including the 4 KiB rule (an
       ARLEN 255 mutant fails every run with a destage)
   * - R3
     - A fully dirty line kept egress busy for 4,096 cycles, and each read miss
       issued meanwhile added a cycle (5,120 cycles a line at half read
       misses).
     - serious
     - A beat carries a data beat and a drive command in separate fields.
     - run workload (read misses beside five full lines, destage_cycles
       4,096)
   * - R4
     - READ hit on a line under destage. Both copies complete, a retried WRITE
       reallocates the way, and the host's DMA overwrites the line while the
       read DMA still runs.
     - serious
     - A 2-bit read-hold count, taken by a READ hit and dropped by RELEASE.
       Held lines are never victims, and WRITE stalls on them.
     - message model, run commands (hold against destage and reallocation)
   * - R5
     - Drive 1 resets during a destage. Copy B never clears, the replay is
       refused because a copy is outstanding, and with every entry waiting the
       engine deadlocks. Queued read misses never get their second response.
     - serious
     - On RESET the drive's 32 slots are walked. Reads get READ_ERROR, destage
       entries are marked for replay, and a replay re-arms its own entry.
     - message model (deadlock), run drive_reset (all 8 entries busy, reads
       queued)
   * - R6
     - After a replay, drive 0 completes the new command before the old one,
       the line goes clean, a newer destage follows, and the old command then
       overwrites copy A with older data. Four replays also wrap a 2-bit
       epoch.
     - serious
     - Each entry records each copy's live slots. A bit clears only on the
       newest slot's completion, and the line stays in flight until every
       older slot has completed or been aborted.
     - message model (order, data, epoch), run drive_reset (replay waits for
       the old copy, WRITE stalls meanwhile)
   * - R7
     - core_rst_n falls while a WRITE is in W. The tag word keeps fill pending
       but the ADMIT is lost, so the line is pinned forever. Outstanding bits
       are left without entries. A host that never commits pins a line too.
     - serious
     - After a core reset the ingress stays closed until a CLEAR or RECOVER
       pass and CTRL.enable. ABORT releases a fill.
     - message model, run core_reset (WRITE in the pipeline at the reset,
       COMMIT gets ERROR 3, WRITE admitted)
   * - R8
     - A ready flop with a synchronous reset accepted a descriptor at the first
       edge after core_rst_n fell, and the skid register was cleared at the
       same edge. After release the first lookup read uninitialized macros
       with a member count of 0.
     - serious
     - Port readies and valids are gated by a signal asserted
       asynchronously. cmd_ready waits for a pass and CTRL.enable.
     - runs core_reset and resets (each reset in mid-traffic, access in the
       first cycle after it), four-state run (passed before the gate change
       of F7, not repeated since)
   * - R9
     - The west region stacked tags (84 um), dirty banks (42 um) and in-flight
       banks (42 um) in one column, 168 um against a 150 um core.
     - serious
     - In-flight banks sit on the south edge beside the dirty banks, and the
       west region is about 125 um wide.
     - floorplan check, passed on the placement at 16 drives, not yet run on
       the floorplan at 12 drives
   * - R10
     - The modulo took three stages and ended with D, so the pair was late for
       a READ miss, and a command in the late slot phase left a margin of
       1 cycle, not 2.
     - minor
     - Drives two registers and rows three registers after the mapper's
       input. D checks and reserves room, and W chooses by distance. Latency
       is 4 or 5 cycles.
     - run workload (admit_latency 5 over both slot phases)
   * - R11
     - A host retrying a stalled WRITE every two cycles could starve the
       update that ends the stall.
     - minor
     - Updates and destage claims come first, and the walker gets at least
       one slot in four.
     - pipeline model (an update waits at most one slot), run retry
   * - R12
     - The fabric bus was routed on M5 to M7, but over the macros only M6
       runs east-west.
     - minor
     - The bus is budgeted on M6 over the macros. M6 straps are sparse there,
       and M5 straps join the macros' supply pins.
     - global-route congestion map, not yet reported (no routed run)
   * - R13
     - Two fabric chains of 576 against core chains of about 320 made shift
       1.8 times longer than needed.
     - minor
     - Three fabric chains of 384 and thirteen core chains.
     - chain lengths in the scan report (384 and 426 to 427 at 8 drives). The
       chain flush script is not written yet
   * - R14
     - Hold buffers at five per macro input (about 8,000), fabric repeaters
       and tree cells were missing from a count taken at synthesis, so
       NUM_DRIVES could be set several drives off.
     - minor
     - Cells are counted again at the first placement with clock tree and
       hold repair before NUM_DRIVES is set.
     - cell counts at 16 and 8 drives (Specification, Units and size). The
       count at 12 drives is not in yet

Found sound in the same review: forwarding for one set and for a shared
in-flight word, read and write parity on the single-port macros, macro sizes
and capacities, staging at 4,096 cycles a line, the lite clock divider, the
east region's fit, pins per edge against tracks, the C and A stage timing at
SS (about 870 and 915 of 1,111 ps), the fabric hop (about 350 of 1,215 ps)
and the RVT share.

Reset and recovery review
=========================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - A RECOVER pass started by itself when core_rst_n was released. After a
       power loss it ran before firmware had restored the maps, and at a cold
       start it replayed the random outstanding bits of uninitialized macros
       to a member count of 0.
     - serious
     - No pass starts from a reset alone. Firmware writes the configuration
       and then starts CLEAR or RECOVER.
     - run core_reset (STATUS.pass done and ingress open stay low, no command
       taken before enable), run lite (RECOVER from restored maps)
   * - R16
     - Synchronous resets fed from the asynchronously asserted output saw the
       reset arrive at any point of the cycle. At the next edge part of the
       domain took it and part did not, so a slot could write its words with
       its valid already cleared.
     - serious
     - A third flop (rst_n_q), asserted and released on a clock edge, drives
       every synchronous reset. The asynchronous gate acts only on port
       readies and valids.
     - runs core_reset and resets, four-state run (passed before the gate
       change of F7, not repeated since)
   * - R17
     - After a drive reset walk freed the slots, a read miss took a new slot
       on the drive and its READ went out before RESET_ACK. The back end,
       still discarding, dropped it, and the host never got its second
       response.
     - serious
     - The drive is blocked from its RESET until its RESET_ACK has entered
       the egress queue, and a blocked drive has no room.
     - message model (allocate_early), run drive_reset (reads queued at the
       reset, and a RESET taken while the drive's READ waits in the egress
       skid buffer). The READ gets READ_ERROR 6 and leaves egress ahead of
       RESET_ACK, and the back end discards it. The skid case fails on the RTL
       with ``tests/cases/egress_ack_drops_held_command.patch`` applied, in
       which RESET_ACK drops the drive's held command.
   * - R18
     - A DDR read error freed the entry and its slots at once while the drive
       still held the aborted WRITE. A new command took the slot, and the late
       completion of the aborted WRITE was taken for it.
     - serious
     - ABORT goes to both live slots. The entry, its slots and the outstanding
       bits stay until each live slot has completed, then the outstanding bits
       clear and the line stays dirty.
     - message model, run ddr_error (ABORT to both copies, ABORTED completions
       after a delay, line dirty, later destage clean)
   * - R19
     - A host DMA and its COMMIT from before a core reset arrive after the
       pass, when a new WRITE has reserved the same line. The block cannot
       tell the two COMMITs apart and marks sectors dirty with the old DMA's
       data.
     - serious
     - A rule of use, not checked by hardware: firmware starts the pass only
       after all host DMA has stopped, and enables only after the pending
       COMMIT, ABORT and RELEASE commands were discarded. A descriptor carries
       no generation that could tell the two COMMITs apart.
     - message model (recovery_early), run core_reset (COMMIT from before the
       reset gets ERROR 3 after enable)
   * - R20
     - A core reset cleared the AXI4-Lite handshake registers while the
       master, which is not reset with the core, waited for its response, so
       the master hung.
     - serious
     - The handshake and response registers are reset by lite_rst_n alone.
       Nothing is accepted during a core reset, and a request served during
       it is answered with SLVERR and read data 0.
     - run core_reset (lite read queued behind a held response gets SLVERR)

Findings of models, testbench and flow
======================================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A drive resets twice before its first RESET_ACK. A back end with one
       discard flag leaves its window at the first RESET_ACK, takes commands
       that the second walk has freed, and later lands an old WRITE after a
       newer one.
     - serious
     - The block sends one RESET_ACK per RESET, in order, and a second RESET
       waits for the first RESET_ACK. The back end counts RESETs against
       RESET_ACKs.
     - message model (reset_count), run drive_reset (two RESETs before the
       first RESET_ACK, with a READ and a destage WRITE allocated on the drive
       between the first RESET_ACK and the second RESET). The back end
       discards both, the READ gets READ_ERROR 6 and the line is replayed to
       both copies. With the one-flag back end of
       ``tests/cases/backend_one_discard_flag.patch`` the run fails on the two
       commands taken between the RESET_ACKs.
   * - F2
     - A completion passes its drive's RESET. Its slot is freed and reused, so
       a read takes stale data, and a WRITE slot takes a stale completion once
       four claims wrap the epoch. DDR read errors make claims without drive
       traffic, so no epoch width is enough.
     - serious
     - Each drive's completions reach ``cpl_`` in order with its RESET after
       them. The 2-bit epoch stays as a check of the back end, and a mismatch
       is dropped and counted.
     - message model (reorder_reads, reorder_epoch), run drive_reset
       (stale-epoch and free-slot completions dropped and counted)
   * - F3
     - A DMA admitted before a core reset lands after the recovery pass has
       cleared fill pending. The dirty line holds data that was never
       committed, and the next destage sends it to both copies.
     - serious
     - A rule of use: the recovery pass starts only after all host DMA into
       the cache has stopped.
     - message model (recovery_early). The rule is not checkable by the
       bench
   * - F4
     - An entry aborted by a DDR read error is also marked for replay by a
       drive reset. The design had left open which wins.
     - minor
     - The abort wins. The entry ends without a replay, and the line stays
       dirty for a later destage.
     - message model, run ddr_error (a read error in a replay ends the entry
       with REPLAYS counting one replay, the line stays dirty and a later
       FLUSH writes both copies). This case fails on the RTL with
       ``tests/cases/destage_replays_aborted_replay.patch`` applied. Run
       abort_reset marks an aborted entry for replay, once by a drive reset
       while the ABORTs wait and once by a reset before the read error. It
       failed on the RTL before commit 7bb4f2c, which replayed the entry
       (REPLAYS read 1 and the line was written clean). That commit gates
       replay_ready with entry_aborted and lets finish_ready take an aborted
       entry that is marked, and abort_reset is now the twelfth run of the
       bench
   * - F5
     - A READ hit with clean sectors takes a hold, and its drive read fails.
       The design had left open whether READ_ERROR drops the hold.
     - minor
     - The hold survives READ_ERROR, and the host drops it with RELEASE.
     - message model, runs random 1 and 2 (drive read errors with holds)
   * - F6
     - The design had left open whether each copy's bit clears at its own
       completion or both at the end of the entry, nor when the entry is
       freed.
     - minor
     - One update slot clears both bits and frees the entry, so a line has
       outstanding bits exactly while it has an entry.
     - message model (ownership), run commands (WRITE stalls with reason 1
       until both copies complete)
   * - F7
     - After a core reset cpl_ready rose one edge before the units left their
       synchronous reset, so a completion offered in the first cycle was taken
       and lost (DROPPED stayed 0). The lite readies had the same window.
     - serious
     - The port gate falls asynchronously at assertion and rises together
       with rst_n_q.
     - run core_reset (found there, passes since the fix)
   * - F8
     - At 16 drives the first counts were 48,932 cells at synthesis and
       71,657 with the clock tree and hold repair, against about 50,000 as
       placed.
     - serious
     - One stripe mapper instead of two (F9), then NUM_DRIVES set from the
       counts: 8 after the count at 16 drives, 12 after the count of 47,154
       at 8 drives. The size estimate is corrected, and no logic is added
       or cut.
     - cell counts in the Specification, Units and size. The count at 12
       drives is not in yet
   * - F9
     - The two mapper instances took about 6,950 cells each against 4,000
       planned, and the placed run showed paths of -750 ps from one instance
       into the other.
     - serious
     - One mapper whose input is selected by the slot phase, host stripe in
       grant cycles and destage stripe in W cycles, with the member-count
       settings registered inside.
     - runs mapping and workload (swapping the phase fails both); no path
       between mapper stages is among the failing paths of runs r06 and r07
   * - F10
     - The balancer's distance compare, the copy choice, the lowest free slot
       and the slot state update ran in one W cycle, about 50 gates and
       -1,915 ps in the first placed run.
     - serious
     - The pair's last positions are registered in D and W makes one compare.
       The allocation is registered at W and applied at the next edge, where
       the READ command is queued for egress. With egress idle it is offered
       on ``egr_`` in the cycle after edge W + 2.
     - run mapping (64 balancer choices checked exactly). At 12 drives the
       W-cycle compare meets timing in run r11: the worst path through the
       read balancer has +20.2 ps at SS on the final parasitics (into
       u_drive_queues.next_slot) and the worst endpoint inside it +43.3 ps,
       and the signed setup slack of the block is +4.9 ps. In the release
       run r14 the block's worst path starts in the balancer
       (u_read_balancer.last_b_q[34] into u_lookup_pipeline.fifo_entry[0][63],
       +4.2 ps signed). The -457 ps of the first placement at 16 drives was
       not rerun

Counter zero review
===================

CTRL.zero counters (release 1.1) was reviewed before its RTL patch was written, from the
requirements, the Specification, the Interface document and a description of the change only. The
reviewer worked the zero against every counted event two edges before it, at it and after it,
back-to-back commands to one drive, counts at 0x0000ffff, reads in the serving cycle and after,
the start bits, two zeros, and both resets. Two small models of the DRIVE_COMMANDS pipeline and of
a two-half counter, over every pattern of steps from Z - 3 to Z + 4, found no wrong value. The
faults were in the text.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42

   * - finding
     - failing case
     - severity
     - fix and covering test
   * - Z1
     - Several counter steps had only an earliest edge or an internal one, so a read after a
       response that waits behind rsp_ready low, or a destage whose update waits, had no
       predicted value and no stated freedom.
     - medium
     - The Interface gives each counter's step as a window between port events, and the outcome
       of a zero as counted or lost conditions per counter, free only in between. Covered by the
       zero cases of the patched bench (eco/zero_counters_tb.patch)
   * - Z2
     - A zero write accepted in full before lite_rst_n, behind an untaken write response, had no
       defined zero edge, and the Interface and Specification disagreed on such writes.
     - medium
     - Both documents now give the RTL's behaviour: such a write is carried out only when every
       earlier response was taken, and firmware writes CTRL again after an AXI4-Lite reset. Not
       simulated
   * - Z3
     - The DRIVE_RESETS step (RESET completion + 3) contradicted the Specification's walk start
       two cycles after the block.
     - medium
     - The Specification states the walk start once (W, at T + 1 at the earliest, with the block
       and the cpl_ready fall), and DRIVE_RESETS steps at W + 2
   * - Z4
     - Wording: a step called port-visible that is not, a wrong section reference, three rules
       stated twice, and a claim that nothing is added to the incrementer paths.
     - low
     - Reworded
   * - Z5
     - No bench run wrote bit 5.
     - low
     - The patched bench (eco/zero_counters_tb.patch) adds run zero_counters, which checks every
       counter read against the port-visible windows. The bench allows twelve runs, so the
       patched bench moves the abort_reset cases, unchanged, to the end of run ddr_error. On the
       patched RTL all twelve runs pass and the mutants are caught 29 of 30 and 19 of 20; run
       zero_counters fails on the release RTL and on ten wrong forms of the change (low_full not
       cleared, the command read at the zero edge restoring its count, the zero one edge early
       or late, among others)
   * - Z6
     - The coverage build of the patched bench failed run zero_counters in its drive audit (drive
       5 holding generation 13 of line 16 where the reference expected generation 1). The reference
       model recorded a drive's expected data only when both copies of a destage completed OK, but a
       copy that completes OK is on its drive even when the other copy fails and the line stays
       dirty. The bench's processes share one random stream, so the coverage build, which runs them
       in another order at an edge, met that case and the plain build did not.
     - low (bench)
     - The patched bench's reference records a copy's sectors at every OK completion. Run
       zero_counters then audits 421 sectors in the plain build and 408 in the coverage build
       (were 406 and 388) and every run passes in both builds. The release bench (tb/) keeps the
       old rule, since the release's sources stay as signed, so its drive audit misses that case

Derivative review
=================

The plan of the 16-drive derivative, melkweg_wc_d16, was reviewed from the requirements and the
plan only. The reviewer worked the cases where 12 drives become 16 against the budgets and the
widths. Found sound in the same round: the same 16 macros and their area, the second queue macro
full at 8 drives of 32 slots, the lookup band between the macro rows, the ports, a 12:1 and a 16:1
select both four mux levels deep, about 1,235 placed cells a drive, the port-register skew on a die
1.5% wider as a small risk, and the IR drop.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42

   * - finding
     - failing case
     - severity
     - fix and covering test
   * - D1
     - The release bench instantiates melkweg_wc and runs at the RTL's default of 12 drives, so a
       netlist run of the derivative has no cell to bind to, and no released case reaches drives
       12 to 15, the second queue macro's rows 128 to 255 or DRIVE_COMMANDS[12] to [15].
     - serious
     - The derivative's bench is the patched bench with d16/bench.patch: its top instantiates
       melkweg_wc_d16, NUM_DRIVES is 16 in the bench and the reference model, and seven of the
       twelve runs carry cases that only 16 drives reach (Specification, section Derivative at
       16 drives). All twelve runs pass on the derivative's RTL, and ``make d16-bench-twelve``
       shows those seven failing on its RTL at NUM_DRIVES 12 while the other five pass. The
       released bench had sized itself from the MEMBER registers, so it passed at 12 drives
       unchanged. Coverage 99.8% of lines and 99.2% of branches, mutants 29 of 30 and 19 of 20
       on the derivative's configuration. The survivor, mutant 24, changes the slot choice only
       when a drive has no free slot, and ``make depth-proof`` proves, under four stated
       assumptions on the clients, that such a drive has no room (Specification, section
       Derivative at 16 drives)
   * - D2
     - A 16-member RAID-1E array needs a member count of 16 and a 16-drive RAID-10 array 8 pairs.
       The widths serve 24 drives, but no released case configures 16 members.
     - serious (narrowed)
     - Run mapping places one line on each pair of a 16-member RAID-1E array and three stripes
       with the top bits set (the mapper's modulo at 16 members), random 2 runs RAID-1E over 16
       members, and runs workload and core_reset configure RAID-10 over all 16 drives. The
       mapper's modulo is among the paths that scripts/select_paths.tcl reports (run r19)
   * - D3
     - The plan's outline of about 296 x 148 um was one row step too small.
     - minor
     - The outline was derived from the derivative's first synthesis: a 298.08 x 147.96 um core
       in a 300.24 x 150.12 um die (45,072 um2). The floorplan check holds it (run r19)
   * - D4
     - The plan froze the RTL, sent an unclosable path to pending, and still called release 1.2
       signed.
     - minor
     - An RTL change that a report shows to be needed is a reviewed patch in d16/, applied to the
       derivative's copy, with rtl/ as released. No pass needed one. Release 1.2 is
       signed only with an empty pending list, and run r21 signed all three configurations with
       the release bars and no pending row
   * - D5
     - A ceiling of 120,000 cells cannot catch growth, since even 24 drives give about 70,000.
     - minor
     - None. The ceiling is twice the estimate because synthesis settings alone move the count
       by about half. The Specification's size table tracks the counts at the first synthesis
       and placement (run r19)

Mutants
=======

The mutant check of ``signoff`` draws 30 mutants over all modules and 20 in
control logic. At commit dd3f2dd seven of them survived the bench. Five are
now caught by the checks below. The other two change only a value that the
design never uses, so no test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - caught by
   * - 19
     - egress entry 0 of egr_data_last reset to 1
     - every run. egr_data_first and egr_data_last must stay 0 from a core
       reset until the first egress beat. The Interface gives no value for
       these flags while egr_data_valid is low, so the bench holds the reset
       value of the RTL
   * - 20
     - a destage slot allocated at any edge, even beside a READ allocation
     - run core_reset. Every pair is filled by 70 back-to-back READ misses
       beside a destage, with each drive once as copy A
   * - 26
     - the upper half of COMMANDS never counts
     - run lite. 69,632 commands carry COMMANDS and ERRORS past 65,535
   * - 92
     - the free map of drive 2 not set by a core reset
     - run core_reset. Every drive holds a slot when the reset falls, and the
       READ misses of each filled pair must take ascending slots
   * - 93
     - room ignores the allocation that fills the drive
     - run core_reset. The back-to-back fill must admit at most 64 and leave
       DRIVE_DEPTH at 32
   * - 22
     - bit 4 of the lowest free slot set when the free map is empty
     - none. The slot choice changes only when the drive has no free slot,
       and then no slot is allocated
   * - 95
     - bit 59 of the registered READ command (opcode bit 0) stuck at 1
     - none. Every READ that the register holds already carries the bit
