module read_balancer
  import melkweg_wc_pkg::*;
#(
  parameter int NUM_DRIVES = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [DRIVE_W-1:0]             map_primary_drive,
  input  logic [DRIVE_W-1:0]             map_secondary_drive,

  input  logic                           rdq_valid,
  input  logic                           rdq_room_a,
  input  logic                           rdq_room_b,
  input  logic [ROW_W-1:0]               rdq_line_a,
  input  logic [ROW_W-1:0]               rdq_line_b,
  input  logic [SECTORS-1:0]             rdq_mask,
  input  logic [3:0]                     rdq_sector,
  input  logic [15:0]                    rdq_tag,
  output logic [DRIVE_W-1:0]             rdq_drive,
  output logic [SLOT_W-1:0]              rdq_slot,

  input  logic [NUM_DRIVES-1:0][5:0]     drv_depth,

  output logic                           rda_valid,
  output logic [DRIVE_W-1:0]             rda_drive_a,
  output logic [DRIVE_W-1:0]             rda_drive_b,
  output logic                           rda_second,
  output slot_record_t                   rda_record,
  input  logic [SLOT_W-1:0]              rda_slot,

  output logic                           rdc_valid,
  output logic [DRIVE_W-1:0]             rdc_drive,
  output logic [SLOT_W-1:0]              rdc_slot,
  output logic [ROW_W-1:0]               rdc_line,
  output logic [SECTORS-1:0]             rdc_mask,

  input  logic                           dsa_valid,
  input  logic                           dsa_ready,
  input  logic [DRIVE_W-1:0]             dsa_drive,
  input  logic [LBA_W-1:0]               dsa_lba
);

  logic [LBA_W-1:0]    last_lba [NUM_DRIVES];
  logic                update;
  logic [DRIVE_W-1:0]  update_drive;
  logic [LBA_W-1:0]    update_lba;

  // D cycle: last positions of the pair
  // They are final here, because positions are taken only at W edges and the previous slot's W
  // edge has passed. That slot's own position is still in the update register, so it is taken
  // from there. The rows arrive only in the W cycle, so the distance rule is reduced to comparing
  // twice the command's position with the sum of the two last positions: copy B is nearer exactly
  // when that doubled position lies beyond the sum on B's side.
  logic [LBA_W-1:0]    last_a;
  logic [LBA_W-1:0]    last_b;

  always_comb begin
    last_a = '0;
    last_b = '0;
    for (int drive = 0; drive < NUM_DRIVES; drive++) begin
      if (map_primary_drive == DRIVE_W'(drive)) begin
        last_a = last_lba[drive];
      end
      if (map_secondary_drive == DRIVE_W'(drive)) begin
        last_b = last_lba[drive];
      end
    end
    if (update & (update_drive == map_primary_drive)) begin
      last_a = update_lba;
    end
    if (update & (update_drive == map_secondary_drive)) begin
      last_b = update_lba;
    end
  end

  // registered at every edge, so the W cycle holds the values of its own D cycle
  logic [DRIVE_W-1:0]  primary_q;
  logic [DRIVE_W-1:0]  secondary_q;
  logic [LBA_W-1:0]    last_a_q;
  logic [LBA_W-1:0]    last_b_q;

  always_ff @(posedge clk) begin
    primary_q <= map_primary_drive;
    secondary_q <= map_secondary_drive;
    last_a_q <= last_a;
    last_b_q <= last_b;
  end

  // W cycle: copy choice
  // The wrap flags order the positions for a secondary row one above the primary row, where the
  // secondary position counts 16 sectors less against the primary's row.
  // The doubled position is compared with the sum of the last positions in one carry chain: a
  // carry-save stage forms position - first - second - 1, whose sign gives "above", and whose two
  // vectors are bitwise complements exactly when the position equals the sum.
  // With the wrap, twice the primary position plus 16 is formed without an adder. The primary row
  // is then even, so the carry out of the sector field only sets row bit 0, and the bits above
  // it are the same in both rows.
  function automatic logic [1:0] order(input logic [LBA_W+1:0] position, input logic [LBA_W-1:0] first, input logic [LBA_W-1:0] second);
    logic [LBA_W+2:0] minuend;
    logic [LBA_W+2:0] left;
    logic [LBA_W+2:0] right;
    logic [LBA_W+2:0] save_sum;
    logic [LBA_W+2:0] save_carry;
    logic [LBA_W+2:0] remainder;
    logic             equal;
    minuend = {1'b0, position};
    left = ~{3'b000, first};
    right = ~{3'b000, second};
    save_sum = minuend ^ left ^ right;
    save_carry = {(minuend[LBA_W+1:0] & left[LBA_W+1:0]) | (minuend[LBA_W+1:0] & right[LBA_W+1:0]) | (left[LBA_W+1:0] & right[LBA_W+1:0]), 1'b1};
    remainder = save_sum + save_carry;
    equal = &(save_sum ^ save_carry);
    return {~remainder[LBA_W+2], remainder[LBA_W+2] & ~equal};
  endfunction

  logic [5:0]          depth_a;
  logic [5:0]          depth_b;
  logic [LBA_W+1:0]    twice;
  logic [LBA_W+1:0]    twice_wrap;
  logic                wrap;
  logic                a_first;
  logic                b_first;
  logic                a_first_wrap;
  logic                b_first_wrap;
  logic                above;
  logic                below;
  logic                above_wrap;
  logic                below_wrap;
  logic                nearer_b;
  logic                choose_b;

  always_comb begin
    depth_a = '0;
    depth_b = '0;
    for (int drive = 0; drive < NUM_DRIVES; drive++) begin
      if (primary_q == DRIVE_W'(drive)) begin
        depth_a = drv_depth[drive];
      end
      if (secondary_q == DRIVE_W'(drive)) begin
        depth_b = drv_depth[drive];
      end
    end
  end

  assign twice = {1'b0, rdq_line_a, rdq_sector, 1'b0};
  assign twice_wrap = {1'b0, rdq_line_b[ROW_W-1:1], rdq_sector[3], ~rdq_sector[3], rdq_sector[2:0], 1'b0};
  assign wrap = rdq_line_a[0] ^ rdq_line_b[0];
  assign {a_first, b_first} = order({2'b00, last_b_q}, last_a_q, '0);
  assign {a_first_wrap, b_first_wrap} = order({2'b00, last_b_q}, last_a_q, LBA_W'(SECTORS));
  assign {above, below} = order(twice, last_a_q, last_b_q);
  assign {above_wrap, below_wrap} = order(twice_wrap, last_a_q, last_b_q);
  assign nearer_b = wrap ? ((a_first_wrap & above_wrap) | (b_first_wrap & below_wrap)) : ((a_first & above) | (b_first & below));
  assign choose_b = rdq_room_b & (~rdq_room_a | (depth_b < depth_a) | ((depth_b == depth_a) & nearer_b));

  assign rdq_drive = choose_b ? secondary_q : primary_q;
  assign rdq_slot = rda_slot;

  // slot allocation and drive command
  assign rda_valid = rdq_valid;
  assign rda_drive_a = primary_q;
  assign rda_drive_b = secondary_q;
  assign rda_second = choose_b;

  always_comb begin
    rda_record = '0;
    rda_record.host_tag = rdq_tag;
  end

  assign rdc_valid = rdq_valid;
  assign rdc_drive = rdq_drive;
  assign rdc_slot = rda_slot;
  assign rdc_line = {rdq_line_a[ROW_W-1:1], choose_b ? rdq_line_b[0] : rdq_line_a[0]};
  assign rdc_mask = rdq_mask;

  // last position per drive
  // The position taken at a W edge is written to its drive at the next edge, so the copy choice
  // reaches only the update register. The two rows differ at most in bit 0, so the choice
  // selects that bit alone, here and in the command's line.
  logic [LBA_W-1:0]    position;

  assign position = {rdq_line_a[ROW_W-1:1], choose_b ? rdq_line_b[0] : rdq_line_a[0], rdq_sector};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= rdq_valid | (dsa_valid & dsa_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rdq_valid) begin
      update_drive <= rdq_drive;
      update_lba <= position;
    end else begin
      update_drive <= dsa_drive;
      update_lba <= dsa_lba;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int drive = 0; drive < NUM_DRIVES; drive++) begin
        last_lba[drive] <= '0;
      end
    end else if (update) begin
      for (int drive = 0; drive < NUM_DRIVES; drive++) begin
        if (update_drive == DRIVE_W'(drive)) begin
          last_lba[drive] <= update_lba;
        end
      end
    end
  end

endmodule
