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
  output logic core_rst_lite_async_n,
  output logic lite_rst_async_n,
  output logic lite_rst_n_q,
  output logic fab_rst_n_q
);

  logic lite_enable;
  logic lite_phase_q;
  logic unused_fab_rst_async_n;

  // lite clock divider
  // lite_phase is registered, because the gate sits near the root of the clock tree and its
  // enable check would get too little of the cycle. As lite_phase alternates, a low registered
  // value stands for a high lite_phase now. The gate never opens on two edges in a row.
  always_ff @(posedge core_clk) begin
    lite_phase_q <= lite_phase;
  end

  assign lite_enable = ~lite_phase_q & ~lite_enable_q;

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

  // The core reset is brought onto lite_clk for the AXI4-Lite readies. Gated straight from
  // the core synchronizer they would be timed from the core tree's late arrival to the
  // early lite_clk reference of their output budget.
  logic unused_core_lite_rst_n_q;

  reset_sync u_core_lite_reset_sync (
    .clk(lite_clk),
    .rst_in_n(core_rst_async_n),
    .rst_async_n(core_rst_lite_async_n),
    .rst_n_q(unused_core_lite_rst_n_q)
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
