==============================
melkweg_wc Integration Notes
==============================

melkweg_wc is delivered as one hard block of 295.92 x 147.96 um in ASAP7, built
from RVT and LVT cells and 16 SRAM macros, with its signal pins on the four
edges and its supply pins on M9. It expects the system around it to keep the
rules below, which the block does not check. Port encodings and outcomes are
given in the melkweg_wc Interface document, and the design behind them in the
melkweg_wc Specification.

Views
=====

``make views`` writes every view from the final database of the zero-counters
ECO (build/melkweg_wc_zero_counters/views), which is the design delivered from
release 1.1. The ECO keeps the release's outline, pins, pin order, placement
and clock tree, so the abstract, the pin order and the scan chains are those of
release 1.0, and the timing models and parasitics are the ECO's. Each timing model is written in an OpenROAD session that
has only its own corner loaded, so that no view takes another corner's
delays.

========================== ================ =============================================
file                       corner or mode   content
========================== ================ =============================================
melkweg_wc.gds             all              layout, with the kit's cell layouts merged
melkweg_wc.lef             all              abstract (section Pins)
melkweg_wc_ss.lib          SS, 0.63 V,      timing model for setup and hold
                           100 C
melkweg_wc_tt.lib          TT, 0.70 V, 25 C timing model
melkweg_wc_ff.lib          FF, 0.77 V, 0 C  timing model for hold
melkweg_wc.v               all              gate-level netlist without taps, fill and
                                            decap
melkweg_wc_physical.v      all              gate-level netlist with taps, fill, decap and
                                            supply connections, for LVS
melkweg_wc_ss.spef         SS               parasitics of the routed block
melkweg_wc_tt.spef         TT               parasitics of the routed block
melkweg_wc_ff.spef         FF               parasitics of the routed block
melkweg_wc_func.sdc        func             functional constraints, as signed
melkweg_wc_shift.sdc       shift            scan shift constraints, as signed
melkweg_wc_pins.txt        all              pin order (section Pins)
melkweg_wc_vt.txt          all              Vt mix of the netlist, the DEF and the GDS
melkweg_wc_scan_chains.txt all              flops of each scan chain in shift order
========================== ================ =============================================

The kit's extraction rules hold a single RC corner, so the three SPEF files
carry the same parasitics. The two SDC files are written by the timer from
the block's constraints, with every port budget resolved to the register that
it is counted from. The memories in the GDS keep their LEF view, because the
kit ships no layout for them.

The Vt report counts cells and area by Vt and by the kit's library family
(AO, INVBUF, OA, SEQ, SIMPLE) in each of the three files, and fails on any
SLVT cell or on an RVT share below 25%. In run r21 (release 1.2) the delivered
netlist, the DEF and the GDS each hold 53,359 RVT cells (97.0%, 7,166 um2) and
1,644 LVT cells (180 um2), and no SLVT cell.

Clocks
======

core_clk (900 MHz) and fab_clk (800 MHz) enter on the north edge, fab_clk at
its middle so that its tree reaches both fabric columns alike. lite_clk is
made inside the block from core_clk, so the AXI4-Lite master must run on a
clock divided by two from the same core clock tree. lite_phase must come from
a core_clk register and be high in the core cycle that ends at each rising
edge of that clock, and low in the other. The block's AXI4-Lite timing then
lines up with the master's. If lite_phase is high in two cycles in a row the
block skips the second edge, and it realigns at the next correct phase, so
lite_phase must not change phase while a transaction is in progress. The
divider flop has no reset, so lite_phase must be low in at least one core
cycle after power-up.

fab_clk serves only the pass-through. Exactly two fab_clk registers lie
between fab_in and fab_out, and the neighbours on both sides count on that
latency. No signal crosses between fab_clk and the other clocks, and the
fabric bus needs no synchronizer at this block.

The insertion delay of each clock is the shortest and the longest clock tree
path in the timing models, from the port to the registers' clock pins (runs
r18 and r21, the ECO's final database, the same in both).

========= ======= ================= =================
clock     corner  shortest          longest
========= ======= ================= =================
core_clk  SS      180.1 ps          442.7 ps
core_clk  FF      100.1 ps          269.8 ps
fab_clk   SS      266.5 ps          326.8 ps
fab_clk   FF      157.6 ps          214.0 ps
========= ======= ================= =================

The port budgets count from the mean arrival at the port registers, which
sign-off measured in run r21 on the ECO's database at 398.7 ps (SS), 284.0 ps
(TT) and 219.1 ps (FF) for core_clk and at 325.2 ps (SS) for fab_clk, as in
run r18. Every
port register is clocked within 50.2 ps of that mean at SS (core_clk, limit
55.6 ps) and within 25.9 ps (fab_clk, limit 62.5 ps).

Port budgets
============

A budget is the outside's share of the clock period. It is the maximum input
or output delay, counted from the mean clock arrival at the block's port
registers, and the minimum is 0. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 4 fF.

======= ================================ ========== ==========
edge    ports                            clock      budget
======= ================================ ========== ==========
west    ``cmd_*``, ``rsp_*``             core_clk   445 ps
west    fab_in                           fab_clk    565 ps
east    ``egr_*``, ``cpl_*``             core_clk   555 ps
east    fab_out                          fab_clk    565 ps
south   ``ddr_*``                        core_clk   610 ps
north   ``lite_*``                       lite_clk   780 ps
north   lite_phase                       core_clk   780 ps
north   ``scan_*``                       see below  40% of the period
======= ================================ ========== ==========

In shift mode every port has 40% of the 10 ns period. Chains 0 to 2 are timed
on fab_clk and chains 3 to 15 on core_clk.

Timing models
=============

The models are written from the functional constraints without their
boundary. They carry no input driver, output load, port budget, clock
uncertainty or derate, and the parent applies its own. write_timing_model
leaves derates out in any case, so the 5% OCV is not in the models either. No
timing path from an input ends at a memory, and none from a memory reaches an
output, so the arcs do not rest on the memories' typical-only views.

A model relates a port only to a clock port, so the AXI4-Lite pins, whose
registers run on lite_clk, are related to core_clk. Their arcs hold the
delays of the path through the lite clock gate. A parent that times the
block on its models must give the ``lite_*`` pins two core_clk periods, with
``set_multicycle_path -setup 2`` and ``set_multicycle_path -hold 1`` through
them. lite_phase is a core_clk input of one period.

Each output gets one clock-to-output arc, taken from its latest path, so the
models do not give the earliest change of an output. A parent that checks
hold on the block's outputs with the models sees them change later than they
do. Hold at the parent's registers behind these outputs must be signed on the
block's netlist and SPEF, or against the earliest change in the table below.
Times are counted from the clock edge at the port, with the port loaded by
4 fF (run r21, the ECO's final database of release 1.2). In run r18 the
latest response output at SS changed 53.2 ps earlier; the two databases differ
in the Vt masters of 141 cells.

=========== ======== ======= ================ ================
interface   clock    corner  earliest change  latest change
=========== ======== ======= ================ ================
command     core_clk SS      655.1 ps         859.5 ps
response    core_clk SS      541.3 ps         958.8 ps
egress      core_clk SS      528.7 ps         855.4 ps
completion  core_clk SS      613.3 ps         822.7 ps
ddr         core_clk SS      518.4 ps         768.0 ps
lite        core_clk SS      344.1 ps         571.0 ps
scan        core_clk SS      509.4 ps         790.3 ps
scan        fab_clk  SS      639.1 ps         730.7 ps
fabric_out  fab_clk  SS      405.7 ps         553.6 ps
command     core_clk FF      351.1 ps         453.2 ps
response    core_clk FF      295.1 ps         504.6 ps
egress      core_clk FF      288.5 ps         474.5 ps
completion  core_clk FF      339.0 ps         430.2 ps
ddr         core_clk FF      281.3 ps         407.8 ps
lite        core_clk FF      182.4 ps         286.5 ps
scan        core_clk FF      270.1 ps         434.1 ps
scan        fab_clk  FF      353.5 ps         396.5 ps
fabric_out  fab_clk  FF      232.3 ps         305.1 ps
=========== ======== ======= ================ ================

The command and completion interfaces have one output each (cmd_ready,
cpl_ready), and the scan interface has only scan_out.

Pins
====

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, 0.024 um wide and 0.2 um deep. Within a bus, bits rise from south
to north on the west and east edges and from west to east on the north and
south edges. The pin order view lists every pin with its edge, layer, centre
and interface, and it is written from the placed database, so it matches the
LEF and the DEF. A position is the distance of the pin's centre from the
south-west corner of the die, along its edge.

The positions below are those of the pin order view of run r15, and runs r10
to r13 had the same. The ECO of release 1.1 keeps them: its sign-off in run r18
found 0 changes of pins and pin order against release 1.0.1's database.
Where a range is listed, fab_in or fab_out bits take every fifth track of it
and the other pins take the tracks between.

======= ===== ============================================ ====================
edge    layer pins                                         position (um)
======= ===== ============================================ ====================
west    M4    fab_in[575:0], one bit every 0.24 um         5.004 to 143.004
west    M4    cmd_desc[127:0], cmd_ready, cmd_valid        47.148 to 54.876
west    M4    rsp_data[63:0], rsp_ready, rsp_valid         54.972 to 58.860
north   M5    scan_in[15:0]                                111.948 to 119.148
north   M5    scan_en                                      119.628
north   M5    ``lite_aw*``, ``lite_b*``, ``lite_w*``       120.108 to 146.508
north   M5    core_clk, core_rst_n, fab_clk, fab_rst_n,    146.988 to 148.908
              lite_phase
north   M5    ``lite_ar*``, ``lite_r*``, lite_rst_n        149.868 to 173.868
north   M5    scan_out[15:0]                               174.348 to 181.548
east    M4    fab_out[575:0], at the height of fab_in      5.004 to 143.004
east    M4    ``cpl_*``                                    84.348 to 85.260
east    M4    ``egr_*``                                    85.308 to 105.516
south   M5    ddr_araddr, ddr_arburst, ddr_arlen,          118.764 to 130.812
              ddr_arready, ddr_arsize, ddr_arvalid
south   M5    ddr_rdata[255:0], ddr_rlast, ddr_rready,     131.052 to 199.980
              ddr_rresp, ddr_rvalid
======= ===== ============================================ ====================

On the north edge the pins are 0.48 um apart, in the order of the pin order
view. fab_clk is at 147.948 um, the middle of the edge.

The supply pins are the M9 straps of the block's grid, 1.6 um wide and running
from y = 1.071 to 146.889 um. There are 25 VSS straps centred at x = 5.08 +
12k um (k = 0 to 24) and 24 VDD straps centred at x = 7.68 + 12k um (k = 0 to
23). The abstract obstructs M1 to M8 over the whole block, M8 because it holds
the block's own mesh under the supply pins, and leaves M9 open between them.

IR drop
=======

The block holds its static drop within 2.5% of the supply on each rail,
measured from ideal sources at its M9 supply pins. The drop of the chip's grid
from the bumps to those pins adds to it at every point of the block, so the
chip must keep its own drop to the block's pins within its limit for the rail
minus the block's measured drop.

============== ==================== ==============================
rail           block drop           left to the parent within 2.5%
============== ==================== ==============================
VDD            1.17% (8.2 mV)       1.33% (9.3 mV)
VSS            1.14% (8.0 mV)       1.36% (9.5 mV)
============== ==================== ==============================

The figures come from sign-off's IR check in runs r18, r21 and r22, on the delivered final
database of the ECO, at 91.3 mW (TT, the functional workload). The block's drop rests on
estimated macro powers (melkweg_wc Specification, section Power grid), so it is
an estimate.

Resets
======

The three resets are active low and may be asserted at any time. Each is
released inside the block through its own synchronizer. A reset must stay low
for at least four rising edges of its clock (for lite_rst_n, of lite_clk) so
that the synchronous resets act. The models give core_rst_n and lite_rst_n
setup and hold arcs against core_clk, and fab_rst_n against fab_clk, from the
synchronizer flops that they reset. A release that misses them is absorbed by
the synchronizer's second flop, so the parent may time the resets as
asynchronous inputs. The asynchronous fall of the port readies and valids at
assertion has no arc in the models.

The DDR port's AXI4 slave and the drive back end must be reset with
core_rst_n. A core reset withdraws ddr_arvalid and egr_valid without a
handshake and drops any read data still due, which an AXI4 slave or a back end
outside that reset would not tolerate. The AXI4-Lite master is reset with
lite_rst_n. A core reset alone leaves its transaction in progress to be
answered with SLVERR.

The host side of ``cmd_`` and ``rsp_`` is not reset with the block. A core
reset withdraws rsp_valid, and every command that had no response by then is
lost. The firmware sequence in section Firmware restores order.

Scan
====

In shift mode scan_en is high, every clock gate is open and both clock ports
run at 100 MHz. scan_en must be low in functional mode. There are 16 chains,
each from scan_in[i] to scan_out[i]. The reset synchronizer flops are on no
chain.

======= ========= ========================== =====================================
chains  clock     flops                      length (runs r10 to r18)
======= ========= ========================== =====================================
0 to 2  fab_clk   fabric stages              384 each
3 to 15 core_clk  core and AXI4-Lite flops   515 or 516 (6,704 on 13 chains)
======= ========= ========================== =====================================

The flops of each clock are ordered along a serpentine over vertical strips
10 um wide, from the west edge, upwards in even strips and downwards in odd
ones, and the list is cut into equal chains in that order. The scan flop
(SDFHx1) has only an inverted output, and each flop's scan input takes the
previous flop's QN, so the data is inverted at every flop along a chain. The
chain list view gives every chain's flops from scan_in to scan_out.

In shift mode the constraints hold scan_en at 1 on the SE pin of every scan
flop, not on the port. OpenSTA turns off the rising arc of a clock gate whose
SE pin is a constant 1, so with the constant on the port lite_clk starts at
the lite clock gate without the 125.3 ps (SS) of core_clk latency ahead of
it, and the lite_clk to core_clk paths read up to 53.2 ps (SS) and 57.3 ps (FF)
short of hold. That was the shift SDC of release 1.0. The gate's own SE pin is left on the port,
and the port's shift input delay times it as a clock-gating check (+5.35 ns
setup at SS). Read in OpenSTA on the delivered netlist and SPEF, the
delivered shift SDC gives the block's signed figures (section Model check).

DDR port
========

The AXI4 slave must accept 4 KiB INCR bursts of 32-byte beats and return data
in order, because the port has no ID. ddr_rready is high whenever the core is
out of reset, so a beat is taken as soon as it is offered. The signals that
the port does not have (ID, lock, cache, protection, QoS, region) are tied by
the interconnect. The cache takes 256 MiB of DDR at DDR_BASE x 2^28. The
destage figure of 4,096 cycles per line holds while a burst's first beat
returns within 254 core cycles of its address, or right after the last beat
of the burst ahead of it, and the beats of a burst follow without gaps.

Drive back end
==============

The back end receives drive commands and data beats on ``egr_`` and answers
on ``cpl_``. Its duties are:

* Apart from the commands discarded after a drive reset, every WRITE and READ
  gets exactly one completion, which echoes the command's drive, slot and
  epoch. A drive may complete its commands in any order, but its completions
  must reach ``cpl_`` in the order in which it produced them, and a RESET
  must follow every completion that the drive sent before it. No epoch width
  protects the block against a completion that passes its drive's RESET.
* A WRITE writes each run of set bits in its mask at drive LBA line x 16 +
  sector. Its data beats are recognized by egr_data_drive and egr_data_slot,
  because they alternate with those of the other copy.
* ABORT names the slot and epoch of a WRITE. The back end stops that WRITE and
  completes it with ABORTED, or with its own status if it had already finished.
  A WRITE may then end without a beat marked last. ABORT has no completion of
  its own.
* Read data goes to the host over the system's data path, and the completion
  only reports the end of the READ.
* A drive reset is reported as a completion with status RESET for that drive.
  From then on the back end discards every command and data beat for the
  drive, and sends no completion for any command that it received before the
  reset or while discarding. A drive may reset again before its RESET_ACK
  arrives. The block answers every RESET with exactly one RESET_ACK, in order,
  so the back end must count the RESETs that it has sent for each drive and
  keep discarding until it has received as many RESET_ACKs.
* A WRITE is completed only after its last data beat, unless an ABORT for it
  came first. The block keeps sending the beats of a slot for some cycles
  after that slot's completion is taken.
* A WRITE completed with ERROR or ABORTED is taken to have written nothing
  to the media. The line stays dirty and a later destage writes it in full.

Host
====

The host sends RELEASE for every READ that was admitted with a hold, after
its own DMA, also when the READ's second response is READ_ERROR. A host DMA
that fails or is cut off by a core reset may already have written the cache
line. When those sectors were dirty, the data written becomes the line's data
and is destaged, so the host must write those sectors again.

Firmware
========

Configuration writes are made only while CTRL.enable is 0. There are two
exceptions, which may be made while traffic runs. One is a CTRL write that
changes only bit 5 (zero counters). The other is a CTRL write that clears
enable with raid1e unchanged, which closes ingress. Every command accepted
before enable falls is still answered. CTRL holds settings, start bits and the zero, so every
write to it must carry the wanted enable and raid1e values. A zero while
traffic runs is written as 0x21 in RAID-10 and 0x23 in RAID-1E. A write of
0x20 would also close ingress and select RAID-10.

Bring-up
--------

#. Start core_clk, fab_clk and lite_phase, then assert and release the three
   resets.
#. Write MEMBERS, MEMBER[0] up to MEMBER[n-1], DDR_BASE and CTRL.raid1e, and
   check that STATUS.member count bad is 0. The drives of the member table
   must be distinct and below NUM_DRIVES (12).
#. Set CTRL.clear and wait for STATUS.walker busy to fall. The pass takes
   1,024 slots, one every four cycles, so about 4,100 cycles.
#. Set CTRL.enable. STATUS.ingress open rises, and commands are accepted.

Recovery after a core reset
---------------------------

The maps keep their contents, and everything else, configuration included,
is cleared.

#. Stop all host DMA into the cache from before the reset, and discard the
   host's pending COMMIT, ABORT and RELEASE commands from before it. Every
   command without a response is lost, every READ without its second response
   has failed, and the host sends no RELEASE for its holds. The recovery pass
   must not start before the DMA has stopped, because a DMA that lands after
   the pass leaves uncommitted data in a dirty line, which the next destage
   sends to both copies.
#. Write the configuration again as in bring-up.
#. Set CTRL.recover and wait for STATUS.walker busy to fall. The pass clears
   every fill pending and read hold and replays every line with a copy
   outstanding. It takes one slot every six cycles, about 6,300 cycles, and
   waits for a free destage entry for each line that it hands over for
   replay.
#. Set CTRL.enable. WRITEs whose fill was pending must be issued again, and
   their COMMITs from before the reset get ERROR.

Recovery after a power loss
---------------------------

The cache data in DDR and a copy of the maps must have been kept through the
loss, outside this block.

#. Bring up as above up to the configuration, without the CLEAR pass.
#. Write back every map word saved before the loss through the window:
   WINDOW, then WINDOW_DATA0 to 3, then CTRL.window go, and wait for
   STATUS.walker busy to fall. There are 1,024 tag words, 1,024 dirty words and
   512 in-flight words.
#. Set CTRL.recover and wait for the pass, then set CTRL.enable.

Drive reset and read errors
---------------------------

A drive reset needs no firmware action. The block replays every line that was
being destaged to the drive, and the host gets READ_ERROR (reason 6) for each
read in flight and issues it again. DRIVE_BLOCKED shows the drives in a walk,
and DRIVE_RESETS and REPLAYS count the events. A DDR read error leaves the line
dirty, and it is destaged again by a later request. READ_ERRORS counts them.

Counters
--------

To count over an interval, write CTRL with zero counters set and enable and
raid1e unchanged, and read the counters when the interval ends. The zero has
acted when the write response arrives. A read served together with the write
still returns the old value, and events in the two core cycles before the
zero are in neither value. The counters that follow completions and destage
updates (DESTAGES, DROPPED, DRIVE_RESETS and REPLAYS) can lag their events at
the ports, so a count is exact only once STATUS shows entries busy 0 and
walker busy 0 and every RESET has had its RESET_ACK. The rules are in the
melkweg_wc Interface document, sections Counters and Zeroing the counters.

Bit 5 exists from release 1.1, the design delivered from the functional ECO.
Release 1.0 ignores the bit, so firmware that must run on both releases reads
the counters at the start of the interval and subtracts.

A zero write gets SLVERR and has no effect while the core is in reset. When
the AXI4-Lite reset is asserted before the write response arrives, firmware
cannot tell whether the zero acted, and it writes CTRL again after the reset.
A second zero does no harm.

Model check
===========

``make views`` ends with a check of the views against the block. For four
ports of every interface and direction, spread in pin order, it compares the
setup and hold slack that OpenSTA finds through the SS and FF models in a
parent netlist with the slack that it finds on the block's netlist with that
corner's SPEF, under the same clocks, a zero delay at the port and 4 fF on
every output. Inputs are compared for setup and hold, outputs for setup only,
since the models give outputs no early arc. A difference above 2 ps fails.

The check also fails when a view is missing or empty, when a line of the pin
order or of a result cannot be parsed, when a tool session stops, and when a
session's log holds any warning or error but those listed in the check. Its
sessions load every view but the GDS: the netlist, the SPEF, the models and
the functional SDC in OpenSTA, and the abstract, the models, the netlist with
physical cells and the shift SDC in OpenROAD. The Vt report reads the GDS. The
check also compares every pin of the abstract with the pin order, and
the operating point of each model with the kit's library of its corner. The
earliest and latest change of the outputs and the clock insertion delays in
the tables above are printed by the check, whose report is model_check.txt in
the reports folder of the build. It also loads the delivered netlist, SPEF
and SDC of each mode in OpenSTA at SS and FF, and the netlist with physical
cells and the shift SDC in OpenROAD at SS, as a parent would, and fails on a
negative worst slack in any of them. In run r21, on the views of the ECO's
database, they read the signed figures of the block in shift mode and within
2.1 ps of them in func mode.

======= ====== ================ =============== ====================
mode    corner worst setup (ps) worst hold (ps) signed setup, hold
======= ====== ================ =============== ====================
func    SS     +3.25            +23.16          +3.25, +23.16
func    FF     +181.31          +3.15           +179.2, +3.15
shift   SS     +1,096.80        +23.16          +1,096.8, +23.16
shift   FF     +1,103.22        +3.15           +1,103.2, +3.15
======= ====== ================ =============== ====================

The worst setup figure in shift mode is the recovery check of fab_rst_n. With
the shift SDC of release 1.0 (test input shift_port_case.tcl, which puts the
case analysis back on the port) the check fails on the shift-mode hold, with
-53.20 ps at SS and -57.27 ps at FF.

On the views of runs r18 and r21 (the ECO's final database, releases 1.1 and 1.2) the models
matched the block within 0.79 ps on every sampled port (inputs exactly,
outputs up to 0.79 ps pessimistic; 110 setup and 58 hold comparisons), and the
check passed. Run r15's views of release 1.0.1 had matched within 0.79 ps too. On run
r11's views it had matched within 0.93 ps, and it failed on three bad copies of
those views. With the TT model removed it stopped at once. With the SS model copied
in place of the FF model it failed on 79 items, among them the operating
point. With every arc of the ``cmd_`` and ``rsp_`` pins 25 ps later in the SS
model (test input model_doctored.tcl), it failed on exactly those ports at
SS:

.. code-block:: text

   largest difference command      25.00 ps
   largest difference response     25.00 ps
   FAIL cmd_desc[0] setup at ss: model slack 1265.1 ps against 1290.1 ps, off by more than 2.0 ps
   FAIL cmd_desc[0] hold at ss: model slack -284.11 ps against -259.11 ps, off by more than 2.0 ps
   FAIL rsp_data[0] setup at ss: model slack 184.15 ps against 208.96 ps, off by more than 2.0 ps
   FAIL rsp_ready hold at ss: model slack -230.93 ps against -205.93 ps, off by more than 2.0 ps
   MODEL CHECK FAIL

A dry run on run r10's clock-tree database, with parasitics estimated from
placement, showed why the models are written without boundary conditions.
With the functional constraints' 4 fF output load kept, every clock-to-output
arc was 12 to 15 ps late at SS, because the parent counts its load again.
With lite_clk kept as a generated clock, the AXI4-Lite pins got no arc at all.

Derivative at 16 drives
=======================

melkweg_wc_d16 is the same engine tracking all 16 drives, delivered as a
second hard block so that a chip can hold either or both. Its cell name is
melkweg_wc_d16 in every view, and its ports, pin sides, pin order by edge,
clocks, budgets, resets, scan ports and firmware rules are those of
melkweg_wc. MEMBER, DRIVE_COMMANDS and DRIVE_DEPTH hold 16 words each, and
member counts up to 16 are valid. Release 1.2 delivers it beside melkweg_wc
from one commit, both signed off with the release bars in run r21.

=================== ===================================================
item                melkweg_wc_d16 (runs r20 and r21)
=================== ===================================================
die                 300.24 x 150.12 um (45,072 um2), core 298.08 x
                    147.96 um; melkweg_wc 295.92 x 147.96 um
cells               57,875 standard cells without taps and fill, 16
                    macros
pin positions       the same 2,155 signal ports on the same sides and
                    layers, in the same order; along their edges they
                    move by 1.056 um (west), 1.056 to 1.152 um (east),
                    2.160 um (north), 1.872 to 2.400 um (south); 25 VDD
                    and 25 VSS straps on M9 at 12 um from the same start
                    (melkweg_wc: 24 and 25), scripts/pin_compare.py
ports, clocks       those of melkweg_wc: the same budgets, resets, scan
                    ports and port-register skew rule (core_clk 33.5 of
                    55.6 ps at SS)
IR drop             1.17% per rail at 91.8 mW
=================== ===================================================

A chip that holds both blocks places two cells, melkweg_wc and
melkweg_wc_d16, each with its own LEF, Liberty, GDS, netlist, SPEF and SDC;
the model check holds the top name in each of the derivative's views. Whether
the two GDS files share any other cell name was not checked.

``make d16-signoff`` writes its views into build/melkweg_wc_d16/views with
the file names of section Views, melkweg_wc_d16 in place of melkweg_wc,
each timing model in a session of its own corner. The model check passed on
them in runs r20 (make d16-signoff) and r21 (make signoff): setup +8.66 ps, hold +5.60 ps at FF and
+12.36 ps at SS on the delivered netlist, SPEF and SDC.
