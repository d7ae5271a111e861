// Register slice and dsp register decode testbench

`timescale 1ns / 1ps

// Bench processes keep their own counts with blocking assignments inside
// clocked blocks, and helpers take whole bus structs but read some fields.
// The long loops over the slaves are kept rolled, which shortens the C++
// build by a third.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */

module tb_reg_slice;

  import rrh_pkg::*;
  import tb_lib_pkg::*;
  import tb_reg_slice_pkg::*;

  localparam int unsigned SLAVES    = 18;
  localparam real         PERIOD    = 8.138;   // dsp clock, grade 8
  localparam int unsigned LIMIT     = 400;     // cycles before an access counts as hung
  localparam int unsigned SLOW      = 50;
  localparam int unsigned SHOWN     = 20;
  localparam int unsigned SLICE_ADD = 7;       // cycles that the pipeline and slices add, section "dsp register decode"
  localparam int unsigned DROP_REACH  = 4;     // cycles after a drop in which a slave can still see the request
  localparam int unsigned RESET_REACH = 2;     // the same after the datapath reset rises

  // Clock and cycle count
  // The count moves with a non-blocking update, so clocked processes read the
  // number of the cycle that ends and the bench tasks, which run just after
  // an edge, read the number of the cycle that starts.
  real         period = PERIOD;
  logic        clk;
  int unsigned cycle  = 0;

  tb_lib_clock u_clock (.period(period), .run(1'b1), .clk(clk));

  always @(posedge clk) cycle <= cycle + 1;

  // Block map from the interface document, slave index or -1
  function automatic int slave_of(input logic [REG_ADDR_W-1:0] addr);
    logic [7:0] block, offset;
    block  = addr[15:8];
    offset = addr[7:0];
    if (block == BLK_TIME)                        return offset >= 8'h80 ? 0 : -1;
    if (block == BLK_PORT_A || block == BLK_PORT_B) return 1 + (int'(block) - int'(BLK_PORT_A));
    if (block >= BLK_RX0 && block < BLK_RX0 + 4)  return 3 + (int'(block) - int'(BLK_RX0));
    if (block >= BLK_TX0 && block < BLK_TX0 + 4)
      return offset < 8'h40 ? 7 + (int'(block) - int'(BLK_TX0)) : offset < 8'h80 ? 11 + (int'(block) - int'(BLK_TX0)) : -1;
    if (block == BLK_FH0 || block == BLK_FH1)     return offset < 8'h80 ? 15 + (int'(block) - int'(BLK_FH0)) : -1;
    if (block == BLK_SNAP)                        return offset < 8'h80 ? 17 : -1;
    return -1;
  endfunction

  // Blocks refused during the datapath reset: receive chains, transmit
  // chains, CFRs and the dsp ranges of the fronthaul and snapshot blocks
  function automatic bit in_datapath(input int s);
    return s >= 3;
  endfunction

  function automatic logic [REG_ADDR_W-1:0] block_base(input int s);
    if (s == 0)  return {BLK_TIME, 8'h80};
    if (s < 3)   return {BLK_PORT_A + 8'(s - 1), 8'h00};
    if (s < 7)   return {BLK_RX0 + 8'(s - 3), 8'h00};
    if (s < 11)  return {BLK_TX0 + 8'(s - 7), 8'h00};
    if (s < 15)  return {BLK_TX0 + 8'(s - 11), 8'h40};
    if (s < 17)  return {BLK_FH0 + 8'(s - 15), 8'h00};
    return {BLK_SNAP, 8'h00};
  endfunction

  function automatic int unsigned block_size(input int s);
    if (s == 0 || s >= 15) return 128;
    if (s >= 7)            return 64;
    return 256;
  endfunction

  function automatic string slave_name(input int s);
    if (s == 0)  return "time";
    if (s < 3)   return s == 1 ? "port_a" : "port_b";
    if (s < 7)   return $sformatf("rx%0d", s - 3);
    if (s < 11)  return $sformatf("tx%0d", s - 7);
    if (s < 15)  return $sformatf("cfr%0d", s - 11);
    if (s < 17)  return $sformatf("fh%0d", s - 15);
    return "snapshot";
  endfunction

  function automatic logic [REG_ADDR_W-1:0] random_address(input int s);
    return block_base(s) + REG_ADDR_W'($urandom_range(block_size(s) - 1));
  endfunction

  function automatic string describe(input reg_req_t request);
    return $sformatf("%s 0x%04h data 0x%08h", request.write ? "write" : "read", request.addr, request.wdata);
  endfunction

  // Master bus, switched to one of three units under test
  typedef enum int {BUS_REGS, BUS_BARE, BUS_SLICE} bus_e;

  bus_e     bus = BUS_REGS;
  reg_req_t master_req = '0;
  reg_rsp_t master_rsp;
  reg_req_t regs_req, bare_req, slice_up_req;
  reg_rsp_t regs_rsp, bare_rsp, slice_up_rsp;
  logic     rst = 1'b1, datapath_rst = 1'b0;

  assign regs_req     = bus == BUS_REGS  ? master_req : '0;
  assign bare_req     = bus == BUS_BARE  ? master_req : '0;
  assign slice_up_req = bus == BUS_SLICE ? master_req : '0;
  assign master_rsp   = bus == BUS_REGS ? regs_rsp : bus == BUS_BARE ? bare_rsp : slice_up_rsp;

  // dsp register decode with 18 slave models, in port order
  reg_req_t [SLAVES-1:0] slave_req;
  reg_rsp_t [SLAVES-1:0] slave_rsp;
  slave_mode_t           mode  [SLAVES];
  slave_stats_t          stats [SLAVES];
  logic [SLAVES-1:0]     slave_in_reset;

  rrh_dsp_regs dut (
    .clk          (clk),
    .rst          (rst),
    .req          (regs_req),
    .rsp          (regs_rsp),
    .datapath_rst (datapath_rst),
    .time_req     (slave_req[0]),
    .time_rsp     (slave_rsp[0]),
    .port_req     (slave_req[2:1]),
    .port_rsp     (slave_rsp[2:1]),
    .rx_req       (slave_req[6:3]),
    .rx_rsp       (slave_rsp[6:3]),
    .tx_req       (slave_req[10:7]),
    .tx_rsp       (slave_rsp[10:7]),
    .cfr_req      (slave_req[14:11]),
    .cfr_rsp      (slave_rsp[14:11]),
    .fh_req       (slave_req[16:15]),
    .fh_rsp       (slave_rsp[16:15]),
    .snapshot_req (slave_req[17]),
    .snapshot_rsp (slave_rsp[17])
  );

  for (genvar s = 0; s < SLAVES; s++) begin : g_slave
    assign slave_in_reset[s] = rst || (datapath_rst && in_datapath(s));

    tb_reg_slice_slave u_slave (
      .clk      (clk),
      .in_reset (slave_in_reset[s]),
      .cycle    (cycle),
      .id       (8'(s)),
      .mode     (mode[s]),
      .req      (slave_req[s]),
      .rsp      (slave_rsp[s]),
      .stats    (stats[s])
    );
  end

  // Decode alone, the reference for the cycles that the slices add
  reg_req_t [1:0] bare_slave_req;
  reg_rsp_t [1:0] bare_slave_rsp;
  slave_mode_t    bare_mode = '{default: 0}, quiet = '{default: 0};
  slave_stats_t   bare_stats, bare_unused;

  rrh_reg_decode #(
    .SLAVES (2),
    .MATCH  ({{BLK_RX0 + 8'd1, 8'h00}, {BLK_RX0, 8'h00}}),
    .MASK   ({16'hFF00, 16'hFF00})
  ) u_bare (
    .clk       (clk),
    .rst       (rst),
    .req       (bare_req),
    .rsp       (bare_rsp),
    .slave_req (bare_slave_req),
    .slave_rsp (bare_slave_rsp),
    .slave_rst (2'b00)
  );

  tb_reg_slice_slave u_bare_slave (
    .clk (clk), .in_reset (rst), .cycle (cycle), .id (8'h40), .mode (bare_mode),
    .req (bare_slave_req[0]), .rsp (bare_slave_rsp[0]), .stats (bare_stats)
  );

  tb_reg_slice_slave u_bare_idle (
    .clk (clk), .in_reset (rst), .cycle (cycle), .id (8'h41), .mode (quiet),
    .req (bare_slave_req[1]), .rsp (bare_slave_rsp[1]), .stats (bare_unused)
  );

  // Slice alone
  reg_req_t     slice_down_req;
  reg_rsp_t     slice_down_rsp;
  slave_mode_t  slice_mode = '{default: 0};
  slave_stats_t slice_stats;

  rrh_reg_slice u_slice (
    .clk      (clk),
    .rst      (rst),
    .up_req   (slice_up_req),
    .up_rsp   (slice_up_rsp),
    .down_req (slice_down_req),
    .down_rsp (slice_down_rsp)
  );

  tb_reg_slice_slave u_slice_slave (
    .clk (clk), .in_reset (rst), .cycle (cycle), .id (8'h80), .mode (slice_mode),
    .req (slice_down_req), .rsp (slice_down_rsp), .stats (slice_stats)
  );

  // Faults, shown up to a limit and counted by the checks
  int unsigned faults = 0, shown = 0;

  function automatic void fault(input string text);
    faults++;
    if (shown < SHOWN) $display("%t  fault: %s", $realtime, text);
    if (shown == SHOWN) $display("%t  further faults not shown", $realtime);
    shown++;
  endfunction

  // Tests, each closed with a PASS or FAIL line
  string       test_name;
  int unsigned test_failed;

  function automatic void begin_test(input string name);
    test_name   = name;
    test_failed = failed;
    $display("%t  TEST %s: start", $realtime, name);
  endfunction

  function automatic void end_test();
    $display("TEST %s: %s", test_name, failed == test_failed ? "PASS" : "FAIL");
  endfunction

  // Watch the master bus
  int unsigned responses = 0, spurious = 0;
  logic        last_ready = 1'b0;

  always @(posedge clk) begin
    if (master_rsp.ready) begin
      responses++;
      if (!master_req.valid) begin
        spurious++;
        fault($sformatf("response (status %0d) with no request on the master bus", master_rsp.status));
      end
      if (last_ready) fault("response ready for two cycles in a row");
    end
    last_ready = master_rsp.ready;
  end

  // Registers as the bench expects them
  logic [31:0] shadow  [SLAVES][256];
  logic        written [SLAVES][256];

  function automatic logic [31:0] expected_read(input int s, input logic [7:0] offset);
    return written[s][offset] ? shadow[s][offset] : pattern(8'(s), offset);
  endfunction

  // Master side
  // Requests are driven just after a clock edge and held until ready, the
  // way the far end of the register bridge drives them.
  reg_status_e got_status;
  logic [31:0] got_rdata;
  logic        got_answer;
  int unsigned got_latency, presented_at, dropped_at;
  slave_stats_t previous [SLAVES];

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle(input int unsigned count);
    repeat (count) tick();
  endtask

  function automatic void snapshot();
    for (int s = 0; s < SLAVES; s++) previous[s] = stats[s];
  endfunction

  // Requests and transfers are run by two driver processes, and the tasks
  // below only hand them their arguments. The simulator builds the code of a
  // task at every call site, and the bench has many.
  reg_req_t    job_access;
  int unsigned job_abandon, job_gap;
  logic        request_go = 1'b0, transfer_go = 1'b0;

  // Present a request and return in the cycle that ready is high, or in the
  // first cycle with valid low when the request is dropped after abandon
  // cycles (0 waits for the answer)
  task automatic request(input reg_req_t access, input int unsigned abandon);
    job_access  = access;
    job_abandon = abandon;
    request_go  = 1'b1;
    wait (!request_go);
  endtask

  always begin
    wait (request_go);
    master_req       = job_access;
    master_req.valid = 1'b1;
    presented_at     = cycle;
    got_answer       = 1'b0;
    forever begin
      tick();
      if (master_rsp.ready) begin
        got_answer  = 1'b1;
        got_status  = master_rsp.status;
        got_rdata   = master_rsp.rdata;
        got_latency = cycle - presented_at;
        break;
      end
      if ((job_abandon != 0 && cycle - presented_at >= job_abandon) || cycle - presented_at >= LIMIT) begin
        if (job_abandon == 0) fault($sformatf("no answer to %s within %0d cycles", describe(job_access), LIMIT));
        master_req.valid = 1'b0;
        dropped_at       = cycle;
        break;
      end
    end
    request_go = 1'b0;
  end

  // Drop the request after the cycle with ready, as the bridge does
  task automatic end_request();
    tick();
    master_req.valid = 1'b0;
  endtask

  // Check one completed access against the block map and the slave models
  function automatic void verify(input reg_req_t access, input bit refused);
    int          target, valid_cycles;
    reg_status_e want_status;
    logic [31:0] want_rdata;
    logic [7:0]  offset;
    string       what;

    target = slave_of(access.addr);
    offset = access.addr[7:0];
    what   = describe(access);
    if (!got_answer) return;

    // Other slaves see nothing
    /* verilator unroll_disable */
    for (int s = 0; s < SLAVES; s++) begin
      if ((s != target || refused) && (stats[s].rises != previous[s].rises || stats[s].valid_cycles != previous[s].valid_cycles))
        fault($sformatf("%s: slave %s saw %0d requests, %0d cycles with valid", what, slave_name(s),
                        stats[s].rises - previous[s].rises, stats[s].valid_cycles - previous[s].valid_cycles));
    end

    if (target < 0) begin
      want_status = REG_BAD_ADDR;
      want_rdata  = '0;
    end else if (refused) begin
      want_status = REG_NO_EFFECT;
      want_rdata  = '0;
    end else begin
      slave_stats_t now;
      now          = stats[target];
      valid_cycles = now.valid_cycles - previous[target].valid_cycles;
      if (now.rises - previous[target].rises != 1 || now.handshakes - previous[target].handshakes != 1)
        fault($sformatf("%s: slave %s saw %0d requests and answered %0d, not 1 and 1", what, slave_name(target),
                        now.rises - previous[target].rises, now.handshakes - previous[target].handshakes));
      else if (now.last_addr != {8'h00, offset} || now.last_write != access.write
               || (access.write && now.last_wdata != access.wdata))
        fault($sformatf("%s: slave %s executed %s", what, slave_name(target),
                        describe({1'b1, now.last_write, now.last_addr, now.last_wdata})));
      else if (valid_cycles != now.answer_cycles || now.answer_cycles != mode[target].latency + 1)
        fault($sformatf("%s: slave %s saw valid for %0d cycles and answered in cycle %0d, latency %0d",
                        what, slave_name(target), valid_cycles, now.answer_cycles, mode[target].latency));
      if (now.changes != previous[target].changes)
        fault($sformatf("%s: request at slave %s changed before its answer", what, slave_name(target)));

      // Expected answer from the bench copy of the registers
      if (offset == SLAVE_BAD_OFFSET) begin
        want_status = REG_BAD_ADDR;
        want_rdata  = '0;
      end else if (access.write) begin
        want_status = REG_OK;
        want_rdata  = access.wdata;
      end else begin
        want_status = REG_OK;
        want_rdata  = expected_read(target, offset);
      end
    end

    if (got_status != want_status || got_rdata != want_rdata)
      fault($sformatf("%s: answered status %0d data 0x%08h, expected %0d and 0x%08h", what,
                      got_status, got_rdata, want_status, want_rdata));

    // Keep what the slave now holds
    if (target >= 0 && !refused && access.write && offset != SLAVE_BAD_OFFSET) begin
      shadow[target][offset]  = access.wdata;
      written[target][offset] = 1'b1;
    end
  endfunction

  // One access through rrh_dsp_regs, checked when the next one may start
  // A gap of 0 leaves valid high with the next request in the cycle after
  // ready, so the caller must follow with another access.
  task automatic transfer(input logic write, input logic [REG_ADDR_W-1:0] addr, input logic [31:0] wdata,
                          input int unsigned gap);
    job_access  = {1'b1, write, addr, wdata};
    job_gap     = gap;
    transfer_go = 1'b1;
    wait (!transfer_go);
  endtask

  always begin
    reg_req_t access;
    bit       refused;
    wait (transfer_go);
    access  = job_access;
    refused = datapath_rst && slave_of(access.addr) >= 0 && in_datapath(slave_of(access.addr));
    snapshot();
    request(access, 0);
    if (job_gap == 0) begin
      tick();
    end else begin
      end_request();
      idle(job_gap - 1);
    end
    verify(access, refused);
    transfer_go = 1'b0;
  end

  int unsigned data_count = 0;

  function automatic logic [31:0] next_data();
    data_count++;
    return {data_count[15:0], 16'($urandom)};
  endfunction

  function automatic void set_latency(input int unsigned latency);
    for (int s = 0; s < SLAVES; s++) mode[s].latency = latency;
  endfunction

  `include "tb_reg_slice_tests.svh"

  initial begin
    $timeformat(-9, 3, " ns", 14);
    for (int s = 0; s < SLAVES; s++) begin
      mode[s] = '{default: 0};
      mode[s].latency = 1;
      for (int o = 0; o < 256; o++) written[s][o] = 1'b0;
    end

    // Power up
    idle(8);
    rst = 1'b0;
    idle(4);

    slice_table_test();
    block_map_test();
    unmapped_test();
    latency_test();
    slave_timing_test();
    bridge_hold_test();
    back_to_back_test();
    abandon_test();
    datapath_reset_test();
    datapath_reset_entry_test();
    noisy_slaves_test();
    global_reset_test();
    random_test();

    check(spurious == 0, $sformatf("no response without a request in the whole run (%0d seen)", spurious));
    check(faults == 0, $sformatf("no fault in the whole run (%0d seen)", faults));
    finish("reg_slice");
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    check(1'b0, "bench finished within 5 ms of simulated time");
    finish("reg_slice");
  end

endmodule
