module egress_port
  import melkweg_wc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      egd_valid,
  input  logic [BEAT_W-1:0]         egd_data,
  input  logic [DRIVE_W-1:0]        egd_drive,
  input  logic [SLOT_W-1:0]         egd_slot,
  input  logic                      egd_first,
  input  logic                      egd_last,
  output logic [1:0]                egd_held,
  output logic                      write_queued,

  input  logic                      dcm_valid,
  output logic                      dcm_ready,
  input  logic [DRIVE_W-1:0]        dcm_drive,
  input  logic [1:0]                dcm_opcode,
  input  logic [ROW_W-1:0]          dcm_line,
  input  logic [SECTORS-1:0]        dcm_mask,
  input  logic [SLOT_W-1:0]         dcm_slot,
  input  logic [EPOCH_W-1:0]        dcm_epoch,

  input  logic                      rdc_valid,
  input  logic [DRIVE_W-1:0]        rdc_drive,
  input  logic [SLOT_W-1:0]         rdc_slot,
  input  logic [ROW_W-1:0]          rdc_line,
  input  logic [SECTORS-1:0]        rdc_mask,

  input  logic                      ack_valid,
  output logic                      ack_ready,
  input  logic [DRIVE_W-1:0]        ack_drive,

  output logic                      cmd_room,

  output logic                      egr_valid,
  input  logic                      egr_ready,
  output logic                      egr_data_valid,
  output logic [BEAT_W-1:0]         egr_data,
  output logic [DRIVE_W-1:0]        egr_data_drive,
  output logic [SLOT_W-1:0]         egr_data_slot,
  output logic                      egr_data_first,
  output logic                      egr_data_last,
  output logic                      egr_cmd_valid,
  output logic [DRIVE_W-1:0]        egr_cmd_drive,
  output logic [1:0]                egr_cmd_opcode,
  output logic [ROW_W-1:0]          egr_cmd_line,
  output logic [SECTORS-1:0]        egr_cmd_mask,
  output logic [SLOT_W-1:0]         egr_cmd_slot,
  output logic [EPOCH_W-1:0]        egr_cmd_epoch
);

  localparam int DATA_DEPTH = 2;
  localparam int COMMAND_DEPTH = 4;

  typedef struct packed {
    logic [BEAT_W-1:0]  data;
    logic [DRIVE_W-1:0] drive;
    logic [SLOT_W-1:0]  slot;
    logic               first;
    logic               last;
  } data_beat_t;

  typedef struct packed {
    logic [BEAT_W-1:0]  data;
    logic               first;
    logic               last;
  } data_payload_t;

  typedef struct packed {
    logic [DRIVE_W-1:0] drive;
    logic [1:0]         opcode;
    logic [ROW_W-1:0]   line;
    logic [SECTORS-1:0] mask;
    logic [SLOT_W-1:0]  slot;
    logic [EPOCH_W-1:0] epoch;
  } drive_command_t;

  data_payload_t       data_queue [DATA_DEPTH];
  data_payload_t       queued_payload;
  logic [DRIVE_W+SLOT_W-1:0] data_key [DATA_DEPTH];
  logic [1:0]          data_count;
  drive_command_t      command_queue [COMMAND_DEPTH];
  logic [2:0]          command_count;

  localparam int OUT_DEPTH = 2;

  logic [1:0]          out_count;
  logic                out_write;
  logic                out_read;
  logic                out_valid;
  logic                out_push;
  logic                out_pop;
  logic [2:0]          held_sum;
  logic                out_data_valid [OUT_DEPTH];
  logic                out_command_valid [OUT_DEPTH];
  logic [BEAT_W-1:0]   out_payload [OUT_DEPTH];
  logic [DRIVE_W-1:0]  out_drive [OUT_DEPTH];
  logic [SLOT_W-1:0]   out_slot [OUT_DEPTH];
  logic                out_first [OUT_DEPTH];
  logic                out_last [OUT_DEPTH];
  drive_command_t      out_command [OUT_DEPTH];
  drive_command_t      out_head;

  data_beat_t          incoming;
  data_beat_t          data_candidate;
  logic                load;
  logic                data_from_queue;
  logic                data_go;
  logic                data_pop;
  logic                data_push;
  logic                data_write;
  logic                data_read;
  logic [DATA_DEPTH-1:0] data_held;

  drive_command_t      command_head;
  drive_command_t      command_new;
  logic [2:0]          write_count;
  logic                whole_drive;
  logic                command_blocked;
  logic                command_go;
  logic                command_push;
  logic [1:0]          command_write;
  logic [1:0]          command_read;

  function automatic logic key_match(input logic [DRIVE_W-1:0] drive, input logic [SLOT_W-1:0] slot, input logic [DRIVE_W+SLOT_W-1:0] key, input logic drive_only);
    return (drive == key[DRIVE_W+SLOT_W-1:SLOT_W]) & (drive_only | (slot == key[SLOT_W-1:0]));
  endfunction

  assign incoming = {egd_data, egd_drive, egd_slot, egd_first, egd_last};
  // Every output entry counts as a held beat, command or not, which keeps the skid within
  // its two places. The sum saturates at 3, where the engine sends nothing anyway.
  assign held_sum = {1'b0, out_count} + {1'b0, data_count};
  assign egd_held = held_sum[2] ? 2'd3 : held_sum[1:0];

  // beat assembly
  // A beat is loaded whenever the output queue has a free entry. egr_ready moves only the read
  // pointer, so it reaches neither the entries nor the queues behind them.
  assign load = (out_count != 2'(OUT_DEPTH));
  assign data_from_queue = (data_count != 2'd0);
  assign queued_payload = data_queue[data_read];
  assign data_candidate = data_from_queue ? {queued_payload.data, data_key[data_read], queued_payload.first, queued_payload.last} : incoming;
  assign data_go = load & (data_from_queue | egd_valid);

  // An ABORT or RESET_ACK waits while a data beat for its slot or drive is still held here or
  // arriving, because the drive must see that beat before the command.
  assign command_head = command_queue[command_read];
  assign whole_drive = (command_head.opcode == DCMD_RESET_ACK);
  assign command_blocked = command_head.opcode[1] & ((data_held[0] & key_match(command_head.drive, command_head.slot, data_key[0], whole_drive)) | (data_held[1] & key_match(command_head.drive, command_head.slot, data_key[1], whole_drive)) | (egd_valid & key_match(command_head.drive, command_head.slot, {egd_drive, egd_slot}, whole_drive)));
  assign command_go = load & (command_count != 3'd0) & ~command_blocked;

  // output queue
  assign out_push = data_go | command_go;
  assign out_valid = (out_count != 2'd0);
  assign out_pop = out_valid & egr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_write <= 1'b0;
      out_read <= 1'b0;
    end else begin
      out_count <= out_count + {1'b0, out_push} - {1'b0, out_pop};
      out_write <= out_write ^ out_push;
      out_read <= out_read ^ out_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < OUT_DEPTH; index++) begin
        out_data_valid[index] <= 1'b0;
        out_command_valid[index] <= 1'b0;
        out_drive[index] <= '0;
        out_slot[index] <= '0;
        out_first[index] <= 1'b0;
        out_last[index] <= 1'b0;
      end
    end else begin
      for (int index = 0; index < OUT_DEPTH; index++) begin
        if (out_push && out_write == 1'(index)) begin
          out_data_valid[index] <= data_go;
          out_command_valid[index] <= command_go;
          if (data_go) begin
            out_drive[index] <= data_candidate.drive;
            out_slot[index] <= data_candidate.slot;
            out_first[index] <= data_candidate.first;
            out_last[index] <= data_candidate.last;
          end
        end
      end
    end
  end

  // The queue head is copied into the free entry whenever one is queued, blocked or not, so
  // the ordering compare reaches only the valid bits. A copy that is not pushed is never read
  // as a command, since its command valid bit stays low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < OUT_DEPTH; index++) begin
        out_command[index] <= '0;
      end
    end else begin
      for (int index = 0; index < OUT_DEPTH; index++) begin
        if (load && command_count != 3'd0 && out_write == 1'(index)) begin
          out_command[index] <= command_head;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < OUT_DEPTH; index++) begin
      if (data_go && out_write == 1'(index)) begin
        out_payload[index] <= data_candidate.data;
      end
    end
  end

  assign out_head = out_command[out_read];
  assign egr_valid = out_valid;
  assign egr_data_valid = out_valid & out_data_valid[out_read];
  assign egr_data = out_payload[out_read];
  assign egr_data_drive = out_drive[out_read];
  assign egr_data_slot = out_slot[out_read];
  assign egr_data_first = out_first[out_read];
  assign egr_data_last = out_last[out_read];
  assign egr_cmd_valid = out_valid & out_command_valid[out_read];
  assign egr_cmd_drive = out_head.drive;
  assign egr_cmd_opcode = out_head.opcode;
  assign egr_cmd_line = out_head.line;
  assign egr_cmd_mask = out_head.mask;
  assign egr_cmd_slot = out_head.slot;
  assign egr_cmd_epoch = out_head.epoch;

  // data skid
  // Both queues are written at their own pointer and read at another, so egr_ready moves only
  // the read pointers and never the stored entries.
  assign data_pop = data_go & data_from_queue;
  assign data_push = egd_valid & ~(data_go & ~data_from_queue);

  always_comb begin
    for (int index = 0; index < DATA_DEPTH; index++) begin
      data_held[index] = (data_count == 2'd2) | ((data_count == 2'd1) & (data_read == 1'(index)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count <= '0;
      data_write <= 1'b0;
      data_read <= 1'b0;
    end else begin
      data_count <= data_count + {1'b0, data_push} - {1'b0, data_pop};
      data_write <= data_write ^ data_push;
      data_read <= data_read ^ data_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DATA_DEPTH; index++) begin
      if (data_push && data_write == 1'(index)) begin
        data_queue[index] <= {egd_data, egd_first, egd_last};
        data_key[index] <= {egd_drive, egd_slot};
      end
    end
  end

  // command queue
  // A read command is registered at its W edge and queued at the next edge, where it goes first.
  // Room counts it while it waits, and two free places cover it and one more command.
  logic                read_pending;
  drive_command_t      read_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rdc_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_command <= {rdc_drive, DCMD_READ, rdc_line, rdc_mask, rdc_slot, 2'b00};
  end

  assign dcm_ready = ~read_pending & (command_count != 3'(COMMAND_DEPTH));
  assign ack_ready = ~read_pending & ~dcm_valid & (command_count != 3'(COMMAND_DEPTH));
  assign command_push = read_pending | (dcm_valid & dcm_ready) | (ack_valid & ack_ready);
  assign cmd_room = (command_count + {2'b0, read_pending}) <= 3'(COMMAND_DEPTH - 2);

  always_comb begin
    if (read_pending) begin
      command_new = read_command;
    end else if (dcm_valid) begin
      command_new = {dcm_drive, dcm_opcode, dcm_line, dcm_mask, dcm_slot, dcm_epoch};
    end else begin
      command_new = {ack_drive, DCMD_RESET_ACK, {(ROW_W+SECTORS+SLOT_W+EPOCH_W){1'b0}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count <= '0;
      command_write <= '0;
      command_read <= '0;
    end else begin
      command_count <= command_count + {2'b0, command_push} - {2'b0, command_go};
      command_write <= command_write + {1'b0, command_push};
      command_read <= command_read + {1'b0, command_go};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COMMAND_DEPTH; index++) begin
      if (command_push && command_write == 2'(index)) begin
        command_queue[index] <= command_new;
      end
    end
  end

  // queued destage WRITEs
  assign write_queued = (write_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + {2'b0, command_push & (command_new.opcode == DCMD_WRITE)} - {2'b0, command_go & (command_head.opcode == DCMD_WRITE)};
    end
  end

endmodule
