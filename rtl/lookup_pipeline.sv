module lookup_pipeline
  import melkweg_wc_pkg::*;
#(
  parameter int NUM_DRIVES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_async_n,

  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [2:0]             ing_opcode,
  input  logic                   ing_flush_all,
  input  logic [15:0]            ing_tag,
  input  logic [STRIPE_W-1:0]    ing_stripe,
  input  logic [SECTORS-1:0]     ing_mask,
  input  logic                   ing_bad_opcode,
  input  logic                   ing_bad_range,

  input  logic [DRIVE_W-1:0]     map_primary_drive,
  input  logic [DRIVE_W-1:0]     map_secondary_drive,
  input  logic [ROW_W-1:0]       map_primary_row,
  input  logic [ROW_W-1:0]       map_secondary_row,

  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic [SET_W-1:0]       upd_set,
  input  logic [WAY_W-1:0]       upd_way,
  input  logic                   upd_clear_a,
  input  logic                   upd_clear_b,
  input  logic                   upd_clear_dirty,

  input  logic                   clm_valid,
  output logic                   clm_ready,
  input  logic [SET_W-1:0]       clm_set,
  input  logic [WAY_W-1:0]       clm_way,
  input  logic                   clm_any,
  input  logic                   clm_replay,
  input  logic [ENTRY_W-1:0]     clm_entry,

  output logic                   clm_rsp_valid,
  output logic                   clm_rsp_ok,
  output logic [ENTRY_W-1:0]     clm_rsp_entry,
  output logic [SET_W-1:0]       clm_rsp_set,
  output logic [WAY_W-1:0]       clm_rsp_way,
  output logic [TAG_W-1:0]       clm_rsp_tag,
  output logic [SECTORS-1:0]     clm_rsp_mask,
  output logic [EPOCH_W-1:0]     clm_rsp_epoch,

  input  logic                   wlk_valid,
  output logic                   wlk_ready,
  input  logic [1:0]             wlk_op,
  input  logic [SET_W-1:0]       wlk_set,
  input  logic [1:0]             wlk_map,
  input  logic [127:0]           wlk_data,

  output logic                   wlk_rsp_valid,
  output logic [WAYS-1:0]        wlk_rsp_outstanding,
  output logic [127:0]           wlk_rsp_data,

  output logic                   dsr_valid,
  output logic [SET_W-1:0]       dsr_set,
  output logic [WAY_W-1:0]       dsr_way,
  output logic                   dsr_sweep,

  output logic                   rdq_valid,
  output logic                   rdq_room_a,
  output logic                   rdq_room_b,
  output logic [ROW_W-1:0]       rdq_line_a,
  output logic [ROW_W-1:0]       rdq_line_b,
  output logic [SECTORS-1:0]     rdq_mask,
  output logic [3:0]             rdq_sector,
  output logic [15:0]            rdq_tag,
  input  logic [DRIVE_W-1:0]     rdq_drive,
  input  logic [SLOT_W-1:0]      rdq_slot,

  input  logic [NUM_DRIVES-1:0]  drv_room,
  output logic                   w_phase,

  input  logic                   rs2_valid,
  output logic                   rs2_ready,
  input  logic [RSP_W-1:0]       rs2_data,

  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [RSP_W-1:0]       rsp_data,

  output logic                   ev_command,
  output logic                   ev_admit,
  output logic                   ev_stall,
  output logic                   ev_error
);

  localparam logic [1:0] KIND_HOST = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_CLAIM = 2'd2;
  localparam logic [1:0] KIND_WALK = 2'd3;

  localparam int FIFO_DEPTH = 4;

  // slot phase
  // low in grant cycles, whose closing edge reads the macros, and high in cycles that close with
  // a C edge of the current slot and the W edge of the previous one, which writes them
  logic slot_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  assign w_phase = slot_phase;

  // stage registers
  logic                  a_valid;
  logic [1:0]            a_kind;
  logic [SET_W-1:0]      a_set;
  logic [3:0]            a_tag_bank;
  logic [WAY_W-1:0]      a_way;
  logic                  a_forward_set;
  logic                  a_forward_word;
  logic [2:0]            a_opcode;
  logic                  a_flush_all;
  logic [15:0]           a_host_tag;
  logic [TAG_W-1:0]      a_line_tag;
  logic [SECTORS-1:0]    a_mask;
  logic                  a_bad_opcode;
  logic                  a_bad_range;
  logic                  a_clear_a;
  logic                  a_clear_b;
  logic                  a_clear_dirty;
  logic                  a_any;
  logic                  a_replay;
  logic [ENTRY_W-1:0]    a_entry;
  logic [1:0]            a_walk_op;
  logic [1:0]            a_map;

  logic [127:0]          c_tag_word;
  logic [63:0]           c_dirty_word;
  logic [31:0]           c_flight_word;
  logic [WAYS-1:0]       c_hit;
  logic [WAYS-1:0]       c_victim;
  logic [WAYS-1:0]       c_candidate;

  logic                  d_valid;
  logic [1:0]            d_kind;
  logic [SET_W-1:0]      d_set;
  logic [WAY_W-1:0]      d_way;
  logic [127:0]          d_tag_word;
  logic [63:0]           d_dirty_word;
  logic [31:0]           d_flight_word;
  logic [2:0]            d_rsp_kind;
  logic [3:0]            d_reason;
  logic [2:0]            d_opcode;
  logic [15:0]           d_host_tag;
  logic                  d_report_line;
  logic [SECTORS-1:0]    d_cache_mask;
  logic                  d_need_drive;
  logic [SECTORS-1:0]    d_drive_mask;
  logic [3:0]            d_sector;
  logic                  d_room_a;
  logic                  d_room_b;
  logic                  d_destage;
  logic                  d_sweep;
  logic                  d_claim_ok;
  logic [ENTRY_W-1:0]    d_entry;
  logic [1:0]            d_map;

  // response room
  logic [2:0]            fifo_count;
  logic [2:0]            fifo_claimed;
  logic                  second_take;
  logic                  host_room;

  assign fifo_claimed = fifo_count + {2'b00, a_valid & (a_kind == KIND_HOST)};
  assign rs2_ready = ~slot_phase & (fifo_claimed < 3'(FIFO_DEPTH));
  assign second_take = rs2_valid & rs2_ready;
  assign host_room = (fifo_claimed + {2'b00, second_take}) < 3'(FIFO_DEPTH);

  // slot arbiter
  logic                  host_ok;
  logic                  walker_turn;
  logic [1:0]            host_streak;
  logic                  grant_walk;
  logic                  grant_host;
  logic                  granted;
  logic [1:0]            grant_kind;
  logic [SET_W-1:0]      grant_set;

  assign host_ok = ing_valid & host_room;
  assign walker_turn = wlk_valid & (~host_ok | (host_streak == 2'd3));

  assign upd_ready = ~slot_phase;
  assign clm_ready = ~slot_phase & ~upd_valid;
  assign wlk_ready = ~slot_phase & ~upd_valid & ~clm_valid & walker_turn;
  assign grant_walk = wlk_valid & wlk_ready;
  assign grant_host = ~slot_phase & ~upd_valid & ~clm_valid & host_ok & ~walker_turn;
  assign ing_ready = grant_host;
  assign granted = ~slot_phase & (upd_valid | clm_valid | walker_turn | host_ok);

  always_comb begin
    if (upd_valid) begin
      grant_kind = KIND_UPDATE;
      grant_set = upd_set;
    end else if (clm_valid) begin
      grant_kind = KIND_CLAIM;
      grant_set = clm_set;
    end else if (walker_turn) begin
      grant_kind = KIND_WALK;
      grant_set = wlk_set;
    end else begin
      grant_kind = KIND_HOST;
      grant_set = ing_stripe[SET_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_streak <= 2'd0;
    end else if (grant_walk) begin
      host_streak <= 2'd0;
    end else if (grant_host & wlk_valid) begin
      host_streak <= host_streak + 2'd1;
    end
  end

  // stage A: slot registered at the grant edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (~slot_phase) begin
      a_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      a_kind <= grant_kind;
      a_set <= grant_set;
      a_tag_bank <= 4'b0001 << grant_set[1:0];
      a_way <= upd_valid ? upd_way : clm_way;
      a_forward_set <= a_valid & (a_set == grant_set);
      a_forward_word <= a_valid & (a_set[8:0] == grant_set[8:0]);
      a_opcode <= ing_opcode;
      a_flush_all <= ing_flush_all;
      a_host_tag <= ing_tag;
      a_line_tag <= ing_stripe[STRIPE_W-1:SET_W];
      a_mask <= ing_mask;
      a_bad_opcode <= ing_bad_opcode;
      a_bad_range <= ing_bad_range;
      a_clear_a <= upd_clear_a;
      a_clear_b <= upd_clear_b;
      a_clear_dirty <= upd_clear_dirty;
      a_any <= clm_any;
      a_replay <= clm_replay;
      a_entry <= clm_entry;
      a_walk_op <= wlk_op;
      a_map <= wlk_map;
    end
  end

  // map macros
  // reads are sampled at grant edges and writes at W edges, which always have the other parity
  logic [7:0]            bank_address;
  logic [7:0]            word_address;
  logic [3:0]            bank_enable;
  logic [1:0]            word_enable;
  logic [127:0]          tag_read [4];
  logic [63:0]           dirty_read [4];
  logic [31:0]           flight_read [2];

  assign bank_address = slot_phase ? d_set[9:2] : grant_set[9:2];
  assign word_address = slot_phase ? d_set[8:1] : grant_set[8:1];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = (granted & (grant_set[1:0] == 2'(bank))) | (d_valid & (d_set[1:0] == 2'(bank)));
    end
    for (int bank = 0; bank < 2; bank++) begin
      word_enable[bank] = (granted & (grant_set[0] == 1'(bank))) | (d_valid & (d_set[0] == 1'(bank)));
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : tag_banks
    sram_256x128 tags (
      .clock(clk),
      .enable(bank_enable[bank]),
      .write(slot_phase),
      .address(bank_address),
      .write_data(d_tag_word),
      .read_data(tag_read[bank])
    );

    sram_256x64 dirty (
      .clock(clk),
      .enable(bank_enable[bank]),
      .write(slot_phase),
      .address(bank_address),
      .write_data(d_dirty_word),
      .read_data(dirty_read[bank])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : flight_banks
    sram_256x32 flight (
      .clock(clk),
      .enable(word_enable[bank]),
      .write(slot_phase),
      .address(word_address),
      .write_data(d_flight_word),
      .read_data(flight_read[bank])
    );
  end

  // stage C: forwarding from the previous slot, compare and way choice
  // the previous slot's new words are still in the D register, one edge ahead of the macro write,
  // so they replace the macro output for the same set (tag, dirty) or the same word (in-flight)
  logic [127:0]          tag_word;
  logic [63:0]           dirty_word;
  logic [31:0]           flight_word;
  way_tag_t [WAYS-1:0]   look_entry;
  logic [WAYS-1:0][1:0]  look_age;
  logic [WAYS-1:0]       look_dirty;
  logic [WAYS-1:0]       look_busy;
  logic [WAYS-1:0]       hit;
  logic [WAYS-1:0]       invalid;
  logic [WAYS-1:0]       clean;
  logic [WAYS-1:0]       claimable;
  logic [WAYS-1:0]       first_invalid;
  logic [WAYS-1:0]       oldest_clean;
  logic [WAYS-1:0]       oldest_claimable;

  // The tag bank is selected by its own one-hot register, so the select does not share
  // a_set's buffer tree with the dirty and flight words.
  logic [127:0]          tag_bank_word;

  always_comb begin
    tag_bank_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      tag_bank_word = tag_bank_word | ({128{a_tag_bank[bank]}} & tag_read[bank]);
    end
  end

  assign tag_word = a_forward_set ? d_tag_word : tag_bank_word;
  assign dirty_word = a_forward_set ? d_dirty_word : dirty_read[a_set[1:0]];
  assign flight_word = a_forward_word ? d_flight_word : flight_read[a_set[0]];

  function automatic logic [WAYS-1:0] oldest(input logic [WAYS-1:0] eligible, input logic [WAYS-1:0][1:0] age);
    logic [WAYS-1:0] pick;
    for (int way = 0; way < WAYS; way++) begin
      pick[way] = eligible[way];
      for (int other = 0; other < WAYS; other++) begin
        if (other < way && eligible[other] && age[other] >= age[way]) begin
          pick[way] = 1'b0;
        end
        if (other > way && eligible[other] && age[other] > age[way]) begin
          pick[way] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  assign look_entry = tag_word;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      look_age[way] = look_entry[way].age;
      look_dirty[way] = |dirty_word[16*way +: 16];
      look_busy[way] = |flight_word[16*a_set[9] + 4*way +: 2];
      hit[way] = look_entry[way].valid & (look_entry[way].tag == a_line_tag);
      invalid[way] = ~look_entry[way].valid;
      clean[way] = look_entry[way].valid & ~look_dirty[way] & ~look_entry[way].fill & (look_entry[way].hold == 2'd0) & ~look_busy[way];
      claimable[way] = look_entry[way].valid & look_dirty[way] & ~look_entry[way].fill & ~look_busy[way];
    end
    first_invalid = invalid & ~(invalid - 4'd1);
  end

  assign oldest_clean = oldest(clean, look_age);
  assign oldest_claimable = oldest(claimable, look_age);

  always_ff @(posedge clk) begin
    if (slot_phase & a_valid) begin
      c_tag_word <= tag_word;
      c_dirty_word <= dirty_word;
      c_flight_word <= flight_word;
      c_hit <= hit;
      c_victim <= (|invalid) ? first_invalid : oldest_clean;
      c_candidate <= oldest_claimable;
    end
  end

  // stage D: decision
  way_tag_t [WAYS-1:0]   entry;
  logic [WAYS-1:0][SECTORS-1:0] sectors;
  way_flight_t [WAYS-1:0] flight;
  logic                  half;
  logic                  hit_any;
  logic [WAY_W-1:0]      hit_way;
  logic [WAY_W-1:0]      victim_way;
  logic [WAY_W-1:0]      candidate_way;
  logic                  hit_busy;
  logic                  hit_claimable;
  logic                  way_claimable;
  logic [SECTORS-1:0]    need;
  logic [3:0]            first_sector;
  logic                  room_a;
  logic                  room_b;
  logic [31:0]           drive_room;

  assign half = a_set[9];
  assign drive_room = 32'(drv_room);

  assign entry = c_tag_word;
  assign sectors = c_dirty_word;
  assign flight = half ? c_flight_word[31:16] : c_flight_word[15:0];

  assign hit_any = |c_hit;
  assign hit_way = {c_hit[3] | c_hit[2], c_hit[3] | c_hit[1]};
  assign victim_way = {c_victim[3] | c_victim[2], c_victim[3] | c_victim[1]};
  assign candidate_way = {c_candidate[3] | c_candidate[2], c_candidate[3] | c_candidate[1]};
  assign hit_busy = flight[hit_way].copy_a | flight[hit_way].copy_b;
  assign hit_claimable = (|sectors[hit_way]) & ~entry[hit_way].fill & ~hit_busy;
  assign way_claimable = entry[a_way].valid & (|sectors[a_way]) & ~entry[a_way].fill & ~flight[a_way].copy_a & ~flight[a_way].copy_b;
  assign need = hit_any ? (a_mask & ~sectors[hit_way]) : a_mask;
  always_comb begin
    first_sector = 4'd0;
    for (int sector = SECTORS - 1; sector >= 0; sector--) begin
      if (need[sector]) begin
        first_sector = 4'(sector);
      end
    end
  end

  assign room_a = drive_room[map_primary_drive];
  assign room_b = drive_room[map_secondary_drive];

  logic [2:0]            rsp_kind;
  logic [3:0]            reason;
  logic [WAY_W-1:0]      way_choice;
  logic                  range_checked;
  logic                  allocate;
  logic                  set_fill;
  logic                  clear_fill;
  logic                  add_dirty;
  logic                  hold_up;
  logic                  hold_down;
  logic                  touch;
  logic                  report_line;
  logic                  need_drive;
  logic                  destage;
  logic                  sweep;
  logic                  claim;
  logic                  update;
  logic                  recover;
  logic                  clear;
  logic                  window_write;

  assign range_checked = (a_opcode == OP_WRITE) | (a_opcode == OP_COMMIT) | (a_opcode == OP_READ);

  always_comb begin
    rsp_kind = RSP_ADMIT;
    reason = 4'd0;
    way_choice = hit_way;
    allocate = 1'b0;
    set_fill = 1'b0;
    clear_fill = 1'b0;
    add_dirty = 1'b0;
    hold_up = 1'b0;
    hold_down = 1'b0;
    touch = 1'b0;
    report_line = 1'b0;
    need_drive = 1'b0;
    destage = 1'b0;
    sweep = 1'b0;
    claim = 1'b0;
    update = 1'b0;
    recover = 1'b0;
    clear = 1'b0;
    window_write = 1'b0;

    case (a_kind)
      KIND_HOST: begin
        if (a_bad_opcode) begin
          rsp_kind = RSP_ERROR;
          reason = ERR_OPCODE;
        end else if (a_bad_range & range_checked) begin
          rsp_kind = RSP_ERROR;
          reason = ERR_RANGE;
        end else begin
          case (a_opcode)
            OP_WRITE: begin
              if (hit_any) begin
                if (hit_busy) begin
                  rsp_kind = RSP_STALL;
                  reason = STALL_OUTSTANDING;
                end else if (entry[hit_way].fill) begin
                  rsp_kind = RSP_STALL;
                  reason = STALL_FILL;
                end else if (entry[hit_way].hold != 2'd0) begin
                  rsp_kind = RSP_STALL;
                  reason = STALL_HOLD;
                end else begin
                  set_fill = 1'b1;
                  touch = 1'b1;
                  report_line = 1'b1;
                end
              end else if (|c_victim) begin
                way_choice = victim_way;
                allocate = 1'b1;
                set_fill = 1'b1;
                touch = 1'b1;
                report_line = 1'b1;
              end else begin
                rsp_kind = RSP_STALL;
                reason = STALL_NO_WAY;
                way_choice = candidate_way;
                destage = |c_candidate;
              end
            end
            OP_COMMIT, OP_ABORT: begin
              if (hit_any & entry[hit_way].fill) begin
                add_dirty = (a_opcode == OP_COMMIT);
                clear_fill = 1'b1;
                report_line = 1'b1;
              end else begin
                rsp_kind = RSP_ERROR;
                reason = hit_any ? ERR_NO_FILL : ERR_MISS;
              end
            end
            OP_READ: begin
              if (hit_any & entry[hit_way].fill) begin
                rsp_kind = RSP_STALL;
                reason = STALL_FILL;
              end else if (hit_any & (entry[hit_way].hold == 2'd3)) begin
                rsp_kind = RSP_STALL;
                reason = STALL_HOLD_FULL;
              end else if ((need != '0) & ~room_a & ~room_b) begin
                rsp_kind = RSP_STALL;
                reason = STALL_QUEUES;
              end else begin
                hold_up = hit_any;
                touch = hit_any;
                report_line = hit_any;
                need_drive = (need != '0);
              end
            end
            OP_RELEASE: begin
              if (hit_any & (entry[hit_way].hold != 2'd0)) begin
                hold_down = 1'b1;
                report_line = 1'b1;
              end else begin
                rsp_kind = RSP_ERROR;
                reason = hit_any ? ERR_NO_HOLD : ERR_MISS;
              end
            end
            default: begin
              if (a_flush_all) begin
                sweep = 1'b1;
              end else if (hit_any) begin
                report_line = 1'b1;
                destage = hit_claimable;
              end else begin
                rsp_kind = RSP_ERROR;
                reason = ERR_MISS;
              end
            end
          endcase
        end
      end
      KIND_UPDATE: begin
        way_choice = a_way;
        update = 1'b1;
      end
      KIND_CLAIM: begin
        if (a_any) begin
          way_choice = candidate_way;
          claim = |c_candidate;
        end else begin
          way_choice = a_way;
          claim = a_replay ? entry[a_way].valid : way_claimable;
        end
      end
      default: begin
        clear = (a_walk_op == WLK_CLEAR);
        recover = (a_walk_op == WLK_RECOVER);
        window_write = (a_walk_op == WLK_WIN_WRITE);
      end
    endcase
  end

  // new words
  // an invalid way counts as older than every valid way, so an allocation into it ages them all
  logic [2:0]            old_age;
  logic [127:0]          next_tag_word;
  logic [63:0]           next_dirty_word;
  logic [31:0]           next_flight_word;
  logic [15:0]           next_half;
  way_tag_t              next_entry;
  logic [SECTORS-1:0]    next_sectors;
  way_flight_t           next_flight;

  assign old_age = entry[way_choice].valid ? {1'b0, entry[way_choice].age} : 3'd4;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      next_entry = entry[way];
      next_sectors = sectors[way];
      next_flight = flight[way];

      if (way_choice == 2'(way)) begin
        if (allocate) begin
          next_entry.tag = a_line_tag;
          next_entry.valid = 1'b1;
          next_entry.hold = 2'd0;
          next_sectors = '0;
          next_flight.copy_a = 1'b0;
          next_flight.copy_b = 1'b0;
        end
        if (set_fill) begin
          next_entry.fill = 1'b1;
        end
        if (clear_fill) begin
          next_entry.fill = 1'b0;
        end
        if (hold_up) begin
          next_entry.hold = entry[way].hold + 2'd1;
        end
        if (hold_down) begin
          next_entry.hold = entry[way].hold - 2'd1;
        end
        if (add_dirty) begin
          next_sectors = sectors[way] | a_mask;
        end
        if (claim) begin
          next_flight.copy_a = 1'b1;
          next_flight.copy_b = 1'b1;
          next_flight.epoch = flight[way].epoch + 2'd1;
        end
        if (update) begin
          next_flight.copy_a = flight[way].copy_a & ~a_clear_a;
          next_flight.copy_b = flight[way].copy_b & ~a_clear_b;
        end
        if (update & a_clear_dirty) begin
          next_sectors = '0;
        end
      end

      if (touch) begin
        if (way_choice == 2'(way)) begin
          next_entry.age = 2'd0;
        end else if (entry[way].valid & ({1'b0, entry[way].age} < old_age) & (entry[way].age != 2'd3)) begin
          next_entry.age = entry[way].age + 2'd1;
        end
      end

      if (recover) begin
        next_entry.fill = 1'b0;
        next_entry.hold = 2'd0;
      end

      next_tag_word[32*way +: 32] = next_entry;
      next_dirty_word[16*way +: 16] = next_sectors;
      next_half[4*way +: 4] = next_flight;
    end

    // each half is written by name, because Yosys reads a variable part-select
    // write as a shift by a negative offset, which Verilator evaluates differently
    next_flight_word = c_flight_word;
    if (half) begin
      next_flight_word[31:16] = next_half;
    end else begin
      next_flight_word[15:0] = next_half;
    end

    if (clear) begin
      next_tag_word = '0;
      next_dirty_word = '0;
      if (half) begin
        next_flight_word[31:16] = '0;
      end else begin
        next_flight_word[15:0] = '0;
      end
    end

    if (window_write & (a_map == MAP_TAG)) begin
      next_tag_word = wlk_data;
    end
    if (window_write & (a_map == MAP_DIRTY)) begin
      next_dirty_word = wlk_data[63:0];
    end
    if (window_write & (a_map == MAP_INFLIGHT)) begin
      next_flight_word = wlk_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= ~slot_phase & a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~slot_phase & a_valid) begin
      d_kind <= a_kind;
      d_set <= a_set;
      d_way <= way_choice;
      d_tag_word <= next_tag_word;
      d_dirty_word <= next_dirty_word;
      d_flight_word <= next_flight_word;
      d_rsp_kind <= rsp_kind;
      d_reason <= (rsp_kind == RSP_ADMIT) ? {3'b000, report_line} : reason;
      d_opcode <= a_opcode;
      d_host_tag <= a_host_tag;
      d_report_line <= report_line;
      d_cache_mask <= hold_up ? (a_mask & sectors[hit_way]) : '0;
      d_need_drive <= need_drive;
      d_drive_mask <= need;
      d_sector <= first_sector;
      d_room_a <= room_a;
      d_room_b <= room_b;
      d_destage <= destage;
      d_sweep <= sweep;
      d_claim_ok <= claim;
      d_entry <= a_entry;
      d_map <= a_map;
    end
  end

  // stage W: hand-offs to the back end
  way_flight_t [WAYS-1:0] done_flight;

  assign done_flight = d_set[9] ? d_flight_word[31:16] : d_flight_word[15:0];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      wlk_rsp_outstanding[way] = done_flight[way].copy_a | done_flight[way].copy_b;
    end
  end

  assign rdq_valid = d_valid & d_need_drive;
  assign rdq_room_a = d_room_a;
  assign rdq_room_b = d_room_b;
  assign rdq_line_a = map_primary_row;
  assign rdq_line_b = map_secondary_row;
  assign rdq_mask = d_drive_mask;
  assign rdq_sector = d_sector;
  assign rdq_tag = d_host_tag;

  assign clm_rsp_valid = d_valid & (d_kind == KIND_CLAIM);
  assign clm_rsp_ok = d_claim_ok;
  assign clm_rsp_entry = d_entry;
  assign clm_rsp_set = d_set;
  assign clm_rsp_way = d_way;
  assign clm_rsp_tag = d_tag_word[32*d_way +: TAG_W];
  assign clm_rsp_mask = d_dirty_word[16*d_way +: 16];
  assign clm_rsp_epoch = done_flight[d_way].epoch;

  assign wlk_rsp_valid = d_valid & (d_kind == KIND_WALK);

  always_comb begin
    case (d_map)
      MAP_TAG: wlk_rsp_data = d_tag_word;
      MAP_DIRTY: wlk_rsp_data = {64'd0, d_dirty_word};
      default: wlk_rsp_data = {96'd0, d_flight_word};
    endcase
  end

  assign dsr_valid = d_valid & (d_destage | d_sweep);
  assign dsr_set = d_set;
  assign dsr_way = d_way;
  assign dsr_sweep = d_sweep;

  // response fifo
  logic                  host_push;
  logic                  push;
  logic                  pop;
  logic [RSP_W-1:0]      host_response;
  logic [RSP_W-1:0]      fifo_entry [FIFO_DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;

  assign host_push = d_valid & (d_kind == KIND_HOST);
  assign push = host_push | second_take;
  assign pop = rsp_valid & rsp_ready;

  assign host_response[15:0] = d_host_tag;
  assign host_response[18:16] = d_rsp_kind;
  assign host_response[21:19] = d_opcode;
  assign host_response[25:22] = d_reason;
  assign host_response[37:26] = d_report_line ? {d_set, d_way} : '0;
  assign host_response[53:38] = d_cache_mask;
  assign host_response[58:54] = d_need_drive ? rdq_drive : '0;
  assign host_response[63:59] = d_need_drive ? rdq_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= slot_phase ? host_response : rs2_data;
    end
  end

  assign rsp_valid = (fifo_count != 3'd0) & rst_async_n;
  assign rsp_data = fifo_entry[read_pointer];

  // counter events
  assign ev_command = host_push;
  assign ev_admit = host_push & (d_rsp_kind == RSP_ADMIT);
  assign ev_stall = host_push & (d_rsp_kind == RSP_STALL);
  assign ev_error = host_push & (d_rsp_kind == RSP_ERROR);

endmodule
