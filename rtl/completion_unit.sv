module completion_unit
  import melkweg_wc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cpl_valid,
  output logic                      cpl_ready,
  input  logic [DRIVE_W-1:0]        cpl_drive,
  input  logic [SLOT_W-1:0]         cpl_slot,
  input  logic [1:0]                cpl_status,
  input  logic [EPOCH_W-1:0]        cpl_epoch,

  output logic                      rec_valid,
  input  logic                      rec_ready,
  output logic [DRIVE_W-1:0]        rec_drive,
  output logic [SLOT_W-1:0]         rec_slot,
  input  slot_record_t              rec_data,

  output logic [DRIVE_W-1:0]        qry_drive,
  output logic [SLOT_W-1:0]         qry_slot,
  input  logic                      qry_free,

  output logic                      rel_valid,
  output logic [DRIVE_W-1:0]        rel_drive,
  output logic [SLOT_W-1:0]         rel_slot,

  output logic                      blk_valid,
  output logic [DRIVE_W-1:0]        blk_drive,
  output logic                      ublk_valid,
  output logic [DRIVE_W-1:0]        ublk_drive,

  output logic                      rs2_valid,
  input  logic                      rs2_ready,
  output logic [RSP_W-1:0]          rs2_data,

  output logic                      cpe_valid,
  output logic [ENTRY_W-1:0]        cpe_entry,
  output logic                      cpe_copy,
  output logic [1:0]                cpe_status,
  output logic                      cpe_walk,

  output logic                      ack_valid,
  input  logic                      ack_ready,
  output logic [DRIVE_W-1:0]        ack_drive,

  output logic                      ev_dropped,
  output logic                      ev_drive_reset
);

  typedef struct packed {
    logic [DRIVE_W-1:0] drive;
    logic [SLOT_W-1:0]  slot;
    logic [1:0]         status;
    logic [EPOCH_W-1:0] epoch;
  } completion_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SETTLE,
    WALK_SLOTS,
    WALK_DRAIN,
    WALK_ACK
  } walk_state_t;

  completion_t         input_queue [2];
  logic [1:0]          input_count;
  completion_t         arriving;
  completion_t         walked;
  completion_t         head;
  logic                head_valid;
  logic                head_reset;
  logic                accept;
  logic                pop;

  walk_state_t         state;
  logic [DRIVE_W-1:0]  walk_drive;
  logic [SLOT_W-1:0]   walk_slot;
  logic                start_walk;
  logic                room;
  logic                issue;

  logic                read_valid;
  logic                read_walk;
  completion_t         read_item;
  logic                check_valid;
  logic                check_walk;
  completion_t         check_item;
  logic                check_free;
  logic                check_write;
  logic                check_copy;
  logic [ENTRY_W-1:0]  check_entry;
  logic [EPOCH_W-1:0]  check_epoch;
  logic [15:0]         check_tag;
  logic                epoch_match;
  logic                act;
  logic                dropped;

  logic [RSP_W-1:0]    response_queue [2];
  logic [1:0]          response_count;
  logic [RSP_W-1:0]    response;
  logic                response_push;
  logic                response_pop;

  // completion input
  assign cpl_ready = (input_count != 2'd2) & (state == WALK_IDLE);
  assign arriving = {cpl_drive, cpl_slot, cpl_status, cpl_epoch};
  assign accept = cpl_valid & cpl_ready;
  assign head = input_queue[0];
  assign head_valid = (input_count != 2'd0);
  assign head_reset = (head.status == CPL_RESET);
  assign pop = start_walk | (issue & (state == WALK_IDLE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_count <= '0;
    end else begin
      input_count <= input_count + {1'b0, accept} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      input_queue[0] <= (input_count == 2'd2) ? input_queue[1] : arriving;
    end else if (accept && input_count == 2'd0) begin
      input_queue[0] <= arriving;
    end
    if (accept) begin
      input_queue[1] <= arriving;
    end
  end

  // record read
  // A read is issued only when the response queue has room for whatever the two stages ahead
  // may push. The check stage then never stalls and takes the record in the cycle after the read.
  assign room = ({1'b0, response_count} + {2'b0, read_valid} + {2'b0, check_valid}) <= 3'd1;
  assign rec_valid = room & ((state == WALK_SLOTS) | ((state == WALK_IDLE) & head_valid & ~head_reset));
  assign rec_drive = (state == WALK_SLOTS) ? walk_drive : head.drive;
  assign rec_slot = (state == WALK_SLOTS) ? walk_slot : head.slot;
  assign issue = rec_valid & rec_ready;
  assign walked = {walk_drive, walk_slot, CPL_OK, {EPOCH_W{1'b0}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      check_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_walk <= (state == WALK_SLOTS);
    read_item <= (state == WALK_SLOTS) ? walked : head;
    check_walk <= read_walk;
    check_item <= read_item;
    check_write <= rec_data.write;
    check_copy <= rec_data.copy;
    check_entry <= rec_data.entry;
    check_epoch <= rec_data.epoch;
    check_tag <= rec_data.host_tag;
    check_free <= qry_free | (rel_valid & (rel_drive == read_item.drive) & (rel_slot == read_item.slot));
  end

  // slot and epoch check
  // the slot is looked up one cycle early, beside the record read, and a release of the same slot
  // at the edge between is folded in, so the check itself starts from registers
  assign qry_drive = read_item.drive;
  assign qry_slot = read_item.slot;
  assign epoch_match = (check_epoch == check_item.epoch);
  assign act = check_valid & ~check_free & (check_walk | epoch_match);
  assign dropped = check_valid & ~check_walk & (check_free | ~epoch_match);

  assign rel_valid = act;
  assign rel_drive = check_item.drive;
  assign rel_slot = check_item.slot;

  assign cpe_valid = act & check_write;
  assign cpe_entry = check_entry;
  assign cpe_copy = check_copy;
  assign cpe_status = check_item.status;
  assign cpe_walk = check_walk;

  always_comb begin
    response = '0;
    response[15:0] = check_tag;
    response[21:19] = OP_READ;
    response[58:54] = check_item.drive;
    response[63:59] = check_item.slot;
    if (check_walk) begin
      response[18:16] = RSP_READ_ERROR;
      response[25:22] = ERR_DRIVE_RESET;
    end else if (check_item.status == CPL_OK) begin
      response[18:16] = RSP_READ_DONE;
    end else begin
      response[18:16] = RSP_READ_ERROR;
      response[25:22] = ERR_DRIVE;
    end
  end

  // second responses
  assign response_push = act & ~check_write;
  assign response_pop = rs2_valid & rs2_ready;
  assign rs2_valid = (response_count != 2'd0);
  assign rs2_data = response_queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= '0;
    end else begin
      response_count <= response_count + {1'b0, response_push} - {1'b0, response_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (response_pop) begin
      response_queue[0] <= (response_count == 2'd2) ? response_queue[1] : response;
    end else if (response_push && response_count == 2'd0) begin
      response_queue[0] <= response;
    end
    if (response_push) begin
      response_queue[1] <= response;
    end
  end

  // drive reset walk
  assign start_walk = (state == WALK_IDLE) & head_valid & head_reset & ~read_valid & ~check_valid;
  assign blk_valid = start_walk;
  assign blk_drive = head.drive;
  assign ack_valid = (state == WALK_ACK);
  assign ack_drive = walk_drive;
  assign ublk_valid = ack_valid & ack_ready;
  assign ublk_drive = walk_drive;

  // The walk waits two cycles after the block. An allocation admitted before the block has then
  // written its record before slot 0 is read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      walk_drive <= '0;
      walk_slot <= '0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (start_walk) begin
            state <= WALK_SETTLE;
            walk_drive <= head.drive;
            walk_slot <= '0;
          end
        end
        WALK_SETTLE: begin
          walk_slot <= walk_slot + 5'd1;
          if (walk_slot[0]) begin
            state <= WALK_SLOTS;
            walk_slot <= '0;
          end
        end
        WALK_SLOTS: begin
          if (issue) begin
            walk_slot <= walk_slot + 5'd1;
            if (walk_slot == 5'(SLOTS - 1)) begin
              state <= WALK_DRAIN;
            end
          end
        end
        WALK_DRAIN: begin
          if (!read_valid && !check_valid) begin
            state <= WALK_ACK;
          end
        end
        default: begin
          if (ack_ready) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_dropped <= 1'b0;
      ev_drive_reset <= 1'b0;
    end else begin
      ev_dropped <= dropped;
      ev_drive_reset <= start_walk;
    end
  end

endmodule
