module map_walker
  import melkweg_wc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                enable,
  input  logic                start_clear,
  input  logic                start_recover,
  input  logic                start_window,
  input  logic [1:0]          window_map,
  input  logic [1:0]          window_bank,
  input  logic [7:0]          window_row,
  input  logic                window_write,
  input  logic [127:0]        window_data,

  output logic                busy,
  output logic                pass_done,
  output logic                ingress_open,
  output logic                window_done,
  output logic [127:0]        window_read_data,

  output logic                wlk_valid,
  input  logic                wlk_ready,
  output logic [1:0]          wlk_op,
  output logic [SET_W-1:0]    wlk_set,
  output logic [1:0]          wlk_map,
  output logic [127:0]        wlk_data,

  input  logic                wlk_rsp_valid,
  input  logic [WAYS-1:0]     wlk_rsp_outstanding,
  input  logic [127:0]        wlk_rsp_data,

  output logic                rpl_valid,
  input  logic                rpl_ready,
  output logic [SET_W-1:0]    rpl_set,
  output logic [WAY_W-1:0]    rpl_way
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT,
    REPLAY
  } walk_state_t;

  walk_state_t          state;
  logic [1:0]           op;
  logic [SET_W-1:0]     set;
  logic [1:0]           map;
  logic [WAYS-1:0]      pending;
  logic                 window_op;
  logic                 last_set;
  logic                 advance;
  logic [SET_W-1:0]     window_set;
  logic [WAYS-1:0]      lowest;

  assign window_op = (op == WLK_WIN_READ) | (op == WLK_WIN_WRITE);
  assign last_set = (set == SET_W'(SETS - 1));
  assign lowest = pending & ~(pending - 4'd1);

  // an in-flight word holds sets s and s+512, and the window addresses it through the lower one
  assign window_set = (window_map == MAP_INFLIGHT) ? {1'b0, window_row, window_bank[0]} : {window_row, window_bank};

  assign advance = ((state == WAIT) & wlk_rsp_valid & (op != WLK_RECOVER)) | ((state == REPLAY) & (pending == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_clear | start_recover | start_window) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (wlk_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (wlk_rsp_valid & (op == WLK_RECOVER)) begin
            state <= REPLAY;
          end
        end
        default: begin
        end
      endcase
      if (advance & (window_op | last_set)) begin
        state <= IDLE;
      end else if (advance) begin
        state <= REQUEST;
      end
      if (advance & ~window_op & last_set) begin
        pass_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (start_clear) begin
        op <= WLK_CLEAR;
        set <= '0;
      end else if (start_recover) begin
        op <= WLK_RECOVER;
        set <= '0;
      end else begin
        op <= window_write ? WLK_WIN_WRITE : WLK_WIN_READ;
        set <= window_set;
      end
      map <= window_map;
    end else if (advance) begin
      set <= set + SET_W'(1);
    end
  end

  // replay of every outstanding way of a recovered set
  always_ff @(posedge clk) begin
    if ((state == WAIT) & wlk_rsp_valid) begin
      pending <= wlk_rsp_outstanding;
    end else if (rpl_valid & rpl_ready) begin
      pending <= pending & ~lowest;
    end
  end

  assign rpl_valid = (state == REPLAY) & (pending != '0);
  assign rpl_set = set;
  assign rpl_way = {lowest[3] | lowest[2], lowest[3] | lowest[1]};

  assign wlk_valid = (state == REQUEST);
  assign wlk_op = op;
  assign wlk_set = set;
  assign wlk_map = map;
  assign wlk_data = window_data;

  assign busy = (state != IDLE);
  assign ingress_open = pass_done & enable;
  assign window_done = wlk_rsp_valid & window_op;
  assign window_read_data = wlk_rsp_data;

endmodule
