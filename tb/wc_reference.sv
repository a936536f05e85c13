`timescale 1ns/1ps

module wc_reference (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rsp_valid,
  input  logic rsp_ready,
  input  logic [63:0] rsp_data
);

  // command opcodes
  localparam int OP_WRITE = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_ABORT = 3;
  localparam int OP_READ = 4;
  localparam int OP_RELEASE = 5;
  localparam int OP_FLUSH = 6;

  // response kinds
  localparam int ADMIT = 0;
  localparam int STALL = 1;
  localparam int ERROR = 2;
  localparam int READ_DONE = 3;
  localparam int READ_ERROR = 4;

  // stall and error reasons
  localparam int STALL_OUTSTANDING = 1;
  localparam int STALL_FILL = 2;
  localparam int STALL_HOLD = 3;
  localparam int STALL_NO_WAY = 4;
  localparam int STALL_QUEUES = 5;
  localparam int STALL_HOLD_FULL = 6;
  localparam int ERR_OPCODE = 1;
  localparam int ERR_RANGE = 2;
  localparam int ERR_NO_FILL = 3;
  localparam int ERR_NO_HOLD = 4;
  localparam int ERR_MISS = 5;
  localparam int ERR_DRIVE_RESET = 6;
  localparam int ERR_DRIVE = 7;

  // completion status
  localparam int CPL_OK = 0;
  localparam int CPL_ERROR = 1;
  localparam int CPL_ABORTED = 2;

  // transitions of a line that commands may or may not see yet
  localparam int T_CLAIM = 0;
  localparam int T_REPLAY = 1;
  localparam int T_FINISH_OK = 2;
  localparam int T_FINISH_KEEP = 3;
  localparam int T_FLOAT = 4;

  // slot states
  localparam int FREE = 0;
  localparam int USED = 1;
  localparam int FREEING = 2;

  // a finish is certain for commands accepted this long after the last completion
  localparam int FINISH_BOUND = 200;

  typedef struct packed {
    logic valid;
    logic [25:0] tag;
    logic fill;
    logic [1:0] hold;
    logic [1:0] age;
    logic [15:0] dirty;
    logic outa;
    logic outb;
    logic [1:0] epoch;
  } line_t;

  typedef struct {
    int line;
    int kind;
    longint certain_after;
    longint created;
  } transition_t;

  // a request is confirmed once its command's response is seen; only then can a later command meet its claim
  typedef struct {
    int line;
    longint source;
    logic confirmed;
  } request_t;

  typedef struct {
    logic [1:0] epoch;
    logic [15:0] mask;
    int drive [2];
    logic [35:0] dline [2];
    logic waiting [2];
    int newest_slot [2];
    logic newest_done [2];
    int newest_status [2];
    int live;
    logic replay;
    logic replay_expected;
    logic abort;
    logic optional;
  } flight_t;

  typedef struct {
    int state;
    logic write;
    int line;
    int copy;
    logic [1:0] epoch;
  } slot_t;

  typedef struct {
    int drive;
    int slot;
    logic [15:0] tag;
    logic [35:0] dline;
    logic [15:0] mask;
    logic admitted;
    logic command_seen;
    logic answered;
    int outcome;
    longint accept_cycle;
  } read_t;

  typedef struct {
    longint seq;
    logic [127:0] desc;
    longint cycle;
  } command_t;

  typedef struct {
    int kind;
    int reason;
    int way;
    logic hit;
    logic [15:0] cache_mask;
    logic [15:0] need;
    int request_way;
  } decision_t;

  // configuration
  int members = 2;
  int member_table [32];
  logic raid1e = 0;
  int num_drives = 16;
  logic configured = 0;

  // maps
  line_t lines [4096];
  logic unknown_set [1024];

  transition_t pending [$];
  request_t requests [$];
  logic sweep_possible = 0;
  longint sweep_source = 0;
  flight_t flights [int];

  slot_t slots [32][32];
  read_t reads [$];
  logic blocked [32];
  int resets_taken [32];
  longint block_cycle [32];
  longint unblock_cycle [32];
  longint reset_cycle [32];
  logic [39:0] last_lba [32];
  logic last_known [32];

  command_t commands [$];
  longint accepted = 0;
  logic [63:0] responses [longint];
  longint response_cycle [longint];
  longint accept_cycle [longint];

  // expected drive contents: line and generation of every destaged sector
  typedef struct {
    int line;
    int generation;
  } expect_t;
  expect_t drive_expect [longint];

  // counters as the design should count them
  int count_commands = 0;
  int count_admits = 0;
  int count_stalls = 0;
  int count_errors = 0;
  int count_destages = 0;
  int count_read_errors = 0;
  int count_dropped = 0;
  int count_drive_resets = 0;
  int count_replays = 0;

  logic held_valid = 0;
  logic [63:0] held_data;

  // how much of the checking was exact
  int responses_checked = 0;
  int responses_raced = 0;
  int balancer_checked = 0;

  function automatic void fail(input string text);
    melkweg_wc_tb.fail(text);
  endfunction

  function automatic string describe(input logic [127:0] desc);
    return $sformatf("op %0d tag %h lba %h count %0d%s", desc[2:0], desc[19:4], desc[59:20], desc[64:60],
                     desc[3] ? " all" : "");
  endfunction

  function automatic string show_line(input int index);
    line_t state;
    state = lines[index];
    return $sformatf("line %0d: valid %0b tag %h fill %0b hold %0d age %0d dirty %h out %0b%0b epoch %0d",
                     index, state.valid, state.tag, state.fill, state.hold, state.age, state.dirty,
                     state.outa, state.outb, state.epoch);
  endfunction

  // configuration and passes

  function automatic void configure(input int count, input int table_in [32], input logic mode, input int drives);
    members = count;
    for (int i = 0; i < 32; i++)
      member_table[i] = table_in[i];
    raid1e = mode;
    num_drives = drives;
    configured = 1;
  endfunction

  function automatic void cold_clear();
    for (int i = 0; i < 4096; i++)
      lines[i] = '0;
    for (int s = 0; s < 1024; s++)
      unknown_set[s] = 0;
    pending.delete();
    requests.delete();
    flights.delete();
    sweep_possible = 0;
  endfunction

  function automatic void recover_done();
    for (int i = 0; i < 4096; i++) begin
      lines[i].fill = 0;
      lines[i].hold = 0;
    end
  endfunction

  function automatic void sweep_done();
    sweep_possible = 0;
  endfunction

  // mapping

  // copy B sits one row further on when the pair wraps to member 0
  function automatic void map_stripe(input logic [35:0] stripe, output int primary, output int secondary,
                                     output logic [35:0] primary_row, output logic [35:0] secondary_row);
    longint x;
    x = longint'(stripe) * 2;
    primary = member_table[int'(x % members)];
    secondary = member_table[int'((x + 1) % members)];
    primary_row = 36'(x / members);
    secondary_row = 36'((x + 1) / members);
  endfunction

  function automatic void map_line(input int index, input line_t state, output int primary, output int secondary,
                                   output logic [35:0] primary_row, output logic [35:0] secondary_row);
    map_stripe({state.tag, index[11:2]}, primary, secondary, primary_row, secondary_row);
  endfunction

  function automatic int lowest(input logic [15:0] mask);
    for (int s = 0; s < 16; s++)
      if (mask[s])
        return s;
    return 0;
  endfunction

  function automatic logic claimable(input line_t state);
    return state.valid && state.dirty != 0 && !state.fill && !state.outa && !state.outb;
  endfunction

  function automatic line_t apply(input int kind, input line_t state);
    line_t next;
    next = state;
    case (kind)
      T_CLAIM, T_FLOAT:
        if (claimable(state)) begin
          next.outa = 1;
          next.outb = 1;
          next.epoch = state.epoch + 1;
        end
      T_REPLAY: begin
        next.outa = 1;
        next.outb = 1;
        next.epoch = state.epoch + 1;
      end
      T_FINISH_OK: begin
        next.outa = 0;
        next.outb = 0;
        next.dirty = 0;
      end
      T_FINISH_KEEP: begin
        next.outa = 0;
        next.outb = 0;
      end
    endcase
    return next;
  endfunction

  // seq 0 asks for any claim that may come, seq > 0 for one that the command of that seq may meet
  function automatic logic float_possible(input int index, input longint seq = 0);
    if (sweep_possible && (seq == 0 || seq > sweep_source))
      return 1;
    foreach (requests[i])
      if (requests[i].line == index && (seq == 0 || (requests[i].confirmed && requests[i].source < seq)))
        return 1;
    return 0;
  endfunction

  // state of a line after every transition seen so far
  function automatic line_t latest(input int index);
    line_t state;
    state = lines[index];
    foreach (pending[i])
      if (pending[i].line == index)
        state = apply(pending[i].kind, state);
    return state;
  endfunction

  // the states a command may see: lines[index], then each pending transition in order
  function automatic int build_chain(input int index, input longint seq, output line_t chain [8], output int kinds [8],
                                     output int forced);
    int count;
    chain[0] = lines[index];
    kinds[0] = -1;
    count = 1;
    forced = 0;
    foreach (pending[i])
      if (pending[i].line == index && count < 7) begin
        chain[count] = apply(pending[i].kind, chain[count - 1]);
        kinds[count] = pending[i].kind;
        if (pending[i].certain_after >= 0 && seq > pending[i].certain_after)
          forced = count;
        count++;
      end
    if (float_possible(index, seq) && claimable(chain[count - 1])) begin
      chain[count] = apply(T_FLOAT, chain[count - 1]);
      kinds[count] = T_FLOAT;
      count++;
    end
    return count;
  endfunction

  // drive queues

  function automatic int allocations_in_progress(input int drive);
    int count;
    int primary;
    int secondary;
    logic [35:0] row;
    logic [35:0] row_b;
    if (sweep_possible)
      return 64;
    count = 0;
    foreach (flights[k]) begin
      if ((flights[k].waiting[0] && flights[k].drive[0] == drive) || (flights[k].waiting[1] && flights[k].drive[1] == drive))
        count++;
      if (flights[k].replay || flights[k].replay_expected)
        count++;
    end
    foreach (requests[i]) begin
      map_line(requests[i].line, latest(requests[i].line), primary, secondary, row, row_b);
      if (primary == drive || secondary == drive)
        count++;
    end
    return count;
  endfunction

  function automatic int count_slots(input int drive, input int state);
    int count;
    count = 0;
    for (int s = 0; s < 32; s++)
      if (slots[drive][s].state == state)
        count++;
    return count;
  endfunction

  // 0 no room, 1 room, 2 either
  function automatic int room(input int drive, input longint cycle);
    int free_slots;
    int freeing;
    int allocating;
    // the design unblocks a drive when RESET_ACK enters its egress queue, which the port does not show
    if (blocked[drive] || cycle < unblock_cycle[drive] + 8)
      return 2;
    free_slots = count_slots(drive, FREE);
    freeing = count_slots(drive, FREEING);
    allocating = allocations_in_progress(drive);
    // room also needs space in the egress command queue, so it is only certain while egress flows
    if (free_slots > allocating && cycle > melkweg_wc_tb.last_egress_stall + 32)
      return 1;
    if (free_slots + freeing == 0)
      return 0;
    return 2;
  endfunction

  function automatic logic depth_known(input int drive);
    return count_slots(drive, FREEING) == 0 && allocations_in_progress(drive) == 0;
  endfunction

  function automatic logic [39:0] distance(input logic [39:0] a, input logic [39:0] b);
    return a > b ? a - b : b - a;
  endfunction

  // the command decision, for one set of way states
  function automatic decision_t decide(input logic [127:0] desc, input line_t ways [4], input logic room_any);
    decision_t d;
    int op;
    logic [25:0] tag;
    logic [15:0] range;
    int hit_way;
    int best;
    d.kind = ADMIT;
    d.reason = 0;
    d.way = -1;
    d.hit = 0;
    d.cache_mask = 0;
    d.need = 0;
    d.request_way = -1;
    op = int'(desc[2:0]);
    tag = desc[59:34];
    range = sector_range(desc);
    hit_way = -1;
    for (int w = 0; w < 4; w++)
      if (ways[w].valid && ways[w].tag == tag)
        hit_way = w;
    d.hit = hit_way >= 0;
    d.way = hit_way;
    case (op)
      OP_WRITE: begin
        if (d.hit) begin
          if (ways[hit_way].outa || ways[hit_way].outb) begin
            d.kind = STALL;
            d.reason = STALL_OUTSTANDING;
          end else if (ways[hit_way].fill) begin
            d.kind = STALL;
            d.reason = STALL_FILL;
          end else if (ways[hit_way].hold != 0) begin
            d.kind = STALL;
            d.reason = STALL_HOLD;
          end
        end else begin
          best = -1;
          for (int w = 0; w < 4; w++)
            if (!ways[w].valid && best < 0)
              best = w;
          if (best < 0)
            for (int w = 0; w < 4; w++)
              if (ways[w].dirty == 0 && !ways[w].fill && ways[w].hold == 0 && !ways[w].outa && !ways[w].outb)
                if (best < 0 || ways[w].age > ways[best].age)
                  best = w;
          d.way = best;
          if (best < 0) begin
            d.kind = STALL;
            d.reason = STALL_NO_WAY;
            for (int w = 0; w < 4; w++)
              if (ways[w].dirty != 0 && !ways[w].fill && !ways[w].outa && !ways[w].outb)
                if (d.request_way < 0 || ways[w].age > ways[d.request_way].age)
                  d.request_way = w;
          end
        end
      end
      OP_COMMIT, OP_ABORT: begin
        if (!d.hit) begin
          d.kind = ERROR;
          d.reason = ERR_MISS;
        end else if (!ways[hit_way].fill) begin
          d.kind = ERROR;
          d.reason = ERR_NO_FILL;
        end
      end
      OP_READ: begin
        if (d.hit) begin
          d.cache_mask = range & ways[hit_way].dirty;
          d.need = range & ~ways[hit_way].dirty;
          if (ways[hit_way].fill) begin
            d.kind = STALL;
            d.reason = STALL_FILL;
          end else if (ways[hit_way].hold == 3) begin
            d.kind = STALL;
            d.reason = STALL_HOLD_FULL;
          end else if (d.need != 0 && !room_any) begin
            d.kind = STALL;
            d.reason = STALL_QUEUES;
          end
        end else begin
          d.need = range;
          if (!room_any) begin
            d.kind = STALL;
            d.reason = STALL_QUEUES;
          end
        end
        if (d.kind != ADMIT) begin
          d.cache_mask = 0;
          d.need = 0;
        end
      end
      OP_RELEASE: begin
        if (!d.hit) begin
          d.kind = ERROR;
          d.reason = ERR_MISS;
        end else if (ways[hit_way].hold == 0) begin
          d.kind = ERROR;
          d.reason = ERR_NO_HOLD;
        end
      end
      OP_FLUSH: begin
        if (!d.hit) begin
          d.kind = ERROR;
          d.reason = ERR_MISS;
        end else if (claimable(ways[hit_way]))
          d.request_way = hit_way;
      end
    endcase
    if (d.kind == ADMIT && (d.hit || op == OP_WRITE))
      d.reason = 1;
    return d;
  endfunction

  function automatic logic [15:0] sector_range(input logic [127:0] desc);
    int first;
    int count;
    logic [15:0] range;
    first = int'(desc[23:20]);
    count = int'(desc[64:60]);
    range = 0;
    for (int s = 0; s < 16; s++)
      if (s >= first && s < first + count)
        range[s] = 1;
    return range;
  endfunction

  function automatic int static_error(input logic [127:0] desc);
    int op;
    int count;
    op = int'(desc[2:0]);
    count = int'(desc[64:60]);
    if (op == 0 || op == 7)
      return ERR_OPCODE;
    if ((op == OP_WRITE || op == OP_COMMIT || op == OP_READ) &&
        (count == 0 || count > 16 || int'(desc[23:20]) + count > 16))
      return ERR_RANGE;
    return 0;
  endfunction

  // commands

  function automatic longint accept(input logic [127:0] desc);
    int set;
    int op;
    accepted++;
    commands.push_back('{seq: accepted, desc: desc, cycle: melkweg_wc_tb.cycle});
    accept_cycle[accepted] = melkweg_wc_tb.cycle;
    foreach (pending[i])
      if ((pending[i].kind == T_FINISH_OK || pending[i].kind == T_FINISH_KEEP) && pending[i].certain_after < 0 &&
          melkweg_wc_tb.cycle - pending[i].created > FINISH_BOUND)
        pending[i].certain_after = accepted - 1;
    op = int'(desc[2:0]);
    set = int'(desc[33:24]);
    if (static_error(desc) == 0) begin
      if (op == OP_FLUSH && desc[3]) begin
        if (!sweep_possible)
          sweep_source = accepted;
        sweep_possible = 1;
      end else if (op == OP_WRITE || op == OP_FLUSH)
        for (int w = 0; w < 4; w++)
          requests.push_back('{line: set * 4 + w, source: accepted, confirmed: 0});
    end
    return accepted;
  endfunction

  function automatic void drop_requests(input longint source, input int keep_line);
    for (int i = requests.size() - 1; i >= 0; i--)
      if (requests[i].source == source && requests[i].line != keep_line)
        requests.delete(i);
  endfunction

  // the design drops a request for a line that has an entry, so a claim ends every request for its line
  function automatic void take_request(input int index);
    for (int i = requests.size() - 1; i >= 0; i--)
      if (requests[i].line == index)
        requests.delete(i);
  endfunction

  // an invalid way counts as older than every valid way
  function automatic void touch_age(input int set, input int way, input logic was_valid);
    int old;
    old = was_valid ? int'(lines[set * 4 + way].age) : 4;
    for (int w = 0; w < 4; w++)
      if (w != way && lines[set * 4 + w].valid && lines[set * 4 + w].age < old)
        lines[set * 4 + w].age = lines[set * 4 + w].age + 1;
    lines[set * 4 + way].age = 0;
  endfunction

  function automatic int find_read(input int drive, input int slot, input int which);
    foreach (reads[i])
      if (reads[i].drive == drive && reads[i].slot == slot)
        case (which)
          0: if (!reads[i].command_seen) return i;
          1: if (!reads[i].admitted) return i;
          2: if (reads[i].command_seen && reads[i].outcome < 0) return i;
          3: if (reads[i].admitted && !reads[i].answered) return i;
        endcase
    return -1;
  endfunction

  function automatic void immediate(input logic [63:0] rsp);
    command_t c;
    logic [127:0] desc;
    int op;
    int set;
    int error;
    int kind;
    int reason;
    int line_field;
    int mask_field;
    int drive_field;
    int slot_field;
    line_t chain [4][8];
    int kinds [4][8];
    int lengths [4];
    int forced [4];
    int low [4];
    int index [4];
    int combos;
    line_t ways [4];
    decision_t d;
    decision_t first_decision;
    decision_t matched_decision;
    logic matched;
    logic any_match;
    int primary;
    int secondary;
    logic [35:0] row;
    int room_primary;
    int room_secondary;
    logic room_any;
    logic drive_allowed [2];
    logic [3:0] request_ways;
    int code;
    int hit_way;
    int way;
    logic evaluated;
    logic raced;
    int read_index;
    logic was_valid;
    logic [35:0] row_b;
    logic [35:0] chosen_row;

    if (commands.size() == 0) begin
      fail($sformatf("response %h without a command", rsp));
      return;
    end
    c = commands.pop_front();
    desc = c.desc;
    responses[c.seq] = rsp;
    response_cycle[c.seq] = melkweg_wc_tb.cycle;
    op = int'(desc[2:0]);
    set = int'(desc[33:24]);
    kind = int'(rsp[18:16]);
    reason = int'(rsp[25:22]);
    line_field = int'(rsp[37:26]);
    mask_field = int'(rsp[53:38]);
    drive_field = int'(rsp[58:54]);
    slot_field = int'(rsp[63:59]);
    count_commands++;
    case (kind)
      ADMIT: count_admits++;
      STALL: count_stalls++;
      ERROR: count_errors++;
      default: ;
    endcase
    if (rsp[15:0] != desc[19:4])
      fail($sformatf("response tag %h to command %s", rsp[15:0], describe(desc)));
    if (rsp[21:19] != desc[2:0])
      fail($sformatf("response opcode %0d to command %s", rsp[21:19], describe(desc)));

    // bad opcode or range, and flush of everything
    error = static_error(desc);
    if (error != 0 || (op == OP_FLUSH && desc[3])) begin
      drop_requests(c.seq, -1);
      if (error != 0 && (kind != ERROR || reason != error))
        mismatch(c, rsp, $sformatf("ERROR %0d", error));
      if (error == 0 && (kind != ADMIT || reason != 0))
        mismatch(c, rsp, "ADMIT reason 0");
      if (rsp[63:26] != 0)
        fail($sformatf("response fields not zero for %s: %h", describe(desc), rsp));
      return;
    end

    // states of the set that the command may have seen
    combos = 1;
    for (int w = 0; w < 4; w++) begin
      lengths[w] = build_chain(set * 4 + w, c.seq, chain[w], kinds[w], forced[w]);
      low[w] = 99;
      combos *= lengths[w] - forced[w];
    end
    map_stripe(desc[59:24], primary, secondary, row, row_b);
    room_primary = room(primary, c.cycle);
    room_secondary = room(secondary, c.cycle);
    any_match = 0;
    evaluated = 0;
    raced = 0;
    request_ways = 0;
    drive_allowed[0] = 0;
    drive_allowed[1] = 0;
    for (int n = 0; n < combos; n++) begin
      code = n;
      for (int w = 0; w < 4; w++) begin
        index[w] = forced[w] + code % (lengths[w] - forced[w]);
        code = code / (lengths[w] - forced[w]);
        ways[w] = chain[w][index[w]];
      end
      for (int r = 0; r < 4; r++) begin
        logic room_p;
        logic room_s;
        room_p = r[0];
        room_s = r[1];
        if ((room_primary != 2 && room_p != room_primary[0]) || (room_secondary != 2 && room_s != room_secondary[0]))
          continue;
        d = decide(desc, ways, room_p || room_s);
        if (!evaluated)
          first_decision = d;
        else if (d.kind != first_decision.kind || d.reason != first_decision.reason || d.way != first_decision.way ||
                 d.cache_mask != first_decision.cache_mask)
          raced = 1;
        evaluated = 1;
        matched = d.kind == kind && d.reason == reason;
        if (matched && kind == ADMIT && d.reason == 1)
          matched = line_field == set * 4 + d.way;
        if (matched && op == OP_READ && kind == ADMIT) begin
          matched = mask_field == d.cache_mask;
          if (matched && d.need != 0)
            matched = (drive_field == primary && room_p) || (drive_field == secondary && room_s);
        end
        if (matched) begin
          if (!any_match)
            matched_decision = d;
          any_match = 1;
          if (d.request_way >= 0)
            request_ways[d.request_way] = 1;
          if (d.need != 0) begin
            drive_allowed[0] |= room_p && drive_field == primary;
            drive_allowed[1] |= room_s && drive_field == secondary;
          end
          for (int w = 0; w < 4; w++)
            if (index[w] < low[w])
              low[w] = index[w];
        end
      end
    end
    responses_checked++;
    if (raced)
      responses_raced++;
    if (!any_match) begin
      mismatch(c, rsp, $sformatf("kind %0d reason %0d way %0d mask %h (first candidate)", first_decision.kind,
                                 first_decision.reason, first_decision.way, first_decision.cache_mask));
      drop_requests(c.seq, -1);
      return;
    end

    // transitions that the command saw have happened
    for (int w = 0; w < 4; w++) begin
      for (int k = 1; k <= low[w]; k++) begin
        if (kinds[w][k] == T_FLOAT) begin
          open_flight(set * 4 + w, chain[w][k - 1], 0);
          take_request(set * 4 + w);
        end else
          foreach (pending[i])
            if (pending[i].line == set * 4 + w) begin
              pending.delete(i);
              break;
            end
      end
      lines[set * 4 + w] = chain[w][low[w]];
    end

    // fields that do not apply are zero
    if (!(op == OP_READ && kind == ADMIT) && mask_field != 0)
      fail($sformatf("response mask %h to %s", mask_field, describe(desc)));
    if (!(op == OP_READ && kind == ADMIT && matched_decision.need != 0) && (drive_field != 0 || slot_field != 0))
      fail($sformatf("response drive %0d slot %0d to %s", drive_field, slot_field, describe(desc)));
    hit_way = matched_decision.hit ? matched_decision.way : -1;
    if (!(kind == ADMIT && matched_decision.reason == 1) && line_field != 0)
      fail($sformatf("response line %0d to %s", line_field, describe(desc)));

    // destage requests that the command made
    if (op == OP_WRITE && kind == STALL && reason == STALL_NO_WAY) begin
      for (int i = requests.size() - 1; i >= 0; i--)
        if (requests[i].source == c.seq && !request_ways[requests[i].line % 4])
          requests.delete(i);
    end else if (op == OP_FLUSH && kind == ADMIT && hit_way >= 0)
      drop_requests(c.seq, set * 4 + hit_way);
    else
      drop_requests(c.seq, -1);
    foreach (requests[i])
      if (requests[i].source == c.seq)
        requests[i].confirmed = 1;

    // effects
    if (kind != ADMIT)
      return;
    way = matched_decision.way;
    case (op)
      OP_WRITE: begin
        was_valid = lines[set * 4 + way].valid;
        if (matched_decision.hit)
          lines[set * 4 + way].fill = 1;
        else begin
          lines[set * 4 + way].valid = 1;
          lines[set * 4 + way].tag = desc[59:34];
          lines[set * 4 + way].fill = 1;
          lines[set * 4 + way].hold = 0;
          lines[set * 4 + way].dirty = 0;
          lines[set * 4 + way].outa = 0;
          lines[set * 4 + way].outb = 0;
        end
        touch_age(set, way, was_valid);
      end
      OP_COMMIT: begin
        lines[set * 4 + way].dirty |= sector_range(desc);
        lines[set * 4 + way].fill = 0;
      end
      OP_ABORT:
        lines[set * 4 + way].fill = 0;
      OP_READ: begin
        if (matched_decision.hit) begin
          lines[set * 4 + way].hold = lines[set * 4 + way].hold + 1;
          touch_age(set, way, 1);
        end
        if (matched_decision.need != 0) begin
          check_balance(desc, c.cycle, primary, secondary, row, row_b, matched_decision.need, room_primary,
                        room_secondary, drive_field);
          if (drive_field != primary && drive_field != secondary)
            fail($sformatf("READ %s sent to drive %0d, not a member of pair %0d,%0d", describe(desc), drive_field,
                           primary, secondary));
          chosen_row = drive_field == primary ? row : row_b;
          last_lba[drive_field] = {chosen_row[35:0], 4'h0} + lowest(matched_decision.need);
          last_known[drive_field] = 1;
          read_index = find_read(drive_field, slot_field, 1);
          if (read_index < 0) begin
            if (slots[drive_field][slot_field].state == USED)
              fail($sformatf("READ %s given drive %0d slot %0d, which is in use", describe(desc), drive_field,
                             slot_field));
            slots[drive_field][slot_field] = '{state: USED, write: 0, line: -1, copy: 0, epoch: 0};
            reads.push_back('{drive: drive_field, slot: slot_field, tag: desc[19:4], dline: chosen_row,
                              mask: matched_decision.need, admitted: 1, command_seen: 0, answered: 0, outcome: -1,
                              accept_cycle: c.cycle});
          end else begin
            if (reads[read_index].dline != chosen_row || reads[read_index].mask != matched_decision.need)
              fail($sformatf("drive READ for %s went out with line %h mask %h, expected %h %h", describe(desc),
                             reads[read_index].dline, reads[read_index].mask, chosen_row, matched_decision.need));
            reads[read_index].admitted = 1;
            reads[read_index].tag = desc[19:4];
            reads[read_index].accept_cycle = c.cycle;
          end
        end
      end
      OP_RELEASE:
        lines[set * 4 + way].hold = lines[set * 4 + way].hold - 1;
      default: ;
    endcase
  endfunction

  // depth first, then the distance of each copy's own position from its last one, then the primary
  function automatic void check_balance(input logic [127:0] desc, input longint cycle, input int primary,
                                        input int secondary, input logic [35:0] row, input logic [35:0] row_b,
                                        input logic [15:0] need, input int room_primary, input int room_secondary,
                                        input int chosen);
    int expected;
    int depth_primary;
    int depth_secondary;
    logic [39:0] position_primary;
    logic [39:0] position_secondary;
    if (room_primary == 2 || room_secondary == 2)
      return;
    expected = -1;
    if (room_primary == 1 && room_secondary == 0)
      expected = primary;
    else if (room_primary == 0 && room_secondary == 1)
      expected = secondary;
    else if (depth_known(primary) && depth_known(secondary)) begin
      position_primary = {row, 4'h0} + lowest(need);
      position_secondary = {row_b, 4'h0} + lowest(need);
      depth_primary = count_slots(primary, USED) - unadmitted_reads(primary);
      depth_secondary = count_slots(secondary, USED) - unadmitted_reads(secondary);
      if (depth_primary != depth_secondary)
        expected = depth_primary < depth_secondary ? primary : secondary;
      else if (!last_known[primary] || !last_known[secondary])
        expected = -1;
      else if (distance(position_primary, last_lba[primary]) != distance(position_secondary, last_lba[secondary]))
        expected = distance(position_primary, last_lba[primary]) < distance(position_secondary, last_lba[secondary]) ?
                   primary : secondary;
      else
        expected = primary;
    end
    if (expected >= 0)
      balancer_checked++;
    if (expected >= 0 && chosen != expected)
      fail($sformatf("balancer: READ %s went to drive %0d, expected %0d (depths %0d,%0d)", describe(desc), chosen,
                     expected, count_slots(primary, USED), count_slots(secondary, USED)));
  endfunction

  // reads whose drive command was seen before their ADMIT
  function automatic int unadmitted_reads(input int drive);
    int count;
    count = 0;
    foreach (reads[i])
      if (reads[i].drive == drive && !reads[i].admitted && slots[drive][reads[i].slot].state == USED)
        count++;
    return count;
  endfunction

  function automatic void mismatch(input command_t c, input logic [63:0] rsp, input string expected);
    fail($sformatf("command %0d (%s, accepted at cycle %0d): response kind %0d reason %0d line %0d mask %h drive %0d slot %0d, expected %s",
                   c.seq, describe(c.desc), c.cycle, rsp[18:16], rsp[25:22], rsp[37:26], rsp[53:38], rsp[58:54],
                   rsp[63:59], expected));
    for (int w = 0; w < 4; w++)
      $display("  %s", show_line(int'(c.desc[33:24]) * 4 + w));
  endfunction

  function automatic void second(input logic [63:0] rsp);
    int drive;
    int slot;
    int i;
    int expected_kind;
    int expected_reason;
    drive = int'(rsp[58:54]);
    slot = int'(rsp[63:59]);
    i = find_read(drive, slot, 3);
    if (i < 0) begin
      fail($sformatf("second response %h for drive %0d slot %0d, which has no admitted READ", rsp, drive, slot));
      return;
    end
    if (reads[i].outcome < 0 && reset_cycle[drive] > reads[i].accept_cycle)
      reads[i].outcome = 2;
    case (reads[i].outcome)
      0: begin expected_kind = READ_DONE; expected_reason = 0; end
      1: begin expected_kind = READ_ERROR; expected_reason = ERR_DRIVE; end
      2: begin expected_kind = READ_ERROR; expected_reason = ERR_DRIVE_RESET; end
      default: begin expected_kind = -1; expected_reason = -1; end
    endcase
    if (expected_kind < 0)
      fail($sformatf("second response %h for drive %0d slot %0d before the drive completed", rsp, drive, slot));
    else if (int'(rsp[18:16]) != expected_kind || int'(rsp[25:22]) != expected_reason)
      fail($sformatf("second response for drive %0d slot %0d: kind %0d reason %0d, expected kind %0d reason %0d",
                     drive, slot, rsp[18:16], rsp[25:22], expected_kind, expected_reason));
    if (rsp[15:0] != reads[i].tag)
      fail($sformatf("second response for drive %0d slot %0d carries tag %h, expected %h", drive, slot, rsp[15:0],
                     reads[i].tag));
    if (int'(rsp[21:19]) != OP_READ || rsp[53:26] != 0)
      fail($sformatf("second response for drive %0d slot %0d: opcode %0d line %0d mask %h, expected READ and zeros",
                     drive, slot, rsp[21:19], rsp[37:26], rsp[53:38]));
    // a walk can answer a READ whose command still waits at egress, so the read is kept until then
    if (reads[i].command_seen)
      reads.delete(i);
    else
      reads[i].answered = 1;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n)
      held_valid <= 0;
    else if (melkweg_wc_tb.armed) begin
      if (held_valid && (!rsp_valid || rsp_data != held_data))
        fail("rsp: response changed before rsp_ready");
      held_valid <= rsp_valid && !rsp_ready;
      held_data <= rsp_data;
      if (rsp_valid && rsp_ready) begin
        if (rsp_data[18:16] == READ_DONE || rsp_data[18:16] == READ_ERROR)
          second(rsp_data);
        else
          immediate(rsp_data);
      end
    end
  end

  // destage as seen at the DDR port, egress and completions

  function automatic void open_flight(input int index, input line_t state, input logic optional);
    flight_t f;
    int primary;
    int secondary;
    logic [35:0] row;
    logic [35:0] row_b;
    map_line(index, state, primary, secondary, row, row_b);
    f.epoch = state.epoch + 1;
    f.mask = state.dirty;
    f.drive[0] = primary;
    f.drive[1] = secondary;
    f.dline[0] = row;
    f.dline[1] = row_b;
    f.waiting[0] = 1;
    f.waiting[1] = 1;
    f.newest_slot[0] = -1;
    f.newest_slot[1] = -1;
    f.newest_done[0] = 0;
    f.newest_done[1] = 0;
    f.newest_status[0] = CPL_OK;
    f.newest_status[1] = CPL_OK;
    f.live = 0;
    f.replay = 0;
    f.replay_expected = 0;
    f.abort = 0;
    f.optional = optional;
    flights[index] = f;
  endfunction

  function automatic void start_replay(input int index);
    line_t state;
    int primary;
    int secondary;
    logic [35:0] row;
    logic [35:0] row_b;
    state = latest(index);
    map_line(index, state, primary, secondary, row, row_b);
    flights[index].epoch = state.epoch + 1;
    flights[index].drive[0] = primary;
    flights[index].drive[1] = secondary;
    flights[index].dline[0] = row;
    flights[index].dline[1] = row_b;
    flights[index].waiting[0] = 1;
    flights[index].waiting[1] = 1;
    flights[index].newest_done[0] = 0;
    flights[index].newest_done[1] = 0;
    flights[index].newest_status[0] = CPL_OK;
    flights[index].newest_status[1] = CPL_OK;
    flights[index].replay = 0;
    flights[index].replay_expected = 0;
    pending.push_back('{line: index, kind: T_REPLAY, certain_after: accepted, created: melkweg_wc_tb.cycle});
    count_replays++;
  endfunction

  function automatic logic mapped_to(input int index, input int drive, input logic [35:0] dline);
    int primary;
    int secondary;
    logic [35:0] row;
    logic [35:0] row_b;
    map_line(index, latest(index), primary, secondary, row, row_b);
    return (primary == drive && row == dline) || (secondary == drive && row_b == dline);
  endfunction

  function automatic void observe_claim(input int index);
    line_t state;
    state = latest(index);
    if (!claimable(state))
      fail($sformatf("destage of a line that can't be claimed: %s", show_line(index)));
    open_flight(index, state, 0);
    take_request(index);
    pending.push_back('{line: index, kind: T_CLAIM, certain_after: accepted, created: melkweg_wc_tb.cycle});
  endfunction

  // a line that may be claimed now
  function automatic int find_claim(input int drive, input logic [35:0] dline);
    for (int index = 0; index < 4096; index++)
      if (!flights.exists(index) && float_possible(index) && claimable(latest(index)) && mapped_to(index, drive, dline))
        return index;
    return -1;
  endfunction

  function automatic void evaluate(input int index);
    flight_t f;
    int kind;
    if (!flights.exists(index))
      return;
    f = flights[index];
    if (f.live > 0 || f.waiting[0] || f.waiting[1])
      return;
    if (f.abort)
      kind = T_FINISH_KEEP;
    else if (f.replay) begin
      flights[index].replay = 0;
      flights[index].replay_expected = 1;
      return;
    end else if (f.newest_status[0] == CPL_OK && f.newest_status[1] == CPL_OK)
      kind = T_FINISH_OK;
    else
      kind = T_FINISH_KEEP;
    pending.push_back('{line: index, kind: kind, certain_after: -1, created: melkweg_wc_tb.cycle});
    if (kind == T_FINISH_OK) begin
      count_destages++;
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 16; s++)
          if (f.mask[s])
            drive_expect[store_key(f.drive[c], f.dline[c], s)] =
              '{line: index, generation: melkweg_wc_tb.u_ddr.generation_of({4'h0, index[11:0], s[3:0], 12'h0})};
    end
    flights.delete(index);
  endfunction

  function automatic longint store_key(input int drive, input logic [35:0] dline, input int sector);
    return (longint'(dline) * 32 + drive) * 16 + sector;
  endfunction

  function automatic void ddr_fetch(input int index, input int sector);
    if (!flights.exists(index)) begin
      if (float_possible(index) && claimable(latest(index)))
        observe_claim(index);
      else begin
        fail($sformatf("DDR read of line %0d sector %0d, which is not being destaged", index, sector));
        return;
      end
    end else if (flights[index].replay_expected)
      start_replay(index);
    if (!flights[index].mask[sector])
      fail($sformatf("DDR read of line %0d sector %0d, which is not dirty (mask %h)", index, sector,
                     flights[index].mask));
  endfunction

  function automatic void ddr_error(input int index);
    count_read_errors++;
    if (!flights.exists(index))
      fail($sformatf("DDR error on line %0d, which is not being destaged", index));
    else
      flights[index].abort = 1;
  endfunction

  function automatic int egress_write(input int drive, input int slot, input logic [35:0] dline, input logic [15:0] mask,
                                      input logic [1:0] epoch, input logic discarded);
    int found;
    int copy;
    found = -1;
    copy = 0;

    // the other copy of a line already claimed or replayed
    foreach (flights[k])
      if (found < 0 && !flights[k].replay_expected)
        for (int c = 0; c < 2; c++)
          if (found < 0 && flights[k].waiting[c] && flights[k].drive[c] == drive && flights[k].dline[c] == dline) begin
            found = k;
            copy = c;
          end

    // a replay
    if (found < 0)
      foreach (flights[k])
        if (found < 0 && flights[k].replay_expected && mapped_to(k, drive, dline)) begin
          start_replay(k);
          found = k;
          copy = flights[k].drive[0] == drive ? 0 : 1;
        end

    // a new claim
    if (found < 0) begin
      found = find_claim(drive, dline);
      if (found >= 0) begin
        observe_claim(found);
        copy = flights[found].drive[0] == drive ? 0 : 1;
      end
    end

    if (found < 0) begin
      fail($sformatf("destage WRITE to drive %0d line %h mask %h epoch %0d matches no line that may be destaged",
                     drive, dline, mask, epoch));
      return -1;
    end
    if (flights[found].optional) begin
      flights[found].mask = mask;
      flights[found].epoch = epoch;
    end
    if (mask != flights[found].mask)
      fail($sformatf("destage WRITE of line %0d to drive %0d: mask %h, expected the dirty sectors %h", found, drive,
                     mask, flights[found].mask));
    if (epoch != flights[found].epoch)
      fail($sformatf("destage WRITE of line %0d to drive %0d: epoch %0d, expected %0d", found, drive, epoch,
                     flights[found].epoch));
    if (slots[drive][slot].state == USED)
      fail($sformatf("destage WRITE of line %0d to drive %0d slot %0d, which is in use", found, drive, slot));
    flights[found].waiting[copy] = 0;
    flights[found].newest_slot[copy] = slot;
    flights[found].newest_done[copy] = 0;
    slots[drive][slot] = '{state: USED, write: 1, line: found, copy: copy, epoch: epoch};
    flights[found].live++;
    last_lba[drive] = {dline, 4'h0} + lowest(mask);
    last_known[drive] = 1;
    if (discarded || blocked[drive]) begin
      slots[drive][slot].state = FREEING;
      flights[found].live--;
      flights[found].replay = 1;
      evaluate(found);
    end
    return found;
  endfunction

  function automatic void egress_read(input int drive, input int slot, input logic [35:0] dline, input logic [15:0] mask,
                                      input logic [1:0] epoch, input logic discarded);
    int i;
    if (epoch != 0)
      fail($sformatf("drive READ to drive %0d slot %0d carries epoch %0d, expected 0", drive, slot, epoch));
    i = find_read(drive, slot, 0);
    if (i < 0) begin
      if (slots[drive][slot].state == USED)
        fail($sformatf("drive READ to drive %0d slot %0d, which is in use", drive, slot));
      slots[drive][slot] = '{state: USED, write: 0, line: -1, copy: 0, epoch: 0};
      reads.push_back('{drive: drive, slot: slot, tag: 0, dline: dline, mask: mask, admitted: 0, command_seen: 1,
                        answered: 0, outcome: -1, accept_cycle: 0});
      i = reads.size() - 1;
    end else begin
      reads[i].command_seen = 1;
      if (reads[i].dline != dline || reads[i].mask != mask)
        fail($sformatf("drive READ to drive %0d slot %0d: line %h mask %h, expected %h %h", drive, slot, dline, mask,
                       reads[i].dline, reads[i].mask));
    end
    if (discarded || blocked[drive]) begin
      reads[i].outcome = 2;
      slots[drive][slot].state = FREEING;
    end
    if (reads[i].answered) begin
      if (!discarded)
        fail($sformatf("drive READ to drive %0d slot %0d taken by the drive after its READ_ERROR", drive, slot));
      reads.delete(i);
    end
  endfunction

  function automatic void egress_abort(input int drive, input int slot);
    int index;
    index = slots[drive][slot].line;
    if (slots[drive][slot].write && index >= 0 && flights.exists(index))
      if (flights[index].abort)
        return;
    fail($sformatf("ABORT to drive %0d slot %0d, whose line had no DDR error", drive, slot));
  endfunction

  // a drive stays blocked until each RESET taken has had its RESET_ACK
  function automatic void reset_ack(input int drive);
    if (resets_taken[drive] == 0)
      fail($sformatf("RESET_ACK for drive %0d before its RESET was taken", drive));
    else
      resets_taken[drive]--;
    blocked[drive] = resets_taken[drive] != 0;
    unblock_cycle[drive] = melkweg_wc_tb.cycle;
  endfunction

  longint last_bogus_cycle = -1;

  function automatic void bogus_completion();
    count_dropped++;
    last_bogus_cycle = melkweg_wc_tb.cycle;
  endfunction

  function automatic void completion(input int drive, input int slot, input int status, input logic [1:0] epoch);
    int index;
    int copy;
    int i;
    if (slots[drive][slot].state != USED) begin
      fail($sformatf("completion for drive %0d slot %0d, which the design does not hold", drive, slot));
      return;
    end
    slots[drive][slot].state = FREEING;
    if (slots[drive][slot].write) begin
      index = slots[drive][slot].line;
      copy = slots[drive][slot].copy;
      if (!flights.exists(index)) begin
        fail($sformatf("completion for drive %0d slot %0d of line %0d, which is not in flight", drive, slot, index));
        return;
      end
      flights[index].live--;
      if (flights[index].newest_slot[copy] == slot && flights[index].epoch == epoch &&
          flights[index].drive[copy] == drive) begin
        flights[index].newest_done[copy] = 1;
        flights[index].newest_status[copy] = status;
      end
      evaluate(index);
    end else begin
      i = find_read(drive, slot, 2);
      if (i < 0)
        fail($sformatf("read completion for drive %0d slot %0d without its READ", drive, slot));
      else
        reads[i].outcome = status == CPL_OK ? 0 : 1;
    end
  endfunction

  function automatic void drive_reset(input int drive);
    int i;
    count_drive_resets++;
    resets_taken[drive]++;
    blocked[drive] = 1;
    block_cycle[drive] = melkweg_wc_tb.cycle;
    reset_cycle[drive] = melkweg_wc_tb.cycle;
    for (int s = 0; s < 32; s++)
      if (slots[drive][s].state == USED) begin
        slots[drive][s].state = FREEING;
        if (slots[drive][s].write) begin
          if (flights.exists(slots[drive][s].line)) begin
            flights[slots[drive][s].line].live--;
            flights[slots[drive][s].line].replay = 1;
            evaluate(slots[drive][s].line);
          end
        end else begin
          foreach (reads[j])
            if (reads[j].drive == drive && reads[j].slot == s && reads[j].outcome < 0)
              reads[j].outcome = 2;
        end
      end
  endfunction

  // resets of the core and quiet points

  function automatic void core_reset();
    for (int i = 0; i < commands.size(); i++)
      if (static_error(commands[i].desc) == 0)
        unknown_set[int'(commands[i].desc[33:24])] = 1;
    foreach (pending[i])
      unknown_set[pending[i].line / 4] = 1;
    foreach (requests[i])
      unknown_set[requests[i].line / 4] = 1;
    foreach (flights[k])
      unknown_set[k / 4] = 1;
    if (sweep_possible)
      for (int index = 0; index < 4096; index++)
        if (lines[index].dirty != 0)
          unknown_set[index / 4] = 1;
    commands.delete();
    pending.delete();
    requests.delete();
    flights.delete();
    reads.delete();
    sweep_possible = 0;
    for (int d = 0; d < 32; d++) begin
      blocked[d] = 0;
      resets_taken[d] = 0;
      last_known[d] = 0;
      unblock_cycle[d] = 0;
      for (int s = 0; s < 32; s++)
        slots[d][s] = '{state: FREE, write: 0, line: -1, copy: 0, epoch: 0};
    end
    count_commands = 0;
    count_admits = 0;
    count_stalls = 0;
    count_errors = 0;
    count_destages = 0;
    count_read_errors = 0;
    count_dropped = 0;
    count_drive_resets = 0;
    count_replays = 0;
    configured = 0;

    // the recovery pass replays every line with a copy outstanding
    for (int index = 0; index < 4096; index++)
      if (lines[index].outa || lines[index].outb || (unknown_set[index / 4] && lines[index].valid)) begin
        open_flight(index, lines[index], unknown_set[index / 4]);
        flights[index].epoch = lines[index].epoch;
        flights[index].waiting[0] = 0;
        flights[index].waiting[1] = 0;
        flights[index].replay_expected = 1;
      end
  endfunction

  // commits what a quiet design must have done, and reports what it did not do
  function automatic void quiesce();
    foreach (pending[i])
      lines[pending[i].line] = apply(pending[i].kind, lines[pending[i].line]);
    pending.delete();
    requests.delete();
    sweep_possible = 0;
    foreach (flights[k]) begin
      if (!flights[k].optional)
        fail($sformatf("line %0d is still being destaged at a quiet point (live %0d, waiting %0b%0b, replay %0b%0b)",
                       k, flights[k].live, flights[k].waiting[0], flights[k].waiting[1], flights[k].replay,
                       flights[k].replay_expected));
    end
    flights.delete();
    foreach (reads[i])
      if (reads[i].answered)
        fail($sformatf("READ on drive %0d slot %0d was answered, and its command never left egress", reads[i].drive,
                       reads[i].slot));
      else
        fail($sformatf("READ on drive %0d slot %0d has no second response at a quiet point", reads[i].drive,
                       reads[i].slot));
    reads.delete();
    if (commands.size() != 0)
      fail($sformatf("%0d commands without a response at a quiet point", commands.size()));
    for (int d = 0; d < 32; d++)
      for (int s = 0; s < 32; s++)
        if (slots[d][s].state == FREEING)
          slots[d][s].state = FREE;
  endfunction

  // map access window: compares a set, or learns it when a core reset left it unknown
  function automatic void check_set(input int set, input logic [127:0] tag_word, input logic [63:0] dirty_word,
                                    input logic [15:0] flight_half);
    line_t seen;
    for (int w = 0; w < 4; w++) begin
      seen.tag = tag_word[32 * w +: 26];
      seen.valid = tag_word[32 * w + 26];
      seen.fill = tag_word[32 * w + 27];
      seen.hold = tag_word[32 * w + 28 +: 2];
      seen.age = tag_word[32 * w + 30 +: 2];
      seen.dirty = dirty_word[16 * w +: 16];
      seen.outa = flight_half[4 * w];
      seen.outb = flight_half[4 * w + 1];
      seen.epoch = flight_half[4 * w + 2 +: 2];
      if (unknown_set[set]) begin
        for (int i = pending.size() - 1; i >= 0; i--)
          if (pending[i].line == set * 4 + w)
            pending.delete(i);
        if (seen.fill || seen.hold != 0 || seen.outa || seen.outb)
          fail($sformatf("set %0d way %0d keeps fill %0b hold %0d out %0b%0b after the recovery pass", set, w,
                         seen.fill, seen.hold, seen.outa, seen.outb));
        lines[set * 4 + w] = seen;
      end else if (seen != lines[set * 4 + w]) begin
        fail($sformatf("window: set %0d way %0d reads valid %0b tag %h fill %0b hold %0d age %0d dirty %h out %0b%0b epoch %0d; expected %s",
                       set, w, seen.valid, seen.tag, seen.fill, seen.hold, seen.age, seen.dirty, seen.outa, seen.outb,
                       seen.epoch, show_line(set * 4 + w)));
      end
    end
    unknown_set[set] = 0;
  endfunction

  // firmware wrote the set through the window
  function automatic void load_set(input int set, input logic [127:0] tag_word, input logic [63:0] dirty_word,
                                   input logic [15:0] flight_half);
    for (int w = 0; w < 4; w++) begin
      lines[set * 4 + w].tag = tag_word[32 * w +: 26];
      lines[set * 4 + w].valid = tag_word[32 * w + 26];
      lines[set * 4 + w].fill = tag_word[32 * w + 27];
      lines[set * 4 + w].hold = tag_word[32 * w + 28 +: 2];
      lines[set * 4 + w].age = tag_word[32 * w + 30 +: 2];
      lines[set * 4 + w].dirty = dirty_word[16 * w +: 16];
      lines[set * 4 + w].outa = flight_half[4 * w];
      lines[set * 4 + w].outb = flight_half[4 * w + 1];
      lines[set * 4 + w].epoch = flight_half[4 * w + 2 +: 2];
    end
    unknown_set[set] = 0;
  endfunction

  // a recovery pass replays every line with a copy outstanding
  function automatic void expect_recovery();
    for (int index = 0; index < 4096; index++)
      if ((lines[index].outa || lines[index].outb) && !flights.exists(index)) begin
        open_flight(index, lines[index], 0);
        flights[index].epoch = lines[index].epoch;
        flights[index].waiting[0] = 0;
        flights[index].waiting[1] = 0;
        flights[index].replay_expected = 1;
      end
  endfunction

  // helpers for the tests

  function automatic int line_of(input logic [39:0] lba);
    for (int w = 0; w < 4; w++)
      if (lines[int'(lba[13:4]) * 4 + w].valid && lines[int'(lba[13:4]) * 4 + w].tag == lba[39:14])
        return int'(lba[13:4]) * 4 + w;
    return -1;
  endfunction

  function automatic logic busy();
    return commands.size() != 0 || flights.num() != 0 || reads.size() != 0;
  endfunction

  function automatic int used_slots(input int drive);
    return count_slots(drive, USED);
  endfunction

  initial begin
    for (int i = 0; i < 4096; i++)
      lines[i] = '0;
    for (int s = 0; s < 1024; s++)
      unknown_set[s] = 1;
    for (int d = 0; d < 32; d++) begin
      member_table[d] = d;
      blocked[d] = 0;
      resets_taken[d] = 0;
      block_cycle[d] = 0;
      unblock_cycle[d] = 0;
      reset_cycle[d] = 0;
      last_lba[d] = 0;
      last_known[d] = 0;
      for (int s = 0; s < 32; s++)
        slots[d][s] = '{state: FREE, write: 0, line: -1, copy: 0, epoch: 0};
    end
  end

endmodule
