module stripe_mapper
  import melkweg_wc_pkg::*;
#(
  parameter int NUM_DRIVES = 16
) (
  input  logic                           clk,
  input  logic [STRIPE_W-1:0]            stripe,
  input  logic [4:0]                     member_count,
  input  logic [NUM_DRIVES*DRIVE_W-1:0]  member_table,

  output logic [DRIVE_W-1:0]             primary_drive,
  output logic [DRIVE_W-1:0]             secondary_drive,
  output logic [ROW_W-1:0]               primary_row,
  output logic [ROW_W-1:0]               secondary_row
);

  localparam int LEAVES = STRIPE_W;
  localparam int HALF_W = ROW_W / 2;

  // constant tables indexed by the member count
  function automatic logic [LEAVES*32*5-1:0] residue_table();
    logic [LEAVES*32*5-1:0] table_bits;
    int power;
    table_bits = '0;
    for (int count = 2; count < 32; count++) begin
      power = 2 % count;
      for (int bit_index = 0; bit_index < LEAVES; bit_index++) begin
        table_bits[(bit_index*32+count)*5 +: 5] = 5'(power);
        power = (2 * power) % count;
      end
    end
    return table_bits;
  endfunction

  function automatic logic [32*3-1:0] shift_table();
    logic [32*3-1:0] table_bits;
    int odd;
    int shift;
    table_bits = '0;
    for (int count = 1; count < 32; count++) begin
      odd = count;
      shift = 0;
      while (odd % 2 == 0) begin
        odd = odd / 2;
        shift = shift + 1;
      end
      table_bits[count*3 +: 3] = 3'(shift);
    end
    return table_bits;
  endfunction

  function automatic logic [32*ROW_W-1:0] inverse_table();
    logic [32*ROW_W-1:0] table_bits;
    logic [63:0] odd;
    logic [63:0] inverse;
    table_bits = '0;
    for (int count = 1; count < 32; count++) begin
      odd = 64'(count);
      while (odd[0] == 1'b0) begin
        odd = odd >> 1;
      end
      inverse = odd;
      for (int step = 0; step < 5; step++) begin
        inverse = inverse * (64'd2 - odd * inverse);
      end
      table_bits[count*ROW_W +: ROW_W] = inverse[ROW_W-1:0];
    end
    return table_bits;
  endfunction

  localparam logic [LEAVES*32*5-1:0] RESIDUE = residue_table();
  localparam logic [32*3-1:0] SHIFT = shift_table();
  localparam logic [32*ROW_W-1:0] INVERSE = inverse_table();

  // a sum of residues below multiples x modulus is reduced by the largest multiple that fits
  function automatic logic [4:0] reduce(input logic [6:0] sum, input logic [4:0] modulus, input int multiples);
    logic [4:0] result;
    logic [7:0] remainder;
    result = sum[4:0];
    for (int multiple = 1; multiple < multiples; multiple++) begin
      remainder = {1'b0, sum} - 8'(multiple) * {3'b000, modulus};
      if (remainder[7:5] == 3'b000) begin
        result = remainder[4:0];
      end
    end
    return result;
  endfunction

  function automatic logic [DRIVE_W-1:0] member_drive(input logic [4:0] index, input logic [NUM_DRIVES*DRIVE_W-1:0] members);
    logic [DRIVE_W-1:0] drive;
    drive = '0;
    for (int member = 0; member < NUM_DRIVES; member++) begin
      if (index == 5'(member)) begin
        drive = members[member*DRIVE_W +: DRIVE_W];
      end
    end
    return drive;
  endfunction

  logic [2:0]          shift;
  logic [ROW_W-1:0]    inverse;
  logic [ROW_W-1:0]    scaled;
  logic [4:0]          leaf [LEAVES];
  logic [4:0]          level1 [LEAVES/3];
  logic [4:0]          level2 [LEAVES/9];

  assign shift = SHIFT[member_count*3 +: 3];
  assign inverse = INVERSE[member_count*ROW_W +: ROW_W];

  // stage 1: residues of 2^i, two levels of three-input modular sums
  // the stripe is doubled (copy A at 2s, copy B at 2s+1), so bit i of the stripe weighs 2^(i+1)
  always_comb begin
    for (int bit_index = 0; bit_index < LEAVES; bit_index++) begin
      leaf[bit_index] = stripe[bit_index] ? RESIDUE[(bit_index*32+int'(member_count))*5 +: 5] : 5'd0;
    end
    for (int index = 0; index < LEAVES/3; index++) begin
      level1[index] = reduce(7'(leaf[3*index]) + 7'(leaf[3*index+1]) + 7'(leaf[3*index+2]), member_count, 3);
    end
    for (int index = 0; index < LEAVES/9; index++) begin
      level2[index] = reduce(7'(level1[3*index]) + 7'(level1[3*index+1]) + 7'(level1[3*index+2]), member_count, 3);
    end
  end

  // exact division by 2^e * odd: (x >> e) times the inverse of odd, modulo 2^36
  assign scaled = ROW_W'({stripe, 1'b0} >> shift);

  logic [4:0]          stage1_residue [LEAVES/9];
  logic [ROW_W-1:0]    stage1_low;
  logic [HALF_W-1:0]   stage1_high;

  always_ff @(posedge clk) begin
    for (int index = 0; index < LEAVES/9; index++) begin
      stage1_residue[index] <= level2[index];
    end
    stage1_low <= scaled * {{HALF_W{1'b0}}, inverse[HALF_W-1:0]};
    stage1_high <= scaled[HALF_W-1:0] * inverse[ROW_W-1:HALF_W];
  end

  // stage 2: member indices and drives
  logic [6:0]          total;
  logic [4:0]          primary_index;
  logic [4:0]          secondary_index;

  // the secondary index is reduced from total + 1 in parallel, so it does not wait for the primary
  assign total = 7'(stage1_residue[0]) + 7'(stage1_residue[1]) + 7'(stage1_residue[2]) + 7'(stage1_residue[3]);
  assign primary_index = reduce(total, member_count, 4);
  assign secondary_index = reduce(total + 7'd1, member_count, 4);

  logic [ROW_W-1:0]    stage2_product;
  logic [4:0]          stage2_correction;
  logic                stage2_wrap;

  always_ff @(posedge clk) begin
    primary_drive <= member_drive(primary_index, member_table);
    secondary_drive <= member_drive(secondary_index, member_table);
    stage2_product <= stage1_low + {stage1_high, {HALF_W{1'b0}}};
    stage2_correction <= primary_index >> shift;
    stage2_wrap <= (secondary_index == 5'd0);
  end

  // stage 3: rows of both copies
  logic [ROW_W-1:0]    offset;
  logic [ROW_W-1:0]    row;

  assign offset = {{(ROW_W-5){1'b0}}, stage2_correction} * inverse;
  assign row = stage2_product - offset;

  always_ff @(posedge clk) begin
    primary_row <= row;
    secondary_row <= row + {{(ROW_W-1){1'b0}}, stage2_wrap};
  end

endmodule
