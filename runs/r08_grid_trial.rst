r08: power grid, M6 width and clock pin slew trials on r06
==========================================================


Database r06 (final.odb and final.gds) with the sign-off output of that run. Every trial below ran
on copies of it with 4 threads.

Static IR drop (7.9% VDD, 6.4% VSS against 2.5%)
------------------------------------------------


Sign-off lines:

.. code-block:: text

   ir drop/VDD: 7.9087 % (at most 2.5), 55.4 mV at clkbuf_6_4_0_core_clk_regs (27.918, 57.51)
   ir drop/VSS: 6.3579 % (at most 2.5), 44.5 mV at place17407 (11.772, 75.6)
   power_mw = 91.27, macro_power_mw = 65.57

Cause. The drop is not spread over the block. On VDD it sits in a band from y = 30 to 75 um west
of x = 100 (47 to 55 mV, against 1 to 15 mV elsewhere) and falls off eastwards. The M7-M8 via
currents in ir/VDD.current.csv show why: the VDD M8 strap at y = 54.9 to 56.5 um has no M5-to-M8
stack west of x = 207 um, and its M8-M9 vias carry no current there. The VDD M6 strap at
y = 56.52 to 56.81 um runs from x = 2.4 to 196.9 um, 40 nm above the 1.6 um M6 landing that the
stack would need, so pdngen leaves the stack out. East of x = 197 that M6 strap is cut and the
stacks are there. The band between the M8 straps at y = 31 and y = 79 (48 um) is then fed along the
0.12 um M5 straps, 3.9 ohm/um with sign-off's 0.463 ohm per square. The M6 pitch (10.8 um) and the
M8 pitch (24 um) beat, so such a near miss is a matter of offsets. VSS shows the same pattern: its
M8 strap at y = 76 to 78 um has 112 M7-M8 via segments in ir/VSS.current.csv against 210 to
245 on the other VSS straps, and its worst
area is y = 60 to 105 um. The VSS cause was not traced shape by shape.

Even with every stack in place the grid has little margin: the whole 130 mA of the block enters at
72 M8-M9 crossings per net (24 um mesh), and 65.6 mW of it is in the 16 macros, which reach M8 only
over their two M5 strap pairs.

Estimate. A script in a scratch folder (ir_run.tcl) repeats sign-off's analysis: sign-off's layer and via
resistances, its instance powers from power/instances.tsv, and the net fed over its M9 block pins.
On the r06 grid it gives exactly sign-off's figures, so it is used as the estimate for new grids,
which are built by removing the supply wires and pins of a copy of final.odb and running pdngen
again. OpenROAD's analysis with the flow's own resistances (the platform's set_rc.tcl and
set_layer_rc of 8.4e-3 and 8.9e-3 on M8 and M9) gives 418% on the r06 grid (2.93 V), so it
cannot be calibrated. The units of those two set_layer_rc values were not checked.

.. list-table::
   :header-rows: 1

   * - Grid
     - M5 pitch
     - M7 straps
     - M8/M9 pitch
     - M5-M8 stack
     - VDD
     - VSS
   * - r06 (sign-off)
     - 10.8 um
     - none
     - 24 um
     - yes
     - 7.91%
     - 6.36%
   * - r06 (estimate)
     - 10.8 um
     - none
     - 24 um
     - yes
     - 7.91%
     - 6.36%
   * - B
     - 10.8 um
     - 0.544 um, 12 um
     - 12 um
     - no
     - 2.05%
     - 1.83%
   * - C
     - 5.4 um
     - 0.544 um, 12 um
     - 12 um
     - no
     - 1.17%
     - 1.14%
   * - proposed pdn.tcl (C as written)
     - 5.4 um
     - 0.544 um, 12 um
     - 12 um
     - no
     - 1.17%
     - 1.14%
   * - D
     - 5.4 um
     - 0.544 um, 24 um
     - 24 um
     - no
     - 2.71%
     - not run


With B the worst point (clkbuf_6_57_0_core_clk_regs at 284.4, 80.7, 14.3 mV) is a standard cell
row between the east edge of a staging macro's halo and the next M5 strap 10 um away, so the M1 and
M2 rails carry the row's current over 10 um from one side only. Halving the M5 pitch removes that.
With C the worst points are macro pins (8.2 mV VDD at the flight macro, 8.0 mV VSS at a dirty macro),
which leaves more than 1% of supply to the limit. D shows that the 12 um upper mesh is needed.

Change (flow/pdn.tcl, floorplan stage; the diff at the end of this record). On a copy of
r06's floorplan.odb with its supply wires and pins removed, the proposed file runs pdngen and
check_power_grid clean on both nets (24 VDD and 25 VSS pin boxes on M9):
- M5 straps at 5.4 um instead of 10.8 um.
- M7 straps, 0.544 um wide at 12 um, joined to M6 (cut pitch 0.08) and to M8 (cut pitch 0.114).
- M8 and M9 at 12 um instead of 24 um, so each net has 24 or 25 M9 pins instead of 12 or 13.
- No M5-to-M8 stack, in the core grid or the macro grids.

Cost. M5 straps take about 7% of the M5 tracks instead of 3.5% (M5 carried 81,500 um of signal
wire in r06), and the M2-M5 via stacks on the rails double (4,867 to about 9,700 a net), which
takes M3 and M4 access under the straps. M7 straps take about 14% of the M7 tracks (M7 carried
20,000 um of signal in r06). Global routing of r06's cts.odb with the proposed grid put in place of
the old one (buffer_ports, detailed_placement and the flow's layer adjustments, as in the global
route stage) ends without overflow:

.. list-table::
   :header-rows: 1

   * - 
     - r06 grid (global_route.log of r06)
     - Proposed grid
   * - M5 resources after derating
     - 1,025,454
     - 1,004,364
   * - M7 resources after derating
     - 924,152
     - 832,127
   * - M6 usage
     - 30.0%
     - 32.2%
   * - M7 usage
     - 4.4%
     - 4.5%
   * - Extra iterations to remove overflow
     - 21
     - 30
   * - Final overflow
     - 0
     - 0
   * - Wire length
     - 779,520 um
     - 777,753 um


Detailed routing on the new grid was not run, and the placement was made with the old grid, so the
added M2-M5 stacks sit over cells placed without them.

M6.W.2 (66 markers, max vertical width of M6 640 nm)
----------------------------------------------------


Cause. The M5-to-M8 connection (add_pdn_connect -layers {M5 M8}, core and macro grids) is a stack
of V5, V6 and V7 arrays of 14 cuts at 0.114 um, under the full 1.6 um height of the M8 strap. Its
M6 landing is a 0.054 x 1.6 um rectangle (for example at 77.853, 52.312 to 77.907, 53.848, which
is sign-off's first marker), 1.536 um tall after the rule's sizing. Every stack has one: the kit's
deck run on the r06 grid finds 348 (171 VDD and 177 VSS stacks). Sign-off reported 66 because
it checks a sample of 10 um windows.

Capping the array (-max_rows 4 or fewer, to keep the landing under 640 nm and off the multiples of
64 nm of M6.W.3) would keep the stack but cut each one from 14 to 4 cuts, and the stacks carry all
the current. The proposed grid instead joins M6 to M8 over M7 straps, where every landing is a
strap of its own layer: M6 at 0.288 um and M7 at 0.544 um, both within their 640 nm limits.

Check. The kit's deck (platforms/asap7/drc/asap7.lydrc, run-time copy with 4
threads) ran on a GDS of each grid, streamed from a DEF without signal wires and standard cells
the way flow/gds.py streams (platform layer map, LEF views), and cut to the layers M4 to M9 and V4
to V8:

.. list-table::
   :header-rows: 1

   * - Rule
     - r06 grid
     - Proposed grid
   * - M6.W.2
     - 348
     - 0
   * - V4.M5.AUX.2
     - 2
     - 2
   * - V5.M6.AUX.2
     - 24
     - 2
   * - V6.M7.AUX.2
     - 0
     - 21
   * - V7.M8.AUX.2
     - 22
     - 70


The AUX.2 classes are in sign-off's list of classes that stock blocks break, so the proposed grid
adds no class. The check did not cover M1 to M3 and V1 to V3 (the extra M2-M5 stacks repeat the
r06 stack at half the pitch) or any signal wire.

Clock pin slew at TT (366 ps against 60 ps)
-------------------------------------------


Sign-off lines:

.. code-block:: text

   clocks slew/func/TT: 366.19 ps (at most 60), u_fabric_pipe.stage_east[0]$_SDFF_PN0_/CLK; 2 of 7600 pins over
   u_fabric_pipe.stage_east[0]$_SDFF_PN0_/CLK    0.320000    0.366194   -0.046194 (VIOLATED)
   clkbuf_leaf_105_fab_clk/A               0.320000    0.366125   -0.046125 (VIOLATED)

The second pin over 60 ps is not a fabric flop: it is u_destage_engine.send_beat[7] at 105 ps
(timing/func/TT/sta.tsv, register lines).

Cause. The tree builder left three registers on branch nets instead of behind a leaf buffer:
stage_east[0] on clknet_3_5_0_fab_clk (driven by clkbuf_3_5_0_fab_clk, a BUFx12 at 224.6, 44.3,
with 14 BUFx8 leaf buffers in the east column at x = 292.7 from y = 6.5 to 42.9), send_beat[7] on
clknet_6_50_0_core_clk_regs and free_map[2][117] on clknet_6_47_0_core_clk_regs. Global routing
treats a clock net with a register pin as a leaf net. In r06 the 834 leaf nets are routed almost
wholly on M2 and M3 (median share 100%), the 112 branch nets almost wholly on M4 and up (median
share of M2 and M3 3.5%), and exactly the three branch nets with a register are the exceptions:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed
     - On M2 and M3
   * - clknet_3_5_0_fab_clk
     - 200.5 um
     - 90.0 um (45%)
   * - clknet_6_50_0_core_clk_regs
     - 92.0 um
     - 68.7 um (75%)
   * - clknet_6_47_0_core_clk_regs
     - 42.7 um
     - 26.2 um (61%)
   * - clknet_3_4_0_fab_clk (no register)
     - 217.3 um
     - 1.1 um


M2 and M3 are about twice as resistive per micron as the M5 that the tree was estimated on
(set_wire_rc -clock -layer M5), so the branch net ends several times slower than the tree and
repair saw. With placement parasitics the rebuilt tree shows no register clock pin over 60 ps,
and repair_clock_nets changes nothing. The fabric tree adds to the length: its H-tree puts the
level-3 buffers near x = 70 and x = 224, 60 to 70 um from the columns, because it is built over the
bounding box of both columns.

Change (flow/cts.tcl, clock tree stage; the step at the end of this record, to be placed right after
clock_tree_synthesis): every register on a clock net that also drives clock buffers moves to the
nearest leaf buffer driven from that net, and the script stops if such a net has no leaf buffer.

Check. On a copy of r06's detailed.odb, clock_tree_synthesis with the flow's arguments rebuilds the
same tree (the same three registers on the same three nets). After the move:

.. code-block:: text

   cts: u_fabric_pipe.stage_east\[0\]$_SDFF_PN0_ moves from clknet_3_5_0_fab_clk to clknet_leaf_105_fab_clk
   cts: u_destage_engine.send_beat\[7\]$_SDFFE_PN0P_ moves from clknet_6_50_0_core_clk_regs to clknet_leaf_604_core_clk_regs
   cts: u_drive_queues.free_map\[2\]\[117\]$_SDFF_PN1_ moves from clknet_6_47_0_core_clk_regs to clknet_leaf_372_core_clk_regs
   moved stray registers 0

Global routing of that database with the flow's layer adjustments then gives these guide lengths
(um, longest side of each guide box summed per layer; r06 from its final.odb):

.. list-table::
   :header-rows: 1

   * - Net
     - r06, M2 and M3
     - r06, M4 to M7
     - after the move, M2 and M3
     - after the move, M4 to M7
   * - clknet_3_5_0_fab_clk
     - 104
     - 113
     - 0
     - 179
   * - clknet_6_50_0_core_clk_regs
     - 69
     - 22
     - 0
     - 91
   * - clknet_6_47_0_core_clk_regs
     - 26
     - 17
     - 0
     - 41
   * - clknet_3_4_0_fab_clk (no register)
     - 1
     - 223
     - 0
     - 172


With global-route parasitics no register clock pin is over 60 ps. That run also reports 1.8 to 2.9 ns
at the core_clk port and its two root buffers, which the trial did not explain (it skipped the
flow's buffer_ports and all repair) and which sign-off did not see in r06.

What was not run
----------------


- The flow was not rerun with either change. Placement, detailed routing and timing on the new
  grid, LVS, and sign-off's ir, drc and routing checks on a rebuilt database are open. The new grid
  was only placed on r06's floorplan, routed database and clock tree database and taken to global
  routing.
- -max_rows on the M5-to-M8 stack was not tried.
- The error branch of the clock step (a branch net with registers and no leaf buffer) never ran.
- The drop estimate uses r06's instance powers, so the new grid's estimate assumes the same
  placement and activity.
- The kit's deck saw only M4 to M9 of the supply grid, without cells or signal wires.
- The clock change was checked to global routing on a rebuilt tree, not through detailed routing
  and sign-off timing, and setup and hold repair did not run after it.
- The flow's own analyze_power_grid setting (set_layer_rc on M8 and M9) gives a figure that cannot
  be used; the flow has no drop check of its own.


Proposed changes, not applied
-----------------------------

The changes were tested up to global routing only, so they are not in the flow yet: the grid change of
flow/pdn.tcl (floorplan stage) and a step for flow/cts.tcl right after clock_tree_synthesis (clock tree
stage). The next run applies both and takes them through detailed routing and sign-off.

.. code-block:: diff

   7c7
   < # standard cell grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh with the block's pins on M9
   ---
   > # standard cell grid: M1 and M2 rails, M5 and M6 straps, M7, M8 and M9 mesh with the block's pins on M9
   11c11
   < add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
   ---
   > add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
   13,14c13,15
   < add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 24.0 -offset 4.0
   < add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 24.0 -offset 4.0
   ---
   > add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 12.0 -offset 2.0
   > add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 12.0 -offset 4.0
   > add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 12.0 -offset 4.0
   19,20c20,24
   < # the cut pitches keep V5 to V8 arrays at the spacing of the rule deck, which is wider than the LEF's
   < add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
   ---
   > # M6 is joined to M8 over M7 straps, never by a stacked via from M5: the stack's M6 landing is as tall
   > # as the M8 strap (1.6 um) and breaks the deck's 640 nm limit on the height of M6 (M6.W.2)
   > # the cut pitches keep the V6 to V8 arrays at the spacing of the rule deck, which is wider than the LEF's
   > add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
   > add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
   23,24c27,28
   < # macro grids: two M5 strap pairs across each macro join its M4 supply pins to the core grid's M6 and
   < # M8 straps; over the macros M6 carries only the core grid's straps, about 6% of its tracks, and the
   ---
   > # macro grids: two M5 strap pairs across each macro join its M4 supply pins to the core grid's M6
   > # straps; over the macros M6 carries only the core grid's straps, about 6% of its tracks, and the
   35d38
   <   add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch 0.114


.. code-block:: tcl

   # A register that the tree builder leaves on a branch net moves to the nearest leaf buffer of that
   # branch. Global routing treats a clock net with a register pin as a leaf and routes it on M2 and M3,
   # which leaves the long branch net and its loads several times slower than the tree was built for.
   foreach net [$block getNets] {
     if {[$net getSigType] ne "CLOCK"} {
       continue
     }
     set registers {}
     set buffers 0
     set leaves {}
     foreach iterm [$net getITerms] {
       if {![$iterm isInputSignal]} {
         continue
       }
       set inst [$iterm getInst]
       if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
         lappend registers $iterm
       } elseif {[string match clkbuf* [$inst getName]]} {
         incr buffers
         foreach load [[[$inst findITerm Y] getNet] getITerms] {
           if {[$load isInputSignal] && [regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]]} {
             lappend leaves $inst
             break
           }
         }
       }
     }
     if {$registers eq {} || $buffers == 0} {
       continue
     }
     if {[llength $leaves] == 0} {
       error "cts: [$net getName] drives registers and branch buffers but no leaf buffer"
     }
     foreach iterm $registers {
       lassign [$iterm getAvgXY] found x y
       set nearest ""
       set best 1e18
       foreach leaf $leaves {
         lassign [$leaf getLocation] leaf_x leaf_y
         set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
         if {$distance < $best} {
           set best $distance
           set nearest $leaf
         }
       }
       set target [[$nearest findITerm Y] getNet]
       $iterm disconnect
       $iterm connect $target
       puts "cts: [[$iterm getInst] getName] moves from [$net getName] to [$target getName]"
     }
   }

