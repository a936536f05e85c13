`timescale 1ns/1ps

module fabric_checker (
  input  logic fab_clk,
  input  logic fab_rst_n,
  output logic [575:0] fab_in,
  input  logic [575:0] fab_out
);

  localparam int DEPTH = 8;

  logic [575:0] history [DEPTH];
  int unsigned count = 1;
  int edges_in_reset = 0;
  int edges_since_reset = 0;
  int latency_min = 99;
  int latency_max = -1;
  int checked = 0;
  logic [575:0] sent;

  function automatic logic [575:0] pattern(input int unsigned value);
    logic [575:0] bus;
    logic [31:0] h;
    for (int i = 0; i < 18; i++) begin
      h = value * 32'h9e3779b1 + i * 32'h7f4a7c15;
      h = h ^ (h >> 15);
      h = h * 32'h2c1b3c6d;
      h = h ^ (h >> 12);
      bus[32*i +: 32] = h;
    end
    return bus;
  endfunction

  function automatic int match_depth(input logic [575:0] value);
    for (int k = 1; k < DEPTH; k++)
      if (value == history[k])
        return k;
    return -1;
  endfunction

  always @(posedge fab_clk) begin
    int depth;
    for (int k = DEPTH - 1; k > 0; k--)
      history[k] = history[k - 1];
    history[0] = sent;
    if (!fab_rst_n) begin
      edges_in_reset++;
      edges_since_reset = 0;
    end else begin
      edges_in_reset = 0;
      edges_since_reset++;
    end

    // history[k] was sampled k edges before this one; fab_out is taken before the edge
    if (melkweg_wc_tb.armed) begin
      if (edges_in_reset > 3 && fab_out != '0)
        melkweg_wc_tb.fail("fabric: fab_out not cleared in fabric reset");
      if (fab_rst_n && edges_since_reset >= 8) begin
        depth = match_depth(fab_out);
        if (depth != 2) begin
          melkweg_wc_tb.fail($sformatf("fabric: fab_out is %0d fab_clk edges behind fab_in, expected 2", depth));
        end else
          checked++;
        if (depth >= 0) begin
          if (depth < latency_min)
            latency_min = depth;
          if (depth > latency_max)
            latency_max = depth;
        end
      end else if (fab_rst_n && edges_since_reset > 0 && fab_out != '0 && match_depth(fab_out) != 2)
        melkweg_wc_tb.fail("fabric: fab_out after fabric reset is neither cleared nor the input of two edges before");
    end
  end

  always @(negedge fab_clk) begin
    count++;
    sent = pattern(count);
    fab_in <= sent;
  end

  initial begin
    sent = pattern(0);
    fab_in = sent;
    for (int k = 0; k < DEPTH; k++)
      history[k] = '1;
  end

endmodule
