// Full-length rate testbench

module tb_rates;

  import tb_top_pkg::*;
  import tb_rates_pkg::*;

  localparam int unsigned FOLD        = 4;
  localparam int          PPS_CYCLE   = 625;
  localparam string       CASES       = "tests/cases/top";
  localparam string       BASE        = "stream_all_channels";
  localparam real         PPM         = 10.0e-6;   // clock allowance on every rate

  // Stated figures
  localparam real FRAME_RATE   = 64_000.0;
  localparam real IQ_PORT      = 1440.0 * 8.0 * FRAME_RATE;
  localparam real WIRE_PORT    = 1502.0 * 8.0 * FRAME_RATE;
  localparam real PIN_RATE     = 30.72e6;
  localparam real WRITE_RATE   = 46.08e6;
  localparam real SNAP_WORDS   = 96.0 * FRAME_RATE;
  localparam int  FRAME_WORDS  = 96;
  localparam int  FIFO_WAITING = 35;   // capture FIFO worst-case fill

  // Schedule in 30.72 Msps slots after the epoch
  localparam real WINDOW_SLOT  = 48000.0;
  localparam real ARM_SLOT     = 60000.0;
  localparam real READ_SLOT    = 66000.0;

  // Registers
  localparam logic [15:0] R_UNDERRUN_0 = 16'h0C03, R_UNDERRUN_1 = 16'h0C04, R_ACCEPTED = 16'h0C84,
                          R_LATE = 16'h0C85, R_EARLY = 16'h0C86, R_TX_UNDERRUN = 16'h0CC7,
                          R_TX_SNAP_SENT = 16'h0CC6, R_SNAP_CTRL = 16'h0E00, R_SNAP_LENGTH = 16'h0E02,
                          R_SNAP_CMD = 16'h0E03, R_SNAP_STATUS = 16'h0E04, R_SNAP_CAPTURED = 16'h0E06,
                          R_SNAP_OVERFLOWS = 16'h0E07, R_READ_OFFSET = 16'h0E80, R_READ_LENGTH = 16'h0E81,
                          R_READ_CMD = 16'h0E82, R_READ_STATUS = 16'h0E83, R_READ_POSITION = 16'h0E84,
                          R_CAPTURE_WORDS = 16'h0E85;
  localparam logic [15:0] PORT_B = 16'h0100;

  // Pins
  logic        tcxo_clk = 1'b0;
  logic        pps = 1'b0;
  logic        a_data_clk, a_rx_frame, a_fb_clk, a_tx_frame;
  logic [11:0] a_rx_d, a_tx_d;
  logic        b_data_clk, b_rx_frame, b_fb_clk, b_tx_frame;
  logic [11:0] b_rx_d, b_tx_d;
  logic        eth0_rxc, eth0_rx_ctl, eth0_txc, eth0_tx_ctl;
  logic [3:0]  eth0_rxd, eth0_txd;
  logic        eth1_rxc, eth1_rx_ctl, eth1_txc, eth1_tx_ctl;
  logic [3:0]  eth1_rxd, eth1_txd;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire         mdio;
  wire  [31:0] sdram_dq;

  pullup (mdio);

  rrh_top #(.FOLD(FOLD)) dut (
    .tcxo_clk     (tcxo_clk),
    .pps          (pps),
    .dac_sclk     (),
    .dac_cs_n     (),
    .dac_mosi     (),
    .a_data_clk   (a_data_clk),
    .a_rx_frame   (a_rx_frame),
    .a_rx_d       (a_rx_d),
    .a_fb_clk     (a_fb_clk),
    .a_tx_frame   (a_tx_frame),
    .a_tx_d       (a_tx_d),
    .a_spi_clk    (),
    .a_spi_cs_n   (),
    .a_spi_mosi   (),
    .a_spi_miso   (1'b0),
    .a_reset_n    (),
    .b_data_clk   (b_data_clk),
    .b_rx_frame   (b_rx_frame),
    .b_rx_d       (b_rx_d),
    .b_fb_clk     (b_fb_clk),
    .b_tx_frame   (b_tx_frame),
    .b_tx_d       (b_tx_d),
    .b_spi_clk    (),
    .b_spi_cs_n   (),
    .b_spi_mosi   (),
    .b_spi_miso   (1'b0),
    .b_reset_n    (),
    .eth0_rxc     (eth0_rxc),
    .eth0_rx_ctl  (eth0_rx_ctl),
    .eth0_rxd     (eth0_rxd),
    .eth0_txc     (eth0_txc),
    .eth0_tx_ctl  (eth0_tx_ctl),
    .eth0_txd     (eth0_txd),
    .eth0_reset_n (),
    .eth0_int_n   (1'b1),
    .eth1_rxc     (eth1_rxc),
    .eth1_rx_ctl  (eth1_rx_ctl),
    .eth1_rxd     (eth1_rxd),
    .eth1_txc     (eth1_txc),
    .eth1_tx_ctl  (eth1_tx_ctl),
    .eth1_txd     (eth1_txd),
    .eth1_reset_n (),
    .eth1_int_n   (1'b1),
    .mdc          (),
    .mdio         (mdio),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .pa_en        (),
    .lna_en       (),
    .band_sel     (),
    .led          ()
  );

  // Transceivers, PHYs and memory
  tb_top_trx #(.PORT(0)) u_trx_a (
    .data_clk (a_data_clk),
    .rx_frame (a_rx_frame),
    .rx_d     (a_rx_d),
    .fb_clk   (a_fb_clk),
    .tx_frame (a_tx_frame),
    .tx_d     (a_tx_d)
  );

  tb_top_trx #(.PORT(1)) u_trx_b (
    .data_clk (b_data_clk),
    .rx_frame (b_rx_frame),
    .rx_d     (b_rx_d),
    .fb_clk   (b_fb_clk),
    .tx_frame (b_tx_frame),
    .tx_d     (b_tx_d)
  );

  tb_top_phy #(.PORT(0)) u_phy_0 (
    .rxc      (eth0_rxc),
    .rx_ctl   (eth0_rx_ctl),
    .rxd      (eth0_rxd),
    .txc      (eth0_txc),
    .tx_ctl   (eth0_tx_ctl),
    .txd      (eth0_txd),
    .rx_reset (dut.eth_rx_rst[0])
  );

  tb_top_phy #(.PORT(1)) u_phy_1 (
    .rxc      (eth1_rxc),
    .rx_ctl   (eth1_rx_ctl),
    .rxd      (eth1_rxd),
    .txc      (eth1_txc),
    .tx_ctl   (eth1_tx_ctl),
    .txd      (eth1_txd),
    .rx_reset (dut.eth_rx_rst[1])
  );

  tb_sdram_model #(.NAME("sdram")) u_sdram (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq),
    .dq_oe (dut.u_sdram_io.dq_drive)
  );

  // Pin monitors, TXC edge-aligned and RXC centred
  tb_rates_rgmii_monitor #(.SKEW_PS(2000.0)) u_tx_0 (.clk(eth0_txc), .ctl(eth0_tx_ctl), .data(eth0_txd));
  tb_rates_rgmii_monitor #(.SKEW_PS(2000.0)) u_tx_1 (.clk(eth1_txc), .ctl(eth1_tx_ctl), .data(eth1_txd));
  tb_rates_rgmii_monitor #(.SKEW_PS(0.0))    u_rx_0 (.clk(eth0_rxc), .ctl(eth0_rx_ctl), .data(eth0_rxd));
  tb_rates_rgmii_monitor #(.SKEW_PS(0.0))    u_rx_1 (.clk(eth1_rxc), .ctl(eth1_rx_ctl), .data(eth1_rxd));

  // Run settings
  int  window_frames   = 1280;
  int  capture_periods = 30720;
  real tolerance_scale = 1.0;
  real dsp_ps, ctl_ps, first_dsp_ps, pps_ps;

  function automatic void progress(string text);
    $display("tb_rates: %s", text);
    $fflush();
  endfunction

  // Results
  typedef struct {
    string key;
    string text;
    real   measured;
    real   stated;
    real   tolerance;
    string unit;
  } rate_t;

  rate_t rates [$];

  // Record a figure against its stated value, which a plusarg +stated_<key>= can replace
  function automatic void rate(string key, string text, real measured, real stated, real tolerance, string unit);
    real replaced;

    if ($value$plusargs({"stated_", key, "=%f"}, replaced)) begin
      progress($sformatf("stated %s replaced by %0g", key, replaced));
      stated = replaced;
    end
    rates.push_back('{key: key, text: text, measured: measured, stated: stated,
                      tolerance: tolerance * tolerance_scale, unit: unit});
  endfunction

  // Control requests, as the top-level testbench makes them
  longint next_number = 2;
  real    request_send_ps [int];
  int     to_build [$];
  event   build_now;

  function automatic entry_t read_of(logic [15:0] address);
    return '{operation: OP_READ, status: 8'h00, address: address, data: 32'h0};
  endfunction

  function automatic entry_t write_of(logic [15:0] address, logic [31:0] data);
    return '{operation: OP_WRITE, status: 8'h00, address: address, data: data};
  endfunction

  function automatic void put_bytes(ref logic [7:0] data [$], input logic [63:0] value, input int count);
    for (int n = count - 1; n >= 0; n--) data.push_back(value[8 * n +: 8]);
  endfunction

  function automatic void queue_send(send_t item);
    int at;

    at = u_phy_0.next_send;
    while (at < sends[0].size() && sends[0][at].send_ps <= item.send_ps) at++;
    sends[0].insert(at, item);
  endfunction

  function automatic int control(const ref entry_t list [$], input real send_ps, input string label);
    int request;

    request = requests++;
    request_session[request] = 1;
    request_number[request]  = next_number++;
    request_first[request]   = request_entries.size();
    request_count[request]   = list.size();
    request_policy[request]  = ANSWER_DUE;
    request_label[request]   = label;
    request_send_ps[request] = send_ps;
    foreach (list[n]) request_entries.push_back(list[n]);
    to_build.push_back(request);
    -> build_now;
    return request;
  endfunction

  initial forever begin
    @(build_now);
    while (to_build.size() != 0) build_request(to_build.pop_front());
  end

  function automatic void build_request(int request);
    logic [7:0]  frame [$];
    logic [31:0] crc;

    put_bytes(frame, 64'h0252_5248_0000, 6);
    put_bytes(frame, 64'h0242_4242_4240, 6);
    put_bytes(frame, 64'h88B5, 2);
    put_bytes(frame, 64'h0103_0000, 4);
    put_bytes(frame, 64'(request_number[request]), 4);
    put_bytes(frame, 64'h0, 4);
    put_bytes(frame, 64'h0, 6);
    put_bytes(frame, 64'(8 * request_count[request]), 2);
    put_bytes(frame, 64'(request_session[request]), 4);
    for (int n = request_first[request]; n < request_first[request] + request_count[request]; n++) begin
      frame.push_back(request_entries[n].operation);
      frame.push_back(request_entries[n].status);
      put_bytes(frame, 64'(request_entries[n].address), 2);
      put_bytes(frame, 64'(request_entries[n].data), 4);
    end
    while (frame.size() < 60) frame.push_back(8'h00);
    crc = crc32(frame, 0, frame.size());
    for (int n = 0; n < 4; n++) frame.push_back(crc[8 * n +: 8]);

    request_offset[request] = made_bytes.size();
    request_length[request] = frame.size();
    foreach (frame[n]) made_bytes.push_back(frame[n]);
    queue_send('{send_ps: request_send_ps[request], is_raw: 1'b1, stamp: 0, payload: 0, seq_number: 0, crc: '0,
                 mode: 0, offset: request_offset[request], length: frame.size(), response_offset: 0,
                 response_length: 0, deadline_ps: (60.0 + 7.0 * request_count[request]) * 1.0e6,
                 label: request_label[request], request: request});
  endfunction

  task automatic wait_until(real ps);
    if (to_ps(ps) > $time) #(to_ps(ps) - $time);
  endtask

  task automatic wait_slot(real slot);
    wait_until(slot_ps(slot));
  endtask

  // Send a request at a slot and wait for its response
  task automatic ask(output int request, const ref entry_t list [$], input real slot, input string label);
    real limit;

    wait_slot(slot);
    request = control(list, $realtime, label);
    limit   = $realtime + (80.0 + 7.0 * list.size()) * 1.0e6;
    while (!reply_seen.exists(request) && $realtime < limit) #(1us);
    if (!reply_seen.exists(request)) fail($sformatf("no response to %s", label));
  endtask

  function automatic logic [31:0] reply_data(int request, int n);
    if (!reply_seen.exists(request) || n >= reply_length[request] / 8) return '1;
    return reply_entries[reply_first[request] + n].data;
  endfunction

  function automatic bit reply_good(int request);
    if (!reply_seen.exists(request)) return 1'b0;
    for (int n = 0; n < reply_length[request] / 8; n++)
      if (reply_entries[reply_first[request] + n].status != 0) return 1'b0;
    return reply_length[request] == 8 * request_count[request];
  endfunction

  // Continue the downlink of the base scenario, one frame per port and frame period
  task automatic extend_downlink(real end_slot);
    longint stamp [2];
    int     serial [2], block [2];

    for (int p = 0; p < 2; p++) begin
      stamp[p]    = 0;
      serial[p] = 0;
      block[p]    = 0;
      foreach (sends[p][n]) begin
        if (sends[p][n].is_raw || sends[p][n].stamp < stamp[p]) continue;
        stamp[p]    = sends[p][n].stamp;
        serial[p] = sends[p][n].seq_number;
        block[p]    = sends[p][n].payload;
      end
    end
    for (longint s = stamp[0] + FRAME_STAMPS; 2.0 * real'(s - 300) < end_slot; s += FRAME_STAMPS) begin
      serial[0]++;
      serial[1]++;
      sends[0].push_back(downlink_item(s, block[0], serial[0]));
      sends[1].push_back(downlink_item(s, block[1], serial[1]));
    end
  endtask

  function automatic send_t downlink_item(longint stamp, int block, int serial);
    return '{send_ps: slot_ps(2.0 * real'(stamp - 300)), is_raw: 1'b0, stamp: stamp, payload: block,
             seq_number: serial, crc: '0, mode: 2, offset: 0, length: 0, response_offset: 0,
             response_length: 0, deadline_ps: 0.0, label: "steady downlink", request: -1};
  endfunction

  // Frames of one type that start inside a window, from a pin monitor's log
  typedef struct {
    int     frames;
    longint payload_bytes;
    longint wire_bytes;
    int     short_gaps;
    int     time_gaps;
    int     wrong_lengths;
  } tally_t;

  function automatic tally_t tally(const ref wire_frame_t log [$], input int type_code, input real from_ps,
                                   input real to_ps, input int payload);
    tally_t result;
    longint last_time;

    result    = '{default: 0};
    last_time = -1;
    foreach (log[n]) begin
      if (log[n].type_code != type_code || log[n].start_ps < from_ps || log[n].start_ps >= to_ps) continue;
      result.frames++;
      result.payload_bytes += log[n].payload;
      if (n + 1 < log.size() && log[n + 1].gap >= 12) result.wire_bytes += log[n].bytes + 12;
      else result.short_gaps++;
      if (log[n].payload != payload || log[n].error) result.wrong_lengths++;
      if (type_code != 5 && last_time >= 0 && log[n].time_field != last_time + FRAME_STAMPS) result.time_gaps++;
      last_time = log[n].time_field;
    end
    return result;
  endfunction

  // Stream over the window
  real    window_start_ps, window_end_ps;
  longint pins_start [2], pins_end [2];
  int     counts_before, counts_after;
  bit     readout_running;

  task automatic measure_stream();
    entry_t list [$];

    for (int p = 0; p < 2; p++) begin
      logic [15:0] block;

      block = p == 0 ? 16'h0 : PORT_B;
      list.push_back(read_of(R_ACCEPTED | block));
      list.push_back(read_of(R_LATE | block));
      list.push_back(read_of(R_EARLY | block));
      list.push_back(read_of(R_UNDERRUN_0 | block));
      list.push_back(read_of(R_UNDERRUN_1 | block));
      list.push_back(read_of(R_TX_UNDERRUN | block));
    end
    ask(counts_before, list, WINDOW_SLOT - 4800.0, "counters before the window");

    window_start_ps = slot_ps(WINDOW_SLOT);
    window_end_ps   = slot_ps(WINDOW_SLOT + real'(FRAME_GRID) * real'(window_frames));
    if ($realtime > window_start_ps) fail("the counters before the window were answered late");
    wait_until(window_start_ps);
    pins_start = '{u_trx_a.views[0].samples, u_trx_b.views[0].samples};
    progress($sformatf("stream window opens at %0.3f ms for %0d frame periods", $realtime / 1.0e9, window_frames));
    wait_until(window_end_ps);
    pins_end = '{u_trx_a.views[0].samples, u_trx_b.views[0].samples};
    progress($sformatf("stream window closes at %0.3f ms", $realtime / 1.0e9));

    // Keep the read-out free of responses, which go ahead of snapshot frames
    while (readout_running) #(1us);
    ask(counts_after, list, slot_of($realtime) + 10.0, "counters after the window");
    #(to_ps(2.0 * FRAME_GRID * sample_ps));
  endtask

  // Capture and read-out
  longint writes_before, writes_at_start, writes_at_end;
  real    first_write_ps, write_start_ps, write_end_ps, read_request_ps;
  int     arm_request, read_request, status_request;

  task automatic measure_snapshot();
    entry_t list [$];
    real    period_ps, limit;
    longint words;

    period_ps = 2.0 * sample_ps;
    words     = 3 * longint'(capture_periods);

    // Arm a capture of the receive streams that starts at once
    list.push_back(write_of(R_SNAP_CTRL, 32'h0));
    list.push_back(write_of(R_SNAP_LENGTH, 32'(capture_periods)));
    list.push_back(write_of(R_SNAP_CMD, 32'h1));
    list.push_back(read_of(R_SNAP_STATUS));
    list.push_back(read_of(R_READ_STATUS));
    wait_slot(ARM_SLOT - 10.0);
    writes_before = u_sdram.writes;
    fork
      begin
        wait (u_sdram.writes != writes_before);
        first_write_ps = $realtime;
      end
    join_none
    ask(arm_request, list, ARM_SLOT, "arm a capture");
    progress($sformatf("capture of %0d periods armed, SNAP_STATUS %08h, READ_STATUS %08h", capture_periods,
             reply_data(arm_request, 3), reply_data(arm_request, 4)));

    // Start the read-out while the capture runs, and count WRITE commands over the middle half of the capture
    fork
      begin
        list.delete();
        list.push_back(write_of(R_READ_OFFSET, 32'h0));
        list.push_back(write_of(R_READ_LENGTH, 32'(words)));
        list.push_back(write_of(R_READ_CMD, 32'h1));
        list.push_back(read_of(R_READ_STATUS));
        readout_running = 1'b1;
        ask(read_request, list, READ_SLOT, "start the read-out");
        read_request_ps = request_end_ps.exists(read_request) ? request_end_ps[read_request] : $realtime;
        progress($sformatf("read-out of %0d words started, READ_STATUS %08h", words, reply_data(read_request, 3)));
      end
      count_writes(period_ps);
    join

    // Wait for the last snapshot frame on the pins
    limit = read_request_ps + (real'((words + FRAME_WORDS - 1) / FRAME_WORDS) + 20.0) * FRAME_GRID * sample_ps;
    while (snapshot_words() < words && $realtime < limit) #(10us);
    #(20us);
    readout_running = 1'b0;
    progress($sformatf("%0d snapshot words on port 0 at %0.3f ms", snapshot_words(), $realtime / 1.0e9));

    list.delete();
    list.push_back(read_of(R_SNAP_STATUS));
    list.push_back(read_of(R_SNAP_CAPTURED));
    list.push_back(read_of(R_SNAP_OVERFLOWS));
    list.push_back(read_of(R_CAPTURE_WORDS));
    list.push_back(read_of(R_READ_STATUS));
    list.push_back(read_of(R_READ_POSITION));
    list.push_back(read_of(R_TX_SNAP_SENT));
    ask(status_request, list, slot_of($realtime) + 10.0, "snapshot status");
    for (int n = 0; n < list.size(); n++)
      if (reply_seen.exists(status_request) && n < reply_length[status_request] / 8)
        progress($sformatf("register %04h reads %08h with status %0d", list[n].address, reply_data(status_request, n),
                 reply_entries[reply_first[status_request] + n].status));
  endtask

  task automatic count_writes(real period_ps);
    real limit;

    limit = $realtime + 200.0e6;
    while (first_write_ps == 0.0 && $realtime < limit) #(1us);
    if (first_write_ps == 0.0) begin
      fail("no WRITE command at the SDRAM pins after the arm");
      first_write_ps = $realtime;
    end
    write_start_ps = first_write_ps + real'(capture_periods / 4) * period_ps;
    write_end_ps   = write_start_ps + real'(capture_periods / 2) * period_ps;
    if ($realtime > write_start_ps) fail("the capture is too short for its write window");
    wait_until(write_start_ps);
    writes_at_start = u_sdram.writes;
    wait_until(write_end_ps);
    writes_at_end = u_sdram.writes;
    progress($sformatf("%0d WRITE commands in %0.3f ms of the capture", writes_at_end - writes_at_start,
             (write_end_ps - write_start_ps) / 1.0e9));
  endtask

  function automatic longint snapshot_words();
    longint total;

    total = 0;
    foreach (u_tx_0.frames[n])
      if (u_tx_0.frames[n].type_code == 5 && u_tx_0.frames[n].start_ps > read_request_ps)
        total += u_tx_0.frames[n].payload / 4;
    return total;
  endfunction

  // Rates of the stream window
  function automatic void judge_stream();
    real    seconds, counted_seconds;
    tally_t up [2], down [2];
    longint total_up, total_down;

    seconds    = (window_end_ps - window_start_ps) * 1.0e-12;
    up[0]      = tally(u_tx_0.frames, 1, window_start_ps, window_end_ps, 1440);
    up[1]      = tally(u_tx_1.frames, 1, window_start_ps, window_end_ps, 1440);
    down[0]    = tally(u_rx_0.frames, 2, window_start_ps, window_end_ps, 1440);
    down[1]    = tally(u_rx_1.frames, 2, window_start_ps, window_end_ps, 1440);
    total_up   = up[0].payload_bytes + up[1].payload_bytes;
    total_down = down[0].payload_bytes + down[1].payload_bytes;

    for (int p = 0; p < 2; p++) begin
      string port;

      port = $sformatf("%0d", p);
      rate({"uplink_frames_", port}, {"Uplink frames per second, port ", port}, up[p].frames / seconds,
           FRAME_RATE, 1.0 / seconds + PPM * FRAME_RATE, "1/s");
      rate({"uplink_iq_", port}, {"Uplink I/Q payload, port ", port}, 8.0 * up[p].payload_bytes / seconds,
           IQ_PORT, 11520.0 / seconds + PPM * IQ_PORT, "b/s");
      rate({"uplink_wire_", port}, {"Uplink line rate with headers, port ", port},
           8.0 * up[p].wire_bytes / seconds, WIRE_PORT, 12016.0 / seconds + PPM * WIRE_PORT, "b/s");
      rate({"uplink_faults_", port}, {"Uplink frames with a short gap, a wrong length or a skipped time, port ", port},
           up[p].short_gaps + up[p].wrong_lengths + up[p].time_gaps, 0.0, 0.0, "frames");
      rate({"downlink_frames_", port}, {"Downlink frames per second, port ", port}, down[p].frames / seconds,
           FRAME_RATE, 1.0 / seconds + PPM * FRAME_RATE, "1/s");
      rate({"downlink_iq_", port}, {"Downlink I/Q payload, port ", port}, 8.0 * down[p].payload_bytes / seconds,
           IQ_PORT, 11520.0 / seconds + PPM * IQ_PORT, "b/s");
      rate({"downlink_wire_", port}, {"Downlink line rate with headers, port ", port},
           8.0 * down[p].wire_bytes / seconds, WIRE_PORT, 12016.0 / seconds + PPM * WIRE_PORT, "b/s");
    end
    rate("uplink_iq_total", "Uplink I/Q payload, both ports", 8.0 * total_up / seconds, 2.0 * IQ_PORT,
         2.0 * 11520.0 / seconds + 2.0 * PPM * IQ_PORT, "b/s");
    rate("downlink_iq_total", "Downlink I/Q payload, both ports", 8.0 * total_down / seconds, 2.0 * IQ_PORT,
         2.0 * 11520.0 / seconds + 2.0 * PPM * IQ_PORT, "b/s");

    // Transmit pins, one port sample carries one sample of each of its two channels
    rate("pins_a", "Transmit pin samples per second, channels 0 and 1 each",
         real'(pins_end[0] - pins_start[0]) / seconds, PIN_RATE, 1.0 / seconds + PPM * PIN_RATE, "1/s");
    rate("pins_b", "Transmit pin samples per second, channels 2 and 3 each",
         real'(pins_end[1] - pins_start[1]) / seconds, PIN_RATE, 1.0 / seconds + PPM * PIN_RATE, "1/s");

    // Accepted downlink frames between the two counter reads, timed by the responses
    counted_seconds = 2.0 * real'(reply_time[counts_after] - reply_time[counts_before]) * sample_ps * 1.0e-12;
    if (!reply_good(counts_before) || !reply_good(counts_after) || counted_seconds <= 0.0) begin
      fail("the counter reads around the window did not complete");
      counted_seconds = 1.0;
    end
    for (int p = 0; p < 2; p++) begin
      string  port;
      longint faults;

      port   = $sformatf("%0d", p);
      faults = 0;
      for (int n = 1; n < 6; n++)
        faults += longint'(reply_data(counts_after, 6 * p + n) - reply_data(counts_before, 6 * p + n));
      rate({"accepted_", port}, {"Downlink frames accepted per second (ACCEPTED), port ", port},
           real'(reply_data(counts_after, 6 * p) - reply_data(counts_before, 6 * p)) / counted_seconds,
           FRAME_RATE, 2.0 / counted_seconds + PPM * FRAME_RATE, "1/s");
      rate({"drops_", port}, {"LATE, EARLY, UNDERRUN_0, UNDERRUN_1 and TX_UNDERRUN counts, port ", port},
           real'(faults), 0.0, 0.0, "count");
    end
  endfunction

  // Rates of the capture and the read-out
  function automatic void judge_snapshot();
    real    seconds, period_ps, read_seconds, from_ps, to_ps, last_end_ps;
    longint words, next_offset, frames_total, words_total;
    int     frames_expected, misplaced;
    tally_t middle;

    period_ps       = FRAME_GRID * sample_ps;
    words           = 3 * longint'(capture_periods);
    frames_expected = int'((words + FRAME_WORDS - 1) / FRAME_WORDS);

    // WRITE commands at the pins, and the words of the whole capture
    seconds = (write_end_ps - write_start_ps) * 1.0e-12;
    rate("sdram_writes", "SDRAM WRITE commands per second during a capture",
         real'(writes_at_end - writes_at_start) / seconds, WRITE_RATE,
         real'(FIFO_WAITING + 3) / seconds + PPM * WRITE_RATE, "1/s");
    rate("capture_writes", "WRITE commands over the whole capture", real'(u_sdram.writes - writes_before),
         real'(words), 0.0, "words");
    rate("capture_words", "CAPTURE_WORDS after the capture", real'(reply_data(status_request, 3)), real'(words),
         0.0, "words");
    rate("capture_periods", "SNAP_CAPTURED after the capture", real'(reply_data(status_request, 1)),
         real'(capture_periods), 0.0, "periods");
    rate("capture_state", "SNAP_STATUS after the capture (3, done)", real'(reply_data(status_request, 0) & 32'h307),
         3.0, 0.0, "");

    // Snapshot frames in order, 96 words each
    next_offset  = 0;
    frames_total = 0;
    words_total  = 0;
    misplaced    = 0;
    last_end_ps  = read_request_ps;
    foreach (u_tx_0.frames[n]) begin
      if (u_tx_0.frames[n].type_code != 5 || u_tx_0.frames[n].start_ps <= read_request_ps) continue;
      if (u_tx_0.frames[n].offset != next_offset || u_tx_0.frames[n].error
          || (u_tx_0.frames[n].payload != 4 * FRAME_WORDS && words_total + u_tx_0.frames[n].payload / 4 != words))
        misplaced++;
      next_offset  = u_tx_0.frames[n].offset + u_tx_0.frames[n].payload / 4;
      words_total += u_tx_0.frames[n].payload / 4;
      frames_total++;
      last_end_ps  = u_tx_0.frames[n].end_ps;
    end
    rate("readout_words", "Words in snapshot frames", real'(words_total), real'(words), 0.0, "words");
    rate("readout_faults", "Snapshot frames out of order or of a wrong length", real'(misplaced), 0.0, 0.0,
         "frames");

    // Frame and word rate over the middle half of the read-out
    from_ps = read_request_ps + real'(frames_expected / 4) * period_ps;
    to_ps   = from_ps + real'(frames_expected / 2) * period_ps;
    seconds = (to_ps - from_ps) * 1.0e-12;
    middle  = tally(u_tx_0.frames, 5, from_ps, to_ps, 4 * FRAME_WORDS);
    rate("readout_frames", "Snapshot frames per second on port 0", middle.frames / seconds, FRAME_RATE,
         1.0 / seconds + PPM * FRAME_RATE, "1/s");
    rate("readout_rate", "Snapshot read-out words per second on port 0", middle.payload_bytes / 4.0 / seconds,
         SNAP_WORDS, real'(FRAME_WORDS) / seconds + PPM * SNAP_WORDS, "1/s");
    rate("readout_bits", "Snapshot read-out rate on port 0", 8.0 * middle.payload_bytes / seconds,
         32.0 * SNAP_WORDS, 32.0 * FRAME_WORDS / seconds + PPM * 32.0 * SNAP_WORDS, "b/s");

    // The request lands anywhere in a period and its own response takes the first gap
    read_seconds = (last_end_ps - read_request_ps) * 1.0e-12;
    rate("readout_time", $sformatf("Time to read a capture of %0d words", words), read_seconds,
         real'(frames_expected) * period_ps * 1.0e-12, 2.0 * period_ps * 1.0e-12, "s");
    rate("readout_state", "READ_STATUS after the read-out (ready only)", real'(reply_data(status_request, 4) & 32'h1F),
         8.0, 0.0, "");
  endfunction

  // Verdict
  function automatic void report(output int passed, output int failed);
    passed = 0;
    failed = 0;
    foreach (rates[n]) begin
      bit good;

      good = rates[n].measured >= rates[n].stated - rates[n].tolerance
             && rates[n].measured <= rates[n].stated + rates[n].tolerance;
      if (good) passed++;
      else failed++;
      $display("RATE %s|%s|%0.10g|%0.10g|%0.10g|%s|%s", rates[n].key, rates[n].text, rates[n].measured,
               rates[n].stated, rates[n].tolerance, rates[n].unit, good ? "PASS" : "FAIL");
    end
  endfunction

  // Run
  longint tcxo_edges = 0;

  initial begin
    real end_slot, stream_end, readout_end;
    int  passed, failed;

    void'($value$plusargs("frames=%d", window_frames));
    void'($value$plusargs("capture_periods=%d", capture_periods));
    void'($value$plusargs("tolerance_scale=%f", tolerance_scale));
    progress($sformatf("%0d frame periods of stream, a capture of %0d periods, tolerance scale %0g",
             window_frames, capture_periods, tolerance_scale));

    // Lock the bench clocks to the behavioral dsp clock
    @(posedge dut.u_clocks.dsp_clk);
    first_dsp_ps = $realtime;
    @(posedge dut.u_clocks.dsp_clk);
    dsp_ps    = $realtime - first_dsp_ps;
    sample_ps = FOLD * dsp_ps;
    ctl_ps    = sample_ps * 96.0 / 125.0;
    epoch_ps  = $realtime + 480.0 * sample_ps;
    progress($sformatf("dsp clock period %0.4f ps, frame period %0.6f us", dsp_ps,
             FRAME_GRID * sample_ps / 1.0e6));

    // Replay the base scenario, then stream on
    $readmemh({CASES, "/ul_pool.hex"}, ul_pool);
    $readmemh({CASES, "/tx_pool.hex"}, tx_pool);
    $readmemh({CASES, "/dl_pool.hex"}, dl_pool);
    $readmemh({CASES, "/rx_stimulus.hex"}, rx_stimulus);
    $readmemh({CASES, "/raw.hex"}, raw);
    load_scenario({CASES, "/", BASE});
    load_expected({CASES, "/", BASE});
    stream_end  = WINDOW_SLOT + real'(FRAME_GRID) * real'(window_frames);
    readout_end = READ_SLOT + real'(FRAME_GRID) * real'((3 * capture_periods + FRAME_WORDS - 1) / FRAME_WORDS);
    end_slot    = (stream_end > readout_end ? stream_end : readout_end) + 80.0 * FRAME_GRID;
    extend_downlink(end_slot);
    end_ps = slot_ps(end_slot);
    pps_ps = $realtime + dsp_ps / 2.0 + (PPS_CYCLE + 0.5) * ctl_ps;
    time_ready = 1'b1;

    fork
      forever begin
        #(to_ps(first_dsp_ps + dsp_ps + dsp_ps / 2.0 + 0.5 * ctl_ps * real'(tcxo_edges)) - $time);
        tcxo_clk = ~tcxo_clk;
        tcxo_edges++;
      end
      begin
        #(to_ps(pps_ps) - $time);
        pps = 1'b1;
        #(200ns);
        pps = 1'b0;
      end
      forever begin
        #(1ms);
        progress($sformatf("%0.1f ms, uplink frames %0d and %0d, downlink frames %0d and %0d, WRITE commands %0d, snapshot words %0d, %0d failures",
                 $realtime / 1.0e9, u_phy_0.frames_checked + u_phy_0.ul_seen.size(),
                 u_phy_1.frames_checked + u_phy_1.ul_seen.size(), u_phy_0.sent_frames, u_phy_1.sent_frames,
                 u_sdram.writes, snapshot_words(), errors));
      end
      begin
        #(to_ps(end_ps) - $time);
        fail("the run did not finish by its planned end");
        $display("TB rates: 0 passed, 1 failed");
        $fatal(1);
      end
    join_none

    fork
      measure_stream();
      measure_snapshot();
    join

    // Close the models' own checks and judge
    u_phy_0.finish();
    u_phy_1.finish();
    u_trx_a.finish();
    u_trx_b.finish();
    judge_stream();
    judge_snapshot();
    rate("bench_failures", "Failures reported by the PHY, transceiver and control checks", real'(errors), 0.0, 0.0,
         "count");
    rate("sdram_errors", "Timing and protocol errors of the SDRAM model", real'(u_sdram.errors), 0.0, 0.0, "count");
    report(passed, failed);
    $display("simulated %0.3f ms", $realtime / 1.0e9);
    $display("TB rates: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
