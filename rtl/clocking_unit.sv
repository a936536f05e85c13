module clocking_unit (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic lite_phase,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic lite_rst_n,
  input  logic fab_rst_n,
  output logic lite_clk,
  output logic lite_enable_q,
  output logic core_rst_async_n,
  output logic core_rst_n_q,
  output logic lite_rst_async_n,
  output logic lite_rst_n_q,
  output logic fab_rst_n_q
);

  logic lite_enable;
  logic unused_fab_rst_async_n;

  // lite clock divider
  // the divider flop has no reset. One core cycle with lite_phase low clears it, and
  // the gate never opens on two edges in a row, so lite_clk realigns to lite_phase.
  assign lite_enable = lite_phase & ~lite_enable_q;

  always_ff @(posedge core_clk) begin
    lite_enable_q <= lite_enable;
  end

  clock_gate u_lite_gate (
    .clk(core_clk),
    .enable(lite_enable),
    .test_enable(scan_en),
    .gated_clk(lite_clk)
  );

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_async_n(core_rst_async_n),
    .rst_n_q(core_rst_n_q)
  );

  reset_sync u_lite_reset_sync (
    .clk(lite_clk),
    .rst_in_n(lite_rst_n),
    .rst_async_n(lite_rst_async_n),
    .rst_n_q(lite_rst_n_q)
  );

  // the fabric bus has no handshake to gate
  reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .rst_in_n(fab_rst_n),
    .rst_async_n(unused_fab_rst_async_n),
    .rst_n_q(fab_rst_n_q)
  );

endmodule
