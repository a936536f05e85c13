r15: release 1.0.1, shift constraints for OpenSTA and DRC over most of the die
=============================================================================

Release 1.0.1 is commit 1d6a697 (RTL 7bb4f2c, as release 1.0). It changes no file that the flow reads
up to the final database. The shift SDC now holds scan_en at 1 on the SE pin of every scan flop
instead of on the port, the model check judges the delivered views in both modes, and the text about
the surviving mutants and the bench was corrected. A fresh clone of that commit, with an empty build
folder, ran

.. code-block:: text

   make signoff CORES=12 SIGNOFF_FLAGS="-j 8 --release"

in one invocation on 15 cores, beside two DRC runs of two cores each. It took 76 minutes.

**Verdict: SIGNOFF PASS** with the release bars, 29 checks passed and frozen, antenna, rebuilt,
levels and faults not applicable. The lock check passed. Every project script passed: the Vt report,
the model check, the floorplan check, the four-state run, the chain flush and the pass-through check.
signoff/pending holds only its header. Key lines are in ``runs/signoff_r15.txt``:

.. code-block:: text

   slack    setup/func/SS 0.004155 ns, hold/func/FF 0.0029 ns, hold/func/SS 0.020412 ns
   slack    setup/shift/SS 5.351 ns (scan_en to u_clocking.u_lite_gate.u_icg/SE), hold/shift/FF 0.0029 ns
   clocks   port_skew/func/SS/core_clk 0.04999 ns (at most 0.05555), fab_clk 0.026307 ns (at most 0.0625)
   ir       drop/VDD 1.1734 %, drop/VSS 1.1426 % (at most 2.5)
   SIGNOFF PASS melkweg_wc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   delivered views (load), mode shift at ss: worst hold slack 20.41 ps
   MODEL CHECK PASS

The final DEF equals release 1.0's byte for byte (the build of r14's inputs that the DRC draws below
ran on). The two GDS files differ only in the date fields of their library and structure records,
and every stage report is the same. All figures of r14 hold, and the targets table of the README
gives them.

Shift constraints in OpenSTA
----------------------------

OpenSTA turns off every rising arc of the lite clock gate (ICGx1) whose SE pin is a constant 1. Its
disabled-edge report on release 1.0's views read ``u_clocking.u_lite_gate.u_icg CLK GCLK constant
SE=1``, so lite_clk started at the gate with no source latency and the lite_clk to core_clk paths
read -53.2 ps hold at SS and -57.3 ps at FF (u_lite_regs.w_data_q[15] to
u_lite_regs.window_data[15]). Sign-off read the same file and passed. With the constant on the 7,856
SE pins of the scan flops, the gate's SE pin is timed from the scan_en port as a gating check and the
clock passes. Sign-off's shift figures are unchanged but for the worst setup, now that gating check
(+5,351 ps at SS, before +5,380.8 ps to a lite register).

.. list-table::
   :header-rows: 1

   * - delivered views in OpenSTA, mode shift
     - release 1.0
     - release 1.0.1
     - signed
   * - hold at SS
     - -53.20 ps
     - +20.41 ps
     - +20.4 ps
   * - hold at FF
     - -57.27 ps
     - +2.90 ps
     - +2.9 ps
   * - setup at SS (fab_rst_n recovery)
     - +1,096.85 ps
     - +1,096.85 ps
     - +1,096.8 ps

The model check now fails on a negative worst slack in any mode at SS and FF. It failed on a copy of
the views whose shift SDC has the port constant back (test input shift_port_case.tcl), with the two
hold figures of release 1.0 above.

DRC coverage
------------

The sign-off DRC checks 90 of the die's 450 windows of 10 um, drawn with a weight on the windows that
hold more wires. Seeds 1 to 19 (``signoff run signoff/melkweg_wc.toml --only drc --seed N -j 2``, each
with its own ``--out``) ran on release 1.0's final database from the clean checkout of 010ca88, whose
DEF is r15's, between 09:04 and 12:16, five and later two at a time, about 24 minutes each. Every
one passed, with no marker in a rule beyond a stock block's.

The windows were counted by ``scripts/drc_windows.py`` from the window files that each run leaves.
The die is divided into 30 columns and 15 rows of 9.864 um, and each window file is assigned to the
window that holds the centres of most of its small shapes (1 um or less each way), at least twice as
many as any other. Four files of the 1,800 were left unassigned by that rule.

.. list-table::
   :header-rows: 1

   * - draw
     - new windows
     - covered
   * - default (r15)
     - 90
     - 90
   * - seeds 1 to 5
     - 46, 25, 23, 12, 14
     - 210
   * - seeds 6 to 10
     - 14, 9, 4, 8, 7
     - 252
   * - seeds 11 to 15
     - 5, 8, 9, 4, 3
     - 281
   * - seeds 16 to 19
     - 3, 9, 4, 3
     - 300

The 20 draws covered 300 of the 450 windows (67%). New windows came at three to nine a draw at the
end, so the whole die would take many more hours of draws. The 150 windows never drawn lie mostly
over the tag, dirty and staging macros and in the sparsely placed middle of the die, where the draw's
weight is lowest. Markers of the 20 draws, each counted once where draws overlap, all in rules that
stock blocks also break and that the check does not judge:

.. code-block:: text

   V4.M5.AUX.2 34010   V7.M8.AUX.2 28620   V5.M6.AUX.2 15443   V2.M3.AUX.2 15035
   V6.M7.AUX.2  9672   M1.S.2       8251   LIG.S.4-5    7824   M4.S.5       3722
   V1.S.4       1614   M5.S.5        722   M1.S.6        376   M4.S.3         61
   M4.S.4         37   GATE.S.1       22   V0.S.1        11   LIG.LISD.S.7    8
   LIG.SDT.S.8     8   GATE.ACTIVE.S.4 4   M1.S.4-5       1

Text
----

The README and the release 1.0 record said that the two surviving mutants were reachable only
without a reset. Both change only a value that the design never uses, as the specification says:
mutant 22 changes the slot choice only when the drive has no free slot, when no slot is allocated,
and mutant 95 forces opcode bit 0 of the registered READ command, which every READ already carries.
The design review said that eleven bench runs pass; the bench has twelve.

Not run or not judged
---------------------

* DRC: 150 of 450 windows were never drawn (above). The memories are black boxes taken as their LEF
  pins.
* antennas: the kit has no antenna rules (N/A). frozen, rebuilt, levels, faults: nothing listed (N/A).
* The rtl and equiv checks compare with scan_en at 0 and leave the 16 scan_out ports out.
* LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
  device was extracted.
* Crossings: structure only; shift mode, which only shifts the chains, was not searched.
* The memories have typical-only views: their timing is derated by 10%, and power and IR drop rest
  on estimated macro powers.
* Hold ECOs in the release flow are Vt swaps only.
* runs/signoff.csv still holds r12's recorded figures. r15's record check passed 19 of 19 against it.
