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

  // The row q = 2s div n is built in two parts. Bits SPLIT and up come from a long division that
  // starts at the top of 2s. With n = m 2^e and m odd, the low bits are the exact quotient
  // q mod 2^SPLIT = ((2s >> e) - (r >> e)) m^-1 mod 2^SPLIT, where r = 2s mod n is the member
  // index that the residue sum finds for the drives.
  localparam int SPLIT = 27;
  localparam int TOP_FIRST = 33;
  localparam int TOP_SECOND = 30;
  localparam int PAIRS = STRIPE_W / 2;
  localparam int NODES = PAIRS / 6;
  localparam int MULTIPLES = 5;
  localparam int DIGITS = (SPLIT + 1) / 2;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int FIX_ROWS = 6;
  localparam int SEGMENT = 9;

  // tables indexed by the member count
  function automatic logic [(NUM_DRIVES+1)*PAIRS*15-1:0] residue_table();
    logic [(NUM_DRIVES+1)*PAIRS*15-1:0] table_bits;
    int low;
    int high;
    table_bits = '0;
    for (int count = 2; count <= NUM_DRIVES; count++) begin
      low = 2 % count;
      for (int pair = 0; pair < PAIRS; pair++) begin
        high = (2 * low) % count;
        table_bits[(count*PAIRS+pair)*15 +: 15] = {5'((low + high) % count), 5'(high), 5'(low)};
        low = (2 * high) % count;
      end
    end
    return table_bits;
  endfunction

  function automatic logic [(NUM_DRIVES+1)*(2*SPLIT+3)-1:0] divisor_table();
    logic [(NUM_DRIVES+1)*(2*SPLIT+3)-1:0] table_bits;
    logic [63:0] odd;
    logic [63:0] inverse;
    int shift;
    table_bits = '0;
    for (int count = 1; count <= NUM_DRIVES; count++) begin
      odd = 64'(count);
      shift = 0;
      while (odd[0] == 1'b0) begin
        odd = odd >> 1;
        shift = shift + 1;
      end
      inverse = odd;
      for (int step = 0; step < 6; step++) begin
        inverse = inverse * (64'd2 - odd * inverse);
      end
      table_bits[count*(2*SPLIT+3) +: 2*SPLIT+3] = {3'(shift), SPLIT'(-inverse), inverse[SPLIT-1:0]};
    end
    return table_bits;
  endfunction

  localparam logic [(NUM_DRIVES+1)*PAIRS*15-1:0] RESIDUES = residue_table();
  localparam logic [(NUM_DRIVES+1)*(2*SPLIT+3)-1:0] DIVISORS = divisor_table();

  // a sum of residues below 6n loses the largest multiple of n that fits
  function automatic logic [4:0] reduce(input logic [7:0] sum, input logic [MULTIPLES*8-1:0] multiples);
    logic [4:0] result;
    result = sum[4:0];
    for (int multiple = 0; multiple < MULTIPLES; multiple++) begin
      if (sum >= multiples[multiple*8 +: 8]) begin
        result = 5'(sum - multiples[multiple*8 +: 8]);
      end
    end
    return result;
  endfunction

  function automatic logic [5:0] divide_step(input logic [4:0] remainder, input logic dividend, input logic [4:0] modulus);
    if ({remainder, dividend} >= {1'b0, modulus}) begin
      return {1'b1, 5'({remainder, dividend} - {1'b0, modulus})};
    end
    return {1'b0, remainder[3:0], dividend};
  endfunction

  function automatic logic [2*SPLIT-1:0] compress(input logic [SPLIT-1:0] first, input logic [SPLIT-1:0] second, input logic [SPLIT-1:0] third);
    logic [SPLIT-1:0] sum;
    logic [SPLIT-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Synthesis maps one adder of this width to a single ripple chain, which is longer than a
  // cycle at SS. Each segment is therefore summed for both carry-ins and the carries only select.
  function automatic logic [SPLIT-1:0] select_add(input logic [SPLIT-1:0] first, input logic [SPLIT-1:0] second);
    logic [SPLIT-1:0] result;
    logic [SEGMENT:0] without_carry;
    logic [SEGMENT:0] with_carry;
    logic carry;
    result = '0;
    carry = 1'b0;
    for (int low = 0; low < SPLIT; low = low + SEGMENT) begin
      without_carry = {1'b0, first[low +: SEGMENT]} + {1'b0, second[low +: SEGMENT]};
      with_carry = {1'b0, first[low +: SEGMENT]} + {1'b0, second[low +: SEGMENT]} + {{SEGMENT{1'b0}}, 1'b1};
      result[low +: SEGMENT] = carry ? with_carry[SEGMENT-1:0] : without_carry[SEGMENT-1:0];
      carry = carry ? with_carry[SEGMENT] : without_carry[SEGMENT];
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

  // settings of the member count
  // The member count is static while commands flow, so everything that depends on it alone is
  // registered here and stays off the data path. The settings follow a new count one cycle later.
  logic [PAIRS*15-1:0] count_residues;
  logic [2*SPLIT+2:0]  count_divisor;
  logic [2*DIGITS:0]   count_inverse;

  always_comb begin
    count_residues = '0;
    count_divisor = '0;
    for (int count = 1; count <= NUM_DRIVES; count++) begin
      if (member_count == 5'(count)) begin
        count_residues = RESIDUES[count*PAIRS*15 +: PAIRS*15];
        count_divisor = DIVISORS[count*(2*SPLIT+3) +: 2*SPLIT+3];
      end
    end
  end

  assign count_inverse = (2*DIGITS+1)'({count_divisor[SPLIT-1:0], 1'b0});

  logic [4:0]          modulus;
  logic [4:0]          modulus_last;
  logic [MULTIPLES*8-1:0] multiples;
  logic [2:0]          even_shift;
  logic [SPLIT-1:0]    inverse_negated;
  logic [DIGITS-1:0]   digit_negative;
  logic [DIGITS-1:0]   digit_single;
  logic [DIGITS-1:0]   digit_double;
  logic [PAIRS*15-1:0] residues;

  always_ff @(posedge clk) begin
    modulus <= member_count;
    modulus_last <= member_count - 5'd1;
    for (int multiple = 0; multiple < MULTIPLES; multiple++) begin
      multiples[multiple*8 +: 8] <= 8'(multiple + 1) * {3'b000, member_count};
    end
    even_shift <= count_divisor[2*SPLIT+2:2*SPLIT];
    inverse_negated <= count_divisor[2*SPLIT-1:SPLIT];
    residues <= count_residues;
  end

  // radix-4 booth digits of the inverse
  always_ff @(posedge clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_negative[digit] <= count_inverse[2*digit+2] & ~(count_inverse[2*digit+1] & count_inverse[2*digit]);
      digit_single[digit] <= count_inverse[2*digit+1] ^ count_inverse[2*digit];
      digit_double[digit] <= (count_inverse[2*digit+2] & ~count_inverse[2*digit+1] & ~count_inverse[2*digit])
                             | (~count_inverse[2*digit+2] & count_inverse[2*digit+1] & count_inverse[2*digit]);
    end
  end

  // stage 1: residue sums, top of the long division, product rows
  logic [STRIPE_W:0]   dividend;
  logic [SPLIT-1:0]    odd_dividend;
  logic [4:0]          leaf [PAIRS];
  logic [7:0]          node_total;
  logic [4:0]          node_sum [NODES];
  logic [4:0]          top_remainder;
  logic [ROW_W-1:TOP_FIRST] top_quotient;
  logic [5:0]          top_step;
  logic [SPLIT-1:0]    selected;
  logic [SPLIT-1:0]    product_rows [PRODUCT_ROWS];
  int                  product_count;
  int                  product_next;

  assign dividend = {stripe, 1'b0};
  assign odd_dividend = SPLIT'(dividend >> even_shift);

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      case (stripe[2*pair +: 2])
        2'd1: leaf[pair] = residues[pair*15 +: 5];
        2'd2: leaf[pair] = residues[pair*15+5 +: 5];
        2'd3: leaf[pair] = residues[pair*15+10 +: 5];
        default: leaf[pair] = 5'd0;
      endcase
    end
    for (int node = 0; node < NODES; node++) begin
      node_total = '0;
      for (int input_index = 0; input_index < 6; input_index++) begin
        node_total = node_total + 8'(leaf[6*node+input_index]);
      end
      node_sum[node] = reduce(node_total, multiples);
    end
  end

  always_comb begin
    top_quotient = '0;
    top_remainder = {4'd0, dividend[STRIPE_W]};
    for (int bit_index = ROW_W - 1; bit_index >= TOP_FIRST; bit_index--) begin
      top_step = divide_step(top_remainder, dividend[bit_index], modulus);
      top_quotient[bit_index] = top_step[5];
      top_remainder = top_step[4:0];
    end
  end

  // a negative digit adds its +1 in the last row
  always_comb begin
    product_rows[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      selected = '0;
      if (digit_single[digit]) begin
        selected = odd_dividend;
      end
      if (digit_double[digit]) begin
        selected = odd_dividend << 1;
      end
      if (digit_negative[digit]) begin
        selected = ~selected;
      end
      product_rows[digit] = selected << (2 * digit);
      product_rows[DIGITS][2*digit] = digit_negative[digit];
    end

    product_count = PRODUCT_ROWS;
    while (product_count > 3) begin
      product_next = 0;
      for (int group = 0; group < product_count / 3; group++) begin
        {product_rows[product_next+1], product_rows[product_next]} = compress(product_rows[3*group], product_rows[3*group+1], product_rows[3*group+2]);
        product_next = product_next + 2;
      end
      for (int rest = 3 * (product_count / 3); rest < product_count; rest++) begin
        product_rows[product_next] = product_rows[rest];
        product_next = product_next + 1;
      end
      product_count = product_next;
    end
  end

  logic [4:0]          stage1_node [NODES];
  logic [4:0]          stage1_remainder;
  logic [ROW_W-1:TOP_FIRST] stage1_quotient;
  logic [TOP_FIRST-1:SPLIT] stage1_dividend;
  logic [SPLIT-1:0]    stage1_product [3];

  always_ff @(posedge clk) begin
    for (int node = 0; node < NODES; node++) begin
      stage1_node[node] <= node_sum[node];
    end
    stage1_remainder <= top_remainder;
    stage1_quotient <= top_quotient;
    stage1_dividend <= dividend[TOP_FIRST-1:SPLIT];
    stage1_product[0] <= product_rows[0];
    stage1_product[1] <= product_rows[1];
    stage1_product[2] <= product_rows[2];
  end

  // stage 2: member index and drives, middle of the long division, product sum
  logic [4:0]          remainder;
  logic                wrap;
  logic [NUM_DRIVES*DRIVE_W-1:0] next_members;
  logic [4:0]          middle_remainder;
  logic [TOP_FIRST-1:TOP_SECOND] middle_quotient;
  logic [5:0]          middle_step;
  logic [2*SPLIT-1:0]  product_pair;

  assign remainder = reduce(8'(stage1_node[0]) + 8'(stage1_node[1]) + 8'(stage1_node[2]), multiples);
  assign wrap = (remainder == modulus_last);
  assign next_members = member_table >> DRIVE_W;
  assign product_pair = compress(stage1_product[0], stage1_product[1], stage1_product[2]);

  always_comb begin
    middle_quotient = '0;
    middle_remainder = stage1_remainder;
    for (int bit_index = TOP_FIRST - 1; bit_index >= TOP_SECOND; bit_index--) begin
      middle_step = divide_step(middle_remainder, stage1_dividend[bit_index], modulus);
      middle_quotient[bit_index] = middle_step[5];
      middle_remainder = middle_step[4:0];
    end
  end

  logic [4:0]          stage2_remainder;
  logic [ROW_W-1:TOP_SECOND] stage2_quotient;
  logic [TOP_SECOND-1:SPLIT] stage2_dividend;
  logic [SPLIT-1:0]    stage2_product;
  logic [4:0]          stage2_odd_remainder;
  logic                stage2_wrap;

  always_ff @(posedge clk) begin
    primary_drive <= member_drive(remainder, member_table);
    secondary_drive <= wrap ? member_table[DRIVE_W-1:0] : member_drive(remainder, next_members);
    stage2_remainder <= middle_remainder;
    stage2_quotient <= {stage1_quotient, middle_quotient};
    stage2_dividend <= stage1_dividend[TOP_SECOND-1:SPLIT];
    stage2_product <= select_add(product_pair[SPLIT-1:0], product_pair[2*SPLIT-1:SPLIT]);
    stage2_odd_remainder <= remainder >> even_shift;
    stage2_wrap <= wrap;
  end

  // stage 3: end of the long division, remainder term of the product, rows
  logic [4:0]          bottom_remainder;
  logic [TOP_SECOND-1:SPLIT] bottom_quotient;
  logic [5:0]          bottom_step;
  logic [SPLIT-1:0]    fix_rows [FIX_ROWS];
  logic [SPLIT-1:0]    low_row;
  int                  fix_count;
  int                  fix_next;

  always_comb begin
    bottom_quotient = '0;
    bottom_remainder = stage2_remainder;
    for (int bit_index = TOP_SECOND - 1; bit_index >= SPLIT; bit_index--) begin
      bottom_step = divide_step(bottom_remainder, stage2_dividend[bit_index], modulus);
      bottom_quotient[bit_index] = bottom_step[5];
      bottom_remainder = bottom_step[4:0];
    end
  end

  always_comb begin
    fix_rows[0] = stage2_product;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      fix_rows[1+bit_index] = stage2_odd_remainder[bit_index] ? (inverse_negated << bit_index) : '0;
    end

    fix_count = FIX_ROWS;
    while (fix_count > 2) begin
      fix_next = 0;
      for (int group = 0; group < fix_count / 3; group++) begin
        {fix_rows[fix_next+1], fix_rows[fix_next]} = compress(fix_rows[3*group], fix_rows[3*group+1], fix_rows[3*group+2]);
        fix_next = fix_next + 2;
      end
      for (int rest = 3 * (fix_count / 3); rest < fix_count; rest++) begin
        fix_rows[fix_next] = fix_rows[rest];
        fix_next = fix_next + 1;
      end
      fix_count = fix_next;
    end
  end

  assign low_row = select_add(fix_rows[0], fix_rows[1]);

  // When the primary member is the last one, 2s + 1 is a multiple of n and the primary row is
  // even, so the secondary row differs only in bit 0.
  always_ff @(posedge clk) begin
    primary_row <= {stage2_quotient, bottom_quotient, low_row};
    secondary_row <= {stage2_quotient, bottom_quotient, low_row[SPLIT-1:1], low_row[0] | stage2_wrap};
  end

endmodule
