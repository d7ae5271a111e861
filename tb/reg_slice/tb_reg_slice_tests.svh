// Register slice and decode tests

int unsigned bad_latency = 0;

// Slice alone, row by row of its behaviour table
task automatic slice_table_test();
  int unsigned  latencies [4] = '{0, 1, 2, 7};
  int unsigned  holds [3]     = '{1, 5, 40};
  slave_stats_t was, now;
  reg_req_t     access;
  int unsigned  response_at, was_responses;

  begin_test("slice_table");
  bus = BUS_SLICE;
  idle(2);

  // Pass the request, take it back on the answer and pass the response
  // The slice's request is a register, so taking it back in the cycle of the
  // answer means the slave sees valid low from the next cycle on.
  foreach (latencies[n]) begin
    slice_mode = '{latency: latencies[n], late: 1'b0, noisy: 1'b0};
    access     = {1'b1, n % 2 == 0, 16'h0400 + 16'(n), next_data()};
    was        = slice_stats;
    request(access, 0);
    response_at = cycle;
    end_request();
    idle(3);
    now = slice_stats;
    check(now.rises - was.rises == 1 && now.first_valid == presented_at + 1 && now.last_addr == access.addr
          && now.last_write == access.write && now.last_wdata == access.wdata,
          $sformatf("slice, slave latency %0d: request presented in cycle %0d reached the slave in cycle %0d (one later), unchanged",
                    latencies[n], presented_at, now.first_valid));
    check(got_answer && now.handshakes - was.handshakes == 1 && now.last_valid == now.last_handshake
          && response_at == now.last_handshake + 1 && got_status == now.last_status && got_rdata == now.last_rdata
          && now.changes == was.changes,
          $sformatf("slice, slave latency %0d: answer in cycle %0d, valid last seen in cycle %0d, response with the slave's status and data in cycle %0d (one later)",
                    latencies[n], now.last_handshake, now.last_valid, response_at));
  end

  // Hold the request after the response
  foreach (holds[n]) begin
    slice_mode = '{latency: 1 + n, late: 1'b0, noisy: 1'b0};
    access     = {1'b1, 1'b1, 16'h0410 + 16'(n), next_data()};
    was        = slice_stats;
    was_responses = responses;
    request(access, 0);
    idle(holds[n]);
    end_request();
    idle(4);
    now = slice_stats;
    check(got_answer && now.rises - was.rises == 1 && now.handshakes - was.handshakes == 1
          && responses - was_responses == 1,
          $sformatf("slice, request held %0d cycles after its response: %0d requests at the slave, %0d answers, %0d responses (1 each)",
                    holds[n], now.rises - was.rises, now.handshakes - was.handshakes, responses - was_responses));

    access = {1'b1, 1'b0, 16'h0420 + 16'(n), next_data()};
    was    = slice_stats;
    request(access, 0);
    end_request();
    idle(2);
    now = slice_stats;
    check(got_answer && now.rises - was.rises == 1 && now.first_valid == presented_at + 1
          && got_rdata == pattern(8'h80, access.addr[7:0]) && got_status == REG_OK,
          $sformatf("slice, next request after the held one reached the slave one cycle later and got its own data"));
  end

  // Drop the request before the answer, from 1 to 8 cycles after presenting
  // it, with a slave that answers after 6 cycles even when the request is gone.
  // The next request arrives at the slice in the cycle of that late answer.
  for (int unsigned drop = 1; drop <= 8; drop++) begin
    int unsigned due;
    slice_mode = '{latency: 6, late: 1'b1, noisy: 1'b0};
    access     = {1'b1, 1'b1, 16'h0430, next_data()};
    was        = slice_stats;
    was_responses = responses;
    request(access, drop);
    due = presented_at + 7;
    if (got_answer) begin
      end_request();
      idle(2);
      now = slice_stats;
      check(drop >= 8 && now.handshakes - was.handshakes == 1 && got_rdata == access.wdata,
            $sformatf("slice, request held %0d cycles: answered normally in cycle %0d", drop, presented_at + got_latency));
      continue;
    end
    while (cycle < due || cycle <= dropped_at) tick();

    // Present the next request in the cycle of the late answer, or in the
    // cycle after the drop when the answer came with it
    slice_mode = '{latency: 1, late: 1'b0, noisy: 1'b0};
    access     = {1'b1, 1'b0, 16'h0440 + 16'(drop), next_data()};
    fork
      begin
        request(access, 0);
        end_request();
      end
      begin
        tick();
        now = slice_stats;
      end
    join
    check(now.last_valid == dropped_at && now.rises - was.rises == 1 && responses == was_responses + 1
          && now.handshakes - was.handshakes == (dropped_at >= due ? 1 : 0),
          $sformatf("slice, request dropped in cycle %0d after %0d cycles: slave last saw it in cycle %0d, taken back one cycle after the drop, no response",
                    dropped_at, drop, now.last_valid));
    idle(2);
    now = slice_stats;
    check(got_answer && now.rises - was.rises == 2 && got_status == REG_OK
          && got_rdata == pattern(8'h80, access.addr[7:0])
          && (dropped_at >= due || now.late_answers - was.late_answers == 1),
          $sformatf("slice, request dropped after %0d cycles: late answer in cycle %0d dropped, next request got its own data 0x%08h",
                    drop, due, got_rdata));
  end

  bus = BUS_REGS;
  idle(2);
  end_test();
endtask

// A write and a read-back at the first, last and a middle offset of every block
task automatic block_map_test();
  begin_test("block_map");
  /* verilator unroll_disable */
  for (int s = 0; s < SLAVES; s++) begin
    logic [REG_ADDR_W-1:0] addresses [3];
    int unsigned           before_faults;
    before_faults = faults;
    set_latency(s % 3);
    addresses[0] = block_base(s);
    addresses[1] = block_base(s) + REG_ADDR_W'(block_size(s) - 1);
    do addresses[2] = random_address(s);
    while (addresses[2][7:0] == SLAVE_BAD_OFFSET || addresses[2] == addresses[0] || addresses[2] == addresses[1]);
    foreach (addresses[a]) transfer(1'b1, addresses[a], next_data(), 2);
    foreach (addresses[a]) transfer(1'b0, addresses[a], 32'd0, 2);
    check(faults == before_faults,
          $sformatf("block %s, slave latency %0d: writes and read-backs at 0x%04h, 0x%04h and 0x%04h reached only slave %s, once each, with the offset, data and answer",
                    slave_name(s), s % 3, addresses[0], addresses[1], addresses[2], slave_name(s)));
  end

  // Pass a slave's own bad address status
  begin
    int unsigned before_faults;
    int          targets [3] = '{0, 1, 4};
    before_faults = faults;
    set_latency(1);
    foreach (targets[n]) begin
      int s;
      s = targets[n];
      transfer(1'b0, {block_base(s)[15:8], SLAVE_BAD_OFFSET}, 32'd0, 2);
      transfer(1'b1, {block_base(s)[15:8], SLAVE_BAD_OFFSET}, next_data(), 2);
    end
    check(faults == before_faults, "status 3 given by the time, port_a and rx1 slaves reached the master with data 0");
  end
  end_test();
endtask

// Addresses that no dsp slave decodes
task automatic unmapped_test();
  logic [REG_ADDR_W-1:0] addresses [] = '{16'h0000, 16'h0005, 16'h0100, 16'h017F, 16'h0880, 16'h08FF,
                                          16'h0BC0, 16'h0C80, 16'h0CC0, 16'h0DFF, 16'h0E80, 16'h0EFF,
                                          16'h0F00, 16'h1000, 16'h4480, 16'hFFFF};
  int unsigned before_faults, shortest, longest;
  begin_test("unmapped");
  set_latency(1);
  shortest = LIMIT;
  longest  = 0;
  before_faults = faults;
  foreach (addresses[a]) begin
    for (int write = 0; write < 2; write++) begin
      transfer(write[0], addresses[a], next_data(), 2);
      if (got_latency < shortest) shortest = got_latency;
      if (got_latency > longest)  longest  = got_latency;
    end
  end
  for (int n = 0; n < 40; n++) begin
    transfer(n[0], {8'($urandom_range(8'hFF, 8'h10)), 8'($urandom)}, next_data(), 1);
    if (got_latency < shortest) shortest = got_latency;
    if (got_latency > longest)  longest  = got_latency;
  end
  bad_latency = longest;
  check(faults == before_faults,
        $sformatf("%0d unmapped addresses, reads and writes, answered status 3 with data 0 and no slave request",
                  addresses.size() + 20));
  check(shortest == longest, $sformatf("bad address answered in %0d to %0d cycles, always the same", shortest, longest));

  // Assumption: an address that no dsp slave decodes keeps status 3 during
  // the datapath reset, since the refusal applies to the blocks' registers.
  datapath_rst = 1'b1;
  idle(2);
  before_faults = faults;
  addresses = '{16'h0880, 16'h0BFF, 16'h0C80, 16'h0DC0, 16'h0E80};
  foreach (addresses[a]) transfer(1'b1, addresses[a], next_data(), 2);
  check(faults == before_faults, "unmapped offsets of datapath blocks answered status 3 during the datapath reset");
  datapath_rst = 1'b0;
  idle(2);
  end_test();
endtask

// Cycles from the master's request to the response, with and without the slices
// The pipeline and slices add seven cycles to what the slave needs, so the figure is held
// against the decode alone with the same slave. The documents give no
// figure for the decode itself, and the figures are shown for the record.
task automatic latency_test();
  int unsigned latencies [4] = '{0, 1, 2, 50};
  int unsigned through, alone;
  begin_test("latency");
  foreach (latencies[n]) begin
    int unsigned before_faults;
    before_faults = faults;
    set_latency(latencies[n]);
    transfer(1'b0, 16'h0511, 32'd0, 2);
    through = got_latency;

    bus = BUS_BARE;
    bare_mode = '{latency: latencies[n], late: 1'b0, noisy: 1'b0};
    idle(1);
    request({1'b1, 1'b0, 16'h0411, 32'd0}, 0);
    end_request();
    idle(2);
    alone = got_latency;
    check(got_answer && got_status == REG_OK && got_rdata == pattern(8'h40, 8'h11),
          $sformatf("decode alone, slave latency %0d: read answered with the slave's data", latencies[n]));
    bus = BUS_REGS;
    idle(1);

    note($sformatf("slave latency %0d: response %0d cycles after the request (%.1f ns), %0d for the decode alone",
                   latencies[n], through, through * PERIOD, alone));
    check(faults == before_faults && through == alone + SLICE_ADD,
          $sformatf("slave latency %0d: %0d cycles through rrh_dsp_regs, %0d more than the decode alone (%0d)",
                    latencies[n], through, through - alone, SLICE_ADD));
  end
  end_test();
endtask

// A quick and a slow slave behind several blocks
task automatic slave_timing_test();
  int          targets [5]   = '{0, 2, 3, 9, 17};
  int unsigned latencies [2] = '{1, SLOW};
  begin_test("slave_timing");
  foreach (latencies[n]) begin
    int unsigned latency, before_faults;
    latency = latencies[n];
    before_faults = faults;
    set_latency(latency);
    foreach (targets[t]) begin
      logic [REG_ADDR_W-1:0] addr;
      addr = random_address(targets[t]);
      if (addr[7:0] == SLAVE_BAD_OFFSET) addr = block_base(targets[t]);
      transfer(1'b1, addr, next_data(), 2);
      transfer(1'b0, addr, 32'd0, 2);
    end
    check(faults == before_faults,
          $sformatf("slave latency %0d: each access seen once by its slave, valid high for exactly the %0d cycles up to the answer",
                    latency, latency + 1));
  end
  end_test();
endtask

// Master that keeps valid up to the end of the cycle with ready, as the bridge does
// Assumption: valid still high in a later cycle starts a new access, since
// ready completes an access in its own cycle, so only this hold is checked
// here. The slice alone is checked with longer holds.
task automatic bridge_hold_test();
  int targets [3] = '{3, 15, 1};
  begin_test("bridge_hold");
  set_latency(1);
  foreach (targets[n]) begin
    int s;
    int unsigned before_faults;
    logic [REG_ADDR_W-1:0] addr;
    s = targets[n];
    before_faults = faults;
    addr = block_base(s) + 16'h0007;
    transfer(1'b1, addr, next_data(), 100);
    transfer(1'b0, addr, 32'd0, 100);
    check(faults == before_faults,
          $sformatf("block %s: a write and a read each reached the slave once, nothing more in the 100 cycles after",
                    slave_name(s)));
  end
  end_test();
endtask

// Accesses back to back, valid never low or low for one or two cycles
task automatic back_to_back_test();
  int unsigned before_faults;
  begin_test("back_to_back");

  // Different slaves each time
  before_faults = faults;
  for (int n = 0; n < 24; n++) begin
    int s;
    s = (n * 7) % SLAVES;
    set_latency(n % 3);
    transfer(n[0], block_base(s) + 16'(n), next_data(), n == 23 ? 1 : 0);
  end
  check(faults == before_faults, "24 accesses to different slaves with valid high throughout: each reached its slave once");

  // One slave
  before_faults = faults;
  for (int n = 0; n < 12; n++) begin
    set_latency(n % 2);
    transfer(n[0], 16'h0920 + 16'(n / 2), n[0] ? 32'd0 : next_data(), n == 11 ? 1 : 0);
  end
  check(faults == before_faults, "12 writes and reads to tx1 with valid high throughout: each reached it once, reads returned the writes");

  // Gaps of one and two cycles
  before_faults = faults;
  for (int n = 0; n < 24; n++) begin
    int s;
    s = n % 4 == 0 ? 5 : $urandom_range(SLAVES - 1);
    set_latency($urandom_range(2));
    transfer($urandom_range(1) == 1, block_base(s) + 16'(n % 16), next_data(), 1 + n % 2);
  end
  check(faults == before_faults, "24 accesses with gaps of one or two cycles, mixing one slave and others: each reached its slave once");
  end_test();
endtask

// Master that drops its request before the answer
// The drop passes the two request registers, the decode and two slices, so
// the slave may still see the request up to DROP_REACH cycles after the
// drop but never later.
task automatic abandon_sweep(input bit late, input bit same_slave, input int unsigned step);
  int unsigned  before_faults, abandoned, executed, late_seen;
  slave_stats_t was, mid;
  string        kind, next;
  begin
    before_faults = faults;
    abandoned     = 0;
    executed      = 0;
    late_seen     = 0;
    for (int unsigned drop = 1; drop <= SLOW + 8; drop += step) begin
      reg_req_t    access;
      int unsigned was_responses, started;
      access = {1'b1, 1'b1, 16'h0410, next_data()};
      set_latency(1);
      mode[3] = '{latency: SLOW, late: late, noisy: 1'b0};
      snapshot();
      was           = stats[3];
      was_responses = responses;
      request(access, drop);
      started = presented_at;
      if (got_answer) begin
        end_request();
        idle(1);
        verify(access, 1'b0);
        continue;
      end
      abandoned++;

      // Taken back within DROP_REACH cycles of the drop, executed at most once
      idle(DROP_REACH + 1);
      mid = stats[3];
      if (mid.rises - was.rises > 1 || mid.handshakes - was.handshakes > 1)
        fault($sformatf("dropped after %0d cycles: slave rx0 saw %0d requests and answered %0d", drop,
                        mid.rises - was.rises, mid.handshakes - was.handshakes));
      if (mid.valid_cycles != was.valid_cycles && mid.last_valid > dropped_at + DROP_REACH)
        fault($sformatf("dropped in cycle %0d: slave rx0 still saw the request in cycle %0d", dropped_at, mid.last_valid));
      if (mid.handshakes != was.handshakes) begin
        executed++;
        shadow[3][8'h10]  = access.wdata;
        written[3][8'h10] = 1'b1;
      end

      // Next access two cycles after the drop, while a late answer may come
      mode[3] = '{latency: 1, late: late && !same_slave, noisy: 1'b0};
      transfer(1'b0, same_slave ? 16'h0411 : 16'h0203, 32'd0, 1);
      if (responses != was_responses + 1)
        fault($sformatf("dropped after %0d cycles: %0d responses for the dropped access and the next", drop,
                        responses - was_responses));
      while (cycle < started + SLOW + 8) tick();
      late_seen += stats[3].late_answers - was.late_answers;
      if (!same_slave && (stats[3].rises != mid.rises || stats[3].valid_cycles != mid.valid_cycles
                          || stats[3].handshakes != mid.handshakes))
        fault($sformatf("dropped after %0d cycles: slave rx0 saw the request again later", drop));

      // Read back what the slave holds
      mode[3].late = 1'b0;
      transfer(1'b0, 16'h0410, 32'd0, 2);
    end
    kind = late ? "late" : "normal";
    next = same_slave ? "the same slave" : "port_a";
    check(faults == before_faults && abandoned > SLOW / step,
          $sformatf("%s slave, next access to %s: %0d requests dropped before their answer, %0d executed within the drop reach, no response, nothing later, read-back correct",
                    kind, next, abandoned, executed));
    if (late)
      check(late_seen > SLOW / 2, $sformatf("late answers given by the slave after the drop and dropped: %0d", late_seen));
  end
endtask

task automatic abandon_test();
  begin_test("abandon");
  abandon_sweep(1'b0, 1'b0, 1);
  abandon_sweep(1'b1, 1'b0, 1);
  abandon_sweep(1'b0, 1'b1, 3);
  set_latency(1);
  end_test();
endtask

// Accesses while the datapath reset is held
// Assumption: "at once" means without waiting for the slave, so a refused
// access must be answered as fast as a bad address, here with a slave that
// would take 50 cycles.
task automatic datapath_reset_test();
  int unsigned before_faults;
  begin_test("datapath_reset");
  set_latency(SLOW);
  datapath_rst = 1'b1;
  idle(2);
  /* verilator unroll_disable */
  for (int s = 0; s < SLAVES; s++) begin
    int unsigned longest;
    logic [REG_ADDR_W-1:0] addr;
    before_faults = faults;
    longest       = 0;
    addr          = block_base(s) + 16'h0003;
    transfer(1'b1, addr, next_data(), 2);
    longest = got_latency;
    transfer(1'b0, addr, 32'd0, 2);
    if (got_latency > longest) longest = got_latency;
    transfer(1'b0, block_base(s) + REG_ADDR_W'(block_size(s) - 1), 32'd0, 2);
    if (got_latency > longest) longest = got_latency;
    if (in_datapath(s))
      check(faults == before_faults && longest == bad_latency,
            $sformatf("datapath reset, block %s: refused with status 1 and data 0 after %0d cycles (%0d for a bad address), no slave request",
                      slave_name(s), longest, bad_latency));
    else
      check(faults == before_faults,
            $sformatf("datapath reset, block %s: still accessible, a write and read-back reached the slave", slave_name(s)));
  end
  before_faults = faults;
  for (int s = 0; s < SLAVES; s++)
    if (stats[s].reset_cycles != 0) fault($sformatf("slave %s saw valid in reset", slave_name(s)));
  check(faults == before_faults, "no slave saw a request while in reset");

  // Released, every block answers and the refused writes changed nothing
  datapath_rst = 1'b0;
  set_latency(1);
  idle(2);
  before_faults = faults;
  for (int s = 0; s < SLAVES; s++) transfer(1'b0, block_base(s) + 16'h0003, 32'd0, 1);
  check(faults == before_faults, "after the datapath reset every block answered status 0 and showed no refused write");
  end_test();
endtask

// Datapath reset asserted at each point of an access to tx0
// Assumption: the datapath reset counts as the domain reset of the refused
// blocks, so an access caught by it may end with status 2 (the interface
// document, "Where requests meet") and must end at once.
task automatic datapath_reset_entry_test();
  int unsigned before_faults, counts [4], in_reset;
  begin_test("datapath_reset_entry");
  before_faults = faults;
  counts   = '{0, 0, 0, 0};
  in_reset = 0;
  for (int unsigned rise = 0; rise <= 12 + SLICE_ADD; rise++) begin
    reg_req_t     access;
    slave_stats_t was;
    int unsigned  rise_at, response_at, limit;
    set_latency(5);
    access = {1'b1, 1'b1, 16'h0812, next_data()};
    snapshot();
    was = stats[7];
    fork
      begin
        request(access, 0);
        end_request();
      end
      begin
        repeat (rise) tick();
        datapath_rst = 1'b1;
        rise_at      = cycle;
      end
    join
    response_at = presented_at + got_latency;
    idle(3);
    counts[got_status]++;
    limit = presented_at + bad_latency > rise_at + RESET_REACH + 1 ? presented_at + bad_latency : rise_at + RESET_REACH + 1;

    if (response_at < rise_at + 2) begin
      verify(access, 1'b0);
    end else begin
      if (got_status != REG_NO_EFFECT && got_status != REG_UNKNOWN)
        fault($sformatf("reset %0d cycles into the access: status %0d, not 1 or 2", rise, got_status));
      if (got_rdata != '0) fault($sformatf("reset %0d cycles into the access: data 0x%08h with status %0d", rise, got_rdata, got_status));
      if (response_at > limit)
        fault($sformatf("reset in cycle %0d: response in cycle %0d, after cycle %0d", rise_at, response_at, limit));
      if (got_status == REG_NO_EFFECT && stats[7].rises != was.rises)
        fault($sformatf("reset %0d cycles into the access: status 1 but the slave saw the request", rise));
      if (stats[7].handshakes - was.handshakes > 1)
        fault($sformatf("reset %0d cycles into the access: slave answered %0d times", rise, stats[7].handshakes - was.handshakes));
      if (stats[7].valid_cycles != was.valid_cycles && stats[7].last_valid > rise_at + RESET_REACH)
        fault($sformatf("reset in cycle %0d: slave still saw the request in cycle %0d", rise_at, stats[7].last_valid));
      if (stats[7].reset_cycles - was.reset_cycles > in_reset) in_reset = stats[7].reset_cycles - was.reset_cycles;
      if (stats[7].handshakes != was.handshakes) begin
        shadow[7][8'h12]  = access.wdata;
        written[7][8'h12] = 1'b1;
      end
    end
    datapath_rst = 1'b0;
    idle(2);
    transfer(1'b0, 16'h0812, 32'd0, 2);
  end
  check(faults == before_faults && counts[REG_OK] > 0 && counts[REG_NO_EFFECT] > 0 && counts[REG_UNKNOWN] > 0,
        $sformatf("datapath reset 0 to %0d cycles into a tx0 access: %0d ok, %0d status 1 with no slave request, %0d status 2, each at once and with data 0, request seen in reset for at most %0d cycles, read-back correct", 12 + SLICE_ADD,
                  counts[REG_OK], counts[REG_NO_EFFECT], counts[REG_UNKNOWN], in_reset));

  // A sample port access is not disturbed
  before_faults = faults;
  set_latency(5);
  fork
    transfer(1'b1, 16'h0305, next_data(), 2);
    begin
      repeat (6) tick();
      datapath_rst = 1'b1;
    end
  join
  datapath_rst = 1'b0;
  idle(2);
  transfer(1'b0, 16'h0305, 32'd0, 2);
  check(faults == before_faults, "datapath reset during a port_b access: the access completed with status 0");
  end_test();
endtask

// Slaves that drive noise on their response while not addressed
// Assumption: the slice passes a response only for a request it holds, so
// noise from a slave with valid low never reaches the master.
task automatic noisy_slaves_test();
  int unsigned before_faults;
  begin_test("noisy_slaves");
  before_faults = faults;
  for (int s = 0; s < SLAVES; s++) mode[s].noisy = 1'b1;
  for (int n = 0; n < 3 * SLAVES; n++) begin
    int s;
    logic [REG_ADDR_W-1:0] addr;
    s    = n % SLAVES;
    addr = random_address(s);
    set_latency($urandom_range(2));
    for (int t = 0; t < SLAVES; t++) mode[t].noisy = 1'b1;
    transfer(1'b1, addr, next_data(), $urandom_range(2));
    transfer(1'b0, addr, 32'd0, 1 + $urandom_range(1));
  end
  for (int s = 0; s < SLAVES; s++) mode[s].noisy = 1'b0;
  check(faults == before_faults,
        $sformatf("%0d writes and read-backs with every slave driving noise while its valid is low: answers exact", 3 * SLAVES));
  end_test();
endtask

// Global reset in the middle of a slow access
// The reset is asserted asynchronously, so the slave must see valid low in
// the cycle the reset starts.
task automatic global_reset_test();
  int unsigned  before_faults, was_responses, reset_at;
  slave_stats_t was;
  begin_test("global_reset");
  set_latency(SLOW);
  snapshot();
  was           = stats[5];
  was_responses = responses;
  request({1'b1, 1'b1, 16'h0633, next_data()}, 20);
  rst      = 1'b1;
  reset_at = cycle;
  idle(4);
  check(stats[5].last_valid < reset_at && stats[5].handshakes == was.handshakes && responses == was_responses,
        $sformatf("global reset in cycle %0d: slave rx2 last saw the request in cycle %0d, no answer, no response",
                  reset_at, stats[5].last_valid));

  // Released, nothing left over reaches a slave
  before_faults = faults;
  rst = 1'b0;
  snapshot();
  idle(SLOW + 10);
  for (int s = 0; s < SLAVES; s++)
    if (stats[s].rises != previous[s].rises || stats[s].valid_cycles != previous[s].valid_cycles)
      fault($sformatf("slave %s saw a request in cycle %0d after the global reset", slave_name(s), stats[s].last_valid));
  check(responses == was_responses && faults == before_faults,
        $sformatf("no slave request and no response in the %0d cycles after the global reset", SLOW + 10));

  before_faults = faults;
  set_latency(1);
  transfer(1'b0, 16'h0633, 32'd0, 2);
  transfer(1'b1, 16'h0633, next_data(), 2);
  transfer(1'b0, 16'h0633, 32'd0, 2);
  check(faults == before_faults, "after the global reset the dropped write had no effect and rx2 answered again");
  end_test();
endtask

// Random accesses against the reference block map
task automatic random_test();
  int unsigned before_faults, counts [4];
  begin_test("random");
  before_faults = faults;
  counts = '{0, 0, 0, 0};
  for (int n = 0; n < 600; n++) begin
    logic [REG_ADDR_W-1:0] addr;
    int unsigned pick, gap;
    pick = $urandom_range(99);
    if (pick < 75)      addr = random_address($urandom_range(SLAVES - 1));
    else if (pick < 90) addr = {8'($urandom_range(8'h0F)), 8'($urandom)};
    else                addr = 16'($urandom);
    for (int s = 0; s < SLAVES; s++)
      mode[s] = '{latency: $urandom_range(9) == 0 ? $urandom_range(30, 10) : $urandom_range(3),
                  late: 1'b0, noisy: $urandom_range(3) == 0};
    if (datapath_rst ? $urandom_range(3) == 0 : $urandom_range(24) == 0) datapath_rst = !datapath_rst;
    gap = n == 599 ? 1 : $urandom_range(3);
    transfer($urandom_range(1) == 1, addr, next_data(), gap);
    counts[got_status]++;
  end
  datapath_rst = 1'b0;
  for (int s = 0; s < SLAVES; s++) mode[s] = '{default: 0};
  idle(4);
  check(faults == before_faults,
        $sformatf("600 random accesses with random slave latencies, gaps and datapath reset: %0d ok, %0d status 1, %0d status 3, all as the block map gives",
                  counts[REG_OK], counts[REG_NO_EFFECT], counts[REG_BAD_ADDR]));
  end_test();
endtask
