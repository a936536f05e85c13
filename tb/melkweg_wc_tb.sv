`timescale 1ns/1ps

module melkweg_wc_tb;

  // opcodes, kinds and registers
  localparam int OP_WRITE = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_ABORT = 3;
  localparam int OP_READ = 4;
  localparam int OP_RELEASE = 5;
  localparam int OP_FLUSH = 6;
  localparam int ADMIT = 0;
  localparam int STALL = 1;
  localparam int ERROR = 2;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DRIVE_BLOCKED = 12'h008;
  localparam logic [11:0] MEMBERS = 12'h00c;
  localparam logic [11:0] DDR_BASE = 12'h010;
  localparam logic [11:0] WINDOW = 12'h014;
  localparam logic [11:0] WINDOW_DATA = 12'h020;
  localparam logic [11:0] MEMBER = 12'h040;
  localparam logic [11:0] COMMANDS = 12'h100;
  localparam logic [11:0] ADMITS = 12'h104;
  localparam logic [11:0] STALLS = 12'h108;
  localparam logic [11:0] ERRORS = 12'h10c;
  localparam logic [11:0] DESTAGES = 12'h110;
  localparam logic [11:0] READ_ERRORS = 12'h114;
  localparam logic [11:0] DROPPED = 12'h118;
  localparam logic [11:0] DRIVE_RESETS = 12'h11c;
  localparam logic [11:0] REPLAYS = 12'h120;
  localparam logic [11:0] DRIVE_COMMANDS = 12'h200;
  localparam logic [11:0] DRIVE_DEPTH = 12'h300;
  localparam int CTRL_ENABLE = 1;
  localparam int CTRL_RAID1E = 2;
  localparam int CTRL_RECOVER = 4;
  localparam int CTRL_CLEAR = 8;
  localparam int CTRL_GO = 16;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam longint WATCHDOG_CYCLES = 600000;

  // slowest DDR first beat, in core cycles after the AR handshake, at which the destage rate holds
  localparam int DDR_FIRST_BEAT_BOUND = 254;

  // clocks and resets
  real period_ns = 1.111;
  real fabric_period_ns = 1.25;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic lite_rst_n = 0;
  logic fab_rst_n = 0;
  logic lite_phase = 0;
  longint cycle = 0;
  logic armed = 0;
  int failures = 0;
  string test_name = "commands";
  int seed = 1;

  // design ports
  logic lite_awvalid, lite_awready, lite_wvalid, lite_wready, lite_bvalid, lite_bready;
  logic lite_arvalid, lite_arready, lite_rvalid, lite_rready;
  logic [11:0] lite_awaddr, lite_araddr;
  logic [31:0] lite_wdata, lite_rdata;
  logic [3:0] lite_wstrb;
  logic [1:0] lite_bresp, lite_rresp;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [127:0] cmd_desc = '0;
  logic rsp_valid;
  logic rsp_ready = 1;
  logic [63:0] rsp_data;
  logic [575:0] fab_in, fab_out;
  logic egr_valid, egr_ready, egr_data_valid, egr_data_first, egr_data_last, egr_cmd_valid;
  logic [255:0] egr_data;
  logic [4:0] egr_data_drive, egr_data_slot, egr_cmd_drive, egr_cmd_slot;
  logic [1:0] egr_cmd_opcode, egr_cmd_epoch;
  logic [35:0] egr_cmd_line;
  logic [15:0] egr_cmd_mask;
  logic cpl_valid, cpl_ready;
  logic [4:0] cpl_drive, cpl_slot;
  logic [1:0] cpl_status, cpl_epoch;
  logic ddr_arvalid, ddr_arready, ddr_rvalid, ddr_rready, ddr_rlast;
  logic [31:0] ddr_araddr;
  logic [7:0] ddr_arlen;
  logic [2:0] ddr_arsize;
  logic [1:0] ddr_arburst, ddr_rresp;
  logic [255:0] ddr_rdata;
  logic [15:0] scan_out;

  melkweg_wc dut (
    .core_clk(core_clk), .fab_clk(fab_clk),
    .core_rst_n(core_rst_n), .lite_rst_n(lite_rst_n), .fab_rst_n(fab_rst_n),
    .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .lite_phase(lite_phase),
    .lite_awvalid(lite_awvalid), .lite_awready(lite_awready), .lite_awaddr(lite_awaddr),
    .lite_wvalid(lite_wvalid), .lite_wready(lite_wready), .lite_wdata(lite_wdata), .lite_wstrb(lite_wstrb),
    .lite_bvalid(lite_bvalid), .lite_bready(lite_bready), .lite_bresp(lite_bresp),
    .lite_arvalid(lite_arvalid), .lite_arready(lite_arready), .lite_araddr(lite_araddr),
    .lite_rvalid(lite_rvalid), .lite_rready(lite_rready), .lite_rdata(lite_rdata), .lite_rresp(lite_rresp),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_desc(cmd_desc),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data),
    .fab_in(fab_in), .fab_out(fab_out),
    .egr_valid(egr_valid), .egr_ready(egr_ready),
    .egr_data_valid(egr_data_valid), .egr_data(egr_data), .egr_data_drive(egr_data_drive),
    .egr_data_slot(egr_data_slot), .egr_data_first(egr_data_first), .egr_data_last(egr_data_last),
    .egr_cmd_valid(egr_cmd_valid), .egr_cmd_drive(egr_cmd_drive), .egr_cmd_opcode(egr_cmd_opcode),
    .egr_cmd_line(egr_cmd_line), .egr_cmd_mask(egr_cmd_mask), .egr_cmd_slot(egr_cmd_slot),
    .egr_cmd_epoch(egr_cmd_epoch),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_drive(cpl_drive), .cpl_slot(cpl_slot),
    .cpl_status(cpl_status), .cpl_epoch(cpl_epoch),
    .ddr_arvalid(ddr_arvalid), .ddr_arready(ddr_arready), .ddr_araddr(ddr_araddr), .ddr_arlen(ddr_arlen),
    .ddr_arsize(ddr_arsize), .ddr_arburst(ddr_arburst),
    .ddr_rvalid(ddr_rvalid), .ddr_rready(ddr_rready), .ddr_rdata(ddr_rdata), .ddr_rresp(ddr_rresp),
    .ddr_rlast(ddr_rlast)
  );

  wc_reference u_reference (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data)
  );

  ddr_slave u_ddr (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .ddr_arvalid(ddr_arvalid), .ddr_arready(ddr_arready), .ddr_araddr(ddr_araddr), .ddr_arlen(ddr_arlen),
    .ddr_arsize(ddr_arsize), .ddr_arburst(ddr_arburst),
    .ddr_rvalid(ddr_rvalid), .ddr_rready(ddr_rready), .ddr_rdata(ddr_rdata), .ddr_rresp(ddr_rresp),
    .ddr_rlast(ddr_rlast)
  );

  drive_backend u_backend (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .egr_valid(egr_valid), .egr_ready(egr_ready),
    .egr_data_valid(egr_data_valid), .egr_data(egr_data), .egr_data_drive(egr_data_drive),
    .egr_data_slot(egr_data_slot), .egr_data_first(egr_data_first), .egr_data_last(egr_data_last),
    .egr_cmd_valid(egr_cmd_valid), .egr_cmd_drive(egr_cmd_drive), .egr_cmd_opcode(egr_cmd_opcode),
    .egr_cmd_line(egr_cmd_line), .egr_cmd_mask(egr_cmd_mask), .egr_cmd_slot(egr_cmd_slot),
    .egr_cmd_epoch(egr_cmd_epoch),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_drive(cpl_drive), .cpl_slot(cpl_slot),
    .cpl_status(cpl_status), .cpl_epoch(cpl_epoch)
  );

  lite_master u_lite (
    .core_clk(core_clk), .lite_phase(lite_phase), .core_rst_n(core_rst_n), .lite_rst_n(lite_rst_n),
    .lite_awvalid(lite_awvalid), .lite_awready(lite_awready), .lite_awaddr(lite_awaddr),
    .lite_wvalid(lite_wvalid), .lite_wready(lite_wready), .lite_wdata(lite_wdata), .lite_wstrb(lite_wstrb),
    .lite_bvalid(lite_bvalid), .lite_bready(lite_bready), .lite_bresp(lite_bresp),
    .lite_arvalid(lite_arvalid), .lite_arready(lite_arready), .lite_araddr(lite_araddr),
    .lite_rvalid(lite_rvalid), .lite_rready(lite_rready), .lite_rdata(lite_rdata), .lite_rresp(lite_rresp)
  );

  fabric_checker u_fabric (
    .fab_clk(fab_clk), .fab_rst_n(fab_rst_n), .fab_in(fab_in), .fab_out(fab_out)
  );

  // clocks
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  initial begin
    forever begin
      #(fabric_period_ns / 2) fab_clk = 1;
      #(fabric_period_ns / 2) fab_clk = 0;
    end
  end

  // lite_phase is high in every other core cycle, the one that ends at a lite clock edge
  // a phase slip holds lite_phase for one extra cycle; the block must follow the new phase
  logic phase_slip = 0;

  always @(negedge core_clk)
    if (phase_slip)
      phase_slip <= 0;
    else
      lite_phase <= !lite_phase;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    if (failures >= 25) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // port rules in reset and while ingress is closed
  logic ingress_open = 0;
  int core_reset_cycles = 0;
  longint last_egress_stall = -1000;
  longint ingress_closed_cycle = 0;

  // the egress flags keep their reset value 0 until the first beat after a core reset
  logic egress_since_reset = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      egress_since_reset <= 0;
    else if (egr_valid)
      egress_since_reset <= 1;
    if (armed && core_rst_n && !egress_since_reset && (egr_data_first || egr_data_last))
      fail("egr_data_first or egr_data_last high before the first egress beat after a core reset");
  end

  always @(posedge core_clk) begin
    if (egr_valid && !egr_ready)
      last_egress_stall <= cycle;
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
    if (armed && !core_rst_n && core_reset_cycles > 0) begin
      if (cmd_ready)
        fail("cmd_ready high during core reset");
      if (rsp_valid)
        fail("rsp_valid high during core reset");
      if (cpl_ready)
        fail("cpl_ready high during core reset");
    end
    if (armed && core_rst_n && !ingress_open && cmd_ready && cycle > ingress_closed_cycle + 8)
      fail("cmd_ready high while CTRL.enable is 0 or before the first pass");
  end

  // command driver
  logic [127:0] cmd_queue [$];
  int ticket_queue [$];
  int next_ticket = 0;
  longint ticket_seq [int];
  logic [15:0] next_tag = 16'h0100;
  int rsp_ready_pct = 100;

  always @(negedge core_clk) begin
    rsp_ready <= $urandom_range(99) < rsp_ready_pct;
    if (cmd_queue.size() > 0 && core_rst_n) begin
      cmd_valid <= 1;
      cmd_desc <= cmd_queue[0];
    end else
      cmd_valid <= 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && cmd_valid && cmd_ready && cmd_queue.size() > 0 && cmd_desc == cmd_queue[0]) begin
      ticket_seq[ticket_queue[0]] = u_reference.accept(cmd_desc);
      void'(cmd_queue.pop_front());
      void'(ticket_queue.pop_front());
    end
  end

  function automatic logic [127:0] make_desc(input int op, input logic [39:0] lba, input int count,
                                             input logic all = 0);
    logic [127:0] desc;
    desc = '0;
    desc[2:0] = op[2:0];
    desc[3] = all;
    desc[19:4] = next_tag;
    desc[59:20] = lba;
    desc[64:60] = count[4:0];
    next_tag = next_tag + 1;
    return desc;
  endfunction

  function automatic int submit(input logic [127:0] desc);
    cmd_queue.push_back(desc);
    ticket_queue.push_back(next_ticket);
    next_ticket++;
    return next_ticket - 1;
  endfunction

  // associative arrays are read only after exists() in a separate statement, because Verilator creates an
  // entry when a loop condition reads a missing one
  function automatic logic answered(input int ticket);
    if (!ticket_seq.exists(ticket))
      return 0;
    return u_reference.responses.exists(ticket_seq[ticket]);
  endfunction

  function automatic logic waited_too_long(input longint start, input int limit, input string what);
    if (cycle - start <= limit)
      return 0;
    fail($sformatf("%s after %0d cycles", what, limit));
    return 1;
  endfunction

  function automatic logic [63:0] response_of(input int ticket);
    if (!answered(ticket))
      return '1;
    return u_reference.responses[ticket_seq[ticket]];
  endfunction

  task automatic wait_response(input int ticket, output logic [63:0] rsp);
    longint start;
    start = cycle;
    forever begin
      if (answered(ticket) || waited_too_long(start, 20000, "no response to a command"))
        break;
      @(posedge core_clk);
    end
    rsp = response_of(ticket);
  endtask

  task automatic command_body(input int op, input logic [39:0] lba, input int count, output logic [63:0] rsp,
                         input logic all = 0);
    int ticket;
    ticket = submit(make_desc(op, lba, count, all));
    wait_response(ticket, rsp);
  endtask

  // a command whose outcome the test fixes
  task automatic expect_body(input int op, input logic [39:0] lba, input int count, input int kind,
                             input int reason, input string why, input logic all = 0);
    logic [63:0] rsp;
    command_body(op, lba, count, rsp, all);
    check_response(rsp, op, lba, kind, reason, why);
  endtask

  function automatic void check_response(input logic [63:0] rsp, input int op, input logic [39:0] lba, input int kind,
                                         input int reason, input string why);
    if (int'(rsp[18:16]) != kind || (kind != ADMIT && int'(rsp[25:22]) != reason))
      fail($sformatf("%s: op %0d lba %h got kind %0d reason %0d, expected %0d %0d", why, op, lba, rsp[18:16],
                     rsp[25:22], kind, reason));
  endfunction

  function automatic int kind_of(input logic [63:0] rsp);
    return int'(rsp[18:16]);
  endfunction

  function automatic int line_field(input logic [63:0] rsp);
    return int'(rsp[37:26]);
  endfunction

  function automatic logic [15:0] range_of(input logic [39:0] lba, input int count);
    logic [15:0] range;
    range = 0;
    for (int s = 0; s < 16; s++)
      if (s >= int'(lba[3:0]) && s < int'(lba[3:0]) + count)
        range[s] = 1;
    return range;
  endfunction

  function automatic logic [39:0] lba_of(input longint stripe, input int sector);
    return 40'(stripe * 16 + sector);
  endfunction

  // host write: WRITE until admitted, the host data lands, COMMIT
  task automatic write_line_body(input logic [39:0] lba, input int count, output int line);
    logic [63:0] rsp;
    int tries;
    tries = 0;
    line = -1;
    forever begin
      command_body(OP_WRITE, lba, count, rsp);
      if (kind_of(rsp) == ADMIT)
        break;
      tries++;
      if (kind_of(rsp) != STALL || tries > 400) begin
        fail($sformatf("WRITE of %h not admitted (kind %0d reason %0d)", lba, rsp[18:16], rsp[25:22]));
        return;
      end
      repeat (20) @(posedge core_clk);
    end
    line = line_field(rsp);
    u_ddr.host_write(line, range_of(lba, count));
    expect_body(OP_COMMIT, lba, count, ADMIT, 0, "COMMIT after an admitted WRITE");
  endtask

  // AXI4-Lite accesses run in one process, so that the master's tasks are expanded there only
  typedef struct {
    logic write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } lite_request_t;

  lite_request_t lite_requests [$];
  int lite_served = 0;
  logic [31:0] lite_result;
  int lite_response;

  initial begin
    lite_request_t request;
    forever begin
      while (lite_requests.size() == 0)
        @(posedge core_clk);
      request = lite_requests[0];
      if (request.write)
        u_lite.write(request.addr, request.data, request.strb, lite_response);
      else
        u_lite.read(request.addr, lite_result, lite_response);
      void'(lite_requests.pop_front());
      lite_served++;
    end
  end

  task automatic lite_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, output logic [31:0] result, output int resp);
    int ticket;
    ticket = lite_served + lite_requests.size();
    lite_requests.push_back('{write: write, addr: addr, data: data, strb: strb});
    while (lite_served <= ticket)
      @(posedge core_clk);
    result = lite_result;
    resp = lite_response;
  endtask

  function automatic void check_lite(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                     input int resp, input int expected);
    if (resp != expected)
      fail($sformatf("lite %s of %h at %h: response %0d, expected %0d", write ? "write" : "read", data, addr, resp,
                     expected));
    if (!write && resp == SLVERR && data != 0)
      fail($sformatf("lite read of %h: SLVERR with data %h", addr, data));
  endfunction

  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data, input int expected = OKAY,
                            input logic [3:0] strb = 4'hf);
    logic [31:0] result;
    int resp;
    lite_access(1, addr, data, strb, result, resp);
    check_lite(1, addr, data, resp, expected);
  endtask

  task automatic lite_read(input logic [11:0] addr, output logic [31:0] data, input int expected = OKAY);
    int resp;
    lite_access(0, addr, 0, 0, data, resp);
    check_lite(0, addr, data, resp, expected);
  endtask

  function automatic void check_register(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] mask,
                                         input logic [31:0] value, input string what);
    if ((data & mask) != value)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endfunction

  task automatic lite_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    lite_read(addr, data);
    check_register(addr, data, mask, value, what);
  endtask

  // firmware bring-up
  int num_drives = 0;
  int members = 2;
  int member_table [32];
  logic raid1e = 0;
  logic [31:0] ctrl = 0;
  logic [3:0] ddr_base = 4'h9;

  task automatic probe_drives();
    logic [31:0] data;
    int resp;
    num_drives = 0;
    for (int i = 0; i < 25; i++) begin
      lite_access(0, MEMBER + 4 * i, 0, 0, data, resp);
      if (resp != OKAY) begin
        num_drives = i;
        break;
      end
    end
    if (num_drives < 8 || num_drives > 24)
      fail($sformatf("MEMBER registers give %0d drives, outside 8..24", num_drives));
    if (num_drives < 8)
      num_drives = 8;
  endtask

  task automatic wait_walker();
    logic [31:0] status;
    longint start;
    start = cycle;
    lite_read(STATUS, status);
    if (!status[0] && !status[2])
      fail("walker pass did not start");
    while (status[0]) begin
      repeat (32) @(posedge core_clk);
      lite_read(STATUS, status);
      if (cycle - start > 20000) begin
        fail("walker pass does not end");
        return;
      end
    end
  endtask

  task automatic shuffle_table(input int count);
    int j;
    int t;
    for (int i = 0; i < 32; i++)
      member_table[i] = i % num_drives;
    for (int i = num_drives - 1; i > 0; i--) begin
      j = $urandom_range(i);
      t = member_table[i];
      member_table[i] = member_table[j];
      member_table[j] = t;
    end
  endtask

  task automatic configure(input logic mode, input int count);
    raid1e = mode;
    members = count;
    lite_write(MEMBERS, count);
    for (int i = 0; i < num_drives; i++)
      lite_write(MEMBER + 4 * i, member_table[i]);
    lite_write(DDR_BASE, ddr_base);
    u_ddr.base = ddr_base;
    ctrl = mode ? CTRL_RAID1E : 0;
    lite_write(CTRL, ctrl);
    u_reference.configure(count, member_table, mode, num_drives);
  endtask

  task automatic enable();
    ingress_open = 1;
    ctrl = ctrl | CTRL_ENABLE;
    lite_write(CTRL, ctrl);
  endtask

  task automatic bring_up(input logic mode, input int count, input logic recover = 0);
    configure(mode, count);
    if (recover) begin
      lite_write(CTRL, ctrl | CTRL_RECOVER);
      wait_walker();
      u_reference.recover_done();
    end else begin
      lite_write(CTRL, ctrl | CTRL_CLEAR);
      wait_walker();
      u_reference.cold_clear();
    end
    lite_expect(STATUS, 32'h0000000f, 32'h00000004, "STATUS after the walker pass");
    enable();
  endtask

  // bench steps run in one process, so that each step's task is expanded once
  localparam int JOB_COMMAND = 0;
  localparam int JOB_EXPECT = 1;
  localparam int JOB_WRITE_LINE = 2;
  localparam int JOB_SETTLE = 3;
  localparam int JOB_AUDIT = 4;
  localparam int JOB_AUDIT_DRIVES = 5;
  localparam int JOB_COUNTERS = 6;

  typedef struct {
    int kind;
    int op;
    logic [39:0] lba;
    int count;
    int expected_kind;
    int expected_reason;
    logic all;
    string why;
  } job_t;

  job_t jobs [$];
  int jobs_done = 0;
  logic [63:0] job_rsp;
  int job_value;

  initial begin
    job_t job;
    forever begin
      while (jobs.size() == 0)
        @(posedge core_clk);
      job = jobs[0];
      case (job.kind)
        JOB_COMMAND: command_body(job.op, job.lba, job.count, job_rsp, job.all);
        JOB_EXPECT: expect_body(job.op, job.lba, job.count, job.expected_kind, job.expected_reason, job.why, job.all);
        JOB_WRITE_LINE: write_line_body(job.lba, job.count, job_value);
        JOB_SETTLE: settle_body(job.count);
        JOB_AUDIT: audit_body(job.count);
        JOB_AUDIT_DRIVES: audit_drives_body();
        JOB_COUNTERS: counters_body();
        default: fail($sformatf("unknown bench step %0d", job.kind));
      endcase
      void'(jobs.pop_front());
      jobs_done++;
    end
  end

  task automatic run_job(input int kind, input int op, input logic [39:0] lba, input int count,
                         input int expected_kind, input int expected_reason, input logic all, input string why);
    int ticket;
    ticket = jobs_done + jobs.size();
    jobs.push_back('{kind: kind, op: op, lba: lba, count: count, expected_kind: expected_kind,
                     expected_reason: expected_reason, all: all, why: why});
    while (jobs_done <= ticket)
      @(posedge core_clk);
  endtask

  task automatic command(input int op, input logic [39:0] lba, input int count, output logic [63:0] rsp,
                         input logic all = 0);
    run_job(JOB_COMMAND, op, lba, count, 0, 0, all, "");
    rsp = job_rsp;
  endtask

  task automatic expect_command(input int op, input logic [39:0] lba, input int count, input int kind,
                                input int reason, input string why, input logic all = 0);
    run_job(JOB_EXPECT, op, lba, count, kind, reason, all, why);
  endtask

  task automatic write_line(input logic [39:0] lba, input int count, output int line);
    run_job(JOB_WRITE_LINE, 0, lba, count, 0, 0, 0, "");
    line = job_value;
  endtask

  task automatic settle(input int limit = 60000);
    run_job(JOB_SETTLE, 0, 0, limit, 0, 0, 0, "");
  endtask

  task automatic audit_set(input int set);
    run_job(JOB_AUDIT, 0, 0, set, 0, 0, 0, "");
  endtask

  task automatic audit_drives();
    run_job(JOB_AUDIT_DRIVES, 0, 0, 0, 0, 0, 0, "");
  endtask

  task automatic check_counters();
    run_job(JOB_COUNTERS, 0, 0, 0, 0, 0, 0, "");
  endtask

  // quiet points
  task automatic settle_body(input int limit);
    int quiet;
    longint start;
    logic [31:0] status;
    start = cycle;
    forever begin
      quiet = 0;
      while (quiet < 48) begin
        @(posedge core_clk);
        if (cmd_queue.size() == 0 && u_backend.idle() && u_ddr.pending_bursts() == 0 && !u_reference.busy() &&
            !egr_valid && !rsp_valid && !cpl_valid)
          quiet++;
        else
          quiet = 0;
        if (cycle - start > limit) begin
          fail($sformatf("design does not settle: %0d commands queued, backend open %0d, ddr bursts %0d, reference busy %0b, flights %0d, reads %0d",
                         cmd_queue.size(), u_backend.open_count(), u_ddr.pending_bursts(), u_reference.busy(),
                         u_reference.flights.num(), u_reference.reads.size()));
          foreach (u_reference.flights[k])
            $display("  flight line %0d live %0d waiting %0b%0b replay %0b%0b abort %0b", k, u_reference.flights[k].live,
                     u_reference.flights[k].waiting[0], u_reference.flights[k].waiting[1],
                     u_reference.flights[k].replay, u_reference.flights[k].replay_expected,
                     u_reference.flights[k].abort);
          u_reference.quiesce();
          return;
        end
      end
      lite_read(STATUS, status);
      if (!status[0] && status[11:8] == 0 && !status[12])
        break;
    end
    u_reference.quiesce();
  endtask

  // map access window
  task automatic window_read(input int map, input int bank, input int row, output logic [127:0] word);
    logic [31:0] data;
    lite_write(WINDOW, (row << 4) | (bank << 2) | map);
    lite_write(CTRL, ctrl | CTRL_GO);
    wait_window();
    for (int i = 0; i < 4; i++) begin
      lite_read(WINDOW_DATA + 4 * i, data);
      word[32 * i +: 32] = data;
    end
  endtask

  task automatic window_write(input int map, input int bank, input int row, input logic [127:0] word);
    for (int i = 0; i < 4; i++)
      lite_write(WINDOW_DATA + 4 * i, word[32 * i +: 32]);
    lite_write(WINDOW, 32'h1000 | (row << 4) | (bank << 2) | map);
    lite_write(CTRL, ctrl | CTRL_GO);
    wait_window();
  endtask

  task automatic wait_window();
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      lite_read(STATUS, status);
      if (cycle - start > 4000) begin
        fail("window access does not end");
        return;
      end
    end while (status[0]);
  endtask

  task automatic audit_body(input int set);
    logic [127:0] words [3];
    for (int map = 0; map < 3; map++)
      window_read(map, map == 2 ? set % 2 : set % 4, map == 2 ? (set / 2) % 256 : set / 4, words[map]);
    u_reference.check_set(set, words[0], words[1][63:0], words[2][16 * (set / 512) +: 16]);
  endtask

  task automatic audit_sets(input int sets [$]);
    foreach (sets[i])
      audit_set(sets[i]);
  endtask

  task automatic audit_unknown();
    int sets [$];
    for (int set = 0; set < 1024; set++)
      if (u_reference.unknown_set[set])
        sets.push_back(set);
    audit_sets(sets);
  endtask

  // every destaged sector sits on both drives with the data of its last destage
  task automatic audit_drives_body();
    int line;
    int generation;
    int drive;
    int sector;
    logic [35:0] dline;
    int checked;
    checked = 0;
    foreach (u_reference.drive_expect[k]) begin
      sector = int'(k % 16);
      drive = int'((k / 16) % 32);
      dline = 36'(k / 512);
      line = u_backend.stored_line(drive, dline, sector, generation);
      checked++;
      if (line != u_reference.drive_expect[k].line || generation != u_reference.drive_expect[k].generation)
        fail($sformatf("drive %0d line %h sector %0d holds line %0d generation %0d, expected line %0d generation %0d",
                       drive, dline, sector, line, generation, u_reference.drive_expect[k].line,
                       u_reference.drive_expect[k].generation));
    end
    $display("audit: %0d destaged sectors checked on the drives", checked);
  endtask

  task automatic counters_body();
    int expected [9];
    expected = '{u_reference.count_commands, u_reference.count_admits, u_reference.count_stalls,
                 u_reference.count_errors, u_reference.count_destages, u_reference.count_read_errors,
                 u_reference.count_dropped, u_reference.count_drive_resets, u_reference.count_replays};
    for (int i = 0; i < 9; i++)
      lite_expect(COMMANDS + 4 * i, 32'hffffffff, expected[i], "counter");
  endtask

  // resets
  task automatic reset_all();
    core_rst_n = 0;
    lite_rst_n = 0;
    fab_rst_n = 0;
    repeat (6) @(posedge core_clk);
    armed = 1;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    lite_rst_n = 1;
    fab_rst_n = 1;
    repeat (4) @(posedge core_clk);
  endtask

  // lines with their own stripe, set and pair
  function automatic longint stripe_in_set(input int set, input int index);
    return longint'(set) + 1024 * longint'(index + 1);
  endfunction

  // the index-th stripe whose primary is the given member; consecutive ones fall in different sets
  function automatic longint stripe_on_pair(input int pair_member, input int index);
    int found;
    found = 0;
    for (longint s = 4096; s < 4096 + 64 * 1024; s++)
      if (int'((2 * s) % members) == pair_member) begin
        if (found == index)
          return s;
        found++;
      end
    return -1;
  endfunction


  function automatic string one_decimal(input real value);
    real rounded;
    if (value == $floor(value))
      return $sformatf("%0d", int'(value));
    rounded = $ceil(value * 10.0) / 10.0;
    return $sformatf("%.1f", rounded);
  endfunction

  function automatic int even_members();
    return num_drives % 2 == 0 ? num_drives : num_drives - 1;
  endfunction

  function automatic int latency_of(input int ticket);
    longint seq;
    seq = ticket_seq[ticket];
    return int'(u_reference.response_cycle[seq] - u_reference.accept_cycle[seq]) - 1;
  endfunction

  function automatic logic claim_sent(input int line);
    if (!u_reference.flights.exists(line))
      return 0;
    return !u_reference.flights[line].waiting[0] && !u_reference.flights[line].waiting[1];
  endfunction

  task automatic wait_claim(input int line, input int limit = 4000);
    longint start;
    start = cycle;
    forever begin
      if (claim_sent(line))
        break;
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("line %0d is not destaged", line));
        return;
      end
    end
  endtask

  task automatic wait_finished(input int line, input int limit = 20000);
    longint start;
    start = cycle;
    while (u_reference.flights.exists(line)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("destage of line %0d does not finish", line));
        return;
      end
    end
    repeat (250) @(posedge core_clk);
  endtask

  // both copies of a stripe hold exactly the given sectors of its line
  task automatic check_copies(input longint stripe, input int line, input logic [15:0] sectors);
    int primary;
    int secondary;
    logic [35:0] rows [2];
    int stored;
    int generation;
    int drives [2];
    u_reference.map_stripe(36'(stripe), primary, secondary, rows[0], rows[1]);
    drives[0] = primary;
    drives[1] = secondary;
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 16; s++) begin
        stored = u_backend.stored_line(drives[c], rows[c], s, generation);
        if (sectors[s] && (stored != line || generation != u_ddr.generation_of({4'h0, line[11:0], s[3:0], 12'h0})))
          fail($sformatf("copy %0d of stripe %0d: sector %0d holds line %0d generation %0d, expected line %0d", c,
                         stripe, s, stored, generation, line));
        if (!sectors[s] && stored >= 0)
          fail($sformatf("copy %0d of stripe %0d: sector %0d was written with line %0d though it was never dirty",
                         c, stripe, s, stored));
      end
  endtask

  task automatic wait_entries(input int count, input int limit = 6000);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      lite_read(STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS shows %0d destage entries busy, expected %0d", status[11:8], count));
        return;
      end
    end while (int'(status[11:8]) != count);
  endtask

  task automatic wait_drive_resets(input int count, input int limit = 2000);
    longint start;
    start = cycle;
    while (u_reference.count_drive_resets < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d drive RESETs taken, expected %0d", u_reference.count_drive_resets, count));
        return;
      end
    end
  endtask

  // cpl_ready stays low from the start of a walk until its RESET_ACK is queued
  task automatic wait_walk(input int limit = 2000);
    longint start;
    start = cycle;
    while (cpl_ready && cycle - start < 20)
      @(posedge core_clk);
    while (!cpl_ready && cycle - start < limit)
      @(posedge core_clk);
    if (!cpl_ready)
      fail("cpl_ready stays low after a drive-reset walk");
  endtask

  task automatic wait_ddr_error(input int count, input int limit = 6000);
    longint start;
    start = cycle;
    while (u_ddr.errors_sent < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d DDR read errors sent, expected %0d", u_ddr.errors_sent, count));
        return;
      end
    end
  endtask

  // an aborted destage leaves the line dirty, and a later FLUSH writes both copies
  task automatic check_kept_dirty(input longint stripe, input int line, input logic [15:0] sectors, input string why);
    logic [63:0] rsp;
    command(OP_READ, lba_of(stripe, 0), 16, rsp);
    if (kind_of(rsp) != ADMIT || rsp[53:38] != sectors)
      fail($sformatf("%s: READ of line %0d gives kind %0d and dirty mask %h, expected ADMIT and %h", why, line,
                     rsp[18:16], rsp[53:38], sectors));
    expect_command(OP_RELEASE, lba_of(stripe, 0), 1, ADMIT, 0, "RELEASE");
    expect_command(OP_FLUSH, lba_of(stripe, 0), 1, ADMIT, 0, "FLUSH after the abort");
    settle();
    check_copies(stripe, line, sectors);
  endtask

  // every command between the first two RESET_ACKs logged from the given place must be discarded,
  // and the window must hold both a READ and a WRITE, or the case was not reached
  function automatic void check_stale_window(input int drive, input int from);
    int acks;
    int reads;
    int writes;
    acks = 0;
    reads = 0;
    writes = 0;
    for (int i = from; i < u_backend.egress_log[drive].size(); i++) begin
      if (u_backend.egress_log[drive][i].opcode == 2'd3) begin
        acks++;
        if (acks == 2)
          break;
      end else if (acks == 1) begin
        if (u_backend.egress_log[drive][i].opcode == 2'd0)
          writes++;
        if (u_backend.egress_log[drive][i].opcode == 2'd1)
          reads++;
        if (!u_backend.egress_log[drive][i].discarded)
          fail($sformatf("drive %0d took command %0d (slot %0d) between its two RESET_ACKs", drive,
                         u_backend.egress_log[drive][i].opcode, u_backend.egress_log[drive][i].slot));
      end
    end
    $display("drive %0d between its two RESET_ACKs: %0d READs, %0d WRITEs", drive, reads, writes);
    if (acks != 2 || reads == 0 || writes == 0)
      fail($sformatf("drive %0d: %0d RESET_ACKs, %0d READs and %0d WRITEs after its two RESETs, expected a READ and a WRITE between two RESET_ACKs",
                     drive, acks, reads, writes));
  endfunction

  // random host traffic over a small working set
  typedef struct {
    logic [39:0] lba;
    int count;
    int line;
  } fill_t;

  int host_commands = 0;

  task automatic random_host(input int total, input int sets, input int tags, input int flush_pct,
                             input int reset_at = -1);
    fill_t fills [$];
    logic [39:0] holds [$];
    int tickets [$];
    int ticket_op [int];
    logic [39:0] ticket_lba [int];
    int ticket_count [int];
    logic [63:0] rsp;
    int issued;
    int choice;
    int op;
    int count;
    int pick;
    logic [39:0] lba;
    fill_t fill;
    issued = 0;
    while (issued < total || tickets.size() > 0) begin
      @(posedge core_clk);

      // responses
      for (int i = tickets.size() - 1; i >= 0; i--)
        if (answered(tickets[i])) begin
          rsp = response_of(tickets[i]);
          if (kind_of(rsp) == ADMIT && ticket_op[tickets[i]] == OP_WRITE) begin
            u_ddr.host_write(line_field(rsp), range_of(ticket_lba[tickets[i]], ticket_count[tickets[i]]));
            fills.push_back('{lba: ticket_lba[tickets[i]], count: ticket_count[tickets[i]], line: line_field(rsp)});
          end
          if (kind_of(rsp) == ADMIT && ticket_op[tickets[i]] == OP_READ && rsp[25:22] == 1)
            holds.push_back(ticket_lba[tickets[i]]);
          tickets.delete(i);
        end

      if (issued == reset_at) begin
        u_backend.reset_drive(member_table[$urandom_range(members - 1)]);
        reset_at = -1;
      end

      // new commands
      if (issued < total && tickets.size() < 6 && $urandom_range(99) < 60) begin
        lba = lba_of(stripe_in_set(1 + 3 * $urandom_range(sets - 1), $urandom_range(tags - 1)), 0);
        count = $urandom_range(39) == 0 ? 16 : $urandom_range(4, 1);
        lba[3:0] = 4'($urandom_range(16 - count));
        choice = $urandom_range(99);
        op = OP_WRITE;
        if (choice < 25 && fills.size() > 0) begin
          pick = $urandom_range(fills.size() - 1);
          fill = fills[pick];
          fills.delete(pick);
          op = $urandom_range(9) == 0 ? OP_ABORT : OP_COMMIT;
          lba = fill.lba;
          count = fill.count;
        end else if (choice < 35 && holds.size() > 0) begin
          pick = $urandom_range(holds.size() - 1);
          lba = holds[pick];
          holds.delete(pick);
          op = OP_RELEASE;
        end else if (choice < 60)
          op = OP_READ;
        else if (choice < 60 + flush_pct)
          op = OP_FLUSH;
        else if (choice < 62 + flush_pct)
          op = $urandom_range(2) == 0 ? 7 : OP_COMMIT;
        else if (choice == 99)
          op = OP_RELEASE;
        if (op == OP_FLUSH && $urandom_range(49) == 0) begin
          tickets.push_back(submit(make_desc(op, lba, count, 1)));
        end else
          tickets.push_back(submit(make_desc(op, lba, count)));
        ticket_op[tickets[$]] = op;
        ticket_lba[tickets[$]] = lba;
        ticket_count[tickets[$]] = count;
        issued++;
        host_commands++;
      end
    end

    // the host finishes what it started
    foreach (fills[i]) begin
      u_ddr.host_write(fills[i].line, range_of(fills[i].lba, fills[i].count));
      expect_command(OP_COMMIT, fills[i].lba, fills[i].count, ADMIT, 0, "COMMIT of an open fill");
    end
    foreach (holds[i])
      expect_command(OP_RELEASE, holds[i], 1, ADMIT, 0, "RELEASE of a held line");
  endtask

  // sustained traffic: the four figures
  task automatic test_workload();
    int line;
    int tickets [$];
    int worst;
    int latency;
    int seen [int];
    real lookup;
    longint first_cycle;
    longint last_cycle;
    longint starts [int];
    longint ordered [$];
    int full_lines;
    int destage;
    int reads;
    logic [63:0] rsp;

    bring_up(0, even_members());
    u_backend.delay_min = 4;
    u_backend.delay_max = 30;
    u_ddr.first_beat = DDR_FIRST_BEAT_BOUND;

    // lines for the latency and lookup phases
    for (int i = 0; i < 8; i++)
      write_line(lba_of(stripe_in_set(10 + i, 0), 0), 2, line);
    settle();

    // admit latency over both slot phases, one command at a time
    worst = 0;
    for (int i = 0; i < 24; i++) begin
      repeat (6 + i % 2) @(posedge core_clk);
      tickets.push_back(submit(make_desc(i % 2 ? OP_RELEASE : OP_READ, lba_of(stripe_in_set(10 + (i / 2) % 8, 0), 0), 2)));
      wait_response(tickets[$], rsp);
      latency = latency_of(tickets[$]);
      seen[int'(u_reference.accept_cycle[ticket_seq[tickets[$]]] % 2)] = latency;
      if (latency > worst)
        worst = latency;
    end
    if (seen.num() != 2)
      fail("admit latency was measured in one slot phase only");
    foreach (seen[p])
      $display("admit latency in phase %0d: %0d", p, seen[p]);
    tickets.delete();

    // lookup rate with the ingress saturated
    for (int i = 0; i < 160; i++) begin
      tickets.push_back(submit(make_desc(OP_READ, lba_of(stripe_in_set(10 + i % 8, 0), 0), 2)));
      tickets.push_back(submit(make_desc(OP_RELEASE, lba_of(stripe_in_set(10 + i % 8, 0), 0), 1)));
    end
    wait_response(tickets[$], rsp);
    first_cycle = u_reference.accept_cycle[ticket_seq[tickets[0]]];
    last_cycle = u_reference.accept_cycle[ticket_seq[tickets[$]]];
    lookup = real'(last_cycle - first_cycle) / real'(tickets.size() - 1);
    tickets.delete();
    expect_command(OP_FLUSH, 0, 1, ADMIT, 0, "FLUSH of every line", 1);
    settle();

    // fully dirty lines back to back, with read misses beside them
    full_lines = 5;
    for (int i = 0; i < full_lines; i++)
      write_line(lba_of(stripe_in_set(200 + 41 * i, 0), 0), 16, line);
    settle();
    u_backend.first_beats.delete();
    u_ddr.clear_first_beats();
    expect_command(OP_FLUSH, 0, 1, ADMIT, 0, "FLUSH of every line", 1);
    reads = 0;
    while (u_reference.flights.num() > 0 || u_backend.first_beats.size() < 2 * full_lines) begin
      repeat (97) @(posedge core_clk);
      tickets.push_back(submit(make_desc(OP_READ, lba_of(stripe_in_set(700 + reads % 50, 3), reads % 16), 1)));
      reads++;
      if (reads > 1000)
        break;
    end
    settle();
    foreach (u_backend.first_beats[i])
      if (u_backend.first_beats[i].mask == 16'hffff) begin
        if (!starts.exists(u_backend.first_beats[i].line))
          starts[u_backend.first_beats[i].line] = u_backend.first_beats[i].cycle;
        else if (u_backend.first_beats[i].cycle < starts[u_backend.first_beats[i].line])
          starts[u_backend.first_beats[i].line] = u_backend.first_beats[i].cycle;
      end
    foreach (starts[k])
      ordered.push_back(starts[k]);
    ordered.sort();
    destage = -1;
    if (ordered.size() != full_lines)
      fail($sformatf("%0d of %0d fully dirty lines were destaged", ordered.size(), full_lines));
    else
      destage = int'((ordered[$] - ordered[0] + full_lines - 2) / (full_lines - 1));
    $display("workload: %0d read misses during the destage phase", reads);

    audit_drives();
    check_counters();
    $display("FIGURE lookup_cycles %s", one_decimal(lookup));
    $display("FIGURE destage_cycles %0d", destage);
    $display("workload: DDR first beat %0d cycles after the AR handshake, or right after the burst ahead (%0d to %0d seen)",
             DDR_FIRST_BEAT_BOUND, u_ddr.first_beat_min, u_ddr.first_beat_max);
    if (u_ddr.first_beat_min != DDR_FIRST_BEAT_BOUND)
      fail($sformatf("a DDR first beat came %0d cycles after its AR handshake, before the bound of %0d",
                     u_ddr.first_beat_min, DDR_FIRST_BEAT_BOUND));
    $display("FIGURE admit_latency %0d", worst);
    $display("FIGURE fabric_latency %0d", u_fabric.latency_max);
    if (u_fabric.latency_min != u_fabric.latency_max || u_fabric.checked == 0)
      fail("fabric latency was not one constant");
  endtask

  // command outcomes, forwarding, full tables, partial destage and the hold race
  task automatic test_commands();
    int line;
    int line_x;
    int line_z;
    int other;
    logic [63:0] rsp;
    int tickets [$];
    longint s;
    logic [127:0] desc;

    bring_up(0, even_members());
    s = stripe_in_set(5, 0);

    // static errors
    expect_command(0, lba_of(s, 0), 1, ERROR, 1, "opcode 0");
    expect_command(7, lba_of(s, 0), 1, ERROR, 1, "opcode 7");
    expect_command(OP_WRITE, lba_of(s, 0), 0, ERROR, 2, "count 0");
    expect_command(OP_WRITE, lba_of(s, 0), 17, ERROR, 2, "count 17");
    expect_command(OP_READ, lba_of(s, 15), 2, ERROR, 2, "range across the line");
    expect_command(OP_COMMIT, lba_of(s, 8), 9, ERROR, 2, "COMMIT range across the line");

    // misses
    expect_command(OP_COMMIT, lba_of(s, 0), 1, ERROR, 5, "COMMIT miss");
    expect_command(OP_ABORT, lba_of(s, 0), 1, ERROR, 5, "ABORT miss");
    expect_command(OP_RELEASE, lba_of(s, 0), 1, ERROR, 5, "RELEASE miss");
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ERROR, 5, "FLUSH miss");

    // fill, commit, abort
    expect_command(OP_WRITE, lba_of(s, 0), 4, ADMIT, 0, "WRITE allocate");
    expect_command(OP_WRITE, lba_of(s, 0), 4, STALL, 2, "WRITE with a fill pending");
    expect_command(OP_READ, lba_of(s, 0), 4, STALL, 2, "READ with a fill pending");
    u_ddr.host_write(u_reference.line_of(lba_of(s, 0)), 16'h000f);
    expect_command(OP_COMMIT, lba_of(s, 0), 4, ADMIT, 0, "COMMIT");
    expect_command(OP_COMMIT, lba_of(s, 0), 4, ERROR, 3, "COMMIT without a fill");
    expect_command(OP_ABORT, lba_of(s, 0), 4, ERROR, 3, "ABORT without a fill");
    expect_command(OP_WRITE, lba_of(s, 4), 2, ADMIT, 0, "WRITE hit");
    expect_command(OP_ABORT, lba_of(s, 4), 2, ADMIT, 0, "ABORT");

    // read holds up to three
    expect_command(OP_READ, lba_of(s, 0), 4, ADMIT, 0, "READ hit 1");
    expect_command(OP_READ, lba_of(s, 0), 4, ADMIT, 0, "READ hit 2");
    expect_command(OP_READ, lba_of(s, 0), 4, ADMIT, 0, "READ hit 3");
    expect_command(OP_READ, lba_of(s, 0), 4, STALL, 6, "READ with three holds");
    expect_command(OP_WRITE, lba_of(s, 0), 4, STALL, 3, "WRITE to a held line");
    for (int i = 0; i < 3; i++)
      expect_command(OP_RELEASE, lba_of(s, 0), 1, ADMIT, 0, "RELEASE");
    expect_command(OP_RELEASE, lba_of(s, 0), 1, ERROR, 4, "RELEASE without a hold");

    // a read that needs the drives for the clean sectors
    expect_command(OP_READ, lba_of(s, 2), 6, ADMIT, 0, "READ partly cached");
    expect_command(OP_RELEASE, lba_of(s, 2), 1, ADMIT, 0, "RELEASE");
    expect_command(OP_READ, lba_of(stripe_in_set(6, 0), 0), 16, ADMIT, 0, "READ miss");

    // state written by one slot is seen by the next slot to the same set
    s = stripe_in_set(7, 0);
    tickets.push_back(submit(make_desc(OP_WRITE, lba_of(s, 0), 2)));
    tickets.push_back(submit(make_desc(OP_COMMIT, lba_of(s, 0), 2)));
    tickets.push_back(submit(make_desc(OP_READ, lba_of(s, 0), 2)));
    tickets.push_back(submit(make_desc(OP_READ, lba_of(s, 0), 2)));
    tickets.push_back(submit(make_desc(OP_READ, lba_of(s, 0), 2)));
    tickets.push_back(submit(make_desc(OP_READ, lba_of(s, 0), 2)));
    tickets.push_back(submit(make_desc(OP_RELEASE, lba_of(s, 0), 1)));
    tickets.push_back(submit(make_desc(OP_RELEASE, lba_of(s, 0), 1)));
    tickets.push_back(submit(make_desc(OP_RELEASE, lba_of(s, 0), 1)));
    tickets.push_back(submit(make_desc(OP_WRITE, lba_of(stripe_in_set(7, 1), 0), 1)));
    tickets.push_back(submit(make_desc(OP_WRITE, lba_of(stripe_in_set(7, 2), 0), 1)));
    tickets.push_back(submit(make_desc(OP_ABORT, lba_of(stripe_in_set(7, 1), 0), 1)));
    tickets.push_back(submit(make_desc(OP_ABORT, lba_of(stripe_in_set(7, 2), 0), 1)));
    for (int i = 0; i < tickets.size(); i++) begin
      wait_response(tickets[i], rsp);
      if (kind_of(rsp) != (i == 5 ? STALL : ADMIT))
        fail($sformatf("back-to-back command %0d to one set: kind %0d reason %0d", i, rsp[18:16], rsp[25:22]));
    end
    tickets.delete();

    // victim by age among clean ways
    for (int i = 0; i < 4; i++) begin
      expect_command(OP_WRITE, lba_of(stripe_in_set(9, i), 0), 1, ADMIT, 0, "WRITE allocate in set 9");
      expect_command(OP_ABORT, lba_of(stripe_in_set(9, i), 0), 1, ADMIT, 0, "ABORT in set 9");
    end
    for (int i = 0; i < 4; i++) begin
      expect_command(OP_WRITE, lba_of(stripe_in_set(9, (i * 3 + 2) % 4), 0), 1, ADMIT, 0, "WRITE hit in set 9");
      expect_command(OP_ABORT, lba_of(stripe_in_set(9, (i * 3 + 2) % 4), 0), 1, ADMIT, 0, "ABORT in set 9");
    end
    other = u_reference.line_of(lba_of(stripe_in_set(9, 2), 0));
    command(OP_WRITE, lba_of(stripe_in_set(9, 4), 0), 1, rsp);
    if (kind_of(rsp) != ADMIT || line_field(rsp) != other)
      fail($sformatf("WRITE into a full clean set took line %0d, expected the least recent line %0d", line_field(rsp),
                     other));
    expect_command(OP_ABORT, lba_of(stripe_in_set(9, 4), 0), 1, ADMIT, 0, "ABORT in set 9");

    // partial destage: sector 3 alone
    s = stripe_in_set(300, 0);
    write_line(lba_of(s, 3), 1, line);
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH of sector 3");
    settle();
    check_copies(s, line, 16'h0008);

    // partial destage: sectors 0 and 15
    s = stripe_in_set(301, 0);
    write_line(lba_of(s, 0), 1, line);
    write_line(lba_of(s, 15), 1, line);
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH of sectors 0 and 15");
    settle();
    check_copies(s, line, 16'h8001);

    // read hold against destage and reallocation
    s = stripe_in_set(400, 0);
    write_line(lba_of(s, 0), 2, line_x);
    for (int i = 1; i < 4; i++)
      expect_command(OP_WRITE, lba_of(stripe_in_set(400, i), 0), 1, ADMIT, 0, "WRITE to fill set 400");
    expect_command(OP_READ, lba_of(s, 0), 2, ADMIT, 0, "READ hit takes a hold");
    u_backend.hold_all = 1;
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH of the held line");
    wait_claim(line_x);
    expect_command(OP_WRITE, lba_of(s, 0), 2, STALL, 1, "WRITE to a line being destaged");
    expect_command(OP_WRITE, lba_of(stripe_in_set(400, 4), 0), 1, STALL, 4, "WRITE to a set without a victim");
    u_backend.hold_all = 0;
    wait_finished(line_x);
    expect_command(OP_WRITE, lba_of(stripe_in_set(400, 4), 0), 1, STALL, 4, "WRITE while the clean line is held");
    expect_command(OP_WRITE, lba_of(s, 0), 2, STALL, 3, "WRITE to the held line");
    expect_command(OP_RELEASE, lba_of(s, 0), 1, ADMIT, 0, "RELEASE of the held line");
    command(OP_WRITE, lba_of(stripe_in_set(400, 4), 0), 1, rsp);
    if (kind_of(rsp) != ADMIT || line_field(rsp) != line_x)
      fail($sformatf("WRITE after RELEASE: kind %0d line %0d, expected ADMIT into line %0d", rsp[18:16],
                     line_field(rsp), line_x));
    for (int i = 1; i < 5; i++)
      expect_command(OP_ABORT, lba_of(stripe_in_set(400, i), 0), 1, ADMIT, 0, "ABORT in set 400");

    // four dirty ways and no victim: the set asks for destages
    for (int i = 0; i < 4; i++)
      write_line(lba_of(stripe_in_set(500, i), i), 1, line);
    u_backend.hold_all = 1;
    expect_command(OP_WRITE, lba_of(stripe_in_set(500, 4), 0), 1, STALL, 4, "WRITE to four dirty ways");
    wait_claim(u_reference.line_of(lba_of(stripe_in_set(500, 0), 0)));
    expect_command(OP_WRITE, lba_of(stripe_in_set(500, 4), 0), 1, STALL, 4, "WRITE while the set destages");
    u_backend.hold_all = 0;
    settle();
    command(OP_WRITE, lba_of(stripe_in_set(500, 4), 0), 1, rsp);
    if (kind_of(rsp) == ADMIT)
      expect_command(OP_ABORT, lba_of(stripe_in_set(500, 4), 0), 1, ADMIT, 0, "ABORT in set 500");
    else
      fail("WRITE after the set was destaged is not admitted");

    // sets 100 and 612 share one in-flight word
    s = stripe_in_set(100, 0);
    write_line(lba_of(s, 0), 2, line);
    u_backend.hold_all = 1;
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH in set 100");
    wait_claim(line);
    tickets.push_back(submit(make_desc(OP_WRITE, lba_of(s, 0), 2)));
    tickets.push_back(submit(make_desc(OP_WRITE, lba_of(stripe_in_set(612, 0), 0), 2)));
    tickets.push_back(submit(make_desc(OP_WRITE, lba_of(s, 0), 2)));
    tickets.push_back(submit(make_desc(OP_COMMIT, lba_of(stripe_in_set(612, 0), 0), 2)));
    tickets.push_back(submit(make_desc(OP_WRITE, lba_of(s, 0), 2)));
    for (int i = 0; i < tickets.size(); i++) begin
      wait_response(tickets[i], rsp);
      if (kind_of(rsp) != (i % 2 == 0 ? STALL : ADMIT))
        fail($sformatf("shared in-flight word, command %0d: kind %0d reason %0d", i, rsp[18:16], rsp[25:22]));
    end
    tickets.delete();
    u_backend.hold_all = 0;
    settle();

    audit_sets('{5, 6, 7, 8, 9, 100, 612, 400, 500});
    audit_drives();
    check_counters();
  endtask

  // member pairs, balancing and full queues
  task automatic test_mapping();
    int line;
    logic [63:0] rsp;
    longint s;
    longint pair_stripes [$];
    int count;
    logic [31:0] status;
    int drive;
    int resets;
    int acks;
    int sent;
    longint start;

    bring_up(0, 6);
    for (int k = 0; k < 12; k++)
      write_line(lba_of(2000 + k, k % 16), 1, line);
    expect_command(OP_FLUSH, 0, 1, ADMIT, 0, "FLUSH of every line", 1);
    for (int k = 0; k < 12; k++)
      expect_command(OP_READ, lba_of(3000 + k, 0), 4, ADMIT, 0, "READ miss, RAID-10");
    settle();
    audit_drives();

    // odd RAID-1E: the pair wraps to member 0
    lite_write(CTRL, ctrl & ~CTRL_ENABLE);
    ingress_open = 0;
    ingress_closed_cycle = cycle;
    configure(1, 5);
    lite_expect(STATUS, 32'h8, 32'h0, "member count valid for five members in RAID-1E");
    enable();
    for (int k = 0; k < 10; k++)
      write_line(lba_of(2 + 5 * k, 3), 2, line);
    for (int k = 0; k < 6; k++)
      write_line(lba_of(4001 + k, 0), 1, line);
    expect_command(OP_FLUSH, 0, 1, ADMIT, 0, "FLUSH of every line", 1);
    for (int k = 0; k < 10; k++)
      expect_command(OP_READ, lba_of(4100 + k, 0), 4, ADMIT, 0, "READ miss, RAID-1E");
    settle();
    audit_drives();

    // balancing: depth, then distance, then the primary
    u_backend.hold_all = 1;
    for (int k = 0; k < 6; k++)
      pair_stripes.push_back(5000 + 5 * k);
    expect_command(OP_READ, lba_of(pair_stripes[0], 0), 1, ADMIT, 0, "READ miss 1");
    expect_command(OP_READ, lba_of(pair_stripes[1], 0), 1, ADMIT, 0, "READ miss 2 goes to the idle copy");
    expect_command(OP_READ, lba_of(pair_stripes[5], 0), 1, ADMIT, 0, "READ miss 3 by distance");
    expect_command(OP_READ, lba_of(pair_stripes[0], 0), 1, ADMIT, 0, "READ miss 4 by depth");
    expect_command(OP_READ, lba_of(pair_stripes[3], 8), 1, ADMIT, 0, "READ miss 5");
    expect_command(OP_READ, lba_of(pair_stripes[2], 0), 1, ADMIT, 0, "READ miss 6");

    // both queues of a pair full
    count = 0;
    forever begin
      command(OP_READ, lba_of(pair_stripes[count % 6], count % 16), 1, rsp);
      if (kind_of(rsp) != ADMIT)
        break;
      count++;
      if (count > 80)
        break;
    end
    if (kind_of(rsp) != STALL || int'(rsp[25:22]) != 5 || count + 6 != 64)
      fail($sformatf("queues of a pair full after %0d reads (kind %0d reason %0d), expected 64 then STALL 5",
                     count + 6, rsp[18:16], rsp[25:22]));

    // a destage that waits for a slot gets one only after the drive's RESET_ACK
    s = 6000;
    write_line(lba_of(s, 0), 2, line);
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH onto two full queues");
    repeat (200) @(posedge core_clk);
    drive = member_table[1];
    resets = u_reference.count_drive_resets;
    acks = u_backend.resets_acked[drive];
    u_backend.hold_drive[drive] = 1;
    u_backend.hold_all = 0;
    u_backend.reset_drive(drive);
    while (u_reference.count_drive_resets == resets)
      @(posedge core_clk);
    sent = u_backend.commands_to_drive[drive];
    start = cycle;
    while (u_backend.resets_acked[drive] == acks && cycle - start < 2000)
      @(posedge core_clk);
    if (u_backend.resets_acked[drive] == acks)
      fail($sformatf("no RESET_ACK for drive %0d", drive));
    else if (u_backend.commands_to_drive[drive] != sent + 1)
      fail($sformatf("drive %0d got %0d commands between its RESET and its RESET_ACK", drive,
                     u_backend.commands_to_drive[drive] - sent - 1));
    u_backend.hold_drive[drive] = 0;
    settle();
    check_copies(s, line, 16'h0003);
    check_counters();
  endtask

  // drive reset with every entry busy, and reordered completions after it
  task automatic test_drive_reset();
    int line;
    int line_z;
    int line_u;
    longint s;
    longint s_next;
    int logged;
    int met;
    int tickets [$];
    int copy_a;
    int copy_b;
    int slot;
    int line_t;
    int drive;
    int acks;
    int resets;
    longint start;
    logic [63:0] rsp;

    bring_up(0, 4);
    copy_a = member_table[0];
    copy_b = member_table[1];
    for (int k = 0; k < 9; k++)
      write_line(lba_of(stripe_on_pair(0, k), 0), 2, line);
    u_backend.hold_drive[copy_b] = 1;
    for (int k = 0; k < 3; k++)
      expect_command(OP_READ, lba_of(stripe_on_pair(0, 20 + k), 0), 1, ADMIT, 0, "READ miss before the reset");
    expect_command(OP_FLUSH, 0, 1, ADMIT, 0, "FLUSH of every line", 1);
    wait_entries(8);
    repeat (3000) @(posedge core_clk);
    u_backend.reset_drive(copy_b);
    repeat (20) @(posedge core_clk);
    u_backend.hold_drive[copy_b] = 0;
    settle();
    audit_drives();

    // the replay waits for the old command of the other copy
    s = stripe_on_pair(0, 40);
    write_line(lba_of(s, 0), 2, line_z);
    u_backend.hold_drive[copy_a] = 1;
    u_backend.hold_drive[copy_b] = 1;
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH of the line to be reset");
    wait_claim(line_z);
    repeat (1200) @(posedge core_clk);
    slot = u_reference.flights[line_z].newest_slot[0];
    u_backend.reset_drive(copy_b);
    u_backend.send_bogus(copy_a, slot, u_reference.flights[line_z].epoch + 2);
    u_backend.send_bogus(member_table[3], 31, 0);
    repeat (50) @(posedge core_clk);
    u_backend.hold_drive[copy_b] = 0;
    for (int k = 0; k < 4; k++) begin
      repeat (300) @(posedge core_clk);
      expect_command(OP_WRITE, lba_of(s, 0), 2, STALL, 1, "WRITE while an old copy is live");
    end
    u_backend.hold_drive[copy_a] = 0;
    settle();
    write_line(lba_of(s, 0), 2, line_z);
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH of new data");
    settle();
    check_copies(s, line_z, 16'h0003);
    audit_drives();
    audit_set(line_z / 4);

    // two RESETs of one drive, with a READ and a destage allocated on it after the first RESET_ACK
    // was queued and before the second RESET was sent
    s = stripe_on_pair(0, 41);
    s_next = stripe_on_pair(0, 42);
    write_line(lba_of(s, 0), 16, line_t);
    write_line(lba_of(s_next, 2), 3, line_u);
    u_backend.hold_drive[copy_a] = 1;
    u_backend.hold_drive[copy_b] = 1;
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH before two drive resets");
    wait_claim(line_t);
    repeat (2500) @(posedge core_clk);
    acks = u_backend.resets_acked[copy_b];
    resets = u_reference.count_drive_resets;
    logged = u_backend.egress_log[copy_b].size();
    u_backend.ready_pct = 0;
    u_backend.reset_drive(copy_b);
    wait_drive_resets(resets + 1);
    wait_walk();
    tickets.push_back(submit(make_desc(OP_READ, lba_of(stripe_on_pair(0, 43), 0), 1)));
    tickets.push_back(submit(make_desc(OP_FLUSH, lba_of(s_next, 0), 1)));
    foreach (tickets[i])
      wait_response(tickets[i], rsp);
    tickets.delete();
    repeat (100) @(posedge core_clk);
    u_backend.reset_drive(copy_b);
    wait_drive_resets(resets + 2);
    if (u_backend.resets_acked[copy_b] != acks)
      fail("the second RESET of a drive was not taken while its first RESET_ACK waited in egress");
    repeat (20) @(posedge core_clk);
    u_backend.ready_pct = 100;
    repeat (100) @(posedge core_clk);
    u_backend.hold_drive[copy_a] = 0;
    repeat (300) @(posedge core_clk);
    u_backend.hold_drive[copy_b] = 0;
    settle();
    if (u_backend.resets_acked[copy_b] != acks + 2)
      fail($sformatf("%0d RESET_ACKs for two RESETs of drive %0d", u_backend.resets_acked[copy_b] - acks, copy_b));
    check_stale_window(copy_b, logged);
    check_copies(s, line_t, 16'hffff);
    check_copies(s_next, line_u, 16'h001c);
    expect_command(OP_WRITE, lba_of(s, 0), 2, ADMIT, 0, "WRITE after two drive resets");
    expect_command(OP_ABORT, lba_of(s, 0), 2, ADMIT, 0, "ABORT after two drive resets");

    // a read completion that the drive sent before its RESET arrives after it
    u_backend.hold_drive[copy_a] = 1;
    u_backend.hold_drive[copy_b] = 1;
    expect_command(OP_READ, lba_of(s, 4), 1, ADMIT, 0, "READ of a clean line");
    repeat (40) @(posedge core_clk);
    if (u_reference.reads.size() != 1) begin
      fail($sformatf("%0d drive reads open after one READ of a clean line", u_reference.reads.size()));
    end else begin
      drive = u_reference.reads[0].drive;
      slot = u_reference.reads[0].slot;
      u_backend.reset_drive(drive);
      u_backend.send_bogus(drive, slot, 0);
    end
    repeat (100) @(posedge core_clk);
    u_backend.hold_drive[copy_a] = 0;
    u_backend.hold_drive[copy_b] = 0;
    settle();
    expect_command(OP_RELEASE, lba_of(s, 4), 1, ADMIT, 0, "RELEASE after READ_ERROR");

    // a READ waits in the egress skid when its drive resets
    u_backend.hold_drive[copy_a] = 1;
    u_backend.hold_drive[copy_b] = 1;
    u_backend.ready_pct = 0;
    repeat (4) @(posedge core_clk);
    command(OP_READ, lba_of(stripe_on_pair(0, 44), 0), 1, rsp);
    drive = int'(rsp[58:54]);
    if (kind_of(rsp) != ADMIT) begin
      fail($sformatf("READ miss with egress stalled: kind %0d reason %0d, expected ADMIT", rsp[18:16], rsp[25:22]));
    end else begin
      start = cycle;
      while (!(egr_valid && egr_cmd_valid && egr_cmd_drive == drive && egr_cmd_opcode == 2'd1) && cycle - start < 100)
        @(posedge core_clk);
      met = u_backend.resets_meeting_command[drive];
      logged = u_backend.egress_log[drive].size();
      resets = u_reference.count_drive_resets;
      u_backend.reset_drive(drive);
      wait_drive_resets(resets + 1);
      if (u_backend.resets_meeting_command[drive] != met + 1)
        fail($sformatf("the RESET of drive %0d was taken without its READ waiting at egress", drive));
      repeat (60) @(posedge core_clk);
    end
    u_backend.ready_pct = 100;
    u_backend.hold_drive[copy_a] = 0;
    u_backend.hold_drive[copy_b] = 0;
    settle();
    if (u_backend.egress_log[drive].size() != logged + 2)
      fail($sformatf("drive %0d got %0d commands after a RESET met its READ at egress, expected the READ and RESET_ACK",
                     drive, u_backend.egress_log[drive].size() - logged));
    else if (u_backend.egress_log[drive][logged].opcode != 2'd1 || !u_backend.egress_log[drive][logged].discarded ||
             u_backend.egress_log[drive][logged + 1].opcode != 2'd3)
      fail($sformatf("drive %0d after a RESET met its READ at egress: opcodes %0d and %0d, expected a discarded READ and then RESET_ACK",
                     drive, u_backend.egress_log[drive][logged].opcode, u_backend.egress_log[drive][logged + 1].opcode));
    audit_drives();
    check_counters();
  endtask

  // DDR read errors, drive errors
  task automatic test_ddr_error();
    int line;
    longint s;
    logic [63:0] rsp;
    int primary;
    int secondary;
    logic [35:0] rows [2];
    logic [31:0] replays;
    int errors;
    int resets;
    int started;
    longint start;

    bring_up(0, even_members());
    u_ddr.ready_pct = 60;
    u_ddr.valid_pct = 70;
    u_backend.ready_pct = 70;
    rsp_ready_pct = 70;

    s = stripe_in_set(20, 0);
    write_line(lba_of(s, 0), 4, line);
    u_ddr.inject_error(line, 2, 64);
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH into a DDR error");
    settle();
    if (u_ddr.errors_sent != 1)
      fail("the DDR error was not taken");
    command(OP_READ, lba_of(s, 0), 4, rsp);
    if (kind_of(rsp) != ADMIT || rsp[53:38] != 16'h000f)
      fail($sformatf("after a DDR error the line should stay dirty: kind %0d mask %h", rsp[18:16], rsp[53:38]));
    expect_command(OP_RELEASE, lba_of(s, 0), 1, ADMIT, 0, "RELEASE");
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH again");
    settle();
    check_copies(s, line, 16'h000f);

    // the replay after a drive reset meets a read error
    s = stripe_in_set(25, 0);
    write_line(lba_of(s, 0), 4, line);
    u_reference.map_stripe(36'(s), primary, secondary, rows[0], rows[1]);
    lite_read(REPLAYS, replays);
    errors = u_ddr.errors_sent;
    u_backend.hold_drive[primary] = 1;
    u_backend.hold_drive[secondary] = 1;
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH of a line to be replayed");
    wait_claim(line);
    repeat (200) @(posedge core_clk);
    resets = u_reference.count_drive_resets;
    started = u_reference.count_replays;
    u_backend.reset_drive(secondary);
    wait_drive_resets(resets + 1);
    u_backend.hold_drive[primary] = 0;
    u_backend.hold_drive[secondary] = 0;
    start = cycle;
    while (u_reference.count_replays == started && cycle - start < 20000)
      @(posedge core_clk);
    if (u_reference.count_replays == started)
      fail($sformatf("line %0d is not replayed after a drive reset", line));
    u_ddr.inject_error(line, 3, 10);
    wait_ddr_error(errors + 1, 20000);
    settle();
    lite_expect(REPLAYS, 32'hffffffff, replays + 1, "REPLAYS after a read error in a replay");
    check_kept_dirty(s, line, 16'h000f, "read error in a replay");

    // a drive error on a write keeps the line dirty
    s = stripe_in_set(21, 0);
    write_line(lba_of(s, 4), 2, line);
    u_backend.write_error_pct = 100;
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH into a drive error");
    settle();
    u_backend.write_error_pct = 0;
    command(OP_READ, lba_of(s, 4), 2, rsp);
    if (kind_of(rsp) != ADMIT || rsp[53:38] != 16'h0030)
      fail($sformatf("after a drive error the line should stay dirty: kind %0d mask %h", rsp[18:16], rsp[53:38]));
    expect_command(OP_RELEASE, lba_of(s, 4), 1, ADMIT, 0, "RELEASE");
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH again");

    // a drive error on a read
    u_backend.read_error_pct = 100;
    expect_command(OP_READ, lba_of(stripe_in_set(22, 0), 0), 2, ADMIT, 0, "READ miss into a drive error");
    settle();
    u_backend.read_error_pct = 0;

    // more lines through a slow DDR
    for (int k = 0; k < 4; k++)
      write_line(lba_of(stripe_in_set(30 + k, 0), 5 * k % 12), 3, line);
    expect_command(OP_FLUSH, 0, 1, ADMIT, 0, "FLUSH of every line", 1);
    settle();
    audit_drives();
    audit_sets('{20, 21, 25});
    check_counters();
  endtask

  // an entry aborted by a DDR read error and also marked for replay by a drive reset
  task automatic test_abort_reset();
    int line;
    longint s;
    int primary;
    int secondary;
    logic [35:0] rows [2];
    logic [31:0] replays;
    int errors;
    int resets;

    bring_up(0, even_members());
    u_ddr.ready_pct = 60;
    u_ddr.valid_pct = 70;
    u_backend.ready_pct = 70;
    rsp_ready_pct = 70;

    // the ABORTs of a read error wait for their completions when copy B's drive resets
    s = stripe_in_set(23, 0);
    write_line(lba_of(s, 0), 4, line);
    u_reference.map_stripe(36'(s), primary, secondary, rows[0], rows[1]);
    lite_read(REPLAYS, replays);
    errors = u_ddr.errors_sent;
    u_backend.hold_drive[primary] = 1;
    u_backend.hold_drive[secondary] = 1;
    u_ddr.inject_error(line, 1, 30);
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH into a DDR error");
    wait_ddr_error(errors + 1);
    repeat (300) @(posedge core_clk);
    resets = u_reference.count_drive_resets;
    u_backend.reset_drive(secondary);
    wait_drive_resets(resets + 1);
    repeat (100) @(posedge core_clk);
    u_backend.hold_drive[primary] = 0;
    u_backend.hold_drive[secondary] = 0;
    settle();
    lite_expect(REPLAYS, 32'hffffffff, replays, "REPLAYS after a drive reset of an aborted destage");
    check_kept_dirty(s, line, 16'h000f, "drive reset while the ABORTs wait");

    // copy B's drive resets first, and the same fetch then meets a read error
    s = stripe_in_set(24, 0);
    write_line(lba_of(s, 0), 16, line);
    u_reference.map_stripe(36'(s), primary, secondary, rows[0], rows[1]);
    lite_read(REPLAYS, replays);
    errors = u_ddr.errors_sent;
    u_backend.hold_drive[primary] = 1;
    u_backend.hold_drive[secondary] = 1;
    u_ddr.inject_error(line, 12, 5);
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH of a line whose drive will reset");
    wait_claim(line);
    repeat (600) @(posedge core_clk);
    resets = u_reference.count_drive_resets;
    u_backend.reset_drive(secondary);
    wait_drive_resets(resets + 1);
    wait_ddr_error(errors + 1, 20000);
    repeat (300) @(posedge core_clk);
    u_backend.hold_drive[primary] = 0;
    u_backend.hold_drive[secondary] = 0;
    settle();
    lite_expect(REPLAYS, 32'hffffffff, replays, "REPLAYS after a read error in a destage marked for replay");
    check_kept_dirty(s, line, 16'hffff, "read error after a drive reset");
    audit_drives();
    audit_sets('{23, 24});
    check_counters();
  endtask

  // core reset in mid-traffic, recovery pass, first command after enable
  task automatic test_core_reset();
    int line_a;
    int line_b;
    int line_c;
    int accepted;
    longint sa;
    longint sb;
    longint sc;
    logic [31:0] data;
    int resp;
    logic [63:0] rsp;
    int ticket;
    int first;
    longint release_cycle;
    int line_d;
    longint sd;
    int admits;
    int tickets [$];
    int last_slot [32];
    int drive;
    logic [31:0] depth;

    bring_up(0, even_members());
    sa = stripe_in_set(40, 0);
    sb = stripe_in_set(41, 0);
    sc = stripe_in_set(42, 0);
    write_line(lba_of(sa, 0), 4, line_a);
    write_line(lba_of(sb, 0), 4, line_b);
    command(OP_WRITE, lba_of(sc, 0), 2, rsp);
    line_c = line_field(rsp);
    expect_command(OP_READ, lba_of(sa, 0), 4, ADMIT, 0, "READ hit before the reset");
    u_backend.hold_all = 1;
    expect_command(OP_FLUSH, lba_of(sb, 0), 1, ADMIT, 0, "FLUSH before the reset");
    wait_claim(line_b);
    expect_command(OP_READ, lba_of(stripe_in_set(43, 0), 0), 2, ADMIT, 0, "READ miss before the reset");
    for (int pair = 0; pair < members / 2; pair++)
      for (int k = 0; k < 2; k++)
        expect_command(OP_READ, lba_of(stripe_on_pair(2 * pair, k), 0), 1, ADMIT, 0, "READ miss on every drive");

    // a WRITE in the pipeline and a lite read waiting for the core when the reset falls
    for (int k = 0; k < 4; k++)
      void'(submit(make_desc(OP_READ, lba_of(sa, 0), 1)));
    ticket = submit(make_desc(OP_WRITE, lba_of(stripe_in_set(44, 0), 0), 1));
    while (!ticket_seq.exists(ticket))
      @(posedge core_clk);
    // the second lite read waits behind the unanswered first one and is served in reset
    u_lite.read_address(MEMBERS, accepted);
    while (!lite_rvalid)
      @(posedge core_clk);
    u_lite.read_address(MEMBERS, accepted);
    if (!accepted)
      fail("a second lite read is not taken while the first waits for rready");
    ingress_open = 0;
    core_rst_n = 0;
    u_reference.core_reset();
    cmd_queue.delete();
    ticket_queue.delete();
    u_backend.hold_all = 0;
    u_lite.read_data(data, resp);
    if (resp != OKAY || data[4:0] != members)
      fail($sformatf("lite read answered before a core reset: response %0d data %h", resp, data));
    u_lite.read_data(data, resp);
    if (resp != SLVERR || data != 0)
      fail($sformatf("lite read served in a core reset: response %0d data %h, expected SLVERR and 0", resp, data));
    repeat (10) @(posedge core_clk);

    // the first cycle after the reset: a command, a completion and a lite read are offered
    first = submit(make_desc(OP_COMMIT, lba_of(sc, 0), 2));
    u_backend.send_bogus(member_table[0], 5, 0);
    @(negedge core_clk);
    core_rst_n = 1;
    release_cycle = cycle;
    $display("core reset released at cycle %0d", release_cycle);
    lite_read(STATUS, data);
    if (u_reference.last_bogus_cycle < release_cycle || u_reference.last_bogus_cycle > release_cycle + 8)
      fail($sformatf("a completion offered at the end of a core reset was taken at cycle %0d, release at %0d",
                     u_reference.last_bogus_cycle, release_cycle));
    if (data[1] || data[2])
      fail($sformatf("STATUS after a core reset reads %h: ingress open or pass done", data));
    repeat (20) @(posedge core_clk);
    if (ticket_seq.exists(first))
      fail("a command was accepted before CTRL.enable");

    // firmware: configuration, recovery pass, then enable
    configure(0, even_members());
    lite_write(CTRL, ctrl | CTRL_RECOVER);
    wait_walker();
    u_reference.recover_done();
    lite_expect(STATUS, 32'h0000000f, 32'h00000004, "STATUS after the recovery pass");
    begin
      int quiet;
      quiet = 0;
      while (quiet < 300) begin
        @(posedge core_clk);
        quiet = (u_backend.idle() && u_ddr.pending_bursts() == 0 && !egr_valid) ? quiet + 1 : 0;
      end
    end
    audit_unknown();
    audit_sets('{40});
    enable();
    wait_response(first, rsp);
    if (kind_of(rsp) != ERROR || int'(rsp[25:22]) != 3)
      fail($sformatf("COMMIT of a fill cleared by the recovery pass: kind %0d reason %0d, expected ERROR 3",
                     rsp[18:16], rsp[25:22]));
    write_line(lba_of(sc, 0), 2, line_c);
    for (int k = 0; k < 3; k++)
      expect_command(OP_READ, lba_of(sa, 0), 4, ADMIT, 0, "READ hit after the holds were cleared");
    expect_command(OP_READ, lba_of(sa, 0), 4, STALL, 6, "fourth hold");
    for (int k = 0; k < 3; k++)
      expect_command(OP_RELEASE, lba_of(sa, 0), 1, ADMIT, 0, "RELEASE");
    expect_command(OP_WRITE, lba_of(sb, 0), 2, ADMIT, 0, "WRITE to the replayed line");
    expect_command(OP_ABORT, lba_of(sb, 0), 2, ADMIT, 0, "ABORT");

    // every queue filled by back-to-back READ misses beside a destage, with each drive once as copy A
    for (int swap = 0; swap < 2; swap++) begin
      if (swap == 1) begin
        lite_write(CTRL, ctrl & ~CTRL_ENABLE);
        ingress_open = 0;
        ingress_closed_cycle = cycle;
        for (int pair = 0; pair < members / 2; pair++) begin
          drive = member_table[2 * pair];
          member_table[2 * pair] = member_table[2 * pair + 1];
          member_table[2 * pair + 1] = drive;
        end
        configure(0, members);
        enable();
      end
      for (int pair = 0; pair < members / 2; pair++) begin
        sd = stripe_on_pair(2 * pair, 9 + swap);
        write_line(lba_of(sd, 0), 2, line_d);
        settle();
        u_backend.hold_all = 1;
        void'(submit(make_desc(OP_FLUSH, lba_of(sd, 0), 1)));
        for (int k = 0; k < 70; k++)
          tickets.push_back(submit(make_desc(OP_READ, lba_of(stripe_on_pair(2 * pair, 100 + k), k % 16), 1)));
        admits = 0;
        last_slot = '{default: -1};
        foreach (tickets[i]) begin
          wait_response(tickets[i], rsp);
          if (kind_of(rsp) == ADMIT) begin
            admits++;
            drive = int'(rsp[58:54]);
            if (int'(rsp[63:59]) <= last_slot[drive])
              fail($sformatf("READ miss %0d got slot %0d on drive %0d after slot %0d, which is not the lowest free",
                             i, rsp[63:59], drive, last_slot[drive]));
            last_slot[drive] = int'(rsp[63:59]);
          end else if (kind_of(rsp) != STALL || int'(rsp[25:22]) != 5) begin
            fail($sformatf("READ miss %0d on a filling pair: kind %0d reason %0d, expected ADMIT or STALL 5", i,
                           rsp[18:16], rsp[25:22]));
          end
        end
        tickets.delete();
        if (admits > 64 || admits < 62)
          fail($sformatf("%0d READ misses admitted beside a destage on pair %0d", admits, pair));
        for (int m = 0; m < 2; m++) begin
          lite_read(DRIVE_DEPTH + 4 * member_table[2 * pair + m], depth);
          if (depth != 32)
            fail($sformatf("drive %0d of a full pair has depth %0d", member_table[2 * pair + m], depth));
        end
        u_backend.hold_all = 0;
        settle();
        check_copies(sd, line_d, 16'h0003);
      end
    end
    expect_command(OP_FLUSH, 0, 1, ADMIT, 0, "FLUSH of every line", 1);
    settle();
    audit_drives();
    audit_sets('{40, 41, 42});
    check_counters();
  endtask

  // lite reset alone and fabric reset alone, in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] commands_before;
    int resp;
    int accepted;
    longint edges;

    bring_up(0, even_members());
    u_backend.delay_max = 60;
    fork
      random_host(500, 4, 6, 3);
      begin
        repeat (600) @(posedge core_clk);
        lite_read(COMMANDS, commands_before);
        fork
          u_lite.write(WINDOW, 32'h0000_0120, 4'hf, resp);
          begin
            repeat (3) @(posedge core_clk);
            @(negedge core_clk);
            lite_rst_n = 0;
          end
        join
        repeat (12) @(posedge core_clk);
        @(negedge core_clk);
        lite_rst_n = 1;
        edges = u_lite.edges;
        u_lite.read_address(CTRL, accepted);
        if (u_lite.edges - edges > 8)
          fail($sformatf("first lite read after a lite reset taken at lite edge %0d", u_lite.edges - edges));
        u_lite.read_data(data, resp);
        if (data[1:0] != ctrl[1:0])
          fail($sformatf("CTRL reads %h after a lite reset, expected %h", data, ctrl));
        lite_expect(MEMBERS, 32'h1f, members, "MEMBERS kept over a lite reset");
        lite_read(COMMANDS, data);
        if (data < commands_before)
          fail($sformatf("COMMANDS fell from %0d to %0d over a lite reset", commands_before, data));
        repeat (500) @(posedge core_clk);
        @(negedge fab_clk);
        fab_rst_n = 0;
        repeat (6) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1;
        repeat (200) @(posedge core_clk);
        lite_expect(STATUS, 32'h2, 32'h2, "ingress open after a fabric reset");
      end
    join
    settle();
    audit_drives();
    check_counters();
  endtask

  // registers, window, cold clear and the recovery pass from restored maps
  task automatic test_lite();
    logic [31:0] data;
    logic [127:0] word;
    logic [127:0] tag_word;
    logic [127:0] dirty_word;
    int line;
    int set;
    longint s;
    longint second;
    logic [63:0] rsp;
    int ticket;

    bring_up(1, 5);
    phase_slip = 1;
    repeat (8) @(posedge core_clk);
    lite_expect(MEMBERS, 32'h1f, 5, "MEMBERS");
    for (int i = 0; i < num_drives; i++)
      lite_expect(MEMBER + 4 * i, 32'h1f, member_table[i], "MEMBER");
    lite_expect(DDR_BASE, 32'hf, ddr_base, "DDR_BASE");
    lite_expect(CTRL, 32'h1f, CTRL_ENABLE | CTRL_RAID1E, "CTRL");
    lite_expect(STATUS, 32'h0000100f, 32'h6, "STATUS");
    lite_expect(DRIVE_BLOCKED, 32'hffffffff, 0, "DRIVE_BLOCKED");

    // strobes, unmapped addresses
    lite_write(WINDOW_DATA, 32'h11223344);
    lite_write(WINDOW_DATA, 32'haabbccdd, OKAY, 4'b0101);
    lite_expect(WINDOW_DATA, 32'hffffffff, 32'h11bb33dd, "WINDOW_DATA after a strobed write");
    for (int k = 0; k < 4; k++)
      lite_write(WINDOW_DATA + 4 * k, 32'h5a5a5a5a ^ (32'h01020304 * (k + 1)));
    lite_write(DDR_BASE, ddr_base);
    for (int k = 0; k < 4; k++)
      lite_expect(WINDOW_DATA + 4 * k, 32'hffffffff, 32'h5a5a5a5a ^ (32'h01020304 * (k + 1)),
                  "WINDOW_DATA after a write to another register");
    lite_read(12'h018, data, SLVERR);
    lite_write(12'h018, 32'h1, SLVERR);
    lite_read(MEMBER + 4 * num_drives, data, SLVERR);
    lite_read(DRIVE_DEPTH + 4 * num_drives, data, SLVERR);
    lite_read(12'hffc, data, SLVERR);

    // member count checks
    lite_write(CTRL, ctrl & ~CTRL_RAID1E);
    lite_expect(STATUS, 32'h8, 32'h8, "five members in RAID-10 are invalid");
    lite_write(CTRL, ctrl);
    lite_expect(STATUS, 32'h8, 32'h0, "five members in RAID-1E are valid");
    lite_write(MEMBERS, 1);
    lite_expect(STATUS, 32'h8, 32'h8, "one member is invalid");
    lite_write(MEMBERS, members);

    // traffic for the counters
    for (int k = 0; k < 6; k++)
      write_line(lba_of(stripe_in_set(50 + k, 0), k), 3, line);
    expect_command(OP_FLUSH, lba_of(stripe_in_set(50, 0), 0), 1, ADMIT, 0, "FLUSH");
    u_backend.hold_all = 1;
    for (int k = 0; k < 5; k++)
      expect_command(OP_READ, lba_of(stripe_in_set(60 + k, 0), 0), 1, ADMIT, 0, "READ miss");
    repeat (200) @(posedge core_clk);
    for (int d = 0; d < num_drives; d++)
      lite_expect(DRIVE_DEPTH + 4 * d, 32'hffffffff, u_reference.used_slots(d), "DRIVE_DEPTH");
    u_backend.hold_all = 0;
    u_backend.send_bogus(member_table[2], 17, 1);
    settle();
    for (int d = 0; d < num_drives; d++)
      lite_expect(DRIVE_COMMANDS + 4 * d, 32'hffffffff, u_backend.commands_to_drive[d], "DRIVE_COMMANDS");
    check_counters();
    for (int k = 0; k < 6; k++)
      audit_set(50 + k);

    // firmware restores a set through the window, then the recovery pass replays it
    ctrl = ctrl & ~CTRL_ENABLE;
    lite_write(CTRL, ctrl);
    ingress_open = 0;
    ingress_closed_cycle = cycle;
    set = 77;
    s = stripe_in_set(set, 2);
    second = stripe_in_set(set, 3);
    tag_word = '0;
    tag_word[32 * 1 +: 32] = {2'd0, 2'd2, 1'b1, 1'b1, s[35:10]};
    tag_word[32 * 3 +: 32] = {2'd1, 2'd0, 1'b0, 1'b1, second[35:10]};
    window_write(0, set % 4, set / 4, tag_word);
    dirty_word = '0;
    dirty_word[16 * 1 +: 16] = 16'h00f0;
    dirty_word[16 * 3 +: 16] = 16'h0f00;
    window_write(1, set % 4, set / 4, dirty_word);
    window_read(2, set % 2, (set / 2) % 256, word);
    word[16 * (set / 512) + 4 * 1 +: 4] = 4'b1011;
    word[16 * (set / 512) + 4 * 3 +: 4] = 4'b0110;
    window_write(2, set % 2, (set / 2) % 256, word);
    u_reference.load_set(set, tag_word, dirty_word[63:0], word[16 * (set / 512) +: 16]);
    audit_set(set);
    u_reference.expect_recovery();
    lite_write(CTRL, ctrl | CTRL_RECOVER);
    wait_walker();
    u_reference.recover_done();
    enable();
    settle();
    audit_set(set);
    check_copies(s, set * 4 + 1, 16'h00f0);
    check_copies(second, set * 4 + 3, 16'h0f00);
    expect_command(OP_READ, lba_of(s, 4), 4, ADMIT, 0, "READ of the replayed line");
    expect_command(OP_RELEASE, lba_of(s, 4), 1, ADMIT, 0, "RELEASE");
    settle();

    // cold clear
    ctrl = ctrl & ~CTRL_ENABLE;
    lite_write(CTRL, ctrl);
    ingress_open = 0;
    ingress_closed_cycle = cycle;
    lite_write(CTRL, ctrl | CTRL_CLEAR);
    wait_walker();
    u_reference.cold_clear();
    enable();
    audit_sets('{set, 50});
    expect_command(OP_RELEASE, lba_of(stripe_in_set(50, 0), 0), 1, ERROR, 5, "RELEASE after a cold clear");
    settle();
    audit_drives();
    check_counters();

    // enough commands to carry COMMANDS and ERRORS into their upper halves
    for (int chunk = 0; chunk < 17; chunk++) begin
      for (int k = 0; k < 4096; k++)
        ticket = submit(make_desc(0, 0, 1));
      wait_response(ticket, rsp);
    end
    check_counters();
  endtask

  // a host retrying a stalled WRITE while the line destages, and the sweep
  task automatic test_retry();
    int line;
    int line_x;
    longint s;
    int tickets [$];
    logic [63:0] rsp;
    logic admitted;
    longint start;
    logic [127:0] word;
    logic [31:0] status;
    logic sweep_seen;

    bring_up(0, even_members());
    s = stripe_in_set(90, 0);
    write_line(lba_of(s, 0), 16, line_x);
    expect_command(OP_FLUSH, lba_of(s, 0), 1, ADMIT, 0, "FLUSH of a full line");
    wait_claim(line_x);

    // the storm keeps the ingress full with the same WRITE
    admitted = 0;
    start = cycle;
    fork
      while (!admitted) begin
        if (cmd_queue.size() < 3)
          tickets.push_back(submit(make_desc(OP_WRITE, lba_of(s, 0), 16)));
        @(posedge core_clk);
        forever begin
          if (tickets.size() == 0)
            break;
          if (!answered(tickets[0]))
            break;
          rsp = response_of(tickets[0]);
          if (kind_of(rsp) == ADMIT)
            admitted = 1;
          void'(tickets.pop_front());
        end
        if (cycle - start > 20000) begin
          fail("a retried WRITE is never admitted while the line destages");
          break;
        end
      end
      begin
        repeat (500) @(posedge core_clk);
        window_read(0, 1, 3, word);
      end
    join
    while (tickets.size() > 0) begin
      wait_response(tickets[0], rsp);
      void'(tickets.pop_front());
    end
    $display("retry: WRITE admitted %0d cycles after the destage started", cycle - start);
    u_ddr.host_write(line_x, 16'hffff);
    expect_command(OP_COMMIT, lba_of(s, 0), 16, ADMIT, 0, "COMMIT after the storm");

    // sweep of every dirty line
    for (int k = 0; k < 6; k++)
      write_line(lba_of(stripe_in_set(120 + 7 * k, k), 2 * k), 2, line);
    u_backend.hold_all = 1;
    expect_command(OP_FLUSH, 0, 1, ADMIT, 0, "FLUSH of every line", 1);
    sweep_seen = 0;
    repeat (4) begin
      lite_read(STATUS, status);
      sweep_seen |= status[12] || status[11:8] != 0;
    end
    if (!sweep_seen)
      fail("STATUS shows neither a sweep nor a busy entry after FLUSH of every line");
    u_backend.hold_all = 0;
    settle();
    audit_drives();
    for (int k = 0; k < 6; k++)
      audit_set(120 + 7 * k);
    check_counters();
  endtask

  // random traffic against the reference
  task automatic test_random();
    if (seed % 2 == 1)
      bring_up(1, (num_drives - 1) | 1);
    else
      bring_up(0, even_members());
    u_backend.delay_min = 2;
    u_backend.delay_max = 80;
    u_backend.stall_period = 1200;
    u_backend.write_error_pct = 2;
    u_backend.read_error_pct = 2;
    u_ddr.ready_pct = 80;
    u_ddr.valid_pct = 85;
    rsp_ready_pct = 85;
    random_host(1500, 4, 7, 4, 700);
    settle(150000);
    for (int k = 0; k < 4; k++)
      audit_set(1 + 3 * k);
    audit_drives();
    check_counters();
  endtask

  // run control
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    u_backend.trace = $test$plusargs("trace");
    void'($urandom(seed));
    reset_all();
    probe_drives();
    shuffle_table(num_drives);
    case (test_name)
      "workload": test_workload();
      "commands": test_commands();
      "mapping": test_mapping();
      "drive_reset": test_drive_reset();
      "ddr_error": test_ddr_error();
      "abort_reset": test_abort_reset();
      "core_reset": test_core_reset();
      "resets": test_resets();
      "lite": test_lite();
      "retry": test_retry();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("checked: %0d immediate responses (%0d with a race allowed), %0d balancer choices, %0d egress data beats",
             u_reference.responses_checked, u_reference.responses_raced, u_reference.balancer_checked,
             u_backend.data_beats);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish;
  end

  initial begin
    #(real'(WATCHDOG_CYCLES) * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL: watchdog");
    $finish;
  end
endmodule
