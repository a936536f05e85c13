module cmd_ingress
  import melkweg_wc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_async_n,
  input  logic                open,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [DESC_W-1:0]   cmd_desc,

  output logic                ing_valid,
  input  logic                ing_ready,
  output logic [2:0]          ing_opcode,
  output logic                ing_flush_all,
  output logic [15:0]         ing_tag,
  output logic [STRIPE_W-1:0] ing_stripe,
  output logic [SECTORS-1:0]  ing_mask,
  output logic                ing_bad_opcode,
  output logic                ing_bad_range
);

  logic                skid_valid;
  logic [64:0]         skid_desc;
  logic                head_valid;
  logic [64:0]         head_desc;
  logic                accept;
  logic                head_free;
  logic [4:0]          count;
  logic [3:0]          first;
  logic [5:0]          limit;

  // port handshake
  assign cmd_ready = open & ~skid_valid & rst_async_n;
  assign accept = cmd_valid & cmd_ready;
  assign head_free = ~head_valid | ing_ready;

  // ingress register and skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= ~head_free & (skid_valid | accept);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free & skid_valid) begin
      head_desc <= skid_desc;
    end else if (head_free) begin
      head_desc <= cmd_desc[64:0];
    end
    if (~skid_valid) begin
      skid_desc <= cmd_desc[64:0];
    end
  end

  // descriptor fields
  assign ing_valid = head_valid;
  assign ing_opcode = head_desc[2:0];
  assign ing_flush_all = head_desc[3];
  assign ing_tag = head_desc[19:4];
  assign ing_stripe = head_desc[59:24];
  assign count = head_desc[64:60];
  assign first = head_desc[23:20];
  assign limit = {2'b00, first} + {1'b0, count};

  assign ing_bad_opcode = (ing_opcode == 3'd0) | (ing_opcode == 3'd7);
  assign ing_bad_range = (count == 5'd0) | (limit > 6'd16);

  always_comb begin
    for (int sector = 0; sector < SECTORS; sector++) begin
      ing_mask[sector] = (sector[3:0] >= first) & ({2'b00, sector[3:0]} < limit);
    end
  end

endmodule
