==========================
melkweg_wc Design Review
==========================

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. A second review covered the reset and
recovery rules. Every fault below was shown with its failing case, and the
melkweg_wc Specification carries its fix. A cover marked planned does not
exist yet. Naming a cover does not mean that it has passed.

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
     - bench run of partial-line destages (sector 3 alone, sectors 0 and 15)
       with both copies checked (planned)
   * - R2
     - ARLEN 255 with 32-byte beats is 8 KiB, so every destage burst crossed
       a 4 KiB boundary, which AXI4 forbids.
     - serious
     - One aligned 4 KiB burst (ARLEN 127) per sector, two per staging bank,
       two in flight.
     - AXI4 assertions of the bench on the DDR port, the 4 KiB rule included
       (planned)
   * - R3
     - A fully dirty line kept egress busy for 4,096 cycles, and each read miss
       issued meanwhile added a cycle (5,120 cycles a line at half read
       misses).
     - serious
     - A beat carries a data beat and a drive command in separate fields.
     - bench workload run with read misses during destage, destage_cycles at
       most 4,096 (planned)
   * - R4
     - READ hit on a line under destage. Both copies complete, a retried WRITE
       reallocates the way, and the host's DMA overwrites the line while the
       read DMA still runs.
     - serious
     - A 2-bit read-hold count, taken by a READ hit and dropped by RELEASE.
       Held lines are never victims, and WRITE stalls on them.
     - message model, and a bench run of the read, destage and reallocation
       race (planned)
   * - R5
     - Drive 1 resets during a destage. Copy B never clears, the replay is
       refused because a copy is outstanding, and with every entry waiting the
       engine deadlocks. Queued read misses never get their second response.
     - serious
     - On RESET the drive's 32 slots are walked. Reads get READ_ERROR, destage
       entries are marked for replay, and a replay re-arms its own entry.
     - message model (deadlock), and a bench run of a drive reset with all 8
       entries busy (planned)
   * - R6
     - After a replay, drive 0 completes the new command before the old one,
       the line goes clean, a newer destage follows, and the old command then
       overwrites copy A with older data. Four replays also wrap a 2-bit
       epoch.
     - serious
     - Each entry records each copy's live slots. A bit clears only on the
       newest slot's completion, and the line stays in flight until every
       older slot has completed or been aborted.
     - message model (order, data, epoch), and a bench run of reordered
       completions after a drive reset (planned)
   * - R7
     - core_rst_n falls while a WRITE is in W. The tag word keeps fill pending
       but the ADMIT is lost, so the line is pinned forever. Outstanding bits
       are left without entries. A host that never commits pins a line too.
     - serious
     - After a core reset the ingress stays closed until a CLEAR or RECOVER
       pass and CTRL.enable. ABORT releases a fill.
     - message model, and a bench run of a core reset in mid-traffic, after
       which COMMIT gets ERROR and WRITE is admitted (planned)
   * - R8
     - A ready flop with a synchronous reset accepted a descriptor at the first
       edge after core_rst_n fell, and the skid register was cleared at the
       same edge. After release the first lookup read uninitialized macros
       with a member count of 0.
     - serious
     - Port readies and valids are gated by the synchronizer's asynchronously
       asserted output. cmd_ready waits for a pass and CTRL.enable.
     - bench runs of each reset alone in mid-traffic and of an access in the
       first cycle after it ends, and the four-state Icarus run (planned)
   * - R9
     - The west region stacked tags (84 um), dirty banks (42 um) and in-flight
       banks (42 um) in one column, 168 um against a 150 um core.
     - serious
     - In-flight banks sit on the south edge beside the dirty banks. The west
       region is about 125 um wide with a 20 um band.
     - floorplan script and CI floorplan check, first placed run (planned)
   * - R10
     - The modulo took three stages and ended with D, so the pair was late for
       a READ miss, and a command in the late slot phase left a margin of
       1 cycle, not 2.
     - minor
     - Two-stage modulo from the ingress register. D checks and reserves
       room, and W chooses by distance. Latency is 4 or 5 cycles.
     - bench workload run, admit_latency over both slot phases (planned)
   * - R11
     - A host retrying a stalled WRITE every two cycles could starve the
       completion update that ends the stall.
     - minor
     - Completion updates and destage claims come first, and the walker gets
       at least one slot in four.
     - pipeline model (deadlock), and a bench run of a retry storm during
       destage (planned)
   * - R12
     - The fabric bus was routed on M5 to M7, but over the macros only M6
       runs east-west.
     - minor
     - The bus is budgeted on M6 over the macros. M6 straps are sparse there,
       and M5 straps join the macros' supply pins.
     - global-route congestion map of the first placed run (planned)
   * - R13
     - Two fabric chains of 576 against core chains of about 320 made shift
       1.8 times longer than needed.
     - minor
     - Three fabric chains of 384 and thirteen core chains.
     - chain flush script and chain lengths in the scan report (planned)
   * - R14
     - Hold buffers at five per macro input (about 8,000), fabric repeaters
       and tree cells were missing from a count taken at synthesis, so
       NUM_DRIVES could be set several drives off.
     - minor
     - Cells are counted again at the first placement with clock tree and
       hold repair before NUM_DRIVES is set.
     - cell counts of the first synthesis and placement in the runs table
       (planned)

Found sound in the same review: forwarding for one set and for a shared
in-flight word, read and write parity on the single-port macros, macro sizes
and capacities, staging at 4,096 cycles a line, the lite clock divider, the
east region's fit, pins per edge against tracks, the C and A stage timing at
SS (about 870 and 915 of 1,111 ps), the fabric hop (about 350 of 1,215 ps),
the power grid (about 45 mW, a few mV against 17.5 mV) and the RVT share.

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
     - bench run in which cmd_ready and STATUS.pass done stay low after a
       core reset until a pass is started (planned)
   * - R16
     - Synchronous resets fed from the asynchronously asserted output saw the
       reset arrive at any point of the cycle. At the next edge part of the
       domain took it and part did not, so a slot could write its words with
       its valid already cleared.
     - serious
     - A third flop (rst_n_q), asserted and released on a clock edge, drives
       every synchronous reset. The asynchronous output only gates port
       readies and valids.
     - four-state Icarus run and bench runs of each reset alone in
       mid-traffic (planned)
   * - R17
     - After a drive reset walk freed the slots, a read miss took a new slot
       on the drive and its READ went out before RESET_ACK. The back end,
       still discarding, dropped it, and the host never got its second
       response.
     - serious
     - The drive is blocked from its RESET until RESET_ACK has been sent, and
       a blocked drive has no room.
     - message model (RESET_ACK behind older commands), and a bench run of a
       drive reset with read misses in flight (planned)
   * - R18
     - A DDR read error freed the entry and its slots at once while the drive
       still held the aborted WRITE. A new command took the slot, and the late
       completion of the aborted WRITE was taken for it.
     - serious
     - ABORT goes to both live slots. The entry, its slots and the outstanding
       bits stay until each live slot has completed, then the outstanding bits
       clear and the line stays dirty.
     - message model, and a bench run of an RRESP error with the aborted
       completions held back (planned)
   * - R19
     - A host DMA and its COMMIT from before a core reset arrive after the
       pass, when a new WRITE has reserved the same line. The block cannot
       tell the two COMMITs apart and marks sectors dirty with the old DMA's
       data.
     - serious
     - Firmware sets CTRL.enable only after all host DMA from before the reset
       has stopped and its pending COMMIT, ABORT and RELEASE commands were
       discarded. There is no hardware fix, because a descriptor carries no
       generation that could tell the two COMMITs apart.
     - message model (firmware rule), and a bench run in which a COMMIT from
       before a core reset gets ERROR after enable (planned)
   * - R20
     - A core reset cleared the AXI4-Lite handshake registers while the
       master, which is not reset with the core, waited for its response, so
       the master hung.
     - serious
     - The handshake and response registers are reset by lite_rst_n alone.
       Nothing is accepted during a core reset, and a request handled during
       it is answered with SLVERR and read data 0.
     - bench run of an AXI4-Lite access queued behind a held response across
       a core reset (planned)
