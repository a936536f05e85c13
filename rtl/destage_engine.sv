module destage_engine
  import melkweg_wc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [3:0]                        cfg_ddr_base,

  output logic [STRIPE_W-1:0]               map_stripe,
  input  logic [DRIVE_W-1:0]                map_primary_drive,
  input  logic [DRIVE_W-1:0]                map_secondary_drive,
  input  logic [ROW_W-1:0]                  map_primary_row,
  input  logic [ROW_W-1:0]                  map_secondary_row,

  input  logic                              dsr_valid,
  input  logic [SET_W-1:0]                  dsr_set,
  input  logic [WAY_W-1:0]                  dsr_way,
  input  logic                              dsr_sweep,

  input  logic                              rpl_valid,
  output logic                              rpl_ready,
  input  logic [SET_W-1:0]                  rpl_set,
  input  logic [WAY_W-1:0]                  rpl_way,

  output logic                              clm_valid,
  input  logic                              clm_ready,
  output logic [SET_W-1:0]                  clm_set,
  output logic [WAY_W-1:0]                  clm_way,
  output logic                              clm_any,
  output logic                              clm_replay,
  output logic [ENTRY_W-1:0]                clm_entry,

  input  logic                              clm_rsp_valid,
  input  logic                              clm_rsp_ok,
  input  logic [ENTRY_W-1:0]                clm_rsp_entry,
  input  logic [SET_W-1:0]                  clm_rsp_set,
  input  logic [WAY_W-1:0]                  clm_rsp_way,
  input  logic [TAG_W-1:0]                  clm_rsp_tag,
  input  logic [SECTORS-1:0]                clm_rsp_mask,
  input  logic [EPOCH_W-1:0]                clm_rsp_epoch,

  output logic                              upd_valid,
  input  logic                              upd_ready,
  output logic [SET_W-1:0]                  upd_set,
  output logic [WAY_W-1:0]                  upd_way,
  output logic                              upd_clear_a,
  output logic                              upd_clear_b,
  output logic                              upd_clear_dirty,

  output logic                              dsa_valid,
  input  logic                              dsa_ready,
  output logic [DRIVE_W-1:0]                dsa_drive,
  input  logic [SLOT_W-1:0]                 dsa_slot,
  output slot_record_t                      dsa_record,
  output logic [LBA_W-1:0]                  dsa_lba,

  input  logic                              cpe_valid,
  input  logic [ENTRY_W-1:0]                cpe_entry,
  input  logic                              cpe_copy,
  input  logic [1:0]                        cpe_status,
  input  logic                              cpe_walk,

  output logic                              dcm_valid,
  input  logic                              dcm_ready,
  output logic [DRIVE_W-1:0]                dcm_drive,
  output logic [1:0]                        dcm_opcode,
  output logic [ROW_W-1:0]                  dcm_line,
  output logic [SECTORS-1:0]                dcm_mask,
  output logic [SLOT_W-1:0]                 dcm_slot,
  output logic [EPOCH_W-1:0]                dcm_epoch,

  output logic                              egd_valid,
  output logic [BEAT_W-1:0]                 egd_data,
  output logic [DRIVE_W-1:0]                egd_drive,
  output logic [SLOT_W-1:0]                 egd_slot,
  output logic                              egd_first,
  output logic                              egd_last,
  input  logic [1:0]                        egd_held,
  input  logic                              write_queued,

  output logic                              ddr_arvalid,
  input  logic                              ddr_arready,
  output logic [31:0]                       ddr_araddr,
  output logic [7:0]                        ddr_arlen,
  output logic [2:0]                        ddr_arsize,
  output logic [1:0]                        ddr_arburst,
  input  logic                              ddr_rvalid,
  output logic                              ddr_rready,
  input  logic [BEAT_W-1:0]                 ddr_rdata,
  input  logic [1:0]                        ddr_rresp,
  input  logic                              ddr_rlast,

  output logic [3:0]                        entries_busy,
  output logic                              sweep_running,
  output logic                              ev_destage,
  output logic                              ev_read_error,
  output logic                              ev_replay
);

  typedef enum logic [2:0] {
    PREPARE_IDLE,
    PREPARE_CLAIM,
    PREPARE_RESPONSE,
    PREPARE_MAP,
    PREPARE_ALLOCATE
  } prepare_state_t;

  // entry table
  logic [ENTRIES-1:0]  entry_valid;
  logic [SET_W-1:0]    entry_set [ENTRIES];
  logic [WAY_W-1:0]    entry_way [ENTRIES];
  logic [SECTORS-1:0]  entry_mask [ENTRIES];
  logic [EPOCH_W-1:0]  entry_epoch [ENTRIES];
  logic [ROW_W-1:0]    entry_row [ENTRIES];
  logic [ENTRIES-1:0]  entry_wrap;
  logic [DRIVE_W-1:0]  entry_drive [ENTRIES][2];
  logic [SLOT_W-1:0]   entry_slot [ENTRIES][2];
  logic [1:0]          entry_live [ENTRIES];
  logic [1:0]          entry_write_pending [ENTRIES];
  logic [1:0]          entry_abort_pending [ENTRIES];
  logic [ENTRIES-1:0]  entry_replay;
  logic [ENTRIES-1:0]  entry_aborted;
  logic [ENTRIES-1:0]  entry_failed;
  logic [ENTRIES-1:0]  entry_fetched;
  logic [ENTRIES-1:0]  entry_updating;
  logic [ENTRIES-1:0]  entry_done;
  logic [ENTRIES-1:0]  replay_ready;
  logic [ENTRIES-1:0]  finish_ready;

  // staging banks
  logic [1:0]          bank_busy;
  logic [1:0]          bank_open;
  logic [1:0]          bank_two;
  logic [1:0]          bank_first;
  logic [1:0]          bank_last;
  logic [1:0]          bank_done [2];
  logic [ENTRY_W-1:0]  bank_entry [2];
  logic [1:0]          bank_full;

  function automatic logic [3:0] lowest_sector(input logic [SECTORS-1:0] mask);
    logic [3:0] sector;
    sector = '0;
    for (int index = SECTORS - 1; index >= 0; index--) begin
      if (mask[index]) begin
        sector = 4'(index);
      end
    end
    return sector;
  endfunction

  // The primary row is even whenever the pair wraps, so the secondary row is formed by
  // setting bit 0 instead of an increment.
  function automatic logic [ROW_W-1:0] copy_line(input logic [ROW_W-1:0] row, input logic wrap, input logic copy);
    return {row[ROW_W-1:1], row[0] | (wrap & copy)};
  endfunction

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_done[entry] = entry_fetched[entry] & ~(bank_busy[0] & (bank_entry[0] == ENTRY_W'(entry))) & ~(bank_busy[1] & (bank_entry[1] == ENTRY_W'(entry)));
      replay_ready[entry] = entry_valid[entry] & entry_done[entry] & (entry_live[entry] == 2'b00) & entry_replay[entry] & ~entry_aborted[entry];
      finish_ready[entry] = entry_valid[entry] & entry_done[entry] & (entry_live[entry] == 2'b00) & (~entry_replay[entry] | entry_aborted[entry]) & ~entry_updating[entry];
    end
  end

  always_comb begin
    entries_busy = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entries_busy = entries_busy + {3'b0, entry_valid[entry]};
    end
  end

  // request queue and sweep
  logic [SET_W+WAY_W-1:0] request_queue [4];
  logic [2:0]          request_count;
  logic                request_push;
  logic                request_pop;
  logic                sweep_active;
  logic [SET_W-1:0]    sweep_set;
  logic                sweep_miss;

  assign request_push = dsr_valid & ~dsr_sweep & (request_count != 3'd4);
  assign sweep_running = sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
    end else begin
      request_count <= request_count + {2'b0, request_push} - {2'b0, request_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (request_push && (request_count - {2'b0, request_pop}) == 3'(index)) begin
        request_queue[index] <= {dsr_set, dsr_way};
      end else if (request_pop && index < 3) begin
        request_queue[index] <= request_queue[index+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_set <= '0;
    end else if (dsr_valid && dsr_sweep) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_miss) begin
      sweep_set <= sweep_set + 10'd1;
      if (sweep_set == 10'(SETS - 1)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // claim, mapping and slots
  prepare_state_t      prepare_state;
  logic [ENTRY_W-1:0]  prepare_entry;
  logic                prepare_copy;
  logic [2:0]          map_count;
  logic [DRIVE_W-1:0]  map_drive_a;
  logic [DRIVE_W-1:0]  map_drive_b;
  logic [ROW_W-1:0]    map_row_a;
  logic [ROW_W-1:0]    map_row_b;

  logic                free_exists;
  logic [ENTRY_W-1:0]  free_entry;
  logic [ENTRY_W-1:0]  replay_entry;
  logic                line_known;
  logic                pick_replay;
  logic                take_recover;
  logic                drop_recover;
  logic                take_request;
  logic                take_sweep;
  logic                prepare_start;
  logic [ENTRY_W-1:0]  prepare_pick;
  logic                response_ok;
  logic                response_fail;
  logic                map_capture;
  logic                allocate_done;
  logic [ENTRY_W-1:0]  fetch_push_entry;
  logic                fetch_push;

  always_comb begin
    free_exists = 1'b0;
    free_entry = '0;
    replay_entry = '0;
    line_known = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_exists = 1'b1;
        free_entry = ENTRY_W'(entry);
      end
      if (replay_ready[entry]) begin
        replay_entry = ENTRY_W'(entry);
      end
      if (entry_valid[entry] && entry_set[entry] == rpl_set && entry_way[entry] == rpl_way) begin
        line_known = 1'b1;
      end
    end
  end

  // A replay goes first because it re-arms its own entry and needs no free one.
  assign pick_replay = (prepare_state == PREPARE_IDLE) & (replay_ready != '0);
  assign take_recover = (prepare_state == PREPARE_IDLE) & ~pick_replay & rpl_valid & ~line_known & free_exists;
  assign drop_recover = (prepare_state == PREPARE_IDLE) & ~pick_replay & rpl_valid & line_known;
  assign take_request = (prepare_state == PREPARE_IDLE) & ~pick_replay & ~rpl_valid & (request_count != 3'd0) & free_exists;
  assign take_sweep = (prepare_state == PREPARE_IDLE) & ~pick_replay & ~rpl_valid & (request_count == 3'd0) & sweep_active & free_exists;
  assign prepare_start = pick_replay | take_recover | take_request | take_sweep;
  assign prepare_pick = pick_replay ? replay_entry : free_entry;
  assign rpl_ready = take_recover | drop_recover;
  assign request_pop = take_request;

  assign response_ok = (prepare_state == PREPARE_RESPONSE) & clm_rsp_valid & clm_rsp_ok;
  assign response_fail = (prepare_state == PREPARE_RESPONSE) & clm_rsp_valid & ~clm_rsp_ok;
  assign sweep_miss = response_fail & clm_any & (clm_set == sweep_set);
  assign map_capture = (prepare_state == PREPARE_MAP) & (map_count == 3'd5);
  assign allocate_done = (prepare_state == PREPARE_ALLOCATE) & dsa_ready;
  assign fetch_push = allocate_done & prepare_copy;
  assign fetch_push_entry = prepare_entry;

  assign clm_valid = (prepare_state == PREPARE_CLAIM);
  assign clm_entry = prepare_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_state <= PREPARE_IDLE;
      prepare_entry <= '0;
      prepare_copy <= 1'b0;
      map_count <= '0;
      clm_set <= '0;
      clm_way <= '0;
      clm_any <= 1'b0;
      clm_replay <= 1'b0;
    end else begin
      case (prepare_state)
        PREPARE_IDLE: begin
          if (prepare_start) begin
            prepare_state <= PREPARE_CLAIM;
            prepare_entry <= prepare_pick;
            clm_any <= take_sweep;
            clm_replay <= pick_replay | take_recover;
            if (pick_replay) begin
              clm_set <= entry_set[replay_entry];
              clm_way <= entry_way[replay_entry];
            end else if (take_recover) begin
              clm_set <= rpl_set;
              clm_way <= rpl_way;
            end else if (take_request) begin
              clm_set <= request_queue[0][SET_W+WAY_W-1:WAY_W];
              clm_way <= request_queue[0][WAY_W-1:0];
            end else begin
              clm_set <= sweep_set;
              clm_way <= '0;
            end
          end
        end
        PREPARE_CLAIM: begin
          if (clm_ready) begin
            prepare_state <= PREPARE_RESPONSE;
          end
        end
        PREPARE_RESPONSE: begin
          if (response_ok) begin
            prepare_state <= PREPARE_MAP;
            map_count <= '0;
          end else if (response_fail) begin
            prepare_state <= PREPARE_IDLE;
          end
        end
        PREPARE_MAP: begin
          map_count <= map_count + 3'd1;
          if (map_capture) begin
            prepare_state <= PREPARE_ALLOCATE;
            prepare_copy <= 1'b0;
          end
        end
        default: begin
          if (allocate_done) begin
            prepare_copy <= 1'b1;
            if (prepare_copy) begin
              prepare_state <= PREPARE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // The shared mapper takes this register at W edges only. A claim response lands at a W edge,
  // so the drives are valid three cycles later (a w_phase high cycle, map_count 3) and the rows
  // four cycles later (map_count 4). Both are held here for the capture and the allocation.
  always_ff @(posedge clk) begin
    if (response_ok) begin
      map_stripe <= {clm_rsp_tag, clm_rsp_set};
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_state == PREPARE_MAP && map_count == 3'd3) begin
      map_drive_a <= map_primary_drive;
      map_drive_b <= map_secondary_drive;
    end
    if (prepare_state == PREPARE_MAP && map_count == 3'd4) begin
      map_row_a <= map_primary_row;
      map_row_b <= map_secondary_row;
    end
  end

  assign dsa_valid = (prepare_state == PREPARE_ALLOCATE);
  assign dsa_drive = prepare_copy ? map_drive_b : map_drive_a;
  assign dsa_lba = {prepare_copy ? map_row_b : map_row_a, lowest_sector(entry_mask[prepare_entry])};

  always_comb begin
    dsa_record = '0;
    dsa_record.write = 1'b1;
    dsa_record.copy = prepare_copy;
    dsa_record.entry = prepare_entry;
    dsa_record.epoch = entry_epoch[prepare_entry];
  end

  // drive commands
  // The choice is registered and made again every cycle. A pick is not offered in the cycle
  // after a command is sent, because it was made before that command's pending bit cleared,
  // and it is offered only while its pending bit is still set, because a completion or a
  // drive-reset walk can clear the bit after the pick was made.
  logic                command_any;
  logic [ENTRY_W-1:0]  command_entry;
  logic                command_copy;
  logic                command_abort;
  logic                command_sent;
  logic                pick_valid;
  logic [ENTRY_W-1:0]  pick_entry;
  logic                pick_copy;
  logic                pick_abort;
  always_comb begin
    command_any = 1'b0;
    command_entry = '0;
    command_copy = 1'b0;
    command_abort = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_write_pending[entry] != 2'b00) begin
        command_any = 1'b1;
        command_entry = ENTRY_W'(entry);
        command_copy = ~entry_write_pending[entry][0];
        command_abort = 1'b0;
      end else if (entry_abort_pending[entry] != 2'b00) begin
        command_any = 1'b1;
        command_entry = ENTRY_W'(entry);
        command_copy = ~entry_abort_pending[entry][0];
        command_abort = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= command_any & ~command_sent;
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= command_entry;
    pick_copy <= command_copy;
    pick_abort <= command_abort;
  end

  // an ABORT never overtakes the WRITE of its own copy
  assign dcm_valid = pick_valid & (pick_abort ? entry_abort_pending[pick_entry][pick_copy] & ~entry_write_pending[pick_entry][pick_copy] : entry_write_pending[pick_entry][pick_copy]);
  assign dcm_drive = entry_drive[pick_entry][pick_copy];
  assign dcm_opcode = pick_abort ? DCMD_ABORT : DCMD_WRITE;
  assign dcm_line = copy_line(entry_row[pick_entry], entry_wrap[pick_entry], pick_copy);
  assign dcm_mask = entry_mask[pick_entry];
  assign dcm_slot = entry_slot[pick_entry][pick_copy];
  assign dcm_epoch = entry_epoch[pick_entry];
  assign command_sent = dcm_valid & dcm_ready;

  // burst fetch
  logic [ENTRY_W-1:0]  fetch_queue [ENTRIES];
  logic [3:0]          fetch_count;
  logic [ENTRY_W-1:0]  fetch_entry;
  logic                fetch_loaded;
  logic                fetch_first;
  logic [SECTORS-1:0]  fetch_remaining;
  logic                fetch_finish;
  logic [3:0]          fetch_sector;
  logic                fetch_last;
  logic                fill_bank;
  logic                ar_issue;
  logic                burst_bank [2];
  logic                burst_half [2];
  logic [1:0]          burst_count;

  assign fetch_entry = fetch_queue[0];
  assign fetch_sector = lowest_sector(fetch_remaining);
  assign fetch_last = ((fetch_remaining & (fetch_remaining - 16'd1)) == 16'd0);
  assign fetch_finish = fetch_loaded & (entry_aborted[fetch_entry] | (fetch_remaining == 16'd0));
  assign ar_issue = fetch_loaded & ~entry_aborted[fetch_entry] & (fetch_remaining != 16'd0) & ~ddr_arvalid & (burst_count != 2'd2) & (~bank_busy[fill_bank] | bank_open[fill_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_count <= '0;
      fetch_loaded <= 1'b0;
    end else begin
      fetch_count <= fetch_count + {3'b0, fetch_push} - {3'b0, fetch_finish};
      if (fetch_finish) begin
        fetch_loaded <= 1'b0;
      end else if (fetch_count != 4'd0) begin
        fetch_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (fetch_push && (fetch_count - {3'b0, fetch_finish}) == 4'(index)) begin
        fetch_queue[index] <= fetch_push_entry;
      end else if (fetch_finish && index < ENTRIES - 1) begin
        fetch_queue[index] <= fetch_queue[index+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_loaded) begin
      fetch_remaining <= entry_mask[fetch_entry];
      fetch_first <= 1'b1;
    end else if (ar_issue) begin
      fetch_remaining <= fetch_remaining & ~(16'd1 << fetch_sector);
      fetch_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddr_arvalid <= 1'b0;
      ddr_araddr <= '0;
    end else if (ar_issue) begin
      ddr_arvalid <= 1'b1;
      ddr_araddr <= {cfg_ddr_base, entry_set[fetch_entry], entry_way[fetch_entry], fetch_sector, 12'h000};
    end else if (ddr_arready) begin
      ddr_arvalid <= 1'b0;
    end
  end

  assign ddr_arlen = 8'd127;
  assign ddr_arsize = 3'd5;
  assign ddr_arburst = 2'b01;

  // staging bank fill
  logic                read_fire;
  logic                read_bank;
  logic [6:0]          read_beat;
  logic                burst_end;
  logic                read_error;
  logic [ENTRY_W-1:0]  error_entry;
  logic                abort_now;

  logic                beat_valid;
  logic [BEAT_W-1:0]   beat_data;
  logic [1:0]          beat_resp;
  logic                beat_last;

  // a burst is issued only when its staging space is free, so every beat can be taken
  assign ddr_rready = 1'b1;

  // R beats are registered once before the staging write, because the port budget and the
  // macro's setup leave too little of the cycle for the write data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ddr_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ddr_rdata;
    beat_resp <= ddr_rresp;
    beat_last <= ddr_rlast;
  end

  assign read_fire = beat_valid & (burst_count != 2'd0);
  assign read_bank = burst_bank[0];
  assign burst_end = read_fire & beat_last;
  assign read_error = read_fire & (beat_resp != 2'b00);
  assign error_entry = bank_entry[read_bank];
  assign abort_now = read_error & ~entry_aborted[error_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count <= '0;
      read_beat <= '0;
    end else begin
      burst_count <= burst_count + {1'b0, ar_issue} - {1'b0, burst_end};
      if (burst_end) begin
        read_beat <= '0;
      end else if (read_fire) begin
        read_beat <= read_beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (ar_issue && (burst_count - {1'b0, burst_end}) == 2'(index)) begin
        burst_bank[index] <= fill_bank;
        burst_half[index] <= bank_busy[fill_bank];
      end else if (burst_end && index == 0) begin
        burst_bank[0] <= burst_bank[1];
        burst_half[0] <= burst_half[1];
      end
    end
  end

  // bank send to both copies
  logic                send_bank;
  logic                send_copy;
  logic                send_active;
  logic [7:0]          send_beat;
  logic [ENTRY_W-1:0]  send_entry;
  logic                send_stop;
  logic                send_credit;
  logic                send_skip;
  logic                send_start;
  logic                send_issue;
  logic                send_halt;
  logic [7:0]          beat_index;
  logic                beat_final;
  logic                transfer_end;

  logic                out_valid;
  logic                out_bank;
  logic [DRIVE_W-1:0]  out_drive;
  logic [SLOT_W-1:0]   out_slot;
  logic                out_first;
  logic                out_last;
  logic [127:0]        stage_data [4];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_full[bank] = bank_busy[bank] & ~bank_open[bank] & (bank_done[bank] == (bank_two[bank] ? 2'd2 : 2'd1));
    end
  end

  // A data read is issued only while the egress can hold every beat already on its way. The
  // macro output is then always taken in the cycle after the read.
  assign send_entry = bank_entry[send_bank];
  assign send_stop = ~entry_live[send_entry][send_copy] | entry_aborted[send_entry];
  assign send_credit = ({1'b0, egd_held} + {2'b0, out_valid}) <= 3'd2;
  assign send_skip = ~send_active & bank_full[send_bank] & send_stop;
  assign send_start = ~send_active & bank_full[send_bank] & ~send_stop & ~entry_write_pending[send_entry][send_copy] & ~(bank_first[send_bank] & write_queued) & send_credit;
  assign send_halt = send_active & send_stop;
  assign send_issue = send_start | (send_active & ~send_stop & send_credit);
  assign beat_index = send_active ? send_beat : 8'd0;
  assign beat_final = (beat_index == (bank_two[send_bank] ? 8'd255 : 8'd127));
  assign transfer_end = (send_issue & beat_final) | send_skip | send_halt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_bank <= 1'b0;
      send_copy <= 1'b0;
      send_active <= 1'b0;
      send_beat <= '0;
    end else if (transfer_end) begin
      send_active <= 1'b0;
      send_copy <= ~send_copy;
      if (send_copy) begin
        send_bank <= ~send_bank;
      end
    end else if (send_issue) begin
      send_active <= 1'b1;
      send_beat <= beat_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_issue;
    end
  end

  always_ff @(posedge clk) begin
    out_bank <= send_bank;
    out_drive <= entry_drive[send_entry][send_copy];
    out_slot <= entry_slot[send_entry][send_copy];
    out_first <= bank_first[send_bank] & (beat_index == 8'd0);
    out_last <= bank_last[send_bank] & beat_final;
  end

  assign egd_valid = out_valid;
  assign egd_data = out_bank ? {stage_data[3], stage_data[2]} : {stage_data[1], stage_data[0]};
  assign egd_drive = out_drive;
  assign egd_slot = out_slot;
  assign egd_first = out_first;
  assign egd_last = out_last;

  // staging macros
  for (genvar macro = 0; macro < 4; macro++) begin : g_stage
    localparam int BANK = macro / 2;
    logic fill;
    logic send;

    assign fill = read_fire & (read_bank == 1'(BANK));
    assign send = send_issue & (send_bank == 1'(BANK));

    sram_256x128 u_stage (
      .clock(clk),
      .enable(fill | send),
      .write(fill),
      .address(fill ? {burst_half[0], read_beat} : beat_index),
      .write_data(beat_data[(macro%2)*128 +: 128]),
      .read_data(stage_data[macro])
    );
  end

  // bank records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
      bank_open <= '0;
      fill_bank <= 1'b0;
    end else begin
      if (ar_issue) begin
        bank_busy[fill_bank] <= 1'b1;
        bank_open[fill_bank] <= ~bank_busy[fill_bank] & ~fetch_last;
        if (bank_busy[fill_bank] || fetch_last) begin
          fill_bank <= ~fill_bank;
        end
      end else if (fetch_finish && bank_open[fill_bank]) begin
        bank_open[fill_bank] <= 1'b0;
        fill_bank <= ~fill_bank;
      end
      if (transfer_end && send_copy) begin
        bank_busy[send_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (ar_issue && fill_bank == 1'(bank)) begin
        if (!bank_busy[bank]) begin
          bank_entry[bank] <= fetch_entry;
          bank_first[bank] <= fetch_first;
          bank_two[bank] <= 1'b0;
          bank_done[bank] <= '0;
        end else begin
          bank_two[bank] <= 1'b1;
        end
        bank_last[bank] <= fetch_last;
      end else if (burst_end && read_bank == 1'(bank)) begin
        bank_done[bank] <= bank_done[bank] + 2'd1;
      end
    end
  end

  // line updates to the maps
  logic                update_valid;
  logic [ENTRY_W-1:0]  update_entry;
  logic                update_load;
  logic [ENTRY_W-1:0]  finish_entry;
  logic                update_done;

  always_comb begin
    finish_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (finish_ready[entry]) begin
        finish_entry = ENTRY_W'(entry);
      end
    end
  end

  assign update_load = ~update_valid & (finish_ready != '0);
  assign update_done = update_valid & upd_ready;
  assign upd_valid = update_valid;
  assign upd_clear_a = 1'b1;
  assign upd_clear_b = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (update_load) begin
      update_valid <= 1'b1;
    end else if (upd_ready) begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_load) begin
      update_entry <= finish_entry;
      upd_set <= entry_set[finish_entry];
      upd_way <= entry_way[finish_entry];
      upd_clear_dirty <= ~entry_aborted[finish_entry] & ~entry_failed[finish_entry];
    end
  end

  // entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_replay <= '0;
      entry_aborted <= '0;
      entry_failed <= '0;
      entry_fetched <= '0;
      entry_updating <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_live[entry] <= '0;
        entry_write_pending[entry] <= '0;
        entry_abort_pending[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (prepare_start && prepare_pick == ENTRY_W'(entry)) begin
          entry_valid[entry] <= 1'b1;
          entry_replay[entry] <= 1'b0;
          entry_aborted[entry] <= 1'b0;
          entry_failed[entry] <= 1'b0;
          entry_fetched[entry] <= 1'b0;
          entry_updating[entry] <= 1'b0;
        end
        if ((response_fail && clm_rsp_entry == ENTRY_W'(entry)) || (update_done && update_entry == ENTRY_W'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end
        if (update_load && finish_entry == ENTRY_W'(entry)) begin
          entry_updating[entry] <= 1'b1;
        end
        if (fetch_finish && fetch_entry == ENTRY_W'(entry)) begin
          entry_fetched[entry] <= 1'b1;
        end
        if (allocate_done && prepare_entry == ENTRY_W'(entry)) begin
          entry_live[entry][prepare_copy] <= 1'b1;
          entry_write_pending[entry][prepare_copy] <= 1'b1;
        end
        if (command_sent && pick_entry == ENTRY_W'(entry)) begin
          if (pick_abort) begin
            entry_abort_pending[entry][pick_copy] <= 1'b0;
          end else begin
            entry_write_pending[entry][pick_copy] <= 1'b0;
          end
        end
        if (abort_now && error_entry == ENTRY_W'(entry)) begin
          entry_aborted[entry] <= 1'b1;
          entry_abort_pending[entry] <= entry_live[entry];
        end
        if (cpe_valid && cpe_entry == ENTRY_W'(entry)) begin
          entry_live[entry][cpe_copy] <= 1'b0;
          entry_write_pending[entry][cpe_copy] <= 1'b0;
          entry_abort_pending[entry][cpe_copy] <= 1'b0;
          if (cpe_walk) begin
            entry_replay[entry] <= 1'b1;
          end else if (cpe_status != CPL_OK) begin
            entry_failed[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (response_ok && clm_rsp_entry == ENTRY_W'(entry)) begin
        entry_set[entry] <= clm_rsp_set;
        entry_way[entry] <= clm_rsp_way;
        entry_mask[entry] <= clm_rsp_mask;
        entry_epoch[entry] <= clm_rsp_epoch;
      end
      if (map_capture && prepare_entry == ENTRY_W'(entry)) begin
        entry_row[entry] <= map_row_a;
        entry_wrap[entry] <= (map_row_b != map_row_a);
        entry_drive[entry][0] <= map_drive_a;
        entry_drive[entry][1] <= map_drive_b;
      end
      if (allocate_done && prepare_entry == ENTRY_W'(entry)) begin
        entry_slot[entry][prepare_copy] <= dsa_slot;
      end
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_destage <= 1'b0;
      ev_read_error <= 1'b0;
      ev_replay <= 1'b0;
    end else begin
      ev_destage <= update_done & upd_clear_dirty;
      ev_read_error <= abort_now;
      ev_replay <= pick_replay | take_recover;
    end
  end

endmodule
