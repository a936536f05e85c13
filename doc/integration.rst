==============================
melkweg_wc Integration Notes
==============================

melkweg_wc is delivered as one hard block with GDS, a LEF abstract, SS and FF
timing models, a netlist, SPEF, the SDC of each mode, its pin order and a Vt
mix report. It expects the system around it to keep the rules below, which the
block does not check. Port encodings and outcomes are given in the melkweg_wc
Interface document.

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

Clocks
======

core_clk (900 MHz) and fab_clk (800 MHz) enter on the north edge, fab_clk at
its middle so that its tree reaches both fabric columns alike. lite_clk is made inside the block from core_clk, so the AXI4-Lite master
must run on a clock divided by two from the same core clock tree. lite_phase
must come from a core_clk register and be high in the core cycle that ends at
each rising edge of that clock, and low in the other. The block's AXI4-Lite
timing then lines up with the master's. If lite_phase is high in two cycles in
a row the block skips the second edge, and it realigns at the next correct
phase, so lite_phase must not change phase while a transaction is in progress.
The divider flop has no reset, so lite_phase must be low in at least one core
cycle after power-up.

fab_clk serves only the pass-through. Exactly two fab_clk registers lie
between fab_in and fab_out, and the neighbours on both sides count on that
latency. No signal crosses between fab_clk and the other clocks, and the
fabric bus needs no synchronizer at this block.

Resets
======

The three resets are active low and may be asserted at any time. Each is
released inside the block through its own synchronizer. A reset must stay low
for at least four rising edges of its clock (for lite_rst_n, of lite_clk) so
that the synchronous resets act.

The DDR port's AXI4 slave and the drive back end must be reset with
core_rst_n. A core reset withdraws ddr_arvalid and egr_valid without a
handshake and drops any read data still due, which an AXI4 slave or a back end
outside that reset would not tolerate. The AXI4-Lite master is reset with
lite_rst_n. A core reset alone leaves its transaction in progress to be
answered with SLVERR.

The host side of ``cmd_`` and ``rsp_`` is not reset with the block. A core
reset withdraws rsp_valid, and every command that had no response by then is
lost. The firmware sequence below restores order.

Pin order and sides
===================

The flow writes the pin order with the LEF, and that file is the reference.
It follows these rules.

======= ========================================== =======================================
edge    pins                                       order
======= ========================================== =======================================
west    fab_in, ``cmd_*``, ``rsp_*``               fab_in spread over the whole edge,
                                                   ``cmd_`` and ``rsp_`` at the height of
                                                   the band between the macro rows
east    fab_out, ``egr_*``, ``cpl_*``              fab_out[i] at the height of fab_in[i],
                                                   ``egr_`` and ``cpl_`` around the band
south   ``ddr_*``                                  under the staging macros in the
                                                   south-east
north   ``lite_*``, lite_phase, clocks, resets,    fab_clk at the middle, the rest
        ``scan_*``                                 grouped by interface
======= ========================================== =======================================

Within a bus, bits rise from south to north on the west and east edges and
from west to east on the north and south edges. Signal pins are on M4 on the
west and east edges and on M5 on the north and south edges. The supply pins
are the M9 straps of VDD and VSS.

DDR port
========

The AXI4 slave must accept 4 KiB INCR bursts of 32-byte beats and return data
in order, because the port has no ID. ddr_rready is high whenever the core is
out of reset, so a beat is taken as soon as it is offered. The signals that the port does not have
(ID, lock, cache, protection, QoS, region) are tied by the interconnect. The
cache takes 256 MiB of DDR at DDR_BASE x 2^28. The destage figure of 4,096
cycles per line holds while a burst's first beat returns within 256 core
cycles of its address and the beats follow without gaps.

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

Configuration writes are made only while CTRL.enable is 0. CTRL holds both
settings and start bits, so every write to it must carry the wanted enable and
raid1e values.

Bring-up
--------

#. Start core_clk, fab_clk and lite_phase, then assert and release the three
   resets.
#. Write MEMBERS, MEMBER[0] up to MEMBER[n-1], DDR_BASE and CTRL.raid1e, and
   check that STATUS.member count bad is 0. The drives of the member table
   must be distinct and below NUM_DRIVES (12).
#. Set CTRL.clear and wait for STATUS.walker busy to fall. The pass takes
   1,024 slots, at least 2,048 cycles.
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
   outstanding.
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

IR drop
=======

The block holds its static drop within 2.5% of the supply on each rail,
measured from ideal sources at its M9 supply pins. The drop of the chip's grid
from the bumps to those pins adds to it at every point of the block, so the
chip's limit for a rail must be shared out between the two levels. The chip
must keep its own drop to the block's pins within its limit minus the block's
measured drop.

============== ======================================
rail           block drop
============== ======================================
VDD            7.9% (55.4 mV), run r06, over the limit of 2.5%
VSS            6.4% (44.5 mV), run r06, over the limit of 2.5%
============== ======================================

The block's drop rests on estimated macro powers (melkweg_wc Specification,
section Power grid). Its timing models rest on SRAM views that are typical
only and derated by 10%, so their figures are estimates too.
