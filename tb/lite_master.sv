`timescale 1ns/1ps

module lite_master (
  input  logic core_clk,
  input  logic lite_phase,
  input  logic core_rst_n,
  input  logic lite_rst_n,
  output logic lite_awvalid,
  input  logic lite_awready,
  output logic [11:0] lite_awaddr,
  output logic lite_wvalid,
  input  logic lite_wready,
  output logic [31:0] lite_wdata,
  output logic [3:0] lite_wstrb,
  input  logic lite_bvalid,
  output logic lite_bready,
  input  logic [1:0] lite_bresp,
  output logic lite_arvalid,
  input  logic lite_arready,
  output logic [11:0] lite_araddr,
  input  logic lite_rvalid,
  output logic lite_rready,
  input  logic [31:0] lite_rdata,
  input  logic [1:0] lite_rresp
);

  localparam int TIMEOUT = 400;

  int ready_pct = 100;
  longint edges = 0;
  int writes_open = 0;
  int reads_open = 0;
  int lite_reset_edges = 0;
  int core_reset_edges = 0;
  logic held_bvalid = 0;
  logic held_rvalid = 0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic b_taken;
  logic r_taken;
  logic [1:0] b_resp;
  logic [1:0] r_resp;
  logic [31:0] r_data;

  event lite_edge;

  // lite outputs change only at lite edges: the values seen at a lite edge are
  // those seen at the core edge before it
  logic [41:0] outputs_before;
  int settled = 0;

  always @(posedge core_clk) begin
    if (lite_phase && settled > 4 && melkweg_wc_tb.armed && {lite_awready, lite_wready, lite_arready, lite_bvalid, lite_rvalid, lite_bresp, lite_rresp, lite_rdata} !== outputs_before)
      melkweg_wc_tb.fail("lite: an output changed between lite edges");
    outputs_before = {lite_awready, lite_wready, lite_arready, lite_bvalid, lite_rvalid, lite_bresp, lite_rresp, lite_rdata};
    settled = (core_rst_n && lite_rst_n) ? settled + 1 : 0;
  end

  // a lite edge is a core edge that ends a cycle with lite_phase high
  always @(posedge core_clk) begin
    if (lite_phase) begin
      edges++;
      aw_taken = lite_awvalid && lite_awready;
      w_taken = lite_wvalid && lite_wready;
      ar_taken = lite_arvalid && lite_arready;
      b_taken = lite_bvalid && lite_bready;
      r_taken = lite_rvalid && lite_rready;
      b_resp = lite_bresp;
      r_resp = lite_rresp;
      r_data = lite_rdata;
      lite_check();
      ->lite_edge;
    end
  end

  task automatic lite_check();
    if (!lite_rst_n) begin
      lite_reset_edges++;
      writes_open = 0;
      reads_open = 0;
      held_bvalid = 0;
      held_rvalid = 0;
    end else
      lite_reset_edges = 0;
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (!melkweg_wc_tb.armed)
      return;

    // no transfer accepted in reset
    if ((lite_reset_edges > 0 || core_reset_edges > 0) && (lite_awready || lite_wready || lite_arready))
      melkweg_wc_tb.fail("lite: a ready is high in reset");
    if (lite_reset_edges > 3 && (lite_bvalid || lite_rvalid))
      melkweg_wc_tb.fail("lite: a response is valid in lite reset");
    if (lite_reset_edges > 0)
      return;

    // responses held until taken
    if (held_bvalid && (!lite_bvalid || lite_bresp != held_bresp))
      melkweg_wc_tb.fail("lite: B changed before bready");
    if (held_rvalid && (!lite_rvalid || lite_rresp != held_rresp || lite_rdata != held_rdata))
      melkweg_wc_tb.fail("lite: R changed before rready");
    held_bvalid = lite_bvalid && !lite_bready;
    held_rvalid = lite_rvalid && !lite_rready;
    held_bresp = lite_bresp;
    held_rresp = lite_rresp;
    held_rdata = lite_rdata;

    // responses only for accepted requests
    if (lite_awvalid && lite_awready)
      writes_open++;
    if (lite_arvalid && lite_arready)
      reads_open++;
    if (lite_bvalid && lite_bready) begin
      if (writes_open == 0)
        melkweg_wc_tb.fail("lite: write response without a write");
      else
        writes_open--;
    end
    if (lite_rvalid && lite_rready) begin
      if (reads_open == 0)
        melkweg_wc_tb.fail("lite: read response without a read");
      else
        reads_open--;
    end
  endtask

  task automatic next_edge();
    @(lite_edge);
  endtask

  // returns resp, or -1 when a lite reset dropped the transfer
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output int resp);
    logic address_done;
    logic data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    waited = 0;
    resp = -1;
    @(negedge core_clk);
    lite_awvalid <= 1;
    lite_awaddr <= addr;
    lite_wvalid <= 1;
    lite_wdata <= data;
    lite_wstrb <= strb;
    lite_bready <= 0;
    while (!(address_done && data_done)) begin
      next_edge();
      if (!lite_rst_n) begin
        release_all();
        return;
      end
      if (aw_taken)
        address_done = 1;
      if (w_taken)
        data_done = 1;
      @(negedge core_clk);
      if (address_done)
        lite_awvalid <= 0;
      if (data_done)
        lite_wvalid <= 0;
      waited++;
      if (waited > TIMEOUT) begin
        melkweg_wc_tb.fail($sformatf("lite: write to %h not accepted", addr));
        release_all();
        return;
      end
    end
    waited = 0;
    forever begin
      lite_bready <= $urandom_range(99) < ready_pct;
      next_edge();
      if (!lite_rst_n) begin
        release_all();
        return;
      end
      if (b_taken) begin
        resp = b_resp;
        @(negedge core_clk);
        lite_bready <= 0;
        return;
      end
      @(negedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        melkweg_wc_tb.fail($sformatf("lite: no write response for %h", addr));
        release_all();
        return;
      end
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    int waited;
    waited = 0;
    resp = -1;
    data = 0;
    @(negedge core_clk);
    lite_arvalid <= 1;
    lite_araddr <= addr;
    lite_rready <= 0;
    forever begin
      next_edge();
      if (!lite_rst_n) begin
        release_all();
        return;
      end
      if (ar_taken)
        break;
      @(negedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        melkweg_wc_tb.fail($sformatf("lite: read of %h not accepted", addr));
        release_all();
        return;
      end
    end
    @(negedge core_clk);
    lite_arvalid <= 0;
    waited = 0;
    forever begin
      lite_rready <= $urandom_range(99) < ready_pct;
      next_edge();
      if (!lite_rst_n) begin
        release_all();
        return;
      end
      if (r_taken) begin
        data = r_data;
        resp = r_resp;
        @(negedge core_clk);
        lite_rready <= 0;
        return;
      end
      @(negedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        melkweg_wc_tb.fail($sformatf("lite: no read data for %h", addr));
        release_all();
        return;
      end
    end
  endtask

  // a read whose address is taken, then returns at once so that the caller can act before the data
  task automatic read_address(input logic [11:0] addr, output int accepted);
    int waited;
    waited = 0;
    accepted = 0;
    @(negedge core_clk);
    lite_arvalid <= 1;
    lite_araddr <= addr;
    lite_rready <= 0;
    forever begin
      next_edge();
      if (ar_taken) begin
        @(negedge core_clk);
        lite_arvalid <= 0;
        accepted = 1;
        return;
      end
      @(negedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        melkweg_wc_tb.fail($sformatf("lite: read of %h not accepted", addr));
        release_all();
        return;
      end
    end
  endtask

  task automatic read_data(output logic [31:0] data, output int resp);
    int waited;
    waited = 0;
    resp = -1;
    data = 0;
    @(negedge core_clk);
    lite_rready <= 1;
    forever begin
      next_edge();
      if (r_taken) begin
        data = r_data;
        resp = r_resp;
        @(negedge core_clk);
        lite_rready <= 0;
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        melkweg_wc_tb.fail("lite: no read data");
        release_all();
        return;
      end
    end
  endtask

  task automatic release_all();
    @(negedge core_clk);
    lite_awvalid <= 0;
    lite_wvalid <= 0;
    lite_arvalid <= 0;
    lite_bready <= 0;
    lite_rready <= 0;
  endtask

  initial begin
    lite_awvalid = 0;
    lite_awaddr = 0;
    lite_wvalid = 0;
    lite_wdata = 0;
    lite_wstrb = 0;
    lite_bready = 0;
    lite_arvalid = 0;
    lite_araddr = 0;
    lite_rready = 0;
  end

endmodule
