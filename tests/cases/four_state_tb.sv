`timescale 1ns/1ps

module four_state_tb;

  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic lite_rst_n = 0;
  logic fab_rst_n = 0;
  logic lite_phase = 0;

  always #0.5555 core_clk = ~core_clk;
  always #0.625 fab_clk = ~fab_clk;

  // lite_phase marks every other core cycle, starting low
  always @(posedge core_clk) lite_phase <= ~lite_phase;

  // outputs
  logic [15:0] scan_out;
  logic lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid;
  logic [1:0] lite_bresp, lite_rresp;
  logic [31:0] lite_rdata;
  logic cmd_ready, rsp_valid;
  logic [63:0] rsp_data;
  logic [575:0] fab_out;
  logic egr_valid, egr_data_valid, egr_data_first, egr_data_last, egr_cmd_valid;
  logic [255:0] egr_data;
  logic [4:0] egr_data_drive, egr_data_slot, egr_cmd_drive, egr_cmd_slot;
  logic [1:0] egr_cmd_opcode, egr_cmd_epoch;
  logic [35:0] egr_cmd_line;
  logic [15:0] egr_cmd_mask;
  logic cpl_ready, ddr_arvalid, ddr_rready;
  logic [31:0] ddr_araddr;
  logic [7:0] ddr_arlen;
  logic [2:0] ddr_arsize;
  logic [1:0] ddr_arburst;

  melkweg_wc dut (
    .core_clk(core_clk), .fab_clk(fab_clk),
    .core_rst_n(core_rst_n), .lite_rst_n(lite_rst_n), .fab_rst_n(fab_rst_n),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .lite_phase(lite_phase),
    .lite_awvalid(1'b0), .lite_awready(lite_awready), .lite_awaddr(12'd0),
    .lite_wvalid(1'b0), .lite_wready(lite_wready), .lite_wdata(32'd0), .lite_wstrb(4'd0),
    .lite_bvalid(lite_bvalid), .lite_bready(1'b1), .lite_bresp(lite_bresp),
    .lite_arvalid(1'b0), .lite_arready(lite_arready), .lite_araddr(12'd0),
    .lite_rvalid(lite_rvalid), .lite_rready(1'b1), .lite_rdata(lite_rdata), .lite_rresp(lite_rresp),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_desc(128'd0),
    .rsp_valid(rsp_valid), .rsp_ready(1'b1), .rsp_data(rsp_data),
    .fab_in(576'd0), .fab_out(fab_out),
    .egr_valid(egr_valid), .egr_ready(1'b1),
    .egr_data_valid(egr_data_valid), .egr_data(egr_data), .egr_data_drive(egr_data_drive), .egr_data_slot(egr_data_slot),
    .egr_data_first(egr_data_first), .egr_data_last(egr_data_last),
    .egr_cmd_valid(egr_cmd_valid), .egr_cmd_drive(egr_cmd_drive), .egr_cmd_opcode(egr_cmd_opcode), .egr_cmd_line(egr_cmd_line),
    .egr_cmd_mask(egr_cmd_mask), .egr_cmd_slot(egr_cmd_slot), .egr_cmd_epoch(egr_cmd_epoch),
    .cpl_valid(1'b0), .cpl_ready(cpl_ready), .cpl_drive(5'd0), .cpl_slot(5'd0), .cpl_status(2'd0), .cpl_epoch(2'd0),
    .ddr_arvalid(ddr_arvalid), .ddr_arready(1'b1), .ddr_araddr(ddr_araddr), .ddr_arlen(ddr_arlen),
    .ddr_arsize(ddr_arsize), .ddr_arburst(ddr_arburst),
    .ddr_rvalid(1'b0), .ddr_rready(ddr_rready), .ddr_rdata(256'd0), .ddr_rresp(2'd0), .ddr_rlast(1'b0)
  );

  // valid, ready and control outputs, by name
  localparam int CONTROLS = 15;
  string names [CONTROLS] = '{
    "lite_awready", "lite_wready", "lite_bvalid", "lite_arready", "lite_rvalid",
    "cmd_ready", "rsp_valid", "egr_valid", "egr_data_valid", "egr_cmd_valid",
    "cpl_ready", "ddr_arvalid", "ddr_rready", "egr_data_first", "egr_data_last"
  };
  logic [CONTROLS-1:0] controls;
  assign controls = {egr_data_last, egr_data_first, ddr_rready, ddr_arvalid, cpl_ready,
                     egr_cmd_valid, egr_data_valid, egr_valid, rsp_valid, cmd_ready,
                     lite_rvalid, lite_arready, lite_bvalid, lite_wready, lite_awready};

  int errors = 0;
  int checked = 0;
  bit watching = 0;
  string phase = "power-up";

  always @(negedge core_clk) begin
    if (watching) begin
      checked++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          errors++;
          if (errors <= 20)
            $display("FOUR-STATE unknown %s = %b at %0t ps (%s)", names[i], controls[i], $time, phase);
        end
      end
      if (^scan_out === 1'bx) begin
        errors++;
        if (errors <= 20)
          $display("FOUR-STATE unknown scan_out = %b at %0t ps (%s)", scan_out, $time, phase);
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    // every reset asserted from power-up, checked once the synchronizers have acted
    cycles(8);
    phase = "all resets asserted";
    watching = 1;
    cycles(16);

    phase = "after release";
    fab_rst_n = 1;
    cycles(3);
    lite_rst_n = 1;
    cycles(5);
    core_rst_n = 1;
    cycles(400);

    // each domain alone, asserted between clock edges and released later
    phase = "core reset alone";
    #0.2 core_rst_n = 0;
    cycles(12);
    core_rst_n = 1;
    cycles(200);

    phase = "lite reset alone";
    #0.3 lite_rst_n = 0;
    cycles(12);
    lite_rst_n = 1;
    cycles(200);

    phase = "fabric reset alone";
    #0.4 fab_rst_n = 0;
    cycles(12);
    fab_rst_n = 1;
    cycles(200);

    if (errors == 0 && checked > 800)
      $display("FOUR-STATE PASS: %0d controls known over %0d core cycles", CONTROLS + 1, checked);
    else
      $display("FOUR-STATE FAIL: %0d unknown values over %0d core cycles", errors, checked);
    $finish;
  end

  initial begin
    #5000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
