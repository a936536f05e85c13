module fabric_pipe
  import melkweg_wc_pkg::*;
(
  input  logic                fab_clk,
  input  logic                rst_n_q,
  input  logic [FABRIC_W-1:0] fab_in,
  output logic [FABRIC_W-1:0] fab_out
);

  logic [FABRIC_W-1:0] stage_west;
  logic [FABRIC_W-1:0] stage_east;

  always_ff @(posedge fab_clk) begin
    if (!rst_n_q) begin
      stage_west <= '0;
      stage_east <= '0;
    end else begin
      stage_west <= fab_in;
      stage_east <= stage_west;
    end
  end

  assign fab_out = stage_east;

endmodule
