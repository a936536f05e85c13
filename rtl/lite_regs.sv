module lite_regs
  import melkweg_wc_pkg::*;
#(
  parameter int NUM_DRIVES = 16
) (
  input  logic                                  lite_clk,
  input  logic                                  lite_rst_n_q,
  input  logic                                  lite_rst_async_n,
  input  logic                                  core_clk,
  input  logic                                  rst_n_q,
  input  logic                                  core_rst_async_n,
  input  logic                                  lite_enable_q,

  input  logic                                  lite_awvalid,
  output logic                                  lite_awready,
  input  logic [LITE_ADDR_W-1:0]                lite_awaddr,
  input  logic                                  lite_wvalid,
  output logic                                  lite_wready,
  input  logic [31:0]                           lite_wdata,
  input  logic [3:0]                            lite_wstrb,
  output logic                                  lite_bvalid,
  input  logic                                  lite_bready,
  output logic [1:0]                            lite_bresp,
  input  logic                                  lite_arvalid,
  output logic                                  lite_arready,
  input  logic [LITE_ADDR_W-1:0]                lite_araddr,
  output logic                                  lite_rvalid,
  input  logic                                  lite_rready,
  output logic [31:0]                           lite_rdata,
  output logic [1:0]                            lite_rresp,

  output logic                                  cfg_enable,
  output logic [DRIVE_W-1:0]                    cfg_member_count,
  output logic [NUM_DRIVES-1:0][DRIVE_W-1:0]    cfg_members,
  output logic [3:0]                            cfg_ddr_base,

  output logic                                  start_recover,
  output logic                                  start_clear,
  output logic                                  window_go,
  output logic [1:0]                            window_map,
  output logic [1:0]                            window_bank,
  output logic [7:0]                            window_row,
  output logic                                  window_write,
  output logic [127:0]                          window_data,
  input  logic                                  window_load,
  input  logic [127:0]                          window_result,

  input  logic                                  walker_busy,
  input  logic                                  ingress_open,
  input  logic                                  pass_done,
  input  logic [3:0]                            entries_busy,
  input  logic                                  sweep_running,
  input  logic [NUM_DRIVES-1:0]                 drive_blocked,
  input  logic [NUM_DRIVES-1:0][5:0]            drive_depth,

  input  logic                                  ev_command,
  input  logic                                  ev_admit,
  input  logic                                  ev_stall,
  input  logic                                  ev_error,
  input  logic                                  ev_destage,
  input  logic                                  ev_read_error,
  input  logic                                  ev_dropped,
  input  logic                                  ev_drive_reset,
  input  logic                                  ev_replay,
  input  logic                                  command_sent,
  input  logic [DRIVE_W-1:0]                    command_drive
);

  localparam int COUNTERS = 9;

  localparam logic [3:0] PAGE_CONFIG = 4'h0;
  localparam logic [3:0] PAGE_COUNTERS = 4'h1;
  localparam logic [3:0] PAGE_DRIVE_COMMANDS = 4'h2;
  localparam logic [3:0] PAGE_DRIVE_DEPTH = 4'h3;

  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_BLOCKED = 6'h02;
  localparam logic [5:0] WORD_MEMBERS = 6'h03;
  localparam logic [5:0] WORD_DDR_BASE = 6'h04;
  localparam logic [5:0] WORD_WINDOW = 6'h05;
  localparam logic [5:0] WORD_WINDOW_DATA = 6'h08;
  localparam logic [5:0] WORD_MEMBER = 6'h10;
  localparam logic [5:0] WORD_DRIVES = 6'(NUM_DRIVES);
  localparam logic [5:0] WORD_COUNTERS = 6'(COUNTERS);

  // a misaligned address maps to nothing
  function automatic logic register_mapped(input logic [LITE_ADDR_W-1:0] address);
    logic [3:0] page;
    logic [5:0] word;
    page = address[11:8];
    word = address[7:2];
    if (address[1:0] != 2'd0) begin
      page = 4'hf;
    end
    case (page)
      PAGE_CONFIG: register_mapped = (word <= WORD_WINDOW) || (word[5:2] == WORD_WINDOW_DATA[5:2]) || ((word >= WORD_MEMBER) && (word - WORD_MEMBER < WORD_DRIVES));
      PAGE_COUNTERS: register_mapped = word < WORD_COUNTERS;
      PAGE_DRIVE_COMMANDS: register_mapped = word < WORD_DRIVES;
      PAGE_DRIVE_DEPTH: register_mapped = word < WORD_DRIVES;
      default: register_mapped = 1'b0;
    endcase
  endfunction

  logic                   lite_open;
  logic                   aw_held;
  logic                   w_held;
  logic                   ar_held;
  logic                   b_valid_q;
  logic                   r_valid_q;
  logic                   b_error_q;
  logic                   r_error_q;
  logic [31:0]            r_data_q;
  logic [LITE_ADDR_W-1:0] aw_addr_q;
  logic [LITE_ADDR_W-1:0] ar_addr_q;
  logic [31:0]            w_data_q;
  logic [3:0]             w_strb_q;
  logic                   write_request;
  logic                   read_request;

  logic                   core_write_error_q;
  logic                   core_read_error_q;
  logic [31:0]            core_read_data_q;

  // lite port
  // readies fall at the asynchronous assertion of either reset. They rise one lite edge
  // after the lite synchronizer releases, because the handshake flops still clear at that edge.
  assign lite_open = lite_rst_n_q & lite_rst_async_n & core_rst_async_n;
  assign lite_awready = ~aw_held & lite_open;
  assign lite_wready = ~w_held & lite_open;
  assign lite_arready = ~ar_held & lite_open;
  assign lite_bvalid = b_valid_q & lite_rst_async_n;
  assign lite_rvalid = r_valid_q & lite_rst_async_n;
  assign lite_bresp = {b_error_q, 1'b0};
  assign lite_rresp = {r_error_q, 1'b0};
  assign lite_rdata = r_data_q;

  // a request stays visible to the core side from one lite edge to the next. The core
  // side answers it in the cycle after the first edge, so the next edge completes it.
  assign write_request = aw_held & w_held & ~b_valid_q;
  assign read_request = ar_held & ~r_valid_q;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n_q) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      b_error_q <= 1'b0;
      r_error_q <= 1'b0;
      r_data_q <= '0;
    end else begin
      if (lite_awvalid & lite_awready) begin
        aw_held <= 1'b1;
      end
      if (lite_wvalid & lite_wready) begin
        w_held <= 1'b1;
      end
      if (lite_bvalid & lite_bready) begin
        b_valid_q <= 1'b0;
      end
      if (write_request) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        b_valid_q <= 1'b1;
        b_error_q <= core_write_error_q;
      end

      if (lite_arvalid & lite_arready) begin
        ar_held <= 1'b1;
      end
      if (lite_rvalid & lite_rready) begin
        r_valid_q <= 1'b0;
      end
      if (read_request) begin
        ar_held <= 1'b0;
        r_valid_q <= 1'b1;
        r_error_q <= core_read_error_q;
        r_data_q <= core_read_data_q;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_awvalid & lite_awready) begin
      aw_addr_q <= lite_awaddr;
    end
    if (lite_wvalid & lite_wready) begin
      w_data_q <= lite_wdata;
      w_strb_q <= lite_wstrb;
    end
    if (lite_arvalid & lite_arready) begin
      ar_addr_q <= lite_araddr;
    end
  end

  // core side decode
  logic       write_fire;
  logic       read_fire;
  logic [3:0] write_page;
  logic [5:0] write_word;
  logic       write_config;
  logic       write_low_byte;
  logic       write_ctrl;

  assign write_fire = lite_enable_q & write_request;
  assign read_fire = lite_enable_q & read_request;
  assign write_page = aw_addr_q[11:8];
  assign write_word = aw_addr_q[7:2];
  assign write_config = write_fire & (write_page == PAGE_CONFIG);
  assign write_low_byte = write_config & w_strb_q[0];
  assign write_ctrl = write_low_byte & (write_word == WORD_CTRL);

  // configuration
  logic        cfg_raid1e;
  logic [12:0] window_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      cfg_enable <= 1'b0;
      cfg_raid1e <= 1'b0;
      cfg_member_count <= '0;
      cfg_ddr_base <= '0;
      window_q <= '0;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= w_data_q[0];
        cfg_raid1e <= w_data_q[1];
      end
      if (write_low_byte & (write_word == WORD_MEMBERS)) begin
        cfg_member_count <= w_data_q[DRIVE_W-1:0];
      end
      if (write_low_byte & (write_word == WORD_DDR_BASE)) begin
        cfg_ddr_base <= w_data_q[3:0];
      end
      if (write_low_byte & (write_word == WORD_WINDOW)) begin
        window_q[7:0] <= w_data_q[7:0];
      end
      if (write_config & w_strb_q[1] & (write_word == WORD_WINDOW)) begin
        window_q[12:8] <= w_data_q[12:8];
      end
    end
  end

  assign window_map = window_q[1:0];
  assign window_bank = window_q[3:2];
  assign window_row = window_q[11:4];
  assign window_write = window_q[12];

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      cfg_members <= '0;
    end else begin
      for (int i = 0; i < NUM_DRIVES; i++) begin
        if (write_low_byte & (write_word == WORD_MEMBER + 6'(i))) begin
          cfg_members[i] <= w_data_q[DRIVE_W-1:0];
        end
      end
    end
  end

  // window data, loaded by firmware or by a window read
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      window_data <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_config & w_strb_q[b] & (write_word == WORD_WINDOW_DATA + 6'(k))) begin
            window_data[32*k+8*b+:8] <= w_data_q[8*b+:8];
          end
        end
      end
      if (window_load) begin
        window_data <= window_result;
      end
    end
  end

  // walker start pulses
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      start_recover <= 1'b0;
      start_clear <= 1'b0;
      window_go <= 1'b0;
    end else begin
      start_recover <= write_ctrl & w_data_q[2];
      start_clear <= write_ctrl & w_data_q[3];
      window_go <= write_ctrl & w_data_q[4];
    end
  end

  // event counters
  // Events are registered first, so the pulses from the units reach no counter's carry logic.
  // Each count is two 16-bit halves, and a flag kept beside the low half says that it is all
  // ones, so the high half takes its carry from a register.
  logic [COUNTERS-1:0]             events;
  logic [COUNTERS-1:0]             events_q;
  logic [COUNTERS-1:0][31:0]       event_count;
  logic [COUNTERS-1:0]             low_full;

  assign events = {ev_replay, ev_drive_reset, ev_dropped, ev_read_error, ev_destage, ev_error, ev_stall, ev_admit, ev_command};

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!rst_n_q) begin
        event_count[i] <= '0;
        low_full[i] <= 1'b0;
      end else begin
        if (events_q[i]) begin
          event_count[i][15:0] <= event_count[i][15:0] + 16'd1;
          low_full[i] <= (event_count[i][15:0] == 16'hfffe);
        end
        if (events_q[i] & low_full[i]) begin
          event_count[i][31:16] <= event_count[i][31:16] + 16'd1;
        end
      end
    end
  end

  // drive command counters, one incrementer for all drives
  // The count of the sent command's drive is read at the first edge and written back, one or two
  // higher, at the second. Two higher is for a command whose drive the one ahead of it is still
  // writing, because the read at the first edge then missed that write. The carries out of the
  // low half for both steps are found at the first edge too.
  logic                            command_sent_q;
  logic [DRIVE_W-1:0]              command_drive_q;
  logic [31:0]                     command_count_q;
  logic                            command_twice_q;
  logic                            carry_one_q;
  logic                            carry_two_q;
  logic                            command_carry;
  logic [NUM_DRIVES-1:0][31:0]     drive_commands;
  logic [31:0]                     drive_count;

  always_comb begin
    drive_count = '0;
    for (int d = 0; d < NUM_DRIVES; d++) begin
      if (command_drive == DRIVE_W'(d)) begin
        drive_count = drive_commands[d];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      command_sent_q <= 1'b0;
    end else begin
      command_sent_q <= command_sent;
    end
  end

  always_ff @(posedge core_clk) begin
    command_drive_q <= command_drive;
    command_count_q <= drive_count;
    command_twice_q <= command_sent_q & (command_drive_q == command_drive);
    carry_one_q <= (drive_count[15:0] == 16'hffff);
    carry_two_q <= (drive_count[15:1] == 15'h7fff);
  end

  assign command_carry = command_twice_q ? carry_two_q : carry_one_q;

  for (genvar d = 0; d < NUM_DRIVES; d++) begin : g_drive_count
    always_ff @(posedge core_clk) begin
      if (!rst_n_q) begin
        drive_commands[d] <= '0;
      end else if (command_sent_q & (command_drive_q == DRIVE_W'(d))) begin
        drive_commands[d][15:0] <= command_count_q[15:0] + {14'd0, command_twice_q, ~command_twice_q};
        drive_commands[d][31:16] <= command_count_q[31:16] + {15'd0, command_carry};
      end
    end
  end

  // read mux
  logic        count_invalid;
  logic [31:0] status_value;
  logic [3:0]  read_page;
  logic [5:0]  read_word;
  logic [5:0]  member_index;
  logic [31:0] read_value;

  assign count_invalid = (cfg_member_count < DRIVE_W'(2)) | (cfg_member_count > DRIVE_W'(NUM_DRIVES)) | (~cfg_raid1e & cfg_member_count[0]);
  assign status_value = {19'd0, sweep_running, entries_busy, 4'd0, count_invalid, pass_done, ingress_open, walker_busy};
  assign read_page = ar_addr_q[11:8];
  assign read_word = ar_addr_q[7:2];
  assign member_index = read_word - WORD_MEMBER;

  always_comb begin
    read_value = '0;
    case (read_page)
      PAGE_CONFIG: begin
        case (read_word)
          WORD_CTRL: read_value = {30'd0, cfg_raid1e, cfg_enable};
          WORD_STATUS: read_value = status_value;
          WORD_BLOCKED: read_value = 32'(drive_blocked);
          WORD_MEMBERS: read_value = 32'(cfg_member_count);
          WORD_DDR_BASE: read_value = 32'(cfg_ddr_base);
          WORD_WINDOW: read_value = 32'(window_q);
          WORD_WINDOW_DATA: read_value = window_data[31:0];
          WORD_WINDOW_DATA + 6'd1: read_value = window_data[63:32];
          WORD_WINDOW_DATA + 6'd2: read_value = window_data[95:64];
          WORD_WINDOW_DATA + 6'd3: read_value = window_data[127:96];
          default: begin
            if ((read_word >= WORD_MEMBER) && (member_index < WORD_DRIVES)) begin
              read_value = 32'(cfg_members[member_index]);
            end
          end
        endcase
      end
      PAGE_COUNTERS: begin
        if (read_word < WORD_COUNTERS) begin
          read_value = event_count[read_word];
        end
      end
      PAGE_DRIVE_COMMANDS: begin
        if (read_word < WORD_DRIVES) begin
          read_value = drive_commands[read_word];
        end
      end
      PAGE_DRIVE_DEPTH: begin
        if (read_word < WORD_DRIVES) begin
          read_value = 32'(drive_depth[read_word]);
        end
      end
      default: read_value = '0;
    endcase
  end

  // answers, taken by the lite side at its next edge
  // while the core domain is in reset, every request is answered with SLVERR and read data 0.
  logic read_answered;

  assign read_answered = rst_n_q & register_mapped(ar_addr_q);

  always_ff @(posedge core_clk) begin
    if (write_fire) begin
      core_write_error_q <= ~rst_n_q | ~register_mapped(aw_addr_q);
    end
    if (read_fire) begin
      core_read_error_q <= ~read_answered;
      core_read_data_q <= read_answered ? read_value : '0;
    end
  end

endmodule
