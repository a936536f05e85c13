package melkweg_wc_pkg;

  // sizes
  localparam int DRIVE_W = 5;
  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int ENTRIES = 8;
  localparam int ENTRY_W = 3;
  localparam int SETS = 1024;
  localparam int SET_W = 10;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int TAG_W = 26;
  localparam int LBA_W = 40;
  localparam int STRIPE_W = 36;
  localparam int ROW_W = 36;
  localparam int LINE_W = 12;
  localparam int SECTORS = 16;
  localparam int EPOCH_W = 2;

  // port widths
  localparam int DESC_W = 128;
  localparam int RSP_W = 64;
  localparam int BEAT_W = 256;
  localparam int FABRIC_W = 576;
  localparam int LITE_ADDR_W = 12;

  // command opcodes (cmd_desc[2:0])
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_ABORT = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_RELEASE = 3'd5;
  localparam logic [2:0] OP_FLUSH = 3'd6;

  // response kinds (rsp_data[18:16])
  localparam logic [2:0] RSP_ADMIT = 3'd0;
  localparam logic [2:0] RSP_STALL = 3'd1;
  localparam logic [2:0] RSP_ERROR = 3'd2;
  localparam logic [2:0] RSP_READ_DONE = 3'd3;
  localparam logic [2:0] RSP_READ_ERROR = 3'd4;

  // stall reasons
  localparam logic [3:0] STALL_OUTSTANDING = 4'd1;
  localparam logic [3:0] STALL_FILL = 4'd2;
  localparam logic [3:0] STALL_HOLD = 4'd3;
  localparam logic [3:0] STALL_NO_WAY = 4'd4;
  localparam logic [3:0] STALL_QUEUES = 4'd5;
  localparam logic [3:0] STALL_HOLD_FULL = 4'd6;

  // error reasons
  localparam logic [3:0] ERR_OPCODE = 4'd1;
  localparam logic [3:0] ERR_RANGE = 4'd2;
  localparam logic [3:0] ERR_NO_FILL = 4'd3;
  localparam logic [3:0] ERR_NO_HOLD = 4'd4;
  localparam logic [3:0] ERR_MISS = 4'd5;
  localparam logic [3:0] ERR_DRIVE_RESET = 4'd6;
  localparam logic [3:0] ERR_DRIVE = 4'd7;

  // drive command opcodes (egr_cmd_opcode)
  localparam logic [1:0] DCMD_WRITE = 2'd0;
  localparam logic [1:0] DCMD_READ = 2'd1;
  localparam logic [1:0] DCMD_ABORT = 2'd2;
  localparam logic [1:0] DCMD_RESET_ACK = 2'd3;

  // completion status (cpl_status)
  localparam logic [1:0] CPL_OK = 2'd0;
  localparam logic [1:0] CPL_ERROR = 2'd1;
  localparam logic [1:0] CPL_ABORTED = 2'd2;
  localparam logic [1:0] CPL_RESET = 2'd3;

  // walker slot operations
  localparam logic [1:0] WLK_CLEAR = 2'd0;
  localparam logic [1:0] WLK_RECOVER = 2'd1;
  localparam logic [1:0] WLK_WIN_READ = 2'd2;
  localparam logic [1:0] WLK_WIN_WRITE = 2'd3;

  // map selects for the access window
  localparam logic [1:0] MAP_TAG = 2'd0;
  localparam logic [1:0] MAP_DIRTY = 2'd1;
  localparam logic [1:0] MAP_INFLIGHT = 2'd2;

  // tag word fields, one way
  typedef struct packed {
    logic [1:0] age;
    logic [1:0] hold;
    logic fill;
    logic valid;
    logic [TAG_W-1:0] tag;
  } way_tag_t;

  // in-flight fields, one way
  typedef struct packed {
    logic [EPOCH_W-1:0] epoch;
    logic copy_b;
    logic copy_a;
  } way_flight_t;

  // drive queue slot record
  typedef struct packed {
    logic [12:0] spare;
    logic [LINE_W-1:0] line;
    logic [SECTORS-1:0] mask;
    logic [15:0] host_tag;
    logic [EPOCH_W-1:0] epoch;
    logic [ENTRY_W-1:0] entry;
    logic copy;
    logic write;
  } slot_record_t;

endpackage
