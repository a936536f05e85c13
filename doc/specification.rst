=========================
melkweg_wc Specification
=========================

Design
======

melkweg_wc is the mirrored write-cache engine of a 16-drive RAID-on-chip
controller. It keeps the metadata of a 256 MiB write cache whose data lies in
DDR, admits host commands against it, destages dirty lines to both members of a
RAID-10 or RAID-1E mirror, picks a copy for each read miss, and carries the
576-bit host fabric bus across the block. It tracks 12 of the controller's
drives (NUM_DRIVES), which bounds the largest array that it serves. It is one
flat level in ASAP7, built from RVT and LVT cells and 16 SRAM macros, and
closes at 900 MHz at SS (0.63 V, 100 C). Ports, encodings and registers are
given in the melkweg_wc Interface document, and the system's duties in the
melkweg_wc Integration Notes.

Cache geometry
--------------

A line is 64 KiB (16 sectors of 4 KiB) and is also the stripe unit. Host LBAs
count 4 KiB sectors.

============== ==============================================================
item           value
============== ==============================================================
cache          4,096 lines in 1,024 sets of 4 ways, 256 MiB in DDR
stripe         lba[39:4] (36 bits)
set            lba[13:4]
tag            lba[39:14] (26 bits)
sector         lba[3:0]
line index     {set, way} (12 bits)
DDR address    {DDR_BASE[3:0], set, way, sector, 12'b0}
============== ==============================================================

A command covers 1 to 16 sectors and stays within one line.

Stripe mapping
--------------

With n members (MEMBERS register) and x = 2 x stripe, the two copies of a
stripe sit at member positions x and x + 1 of a sequence that fills the
members row by row.

============== ======================= ======================
copy           member index            drive row
============== ======================= ======================
A (primary)    x mod n                 x div n
B (secondary)  (x + 1) mod n           (x + 1) div n
============== ======================= ======================

The drive of a member index is read from the member table (MEMBER[i]). A
drive's row is its line number, and sector k of the line is at drive LBA
row x 16 + k.

In RAID-10 the member count is even, so x mod n is even and the copies fall on
the mirror pairs (0, 1), (2, 3) and so on, with one row for both. In RAID-1E
the count may be odd. When copy A is on the last member, copy B wraps to member
0 on the next row. With three members, stripe 0 is on members 0 and 1 in row 0,
stripe 1 on member 2 in row 0 and member 0 in row 1, and stripe 2 on members 1
and 2 in row 1. An odd count in RAID-10 mode is a configuration error that is
flagged in STATUS, and the mapper still computes with it.

One stripe mapper serves both the host path and the destage engine. Its input
is selected by the slot phase: the host's ingress register in the cycles that
end at a grant edge, and the destage engine's stripe in the cycles that end at
a W edge. It is pipelined without reset or enable. The drives of the pair leave
it two registers after its input and the rows three registers after it.
Settings that depend only on the member count are registered inside, so they
follow a new count one cycle later, and the count must be written while
CTRL.enable is 0.

Units and size
--------------

.. list-table::
   :header-rows: 1

   * - module
     - job
     - memories
     - planned cells
   * - cmd_ingress
     - skid buffer, descriptor decode
     -
     - 1,000
   * - stripe_mapper
     - member pair and rows, one instance shared by host and destage
     -
     - 4,000
   * - lookup_pipeline
     - slot arbiter, map reads, forwarding, 4-way compare, LRU, holds,
       decision, write-back, responses
     - tags 4 x 256x128, dirty 4 x 256x64, in-flight 2 x 256x32
     - 7,000
   * - map_walker
     - clear and recovery passes, map access window
     -
     - 900
   * - destage_engine
     - destage requests and sweep, 8 entries, AXI4 read issue, staging,
       read-error abort
     - staging 4 x 256x128
     - 4,500
   * - egress_port
     - data beat and drive command on one beat
     -
     - 3,000
   * - completion_unit
     - completion decode, slot release, drive-reset slot walk
     -
     - 1,800
   * - drive_queues
     - 32 slots per drive, free maps, depths
     - queues 2 x 256x64
     - 3,500
   * - read_balancer
     - last position per drive, depth then distance
     -
     - 3,000
   * - lite_regs
     - AXI4-Lite slave, configuration, counters
     -
     - 5,000
   * - fabric_pipe
     - two 576-bit register stages
     -
     - 2,500
   * - clocking_unit
     - lite clock gate and divider, reset synchronizers
     -
     - 100

The clock tree, hold buffers (about five on each of the 1,632 macro data,
address and control inputs), fabric repeaters and repair were planned at
12,000 to 14,000 cells, for about 50,000 cells as placed.

The number of drives tracked (NUM_DRIVES, 8 to 24) is the size lever. It
scales the per-drive state (depths, free maps, last positions, blocks and
command counters), the member table and the queue macros (one for every 8
drives), and nothing else. Throughput does not depend on it. Cells are counted
at the first synthesis and again at the first placement with clock tree and
hold repair, and NUM_DRIVES is then set to the value that comes nearest 50,000
as placed. The size estimate is then corrected to the count at that value,
and no logic is added or removed to meet the figure.

The first count, at 16 drives, gave about 700 synthesized cells a drive and
set the lever to 8. One stripe mapper then replaced the two planned
instances, and the count at 8 drives showed about 800 placed cells a drive,
so NUM_DRIVES is 12. The figures below come from the flow's runs (runs r02,
r03, r05 and r06 of the runs table).

================================= ============== ============== ==============
cells                             16 drives      8 drives       12 drives
================================= ============== ============== ==============
synthesized, macros included      48,932         34,320         38,870
placed, without taps              63,346         40,146         45,084
with clock tree and hold repair   71,657         47,154         52,415
macros                            16             15             16
================================= ============== ============== ==============

The count at 16 drives is from the first synthesis and placement and a trial
clock tree, with two stripe mappers. The count at 8 drives is from a run with
one mapper, in which the last row also includes a bounded setup repair. The
count at 12 drives is from run r06, whose routed database holds 53,866 cells
as placed (sign-off's count, without taps and fill). The planned size of about
50,000 cells as placed is therefore corrected to about 54,000 at 12 drives.

Normal operation
================

Commands
--------

Every command gets exactly one immediate response: ADMIT, STALL with a reason,
or ERROR with a reason. A READ that needs a drive also gets a second response
when the drive completes or is reset. The outcome of every opcode in every
line state is tabled in the melkweg_wc Interface document, section Command
outcomes.

A WRITE reserves a line for the host's DMA and sets its fill-pending bit. The
host then sends COMMIT, which sets the sector dirty bits, or ABORT when its DMA
failed. A READ that hits serves the dirty sectors from the cache and takes a
read hold on the line, which RELEASE drops when the host's DMA has finished.
Sectors that are not dirty are read from the copy that the balancer picks.
FLUSH asks for a destage of one line or of every dirty line.

A line with a fill pending, a read hold or a copy outstanding is never chosen
as a victim. A line with a fill pending or a copy outstanding is never claimed
for destage, except by a replay of its own entry. A read hold does not stop a
destage.

Map state
---------

Each set has one tag word, one dirty word and half an in-flight word. The
layouts are given under Memories. The macros have no bit mask, so every
update is a read-modify-write of the whole word.

Lookup pipeline
---------------

Every map access is a slot of the lookup pipeline: host commands, destage
updates, destage claims and walker steps. One slot is issued every two
cycles. Reads are sampled on the grant edge A and writes on edge A + 3, which
has the other parity, so no single-port macro reads and writes in one cycle.

The arbiter grants updates first and destage claims second. The walker and
the host share the rest, and the walker gets at least one slot in four while
commands wait. A host retrying a stalled WRITE therefore cannot starve the
update that ends the stall. A host command is granted only when the response
queue has room for every response still due.

Edges are counted from the edge that accepts the command (edge 0).

===== ====== ======================================================================
edge  stage  work
===== ====== ======================================================================
0     I      descriptor taken into the ingress register and decoded
1, 2  A      slot granted, set address sampled by the tag, dirty and in-flight
             macros, host stripe taken by the mapper
A+1   C      macro outputs taken with forwarding, 4-way compare, hit way, victim,
             LRU dirty way, drives of the pair registered
A+2   D      decision and new words registered, queue room of the pair checked
             and reserved, the pair's last positions registered, rows registered
A+3   W      words written, response registered, copy chosen, drive slot and
             READ command registered
A+4          slot state, slot record and last position updated, READ command
             queued for egress
===== ====== ======================================================================

The grant edge is 1 or 2, depending on the slot phase at acceptance. A READ
command is queued for egress at edge W + 1 and, when egress is idle, offered
on ``egr_`` in the cycle after edge W + 2.

Forwarding
~~~~~~~~~~

The next slot reads at A + 2, one edge before this slot writes at A + 3. Its C
stage therefore takes this slot's D register in place of the macro output when
the D register holds a write to the same word. Tag and dirty words match on the
set. In-flight words match on bank and row (set[8:0]), because one in-flight
word holds two sets and a write of one set's half would otherwise undo the
other set's change. A slot two places later reads after the write and needs no
forwarding. Set state written in one cycle is thus seen by a command to the
same set in the next cycle. The critical path is the macro's clock-to-output,
the forwarding multiplexer, the 26-bit compares and the hit encode, estimated
at about 870 ps of the 1,111 ps cycle at SS.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

rsp_valid rises after edge A + 3, which is 4 or 5 cycles after acceptance
without contention. The limit is 6 cycles port to port. The mapper's drives
are ready for the room check at D and its rows for the drive command at W, so
the mapping adds no cycle.

A slot every two cycles gives one lookup every two cycles with the ingress
saturated, internal slots included. The figures are printed as FIGURE lines by
the testbench's workload run.

=============== ================================================ ======= ==========
figure          measured as                                      limit   measured
=============== ================================================ ======= ==========
lookup_cycles   cycles per slot over a window with the ingress   2.0     2.0
                saturated, host and internal slots counted
admit_latency   largest count of edges from acceptance to the    6       5
                edge that raises rsp_valid, both slot phases,
                no contention
destage_cycles  egress cycles per fully dirty line, lines back   4,096   4,096
                to back
fabric_latency  fab_clk cycles from fab_in to fab_out            2       2
=============== ================================================ ======= ==========

Destage
-------

A destage claims a line and one of 8 entries in a pipeline slot. The claim
sets both outstanding bits and advances the line's 2-bit epoch. The claim's
stripe goes through the shared mapper at the next W edge, and the entry takes
both drives and rows from it. One slot is allocated on each drive, at a W
edge whose own slot allocates nothing. The two WRITE commands carry the row,
the mask of dirty sectors, the slot and the epoch, and each goes out before its
first data beat.

Only the dirty sectors are fetched, each as one aligned AXI4 burst of 4 KiB
(ARLEN 127, 32-byte beats), so no burst crosses a 4 KiB boundary. Two 256x128
macros side by side form one 256-bit staging bank of 256 beats, which holds
two sectors. There are two banks. A full bank is sent to copy A and then to
copy B, which takes 512 egress cycles, while the other bank fills with two
bursts in flight. A burst is issued only when its staging space is free, so
every returning beat can be taken.

A fully dirty line has 8 banks, so it takes 8 x 512 = 16 x 256 = 4,096 egress
cycles. A partly dirty line takes 256 cycles per dirty sector. A bank fills
within the 512 cycles of the other bank's send. Its 256 beats take 256 of
them, the registered issue of its first address takes one, and the register
that each read beat passes before the staging write takes one more. The DDR
may therefore take up to 254 cycles from the address of a bank's first burst
to its first beat without slowing the destage. The bank's second burst is
issued right behind the first, and its beats follow the first burst's without
a gap. The workload run measures the rate with every first beat at this bound.
The first bursts of the next line are issued during the last bank of the
current one, so lines follow back to back.

A drive command travels on the same egress beat as a data beat, in fields of
its own. Read misses issued during a destage therefore take no data cycle.

A destage ends when the newest slot of each copy has completed with the line's
epoch. One update slot then clears both outstanding bits, and the entry is
freed at that slot, so a line has outstanding bits exactly while it has an
entry. If both copies completed OK, the update also clears the dirty word and
the destage is counted. If either completed with ERROR or ABORTED, the line
stays dirty.

Destage requests come from a STALL for lack of a way (the set's least recently
used dirty way that can be claimed) and from FLUSH. A queue of 4 holds them,
and a request that finds it full is dropped, because the host's retry will ask
again. A request for a line that already has an entry is dropped. FLUSH of
every line runs a sweep that claims set after set, and claims again on the
same set while claims succeed.

Read balancer
-------------

A READ that needs a drive can go to either copy. D checks that at least one
of the pair's drives has room (a free slot, no drive reset in progress, and
space in the egress queue for its command) and reserves it. W then picks the
copy by these rules, in order:

#. the only drive of the pair with room,
#. the drive with fewer used slots,
#. the drive whose last position is nearer to its own copy's position for
   this command, which is that copy's row x 16 + the lowest sector of the
   drive READ's mask (the lowest requested sector that is not dirty),
#. copy A.

A drive's last position is the drive LBA of the first sector of the latest
READ or WRITE command allocated to it (row x 16 + lowest set bit of the mask).
When neither drive has room the READ stalls. In RAID-1E with copy A on the
last member the two copies are on different rows, and copy B's position is
that of its own row, 16 sectors above copy A's.

The pair's last positions are registered in D, with the position taken at the
previous W edge included. The rows arrive only in W, so the distance rule is
made by one compare of twice copy A's position (plus 16 when copy B is on the
next row) against the sum of the two last positions, which gives the same
choice as comparing the two distances. The slot that W picks is the lowest
free slot of the chosen drive at the start of the W cycle. The allocation is
registered at the W edge and applied to the free map, depth, slot record and
last position at the next edge, and room checked in between counts it as
taken.

Counters
--------

The counters sit in lite_regs. Every event reaches them as a pulse of one
cycle and is registered once (events_q) before its counter, so no unit's logic
reaches a counter's carry chain. A host command's pulses come from the W
stage, in the cycle whose edge writes its response into the response queue,
so its counters step at the next edge. The destage engine and the completion
unit register their pulses in their own units, and their counters step two
edges after the internal event. Each count is two 16-bit halves. A flag beside
the low half (low_full) records that it is all ones, so the upper half takes
its carry from a register. The step of every counter, as seen at the ports,
is given in the melkweg_wc Interface document, section Counters.

DRIVE_COMMANDS has one incrementer for all drives. At the edge of an egress
transfer with a command, the count of the command's drive is read into
command_count_q, together with the carries out of the low half for a step of
one and of two. At the next edge the count is written back one higher, or two
higher when the command before it was for the same drive and sent one edge
earlier (command_twice_q), because the read then came before that command's
write-back.

CTRL.zero counters is registered into zero_counters at the end of the core
cycle that serves the write, as the start pulses are, and the zero acts at the
next edge. There zero_counters joins the synchronous reset of every event
count, its low_full flag and every DRIVE_COMMANDS[d], so it takes priority over
a step and a carry at that edge. Clearing low_full matters, because otherwise
the first step after a zero taken at 0x0000ffff would also step the upper
half. events_q is left alone, and an event registered at the zero edge steps
from 0 at the next one.

A command whose count was read at the zero edge is marked in
command_zeroed_q, and at the next edge its drive's count is written as 1,
whatever command_count_q, command_twice_q and the carry flags hold. A command
for the same drive one edge earlier was written back at the zero edge and lost
there, so 1 counts this command alone. Without the mark the command would
write back the old count and undo the zero. A command read after the zero
reads the zeroed count and steps from it as usual.

The first DRIVE_COMMANDS stage is left as it was, because its setup slack at
SS in run r14 is 31 ps into carry_one_q. The adders and their carry logic are
unchanged too. The zero takes no gate per counter bit, because it joins a
reset term that every count bit already has. The mark forces the written
value to 1 after the adders, with a clear on bits 31:1 and an OR on bit 0, on
paths that had 113 ps of slack into DRIVE_COMMANDS in run r14. The change adds
two registers, the gates of the new reset and value terms and the buffers of
the new reset nets. A generic Yosys synthesis of lite_regs at 12 drives counts
5,248 cells against 5,194 without the change, so the change stays well under
100 cells against 53,866 in run r14.

In-flight state and replay
==========================

Each entry records, for each copy, the drive and slot of every command it has
issued for the line. A copy's outstanding bit clears only when that copy's
newest slot completes with the line's epoch. The line stays in flight until
every older slot for it has completed or been aborted. A completion for a free
slot, or with an epoch that is not the slot's, is dropped and counted.

A replay re-arms the same entry. An entry marked for replay waits until it has
no live slot, claims the line again with a new epoch, and sends the whole dirty
line to both copies in new slots. A copy that was not yet sent when the replay
starts is sent with the new epoch. A WRITE to the line keeps stalling until the
replay has landed.

Drives may complete their commands in any order, but each drive's completions
must reach ``cpl_`` in the order in which the drive produced them, and a RESET
must follow every completion that the drive sent before it. The message model
shows that no epoch width is enough without this rule: a completion that
passes its drive's RESET lands in a freed and possibly reused slot, and DDR
read errors end claims without any drive traffic, so the epoch can wrap any
number of times between the two events. Under the rule the epoch never decides
the outcome of a completion, and the model also passes with the epoch removed.
The 2-bit epoch is kept as a check of the back end, and a nonzero DROPPED count
shows that the back end has broken the rule.

Drive reset
-----------

A drive reports a reset on ``cpl_`` with status RESET. The completion unit
starts the walk at edge W, once the RESET is at the head of its input queue
and every completion ahead of it has been checked. For a RESET accepted at
edge T, W is T + 1 at the earliest. At W the drive is blocked, so no slot is
allocated on it, cpl_ready falls and the walk is counted in DRIVE_RESETS. The
unit then walks the drive's 32 slots. A read slot gets a READ_ERROR response
(reason drive reset). A destage slot is removed from its entry, and the entry
is marked for replay. A destage WRITE for that slot that has not yet entered
the egress queue is not sent, and the replay sends that copy with the new
epoch. The first slot record is read two cycles after the block, so the walk
also covers a read whose room was reserved in D and whose slot was allocated
at the W edge after the block.

The block then puts RESET_ACK for the drive into the egress queue and
unblocks the drive at the same edge, where DRIVE_BLOCKED bit d falls. The
RESET_ACK leaves egress after every older command and data beat for the
drive, and every later command for the drive leaves after it. The back end
discards every command for the drive between its RESET and that RESET_ACK, so
a command queued ahead of the RESET_ACK would never complete. Allocation
therefore stays blocked until the RESET_ACK has entered the egress queue.

cpl_ready is low from the start of a walk until its RESET_ACK has entered the
egress queue. A second RESET for the same drive waits in the completion input
queue or at the port and starts its own walk after the first RESET_ACK. The
block sends exactly one RESET_ACK for every RESET that it takes, in order, so
the back end must count RESETs against RESET_ACKs for each drive and discard
until the two are equal.

DDR read errors
---------------

An RRESP other than OKAY on any beat aborts the destage, and READ_ERRORS
counts it at the first such beat. Fetching stops, the remaining beats of
issued bursts are taken and discarded, no further data beat of the line is
sent, and ABORT goes out for both live slots. The entry keeps its slots and
the line's outstanding bits until each live slot has completed with any
status. An update slot then clears the outstanding bits, the line stays dirty
and the entry is freed. Freeing the slots earlier would let a late completion
of the aborted command be taken for a new command in the same slot. An aborted
entry ends without a replay even when a drive reset has also marked it, and a
later destage request writes the line.

Read holds and host data
------------------------

A read hold survives a READ_ERROR, and the host drops it with RELEASE as after
READ_DONE. A host DMA that fails (ABORT) or is cut off by a core reset may
already have written the cache line. When those sectors were dirty, the data
written is destaged as the line's data, and the host must write the sectors
again. A WRITE that a drive completes with ERROR or ABORTED is taken to have
written nothing to its media.

Resets
======

Each reset input is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A third flop after the synchronizer (rst_n_q)
is both asserted and released on a clock edge and drives every synchronous
reset of the domain. Port readies and valids are gated after their registers
by a signal that falls asynchronously with the synchronizer and rises together
with rst_n_q. A ready flop with a synchronous reset would otherwise still
accept a transfer at the first edge after assertion, and a gate released
before rst_n_q would accept one at the edge that still resets the logic behind
the port. A port with no other condition raises its ready at the third edge of
its clock after the reset input rises. No other flop has an asynchronous reset, because
no ASAP7 scan flop has one.

No port accepts a transfer while the logic behind it is in reset. The
outcome of a reset that meets a transfer is given in the melkweg_wc Interface
document, section Resets at the ports.

=========== ================================================ ===============================
reset       clears                                           keeps
=========== ================================================ ===============================
core_rst_n  pipeline, entries, queues, drive blocks,         map contents, AXI4-Lite
            configuration, counters, walker state            handshake registers
lite_rst_n  AXI4-Lite handshake and response registers,      configuration, counters, all
            every response still owed, a request not served  core state
            by the first lite_clk edge after the assertion
fab_rst_n   both fabric stages                               everything else
=========== ================================================ ===============================

After a core reset the maps survive and the entries do not. Fill-pending
bits, read holds and outstanding bits may then be left without an owner. No
walker pass starts from the reset alone, because the maps may be uninitialized
(cold start) or about to be restored (power loss). cmd_ready stays low until
firmware has written the configuration, run a CLEAR or RECOVER pass and set
CTRL.enable. A RECOVER pass clears every fill-pending bit and read hold and
asks for a replay of every line with an outstanding bit. A COMMIT for a fill
that the pass cleared gets ERROR, and the host issues its WRITE again. The
host abandons its reads and holds from before the reset and sends no RELEASE
for them.

Firmware starts the recovery pass only after every host DMA into the cache has
stopped. A DMA admitted before the reset that lands after the pass would leave
dirty data that was never committed, and the next destage would send it to
both copies. The hardware cannot check this rule. The bring-up and recovery
sequences are in the melkweg_wc Integration Notes.

While core_rst_n is asserted the AXI4-Lite port accepts nothing, and lite_clk
keeps running. Its handshake and response registers are reset by lite_rst_n
alone, so a transaction in progress still gets a response (SLVERR).

Modes
=====

======== ==================== ==============================================
mode     clocks               use
======== ==================== ==============================================
func     900, 450 and 800 MHz functional operation, scan_en low
shift    100 MHz              scan_en high, every clock gate open, core_clk
                              and fab_clk at 100 MHz
======== ==================== ==============================================

There are 16 scan chains. Chains 0 to 2 hold the 1,152 fabric flops, 384 on
each, and are clocked by fab_clk. Chains 3 to 15 hold the core and lite flops
and are balanced within 10% of the longest. Synchronizer flops stay off the
chains and are listed in the scan report. The scan ports are in the RTL and
are tied off until insertion.

=================== ================================================
chain figure        value
=================== ================================================
fabric chain length 384
core chain length   495 or 496 (run r06, 6,439 flops on 13 chains)
=================== ================================================

Clocks
======

========= ========= ============ ============ =================================
clock     period    setup unc.   hold unc.    source
========= ========= ============ ============ =================================
core_clk  1,111 ps  35 ps        8 ps         port core_clk
lite_clk  2,222 ps  60 ps        8 ps         core_clk through the lite clock gate
fab_clk   1,250 ps  35 ps        8 ps         port fab_clk
========= ========= ============ ============ =================================

lite_clk is generated inside the block. An ICGx1 clock gate passes a core_clk
pulse when its enable is high, and the enable is lite_phase while the divider
flop is low. The divider flop takes the enable at every core edge, so it is
high in the cycle after each lite edge and blocks a second edge in a row.
lite_phase is high in the core cycle that ends at a rising edge of the
system's AXI4-Lite clock, so lite_clk rises on that edge. After a misaligned
phase the divider realigns at the next high lite_phase that follows a low
one. The divider flop has no reset, and it settles in one cycle with
lite_phase low.

Only the AXI4-Lite interface registers run on lite_clk. The register file runs
on core_clk and serves a request in the core cycle after a lite edge, so every
crossing between core and lite is a path of one core period within one tree.
The 60 ps uncertainty also applies to paths from lite_clk to core_clk.

fab_clk is asynchronous to both and clocks only the fabric stages and their
reset synchronizer. Nothing crosses between fab_clk and the other clocks, so
no clock group is declared. The fabric bus enters on the west edge and leaves
on the east edge through exactly two registers, because both neighbours count
on that latency.

The tree builder uses RVT BUFx4, BUFx8 and BUFx12 with sink clustering. The
memories' clock pins are taken off before the tree is built, and each memory
then hangs on a buffer of its own one level above the nearest leaf of the
register tree. A register that the builder leaves on a branch net moves to the
nearest leaf buffer. Port budgets count from the mean clock arrival at the
registers, so a register at a data port must be clocked within 5% of the
period of that mean. The placement estimate of the tree stage sees less than
half of the routed spread (run r11), so the port registers are judged again on
global-route parasitics. One more than 30 ps from the mean moves to a leaf
within 30 um whose registers are clocked nearer the mean, and a leaf keeps at
least one of its own registers.

Memories
========

================= ===== ============================= ==================================
macro             count use                           address
================= ===== ============================= ==================================
fakeram_256x128   4     tags, one word per set        bank set[1:0], row set[9:2]
fakeram_256x64    4     dirty bits, one word per set  bank set[1:0], row set[9:2]
fakeram7_256x32   2     in-flight, one word per two   bank set[0], row set[8:1],
                        sets                          half set[9]
fakeram_256x128   4     staging, two 256-bit banks    bank b is macros 2b (bits 127:0)
                        of 256 beats                  and 2b + 1 (bits 255:128)
fakeram_256x64    2     drive queue slot records      macro drive div 8,
                                                      row {drive mod 8, slot}
================= ===== ============================= ==================================

With 12 drives the second queue macro holds drives 8 to 11 in its lower 128
rows. Each macro sits behind a wrapper (sram_256x128, sram_256x64,
sram_256x32). The output is registered, so a read sampled at an edge is taken
in the next cycle and never later.

Word layouts
------------

Way w of a tag word is at bits [32w+31:32w].

====== ==========================================
bits   field
====== ==========================================
25:0   tag
26     valid
27     fill pending
29:28  read-hold count (0 to 3)
31:30  LRU age (0 most recent)
====== ==========================================

Way w of a dirty word is at bits [16w+15:16w], one bit per sector.

Half h of an in-flight word is at bits [16h+15:16h], and way w inside the half
at [4w+3:4w].

====== ==========================================
bits   field
====== ==========================================
0      copy A outstanding
1      copy B outstanding
3:2    epoch
====== ==========================================

A drive queue slot record is 64 bits.

====== ==========================================
bits   field
====== ==========================================
0      kind (0 read, 1 destage write)
1      copy (0 A, 1 B)
4:2    entry
6:5    epoch
22:7   host tag
38:23  sector mask
50:39  line index
63:51  0
====== ==========================================

Floorplan
=========

Size
----

=========================================== ===========================
item                                        area
=========================================== ===========================
8 x fakeram_256x128, 16.72 x 84 um          11,236 um2
6 x fakeram_256x64, 16.72 x 42 um           4,213 um2
2 x fakeram7_256x32, 8.36 x 42 um           702 um2
macros                                      16,152 um2
standard cells after the scan swap          5,863 um2 (run r06)
=========================================== ===========================

The RTL was frozen at commit f4cec65 for the first full pass (run r06). One
later change (commit c8f7049) has its reason in the r06 timing reports, and
any further change needs a reason from a report, a review finding or a failing
test. The outline is a 2:1 rectangle, long side east-west, fixed at RTL freeze
from the synthesized design. The core area is the macro area plus the standard
cell area after the scan swap, divided by the starting utilization of 52%.
The die is the 2:1 rectangle around a core inset of 1.08 um. Rows are then
added until the top of the core lies on the 0.048 um M4 pitch, because the
north macros are flush with the core edge and their M4 pins must sit on
tracks, so the utilization starts at 51% to 52%.

=================== =========================================
final figure        value
=================== =========================================
core width          293.76 um (die 295.92 um)
core height         145.80 um, 540 rows (die 147.96 um)
utilization         51.4% at the start (run r06)
=================== =========================================

Regions
-------

======= ========== ================================== ====================================
region  width      logic                              macros
======= ========== ================================== ====================================
west    about      fabric stage 1 at the west edge,   tags along the north edge, dirty and
        125 um     ingress, lookup pipeline, walker   in-flight banks along the south edge
                   in the band between the rows
middle  the rest   stripe mapper, lite_regs under     none
                   the north pins, destage control,
                   balancer
east    about      egress, completions, queues,       queues in the north-east, staging in
        95 um      fabric stage 2 at the east edge    the south-east
======= ========== ================================== ====================================

The tag row (84 um) and the dirty row (42 um) take 126 um of the core height,
and the lookup pipeline sits in the band that remains (15.5 um in the run at
8 drives). The east region stacks staging (84 um) and queues (42 um) the same
way. Columns 12 um wide along the west and east core edges hold the two
fabric stages, each flop in the row nearest its bit's pins.

Channels
--------

The fakeram pins sit on one vertical edge, on M4. Macros therefore go in
mirrored pairs around a shared channel, flush with the north or south core
edge and kept clear of the fabric columns. Each channel holds the pin access
and about five hold buffers per macro input. Signals leave a channel over the
macros on M5 and M7, which the macros do not block.

A channel is two halos of 1.0 um plus the area of five BUFx2 buffers
(0.0729 um2) for each input of the two macros, spread over 35% of the macro
height. It is at least 6 um wide. The halo is also a hard placement blockage.

================== ============== ================== ===============
pair               macro inputs   hold buffers       channel width
================== ============== ================== ===============
two 256x128        2 x 138        1,380              6.05 um
two 256x64         2 x 74         740                6.05 um
two 256x32         2 x 42         420                6.05 um
================== ============== ================== ===============

For the widest case, two 256x128 macros need 2.0 + 5 x 276 x 0.0729 /
(84 x 0.35) = 5.4 um, so the 6 um minimum sets every channel.

Pins
----

Pins on the west and east edges use M4 (pitch 0.048 um), so an edge of about
145 um has about 3,000 tracks. Pins on the north and south edges use M5 (pitch
0.048 um), about 6,000 tracks.

====== ==================================== ===== ============
edge   port groups                          pins  track use
====== ==================================== ===== ============
west   cmd, rsp, fab_in                     772   26%
east   egr, cpl, fab_out                    930   31%
south  ddr                                  308   5%
north  lite, lite_phase, clocks, resets,    145   2%
       scan
====== ==================================== ===== ============

fab_in[i] and fab_out[i] are at the same height on every fifth M4 track
(0.24 um apart), so each bit runs straight across and the bus spans 92% of the
edge. The other west and east pins take the free tracks nearest the band
between the macro rows.

The ddr pins take the stretch of the south edge between the in-flight and
staging banks, where the standard-cell rows reach the edge, on M5 tracks clear
of the supply straps. Their port buffers and the R-beat registers are then
placed beside the pins. Under the staging banks (run r09) they found no rows
nearby and were packed into the staging channels and the corner of the east
fabric column, where detailed routing did not converge. Pin order and sides are listed in the melkweg_wc
Integration Notes.

Layers
------

Signals use M1 to M7. M7 also carries the power straps that join M6 to M8,
pairs at 12 um that take about 13% of its tracks, and M8 and M9 carry power
only. Over the macros only M6 runs east-west (the macros block M1 to M4, and
M5 and M7 are vertical). The fabric bus crosses the macros on M6, where its
576 bits take about a quarter of the tracks, so the M6 straps over the macros
are kept to about 6% of them. The fabric tree serves only the two fabric
columns and is balanced across them. One core tree serves flops and macro
clock pins, with a branch for each cluster and the lite clock gate near the
root. Registers at ports sit near their clock's mean arrival.

Power grid
----------

=========== ========================= ==========================================
layer       shape                     spacing
=========== ========================= ==========================================
M1, M2      rails 0.018 um            every row
M5          straps 0.12 um            pairs at 5.4 um, and two pairs over each
                                      macro's M4 supply rails
M6          straps 0.288 um           pairs at 10.8 um
M7          straps 0.544 um           pairs at 12 um
M8, M9      straps 1.6 um             pairs at 12 um, the M9 straps are the
                                      block's supply pins
=========== ========================= ==========================================

M6 is joined to M8 through the M7 straps. A via stack from M5 to M8 would land
on M6 with a shape as tall as the M8 strap (1.6 um), beyond the deck's limit
of 640 nm on M6 width. Static IR drop is at most 2.5% per rail, 17.5 mV of
the 0.70 V typical supply, measured from the M9 pins. For the analysis each
macro counts at a fixed power.

================= ===== ========== ==========
macro             count each       total
================= ===== ========== ==========
fakeram_256x128   8     2.0 mW     16.0 mW
fakeram_256x64    6     1.2 mW     7.2 mW
fakeram7_256x32   2     0.7 mW     1.4 mW
================= ===== ========== ==========

The macros thus count 24.6 mW. Cell power comes from the activity of the
workload run. The signed figures of release 1.1 come from run r22 on the
database of the counter-zero ECO. They rest on the fixed macro powers, so
they are estimates.

=================== =======================================
figure              value
=================== =======================================
power (TT)          91.30 mW, about 130 mA per rail
VDD drop            1.17% (8.2 mV)
VSS drop            1.14% (8.0 mV)
=================== =======================================

Vt plan
=======

No SLVT cell is used anywhere. The flow's setup makes a run-time copy of the
kit's lists without any SLVT LEF, Liberty or GDS. RVT is the first choice, and
every flop and clock buffer is RVT. LVT is used where timing needs it, and a
recovery step after routing swaps LVT cells with slack back to RVT. The Vt
report counts cells by Vt in the netlist, the DEF and the GDS. It must show
zero SLVT and at least 25% RVT among standard cells.

Timing is signed at SS, TT and FF with 5% OCV. The SRAM macros have only a
typical view and are derated by 10%, so every figure that rests on them is an
estimate.

Derivative at 16 drives
=======================

melkweg_wc_d16 is a second block that tracks all 16 of the controller's
drives, so that an array can span every drive. It is built from the same
sources as release 1.1: the RTL with the counter-zero change, at NUM_DRIVES
16, with the top module renamed so that a chip can hold both blocks. Clocks,
modes, resets, ports, port budgets, memories and the bench figures are those
of the release. The second queue macro now holds drives 8 to 15 in all 256
rows. ``make d16-gds`` builds it with the release's flow scripts into
``build/melkweg_wc_d16/``, and ``make d16-signoff`` writes its views and signs
it with ``signoff/melkweg_wc_d16.toml``.

Size
----

The per-drive state (depths, free maps, last positions, blocks, the member
table and DRIVE_COMMANDS) grows by a third, and nothing else does. Cells are
counted as in the release, at the first synthesis and at the first placement
with clock tree and hold repair (run r19). The release's column is its own
build of the same stages in run r18, without the counter-zero change, which
the release adds as an ECO of 341 cells.

=================================== ================ ================
cells                               12 drives (r18)  16 drives (r19)
=================================== ================ ================
synthesized, macros included        39,381           42,142
placed, without taps                47,959           51,252
with clock tree and hold repair     53,804           57,314
standard cells after the scan swap  5,969 um2        6,399 um2
scan flops                          7,856            8,378
=================================== ================ ================

The four drives and the counter-zero change add 3,510 cells with the tree
and repair, about 880 a drive, and 430 um2 after the scan swap, about 107 um2
a drive. The plan's estimate of about 1,300 cells and 180 um2 a drive, from
the counts at 8 and 12 drives, was high, so the derivative is estimated at
about 58,000 placed cells rather than 60,000.

Outline
-------

The outline follows the release's rule from the derivative's own synthesis.
6,399.0 um2 of standard cells after the scan swap and 16,151.5 um2 of macros
give a core of 43,366.3 um2 at 52%. A 2:1 die around a core inset of 1.08 um
is then 148.87 um high, which takes 544 rows of 0.27 um. Rows are added until
the core top lies on the 0.048 um M4 pitch, which gives 548 rows.

=================== ==============================================
final figure        value
=================== ==============================================
core                298.08 x 147.96 um, 548 rows, 5,520 sites
die                 300.24 x 150.12 um, 45,072 um2 (release 43,784)
utilization         51.1% at the start (run r19)
=================== ==============================================

The die is 1.5% wider and 1.5% higher than the release's, and 2.9% larger.
The floorplan check holds both outlines.

Floorplan
---------

Regions, mirrored macro pairs, channels, pin sides and pin order are the
release's, placed by the same scripts from the new outline. The macros keep
their rows and channels, and the west rows still end at 92.1 um (north) and
114.8 um (south). The floorplan check passes on the derivative's placed
database with 143 checks and on its final database with 144 (run r19).

The per-drive registers are placed with their readers. DRIVE_COMMANDS[12]
to [15] sit with [0] to [11] and the rest of lite_regs under the north pins,
and the last positions with the balancer in the middle. The depths and free
maps sit in the north middle, between the lookup pipeline and the balancer
that read them, about 100 um west of the queue macros, as in the release.
The queue macro address keeps more than 400 ps of slack there, so nothing
pulls them east.

Timing
------

The derivative meets setup and hold with the release's constraints and flow. Its worst
paths at placement are the read balancer's distance compare and the
mapper's modulo (about -160 ps with ideal clocks and no repair, against -269
ps in the release). After the clock tree and repair the block is at -29.9 ps,
2.7% of the period. Each drive-indexed select gives up 20 to 40 ps against
the release at that stage, and none fails after routing.

============================================ ============ ============
worst path through                           placed (ps)  final (ps)
============================================ ============ ============
read balancer depth and distance compare     -1.8         +21.9
queue room and blocked into the W-stage slot +79.4        +102.4
DRIVE_COMMANDS select                        +48.5        +151.6
queue macro address                          +361.6       +423.7
stripe mapper modulo                         -17.8        +3.3
============================================ ============ ============

Placed figures are after the tree and repair on placement parasitics, final
figures on the extracted block (run r19, scripts/select_paths.tcl). The
sign-off's worst setup path is the core reset into the free maps, which grew
from 384 to 512 flops (+2.97 ps). The port-clock stage holds the core_clk
port registers within 33.3 ps of their mean arrival (55.6 ps allowed).

Verification
------------

The derivative's bench is the patched bench of release 1.1 with
d16/bench.patch, which the build applies to its own copy. Its top
instantiates melkweg_wc_d16, and NUM_DRIVES is 16 in the bench and in the
reference model. The released cases still follow the drive count that the
MEMBER registers give, so they run as before. The bench keeps its twelve
runs, and seven of them carry cases that only 16 drives reach.

============= ===============================================================
run           16-drive case
============= ===============================================================
workload      RAID-10 over all 16 drives (8 pairs), every drive takes
              commands
mapping       RAID-1E over 16 members, one line on each pair and stripes with
              the top bits set (the mapper's modulo at 16), FLUSH, both copies
              checked, 16 read misses
drive_reset   the whole run on drives 12 to 15, and each of them reset while
              its destages and reads wait
core_reset    RAID-10 over 16 drives with drives 8 to 15 full, 64 held reads
              a pair, so that all 256 rows of the second queue macro are
              written, and DRIVE_DEPTH[8] to [15] read at 32
lite          MEMBER, DRIVE_DEPTH and DRIVE_COMMANDS hold exactly 16 words,
              word 16 answers SLVERR
zero_counters drives 12 to 15 on two pairs under random traffic,
              DRIVE_COMMANDS[0] to [15] read and zeroed, four commands to
              drives 12 to 15 around the zero edge
random 2      random traffic on a 16-member RAID-1E array (RAID-10 traffic
              over 16 drives runs in zero_counters and resets)
============= ===============================================================

All twelve runs pass on the derivative's RTL, and run workload gives the
release's figures (2.0 cycles a lookup, 4,096 cycles a line, admit in 5
cycles, fabric 2 cycles). ``make d16-bench-twelve`` runs the bench on the
derivative's RTL at NUM_DRIVES 12, where the seven runs above fail and the
other five pass. On the 12-drive design each of those runs stops at its first
16-drive step, so the later steps of a run (for example the DRIVE_COMMANDS[12]
to [15] reads of run zero_counters) are not shown to fail on their own.

The mutant check of the derivative catches 29 of 30 and 19 of 20 (run r19).
Mutant 24 of the standard draw survives, as mutant 22 does in the release,
and it changes no value that the design uses. It forces bit 4 of one
multiplexer in the drive queues' lowest-free-slot search, the one that passes
the result of slots 21 to 31 on when slot 20 is busy, in one drive's search
(the mutant check's netlist: the select is bit 20 of the map searched, the
other input the search over slots 21 to 31). That result already has bit 4 set whenever one of slots 21
to 31 is free, since those numbers are 16 or more; it is 0 only when all of
them are busy. With bit 4 forced, 0 becomes 16, and the search over slots 19
to 0 below replaces it as soon as one of those is free. The choice therefore
changes only when all 32 slots of the drive are busy. In that state the
drive's depth is 32 and it has no room (section Read balancer: room needs a
free slot; the RTL reads depth bit 5), so no allocation takes the chosen
slot, and the next change of the map is a release, at whose edge the choice is computed again from the map
with the freed slot. That argument rests on the invariant that the depth
counts the busy slots.

``make depth-proof`` proves the invariant with SymbiYosys on drive_queues at
NUM_DRIVES 16, with the checker formal/drive_queues_depth.sv bound into the
module. For each drive it proves by k-induction from reset, with no bound on
the number of cycles, that the depth equals 32 minus the ones in the drive's
free map, that an allocation applied at an edge takes a slot that is free in
the map, and that a drive with no free slot has no room. The induction closes
with three helper properties: the next slot is the lowest free slot whenever
the map has one, room seen in a cycle leaves a free slot in the next, and no
allocation is taken while one is pending. The proof rests on four assumptions
about the clients, which are not proven. The slot phase (w_phase) is never
high in two cycles in a row, and a read allocation comes only in a W cycle, as
the lookup pipeline's slot_phase and d_valid give. A read allocation names a
drive that had room in the cycle before, as the lookup pipeline's room check
with STALL_QUEUES and the read balancer's copy choice give. A release names a
busy slot of one of the 16 drives, as the completion unit's check of qry_free
gives. The destage engine needs no assumption, because dsa_ready already
requires w_phase and room. A bounded fill run reaches a drive with 32 busy
slots under the same assumptions, so they do not exclude that state.
``make depth-proof-bad`` runs the proof on copies patched with
tests/cases/drive_queues_depth_skip.patch and
tests/cases/drive_queues_room_ignored.patch, and passes only when both end in
FAIL. The argument for mutant 24 therefore holds in every state the bench can
reach while the clients keep these four assumptions, so no bench case can
kill it. The step from the mutant check's netlist multiplexer to the RTL's
lowest-free-slot search is reasoned from the netlist, not proven.

Verification
============

Two Murphi models checked the map protocol before its RTL was written. The
message model covers one line on two drives with its messages, and the
pipeline model covers the lookup pipeline edge by edge for two sets that share
an in-flight word. Their checks, findings and what they leave out are in the
Protocol Models document. ``make model`` runs them, outside CI.

The reference model is written in SystemVerilog from this
specification and the melkweg_wc Interface document. It is the scoreboard of
the self-checking top-level testbench, which is written from the same two
documents and not from the RTL. Every run checks each immediate and second
response, the AXI4 rules on ``ddr_`` (ARLEN 127, ARSIZE 5, INCR, no 4 KiB
crossing, at most two bursts, stable AR, rready high out of reset), the
AXI4-Lite rules, the data on both copies of every destaged line, and the
fabric latency. Where a race between a host command and an internal slot
leaves two outcomes correct, the reference accepts either, and each run prints
how many responses were checked exactly.

============= ===============================================================
run           covers
============= ===============================================================
workload      sustained traffic and the four FIGURE lines, admit latency in
              both slot phases, lookup rate with the ingress saturated, five
              fully dirty lines back to back with read misses beside them
commands      every opcode outcome and reason, LRU victim, back-to-back
              commands to one set, sets 100 and 612 sharing an in-flight
              word, hold count 3, four dirty ways without a victim, destage
              of sector 3 alone and of sectors 0 and 15, read hold against
              destage and reallocation
mapping       RAID-10 with 6 members and RAID-1E with 5, shuffled member
              table, balancer by depth, distance and primary, both queues of
              a pair full
drive_reset   drive reset with all 8 entries busy and reads queued, replay
              waiting for the other copy's old command, completions with a
              stale epoch and for a free slot, a second RESET before the
              first RESET_ACK, a RESET while a READ waits in the egress skid
              buffer
ddr_error     RRESP error, drive write and read errors, gaps on the DDR
              port, backpressure on ``rsp_`` and ``egr_``, a read error
              during a replay
abort_reset   a drive reset that marks an entry already aborted by a read
              error, in both orders; the entry ends without a replay
core_reset    core reset with a WRITE in the pipeline and a destage and read
              outstanding, lite read served during the reset, command,
              completion and lite access offered in the first cycle after
              it, RECOVER pass, COMMIT of a cleared fill, holds cleared
resets        lite reset alone and fabric reset alone in mid-traffic, first
              lite access after release, configuration and counters kept
lite          registers, strobes, SLVERR cases, member-count check, counters,
              window write then RECOVER from restored maps, cold clear
retry         retry storm of one WRITE during a full-line destage with a
              window access beside it, FLUSH of every line
random 1      random traffic against the reference model, RAID-1E with an
              odd count, drive reset, drive errors, backpressure everywhere
random 2      the same in RAID-10
zero_counters CTRL.zero counters under traffic, with immediate responses,
              egress commands (back to back on one drive), a DDR error beat
              and completions at every offset around the zero edge, counts
              at 0x0000ffff, with each start bit and during a pass, and
              across core and lite resets
============= ===============================================================

The other twelve runs pass at NUM_DRIVES 12 (``signoff run --only bench`` on
commit 7bb4f2c). The abort_reset run failed on the RTL before that commit,
which replayed the aborted entry and wrote the line clean. Three hand mutants
of the RTL were each caught: STALL 1 turned into ADMIT, ARLEN 255, and fab_out
taken from the first fabric stage.

The ``signoff`` command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in both modes, port
budgets, placement, routing, the power grid, IR drop, DRC and LVS. The
project's own scripts cover the rest.

====================== ====================================================
script                 checks
====================== ====================================================
four-state run         Icarus, no control output unknown after each reset
Vt report              zero SLVT and at least 25% RVT in netlist, DEF, GDS
floorplan check        utilization, keep-outs, pin sides, macro
                       orientation, chains, routing layers
chain flush            a pattern through every one of the 16 chains
pass-through check     exactly two fab_clk registers on every fabric bit
model check            the Liberty views' port arcs against the block's own
                       timing with parasitics
====================== ====================================================

Skew at the port registers is judged by the clocks check of ``signoff``.

Two mutants of the standard draw survive, and neither changes a value that
the design uses: one changes the slot choice only when a drive has no free
slot, when no slot is allocated, and one forces a bit that every READ already
carries. The testbench has one known gap. The
egress first and last flags are checked at 0 after a core reset, as the
melkweg_wc Interface document (section Drive commands and data) states; they are not checked
while egr_data_valid is low at any other time. Figures
marked with a run come from that run of the runs table. Every other figure in
this document is a derivation or an estimate.
