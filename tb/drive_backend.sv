`timescale 1ns/1ps

module drive_backend (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic egr_valid,
  output logic egr_ready,
  input  logic egr_data_valid,
  input  logic [255:0] egr_data,
  input  logic [4:0] egr_data_drive,
  input  logic [4:0] egr_data_slot,
  input  logic egr_data_first,
  input  logic egr_data_last,
  input  logic egr_cmd_valid,
  input  logic [4:0] egr_cmd_drive,
  input  logic [1:0] egr_cmd_opcode,
  input  logic [35:0] egr_cmd_line,
  input  logic [15:0] egr_cmd_mask,
  input  logic [4:0] egr_cmd_slot,
  input  logic [1:0] egr_cmd_epoch,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [4:0] cpl_drive,
  output logic [4:0] cpl_slot,
  output logic [1:0] cpl_status,
  output logic [1:0] cpl_epoch
);

  localparam logic [1:0] DCMD_WRITE = 2'd0;
  localparam logic [1:0] DCMD_READ = 2'd1;
  localparam logic [1:0] DCMD_ABORT = 2'd2;
  localparam logic [1:0] DCMD_RESET_ACK = 2'd3;
  localparam logic [1:0] CPL_OK = 2'd0;
  localparam logic [1:0] CPL_ERROR = 2'd1;
  localparam logic [1:0] CPL_ABORTED = 2'd2;
  localparam logic [1:0] CPL_RESET = 2'd3;

  // settings
  logic trace = 0;
  int ready_pct = 100;
  int stall_period = 0;
  int delay_min = 4;
  int delay_max = 40;
  int read_error_pct = 0;
  int write_error_pct = 0;
  logic hold_all = 0;
  logic [31:0] hold_drive = '0;

  typedef struct {
    logic [1:0] opcode;
    logic [35:0] dline;
    logic [15:0] mask;
    logic [1:0] epoch;
    int line;
    int beats_expected;
    int beats;
    logic data_done;
    logic aborted;
    longint ready_cycle;
    byte unsigned generation [16];
  } command_t;

  typedef struct {
    logic [4:0] drive;
    logic [4:0] slot;
    logic [1:0] status;
    logic [1:0] epoch;
    logic bogus;
  } completion_t;

  typedef struct {
    int line;
    int sector;
    byte unsigned generation;
  } stored_t;

  command_t open_commands [int];
  int resets_open [32];
  int resets_acked [32];
  int reset_queue [$];
  completion_t bogus_queue [$];
  stored_t store [longint];
  completion_t current;
  command_t current_command;
  logic presenting = 0;
  logic taken = 0;

  // commands per drive in egress order, RESET_ACKs included
  typedef struct {
    logic [1:0] opcode;
    logic [4:0] slot;
    logic discarded;
  } logged_t;
  logged_t egress_log [32][$];

  // RESETs taken while a command for the same drive waited at egress
  int resets_meeting_command [32];

  // counters for the bench
  int commands_to_drive [32];
  int data_errors = 0;
  longint data_beats = 0;

  // first data beat of each destage write, for the destage figure
  typedef struct {
    int line;
    longint cycle;
    logic [15:0] mask;
  } first_beat_t;
  first_beat_t first_beats [$];

  logic held_valid = 0;
  logic [255:0] held_data;
  logic [4:0] held_data_drive;
  logic [4:0] held_data_slot;
  logic held_data_valid;
  logic held_cmd_valid;
  logic [4:0] held_cmd_drive;
  logic [35:0] held_cmd_line;
  logic reset_seen = 0;

  function automatic int key_of(input logic [4:0] drive, input logic [4:0] slot);
    return int'(drive) * 32 + int'(slot);
  endfunction

  function automatic longint store_key(input int drive, input logic [35:0] dline, input int sector);
    return (longint'(dline) * 32 + drive) * 16 + sector;
  endfunction

  function automatic int nth_sector(input logic [15:0] mask, input int n);
    int k;
    k = 0;
    for (int s = 0; s < 16; s++)
      if (mask[s]) begin
        if (k == n)
          return s;
        k++;
      end
    return -1;
  endfunction

  // returns the cache line whose sector the drive holds, or -1
  function automatic int stored_line(input int drive, input logic [35:0] dline, input int sector, output int generation);
    longint key;
    key = store_key(drive, dline, sector);
    generation = -1;
    if (!store.exists(key))
      return -1;
    generation = store[key].generation;
    return store[key].line;
  endfunction

  function automatic void reset_drive(input int drive);
    reset_queue.push_back(drive);
  endfunction

  function automatic void send_bogus(input int drive, input int slot, input int epoch);
    bogus_queue.push_back('{drive: drive[4:0], slot: slot[4:0], status: CPL_OK, epoch: epoch[1:0], bogus: 1});
  endfunction

  function automatic int open_count();
    return open_commands.num();
  endfunction

  function automatic logic idle();
    return open_commands.num() == 0 && reset_queue.size() == 0 && bogus_queue.size() == 0 && !presenting;
  endfunction

  function automatic longint delay();
    return melkweg_wc_tb.cycle + longint'($urandom_range(delay_max, delay_min));
  endfunction

  // egress beats
  always @(posedge core_clk) begin
    int key;
    int line;
    int sector;
    int beat;
    logic [31:0] addr;
    logic [255:0] expected;
    logic discarded;
    if (!core_rst_n) begin
      reset_seen <= 1;
      held_valid <= 0;
      if (melkweg_wc_tb.armed && reset_seen && egr_valid)
        melkweg_wc_tb.fail("egress: egr_valid high during core reset");
      open_commands.delete();
      resets_open = '{default: 0};
    end else if (melkweg_wc_tb.armed) begin
      if (egr_valid != (egr_data_valid || egr_cmd_valid))
        melkweg_wc_tb.fail("egress: egr_valid is not data_valid or cmd_valid");
      if (held_valid && (!egr_valid || egr_data_valid != held_data_valid || egr_cmd_valid != held_cmd_valid ||
                         (held_data_valid && (egr_data != held_data || egr_data_drive != held_data_drive ||
                                              egr_data_slot != held_data_slot)) ||
                         (held_cmd_valid && (egr_cmd_drive != held_cmd_drive || egr_cmd_line != held_cmd_line))))
        melkweg_wc_tb.fail("egress: beat changed before egr_ready");
      held_valid <= egr_valid && !egr_ready;
      held_data <= egr_data;
      held_data_drive <= egr_data_drive;
      held_data_slot <= egr_data_slot;
      held_data_valid <= egr_data_valid;
      held_cmd_valid <= egr_cmd_valid;
      held_cmd_drive <= egr_cmd_drive;
      held_cmd_line <= egr_cmd_line;

      if (egr_valid && egr_ready && egr_cmd_valid) begin
        key = key_of(egr_cmd_drive, egr_cmd_slot);
        discarded = resets_open[egr_cmd_drive] > 0;
        if (trace)
          $display("trace %0d: egress command %0d drive %0d slot %0d line %h mask %h epoch %0d%s", melkweg_wc_tb.cycle,
                   egr_cmd_opcode, egr_cmd_drive, egr_cmd_slot, egr_cmd_line, egr_cmd_mask, egr_cmd_epoch,
                   discarded ? " discarded" : "");
        commands_to_drive[egr_cmd_drive]++;
        egress_log[egr_cmd_drive].push_back('{opcode: egr_cmd_opcode, slot: egr_cmd_slot, discarded: discarded});
        case (egr_cmd_opcode)
          DCMD_WRITE: begin
            line = melkweg_wc_tb.u_reference.egress_write(int'(egr_cmd_drive), int'(egr_cmd_slot), egr_cmd_line,
                                                          egr_cmd_mask, egr_cmd_epoch, discarded);
            if (!discarded) begin
              if (open_commands.exists(key))
                melkweg_wc_tb.fail($sformatf("egress: WRITE to drive %0d slot %0d, which is still open",
                                             egr_cmd_drive, egr_cmd_slot));
              open_commands[key] = '{opcode: DCMD_WRITE, dline: egr_cmd_line, mask: egr_cmd_mask,
                                     epoch: egr_cmd_epoch, line: line,
                                     beats_expected: 128 * $countones(egr_cmd_mask), beats: 0, data_done: 0,
                                     aborted: 0, ready_cycle: 0, generation: '{default: 0}};
            end
          end
          DCMD_READ: begin
            melkweg_wc_tb.u_reference.egress_read(int'(egr_cmd_drive), int'(egr_cmd_slot), egr_cmd_line,
                                                  egr_cmd_mask, egr_cmd_epoch, discarded);
            if (!discarded) begin
              if (open_commands.exists(key))
                melkweg_wc_tb.fail($sformatf("egress: READ to drive %0d slot %0d, which is still open",
                                             egr_cmd_drive, egr_cmd_slot));
              open_commands[key] = '{opcode: DCMD_READ, dline: egr_cmd_line, mask: egr_cmd_mask,
                                     epoch: egr_cmd_epoch, line: -1, beats_expected: 0, beats: 0, data_done: 1,
                                     aborted: 0, ready_cycle: delay(), generation: '{default: 0}};
            end
          end
          DCMD_ABORT: begin
            melkweg_wc_tb.u_reference.egress_abort(int'(egr_cmd_drive), int'(egr_cmd_slot));
            if (!discarded) begin
              if (open_commands.exists(key) && open_commands[key].opcode == DCMD_WRITE) begin
                open_commands[key].aborted = 1;
                open_commands[key].data_done = 1;
                open_commands[key].ready_cycle = delay();
              end
            end
          end
          DCMD_RESET_ACK: begin
            // every RESET gets its own RESET_ACK, and the drive discards until the last one
            if (!discarded)
              melkweg_wc_tb.fail($sformatf("egress: RESET_ACK for drive %0d, which has no RESET open", egr_cmd_drive));
            else
              resets_open[egr_cmd_drive]--;
            if (egr_cmd_line != 0 || egr_cmd_mask != 0 || egr_cmd_slot != 0 || egr_cmd_epoch != 0)
              melkweg_wc_tb.fail("egress: RESET_ACK with fields other than the drive set");
            resets_acked[egr_cmd_drive]++;
            melkweg_wc_tb.u_reference.reset_ack(int'(egr_cmd_drive));
          end
        endcase
      end

      if (egr_valid && egr_ready && egr_data_valid && resets_open[egr_data_drive] == 0) begin
        key = key_of(egr_data_drive, egr_data_slot);
        data_beats++;
        if (!open_commands.exists(key) || open_commands[key].opcode != DCMD_WRITE) begin
          melkweg_wc_tb.fail($sformatf("egress: data beat for drive %0d slot %0d without an open WRITE",
                                       egr_data_drive, egr_data_slot));
        end else if (open_commands[key].aborted || open_commands[key].data_done) begin
          melkweg_wc_tb.fail($sformatf("egress: data beat for drive %0d slot %0d after its last beat or ABORT",
                                       egr_data_drive, egr_data_slot));
        end else begin
          beat = open_commands[key].beats;
          sector = nth_sector(open_commands[key].mask, beat / 128);
          line = open_commands[key].line;
          if (egr_data_first != (beat == 0))
            melkweg_wc_tb.fail($sformatf("egress: first flag %0b on beat %0d of drive %0d slot %0d",
                                         egr_data_first, beat, egr_data_drive, egr_data_slot));
          if (egr_data_last != (beat == open_commands[key].beats_expected - 1))
            melkweg_wc_tb.fail($sformatf("egress: last flag %0b on beat %0d of %0d, drive %0d slot %0d",
                                         egr_data_last, beat, open_commands[key].beats_expected,
                                         egr_data_drive, egr_data_slot));
          if (beat == 0)
            first_beats.push_back('{line: line, cycle: melkweg_wc_tb.cycle, mask: open_commands[key].mask});
          if (line >= 0) begin
            addr = {melkweg_wc_tb.u_ddr.base, line[11:0], sector[3:0], 12'h0} + 32 * (beat % 128);
            expected = melkweg_wc_tb.u_ddr.beat_data(addr);
            if (egr_data != expected) begin
              data_errors++;
              if (data_errors <= 4)
                melkweg_wc_tb.fail($sformatf("egress: drive %0d slot %0d beat %0d carries data of %h, expected %h (line %0d sector %0d)",
                                             egr_data_drive, egr_data_slot, beat, egr_data[31:0], addr, line, sector));
            end
            open_commands[key].generation[sector] = melkweg_wc_tb.u_ddr.generation_of(addr);
          end
          open_commands[key].beats = beat + 1;
          if (beat + 1 == open_commands[key].beats_expected) begin
            open_commands[key].data_done = 1;
            open_commands[key].ready_cycle = delay();
          end
        end
      end
    end
  end

  // completions
  function automatic logic pick_completion(output completion_t pick);
    int candidates [$];
    int key;
    int choice;
    int status;
    if (hold_all)
      return 0;
    foreach (open_commands[k])
      if (open_commands[k].data_done && open_commands[k].ready_cycle <= melkweg_wc_tb.cycle && !hold_drive[k / 32])
        candidates.push_back(k);
    if (candidates.size() == 0)
      return 0;
    choice = $urandom_range(candidates.size() - 1);
    key = candidates[choice];
    status = CPL_OK;
    if (open_commands[key].aborted)
      status = CPL_ABORTED;
    else if (open_commands[key].opcode == DCMD_READ && $urandom_range(99) < read_error_pct)
      status = CPL_ERROR;
    else if (open_commands[key].opcode == DCMD_WRITE && $urandom_range(99) < write_error_pct)
      status = CPL_ERROR;
    pick = '{drive: key[9:5], slot: key[4:0], status: status[1:0], epoch: open_commands[key].epoch, bogus: 0};
    return 1;
  endfunction

  always @(posedge core_clk) begin
    taken <= 0;
    if (core_rst_n && cpl_valid && cpl_ready) begin
      taken <= 1;
      if (trace)
        $display("trace %0d: completion drive %0d slot %0d status %0d epoch %0d", melkweg_wc_tb.cycle, current.drive,
                 current.slot, current.status, current.epoch);
      if (current.status == CPL_RESET) begin
        if (egr_valid && !egr_ready && egr_cmd_valid && egr_cmd_drive == current.drive)
          resets_meeting_command[current.drive]++;
        melkweg_wc_tb.u_reference.drive_reset(int'(current.drive));
      end else if (current.bogus) begin
        melkweg_wc_tb.u_reference.bogus_completion();
      end else begin
        if (current.status == CPL_OK && current_command.opcode == DCMD_WRITE)
          for (int s = 0; s < 16; s++)
            if (current_command.mask[s])
              store[store_key(int'(current.drive), current_command.dline, s)] =
                '{line: current_command.line, sector: s, generation: current_command.generation[s]};
        melkweg_wc_tb.u_reference.completion(int'(current.drive), int'(current.slot), current.status, current.epoch);
      end
    end
  end

  always @(negedge core_clk) begin
    completion_t pick;
    int drive;
    // either random gaps, or runs of 40 stalled cycles once a period
    if (stall_period > 0)
      egr_ready <= core_rst_n && (melkweg_wc_tb.cycle % stall_period >= 40);
    else
      egr_ready <= core_rst_n && ($urandom_range(99) < ready_pct);
    if (!core_rst_n) begin
      cpl_valid <= 0;
      presenting = 0;
    end else if (!presenting || taken) begin
      presenting = 0;
      if (reset_queue.size() > 0) begin
        drive = reset_queue.pop_front();
        current = '{drive: drive[4:0], slot: 0, status: CPL_RESET, epoch: 0, bogus: 0};
        // the drive drops every command it holds and discards new ones until RESET_ACK
        resets_open[drive]++;
        for (int slot = 0; slot < 32; slot++)
          if (open_commands.exists(drive * 32 + slot))
            open_commands.delete(drive * 32 + slot);
        presenting = 1;
      end else if (bogus_queue.size() > 0) begin
        current = bogus_queue.pop_front();
        presenting = 1;
      end else if (pick_completion(pick)) begin
        current = pick;
        current_command = open_commands[key_of(pick.drive, pick.slot)];
        open_commands.delete(key_of(pick.drive, pick.slot));
        presenting = 1;
      end
      cpl_valid <= presenting;
      cpl_drive <= current.drive;
      cpl_slot <= current.slot;
      cpl_status <= current.status;
      cpl_epoch <= current.epoch;
    end
  end

  initial begin
    resets_open = '{default: 0};
    resets_acked = '{default: 0};
    resets_meeting_command = '{default: 0};
    egr_ready = 0;
    cpl_valid = 0;
    cpl_drive = 0;
    cpl_slot = 0;
    cpl_status = 0;
    cpl_epoch = 0;
  end

endmodule
