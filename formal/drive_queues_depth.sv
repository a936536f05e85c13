module drive_queues_depth
  import melkweg_wc_pkg::*;
#(
  parameter int NUM_DRIVES = 16,
  parameter int DRIVE = 0
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        w_phase,
  input logic                        rda_valid,
  input logic [DRIVE_W-1:0]          rda_drive_a,
  input logic [DRIVE_W-1:0]          rda_drive_b,
  input logic                        rda_second,
  input logic                        dsa_valid,
  input logic [DRIVE_W-1:0]          dsa_drive,
  input logic                        rel_valid,
  input logic [DRIVE_W-1:0]          rel_drive,
  input logic [SLOT_W-1:0]           rel_slot,
  input logic                        blk_valid,
  input logic                        pending,
  input logic [DRIVE_W-1:0]          pending_drive,
  input logic [SLOT_W-1:0]           pending_slot,
  input logic [NUM_DRIVES-1:0]       slot_room,
  input logic [SLOTS-1:0]            free_map [NUM_DRIVES],
  input logic [5:0]                  depth [NUM_DRIVES],
  input logic [SLOT_W-1:0]           next_slot [NUM_DRIVES]
);

  // Count the free slots with a tree of adders. With a chain of 32 adders the induction step
  // takes minutes for one drive, with the tree seconds.
  function automatic logic [5:0] free_count(input logic [SLOTS-1:0] map);
    logic [5:0] sum [2*SLOTS];
    for (int index = 0; index < SLOTS; index++) begin
      sum[SLOTS + index] = 6'(map[index]);
    end
    for (int index = SLOTS - 1; index > 0; index--) begin
      sum[index] = sum[2*index] + sum[2*index + 1];
    end
    return sum[1];
  endfunction

  // first cycle in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // room and phase of the cycle before
  logic                  w_phase_before;
  logic [NUM_DRIVES-1:0] room_before;

  always_ff @(posedge clk) begin
    w_phase_before <= w_phase;
    room_before <= slot_room;
  end

  // environment
  logic [DRIVE_W-1:0] read_drive;

  assign read_drive = rda_second ? rda_drive_b : rda_drive_a;

  // The properties write an implication as !a || b, because read_slang rejects the SVA
  // implication operators.

  // w_phase is never high in two cycles in a row
  assume property (@(posedge clk) first_cycle || !w_phase_before || !w_phase);

  // a read allocation comes only in a w_phase cycle
  assume property (@(posedge clk) !rst_n || !rda_valid || w_phase);

  // a read allocation names a drive that had room in the cycle before
  assume property (@(posedge clk) !rst_n || !rda_valid || (read_drive < NUM_DRIVES && room_before[read_drive]));

  // a release names a busy slot of a drive
  assume property (@(posedge clk) !rst_n || !rel_valid || (rel_drive < NUM_DRIVES && !free_map[rel_drive][rel_slot]));

  // properties of the checked drive
  logic [SLOTS-1:0]  checked_map;
  logic [SLOTS-1:0]  below_next;

  assign checked_map = free_map[DRIVE];
  assign below_next = (SLOTS'(1) << next_slot[DRIVE]) - SLOTS'(1);

  // depth counts the busy slots
  depth_counts: assert property (@(posedge clk) first_cycle || depth[DRIVE] == 6'(SLOTS) - free_count(checked_map));

  // an applied allocation takes a free slot
  pending_free: assert property (@(posedge clk) first_cycle || !(pending && pending_drive == DRIVE_W'(DRIVE)) || checked_map[pending_slot]);

  // a full drive has no room
  full_no_room: assert property (@(posedge clk) first_cycle || checked_map != '0 || !slot_room[DRIVE]);

  // next slot is the lowest free one
  next_lowest: assert property (@(posedge clk) first_cycle || checked_map == '0 || (checked_map[next_slot[DRIVE]] && (checked_map & below_next) == '0));

  // room seen in the cycle before leaves a free slot
  room_leaves_slot: assert property (@(posedge clk) first_cycle || !room_before[DRIVE] || checked_map != '0);

  // no allocation is taken while one is pending
  pending_idle: assert property (@(posedge clk) first_cycle || !pending || !w_phase);

`ifdef FILL_DRIVE
  // fill run: destages take the checked drive at every W edge, with no reads, releases or blocks
  assume property (@(posedge clk) first_cycle || w_phase != w_phase_before);
  assume property (@(posedge clk) dsa_valid && dsa_drive == DRIVE_W'(DRIVE) && !rda_valid && !rel_valid && !blk_valid);

  drive_full: cover property (@(posedge clk) !first_cycle && checked_map == '0);
`endif

endmodule

// The properties are checked for one drive at a time (CHECKED_DRIVE, set by the proof task for
// each drive), because the solver takes far longer on all drives in one induction step than on
// the drives one by one.
`ifndef CHECKED_DRIVE
`define CHECKED_DRIVE 0
`endif

bind drive_queues drive_queues_depth #(
  .NUM_DRIVES(NUM_DRIVES),
  .DRIVE(`CHECKED_DRIVE)
) u_depth (
  .clk(clk),
  .rst_n(rst_n),
  .w_phase(w_phase),
  .rda_valid(rda_valid),
  .rda_drive_a(rda_drive_a),
  .rda_drive_b(rda_drive_b),
  .rda_second(rda_second),
  .dsa_valid(dsa_valid),
  .dsa_drive(dsa_drive),
  .rel_valid(rel_valid),
  .rel_drive(rel_drive),
  .rel_slot(rel_slot),
  .blk_valid(blk_valid),
  .pending(pending),
  .pending_drive(pending_drive),
  .pending_slot(pending_slot),
  .slot_room(slot_room),
  .free_map(free_map),
  .depth(depth),
  .next_slot(next_slot)
);
