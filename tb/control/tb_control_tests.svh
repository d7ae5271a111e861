// Request helpers, scenario player and directed tests

  localparam byte unsigned READ  = 8'h01;
  localparam byte unsigned WRITE = 8'h02;

  // Build request frames
  byte unsigned          entry_op[$];
  logic [REG_ADDR_W-1:0] entry_address[$];
  logic [31:0]           entry_data[$];

  function automatic void clear_entries();
    entry_op.delete();
    entry_address.delete();
    entry_data.delete();
  endfunction

  function automatic void add(input byte unsigned op, input logic [REG_ADDR_W-1:0] address,
                              input logic [31:0] data = 32'd0);
    entry_op.push_back(op);
    entry_address.push_back(address);
    entry_data.push_back(data);
  endfunction

  function automatic bytes_t build(input logic [31:0] session, input logic [31:0] number);
    bytes_t      body;
    logic [15:0] length = 16'(8 * entry_op.size());
    body = {FH_VERSION, FT_CTL_REQ, 8'h00, 8'h00, number[31:24], number[23:16], number[15:8], number[7:0]};
    for (int i = 0; i < 10; i++) body.push_back(8'h00);
    body.push_back(length[15:8]);
    body.push_back(length[7:0]);
    for (int i = 3; i >= 0; i--) body.push_back(session[8*i +: 8]);
    foreach (entry_op[i]) begin
      body.push_back(entry_op[i]);
      body.push_back(8'h00);
      body.push_back(entry_address[i][15:8]);
      body.push_back(entry_address[i][7:0]);
      for (int b = 3; b >= 0; b--) body.push_back(entry_data[i][8*b +: 8]);
    end
    return body;
  endfunction

  // Read frame fields
  function automatic logic [31:0] word_at(input bytes_t data, input int unsigned at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [7:0] flags_of(input Response answer);
    return answer.data[9];
  endfunction

  function automatic int unsigned entries_of(input Response answer);
    return (answer.data.size() - 30) / 8;
  endfunction

  function automatic logic [1:0] status_of(input Response answer, input int unsigned entry);
    return answer.data[31 + 8 * entry];
  endfunction

  function automatic logic [31:0] data_of(input Response answer, input int unsigned entry);
    return word_at(answer.data, 34 + 8 * entry);
  endfunction

  function automatic string key_of(input bytes_t body);
    return $sformatf("%08h/%08h", word_at(body, 20), word_at(body, 4));
  endfunction

  // Check the header of every response against its request
  // A replay carries the time of the original execution, any other answer
  // a time between the request's arrival and the response.
  logic [31:0] stored_time [string];

  function automatic void check_header(input Response answer, input bytes_t body, input logic [31:0] start);
    logic [47:0] peer;
    logic [7:0]  flags;
    logic [31:0] stamp;
    int unsigned length, entries;
    string       key = key_of(body);
    if (answer.data.size() < 30) begin
      check(1'b0, $sformatf("response of %0d bytes", answer.data.size()));
      return;
    end
    for (int i = 0; i < 6; i++) peer = {peer[39:0], answer.data[i]};
    flags  = flags_of(answer);
    stamp  = word_at(answer.data, 14);
    length = {answer.data[24], answer.data[25]};
    check(peer == PEER, $sformatf("destination %012h", peer));
    check(answer.data[6] == FH_VERSION && answer.data[7] == FT_CTL_RSP && answer.data[8] == 8'h00,
          "version, type and channel pair");
    check(flags[7:3] == '0 && !(flags[0] && flags[2]), $sformatf("flags %02h", flags));
    check(word_at(answer.data, 10) == word_at(body, 4), "sequence number copied");
    check(word_at(answer.data, 26) == word_at(body, 20), "session number copied");
    check(word_at(answer.data, 18) == '0 && answer.data[22] == 8'h00 && answer.data[23] == 8'h00,
          "gain and slip fields 0");
    check(length == answer.data.size() - 30 && length % 8 == 0,
          $sformatf("payload length %0d with %0d bytes", length, answer.data.size() - 30));
    if (flags[0] || flags[2]) check(length == 0, "rejected or stale response has no entries");
    if (flags[1]) begin
      check(stored_time.exists(key) && stored_time[key] == stamp,
            $sformatf("replay time %08h, original %08h", stamp, stored_time.exists(key) ? stored_time[key] : 0));
    end else begin
      check(32'(stamp - start) <= 32'(answer.time_first - start),
            $sformatf("time %08h outside %08h to %08h", stamp, start, answer.time_first));
      if (!flags[2]) stored_time[key] = stamp;
    end

    // Operations and addresses come back as sent
    entries = {body[18], body[19]} / 8;
    if (!flags[0] && !flags[2]) begin
      check(entries_of(answer) == entries, $sformatf("%0d entries for %0d", entries_of(answer), entries));
      for (int i = 0; i < entries && i < entries_of(answer); i++)
        check(answer.data[30 + 8 * i] == body[24 + 8 * i] && answer.data[32 + 8 * i] == body[26 + 8 * i]
              && answer.data[33 + 8 * i] == body[27 + 8 * i], $sformatf("entry %0d operation and address", i));
    end
  endfunction

  // Compare the bus accesses since mark with the entries of the request
  function automatic void check_accesses(input bytes_t body, input int unsigned mark);
    int unsigned at = mark, entries = {body[18], body[19]} / 8;
    for (int i = 0; i < entries; i++) begin
      logic [15:0] address = {body[26 + 8 * i], body[27 + 8 * i]};
      bit          write   = body[24 + 8 * i] == WRITE;
      if (address[15:8] > 8'h0F) continue;
      if (at >= bus_log.size()) begin
        check(1'b0, $sformatf("entry %0d never reached the register bus", i));
        return;
      end
      check(bus_log[at].address == address && bus_log[at].write == write
            && (!write || bus_log[at].data == word_at(body, 28 + 8 * i)),
            $sformatf("entry %0d on the bus as %s %04h %08h", i, bus_log[at].write ? "write" : "read",
                      bus_log[at].address, bus_log[at].data));
      at++;
    end
    check(at == bus_log.size(), $sformatf("%0d bus accesses for %0d entries", bus_log.size() - mark, at - mark));
  endfunction

  // Send one frame and wait for its response
  task automatic exchange(input bytes_t body, output Response answer, output bit dropped);
    Frame        frame;
    int unsigned earlier = completed.size();
    logic [31:0] start  = time_now;
    frame  = port_send(body);
    answer = null;
    for (int c = 0; c < ANSWER_LIMIT; c++) begin
      @(posedge ctl_clk);
      if (completed.size() > earlier) break;
      if (frame.dropped && c > 300) break;
    end
    if (completed.size() > earlier) answer = completed[earlier];
    check(completed.size() <= earlier + 1, "one response per request");
    dropped = frame.dropped;
    if (answer != null) check_header(answer, body, start);
    @(negedge ctl_clk);
  endtask

  // Directed requests
  logic [31:0] session_now = 32'h0000_0100, sequence_now = 32'd0;

  task automatic transact(input string label, output Response answer);
    bytes_t      body;
    bit          dropped;
    int unsigned mark = bus_log.size();
    sequence_now++;
    body = build(session_now, sequence_now);
    exchange(body, answer, dropped);
    check(answer != null, {label, ": response"});
    if (answer == null) begin
      answer = new;
      repeat (30) answer.data.push_back(8'hEE);
      return;
    end
    if (flags_of(answer) == 8'h00) check_accesses(body, mark);
    else                           check(bus_log.size() == mark, {label, ": no access without execution"});
  endtask

  function automatic void expect_entry(input string label, input Response answer, input int unsigned entry,
                                       input logic [1:0] status, input logic [31:0] data);
    if (entry >= entries_of(answer)) begin
      check(1'b0, $sformatf("%s: entry %0d missing", label, entry));
      return;
    end
    check(status_of(answer, entry) == status && data_of(answer, entry) == data,
          $sformatf("%s: entry %0d status %0d data %08h, expected %0d %08h", label, entry,
                    status_of(answer, entry), data_of(answer, entry), status, data));
  endfunction

  // Power up the unit
  task automatic power_up(input Frame first = null);
    @(negedge ctl_clk);
    armed       = first;
    bench_power = 1'b1;
    repeat (4) @(negedge ctl_clk);
    bench_power = 1'b0;
  endtask

  task automatic wait_available(input int unsigned limit, input string label);
    int unsigned c = 0;
    while (!(&bridge_available) && c < limit) begin
      @(posedge ctl_clk);
      c++;
    end
    check(&bridge_available, $sformatf("%s: every bridge available, available %b in reset %b clock ok %b counts %0d %0d",
                                       label, bridge_available, domain_in_reset, domain_clock_ok,
                                       rx_clock_count[0], rx_clock_count[1]));
    @(negedge ctl_clk);
  endtask

  task automatic clear_counts();
    u_time_slave.clear_counts();
    u_dsp_slave.clear_counts();
    u_eth_tx_slave.clear_counts();
    u_sdram_slave.clear_counts();
    u_eth_rx0_slave.clear_counts();
    u_eth_rx1_slave.clear_counts();
  endtask

  // Watch the first cycle after a reset ends
  bit first_watch = 1'b0, first_valid = 1'b0, first_seen = 1'b0, path_before = 1'b0;

  always @(posedge ctl_clk) begin
    if (first_watch && path_before && !path_rst) begin
      first_valid = request.valid;
      first_seen  = 1'b1;
      first_watch = 1'b0;
    end
    path_before = path_rst;
  end

  // Watch the board outputs
  bit          pins_watch = 1'b0, pins_changed = 1'b0;
  logic [23:0] pins_held;
  logic [23:0] pins;

  assign pins = {phy_reset_n, trx_reset_n, led, band_sel, lna_en, pa_en};

  always @(posedge ctl_clk) begin
    if (pins_watch && pins != pins_held) pins_changed = 1'b1;
  end

  `include "tb_control_scenarios.svh"
  `include "tb_control_directed.svh"

  // Run everything
  initial begin
    int unsigned c;
    response_ready = 1'b1;
    #500 pll_locked = 3'b111;

    // Power-up board outputs
    begin_test("power_up_outputs");
    wait (!power_rst);
    @(negedge ctl_clk);
    check(trx_reset_n == 2'b00 && phy_reset_n == 2'b00, "transceivers and PHYs held in reset after power-up");
    check({led, band_sel, lna_en, pa_en} == '0, "PA, LNA, band and LED outputs low after power-up");
    c = 0;
    while (phy_reset_n != 2'b11 && c < PHY_RESET_CYCLES + 100) begin
      @(posedge ctl_clk);
      c++;
    end
    check(c >= PHY_RESET_CYCLES - 2 && c <= PHY_RESET_CYCLES + 4,
          $sformatf("PHY reset pins released after %0d cycles, parameter %0d", c, PHY_RESET_CYCLES));
    check(trx_reset_n == 2'b00, "transceiver reset pins follow BOARD_OUT reset value");
    wait_available(6 * WINDOW, "start");
    end_test();

    test_first_after_power_up();
    play_all();
    test_routing();
    test_request_checks();
    test_domain_reset();
    test_reset_pulse();
    test_bridge_timeout();
    test_spi();
    test_mdio();
    test_ctl_reset();

    $display("TB control: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "%0d checks failed in %0d tests", failed, tests_failed);
    $finish;
  end

  // Stop a hung run with a failure
  initial begin
    #60ms;
    $display("%t  FAIL  %s: bench time limit", $realtime, test_name);
    $display("TB control: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end
