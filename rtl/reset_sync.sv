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

  // domain reset, asserted and released on a clock edge
  always_ff @(posedge clk) begin
    rst_n_q <= sync_out;
  end

  // port gate, released together with rst_n_q. Released with sync_out, a port
  // would take a transfer at the edge that still resets the logic behind it.
  assign rst_async_n = sync_out & rst_n_q;

endmodule
