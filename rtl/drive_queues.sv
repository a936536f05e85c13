module drive_queues
  import melkweg_wc_pkg::*;
#(
  parameter int NUM_DRIVES = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           w_phase,
  input  logic                           cmd_room,

  input  logic                           rda_valid,
  input  logic [DRIVE_W-1:0]             rda_drive_a,
  input  logic [DRIVE_W-1:0]             rda_drive_b,
  input  logic                           rda_second,
  input  slot_record_t                   rda_record,
  output logic [SLOT_W-1:0]              rda_slot,

  input  logic                           dsa_valid,
  output logic                           dsa_ready,
  input  logic [DRIVE_W-1:0]             dsa_drive,
  input  slot_record_t                   dsa_record,
  output logic [SLOT_W-1:0]              dsa_slot,

  input  logic                           rel_valid,
  input  logic [DRIVE_W-1:0]             rel_drive,
  input  logic [SLOT_W-1:0]              rel_slot,

  input  logic                           rec_valid,
  output logic                           rec_ready,
  input  logic [DRIVE_W-1:0]             rec_drive,
  input  logic [SLOT_W-1:0]              rec_slot,
  output slot_record_t                   rec_data,

  input  logic [DRIVE_W-1:0]             qry_drive,
  input  logic [SLOT_W-1:0]              qry_slot,
  output logic                           qry_free,

  input  logic                           blk_valid,
  input  logic [DRIVE_W-1:0]             blk_drive,
  input  logic                           ublk_valid,
  input  logic [DRIVE_W-1:0]             ublk_drive,

  output logic [NUM_DRIVES-1:0]          drv_room,
  output logic [NUM_DRIVES-1:0][5:0]     drv_depth,
  output logic [NUM_DRIVES-1:0]          drv_blocked
);

  localparam int MACROS = (NUM_DRIVES + 7) / 8;

  logic [SLOTS-1:0]    free_map [NUM_DRIVES];
  logic [5:0]          depth [NUM_DRIVES];
  logic [SLOT_W-1:0]   next_slot [NUM_DRIVES];
  logic [NUM_DRIVES-1:0] blocked;
  logic [NUM_DRIVES-1:0] slot_room;

  function automatic logic [SLOT_W-1:0] lowest_free(input logic [SLOTS-1:0] map);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (map[index]) begin
        slot = SLOT_W'(index);
      end
    end
    return slot;
  endfunction

  // room and slot choice
  // A read offers both drives of its pair, and the copy choice arrives late in the cycle, so both
  // slots are looked up from registers and the choice only selects between finished values.
  logic [SLOT_W-1:0]   slot_a;
  logic [SLOT_W-1:0]   slot_b;
  logic                alloc_valid;
  logic [DRIVE_W-1:0]  alloc_drive;
  logic [SLOT_W-1:0]   alloc_slot;
  slot_record_t        alloc_record;

  always_comb begin
    slot_a = '0;
    slot_b = '0;
    dsa_slot = '0;
    dsa_ready = 1'b0;
    for (int drive = 0; drive < NUM_DRIVES; drive++) begin
      if (rda_drive_a == DRIVE_W'(drive)) begin
        slot_a = next_slot[drive];
      end
      if (rda_drive_b == DRIVE_W'(drive)) begin
        slot_b = next_slot[drive];
      end
      if (dsa_drive == DRIVE_W'(drive)) begin
        dsa_slot = next_slot[drive];
        dsa_ready = w_phase & ~rda_valid & slot_room[drive];
      end
    end
  end

  assign rda_slot = rda_second ? slot_b : slot_a;

  assign alloc_valid = rda_valid | (dsa_valid & dsa_ready);
  assign alloc_drive = rda_valid ? (rda_second ? rda_drive_b : rda_drive_a) : dsa_drive;
  assign alloc_slot = rda_valid ? rda_slot : dsa_slot;
  assign alloc_record = rda_valid ? rda_record : dsa_record;

  // allocation register
  // An allocation taken at a W edge is applied to the slot state at the next edge, together with
  // its record write. No slot is allocated at that edge, and room seen in between counts it.
  logic                pending;
  logic [DRIVE_W-1:0]  pending_drive;
  logic [SLOT_W-1:0]   pending_slot;
  slot_record_t        pending_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_drive <= alloc_drive;
    pending_slot <= alloc_slot;
    pending_record <= alloc_record;
  end

  // per-drive slot state
  for (genvar drive = 0; drive < NUM_DRIVES; drive++) begin : g_drive
    logic              allocate;
    logic              release_slot;
    logic [SLOTS-1:0]  released;
    logic [SLOTS-1:0]  allocated;
    logic [SLOTS-1:0]  next_map;

    assign allocate = pending & (pending_drive == DRIVE_W'(drive));
    assign release_slot = rel_valid & (rel_drive == DRIVE_W'(drive));
    assign released = release_slot ? (SLOTS'(1) << rel_slot) : '0;
    assign allocated = allocate ? (SLOTS'(1) << pending_slot) : '0;
    assign next_map = (free_map[drive] | released) & ~allocated;
    assign slot_room[drive] = ~depth[drive][5] & ~(allocate & (depth[drive] == 6'(SLOTS - 1))) & ~blocked[drive];
    assign drv_room[drive] = slot_room[drive] & cmd_room;
    assign drv_depth[drive] = depth[drive];
    assign drv_blocked[drive] = blocked[drive];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map[drive] <= '1;
        depth[drive] <= '0;
        next_slot[drive] <= '0;
        blocked[drive] <= 1'b0;
      end else begin
        free_map[drive] <= next_map;
        next_slot[drive] <= lowest_free(next_map);
        if (allocate && !release_slot) begin
          depth[drive] <= depth[drive] + 6'd1;
        end else if (release_slot && !allocate) begin
          depth[drive] <= depth[drive] - 6'd1;
        end
        if (blk_valid && blk_drive == DRIVE_W'(drive)) begin
          blocked[drive] <= 1'b1;
        end else if (ublk_valid && ublk_drive == DRIVE_W'(drive)) begin
          blocked[drive] <= 1'b0;
        end
      end
    end
  end

  // slot query for completions, with the pending allocation counted as taken
  always_comb begin
    qry_free = 1'b1;
    for (int drive = 0; drive < NUM_DRIVES; drive++) begin
      if (qry_drive == DRIVE_W'(drive)) begin
        qry_free = free_map[drive][qry_slot];
      end
    end
    if (pending & (pending_drive == qry_drive) & (pending_slot == qry_slot)) begin
      qry_free = 1'b0;
    end
  end

  // record read, after any record write
  logic [1:0]          read_macro;
  logic                read_access;
  logic [63:0]         read_data [MACROS];

  assign rec_ready = ~pending;
  assign read_access = rec_valid & ~pending;

  always_ff @(posedge clk) begin
    read_macro <= rec_drive[4:3];
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic enable;
    assign enable = pending ? (pending_drive[4:3] == 2'(macro)) : (read_access & (rec_drive[4:3] == 2'(macro)));

    sram_256x64 u_queue (
      .clock(clk),
      .enable(enable),
      .write(pending),
      .address(pending ? {pending_drive[2:0], pending_slot} : {rec_drive[2:0], rec_slot}),
      .write_data(pending_record),
      .read_data(read_data[macro])
    );
  end

  always_comb begin
    rec_data = read_data[0];
    for (int macro = 1; macro < MACROS; macro++) begin
      if (read_macro == 2'(macro)) begin
        rec_data = read_data[macro];
      end
    end
  end

endmodule
