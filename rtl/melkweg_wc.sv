module melkweg_wc
  import melkweg_wc_pkg::*;
#(
  parameter int NUM_DRIVES = 12
) (
  input  logic                   core_clk,
  input  logic                   fab_clk,
  input  logic                   core_rst_n,
  input  logic                   lite_rst_n,
  input  logic                   fab_rst_n,
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out,

  input  logic                   lite_phase,
  input  logic                   lite_awvalid,
  output logic                   lite_awready,
  input  logic [LITE_ADDR_W-1:0] lite_awaddr,
  input  logic                   lite_wvalid,
  output logic                   lite_wready,
  input  logic [31:0]            lite_wdata,
  input  logic [3:0]             lite_wstrb,
  output logic                   lite_bvalid,
  input  logic                   lite_bready,
  output logic [1:0]             lite_bresp,
  input  logic                   lite_arvalid,
  output logic                   lite_arready,
  input  logic [LITE_ADDR_W-1:0] lite_araddr,
  output logic                   lite_rvalid,
  input  logic                   lite_rready,
  output logic [31:0]            lite_rdata,
  output logic [1:0]             lite_rresp,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [DESC_W-1:0]      cmd_desc,
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [RSP_W-1:0]       rsp_data,

  input  logic [FABRIC_W-1:0]    fab_in,
  output logic [FABRIC_W-1:0]    fab_out,

  output logic                   egr_valid,
  input  logic                   egr_ready,
  output logic                   egr_data_valid,
  output logic [BEAT_W-1:0]      egr_data,
  output logic [DRIVE_W-1:0]     egr_data_drive,
  output logic [SLOT_W-1:0]      egr_data_slot,
  output logic                   egr_data_first,
  output logic                   egr_data_last,
  output logic                   egr_cmd_valid,
  output logic [DRIVE_W-1:0]     egr_cmd_drive,
  output logic [1:0]             egr_cmd_opcode,
  output logic [ROW_W-1:0]       egr_cmd_line,
  output logic [SECTORS-1:0]     egr_cmd_mask,
  output logic [SLOT_W-1:0]      egr_cmd_slot,
  output logic [EPOCH_W-1:0]     egr_cmd_epoch,

  input  logic                   cpl_valid,
  output logic                   cpl_ready,
  input  logic [DRIVE_W-1:0]     cpl_drive,
  input  logic [SLOT_W-1:0]      cpl_slot,
  input  logic [1:0]             cpl_status,
  input  logic [EPOCH_W-1:0]     cpl_epoch,

  output logic                   ddr_arvalid,
  input  logic                   ddr_arready,
  output logic [31:0]            ddr_araddr,
  output logic [7:0]             ddr_arlen,
  output logic [2:0]             ddr_arsize,
  output logic [1:0]             ddr_arburst,
  input  logic                   ddr_rvalid,
  output logic                   ddr_rready,
  input  logic [BEAT_W-1:0]      ddr_rdata,
  input  logic [1:0]             ddr_rresp,
  input  logic                   ddr_rlast
);

  // clocks and resets
  logic lite_clk;
  logic lite_enable_q;
  logic core_rst_async_n;
  logic core_rst_lite_async_n;
  logic rst_n;
  logic lite_rst_async_n;
  logic lite_rst_n_q;
  logic fab_rst_n_q;

  clocking_unit u_clocking (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .lite_phase(lite_phase),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .lite_rst_n(lite_rst_n),
    .fab_rst_n(fab_rst_n),
    .lite_clk(lite_clk),
    .lite_enable_q(lite_enable_q),
    .core_rst_async_n(core_rst_async_n),
    .core_rst_n_q(rst_n),
    .core_rst_lite_async_n(core_rst_lite_async_n),
    .lite_rst_async_n(lite_rst_async_n),
    .lite_rst_n_q(lite_rst_n_q),
    .fab_rst_n_q(fab_rst_n_q)
  );

  // scan chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // fabric pass-through
  fabric_pipe u_fabric_pipe (
    .fab_clk(fab_clk),
    .rst_n_q(fab_rst_n_q),
    .fab_in(fab_in),
    .fab_out(fab_out)
  );

  // port gating
  // each unit sees the gated handshake, so that it takes no transfer that the port did
  // not complete while the core domain enters reset.
  logic cpl_valid_gated;
  logic cpl_ready_unit;
  logic egr_ready_gated;
  logic egr_valid_unit;
  logic egr_data_valid_unit;
  logic egr_cmd_valid_unit;
  logic ddr_arready_gated;
  logic ddr_arvalid_unit;
  logic ddr_rvalid_gated;
  logic ddr_rready_unit;

  assign cpl_valid_gated = cpl_valid & core_rst_async_n;
  assign cpl_ready = cpl_ready_unit & core_rst_async_n;
  assign egr_ready_gated = egr_ready & core_rst_async_n;
  assign egr_valid = egr_valid_unit & core_rst_async_n;
  assign egr_data_valid = egr_data_valid_unit & core_rst_async_n;
  assign egr_cmd_valid = egr_cmd_valid_unit & core_rst_async_n;
  assign ddr_arready_gated = ddr_arready & core_rst_async_n;
  assign ddr_arvalid = ddr_arvalid_unit & core_rst_async_n;
  assign ddr_rvalid_gated = ddr_rvalid & core_rst_async_n;
  assign ddr_rready = ddr_rready_unit & core_rst_async_n;

  // configuration
  logic                               cfg_enable;
  logic [DRIVE_W-1:0]                 cfg_member_count;
  logic [NUM_DRIVES-1:0][DRIVE_W-1:0] cfg_members;
  logic [3:0]                         cfg_ddr_base;
  logic                               start_recover;
  logic                               start_clear;
  logic                               window_go;
  logic [1:0]                         window_map;
  logic [1:0]                         window_bank;
  logic [7:0]                         window_row;
  logic                               window_write;
  logic [127:0]                       window_data;
  logic                               window_done;
  logic [127:0]                       window_read_data;

  // unit status and events
  logic                               walker_busy;
  logic                               pass_done;
  logic                               ingress_open;
  logic [3:0]                         entries_busy;
  logic                               sweep_running;
  logic [NUM_DRIVES-1:0]              drv_room;
  logic [NUM_DRIVES-1:0][5:0]         drv_depth;
  logic [NUM_DRIVES-1:0]              drv_blocked;
  logic                               ev_command;
  logic                               ev_admit;
  logic                               ev_stall;
  logic                               ev_error;
  logic                               ev_destage;
  logic                               ev_read_error;
  logic                               ev_replay;
  logic                               ev_dropped;
  logic                               ev_drive_reset;
  logic                               command_sent;

  assign command_sent = egr_valid & egr_ready & egr_cmd_valid;

  lite_regs #(
    .NUM_DRIVES(NUM_DRIVES)
  ) u_lite_regs (
    .lite_clk(lite_clk),
    .lite_rst_n_q(lite_rst_n_q),
    .lite_rst_async_n(lite_rst_async_n),
    .core_clk(core_clk),
    .rst_n_q(rst_n),
    .core_rst_async_n(core_rst_lite_async_n),
    .lite_enable_q(lite_enable_q),
    .lite_awvalid(lite_awvalid),
    .lite_awready(lite_awready),
    .lite_awaddr(lite_awaddr),
    .lite_wvalid(lite_wvalid),
    .lite_wready(lite_wready),
    .lite_wdata(lite_wdata),
    .lite_wstrb(lite_wstrb),
    .lite_bvalid(lite_bvalid),
    .lite_bready(lite_bready),
    .lite_bresp(lite_bresp),
    .lite_arvalid(lite_arvalid),
    .lite_arready(lite_arready),
    .lite_araddr(lite_araddr),
    .lite_rvalid(lite_rvalid),
    .lite_rready(lite_rready),
    .lite_rdata(lite_rdata),
    .lite_rresp(lite_rresp),
    .cfg_enable(cfg_enable),
    .cfg_member_count(cfg_member_count),
    .cfg_members(cfg_members),
    .cfg_ddr_base(cfg_ddr_base),
    .start_recover(start_recover),
    .start_clear(start_clear),
    .window_go(window_go),
    .window_map(window_map),
    .window_bank(window_bank),
    .window_row(window_row),
    .window_write(window_write),
    .window_data(window_data),
    .window_load(window_done),
    .window_result(window_read_data),
    .walker_busy(walker_busy),
    .ingress_open(ingress_open),
    .pass_done(pass_done),
    .entries_busy(entries_busy),
    .sweep_running(sweep_running),
    .drive_blocked(drv_blocked),
    .drive_depth(drv_depth),
    .ev_command(ev_command),
    .ev_admit(ev_admit),
    .ev_stall(ev_stall),
    .ev_error(ev_error),
    .ev_destage(ev_destage),
    .ev_read_error(ev_read_error),
    .ev_dropped(ev_dropped),
    .ev_drive_reset(ev_drive_reset),
    .ev_replay(ev_replay),
    .command_sent(command_sent),
    .command_drive(egr_cmd_drive)
  );

  // command ingress
  logic                ing_valid;
  logic                ing_ready;
  logic [2:0]          ing_opcode;
  logic                ing_flush_all;
  logic [15:0]         ing_tag;
  logic [STRIPE_W-1:0] ing_stripe;
  logic [SECTORS-1:0]  ing_mask;
  logic                ing_bad_opcode;
  logic                ing_bad_range;
  logic [DRIVE_W-1:0]  map_primary_drive;
  logic [DRIVE_W-1:0]  map_secondary_drive;
  logic [ROW_W-1:0]    map_primary_row;
  logic [ROW_W-1:0]    map_secondary_row;

  cmd_ingress u_cmd_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst_async_n(core_rst_async_n),
    .open(ingress_open),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_desc(cmd_desc),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_opcode(ing_opcode),
    .ing_flush_all(ing_flush_all),
    .ing_tag(ing_tag),
    .ing_stripe(ing_stripe),
    .ing_mask(ing_mask),
    .ing_bad_opcode(ing_bad_opcode),
    .ing_bad_range(ing_bad_range)
  );

  // lookup pipeline
  logic                upd_valid;
  logic                upd_ready;
  logic [SET_W-1:0]    upd_set;
  logic [WAY_W-1:0]    upd_way;
  logic                upd_clear_a;
  logic                upd_clear_b;
  logic                upd_clear_dirty;
  logic                clm_valid;
  logic                clm_ready;
  logic [SET_W-1:0]    clm_set;
  logic [WAY_W-1:0]    clm_way;
  logic                clm_any;
  logic                clm_replay;
  logic [ENTRY_W-1:0]  clm_entry;
  logic                clm_rsp_valid;
  logic                clm_rsp_ok;
  logic [ENTRY_W-1:0]  clm_rsp_entry;
  logic [SET_W-1:0]    clm_rsp_set;
  logic [WAY_W-1:0]    clm_rsp_way;
  logic [TAG_W-1:0]    clm_rsp_tag;
  logic [SECTORS-1:0]  clm_rsp_mask;
  logic [EPOCH_W-1:0]  clm_rsp_epoch;
  logic                wlk_valid;
  logic                wlk_ready;
  logic [1:0]          wlk_op;
  logic [SET_W-1:0]    wlk_set;
  logic [1:0]          wlk_map;
  logic [127:0]        wlk_data;
  logic                wlk_rsp_valid;
  logic [WAYS-1:0]     wlk_rsp_outstanding;
  logic [127:0]        wlk_rsp_data;
  logic                dsr_valid;
  logic [SET_W-1:0]    dsr_set;
  logic [WAY_W-1:0]    dsr_way;
  logic                dsr_sweep;
  logic                rdq_valid;
  logic                rdq_room_a;
  logic                rdq_room_b;
  logic [ROW_W-1:0]    rdq_line_a;
  logic [ROW_W-1:0]    rdq_line_b;
  logic [SECTORS-1:0]  rdq_mask;
  logic [3:0]          rdq_sector;
  logic [15:0]         rdq_tag;
  logic [DRIVE_W-1:0]  rdq_drive;
  logic [SLOT_W-1:0]   rdq_slot;
  logic                w_phase;
  logic                rs2_valid;
  logic                rs2_ready;
  logic [RSP_W-1:0]    rs2_data;

  lookup_pipeline #(
    .NUM_DRIVES(NUM_DRIVES)
  ) u_lookup_pipeline (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst_async_n(core_rst_async_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_opcode(ing_opcode),
    .ing_flush_all(ing_flush_all),
    .ing_tag(ing_tag),
    .ing_stripe(ing_stripe),
    .ing_mask(ing_mask),
    .ing_bad_opcode(ing_bad_opcode),
    .ing_bad_range(ing_bad_range),
    .map_primary_drive(map_primary_drive),
    .map_secondary_drive(map_secondary_drive),
    .map_primary_row(map_primary_row),
    .map_secondary_row(map_secondary_row),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_set(upd_set),
    .upd_way(upd_way),
    .upd_clear_a(upd_clear_a),
    .upd_clear_b(upd_clear_b),
    .upd_clear_dirty(upd_clear_dirty),
    .clm_valid(clm_valid),
    .clm_ready(clm_ready),
    .clm_set(clm_set),
    .clm_way(clm_way),
    .clm_any(clm_any),
    .clm_replay(clm_replay),
    .clm_entry(clm_entry),
    .clm_rsp_valid(clm_rsp_valid),
    .clm_rsp_ok(clm_rsp_ok),
    .clm_rsp_entry(clm_rsp_entry),
    .clm_rsp_set(clm_rsp_set),
    .clm_rsp_way(clm_rsp_way),
    .clm_rsp_tag(clm_rsp_tag),
    .clm_rsp_mask(clm_rsp_mask),
    .clm_rsp_epoch(clm_rsp_epoch),
    .wlk_valid(wlk_valid),
    .wlk_ready(wlk_ready),
    .wlk_op(wlk_op),
    .wlk_set(wlk_set),
    .wlk_map(wlk_map),
    .wlk_data(wlk_data),
    .wlk_rsp_valid(wlk_rsp_valid),
    .wlk_rsp_outstanding(wlk_rsp_outstanding),
    .wlk_rsp_data(wlk_rsp_data),
    .dsr_valid(dsr_valid),
    .dsr_set(dsr_set),
    .dsr_way(dsr_way),
    .dsr_sweep(dsr_sweep),
    .rdq_valid(rdq_valid),
    .rdq_room_a(rdq_room_a),
    .rdq_room_b(rdq_room_b),
    .rdq_line_a(rdq_line_a),
    .rdq_line_b(rdq_line_b),
    .rdq_mask(rdq_mask),
    .rdq_sector(rdq_sector),
    .rdq_tag(rdq_tag),
    .rdq_drive(rdq_drive),
    .rdq_slot(rdq_slot),
    .drv_room(drv_room),
    .w_phase(w_phase),
    .rs2_valid(rs2_valid),
    .rs2_ready(rs2_ready),
    .rs2_data(rs2_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .ev_command(ev_command),
    .ev_admit(ev_admit),
    .ev_stall(ev_stall),
    .ev_error(ev_error)
  );

  // map walker
  logic                rpl_valid;
  logic                rpl_ready;
  logic [SET_W-1:0]    rpl_set;
  logic [WAY_W-1:0]    rpl_way;

  map_walker u_map_walker (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(cfg_enable),
    .start_clear(start_clear),
    .start_recover(start_recover),
    .start_window(window_go),
    .window_map(window_map),
    .window_bank(window_bank),
    .window_row(window_row),
    .window_write(window_write),
    .window_data(window_data),
    .busy(walker_busy),
    .pass_done(pass_done),
    .ingress_open(ingress_open),
    .window_done(window_done),
    .window_read_data(window_read_data),
    .wlk_valid(wlk_valid),
    .wlk_ready(wlk_ready),
    .wlk_op(wlk_op),
    .wlk_set(wlk_set),
    .wlk_map(wlk_map),
    .wlk_data(wlk_data),
    .wlk_rsp_valid(wlk_rsp_valid),
    .wlk_rsp_outstanding(wlk_rsp_outstanding),
    .wlk_rsp_data(wlk_rsp_data),
    .rpl_valid(rpl_valid),
    .rpl_ready(rpl_ready),
    .rpl_set(rpl_set),
    .rpl_way(rpl_way)
  );

  // destage engine
  logic                dsa_valid;
  logic                dsa_ready;
  logic [DRIVE_W-1:0]  dsa_drive;
  logic [SLOT_W-1:0]   dsa_slot;
  slot_record_t        dsa_record;
  logic [LBA_W-1:0]    dsa_lba;
  logic                cpe_valid;
  logic [ENTRY_W-1:0]  cpe_entry;
  logic                cpe_copy;
  logic [1:0]          cpe_status;
  logic                cpe_walk;
  logic                dcm_valid;
  logic                dcm_ready;
  logic [DRIVE_W-1:0]  dcm_drive;
  logic [1:0]          dcm_opcode;
  logic [ROW_W-1:0]    dcm_line;
  logic [SECTORS-1:0]  dcm_mask;
  logic [SLOT_W-1:0]   dcm_slot;
  logic [EPOCH_W-1:0]  dcm_epoch;
  logic                egd_valid;
  logic [BEAT_W-1:0]   egd_data;
  logic [DRIVE_W-1:0]  egd_drive;
  logic [SLOT_W-1:0]   egd_slot;
  logic                egd_first;
  logic                egd_last;
  logic [1:0]          egd_held;
  logic                write_queued;

  logic [STRIPE_W-1:0] destage_stripe;

  destage_engine u_destage_engine (
    .clk(core_clk),
    .rst_n(rst_n),
    .cfg_ddr_base(cfg_ddr_base),
    .map_stripe(destage_stripe),
    .map_primary_drive(map_primary_drive),
    .map_secondary_drive(map_secondary_drive),
    .map_primary_row(map_primary_row),
    .map_secondary_row(map_secondary_row),
    .dsr_valid(dsr_valid),
    .dsr_set(dsr_set),
    .dsr_way(dsr_way),
    .dsr_sweep(dsr_sweep),
    .rpl_valid(rpl_valid),
    .rpl_ready(rpl_ready),
    .rpl_set(rpl_set),
    .rpl_way(rpl_way),
    .clm_valid(clm_valid),
    .clm_ready(clm_ready),
    .clm_set(clm_set),
    .clm_way(clm_way),
    .clm_any(clm_any),
    .clm_replay(clm_replay),
    .clm_entry(clm_entry),
    .clm_rsp_valid(clm_rsp_valid),
    .clm_rsp_ok(clm_rsp_ok),
    .clm_rsp_entry(clm_rsp_entry),
    .clm_rsp_set(clm_rsp_set),
    .clm_rsp_way(clm_rsp_way),
    .clm_rsp_tag(clm_rsp_tag),
    .clm_rsp_mask(clm_rsp_mask),
    .clm_rsp_epoch(clm_rsp_epoch),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_set(upd_set),
    .upd_way(upd_way),
    .upd_clear_a(upd_clear_a),
    .upd_clear_b(upd_clear_b),
    .upd_clear_dirty(upd_clear_dirty),
    .dsa_valid(dsa_valid),
    .dsa_ready(dsa_ready),
    .dsa_drive(dsa_drive),
    .dsa_slot(dsa_slot),
    .dsa_record(dsa_record),
    .dsa_lba(dsa_lba),
    .cpe_valid(cpe_valid),
    .cpe_entry(cpe_entry),
    .cpe_copy(cpe_copy),
    .cpe_status(cpe_status),
    .cpe_walk(cpe_walk),
    .dcm_valid(dcm_valid),
    .dcm_ready(dcm_ready),
    .dcm_drive(dcm_drive),
    .dcm_opcode(dcm_opcode),
    .dcm_line(dcm_line),
    .dcm_mask(dcm_mask),
    .dcm_slot(dcm_slot),
    .dcm_epoch(dcm_epoch),
    .egd_valid(egd_valid),
    .egd_data(egd_data),
    .egd_drive(egd_drive),
    .egd_slot(egd_slot),
    .egd_first(egd_first),
    .egd_last(egd_last),
    .egd_held(egd_held),
    .write_queued(write_queued),
    .ddr_arvalid(ddr_arvalid_unit),
    .ddr_arready(ddr_arready_gated),
    .ddr_araddr(ddr_araddr),
    .ddr_arlen(ddr_arlen),
    .ddr_arsize(ddr_arsize),
    .ddr_arburst(ddr_arburst),
    .ddr_rvalid(ddr_rvalid_gated),
    .ddr_rready(ddr_rready_unit),
    .ddr_rdata(ddr_rdata),
    .ddr_rresp(ddr_rresp),
    .ddr_rlast(ddr_rlast),
    .entries_busy(entries_busy),
    .sweep_running(sweep_running),
    .ev_destage(ev_destage),
    .ev_read_error(ev_read_error),
    .ev_replay(ev_replay)
  );

  // stripe mapper shared by host and destage
  // The host stripe enters at the edges that close a grant cycle (w_phase low), so the lookup
  // pipeline sees its drives and rows at the usual edges. The destage stripe enters at the W edges.
  // The input select is a copy of the lookup pipeline's slot phase, reset and toggled the same
  // way, so that the 36 select loads stay off the phase register that the pipeline reads.
  logic                mapper_phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mapper_phase <= 1'b0;
    end else begin
      mapper_phase <= ~mapper_phase;
    end
  end

  stripe_mapper #(
    .NUM_DRIVES(NUM_DRIVES)
  ) u_mapper (
    .clk(core_clk),
    .stripe(mapper_phase ? destage_stripe : ing_stripe),
    .member_count(cfg_member_count),
    .member_table(cfg_members),
    .primary_drive(map_primary_drive),
    .secondary_drive(map_secondary_drive),
    .primary_row(map_primary_row),
    .secondary_row(map_secondary_row)
  );

  // drive queues and read balancing
  logic                cmd_room;
  logic                rda_valid;
  logic [DRIVE_W-1:0]  rda_drive_a;
  logic [DRIVE_W-1:0]  rda_drive_b;
  logic                rda_second;
  slot_record_t        rda_record;
  logic [SLOT_W-1:0]   rda_slot;
  logic                rdc_valid;
  logic [DRIVE_W-1:0]  rdc_drive;
  logic [SLOT_W-1:0]   rdc_slot;
  logic [ROW_W-1:0]    rdc_line;
  logic [SECTORS-1:0]  rdc_mask;
  logic                rel_valid;
  logic [DRIVE_W-1:0]  rel_drive;
  logic [SLOT_W-1:0]   rel_slot;
  logic                rec_valid;
  logic                rec_ready;
  logic [DRIVE_W-1:0]  rec_drive;
  logic [SLOT_W-1:0]   rec_slot;
  slot_record_t        rec_data;
  logic [DRIVE_W-1:0]  qry_drive;
  logic [SLOT_W-1:0]   qry_slot;
  logic                qry_free;
  logic                blk_valid;
  logic [DRIVE_W-1:0]  blk_drive;
  logic                ublk_valid;
  logic [DRIVE_W-1:0]  ublk_drive;

  drive_queues #(
    .NUM_DRIVES(NUM_DRIVES)
  ) u_drive_queues (
    .clk(core_clk),
    .rst_n(rst_n),
    .w_phase(w_phase),
    .cmd_room(cmd_room),
    .rda_valid(rda_valid),
    .rda_drive_a(rda_drive_a),
    .rda_drive_b(rda_drive_b),
    .rda_second(rda_second),
    .rda_record(rda_record),
    .rda_slot(rda_slot),
    .dsa_valid(dsa_valid),
    .dsa_ready(dsa_ready),
    .dsa_drive(dsa_drive),
    .dsa_record(dsa_record),
    .dsa_slot(dsa_slot),
    .rel_valid(rel_valid),
    .rel_drive(rel_drive),
    .rel_slot(rel_slot),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_drive(rec_drive),
    .rec_slot(rec_slot),
    .rec_data(rec_data),
    .qry_drive(qry_drive),
    .qry_slot(qry_slot),
    .qry_free(qry_free),
    .blk_valid(blk_valid),
    .blk_drive(blk_drive),
    .ublk_valid(ublk_valid),
    .ublk_drive(ublk_drive),
    .drv_room(drv_room),
    .drv_depth(drv_depth),
    .drv_blocked(drv_blocked)
  );

  read_balancer #(
    .NUM_DRIVES(NUM_DRIVES)
  ) u_read_balancer (
    .clk(core_clk),
    .rst_n(rst_n),
    .map_primary_drive(map_primary_drive),
    .map_secondary_drive(map_secondary_drive),
    .rdq_valid(rdq_valid),
    .rdq_room_a(rdq_room_a),
    .rdq_room_b(rdq_room_b),
    .rdq_line_a(rdq_line_a),
    .rdq_line_b(rdq_line_b),
    .rdq_mask(rdq_mask),
    .rdq_sector(rdq_sector),
    .rdq_tag(rdq_tag),
    .rdq_drive(rdq_drive),
    .rdq_slot(rdq_slot),
    .drv_depth(drv_depth),
    .rda_valid(rda_valid),
    .rda_drive_a(rda_drive_a),
    .rda_drive_b(rda_drive_b),
    .rda_second(rda_second),
    .rda_record(rda_record),
    .rda_slot(rda_slot),
    .rdc_valid(rdc_valid),
    .rdc_drive(rdc_drive),
    .rdc_slot(rdc_slot),
    .rdc_line(rdc_line),
    .rdc_mask(rdc_mask),
    .dsa_valid(dsa_valid),
    .dsa_ready(dsa_ready),
    .dsa_drive(dsa_drive),
    .dsa_lba(dsa_lba)
  );

  // completions
  logic                ack_valid;
  logic                ack_ready;
  logic [DRIVE_W-1:0]  ack_drive;

  completion_unit u_completion_unit (
    .clk(core_clk),
    .rst_n(rst_n),
    .cpl_valid(cpl_valid_gated),
    .cpl_ready(cpl_ready_unit),
    .cpl_drive(cpl_drive),
    .cpl_slot(cpl_slot),
    .cpl_status(cpl_status),
    .cpl_epoch(cpl_epoch),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_drive(rec_drive),
    .rec_slot(rec_slot),
    .rec_data(rec_data),
    .qry_drive(qry_drive),
    .qry_slot(qry_slot),
    .qry_free(qry_free),
    .rel_valid(rel_valid),
    .rel_drive(rel_drive),
    .rel_slot(rel_slot),
    .blk_valid(blk_valid),
    .blk_drive(blk_drive),
    .ublk_valid(ublk_valid),
    .ublk_drive(ublk_drive),
    .rs2_valid(rs2_valid),
    .rs2_ready(rs2_ready),
    .rs2_data(rs2_data),
    .cpe_valid(cpe_valid),
    .cpe_entry(cpe_entry),
    .cpe_copy(cpe_copy),
    .cpe_status(cpe_status),
    .cpe_walk(cpe_walk),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_drive(ack_drive),
    .ev_dropped(ev_dropped),
    .ev_drive_reset(ev_drive_reset)
  );

  // egress
  egress_port u_egress_port (
    .clk(core_clk),
    .rst_n(rst_n),
    .egd_valid(egd_valid),
    .egd_data(egd_data),
    .egd_drive(egd_drive),
    .egd_slot(egd_slot),
    .egd_first(egd_first),
    .egd_last(egd_last),
    .egd_held(egd_held),
    .write_queued(write_queued),
    .dcm_valid(dcm_valid),
    .dcm_ready(dcm_ready),
    .dcm_drive(dcm_drive),
    .dcm_opcode(dcm_opcode),
    .dcm_line(dcm_line),
    .dcm_mask(dcm_mask),
    .dcm_slot(dcm_slot),
    .dcm_epoch(dcm_epoch),
    .rdc_valid(rdc_valid),
    .rdc_drive(rdc_drive),
    .rdc_slot(rdc_slot),
    .rdc_line(rdc_line),
    .rdc_mask(rdc_mask),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_drive(ack_drive),
    .cmd_room(cmd_room),
    .egr_valid(egr_valid_unit),
    .egr_ready(egr_ready_gated),
    .egr_data_valid(egr_data_valid_unit),
    .egr_data(egr_data),
    .egr_data_drive(egr_data_drive),
    .egr_data_slot(egr_data_slot),
    .egr_data_first(egr_data_first),
    .egr_data_last(egr_data_last),
    .egr_cmd_valid(egr_cmd_valid_unit),
    .egr_cmd_drive(egr_cmd_drive),
    .egr_cmd_opcode(egr_cmd_opcode),
    .egr_cmd_line(egr_cmd_line),
    .egr_cmd_mask(egr_cmd_mask),
    .egr_cmd_slot(egr_cmd_slot),
    .egr_cmd_epoch(egr_cmd_epoch)
  );

endmodule
