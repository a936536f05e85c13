module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_async_n,
  output logic rst_n_q
);

  logic sync_meta;
  logic sync_out;

  // synchronizer pair, asserted asynchronously
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  assign rst_async_n = sync_out;

  // domain reset, asserted and released on a clock edge
  always_ff @(posedge clk) begin
    rst_n_q <= sync_out;
  end

endmodule
