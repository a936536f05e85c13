module read_balancer
  import melkweg_wc_pkg::*;
#(
  parameter int NUM_DRIVES = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           rdq_valid,
  input  logic [DRIVE_W-1:0]             rdq_primary,
  input  logic [DRIVE_W-1:0]             rdq_secondary,
  input  logic                           rdq_room_a,
  input  logic                           rdq_room_b,
  input  logic [ROW_W-1:0]               rdq_line_a,
  input  logic [ROW_W-1:0]               rdq_line_b,
  input  logic [SECTORS-1:0]             rdq_mask,
  input  logic [15:0]                    rdq_tag,
  output logic [DRIVE_W-1:0]             rdq_drive,
  output logic [SLOT_W-1:0]              rdq_slot,

  input  logic [NUM_DRIVES-1:0][5:0]     drv_depth,

  output logic                           rda_valid,
  output logic [DRIVE_W-1:0]             rda_drive,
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
  logic [LBA_W-1:0]    last_a;
  logic [LBA_W-1:0]    last_b;
  logic [5:0]          depth_a;
  logic [5:0]          depth_b;
  logic [LBA_W-1:0]    lba_a;
  logic [LBA_W-1:0]    lba_b;
  logic [LBA_W-1:0]    distance_a;
  logic [LBA_W-1:0]    distance_b;
  logic                choose_b;
  logic [LBA_W-1:0]    chosen_lba;
  logic [3:0]          first_sector;

  function automatic logic [LBA_W-1:0] distance(input logic [LBA_W-1:0] left, input logic [LBA_W-1:0] right);
    return (left >= right) ? (left - right) : (right - left);
  endfunction

  always_comb begin
    last_a = '0;
    last_b = '0;
    depth_a = '0;
    depth_b = '0;
    for (int drive = 0; drive < NUM_DRIVES; drive++) begin
      if (rdq_primary == DRIVE_W'(drive)) begin
        last_a = last_lba[drive];
        depth_a = drv_depth[drive];
      end
      if (rdq_secondary == DRIVE_W'(drive)) begin
        last_b = last_lba[drive];
        depth_b = drv_depth[drive];
      end
    end
  end

  always_comb begin
    first_sector = '0;
    for (int sector = SECTORS - 1; sector >= 0; sector--) begin
      if (rdq_mask[sector]) begin
        first_sector = 4'(sector);
      end
    end
  end

  // copy choice
  assign lba_a = {rdq_line_a, first_sector};
  assign lba_b = {rdq_line_b, first_sector};
  assign distance_a = distance(lba_a, last_a);
  assign distance_b = distance(lba_b, last_b);
  assign choose_b = rdq_room_b & (~rdq_room_a | (depth_b < depth_a) | ((depth_b == depth_a) & (distance_b < distance_a)));

  assign rdq_drive = choose_b ? rdq_secondary : rdq_primary;
  assign rdq_slot = rda_slot;
  assign chosen_lba = choose_b ? lba_b : lba_a;

  // slot allocation and drive command
  assign rda_valid = rdq_valid;
  assign rda_drive = rdq_drive;

  always_comb begin
    rda_record = '0;
    rda_record.host_tag = rdq_tag;
  end

  assign rdc_valid = rdq_valid;
  assign rdc_drive = rdq_drive;
  assign rdc_slot = rda_slot;
  assign rdc_line = choose_b ? rdq_line_b : rdq_line_a;
  assign rdc_mask = rdq_mask;

  // last LBA per drive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int drive = 0; drive < NUM_DRIVES; drive++) begin
        last_lba[drive] <= '0;
      end
    end else if (rdq_valid) begin
      for (int drive = 0; drive < NUM_DRIVES; drive++) begin
        if (rdq_drive == DRIVE_W'(drive)) begin
          last_lba[drive] <= chosen_lba;
        end
      end
    end else if (dsa_valid && dsa_ready) begin
      for (int drive = 0; drive < NUM_DRIVES; drive++) begin
        if (dsa_drive == DRIVE_W'(drive)) begin
          last_lba[drive] <= dsa_lba;
        end
      end
    end
  end

endmodule
