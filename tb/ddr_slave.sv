`timescale 1ns/1ps

module ddr_slave (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ddr_arvalid,
  output logic ddr_arready,
  input  logic [31:0] ddr_araddr,
  input  logic [7:0] ddr_arlen,
  input  logic [2:0] ddr_arsize,
  input  logic [1:0] ddr_arburst,
  output logic ddr_rvalid,
  input  logic ddr_rready,
  output logic [255:0] ddr_rdata,
  output logic [1:0] ddr_rresp,
  output logic ddr_rlast
);

  // settings
  int ready_pct = 100;
  int valid_pct = 100;
  logic [3:0] base = 4'h0;

  // core cycles from the AR handshake to the first R handshake of the burst
  int first_beat = 1;
  int first_beat_min = 0;
  int first_beat_max = 0;

  // host data generation of each sector, bumped when the host rewrites it
  byte unsigned generation [int];

  // injected read errors: key {line, sector}, value beat
  int error_beat [int];
  int errors_sent = 0;

  typedef struct {
    logic [31:0] addr;
    int beat;
    longint ar_cycle;
  } burst_t;

  burst_t bursts [$];
  logic held_arvalid = 0;
  logic [31:0] held_addr;
  logic [7:0] held_len;
  logic [2:0] held_size;
  logic [1:0] held_burst;
  logic consumed = 0;
  logic reset_seen = 0;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85ebca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2ae35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int sector_key(input logic [31:0] addr);
    return int'(addr[27:12]);
  endfunction

  function automatic byte unsigned generation_of(input logic [31:0] addr);
    int key;
    key = sector_key(addr);
    if (generation.exists(key))
      return generation[key];
    return 0;
  endfunction

  function automatic logic [255:0] data_of(input logic [31:0] addr, input byte unsigned gen);
    logic [255:0] data;
    data[31:0] = addr;
    data[63:32] = {gen, 8'h5a, addr[27:12]};
    for (int i = 2; i < 8; i++)
      data[32*i +: 32] = mix(addr ^ (32'h9e3779b9 * i) ^ {gen, gen, gen, gen});
    return data;
  endfunction

  function automatic logic [255:0] beat_data(input logic [31:0] addr);
    return data_of(addr, generation_of(addr));
  endfunction

  // the host rewrote sectors of a line in the cache memory
  function automatic void host_write(input int line, input logic [15:0] mask);
    int key;
    for (int s = 0; s < 16; s++)
      if (mask[s]) begin
        key = line * 16 + s;
        if (generation.exists(key))
          generation[key] = generation[key] + 1;
        else
          generation[key] = 1;
      end
  endfunction

  function automatic void inject_error(input int line, input int sector, input int beat);
    error_beat[line * 16 + sector] = beat;
  endfunction

  function automatic int pending_bursts();
    return bursts.size();
  endfunction

  function automatic void clear_first_beats();
    first_beat_min = 0;
    first_beat_max = 0;
  endfunction

  // address channel
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      bursts.delete();
      held_arvalid <= 0;
      if (melkweg_wc_tb.armed && reset_seen && ddr_arvalid)
        melkweg_wc_tb.fail("ddr: arvalid high during core reset");
      if (melkweg_wc_tb.armed && reset_seen && ddr_rready)
        melkweg_wc_tb.fail("ddr: rready high during core reset");
    end else if (melkweg_wc_tb.armed) begin
      if (held_arvalid && (!ddr_arvalid || ddr_araddr != held_addr || ddr_arlen != held_len ||
                           ddr_arsize != held_size || ddr_arburst != held_burst))
        melkweg_wc_tb.fail($sformatf("ddr: AR changed before arready (addr %h)", held_addr));
      if (ddr_arvalid && ddr_arready) begin
        if (ddr_arlen != 8'd127)
          melkweg_wc_tb.fail($sformatf("ddr: arlen %0d, expected 127", ddr_arlen));
        if (ddr_arsize != 3'd5)
          melkweg_wc_tb.fail($sformatf("ddr: arsize %0d, expected 5 (32-byte beats)", ddr_arsize));
        if (ddr_arburst != 2'd1)
          melkweg_wc_tb.fail($sformatf("ddr: arburst %0d, expected INCR", ddr_arburst));
        if (int'(ddr_araddr[11:0]) + (int'(ddr_arlen) + 1) * (1 << ddr_arsize) > 4096)
          melkweg_wc_tb.fail($sformatf("ddr: burst at %h crosses a 4 KiB boundary", ddr_araddr));
        if (ddr_araddr[4:0] != 0)
          melkweg_wc_tb.fail($sformatf("ddr: unaligned araddr %h", ddr_araddr));
        if (ddr_araddr[31:28] != base)
          melkweg_wc_tb.fail($sformatf("ddr: araddr %h outside DDR_BASE %h", ddr_araddr, base));
        melkweg_wc_tb.u_reference.ddr_fetch(int'(ddr_araddr[27:16]), int'(ddr_araddr[15:12]));
        if (bursts.size() >= 2)
          melkweg_wc_tb.fail($sformatf("ddr: a third burst (%h) issued while two are outstanding", ddr_araddr));
        bursts.push_back('{addr: ddr_araddr, beat: 0, ar_cycle: melkweg_wc_tb.cycle});
      end
      held_arvalid <= ddr_arvalid && !ddr_arready;
      held_addr <= ddr_araddr;
      held_len <= ddr_arlen;
      held_size <= ddr_arsize;
      held_burst <= ddr_arburst;
    end
  end

  // data channel; staging space is free before a burst is issued, so rready stays high while one is open
  always @(posedge core_clk) begin
    int latency;
    consumed <= 0;
    if (melkweg_wc_tb.armed && core_rst_n && bursts.size() > 0 && !ddr_rready)
      melkweg_wc_tb.fail("ddr: rready low with a burst outstanding");
    if (!core_rst_n) begin
      reset_seen <= 1;
    end else if (ddr_rvalid && ddr_rready && bursts.size() > 0) begin
      consumed <= 1;
      if (bursts[0].beat == 0) begin
        latency = int'(melkweg_wc_tb.cycle - bursts[0].ar_cycle);
        if (first_beat_min == 0 || latency < first_beat_min)
          first_beat_min = latency;
        if (latency > first_beat_max)
          first_beat_max = latency;
      end
      if (ddr_rresp != 0) begin
        errors_sent++;
        melkweg_wc_tb.u_reference.ddr_error(int'(bursts[0].addr[27:16]));
      end
      if (bursts[0].beat == 127)
        void'(bursts.pop_front());
      else
        bursts[0].beat++;
    end
  end

  always @(negedge core_clk) begin
    logic [31:0] addr;
    int key;
    ddr_arready <= core_rst_n && ($urandom_range(99) < ready_pct);
    if (!core_rst_n) begin
      ddr_rvalid <= 0;
      ddr_rlast <= 0;
      ddr_rresp <= 0;
    end else if (!ddr_rvalid || consumed) begin
      if (bursts.size() > 0 && $urandom_range(99) < valid_pct &&
          (bursts[0].beat > 0 || melkweg_wc_tb.cycle >= bursts[0].ar_cycle + first_beat)) begin
        addr = bursts[0].addr + 32 * bursts[0].beat;
        key = sector_key(addr);
        ddr_rvalid <= 1;
        ddr_rdata <= beat_data(addr);
        ddr_rlast <= bursts[0].beat == 127;
        ddr_rresp <= 0;
        if (error_beat.exists(key))
          if (error_beat[key] == bursts[0].beat) begin
            ddr_rresp <= 2'd2;
            error_beat.delete(key);
          end
      end else begin
        ddr_rvalid <= 0;
        ddr_rlast <= 0;
        ddr_rresp <= 0;
      end
    end
  end

  initial begin
    ddr_arready = 0;
    ddr_rvalid = 0;
    ddr_rdata = '0;
    ddr_rresp = 0;
    ddr_rlast = 0;
  end

endmodule
