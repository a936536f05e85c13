// reset_sync with its asynchronous clear lost: the flops load only while the reset input is high,
// so they keep their unknown power-up value for as long as the reset is asserted
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_async_n,
  output logic rst_n_q
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk) begin
    if (rst_in_n) begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  assign rst_async_n = sync_out;

  always_ff @(posedge clk) begin
    rst_n_q <= sync_out;
  end

endmodule
