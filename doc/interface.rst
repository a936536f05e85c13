=====================
melkweg_wc Interface
=====================

melkweg_wc is seen from outside through seven interfaces: command ingress and
responses from the host, drive egress and completions to and from the drive
back end, an AXI4 read master to DDR, an AXI4-Lite slave for firmware, and the
fabric pass-through. This document gives what is seen at every port and
register, and the outcome wherever two requests meet on one address or
resource. The behaviour behind it is given in the melkweg_wc Specification.

The top module is ``melkweg_wc`` with one parameter, NUM_DRIVES (8 to 24,
default 12). Drive numbers are 5 bits wide and must lie below NUM_DRIVES.
The derivative ``melkweg_wc_d16`` is the same module, with the counter-zero
change, at NUM_DRIVES 16, and everything below holds for it with that value.

Ports
=====

Every valid/ready port transfers at a rising edge of its clock at which both
valid and ready are high. A sender holds valid and its fields stable until the
transfer. The block does so on its own outputs, except that a reset of the
logic behind a port withdraws its valid (section Resets at the ports).

Clocks, resets and test
-----------------------

============= ==== ===== ========= ===================================================
port          dir  width clock     meaning
============= ==== ===== ========= ===================================================
core_clk      in   1               core clock, 900 MHz
fab_clk       in   1               fabric clock, 800 MHz, asynchronous
core_rst_n    in   1     async     core reset, active low
lite_rst_n    in   1     async     AXI4-Lite reset, active low, released on lite_clk
fab_rst_n     in   1     async     fabric reset, active low
lite_phase    in   1     core_clk  high in the core cycle that ends at a rising edge of
                                   the system's AXI4-Lite clock
scan_en       in   1               scan shift enable, low in functional mode
scan_in       in   16    see note  chain inputs
scan_out      out  16    see note  chain outputs
============= ==== ===== ========= ===================================================

Chains 0 to 2 (scan_in[2:0], scan_out[2:0]) shift on fab_clk, and chains 3 to
15 on core_clk. In the RTL the chain inputs are unread and scan_out is 0.

Command ingress and responses
-----------------------------

============= ==== ===== ========= ===================================================
port          dir  width clock     meaning
============= ==== ===== ========= ===================================================
cmd_valid     in   1     core_clk  descriptor valid
cmd_ready     out  1     core_clk  descriptor taken
cmd_desc      in   128   core_clk  command descriptor
rsp_valid     out  1     core_clk  response valid
rsp_ready     in   1     core_clk  response taken
rsp_data      out  64    core_clk  response
============= ==== ===== ========= ===================================================

Drive egress and completions
----------------------------

=============== ==== ===== ========= ===================================================
port            dir  width clock     meaning
=============== ==== ===== ========= ===================================================
egr_valid       out  1     core_clk  egress beat valid (data beat, command, or both)
egr_ready       in   1     core_clk  egress beat taken
egr_data_valid  out  1     core_clk  the beat carries a data beat
egr_data        out  256   core_clk  32 bytes of sector data
egr_data_drive  out  5     core_clk  drive of the data beat
egr_data_slot   out  5     core_clk  slot of the command that the data belongs to
egr_data_first  out  1     core_clk  first data beat of the command
egr_data_last   out  1     core_clk  last data beat of the command
egr_cmd_valid   out  1     core_clk  the beat carries a drive command
egr_cmd_drive   out  5     core_clk  drive of the command
egr_cmd_opcode  out  2     core_clk  drive command opcode
egr_cmd_line    out  36    core_clk  drive line number (drive LBA / 16)
egr_cmd_mask    out  16    core_clk  sectors of the line
egr_cmd_slot    out  5     core_clk  queue slot
egr_cmd_epoch   out  2     core_clk  epoch
cpl_valid       in   1     core_clk  completion valid
cpl_ready       out  1     core_clk  completion taken
cpl_drive       in   5     core_clk  drive
cpl_slot        in   5     core_clk  slot of the completed command
cpl_status      in   2     core_clk  completion status
cpl_epoch       in   2     core_clk  epoch of the completed command
=============== ==== ===== ========= ===================================================

DDR read master
---------------

=============== ==== ===== ========= ===================================================
port            dir  width clock     meaning
=============== ==== ===== ========= ===================================================
ddr_arvalid     out  1     core_clk  AXI4 ARVALID
ddr_arready     in   1     core_clk  AXI4 ARREADY
ddr_araddr      out  32    core_clk  AXI4 ARADDR
ddr_arlen       out  8     core_clk  AXI4 ARLEN, always 127
ddr_arsize      out  3     core_clk  AXI4 ARSIZE, always 5 (32 bytes)
ddr_arburst     out  2     core_clk  AXI4 ARBURST, always 1 (INCR)
ddr_rvalid      in   1     core_clk  AXI4 RVALID
ddr_rready      out  1     core_clk  AXI4 RREADY
ddr_rdata       in   256   core_clk  AXI4 RDATA
ddr_rresp       in   2     core_clk  AXI4 RRESP
ddr_rlast       in   1     core_clk  AXI4 RLAST
=============== ==== ===== ========= ===================================================

AXI4-Lite slave
---------------

=============== ==== ===== ========= ===================================================
port            dir  width clock     meaning
=============== ==== ===== ========= ===================================================
lite_awvalid    in   1     lite_clk  AWVALID
lite_awready    out  1     lite_clk  AWREADY
lite_awaddr     in   12    lite_clk  AWADDR, byte address
lite_wvalid     in   1     lite_clk  WVALID
lite_wready     out  1     lite_clk  WREADY
lite_wdata      in   32    lite_clk  WDATA
lite_wstrb      in   4     lite_clk  WSTRB
lite_bvalid     out  1     lite_clk  BVALID
lite_bready     in   1     lite_clk  BREADY
lite_bresp      out  2     lite_clk  BRESP
lite_arvalid    in   1     lite_clk  ARVALID
lite_arready    out  1     lite_clk  ARREADY
lite_araddr     in   12    lite_clk  ARADDR, byte address
lite_rvalid     out  1     lite_clk  RVALID
lite_rready     in   1     lite_clk  RREADY
lite_rdata      out  32    lite_clk  RDATA
lite_rresp      out  2     lite_clk  RRESP
=============== ==== ===== ========= ===================================================

Fabric pass-through
-------------------

=============== ==== ===== ========= ===================================================
port            dir  width clock     meaning
=============== ==== ===== ========= ===================================================
fab_in          in   576   fab_clk   fabric bus in (512 data, 64 sideband)
fab_out         out  576   fab_clk   fabric bus out
=============== ==== ===== ========= ===================================================

fab_out in the cycle after rising edge k + 1 equals fab_in in the cycle before
rising edge k, so the bus is delayed by exactly two fab_clk cycles. The block
does not interpret any bit of it.

Commands
========

Descriptor
----------

========== ==========================================================
cmd_desc   field
========== ==========================================================
2:0        opcode
3          flush all (FLUSH only)
19:4       host tag
59:20      LBA in 4 KiB sectors
64:60      sector count, 1 to 16
127:65     reserved, ignored
========== ==========================================================

======= ========= ======= =========
opcode  command   opcode  command
======= ========= ======= =========
1       WRITE     4       READ
2       COMMIT    5       RELEASE
3       ABORT     6       FLUSH
======= ========= ======= =========

Opcodes 0 and 7 get ERROR with reason 1. The range is checked for WRITE,
COMMIT and READ. A count of 0, a count above 16, or lba[3:0] + count above 16
gets ERROR with reason 2. The sectors of a command are lba[3:0] to
lba[3:0] + count - 1 of the line. ABORT, RELEASE and FLUSH use the LBA only to
name the line.

Response
--------

========== ==========================================================
rsp_data   field
========== ==========================================================
15:0       host tag
18:16      kind
21:19      opcode, as in the descriptor
25:22      reason
37:26      line index {set, way}
53:38      cache sector mask
58:54      drive
63:59      slot
========== ==========================================================

Fields that do not apply are 0.

===== =========== ============================================================
kind  name        fields besides tag, kind and opcode
===== =========== ============================================================
0     ADMIT       reason 1 when the line index is valid (the command hit, or
                  a WRITE allocated the line), else 0. For READ the cache
                  sector mask, and the drive and slot when a drive read was
                  queued.
1     STALL       reason
2     ERROR       reason
3     READ_DONE   drive and slot (second response of a READ)
4     READ_ERROR  reason, drive and slot (second response of a READ)
===== =========== ============================================================

====== ====================================== ======================================
reason STALL                                  ERROR and READ_ERROR
====== ====================================== ======================================
1      a copy of the line is outstanding      bad opcode
2      fill pending                           bad range
3      read hold (WRITE to a held line)       COMMIT or ABORT without a pending fill
4      no way to allocate, destage requested  RELEASE without a hold
5      neither drive of the pair has room     line not present
6      read-hold count full                   drive reset (READ_ERROR)
7                                             drive error (READ_ERROR)
====== ====================================== ======================================

A READ is followed by a second response exactly when its cache sector mask is
not equal to the requested sectors. A READ admitted with reason 1 hit and
took a read hold. The host must send RELEASE after its DMA for every such
READ, and for no other. The hold stays when the second response is
READ_ERROR, so the RELEASE is due then too.

Command outcomes
----------------

A bad opcode or a bad range is answered before the lookup. Otherwise the rows
of a command are checked in the order listed, and the first that holds
decides. A hit is a valid way whose tag matches. The line is the hit way, or the
allocated way for a WRITE miss.

======== ================================== ===========================================
command  condition                          response and effect
======== ================================== ===========================================
WRITE    hit, either copy outstanding       STALL 1
WRITE    hit, fill pending                  STALL 2
WRITE    hit, read-hold count above 0       STALL 3
WRITE    hit                                ADMIT, fill pending set, LRU touched
WRITE    miss, a victim exists              ADMIT, victim becomes the line: tag,
                                            valid, fill pending, hold 0, dirty word
                                            0, outstanding bits 0, epoch kept, LRU
                                            touched
WRITE    miss, no victim                    STALL 4, destage of the set's LRU
                                            claimable dirty way requested (if any)
COMMIT   hit, fill pending                  ADMIT, the command's sectors set in the
                                            dirty word, fill pending cleared
COMMIT   hit                                ERROR 3
COMMIT   miss                               ERROR 5
ABORT    hit, fill pending                  ADMIT, fill pending cleared
ABORT    hit                                ERROR 3
ABORT    miss                               ERROR 5
READ     hit, fill pending                  STALL 2
READ     hit, read-hold count 3             STALL 6
READ     hit, some requested sector not     STALL 5
         dirty, neither drive has room
READ     hit                                ADMIT, hold count + 1, cache mask =
                                            requested and dirty, drive READ for the
                                            other requested sectors (if any), LRU
                                            touched
READ     miss, neither drive has room       STALL 5
READ     miss                               ADMIT, cache mask 0, drive READ for all
                                            requested sectors
RELEASE  hit, hold count above 0            ADMIT, hold count - 1
RELEASE  hit                                ERROR 4
RELEASE  miss                               ERROR 5
FLUSH    flush all                          ADMIT, sweep of every set started (a
                                            running sweep restarts at set 0)
FLUSH    hit                                ADMIT, destage of the line requested if
                                            it is dirty with no fill pending and no
                                            copy outstanding
FLUSH    miss                               ERROR 5
======== ================================== ===========================================

A drive has room when it has a free slot, is not blocked by a drive reset, and
the egress queue can take its command.

The victim is the lowest invalid way. Without one, it is the valid way with
the largest LRU age among ways that have no dirty bit, no fill pending, no
read hold and no copy outstanding. The LRU claimable dirty way is the valid
way with the largest age among ways that have a dirty bit, no fill pending and
no copy outstanding.

Touching way w sets its age to 0 and adds one to the age of every other valid
way whose age is below the old age of w. An invalid way's old age counts as 4.
Ages of valid ways in a set are therefore always distinct.

A destage claim succeeds on a valid, dirty way with no fill pending and no copy
outstanding, whatever its read hold. It sets both outstanding bits and adds
one to the epoch (modulo 4). A replay claims its own line whatever its
outstanding bits.

Drive commands and data
=======================

A drive command and a data beat can travel on the same egress beat, and need
not be for the same drive. egr_valid is high when either is valid, and the
beat is taken whole.

======== ========= ====================================================
opcode   command   fields
======== ========= ====================================================
0        WRITE     line, mask of dirty sectors, slot, the line's epoch
1        READ      line, mask of requested sectors, slot, epoch 0
2        ABORT     slot and epoch of the WRITE to abort
3        RESET_ACK drive only, the other fields are 0
======== ========= ====================================================

The line is the drive's row for that copy (melkweg_wc Specification, section
Stripe mapping). ABORT leaves line and mask undefined. Commands leave egress
in the order in which they enter its queue, which need not be the order in
which their slots were allocated. A destage WRITE enters the queue some cycles
after its allocation, so a READ for the same drive allocated after it can
leave first.

A WRITE carries 128 data beats for each sector in its mask, sectors in
ascending order and beats in address order. egr_data_first marks its first
beat and egr_data_last its last. A WRITE command travels before or on the same
beat as its first data beat. Beats of one command stay in order, but the beats
of copy A and copy B of a line alternate in runs of up to 256 beats (one
staging bank). A copy whose slot a drive-reset walk has removed is skipped,
and the other copy's beats then run on across banks. A WRITE that is aborted
stops sending beats and never marks a last beat. egr_data_first and
egr_data_last carry meaning only while egr_data_valid is high. A core reset
clears both, and they stay 0 until the first data beat after it.

========= ======== ======================================================
status    name     meaning
========= ======== ======================================================
0         OK       command done
1         ERROR    command failed
2         ABORTED  command stopped by ABORT
3         RESET    the drive was reset, cpl_slot and cpl_epoch are ignored
========= ======== ======================================================

A completion echoes the command's slot and epoch. For a read slot, OK gives
READ_DONE and ERROR or ABORTED gives READ_ERROR with reason 7. The effect of a
completion for a destage slot is given in the melkweg_wc Specification,
section Destage. Each drive's completions must arrive in the order in which
the drive produced them, and its RESET after all of them (melkweg_wc
Integration Notes, section Drive back end).

DDR reads
=========

Each burst fetches one 4 KiB sector of a dirty line.

========== =================================================================
field      value
========== =================================================================
ARADDR     {DDR_BASE[3:0], set, way, sector[3:0], 12'b0}
ARLEN      127 (128 beats)
ARSIZE     5 (32 bytes)
ARBURST    1 (INCR)
========== =================================================================

There is no ID, lock, cache, protection, QoS or region signal, and the read
data must return in order. At most two bursts are outstanding. A burst is
issued only when its staging space is free, so ddr_rready is high whenever
the core is out of reset. A beat with no burst outstanding is a protocol
error of the slave. An RRESP other than OKAY on any beat aborts the destage
of that line, and the remaining beats of its bursts are taken and discarded.

AXI4-Lite and registers
=======================

The slave takes the write address and data in either order. The register file
on core_clk serves a request in the core cycle that follows the first lite_clk
edge after which its address (and for a write, its data) is held and
lite_bvalid (for a read, lite_rvalid) is low. The next lite_clk edge, two
core_clk edges later, raises lite_bvalid or lite_rvalid. A read returns the
register as it stood in the core cycle that serves it, so a read whose
lite_rvalid rises at core_clk edge R returns the state after edge R - 2. Bytes
are written as strobed. A write to a read-only register or bit is ignored with
OKAY. An access to an address that is not mapped or not aligned to 4 bytes, or
to MEMBER, DRIVE_COMMANDS or DRIVE_DEPTH with an index of NUM_DRIVES or more,
gets SLVERR with read data 0. An unaligned write may still write its strobed
bytes into the register that holds them (a write to 0x015 with WSTRB 1110 sets
WINDOW[12:8]). Unused bits read 0. DRIVE_DEPTH follows an allocation one cycle
later.

The AXI4-Lite timing refers to lite_clk, which the block derives from core_clk
and lite_phase. lite_phase must be high in exactly every other core cycle.

================== ========= ======= ========================================================
register           offset    access  fields
================== ========= ======= ========================================================
CTRL               0x000     RW      see below
STATUS             0x004     RO      see below
DRIVE_BLOCKED      0x008     RO      bit d set while drive d is blocked by a drive reset
MEMBERS            0x00C     RW      [4:0] member count, 2 to NUM_DRIVES
DDR_BASE           0x010     RW      [3:0] ARADDR[31:28] of the cache
WINDOW             0x014     RW      [1:0] map (0 tag, 1 dirty, 2 in-flight), [3:2] bank,
                                     [11:4] row, [12] write
WINDOW_DATA0..3    0x020 to  RW      map word bits [31:0], [63:32], [95:64], [127:96]
                   0x02C
MEMBER[i]          0x040+4i  RW      [4:0] drive of member i, i below NUM_DRIVES
COMMANDS           0x100     RO      immediate responses
ADMITS             0x104     RO      ADMIT responses
STALLS             0x108     RO      STALL responses
ERRORS             0x10C     RO      ERROR responses
DESTAGES           0x110     RO      lines destaged to both copies
READ_ERRORS        0x114     RO      destages aborted by a DDR read error
DROPPED            0x118     RO      completions dropped (free slot or wrong epoch)
DRIVE_RESETS       0x11C     RO      RESET completions
REPLAYS            0x120     RO      replays started
DRIVE_COMMANDS[d]  0x200+4d  RO      commands sent to drive d, d below NUM_DRIVES
DRIVE_DEPTH[d]     0x300+4d  RO      used slots of drive d, d below NUM_DRIVES
================== ========= ======= ========================================================

===== ============= ======= ================================================================
CTRL  field         access  meaning
===== ============= ======= ================================================================
0     enable        RW      opens command ingress once a pass has completed
1     raid1e        RW      1 RAID-1E, 0 RAID-10
2     recover       W1      starts a RECOVER pass, reads 0
3     clear         W1      starts a CLEAR pass, reads 0
4     window go     W1      starts the window access set up in WINDOW, reads 0
5     zero counters W1      sets every counter to 0 (section Zeroing the counters), reads 0
===== ============= ======= ================================================================

Bits 2 to 4 are start bits. A start bit is ignored while the walker is busy.
Only one start bit may be written at a time. If several are written, clear
wins over recover and recover over window go. Bit 5 is not a start bit and
acts whether or not the walker is busy. Every CTRL write with byte 0 strobed
also writes enable and raid1e, so a write that zeroes the counters while
traffic runs must carry their current values (0x21 in RAID-10 with enable set,
0x23 in RAID-1E).

Bit 5 exists from release 1.1, the design delivered from the functional ECO.
Release 1.0 ignores it.

======= =================== ==================================================================
STATUS  field               meaning
======= =================== ==================================================================
0       walker busy         a pass or window access runs
1       ingress open        cmd_ready may be high (pass done and enable)
2       pass done           a CLEAR or RECOVER pass has completed since the last core reset
3       member count bad    count below 2, above NUM_DRIVES, or odd in RAID-10 mode
11:8    entries busy        destage entries in use, 0 to 8
12      sweep running       a FLUSH of every line is in progress
======= =================== ==================================================================

The window reads or writes one whole word of one map macro. Tag and dirty
words of a set are at bank set[1:0] and row set[9:2]. In-flight words are at
bank set[0] and row set[8:1]. A window write stores WINDOW_DATA0 to 3 into the
word. Every window access, read or write, then loads all four with the word as
it stands after the access. Dirty words use WINDOW_DATA0 and 1 and in-flight
words WINDOW_DATA0, and the registers above them read 0 after an access.
STATUS.walker busy falls when the access is done.

A CLEAR pass writes 0 to every tag, dirty and in-flight word. A RECOVER pass
clears the fill-pending bit and read-hold count of every way and asks for a
replay of every line with an outstanding bit. Each pass takes 1,024 slots,
one for each set. The walker issues a set's slot only after the slot before
has returned, one every four cycles for CLEAR and every six for RECOVER, so
with no other traffic a CLEAR pass takes about 4,100 cycles and a RECOVER
pass about 6,300. A RECOVER pass also waits for a free destage entry for each
line that it hands over for replay.
Firmware may start a pass or a window write only while CTRL.enable is 0, which
the block does not check.

Counters
--------

The counters are COMMANDS to REPLAYS and every DRIVE_COMMANDS[d]. They are 32
bits wide and wrap. A core reset clears them, and CTRL.zero counters sets them
to 0 while traffic runs.

A counter steps at a core_clk edge after its event. In the table, T is the
core_clk edge of the port transfer that carries the event. Where the step is
given as a window, it falls inside the window, and between the step and a
read or a zero the order is free inside the window and only there.

================== ============================================ ===========================================
counter            transfer at edge T                           step
================== ============================================ ===========================================
COMMANDS to ERRORS command accepted (cmd_valid and cmd_ready)   from T + 5 to the first edge at which its
                                                                immediate response is offered
DESTAGES           completion that ends a destage with both     from T + 7 to the edge at which lite_rvalid
                   copies OK                                    rises for a read of STATUS that returns
                                                                entries busy 0
READ_ERRORS        ddr_r beat with the first RRESP other than   T + 3
                   OKAY of a destage
DROPPED            completion that is dropped                   from T + 5 to the edge before the first
                                                                offer of the second response of a read
                                                                completion accepted after it
DRIVE_RESETS       RESET completion                             W + 2, from T + 3 to the egress transfer
                                                                of its RESET_ACK
REPLAYS            none                                         two edges after the replay starts
DRIVE_COMMANDS[d]  egress beat that carries a command for d     T + 1
================== ============================================ ===========================================

Pipeline slots are granted at every second core_clk edge, the grant edges. A
command that meets no other slot is granted at the first grant edge after T,
and its response enters the response queue three edges later. The counters of
an immediate response step at the next edge, which is the first edge at which
the response can be taken. When rsp_valid was low in the cycle before the
response is first offered, the step is therefore exactly that edge, and it is
a grant edge. Without contention it is T + 5 when T + 1 is a grant edge and
T + 6 otherwise. A response that waits behind others steps before it is
offered. Every immediate response steps COMMANDS and exactly one of ADMITS,
STALLS and ERRORS at the same edge, so COMMANDS equals ADMITS + STALLS +
ERRORS modulo 2^32 after every edge. Reads of the four at different times can
disagree while commands are answered.

A destage is counted by the update slot that ends it, which also frees its
entry two edges before the step. Without contention the step falls at T + 7
or T + 8. Updates wait for one another and for the completion unit, which can
wait for the host to take responses, so the step has no latest edge in terms
of T. A read of STATUS whose lite_rvalid rises at edge R and that returns
entries busy 0 shows that every destage ended before R - 2 has stepped by R,
so every later read includes it.

The completion unit takes completions in the order of acceptance. It checks a
completion against its slot three edges after acceptance at the earliest, and
a dropped completion steps DROPPED two edges after its check. A later
completion is checked after it, so DROPPED has stepped before the second
response of any read completion accepted later is first offered. Behind
earlier completions, a walk or responses held back by rsp_ready, the check
has no latest edge in terms of T. A testbench that needs DROPPED exactly can
follow the dropped completions with a read completion and read after its
second response has been offered.

The walk for a RESET starts at edge W, when the RESET has reached the head of
the completion unit's input queue and every completion ahead of it has been
checked, so W is T + 1 at the earliest. cpl_ready is low from the cycle after W
until the RESET_ACK has entered the egress queue, and DRIVE_RESETS steps at
W + 2. When cpl_ready is high in the cycle that ends at W, W is therefore the
last edge before cpl_ready falls. A RESET that meets no other completion in
the unit steps at T + 3. The walk reads all 32 slot records before the
RESET_ACK enters the egress queue, so the RESET_ACK is transferred more than
32 edges after W.

A replay starts inside the block when an entry marked by a drive reset has no
live slot, or when a RECOVER pass hands over a line with a copy outstanding.
Neither start is seen at a port. A replay marked by a RESET completion
accepted at edge T starts at T + 7 at the earliest and steps at T + 9 at the
earliest. A replay occupies an entry from its start until after its step, so
a read of STATUS that returns walker busy 0 and entries busy 0 shows that
every replay started up to the state it returns has stepped, and that none is
pending. REPLAYS is checked exactly only in a read that follows such a read of
STATUS with no drive reset or RECOVER pass between.

READ_ERRORS counts only the first error beat of a destage, because the later
beats of an aborted destage are discarded.

Requests that meet
==================

Slots on one set
----------------

Slots take effect one at a time in the order of their grants, and each sees
the words left by every earlier slot, including the one just before it. Host
commands are granted in the order of acceptance. Between a host command and a
completion update, destage claim or walker step on the same line the order is
free, and either serial order is a correct outcome. Two examples: two WRITEs to
the same absent stripe back to back give ADMIT and then STALL 2, and a WRITE
back to back with a destage claim on its line gives either STALL 1 for the
WRITE or a failed claim.

One in-flight word
------------------

Sets s and s + 512 share an in-flight word. Slots on the two sets back to back
both take effect, and neither half is lost.

One drive queue
---------------

Slots are allocated only at the W edge of a pipeline slot (every second
cycle), one per edge, and each takes the lowest free slot of the drive at the
start of the W cycle. A READ allocates at the W edge of its own slot, on a
drive whose room it reserved in D. A destage allocation takes a W edge whose
slot does not allocate, and waits while the drive has no free slot or is
blocked. A READ that was granted room therefore always gets its slot, and a
destage never takes a reserved slot. The allocation reaches the slot state at
the edge after W. Its READ command is queued for egress at W + 1 and, when
egress is idle, offered on ``egr_`` in the cycle after edge W + 2.

One slot
--------

cpl_ready is low from the start of a drive-reset walk until its RESET_ACK has
entered the egress queue, so no completion is taken in that time. The walk
frees every slot of the drive, and none of them is allocated again before the
drive's RESET_ACK has entered the egress queue. A completion for a free slot,
or with an epoch other than the slot's, is dropped and counted in DROPPED, and
has no other effect. A completion whose slot is freed and allocated again at
the edge where the completion looks it up is dropped as one for a free slot.

Responses
---------

Immediate responses leave in the order in which their commands were accepted.
A READ's second response always follows its own immediate response. Every
other order between second responses and any response is free. No response is
dropped. While rsp_ready is low no host command is granted, and cpl_ready
falls when the second-response path is full.

Drive reset
-----------

On a RESET completion for drive d the block blocks d, answers every read slot
of d with READ_ERROR reason 6, marks every destage entry with a slot on d for
replay, and frees the slots. The block then puts RESET_ACK for d into the
egress queue and unblocks d at the same edge, where DRIVE_BLOCKED bit d falls.
The RESET_ACK leaves egress after every earlier command and data beat for d,
and every later command for d leaves after it. Every RESET taken gets exactly
one RESET_ACK, in order. A second RESET for d waits until the first RESET_ACK
has entered the egress queue and then starts its own walk. While d is blocked
a READ whose pair includes d can only go to the other drive, and stalls with
reason 5 when that has no room. An entry that a DDR read error has aborted
ends without a replay even when it is also marked.

Configuration
-------------

Register writes take effect in the order in which they are accepted. A read
and a write served in the same core cycle return the value from before the
write. Between an AXI4-Lite access and traffic on STATUS, the window or host
slots the order is free. Between a read of a counter and a step the order is
free only inside the window of the step (section Counters). A command
accepted before CTRL.enable falls is still answered.

Zeroing the counters
--------------------

A write of CTRL with bit 5 set zeroes every counter at one core_clk edge, Z.
Z is the lite_clk edge that ends the lite cycle in which the write is served.
It raises lite_bvalid for the write, and a start bit written with bit 5
starts the walker at the same edge. The zero takes priority over a step at Z,
so every step at Z or earlier is lost and every later step counts from 0.
After edge Z + k, for any k of 0 or more, a counter holds the number of its
steps at the edges Z + 1 to Z + k.

A read served with the write raises lite_rvalid at Z and returns the value
from before the zero, with the steps up to Z - 2. The steps at Z - 1 and Z
appear in no read. No request is served in the core cycle that ends at Z, so
the earliest later read raises lite_rvalid at Z + 2 and returns 0 from every
counter whatever the traffic.

With the windows of section Counters the zero divides the events as follows.
An event that meets neither condition is counted or lost, and either outcome
is correct.

================== ========================================== ==========================================
counter            counted                                    lost
================== ========================================== ==========================================
COMMANDS to ERRORS command accepted at Z - 4 or later         response first offered at Z or earlier
DESTAGES           last completion accepted at Z - 6 or       a read of STATUS served after the
                   later                                      completion, with lite_rvalid at Z or
                                                              earlier, returned entries busy 0
READ_ERRORS        error beat at Z - 2 or later               error beat at Z - 3 or earlier
DROPPED            completion accepted at Z - 4 or later      a read completion accepted after it had
                                                              its second response first offered at
                                                              Z + 1 or earlier
DRIVE_RESETS       walk started at Z - 1 or later, which      walk started at Z - 2 or earlier
                   holds for a RESET accepted at Z - 2 or
                   later
REPLAYS            replay of a RECOVER pass started by the    a read of STATUS served after the
                   same write or later, or marked by a RESET  replay's first WRITE on egress, with
                   accepted at Z - 8 or later                 lite_rvalid at Z or earlier, returned
                                                              entries busy 0
DRIVE_COMMANDS[d]  egress transfer at Z or later              egress transfer at Z - 1 or earlier
================== ========================================== ==========================================

An immediate response first offered at Z + 1 or later after a cycle with
rsp_valid low is counted. The four counters of immediate responses are zeroed
at the same edge, so their relation in section Counters holds at Z too.

Written together with a start bit, the start bit acts as if written alone. A
RECOVER pass started by the same write therefore counts every one of its
replays from 0. The configuration, STATUS, DRIVE_BLOCKED, DRIVE_DEPTH, the
maps, the queues and every port are unaffected by the zero.

A zero write served while the core is in reset gets SLVERR and has no effect.
A zero write that is carried out across a lite reset (section Resets at the
ports) acts at its Z without a response. A second zero does no harm, so
firmware can repeat the write when it is unsure of the first.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. Readies
and valids fall as soon as the reset input is asserted, without waiting for a
clock edge, and rise only together with the synchronous reset of the logic
behind them. After the reset input rises, a port with no other condition
accepts a transfer no later than the eighth rising edge of its clock (the
design raises its ready at the third).

============ ============================================================================
reset        outcome at the ports
============ ============================================================================
core_rst_n   cmd_ready, cpl_ready, ddr_rready, ddr_arvalid, rsp_valid, egr_valid,
             egr_data_valid, egr_cmd_valid, lite_awready, lite_wready and
             lite_arready fall. A transfer that was offered
             and not taken is withdrawn, and commands and responses in progress are lost.
             An AXI4-Lite transaction accepted before the reset still gets a response,
             since lite_bvalid and lite_rvalid keep their handshake. If it is served
             while the core is in reset, the response is SLVERR with read data 0 and
             the access has no effect. After release cmd_ready stays low until
             STATUS.ingress open is set.
lite_rst_n   lite_awready, lite_wready, lite_arready, lite_bvalid and lite_rvalid fall.
             The handshake registers are cleared at the second lite_clk edge after the
             assertion, so no response still owed is given. A write is carried out when
             its address and data were both accepted, and every earlier write response
             taken, before the assertion. It is served as without the reset, in the core
             cycle after the lite_clk edge that met the last of these conditions, so it
             takes effect by the first lite_clk edge after the assertion. Every
             other write is dropped without effect. Configuration, counters and all core
             traffic are unaffected.
fab_rst_n    fab_out is 0 from the second fab_clk edge after assertion until the stages
             leave reset. After release each value on fab_out is 0 or the fab_in value
             two cycles before it, and from the eighth edge on it is always the latter.
============ ============================================================================

A COMMIT after a core reset
---------------------------

A core reset leaves fills that the host may still complete. The pass after
the reset clears every fill-pending bit, so a COMMIT for such a fill gets ERROR
3 (or ERROR 5 after a CLEAR pass), and the host must issue its WRITE again.
The block cannot tell a COMMIT sent before the reset from one for a new fill of
the same line. Firmware must therefore start the recovery pass only after all
host DMA into the cache from before the reset has stopped, and set
CTRL.enable only after the host's pending COMMIT, ABORT and RELEASE commands
from before the reset have been discarded. Otherwise a late DMA could leave
uncommitted data in a dirty line, or a stale COMMIT could mark sectors dirty
in a line that a new WRITE has reserved. The block does not check this rule.
