// Top-level testbench

module tb_top
  import tb_top_pkg::*;
#(
  parameter int unsigned FOLD              = 4,
  parameter int unsigned BUFFER_TAG_W      = 12,          // 1 or 2 lets jitter_buffer_tag_wrap wrap the tag in a short run
  parameter string       UNIT              = "top",
  parameter string       TESTS             = "",          // tests of this build, else tests.txt and the bench's own
  parameter int unsigned CYCLES_PER_SECOND = 40_000_000,  // 5,000 lets the time tests run a second in 125 us
  parameter int unsigned PHY_PULSE_CYCLES  = 1 << 19      // eth0_reset_n pulse of BOARD_OUT bit 18
);

  localparam int PPS_CYCLE   = 625;        // ctl cycle of the PPS edge, a multiple of the 125-cycle tick
  localparam int PROGRESS_US = 100;
  localparam real SDRAM_TRIP_MIN = 6.64;   // ns, grade 8 read data round trip
  localparam real SDRAM_TRIP_MAX = 10.91;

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
  wire         mdio;
  wire  [31:0] sdram_dq;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic        a_spi_clk, a_spi_cs_n, a_spi_mosi, a_spi_miso;
  logic        b_spi_clk, b_spi_cs_n, b_spi_mosi, b_spi_miso;
  logic        dac_sclk, dac_cs_n, dac_mosi, mdc;
  logic        eth0_reset_n;

  pullup (mdio);

  // Take the synthesized netlist when RRH_NETLIST is defined
  // The netlist has the default parameters built in, and the dsp clock is
  // probed by the flat name that it keeps.
`ifdef RRH_NETLIST
  `define TB_TOP_DSP_CLK dut.dsp_clk
  rrh_top dut (
`else
  `define TB_TOP_DSP_CLK dut.u_clocks.dsp_clk
  rrh_top #(.FOLD(FOLD), .BUFFER_TAG_W(BUFFER_TAG_W), .CYCLES_PER_SECOND(CYCLES_PER_SECOND),
            .PHY_PULSE_CYCLES(PHY_PULSE_CYCLES)) dut (
`endif
    .tcxo_clk     (tcxo_clk),
    .pps          (pps),
    .dac_sclk     (dac_sclk),
    .dac_cs_n     (dac_cs_n),
    .dac_mosi     (dac_mosi),
    .a_data_clk   (a_data_clk),
    .a_rx_frame   (a_rx_frame),
    .a_rx_d       (a_rx_d),
    .a_fb_clk     (a_fb_clk),
    .a_tx_frame   (a_tx_frame),
    .a_tx_d       (a_tx_d),
    .a_spi_clk    (a_spi_clk),
    .a_spi_cs_n   (a_spi_cs_n),
    .a_spi_mosi   (a_spi_mosi),
    .a_spi_miso   (a_spi_miso),
    .a_reset_n    (),
    .b_data_clk   (b_data_clk),
    .b_rx_frame   (b_rx_frame),
    .b_rx_d       (b_rx_d),
    .b_fb_clk     (b_fb_clk),
    .b_tx_frame   (b_tx_frame),
    .b_tx_d       (b_tx_d),
    .b_spi_clk    (b_spi_clk),
    .b_spi_cs_n   (b_spi_cs_n),
    .b_spi_mosi   (b_spi_mosi),
    .b_spi_miso   (b_spi_miso),
    .b_reset_n    (),
    .eth0_rxc     (eth0_rxc),
    .eth0_rx_ctl  (eth0_rx_ctl),
    .eth0_rxd     (eth0_rxd),
    .eth0_txc     (eth0_txc),
    .eth0_tx_ctl  (eth0_tx_ctl),
    .eth0_txd     (eth0_txd),
    .eth0_reset_n (eth0_reset_n),
    .eth0_int_n   (1'b1),
    .eth1_rxc     (eth1_rxc),
    .eth1_rx_ctl  (eth1_rx_ctl),
    .eth1_rxd     (eth1_rxd),
    .eth1_txc     (eth1_txc),
    .eth1_tx_ctl  (eth1_tx_ctl),
    .eth1_txd     (eth1_txd),
    .eth1_reset_n (),
    .eth1_int_n   (1'b1),
    .mdc          (mdc),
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

  // Transceivers and PHYs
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

  // SDRAM
  // The model takes the FPGA's DQ pad enables by name, because the shared
  // net cannot show the simulator a second driver.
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
`ifdef RRH_NETLIST
    .dq_oe (dut.\u_sdram_io.dq_drive )
`else
    .dq_oe (dut.u_sdram_io.dq_drive)
`endif
  );

  // Record the domain resets, which place the expectations of the reset tests
  logic [DOMAINS-1:0] domain_resets;

  assign domain_resets = {dut.port_rst, dut.dsp_global_rst, dut.ctl_path_rst, dut.eth_rx_rst, dut.trx_rst,
                          dut.sdram_rst, dut.eth_tx_rst, dut.dsp_rst};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_reset_watch
    always @(domain_resets[d]) begin
      if (time_ready && domain_resets[d] === 1'b1) reset_rise[d].push_back($realtime);
      if (time_ready && domain_resets[d] === 1'b0) reset_fall[d].push_back($realtime);
    end
  end

  // The DATA_CLK cycle whose rising edge ends each trx reset: 0 a first-channel cycle, 1 a second-channel cycle
  int trx_release_cycle [2][$];

  always @(negedge domain_resets[D_TRX_A]) if (time_ready && domain_resets[D_TRX_A] === 1'b0)
    trx_release_cycle[0].push_back(u_trx_a.rise_cycle);
  always @(negedge domain_resets[D_TRX_B]) if (time_ready && domain_resets[D_TRX_B] === 1'b0)
    trx_release_cycle[1].push_back(u_trx_b.rise_cycle);

  // Edges of the port 0 PHY reset pin
  real phy_low_ps [$];
  real phy_high_ps [$];

  always @(eth0_reset_n) begin
    if (eth0_reset_n === 1'b0) phy_low_ps.push_back($realtime);
    if (eth0_reset_n === 1'b1) phy_high_ps.push_back($realtime);
  end

  // Serial devices
  tb_spi_device #(.NAME("SPI A")) u_spi_a (
    .sclk (a_spi_clk),
    .cs_n (a_spi_cs_n),
    .mosi (a_spi_mosi),
    .miso (a_spi_miso)
  );

  tb_spi_device #(.NAME("SPI B")) u_spi_b (
    .sclk (b_spi_clk),
    .cs_n (b_spi_cs_n),
    .mosi (b_spi_mosi),
    .miso (b_spi_miso)
  );

  tb_spi_device #(.NAME("DAC")) u_dac (
    .sclk (dac_sclk),
    .cs_n (dac_cs_n),
    .mosi (dac_mosi),
    .miso ()
  );

  tb_mdio_phy #(.NAME("PHY 1"), .ADDRESS(5'd1)) u_mdio_1 (
    .mdc  (mdc),
    .mdio (mdio)
  );

  tb_mdio_phy #(.NAME("PHY 2"), .ADDRESS(5'd2)) u_mdio_2 (
    .mdc  (mdc),
    .mdio (mdio)
  );

  string  cases, logs;
  real    dsp_ps, ctl_ps, first_dsp_ps;
  longint tcxo_edges = 0;

  // Tests written in the bench on the traffic of a generated scenario
  localparam string BASE = "stream_all_channels";

  function automatic void bench_tests(ref string names [$]);
    names.push_back("bridge_in_reset");
    names.push_back("bridge_clock_stopped");
    names.push_back("bridge_first_cycle");
    names.push_back("bridge_timeout_late_ack");
    names.push_back("settings_while_streaming");
    names.push_back("control_repeat_drop");
    names.push_back("control_session_restart");
    names.push_back("control_ctl_reset_retry");
    names.push_back("gap_frame_max");
    names.push_back("slip_opposite_sides");
    names.push_back("slot_reset_step_edge");
    names.push_back("clock_stop_150ns");
    names.push_back("reset_eth_tx_control");
    names.push_back("serial_spi");
    names.push_back("serial_mdio");
    names.push_back("serial_dac");
    names.push_back("serial_dac_frame");
    names.push_back("agc_frame_gain");
    names.push_back("agc_frame_gain_delay");
    names.push_back("lead_negative_read");
    names.push_back("reset_eth_tx_response");
    names.push_back("reset_eth_rx0_response");
    names.push_back("phy_reset_after_response");
    names.push_back("rx_delay_load_streaming");
    names.push_back("rx_delay_load_timed");
    names.push_back("rx_delay_load_burst");
    names.push_back("rx_delay_load_burst_seven");
    names.push_back("reset_trx_release_phase");
    names.push_back("reset_trx_hold_uplink");
  endfunction

  function automatic bit bench_made(string name);
    string names [$];

    bench_tests(names);
    foreach (names[n]) if (names[n] == name) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/top";
    if (test_name == "all") run_all();
    else run_one();
  end

  // Run every test in its own simulation, a few at a time
  task automatic run_all();
    string names [$];
    string line, command, list;
    int    fd, jobs, passed, failed;

    if (!$value$plusargs("jobs=%d", jobs)) jobs = 4;

    // Keep the logs next to the binary unless told otherwise
    if (!$value$plusargs("logs=%s", logs)) begin
      string where;

      where = $sformatf("/tmp/tb_top_logs_%0d_%0d", $urandom, $urandom);
      void'($system({"echo \"$(dirname \"$(readlink -f /proc/$PPID/exe)\")/../tests\" > ", where}));
      fd = $fopen(where, "r");
      if (fd == 0 || $fgets(logs, fd) == 0) logs = "tb_top_tests\n";
      if (fd != 0) $fclose(fd);
      void'($system({"rm -f ", where}));
      logs = logs.substr(0, logs.len() - 2);
    end

    // Take the build's own list, or every generated test and the bench's own
    if (TESTS != "") begin
      split_words(TESTS, names);
    end else begin
      fd = $fopen({cases, "/tests.txt"}, "r");
      if (fd == 0) begin
        $display("TB %s: 0 passed, 1 failed (no %s/tests.txt)", UNIT, cases);
        $fatal(1);
      end
      while ($fgets(line, fd) > 0) begin
        if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
        if (line.len() > 0 && line[0] != "#") names.push_back(line);
      end
      $fclose(fd);
      bench_tests(names);
    end

    // A full wrap of a production-width tag takes 2^25 stamps, so that test runs in the top_tag build
    // The time tests plan 11 to 18 seconds of PPS edges, so they run in the top_time build with a short second.
    for (int n = names.size() - 1; n >= 0; n--) begin
      if (names[n] == "jitter_buffer_tag_wrap" && BUFFER_TAG_W > 2) begin
        $display("tb_top: jitter_buffer_tag_wrap runs in the top_tag build, whose BUFFER_TAG_W is 1");
        names.delete(n);
      end else if (timed(names[n]) && CYCLES_PER_SECOND == 40_000_000) begin
        $display("tb_top: %s runs in the top_time build, whose CYCLES_PER_SECOND is 5000", names[n]);
        names.delete(n);
      end
    end
    list = "";
    foreach (names[n]) list = {list, " ", names[n]};
    $display("tb_top: %0d tests, %0d at a time, logs in %s", names.size(), jobs, logs);
    command = {"exe=$(readlink -f /proc/$PPID/exe); mkdir -p ", logs, "; printf '%s\\n'", list, " | ",
               "xargs -P ", $sformatf("%0d", jobs), " -I{} sh -c 'start=$(date +%s%N); \"$0\" +test={} +cases=",
               cases, " > \"$1/{}.log\" 2>&1; echo \"wall_ms $(( ($(date +%s%N) - start) / 1000000 ))\" ",
               ">> \"$1/{}.log\"; grep -h \"^TEST tb_top\" \"$1/{}.log\" || echo \"TEST tb_top.{}: FAIL ",
               "no result line in $1/{}.log\"' \"$exe\" ", logs};
    void'($system(command));

    passed = 0;
    failed = 0;
    foreach (names[n]) begin
      string  result, wall, simulated;
      bit     found;

      found = 1'b0;
      fd = $fopen({logs, "/", names[n], ".log"}, "r");
      if (fd != 0) begin
        while ($fgets(line, fd) > 0) begin
          if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
          if (line.len() > 14 && line.substr(0, 10) == "TEST tb_top") begin
            result = line;
            found  = 1'b1;
          end
          if (line.len() > 8 && line.substr(0, 7) == "wall_ms ") wall = line.substr(8, line.len() - 1);
          if (line.len() > 10 && line.substr(0, 8) == "simulated") simulated = line.substr(10, line.len() - 1);
        end
        $fclose(fd);
      end
      if (found && result == {"TEST tb_top.", names[n], ": PASS"}) passed++;
      else failed++;
      $display("%-32s %s simulated, %s ms wall", names[n], simulated, wall);
    end
    $display("TB %s: %0d passed, %0d failed", UNIT, passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  endtask

  function automatic void split_words(string text, ref string names [$]);
    string word;

    word = "";
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text[n] == " ") begin
        if (word != "") names.push_back(word);
        word = "";
      end else begin
        word = {word, text.substr(n, n)};
      end
    end
  endfunction

  // One test
  task automatic run_one();
    real nominal_ps, drift_ppm, force_ps;
    string folder;

    folder = {cases, "/", bench_made(test_name) || timed(test_name) ? BASE : test_name};
    $display("tb_top.%s: %s", test_name, folder);

    // Take the time base from the behavioral dsp clock, so that every bench clock is frequency-locked to it
    @(posedge `TB_TOP_DSP_CLK);
    first_dsp_ps = $realtime;
    @(posedge `TB_TOP_DSP_CLK);
    dsp_ps     = $realtime - first_dsp_ps;
    nominal_ps = 1.0e6 / (FOLD == 3 ? 92.16 : 122.88);
    drift_ppm  = (nominal_ps - dsp_ps) / nominal_ps * 1.0e6;
    sample_ps  = FOLD * dsp_ps;
    ctl_ps     = sample_ps * 96.0 / 125.0;
    epoch_ps   = $realtime + 480.0 * sample_ps;
    $display("tb_top.%s: dsp clock period %0.4f ps against %0.4f ps nominal, %0.2f ppm fast against a 40 MHz tcxo_clk; tcxo_clk runs at %0.4f ps and DATA_CLK at %0.4f ps to stay locked to it", test_name, dsp_ps,
             nominal_ps, drift_ppm, ctl_ps, sample_ps / 2.0);

    $readmemh({cases, "/ul_pool.hex"}, ul_pool);
    $readmemh({cases, "/tx_pool.hex"}, tx_pool);
    $readmemh({cases, "/dl_pool.hex"}, dl_pool);
    $readmemh({cases, "/rx_stimulus.hex"}, rx_stimulus);
    $readmemh({cases, "/raw.hex"}, raw);
    load_scenario(folder);
    load_expected(folder);
    if (timed(test_name)) load_time({cases, "/", test_name, "/time.txt"});
    if (end_ps <= 0.0) fail("scenario has no end");

    // The PPS falls in ctl cycle PPS_CYCLE, so that every tick edge sits half a dsp cycle before a dsp edge
    pps_ps = $realtime + dsp_ps / 2.0 + (PPS_CYCLE + 0.5) * ctl_ps;
    setup_test();

    // A time test needs the master second of its plan
    if (timed(test_name) && dut_second() != second_cycles) begin
      needs.push_back($sformatf("the test needs a master second of %0d ctl cycles, and the time base of this build counts %0d; the time tests run in the top_time build", second_cycles, dut_second()));
      verdict();
      return;
    end

    // Keep the SDRAM read data inside the grade 8 round trip of the SDRAM budget
    if (u_sdram.clock_delay + u_sdram.T_OH + u_sdram.return_delay < SDRAM_TRIP_MIN
        || u_sdram.clock_delay + u_sdram.T_AC + u_sdram.return_delay > SDRAM_TRIP_MAX)
      fail($sformatf("SDRAM round trip %0.2f to %0.2f ns, outside the budget's %0.2f to %0.2f ns",
                     u_sdram.clock_delay + u_sdram.T_OH + u_sdram.return_delay,
                     u_sdram.clock_delay + u_sdram.T_AC + u_sdram.return_delay, SDRAM_TRIP_MIN, SDRAM_TRIP_MAX));

    for (int d = 0; d < DOMAINS; d++) if (domain_resets[d] === 1'b1) reset_rise[d].push_back($realtime);
    u_spi_a.ctl_ps  = ctl_ps;
    u_spi_b.ctl_ps  = ctl_ps;
    u_dac.ctl_ps    = ctl_ps;
    u_mdio_1.ctl_ps = ctl_ps;
    u_mdio_2.ctl_ps = ctl_ps;
    time_ready = 1'b1;
    fork
      run_test();
      forever begin
        #(to_ps(first_dsp_ps + dsp_ps + dsp_ps / 2.0 + 0.5 * ctl_ps * real'(tcxo_edges)) - $time);
        tcxo_clk = ~tcxo_clk;
        tcxo_edges++;
      end
      // The first edge steps the time, and a time test's plan adds one a second
      for (int k = 0; k < (time_plan.size() == 0 ? 1 : time_plan.size()); k++) begin
        if (k > 0 && !time_plan[k].present) continue;
        #(to_ps(edge_ps(k)) - $time);
        pps = 1'b1;
        #(200ns);
        pps = 1'b0;
      end
      if ($test$plusargs("force_stream")) begin
        foreach (sends[0][n])
          if (sends[0][n].label == "STREAM_write") force_ps = sends[0][n].send_ps + 5.0e6;
        #(to_ps(force_ps) - $time);
        // The flat netlist has no u_timebase scope, so only the verdict fails there
`ifndef RRH_NETLIST
        force dut.u_timebase.uplink_enable = 2'b11;
`endif
        fail("diagnostic run: STREAM forced inside the DUT, the verdict does not count");
      end
      forever begin
        #(PROGRESS_US * 1us);
        $display("tb_top.%s: %0d us, uplink frames %0d and %0d, TX port samples %0d and %0d, %0d failures",
                 test_name, int'($realtime / 1.0e6), u_phy_0.frames_checked, u_phy_1.frames_checked,
                 u_trx_a.views[0].good, u_trx_b.views[0].good, errors);
      end
    join_none

    // Wait for the end, and for the test's own process, whose waits are bounded
    while ($realtime < end_ps || (test_done_ps == 0.0 && $realtime < end_ps + 3.0e9)) begin
      if ($realtime < end_ps) #(to_ps(end_ps) - $time);
      else #(1us);
    end
    expectations();
    u_trx_a.finish();
    u_trx_b.finish();
    u_phy_0.finish();
    u_phy_1.finish();
    $display("simulated %0.3f ms", $realtime / 1.0e9);
    verdict();
  endtask

  task automatic verdict();
    if (errors == 0 && needs.size() == 0) begin
      $display("TEST tb_top.%s: PASS", test_name);
      $display("TB %s: 1 passed, 0 failed", UNIT);
      // Leave the task here, because Verilator carries on past $finish
      // until the current process suspends.
      $finish;
      return;
    end
    foreach (needs[n]) $display("tb_top.%s: cannot run: %s", test_name, needs[n]);
    if (errors != 0)
      $display("TEST tb_top.%s: FAIL %s (%0d failures)", test_name, first_error, errors);
    else
      $display("TEST tb_top.%s: FAIL cannot run: %s", test_name, needs[0]);
    $display("TB %s: 0 passed, 1 failed", UNIT);
    $fatal(1);
  endtask


  // Time tests take the traffic of the base scenario and a plan of PPS edges
  real pps_ps;

  function automatic bit timed(string name);
    return name.len() > 5 && name.substr(0, 4) == "time_";
  endfunction

  function automatic int unsigned dut_second();
`ifdef RRH_NETLIST
    return 40_000_000;
`else
    return dut.u_timebase.CYCLES_PER_SECOND;
`endif
  endfunction

  function automatic real edge_ps(int second);
    if (second == 0 || time_plan.size() == 0) return pps_ps;
    return pps_ps + (real'(second) * real'(second_cycles) + real'(time_plan[second].error)) * ctl_ps;
  endfunction

  // Plan of the running test
  localparam longint SAME_FROM   = 12960;  // settings_while_streaming: downlink stamps with the same samples on every channel
  localparam longint SLIP_PPB    = 27000;  // slip_opposite_sides: both DATA_CLKs fast, the midpoint walks 0.7 sample by slot 26000
  localparam longint STOP_AFTER  = 24851;  // clock_stop_150ns: port samples before DATA_CLK A stops, at slot 25000.6
  localparam int     RELEASE_HOLDS = 4;        // reset_trx_release_phase: holds of both ports
  localparam real    RELEASE_FIRST = 25700.0;  // reset_trx_release_phase: slot of the first hold, downlink playing
  localparam real    RELEASE_EVERY = 2000.0;   // reset_trx_release_phase: slots between holds, restart included
  localparam int     MANUAL_CODE = 4096;   // gain code of index 24
  localparam longint SEND_AHEAD  = 300;    // stamps between a downlink frame's send time and its first stamp
  localparam real    MARGIN_PS   = 0.3e6;  // uncertainty of a request's arrival against the ctl reset
  localparam real    HOLD_PS     = 0.3e6;  // the request FIFO's write side stays held this long after the ctl reset
  localparam real    PULSE_CYCLES   = 1024.0; // ctl cycles of an eth_tx or eth_rx0 reset written in RESET_CTRL
  localparam real    PULSE_SLACK_PS = 1.0e6;  // release synchronizer and crossing handshake after the pulse
  localparam real    TONE_BEFORE = 1200.0;    // agc_frame_gain: tone on channel 0 in pin LSBs, a tenth of it from DROP_SLOT
  localparam real    DROP_SLOT   = 24000.0;
  localparam int     AGC_DELAY   = 37;        // RX_DELAY of agc_frame_gain_delay
  real    traffic_ps;      // resets from here on are the test's own
  bit     pins_follow [2]; // the model's pins go on past the scenario's checks, under the reset rules
  bit     uplink_follow;   // the steady uplink frame goes on past the scenario's checks, under the reset rules
  bit     uplink_headers;  // uplink frames past the checks: time and sequence number only
  longint next_number;     // next sequence number of session 1
  int     data_block [2];
  int     impulse_block;
  int     impulse_line;
  real    test_done_ps;    // the test process has finished its own checks
  longint wrap_last;       // last downlink stamp of the tag wrap test

  // Registers the tests use
  localparam logic [15:0] R_ID = 16'h0000, R_SCRATCH = 16'h0002, R_RESET_CTRL = 16'h0003,
                          R_RESET_CMD = 16'h0004, R_RESET_STATUS = 16'h0005, R_CLOCK_STATUS = 16'h0006,
                          R_RXC_LOSS = 16'h000A, R_DL_DELAY = 16'h0180,
                          R_LOAD_TIME = 16'h0182, R_LOAD_CMD = 16'h0183, R_LOAD_STATUS = 16'h0184,
                          R_LOAD_DONE_TIME = 16'h0185, R_TX_PIPELINE = 16'h0186, R_PORT_STATE = 16'h0200,
                          R_PHASE = 16'h0201, R_LEAD = 16'h0202, R_SLIP_COUNT = 16'h0203, R_LOSS_COUNT = 16'h0204,
                          R_RX_CTRL = 16'h0400, R_RX_AGC_TARGET = 16'h0404, R_RX_MANUAL_GAIN = 16'h0407,
                          R_RX_GAIN = 16'h040C, R_TX_GAIN = 16'h0800, R_CFR_THRESHOLD = 16'h0840,
                          R_RX_GOOD = 16'h0C80, R_ACCEPTED = 16'h0C84, R_RX_CTL_DROP = 16'h0C87,
                          R_RX_CLEAR = 16'h0CBF, R_MAC_SOURCE_LO = 16'h0CC1, R_MAC_PEER_HI = 16'h0CC2,
                          R_READ_OFFSET = 16'h0E80, R_READ_LENGTH = 16'h0E81, R_READ_CMD = 16'h0E82,
                          R_READ_STATUS = 16'h0E83, R_SPI_A_CTRL = 16'h0F00, R_SPI_A_TX = 16'h0F01,
                          R_SPI_A_RX = 16'h0F02, R_SPI_A_CMD = 16'h0F03, R_SPI_A_STATUS = 16'h0F04,
                          R_DAC_CTRL = 16'h0F20, R_DAC_STATUS = 16'h0F21, R_MDIO_CTRL = 16'h0F30,
                          R_MDIO_ADDR = 16'h0F31, R_MDIO_WDATA = 16'h0F32, R_MDIO_CMD = 16'h0F33,
                          R_MDIO_STATUS = 16'h0F34, R_LOOP_CTRL = 16'h0100, R_TIME_STATUS = 16'h0105,
                          R_PPS_ERROR = 16'h0106, R_PPS_COUNT = 16'h0107, R_DAC_CODE = 16'h010A,
                          R_DAC_MANUAL = 16'h010B, R_HOLDOVER_SECONDS = 16'h010C, R_LOOP_SLEW = 16'h010E;
  localparam logic [15:0] SPI_B = 16'h0010;   // transceiver B's master, 16 registers on
  localparam logic [15:0] PORT_B = 16'h0100;   // the second sample port and fronthaul port, one block on
  localparam logic [31:0] RX_GAIN_RESET = 32'h0010_0800;

  function automatic entry_t read_of(logic [15:0] address);
    return '{operation: OP_READ, status: 8'h00, address: address, data: 32'h0};
  endfunction

  function automatic entry_t write_of(logic [15:0] address, logic [31:0] data);
    return '{operation: OP_WRITE, status: 8'h00, address: address, data: data};
  endfunction

  function automatic void put_bytes(ref logic [7:0] data [$], input logic [63:0] value, input int count);
    for (int n = count - 1; n >= 0; n--) data.push_back(value[8 * n +: 8]);
  endfunction

  function automatic longint number();
    return next_number++;
  endfunction

  // Put a send in time order, behind those already due
  function automatic void queue_send(int port, send_t item);
    int at;

    at = port == 0 ? u_phy_0.next_send : u_phy_1.next_send;
    while (at < sends[port].size() && sends[port][at].send_ps <= item.send_ps) at++;
    sends[port].insert(at, item);
  endfunction

  // Record a control request for port 0 and return its number
  // The simulator inlines a function at every call, so one process below builds the frames.
  real  request_send_ps [int];
  int   to_build [$];
  event build_now;

  function automatic int control(longint session, longint serial, const ref entry_t list [$], input real send_ps,
                                 input int policy, input string label);
    int request;

    request = requests++;
    request_session[request] = session & 64'hFFFF_FFFF;
    request_number[request]  = serial & 64'hFFFF_FFFF;
    request_first[request]   = request_entries.size();
    request_count[request]   = list.size();
    request_policy[request]  = policy;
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

  // Make the frame of a recorded request and queue it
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
    queue_send(0, '{send_ps: request_send_ps[request], is_raw: 1'b1, stamp: 0, payload: 0, seq_number: 0, crc: '0,
                    mode: 0, offset: request_offset[request], length: frame.size(), response_offset: 0,
                    response_length: 0, deadline_ps: (60.0 + 7.0 * request_count[request]) * 1.0e6,
                    label: request_label[request], request: request});
  endfunction

  // Queue a downlink frame made by the bench: mode 2 as the block, 3 with the first channel on both
  function automatic void downlink(int port, longint stamp, int block, real send_ps, int mode);
    string label;

    label = $sformatf("bench downlink %0d", stamp);
    queue_send(port, '{send_ps: send_ps, is_raw: 1'b0, stamp: stamp, payload: block, seq_number: 0, crc: '0,
                       mode: mode, offset: 0, length: 0, response_offset: 0, response_length: 0, deadline_ps: 0.0,
                       label: label, request: -1});
  endfunction

  task automatic wait_slot(real slot);
    if (slot_ps(slot) > $realtime) #(to_ps(slot_ps(slot)) - $time);
  endtask

  // Send a request at a slot and wait for its response, or until it is overdue
  task automatic ask(output int request, input longint session, input longint serial, const ref entry_t list [$],
                     input real slot, input int policy, input string label);
    real limit;

    wait_slot(slot);
    request = control(session, serial, list, $realtime, policy, label);
    limit   = $realtime + (policy == ANSWER_DUE ? 80.0 + 7.0 * list.size() : 40.0) * 1.0e6;
    while (!reply_seen.exists(request) && $realtime < limit) begin
      // Keep the run going while the test waits
      if (end_ps < $realtime + 5.0e6) end_ps = $realtime + 5.0e6;
      #(1us);
    end
  endtask

  function automatic bit answered(int request);
    return reply_seen.exists(request);
  endfunction

  function automatic entry_t reply_entry(int request, int n);
    return reply_entries[reply_first[request] + n];
  endfunction

  // Checks of responses, judged together at the end
  // The simulator inlines a function at every call, so the tests only record what they expect.
  typedef struct {
    int          kind;      // 0 header, 1 entry, 2 time taken, 3 run across a release
    int          request;
    int          first;
    int          count;
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] mask;
    real         limit_us;
    string       what;
  } check_t;

  check_t checks [$];

  function automatic void expect_reply(int request, logic [7:0] flags, int entries);
    checks.push_back('{kind: 0, request: request, first: 0, count: entries, status: flags, data: '0, mask: '0,
                       limit_us: 0.0, what: ""});
  endfunction

  function automatic void expect_entry(int request, int n, logic [7:0] status, logic [31:0] data,
                                       logic [31:0] mask = 32'hFFFF_FFFF);
    checks.push_back('{kind: 1, request: request, first: n, count: 1, status: status, data: data, mask: mask,
                       limit_us: 0.0, what: ""});
  endfunction

  function automatic void expect_quick(int request, real limit_us);
    checks.push_back('{kind: 2, request: request, first: 0, count: 0, status: '0, data: '0, mask: '0,
                       limit_us: limit_us, what: ""});
  endfunction

  function automatic void expect_release(int request, int first, int count, logic [31:0] value, logic [31:0] mask,
                                         int limit, string what);
    checks.push_back('{kind: 3, request: request, first: first, count: count, status: 8'(limit), data: value,
                       mask: mask, limit_us: 0.0, what: what});
  endfunction

  function automatic void run_checks();
    foreach (checks[n]) begin
      case (checks[n].kind)
        0:       judge_reply(checks[n].request, checks[n].status, checks[n].count);
        1:       judge_entry(checks[n].request, checks[n].first, checks[n].status, checks[n].data, checks[n].mask);
        2:       judge_quick(checks[n].request, checks[n].limit_us);
        default: judge_release(checks[n].request, checks[n].first, checks[n].count, checks[n].data, checks[n].mask,
                               int'(checks[n].status), checks[n].what);
      endcase
    end
  endfunction

  // Check the header of a response
  function automatic void judge_reply(int request, logic [7:0] flags, int entries);
    if (!answered(request)) begin
      if (request_policy[request] == ANSWER_DUE) fail($sformatf("no response to %s", request_label[request]));
      return;
    end
    if (reply_flags[request] !== flags || reply_length[request] != 8 * entries)
      fail($sformatf("response to %s: flags %02h and %0d entries, expected %02h and %0d", request_label[request],
                     reply_flags[request], reply_length[request] / 8, flags, entries));
  endfunction

  // Check the status and data of one entry of a response
  function automatic void judge_entry(int request, int n, logic [7:0] status, logic [31:0] data, logic [31:0] mask);
    entry_t got, sent;

    if (!answered(request)) return;
    if (n >= reply_length[request] / 8) begin
      fail($sformatf("response to %s: no entry %0d", request_label[request], n));
      return;
    end
    got  = reply_entry(request, n);
    sent = request_entries[request_first[request] + n];
    if (got.operation !== sent.operation || got.address !== sent.address || got.status !== status
        || (got.data & mask) !== (data & mask))
      fail($sformatf("response to %s: entry %0d (%s %04h) has status %0d and data %08h, expected %0d and %08h",
                     request_label[request], n, sent.operation == OP_READ ? "read" : "write", sent.address,
                     got.status, got.data, status, data & mask));
  endfunction

  // Time from the request's last byte to the time in its response, which the control unit takes when it stores it
  function automatic real run_us(int request);
    return (2.0 * real'(reply_time[request]) - slot_of(request_end_ps[request])) * sample_ps / 1.0e6;
  endfunction

  function automatic void judge_quick(int request, real limit_us);
    if (!answered(request)) return;
    if (run_us(request) > limit_us)
      fail($sformatf("response to %s: made %0.2f us after the request, expected within %0.2f us",
                     request_label[request], run_us(request), limit_us));
  endfunction

  // Statuses of a run of reads across a release: status 1 with zero data, then status 0 with the value
  function automatic void judge_release(int request, int first, int count, logic [31:0] value, logic [31:0] mask,
                                        int limit, string what);
    entry_t got;
    int     ok_at;

    if (!answered(request)) return;
    ok_at = -1;
    for (int n = first; n < first + count && n < reply_length[request] / 8; n++) begin
      got = reply_entry(request, n);
      if (ok_at < 0 && got.status == 8'd1 && got.data == 32'h0) continue;
      if (ok_at < 0 && got.status != 8'd0) begin
        fail($sformatf("response to %s: %s, entry %0d has status %0d and data %08h, expected status 1 and zero data or status 0", request_label[request], what, n, got.status, got.data));
        return;
      end
      if (ok_at < 0) ok_at = n;
      if (got.status != 8'd0 || (got.data & mask) != (value & mask)) begin
        fail($sformatf("response to %s: %s, entry %0d has status %0d and data %08h after status 0 from entry %0d, expected status 0 and %08h", request_label[request], what, n, got.status, got.data, ok_at, value & mask));
        return;
      end
    end
    if (ok_at < 0)
      fail($sformatf("response to %s: %s, no access after the release returned status 0", request_label[request],
                     what));
    else if (ok_at - first >= limit)
      fail($sformatf("response to %s: %s, the first access with status 0 is %0d entries after the release, expected within %0d", request_label[request], what, ok_at - first, limit));
    else
      note($sformatf("%s: the access %0d entries after the release is the first with status 0", what,
                     ok_at - first));
  endfunction

  // Good frames sent on a port between two times
  function automatic int good_frames(int port, real from_ps, real to_ps);
    int count;

    count = 0;
    if (port == 0) begin
      foreach (u_phy_0.sent_log[n])
        if (u_phy_0.sent_log[n].good && u_phy_0.sent_log[n].is_dl && u_phy_0.sent_log[n].end_ps > from_ps
            && u_phy_0.sent_log[n].end_ps <= to_ps) count++;
    end else begin
      foreach (u_phy_1.sent_log[n])
        if (u_phy_1.sent_log[n].good && u_phy_1.sent_log[n].is_dl && u_phy_1.sent_log[n].end_ps > from_ps
            && u_phy_1.sent_log[n].end_ps <= to_ps) count++;
    end
    return count;
  endfunction

  // Last rise of a domain reset, and its fall, from a time on
  function automatic bit reset_span(int domain, real from_ps, output real rise, output real fall);
    rise = -1.0;
    fall = end_ps;
    foreach (reset_rise[domain][n]) begin
      if (reset_rise[domain][n] < from_ps) continue;
      rise = reset_rise[domain][n];
      foreach (reset_fall[domain][m]) begin
        if (reset_fall[domain][m] > rise) begin
          fall = reset_fall[domain][m];
          break;
        end
      end
      break;
    end
    return rise >= 0.0;
  endfunction

  // Blocks of the downlink pool: each port's data and the impulse
  function automatic void find_blocks();
    impulse_block = -1;
    for (int b = 0; b < DL_POOL_LINES / FRAME_STAMPS; b++) begin
      int count, line;

      count = 0;
      line  = 0;
      for (int n = 0; n < FRAME_STAMPS; n++) begin
        if (dl_pool[b * FRAME_STAMPS + n] !== '0) begin
          count++;
          line = n;
        end
      end
      if (count == 1 && impulse_block < 0) begin
        impulse_block = b;
        impulse_line  = line;
      end
    end
    for (int p = 0; p < 2; p++) begin
      data_block[p] = -1;
      foreach (sends[p][n])
        if (!sends[p][n].is_raw && sends[p][n].mode == 0 && data_block[p] < 0) data_block[p] = sends[p][n].payload;
    end
  endfunction

  // End the scenario's own checks at a slot, for a test that disturbs the traffic from there
  function automatic void clip(int port, real slot);
    longint last;

    if (tx_check_last[port] > longint'(slot) - 64) tx_check_last[port] = longint'(slot) - 64;
    last = frame_floor((slot - 600.0) / 2.0) - FRAME_STAMPS;
    if (uplink_last[port] > last) uplink_last[port] = last;
  endfunction

  // Drop a generated need that the bench's own checks now cover
  function automatic void answer_need(string start);
    for (int n = needs.size() - 1; n >= 0; n--) begin
      if (needs[n].len() >= start.len() && needs[n].substr(0, start.len() - 1) == start) begin
        note($sformatf("tb_top.%s: written in the bench: %s", test_name, needs[n]));
        needs.delete(n);
      end
    end
  endfunction

  // Configure the test before the clocks start
  function automatic void setup_test();
    traffic_ps     = slot_ps(21000.0);
    pins_follow    = '{1'b0, 1'b0};
    uplink_follow  = 1'b0;
    uplink_headers = 1'b0;
    next_number    = 2;
    find_blocks();
    if (snapshot_test(test_name)) load_snapshot({cases, "/", test_name});
    if (test_name.len() > 6 && test_name.substr(0, 5) == "reset_") begin
      answer_need("the checks after the");
      end_ps        = slot_ps(32500.0);
      pins_follow   = '{1'b1, 1'b1};
      uplink_follow = 1'b1;
      next_number   = test_name == "reset_ctl_alone" ? 3 : 4;
    end
    if (timed(test_name)) begin
      for (int p = 0; p < 2; p++) uplink_last[p] = 0;
      uplink_headers = 1'b1;
      end_ps         = edge_ps(time_plan.size() - 1) + 0.75 * real'(second_cycles) * ctl_ps;
    end
    case (test_name)
      "reset_eth_tx_control": begin
        clip(0, 29000.0);
        clip(1, 29000.0);
        next_number = 2;
      end
      "serial_spi", "serial_mdio", "serial_dac", "serial_dac_frame": begin
        pins_follow   = '{1'b1, 1'b1};
        uplink_follow = 1'b1;
      end
      "jitter_buffer_tag_wrap": begin
        answer_need("a full tag wrap takes");
        if (BUFFER_TAG_W > 2) begin
          needs.push_back($sformatf("a full tag wrap takes 2^%0d stamps at the tag width of %0d bits; the wrap runs in the top_tag build, whose BUFFER_TAG_W is 1", 13 + BUFFER_TAG_W, BUFFER_TAG_W));
        end else begin
          real period;

          // Run on for a tag period after the last downlink sample, and a tenth more
          foreach (sends[0][n])
            if (!sends[0][n].is_raw && sends[0][n].stamp + FRAME_STAMPS - 1 > wrap_last)
              wrap_last = sends[0][n].stamp + FRAME_STAMPS - 1;
          period        = real'(longint'(1) << (13 + BUFFER_TAG_W));
          end_ps        = slot_ps(2.0 * (wrap_last + DL_DELAY) + 2.2 * period);
          pins_follow   = '{1'b1, 1'b1};
          uplink_follow = 1'b1;
        end
      end
      "latency_after_resets": begin
        answer_need("latency after the register resets");
        traffic_ps    = slot_ps(38400.0);
        uplink_follow = 1'b1;
      end
      "control_repeat_drop", "control_session_restart", "control_ctl_reset_retry", "gap_frame_max": begin
        pins_follow   = '{1'b1, 1'b1};
        uplink_follow = 1'b1;
      end
      "bridge_in_reset", "bridge_first_cycle": begin
        clip(0, 22500.0);
        clip(1, 22500.0);
        uplink_headers = 1'b1;
        end_ps         = slot_ps(31000.0);
      end
      "bridge_clock_stopped": begin
        clip(1, 22600.0);
        pins_follow   = '{1'b1, 1'b0};
        uplink_follow = 1'b1;
        rxc_events[1].push_back('{time_ps: slot_ps(22600.0), kind: 3, ppm: 0});
      end
      "bridge_timeout_late_ack": begin
        pins_follow   = '{1'b1, 1'b0};
        uplink_follow = 1'b1;
      end
      "settings_while_streaming": begin
        for (int p = 0; p < 2; p++) begin
          foreach (sends[p][n]) begin
            if (!sends[p][n].is_raw && sends[p][n].stamp >= SAME_FROM) begin
              sends[p][n].mode    = 3;
              sends[p][n].payload = data_block[0];
            end
          end
          clip(p, 2.0 * (SAME_FROM + DL_DELAY) - 300.0);
          tx_check_last[p] = longint'(2.0 * (SAME_FROM + DL_DELAY)) - 300;
          uplink_last[p]   = frame_floor((23000.0 - 600.0) / 2.0) - FRAME_STAMPS;
        end
        uplink_headers = 1'b1;
      end
      "slip_opposite_sides": begin
        runs[0].delete();
        runs[1].delete();
        runs[0].push_back('{start: 150.0 - 0.2, count: 10000000, ppb: SLIP_PPB, skip: 0, jitter_ps: 0});
        runs[1].push_back('{start: 150.0 - 0.8, count: 10000000, ppb: SLIP_PPB, skip: 0, jitter_ps: 0});
        for (int p = 0; p < 2; p++) begin
          tx_check_last[p] = -1;
          uplink_last[p]   = 0;
        end
        uplink_headers = 1'b1;
        end_ps         = slot_ps(34500.0);
      end
      "slot_reset_step_edge": begin
        runs[0].delete();
        runs[0].push_back('{start: 150.0 - 0.25 - 50.0 / sample_ps, count: 10000000, ppb: 0, skip: 0,
                            jitter_ps: 100});
        clip(0, 22400.0);
        pins_follow   = '{1'b1, 1'b1};
        uplink_follow = 1'b1;
      end
      "clock_stop_150ns": begin
        runs[0].delete();
        runs[0].push_back('{start: 149.625, count: STOP_AFTER, ppb: 0, skip: 0, jitter_ps: 0});
        runs[0].push_back('{start: 149.625 + STOP_AFTER + 4, count: 10000000, ppb: 0, skip: 4, jitter_ps: 0});
        clip(0, 24990.0);
        pins_follow   = '{1'b1, 1'b1};
        uplink_follow = 1'b1;
      end
      "agc_frame_gain", "agc_frame_gain_delay": begin
        u_trx_a.tone_amplitude = TONE_BEFORE;
        u_trx_a.tone_after     = TONE_BEFORE / 10.0;
        u_trx_a.tone_drop_ps   = slot_ps(DROP_SLOT);
        u_phy_0.keep_samples   = 1'b1;

        // The test enables the uplink itself, after its load
        for (int n = sends[0].size() - 1; n >= 0; n--) if (sends[0][n].label == "STREAM_write") sends[0].delete(n);
        for (int p = 0; p < 2; p++) begin
          uplink_first_min[p] = 0;
          uplink_first_max[p] = 64'h7FFF_FFFF;
        end
        uplink_last[0] = 0;
        if (test_name == "agc_frame_gain_delay") uplink_last[1] = 0;
        end_ps = slot_ps(DROP_SLOT + 24.0 * FRAME_GRID);
      end
      "lead_negative_read": begin
        runs[0][0].start += 0.5;
        foreach (leads[0][n]) leads[0][n].lead -= 4;
      end
      "reset_eth_tx_response", "reset_eth_rx0_response": begin
        clip(0, 29000.0);
        clip(1, 29000.0);
        next_number = 2;
      end
      "reset_trx_release_phase", "reset_trx_hold_uplink": begin
        clip(0, RELEASE_FIRST);
        clip(1, RELEASE_FIRST);
        next_number = 2;
        end_ps      = slot_ps(RELEASE_FIRST + RELEASE_EVERY * RELEASE_HOLDS + 1500.0);

        // The phase test checks the uplink frames' headers and sequence only, the other test their samples too
        if (test_name == "reset_trx_release_phase") begin
          uplink_follow  = 1'b0;
          uplink_headers = 1'b1;
        end
      end
      "phy_reset_after_response": begin
        for (int p = 0; p < 2; p++) uplink_last[p] = 0;
        uplink_headers = 1'b1;
      end
      "rx_delay_load_streaming", "rx_delay_load_timed": setup_delay_loads();
      "rx_delay_load_burst", "rx_delay_load_burst_seven": setup_delay_burst();
      default: ;
    endcase
  endfunction


  // The test's own process, from the moment the clocks start
  task automatic run_test();
    if (timed(test_name)) test_time();
    case (test_name)
      "reset_ctl_alone":          test_reset_ctl();
      "reset_dsp_alone", "reset_eth_tx_alone", "reset_sdram_alone", "reset_trx_a_alone", "reset_trx_b_alone",
      "reset_eth_rx0_alone", "reset_eth_rx1_alone": begin
        int domain;

        domain = D_DSP;
        for (int d = D_DSP; d <= D_ETH_RX1; d++) if (test_name == {"reset_", domain_name(d), "_alone"}) domain = d;
        if (domain == D_ETH_TX || domain == D_ETH_RX0) test_reset_pulse(domain);
        else test_reset_probe(domain);
      end
      "reset_eth_tx_control":     test_reset_eth_tx_control();
      "serial_spi":               test_serial_spi();
      "serial_mdio":              test_serial_mdio();
      "serial_dac":               test_serial_dac();
      "serial_dac_frame":         test_serial_dac_frame();
      "latency_after_resets":     test_latency();
      "jitter_buffer_tag_wrap":   if (BUFFER_TAG_W <= 2) test_tag_wrap();
      "bridge_in_reset":          test_bridge_in_reset();
      "bridge_first_cycle":       test_bridge_first_cycle();
      "bridge_clock_stopped":     test_bridge_clock_stopped();
      "bridge_timeout_late_ack":  test_bridge_timeout_late_ack();
      "settings_while_streaming": test_settings();
      "control_repeat_drop":      test_repeat_drop();
      "control_session_restart":  test_session_restart();
      "control_ctl_reset_retry":  test_ctl_reset_retry();
      "gap_frame_max":            test_gap_frame_max();
      "slip_opposite_sides":      test_slip_opposite_sides();
      "slot_reset_step_edge":     test_slot_reset_step_edge();
      "reset_trx_release_phase", "reset_trx_hold_uplink": test_trx_release_phase();
      "clock_stop_150ns":         test_clock_stop_150ns();
      "agc_frame_gain":           test_agc_frame_gain(0);
      "agc_frame_gain_delay":     test_agc_frame_gain(AGC_DELAY);
      "lead_negative_read":       test_lead_negative_read();
      "reset_eth_tx_response":    test_reset_response(D_ETH_TX);
      "reset_eth_rx0_response":   test_reset_response(D_ETH_RX0);
      "phy_reset_after_response": test_phy_reset_after_response();
      "rx_delay_load_streaming":  test_delay_loads(1'b0);
      "rx_delay_load_timed":      test_delay_loads(1'b1);
      "rx_delay_load_burst", "rx_delay_load_burst_seven": test_delay_burst();
      "snapshot_stream":          test_snapshot_stream();
      "snapshot_sdram_reset":     test_snapshot_sdram_reset();
      "snapshot_clock_stop":      test_snapshot_clock_stop();
      default: ;
    endcase
    test_done_ps = $realtime;
    if (end_ps < $realtime + 40.0e6) end_ps = $realtime + 40.0e6;
  endtask

  // Reset tests: the same domain reset again inside one request, with accesses before, during and after it
  task automatic test_reset_probe(int domain);
    entry_t      list [$];
    int          request, release_at, during;
    logic [15:0] address;
    logic [31:0] before_value, before_mask, value, mask;
    bit          bridged;
    real         rise, fall;
    string       what;

    before_mask = '1;
    mask        = '1;
    case (domain)
      D_DSP:     begin address = R_RX_GAIN;              value = RX_GAIN_RESET;  before_mask = '0; end
      D_SDRAM:   begin address = R_READ_STATUS;          value = 32'h0;          before_mask = 32'hFFFF_FFF7; end
      D_TRX_A:   begin address = R_LEAD;                 value = 32'(leads[0][leads[0].size() - 1].lead) & 32'hFF; end
      D_TRX_B:   begin address = R_LEAD | PORT_B;        value = 32'(leads[1][leads[1].size() - 1].lead) & 32'hFF; end
      default:   begin address = R_RX_GOOD | PORT_B;     value = 32'h0;          before_mask = '0; mask = '0; end
    endcase
    before_value = value;
    bridged = domain != D_TRX_A && domain != D_TRX_B;
    what    = $sformatf("%s reset inside one request", domain_name(domain));

    // Read, hold, read during the reset, release and read on
    list.push_back(read_of(address));
    list.push_back(write_of(R_RESET_CTRL, 32'(1) << domain));
    repeat (4) list.push_back(read_of(address));
    if (domain == D_DSP) list.push_back(read_of(R_DL_DELAY));
    release_at = list.size();
    list.push_back(write_of(R_RESET_CTRL, 32'h0));
    repeat (24) list.push_back(read_of(address));

    wait_slot(29000.0);
    if (domain == D_ETH_RX1) u_phy_1.hold_for_release = 1'b1;
    ask(request, 1, number(), list, 29000.0, ANSWER_DUE, what);

    expect_reply(request, 8'h00, list.size());
    expect_entry(request, 0, 8'd0, before_value, before_mask);
    expect_entry(request, 1, 8'd0, 32'(1) << domain);
    for (int n = 2; n < 6; n++) expect_entry(request, n, bridged ? 8'd1 : 8'd0, bridged ? 32'h0 : value, mask);
    if (domain == D_DSP) expect_entry(request, 6, 8'd0, 32'd1536);
    expect_entry(request, release_at, 8'd0, 32'h0);
    if (bridged) expect_release(request, release_at + 1, 24, value, mask, 4, what);
    else for (int n = release_at + 1; n < list.size(); n++) expect_entry(request, n, 8'd0, value, mask);
    expect_quick(request, 1.0 * list.size());

    // Every frame that ended after the release is counted, the first on the first RXC edge included
    if (domain == D_ETH_RX1 && reset_span(D_ETH_RX1, request_start_ps[request], rise, fall)) begin
      int count_low, count_high;

      list.delete();
      list.push_back(read_of(R_RX_GOOD | PORT_B));
      list.push_back(read_of(R_ACCEPTED | PORT_B));
      ask(request, 1, number(), list, 31000.0, ANSWER_DUE, "eth_rx1 counters after the release");
      if (answered(request)) begin
        count_low  = good_frames(1, fall, request_start_ps[request] - 5.0e6);
        count_high = good_frames(1, fall, reply_ps[request]);
        for (int n = 0; n < 2; n++) begin
          entry_t got;

          got = reply_entry(request, n);
          if (got.status != 0 || got.data < count_low || got.data > count_high)
            fail($sformatf("eth_rx1 %s after the release: status %0d, %0d frames, expected %0d to %0d",
                           n == 0 ? "RX_GOOD" : "ACCEPTED", got.status, got.data, count_low, count_high));
        end
      end
    end
  endtask

  // eth_tx and eth_rx0: writing the bit starts a pulse of 1,024 ctl cycles once the response is stored and sent
  task automatic wait_wire(int request);
    while (!request_end_ps.exists(request)) #(100ns);
  endtask

  // Wait for a reset of the domain to start, then for its end, or for a pulse's length if it holds
  task automatic wait_reset(int domain, bit to_end);
    real limit;

    limit = $realtime + 60.0e6;
    while (domain_resets[domain] !== 1'b1 && $realtime < limit) #(100ns);
    if (!to_end) return;
    limit = $realtime + PULSE_CYCLES * ctl_ps + PULSE_SLACK_PS;
    while (domain_resets[domain] === 1'b1 && $realtime < limit) #(100ns);
  endtask

  task automatic wait_reply(int request, real limit_us);
    real limit;

    limit = $realtime + limit_us * 1.0e6;
    while (!answered(request) && $realtime < limit) begin
      if (end_ps < $realtime + 5.0e6) end_ps = $realtime + 5.0e6;
      #(1us);
    end
  endtask

  // Check the pulse that a request started
  function automatic void check_pulse(int domain, int request, string what);
    real rise, fall;

    if (!reset_span(domain, request_start_ps[request], rise, fall)) begin
      fail($sformatf("%s: no %s reset after the request", what, domain_name(domain)));
      return;
    end
    note($sformatf("%s: %s reset from %0.3f to %0.3f us, %0.1f ctl cycles", what, domain_name(domain), rise / 1.0e6,
                   fall / 1.0e6, (fall - rise) / ctl_ps));
    if (rise < request_end_ps[request])
      fail($sformatf("%s: the %s reset starts %0.3f us before the request has arrived", what, domain_name(domain),
                     (request_end_ps[request] - rise) / 1.0e6));
    if (answered(request) && rise < slot_ps(2.0 * real'(reply_time[request])))
      fail($sformatf("%s: the %s reset starts before the response is stored", what, domain_name(domain)));
    if (fall - rise < (PULSE_CYCLES - 2.0) * ctl_ps || fall - rise > PULSE_CYCLES * ctl_ps + PULSE_SLACK_PS)
      fail($sformatf("%s: the %s reset lasts %0.1f ctl cycles, expected %0.0f", what, domain_name(domain),
                     (fall - rise) / ctl_ps, PULSE_CYCLES));
  endfunction

  function automatic int resets_after(int domain, real from_ps);
    int count;

    count = 0;
    foreach (reset_rise[domain][n]) if (reset_rise[domain][n] >= from_ps) count++;
    return count;
  endfunction

  // Reset tests of eth_tx and eth_rx0: accesses before the pulse, the release and the first accesses after it
  localparam logic [15:0] R_TX_RSP_SENT = 16'h0CC5;

  task automatic test_reset_pulse(int domain);
    entry_t      list [$];
    int          request, after;
    logic [15:0] address;
    logic [31:0] value, mask;
    real         start_ps;
    string       what;

    address = domain == D_ETH_TX ? R_MAC_SOURCE_LO : R_RX_GOOD;
    value   = domain == D_ETH_TX ? 32'h5248_0000 : 32'h0;
    mask    = domain == D_ETH_TX ? '1 : '0;
    what    = $sformatf("%s pulse", domain_name(domain));

    // Every entry of the writing request runs before the pulse
    list.push_back(read_of(address));
    list.push_back(write_of(R_RESET_CTRL, 32'(1) << domain));
    repeat (4) list.push_back(read_of(address));
    wait_slot(29000.0);
    start_ps = $realtime;
    request  = control(1, number(), list, $realtime, domain == D_ETH_TX ? ANSWER_MAY : ANSWER_DUE, what);
    expect_reply(request, 8'h00, list.size());
    for (int n = 0; n < list.size(); n++)
      expect_entry(request, n, 8'd0, n == 1 ? 32'(1) << domain : value, n == 1 ? '1 : mask);

    // The PHY model holds the next frames until eth_rx0 is released and starts one on the first RXC edge
    wait_wire(request);
    if (domain == D_ETH_RX0) u_phy_0.hold_for_release = 1'b1;
    list.delete();
    list.push_back(read_of(R_RESET_CTRL));
    list.push_back(read_of(R_RESET_STATUS));
    list.push_back(read_of(R_TX_RSP_SENT));
    repeat (24) list.push_back(read_of(address));
    if (domain == D_ETH_TX) wait_reset(D_ETH_TX, 1'b1);
    #(5us);
    after = control(1, number(), list, $realtime, ANSWER_DUE, $sformatf("%s, after the pulse", what));
    wait_reply(after, 120.0);
    expect_reply(after, 8'h00, list.size());
    expect_entry(after, 0, 8'd0, 32'h0);
    expect_entry(after, 1, 8'd0, 32'h0, 32'(1) << domain);
    if (domain == D_ETH_TX) for (int n = 3; n < list.size(); n++) expect_entry(after, n, 8'd0, value);
    else expect_release(after, 3, 24, value, mask, 4, what);
    check_pulse(domain, request, what);

    // An eth_tx reset clears the count of responses sent
    if (domain == D_ETH_TX && answered(after)) begin
      real rise, fall;
      int  low, high;

      if (reset_span(domain, start_ps, rise, fall)) begin
        low  = responses_sent(fall, request_start_ps[after]);
        high = responses_sent(fall, reply_ps[after]);
        if (reply_entry(after, 2).data < low || reply_entry(after, 2).data > high)
          fail($sformatf("%s: TX_RSP_SENT reads %0d after the pulse, expected %0d to %0d", what,
                         reply_entry(after, 2).data, low, high));
      end
    end

    // Writing 0 does nothing to the bit
    list.delete();
    list.push_back(write_of(R_RESET_CTRL, 32'h0));
    list.push_back(read_of(R_RESET_STATUS));
    ask(request, 1, number(), list, slot_of($realtime) + 200.0, ANSWER_DUE, $sformatf("%s, RESET_CTRL 0", what));
    expect_entry(request, 1, 8'd0, 32'h0, 32'(1) << domain);
    #(40us);
    if (resets_after(domain, start_ps) != 1)
      fail($sformatf("%s: %0d %s resets after the writing request, expected one", what, resets_after(domain, start_ps),
                     domain_name(domain)));
  endtask

  // Control responses on port 0 that start after one time and end before another
  function automatic int responses_sent(real from_ps, real until_ps);
    int count;

    count = 0;
    foreach (u_phy_0.tx_log[n])
      if (u_phy_0.tx_log[n].type_code == 4 && u_phy_0.tx_log[n].start_ps > from_ps
          && u_phy_0.tx_log[n].end_ps < until_ps)
        count++;
    return count;
  endfunction

  // reset_eth_tx_control: a new session that runs during the pulse is answered only on its repeat after it
  task automatic test_reset_eth_tx_control();
    entry_t list [$];
    int     pulse, during, again, stale, later;
    longint serial;
    real    start_ps;

    list.push_back(write_of(R_SCRATCH, 32'h5A5A_0001));
    list.push_back(write_of(R_RESET_CTRL, 32'h2));
    wait_slot(29000.0);
    start_ps = $realtime;
    serial   = number();
    pulse    = control(1, serial, list, $realtime, ANSWER_MAY, "eth_tx pulse");

    // A new session right behind it runs during the pulse, and its response falls in the reset
    wait_wire(pulse);
    wait_reset(D_ETH_TX, 1'b0);
    #(4us);
    list.delete();
    list.push_back(read_of(R_RESET_CTRL));
    list.push_back(read_of(R_RESET_STATUS));
    list.push_back(read_of(R_SCRATCH));
    during = control(2, 1, list, $realtime, ANSWER_NONE, "session 2 during the pulse");

    // Its repeat after the pulse gets the stored response
    wait_reset(D_ETH_TX, 1'b1);
    #(5us);
    again = control(2, 1, list, $realtime, ANSWER_DUE, "session 2, repeated after the pulse");
    wait_reply(again, 120.0);
    expect_reply(again, FLAG_REPLAYED, 3);
    expect_entry(again, 0, 8'd0, 32'h2);
    expect_entry(again, 1, 8'd0, 32'h2, 32'h2);
    expect_entry(again, 2, 8'd0, 32'h5A5A_0001);

    // The writing request is now older than the stored session and runs no second pulse
    list.delete();
    list.push_back(write_of(R_SCRATCH, 32'h5A5A_0001));
    list.push_back(write_of(R_RESET_CTRL, 32'h2));
    stale = control(1, serial, list, $realtime, ANSWER_DUE, "eth_tx pulse, repeated");
    wait_reply(stale, 120.0);
    expect_reply(stale, FLAG_STALE, 0);
    list.delete();
    list.push_back(read_of(R_RESET_CTRL));
    list.push_back(read_of(R_RESET_STATUS));
    list.push_back(read_of(R_MAC_SOURCE_LO));
    ask(later, 2, 2, list, slot_of($realtime) + 200.0, ANSWER_DUE, "session 2, next request");
    expect_reply(later, 8'h00, 3);
    expect_entry(later, 0, 8'd0, 32'h0);
    expect_entry(later, 1, 8'd0, 32'h0, 32'h2);
    expect_entry(later, 2, 8'd0, 32'h5248_0000);
    check_pulse(D_ETH_TX, pulse, "eth_tx pulse");
    #(40us);
    if (resets_after(D_ETH_TX, start_ps) != 1)
      fail($sformatf("%0d eth_tx resets after the writing request, expected one", resets_after(D_ETH_TX, start_ps)));
  endtask

  // serial_spi: transfers of both transceiver masters at the pins, and the bits received in the responses
  task automatic test_serial_spi();
    entry_t list [$];
    int     request;

    // Transceiver A, 16 bits at 4 MHz
    u_spi_a.set_format(4, 16);
    u_spi_a.expect_word(32'h0000_A5C3);
    u_spi_a.reply_with(32'h0000_3C5A);
    list.push_back(write_of(R_SPI_A_CTRL, 32'h0000_1004));
    list.push_back(write_of(R_SPI_A_TX, 32'h1234_A5C3));
    list.push_back(write_of(R_SPI_A_CMD, 32'h1));
    list.push_back(read_of(R_SPI_A_STATUS));
    list.push_back(read_of(R_SPI_A_CTRL));
    ask(request, 1, number(), list, 22000.0, ANSWER_DUE, "SPI A, 16 bits at 4 MHz");
    expect_reply(request, 8'h00, 5);
    expect_entry(request, 3, 8'd0, 32'h1);
    expect_entry(request, 4, 8'd0, 32'h0000_1004);
    list.delete();
    list.push_back(read_of(R_SPI_A_STATUS));
    list.push_back(read_of(R_SPI_A_RX));
    ask(request, 1, number(), list, 22800.0, ANSWER_DUE, "SPI A, status and received bits");
    expect_entry(request, 0, 8'd0, 32'h0);
    expect_entry(request, 1, 8'd0, 32'h0000_3C5A);

    // Transceiver B, a length of 0 for 32 bits and a divider of 0 for 10 MHz
    u_spi_b.set_format(0, 32);
    u_spi_b.expect_word(32'h8123_4567);
    u_spi_b.reply_with(32'hC0FF_EE15);
    list.delete();
    list.push_back(write_of(R_SPI_A_CTRL | SPI_B, 32'h0));
    list.push_back(write_of(R_SPI_A_TX | SPI_B, 32'h8123_4567));
    list.push_back(write_of(R_SPI_A_CMD | SPI_B, 32'h1));
    ask(request, 1, number(), list, 23600.0, ANSWER_DUE, "SPI B, 32 bits at 10 MHz");
    expect_reply(request, 8'h00, 3);
    list.delete();
    list.push_back(read_of(R_SPI_A_STATUS | SPI_B));
    list.push_back(read_of(R_SPI_A_RX | SPI_B));
    list.push_back(read_of(R_SPI_A_CTRL | SPI_B));
    ask(request, 1, number(), list, 24400.0, ANSWER_DUE, "SPI B, status and received bits");
    expect_entry(request, 0, 8'd0, 32'h0);
    expect_entry(request, 1, 8'd0, 32'hC0FF_EE15);
    expect_entry(request, 2, 8'd0, 32'h0);

    // A start while busy is refused, and settings written meanwhile apply to the next transfer
    u_spi_a.set_format(20, 32);
    u_spi_a.expect_word(32'hFEDC_BA98);
    u_spi_a.reply_with(32'h1357_9BDF);
    list.delete();
    list.push_back(write_of(R_SPI_A_CTRL, 32'h0000_2014));
    list.push_back(write_of(R_SPI_A_TX, 32'hFEDC_BA98));
    list.push_back(write_of(R_SPI_A_CMD, 32'h1));
    list.push_back(write_of(R_SPI_A_CMD, 32'h1));
    list.push_back(read_of(R_SPI_A_STATUS));
    list.push_back(write_of(R_SPI_A_TX, 32'h0000_0055));
    list.push_back(write_of(R_SPI_A_CTRL, 32'h0000_0702));
    ask(request, 1, number(), list, 25200.0, ANSWER_DUE, "SPI A, a start while busy");
    expect_reply(request, 8'h00, 7);
    expect_entry(request, 4, 8'd0, 32'h3);
    list.delete();
    list.push_back(read_of(R_SPI_A_STATUS));
    list.push_back(read_of(R_SPI_A_RX));
    ask(request, 1, number(), list, 26800.0, ANSWER_DUE, "SPI A, after the refused start");
    expect_entry(request, 0, 8'd0, 32'h2);
    expect_entry(request, 1, 8'd0, 32'h1357_9BDF);
    wait_slot(27600.0);
    u_spi_a.set_format(2, 7);
    u_spi_a.expect_word(32'h55);
    u_spi_a.reply_with(32'h2A);
    list.delete();
    list.push_back(write_of(R_SPI_A_CMD, 32'h1));
    ask(request, 1, number(), list, 27600.0, ANSWER_DUE, "SPI A, 7 bits with the settings written while busy");
    list.delete();
    list.push_back(read_of(R_SPI_A_STATUS));
    list.push_back(read_of(R_SPI_A_RX));
    ask(request, 1, number(), list, 28400.0, ANSWER_DUE, "SPI A, status after the accepted start");
    expect_entry(request, 0, 8'd0, 32'h0);
    expect_entry(request, 1, 8'd0, 32'h2A);
    serial_counts(u_spi_a.transfers, 3, "SPI A");
    serial_counts(u_spi_b.transfers, 1, "SPI B");
  endtask

  function automatic void serial_counts(int seen, int count, string what);
    if (seen != count) fail($sformatf("%s: %0d transfers at the pins, expected %0d", what, seen, count));
  endfunction

  // serial_mdio: clause 22 reads and writes of both PHYs, the read data in MDIO_STATUS
  task automatic test_serial_mdio();
    entry_t list [$];
    int     request;

    u_mdio_1.registers[2] = 16'h0141;
    u_mdio_1.registers[0] = 16'h3100;
    u_mdio_2.registers[0] = 16'h3100;
    u_mdio_2.registers[3] = 16'h0DD1;

    // Read PHY 1 at the reset divider of 7, 2.5 MHz
    list.push_back(read_of(R_MDIO_CTRL));
    list.push_back(write_of(R_MDIO_ADDR, 32'h0102));
    list.push_back(write_of(R_MDIO_CMD, 32'h1));
    list.push_back(read_of(R_MDIO_STATUS));
    ask(request, 1, number(), list, 22000.0, ANSWER_DUE, "MDIO read of PHY 1 register 2");
    expect_entry(request, 0, 8'd0, 32'd7);
    expect_entry(request, 3, 8'd0, 32'h1, 32'h3);
    list.delete();
    list.push_back(read_of(R_MDIO_STATUS));
    ask(request, 1, number(), list, 23400.0, ANSWER_DUE, "MDIO status after the read");
    expect_entry(request, 0, 8'd0, 32'h0141_0000);

    // Write PHY 2 register 0
    list.delete();
    list.push_back(write_of(R_MDIO_WDATA, 32'h1140));
    list.push_back(write_of(R_MDIO_ADDR, 32'h0200));
    list.push_back(write_of(R_MDIO_CMD, 32'h2));
    ask(request, 1, number(), list, 24200.0, ANSWER_DUE, "MDIO write of PHY 2 register 0");
    expect_reply(request, 8'h00, 3);

    // Read it back at a divider of 9, 2 MHz, with a command refused while busy
    wait_slot(25600.0);
    u_mdio_1.divider = 9;
    u_mdio_2.divider = 9;
    list.delete();
    list.push_back(write_of(R_MDIO_CTRL, 32'd9));
    list.push_back(write_of(R_MDIO_CMD, 32'h1));
    list.push_back(write_of(R_MDIO_CMD, 32'h2));
    list.push_back(read_of(R_MDIO_STATUS));
    ask(request, 1, number(), list, 25600.0, ANSWER_DUE, "MDIO read of PHY 2 register 0 at 2 MHz");
    expect_entry(request, 3, 8'd0, 32'h0141_0003);
    list.delete();
    list.push_back(read_of(R_MDIO_STATUS));
    ask(request, 1, number(), list, 27200.0, ANSWER_DUE, "MDIO status after the refused command");
    expect_entry(request, 0, 8'd0, 32'h1140_0002);

    // No PHY answers at address 5, so the pulled-up line reads as ones
    list.delete();
    list.push_back(write_of(R_MDIO_ADDR, 32'h0503));
    list.push_back(write_of(R_MDIO_CMD, 32'h1));
    ask(request, 1, number(), list, 28000.0, ANSWER_DUE, "MDIO read of address 5");
    list.delete();
    list.push_back(read_of(R_MDIO_STATUS));
    ask(request, 1, number(), list, 29600.0, ANSWER_DUE, "MDIO status after the read of address 5");
    expect_entry(request, 0, 8'd0, 32'hFFFF_0000);

    // Each PHY saw its own frames only
    if (u_mdio_1.registers[0] != 16'h3100) fail("PHY 1 register 0 changed by a write to PHY 2");
    if (u_mdio_2.registers[0] != 16'h1140) fail($sformatf("PHY 2 register 0 is %04h after the write of 1140",
                                                          u_mdio_2.registers[0]));
    serial_counts(u_mdio_1.frames.size(), 1, "PHY 1");
    serial_counts(u_mdio_2.frames.size(), 2, "PHY 2");
  endtask

  // serial_dac: manual codes, codes that meet a running transfer, and the return to the loop
  task automatic test_serial_dac();
    entry_t list [$];
    int     request, earlier;

    list.push_back(read_of(R_DAC_CTRL));
    list.push_back(read_of(R_LOOP_CTRL));
    list.push_back(read_of(R_DAC_CODE));
    list.push_back(read_of(R_DAC_STATUS));
    ask(request, 1, number(), list, 22000.0, ANSWER_DUE, "DAC settings after reset");
    earlier = u_dac.transfers;
    expect_entry(request, 0, 8'd0, 32'h0018_0001);
    expect_entry(request, 1, 8'd0, 32'h1);
    expect_entry(request, 2, 8'd0, 32'h8000);
    expect_entry(request, 3, 8'd0, 32'h0);

    // Manual control sends DAC_MANUAL at once, and again on every write
    u_dac.expect_word(32'h8000);
    u_dac.expect_word(32'h1234);
    list.delete();
    list.push_back(write_of(R_LOOP_CTRL, 32'h0));
    list.push_back(write_of(R_DAC_MANUAL, 32'h1234));
    ask(request, 1, number(), list, 22600.0, ANSWER_DUE, "manual DAC code");
    list.delete();
    list.push_back(read_of(R_DAC_CODE));
    list.push_back(read_of(R_DAC_STATUS));
    ask(request, 1, number(), list, 23200.0, ANSWER_DUE, "DAC code after the manual write");
    expect_entry(request, 0, 8'd0, 32'h1234);
    expect_entry(request, 1, 8'd0, 32'h0);

    // Codes that come during a transfer: only the newest is sent when it ends
    u_dac.expect_word(32'h1111);
    u_dac.expect_word(32'h3333);
    list.delete();
    list.push_back(write_of(R_DAC_MANUAL, 32'h1111));
    list.push_back(read_of(R_DAC_STATUS));
    list.push_back(write_of(R_DAC_MANUAL, 32'h2222));
    list.push_back(write_of(R_DAC_MANUAL, 32'h3333));
    ask(request, 1, number(), list, 23800.0, ANSWER_DUE, "three DAC codes in a row");
    expect_entry(request, 1, 8'd0, 32'h1);
    list.delete();
    list.push_back(read_of(R_DAC_CODE));
    ask(request, 1, number(), list, 24400.0, ANSWER_DUE, "DAC code after three in a row");
    expect_entry(request, 0, 8'd0, 32'h3333);

    // Back to the loop, which sends its own code at once
    u_dac.expect_word(32'h8000);
    list.delete();
    list.push_back(write_of(R_LOOP_CTRL, 32'h1));
    ask(request, 1, number(), list, 25000.0, ANSWER_DUE, "DAC back to the loop");
    list.delete();
    list.push_back(read_of(R_DAC_CODE));
    ask(request, 1, number(), list, 25600.0, ANSWER_DUE, "DAC code of the loop");
    expect_entry(request, 0, 8'd0, 32'h8000);
    serial_counts(u_dac.transfers - earlier, 5, "DAC");
  endtask

  // serial_dac_frame: DAC_CTRL sets the divider, the prefix and the length of the next frames
  task automatic test_serial_dac_frame();
    entry_t list [$];
    int     request, earlier;

    // A frame of 20 bits, {prefix, code} cut to its low bits, at 5 MHz
    list.push_back(write_of(R_LOOP_CTRL, 32'h0));
    list.push_back(write_of(R_DAC_CTRL, 32'h0014_A503));
    list.push_back(read_of(R_DAC_CTRL));
    ask(request, 1, number(), list, 22000.0, ANSWER_DUE, "DAC_CTRL for 20 bits at 5 MHz");
    expect_entry(request, 2, 8'd0, 32'h0014_A503);
    wait_slot(22600.0);
    earlier = u_dac.transfers;
    u_dac.set_format(3, 20);
    u_dac.expect_word(32'h0005_5A5A);
    list.delete();
    list.push_back(write_of(R_DAC_MANUAL, 32'h5A5A));
    ask(request, 1, number(), list, 22600.0, ANSWER_DUE, "DAC code in a frame of 20 bits");

    // A frame of 16 bits carries the code alone, at 2.5 MHz
    wait_slot(23400.0);
    u_dac.set_format(7, 16);
    u_dac.expect_word(32'h0000_C3C3);
    list.delete();
    list.push_back(write_of(R_DAC_CTRL, 32'h0010_0007));
    list.push_back(write_of(R_DAC_MANUAL, 32'hC3C3));
    ask(request, 1, number(), list, 23400.0, ANSWER_DUE, "DAC code in a frame of 16 bits");
    list.delete();
    list.push_back(read_of(R_DAC_CODE));
    ask(request, 1, number(), list, 24200.0, ANSWER_DUE, "DAC code after the short frames");
    expect_entry(request, 0, 8'd0, 32'hC3C3);
    serial_counts(u_dac.transfers - earlier, 2, "DAC");
  endtask

  // Time tests: the loop's codes at the DAC pins, its registers mid-second and the time flags of the uplink
  // A master second of the plan is second_cycles ctl cycles, not 40,000,000. The PPS errors, DAC codes, states and
  // slew are those of full seconds, and only the spacing of the edges and of the holdover count is shortened.
  task automatic test_time();
    entry_t list [$];
    int     request, count, last;

    foreach (time_reads[r]) begin
      int second;

      second = time_reads[r];
      list.delete();
      if (r == 0 && loop_slew != 328) list.push_back(write_of(R_LOOP_SLEW, 32'(loop_slew)));
      list.push_back(read_of(R_TIME_STATUS));
      list.push_back(read_of(R_PPS_ERROR));
      list.push_back(read_of(R_PPS_COUNT));
      list.push_back(read_of(R_DAC_CODE));
      list.push_back(read_of(R_HOLDOVER_SECONDS));

      // Read after the middle of the second, when a missing edge has been noticed
      ask(request, 1, number(), list, slot_of(pps_ps + (real'(second) + 0.6) * real'(second_cycles) * ctl_ps),
          ANSWER_DUE, $sformatf("time registers in second %0d", second));
      if (!answered(request)) continue;
      count = 0;
      last  = -1;
      for (int k = 0; k <= second; k++) begin
        if (!time_plan[k].present) continue;
        count++;
        last = k;
      end
      expect_entry(request, list.size() - 5, 8'd0,
                   (32'(time_plan[second].agreeing) << 8) | 32'h8 | 32'(time_plan[second].state), 32'h0F3F);
      expect_entry(request, list.size() - 4, 8'd0, 32'(time_plan[last].error), last > 0 ? '1 : '0);
      expect_entry(request, list.size() - 3, 8'd0, 32'(count));
      expect_entry(request, list.size() - 2, 8'd0, 32'(time_plan[second].code));
      expect_entry(request, list.size() - 1, 8'd0, 32'(held_seconds(second)), held_seconds(second) >= 0 ? '1 : '0);
      note($sformatf("second %0d: TIME_STATUS %03h, PPS_ERROR %0d, PPS_COUNT %0d, DAC_CODE %04h, HOLDOVER_SECONDS %0d",
                     second, reply_entry(request, list.size() - 5).data,
                     $signed(reply_entry(request, list.size() - 4).data), reply_entry(request, list.size() - 3).data,
                     reply_entry(request, list.size() - 2).data, reply_entry(request, list.size() - 1).data));
    end
  endtask

  // Seconds since the last edge that drove the loop, when only missing edges follow it, else -1
  function automatic int held_seconds(int second);
    for (int k = second; k >= 0; k--) begin
      if (k == 0 || (time_plan[k].present && time_plan[k].error <= loop_window && time_plan[k].error >= -loop_window))
        return second - k;
      if (time_plan[k].present) return -1;
    end
    return -1;
  endfunction

  // DAC words of the plan, each in its own second, after the one sent at power-up
  function automatic void check_time_dac();
    int  word, first;
    real start, stop;

    first = u_dac.words.size() > 0 && u_dac.ends_ps[0] < pps_ps && u_dac.words[0] == 32'h8000 ? 1 : 0;
    word  = first;
    foreach (time_plan[k]) begin
      if (!time_plan[k].sent) continue;
      start = pps_ps + (real'(k) - 0.25) * real'(second_cycles) * ctl_ps;
      stop  = pps_ps + (real'(k) + 0.75) * real'(second_cycles) * ctl_ps;
      if (word >= u_dac.words.size()) begin
        fail($sformatf("DAC: no word for second %0d, expected code %04h", k, time_plan[k].code));
        return;
      end
      if (u_dac.words[word] != 32'(time_plan[k].code) || u_dac.ends_ps[word] < start || u_dac.ends_ps[word] > stop)
        fail($sformatf("DAC: word %0d is %04h at %0.3f us, expected code %04h of second %0d, %0.3f to %0.3f us",
                       word, u_dac.words[word], u_dac.ends_ps[word] / 1.0e6, time_plan[k].code, k, start / 1.0e6,
                       stop / 1.0e6));
      word++;
    end
    if (word != u_dac.words.size())
      fail($sformatf("DAC: %0d words, expected %0d", u_dac.words.size(), word));
    else
      note($sformatf("DAC: %0d words, every code of the plan in its second", word - first));
  endfunction

  // Uplink time flags against the loop state, away from the instants where it changes
  function automatic void check_time_flags();
    real      change_ps [$];
    int       state_at [$];
    int       checked, state;
    real      open_ps, margin_ps;
    ul_seen_t seen;

    for (int k = 1; k < time_plan.size(); k++) begin
      if (flags_of(time_plan[k].state) == flags_of(time_plan[k - 1].state)) continue;
      change_ps.push_back(time_plan[k].present ? edge_ps(k)
                          : pps_ps + (real'(k) + 0.5) * real'(second_cycles) * ctl_ps);
      state_at.push_back(time_plan[k].state);
    end
    margin_ps = 2.0 * FRAME_GRID * sample_ps;
    checked   = 0;
    for (int p = 0; p < 2; p++) begin
      longint times [$];

      if (p == 0) foreach (u_phy_0.ul_seen[t]) times.push_back(t);
      else foreach (u_phy_1.ul_seen[t]) times.push_back(t);
      foreach (times[n]) begin
        bit near;

        seen    = p == 0 ? u_phy_0.ul_seen[times[n]] : u_phy_1.ul_seen[times[n]];
        open_ps = slot_ps(2.0 * real'(times[n]) + 90.0);
        near    = 1'b0;
        state   = time_plan[0].state;
        foreach (change_ps[c]) begin
          if (open_ps > change_ps[c] - margin_ps && open_ps < change_ps[c] + margin_ps) near = 1'b1;
          if (open_ps >= change_ps[c]) state = state_at[c];
        end
        if (near) continue;
        checked++;
        if (((seen.flags >> 4) & 3) != flags_of(state))
          fail($sformatf("uplink %0d of port %0d: time flags %0d, expected %0d for loop state %0d", times[n], p,
                         (seen.flags >> 4) & 3, flags_of(state), state));
      end
    end
    note($sformatf("uplink time flags of %0d frames against the loop state", checked));
  endfunction

  function automatic int flags_of(int state);
    return state == 2 ? 1 : state == 3 ? 2 : 0;
  endfunction

  // ctl reset test: a commanded reset with a run of requests right behind it
  task automatic test_reset_ctl();
    entry_t list [$];
    int     first, command, burst [8], late;
    longint drops_before;
    real    rise, fall;
    int     dropped_low, dropped_high;

    list.push_back(read_of(R_RX_CTL_DROP));
    ask(first, 1, number(), list, 29000.0, ANSWER_DUE, "RX_CTL_DROP before the reset");
    drops_before = answered(first) ? reply_entry(first, 0).data : 0;

    // Reset, and eight requests back to back behind it
    wait_slot(29400.0);
    list.delete();
    list.push_back(write_of(R_SCRATCH, 32'h5A5A_0004));
    list.push_back(write_of(R_RESET_CMD, 32'h1));
    command = control(1, number(), list, $realtime, ANSWER_MAY, "RESET_CMD of the bench");
    list.delete();
    list.push_back(read_of(R_SCRATCH));
    foreach (burst[k]) burst[k] = control(1, number(), list, $realtime, ANSWER_MAY, $sformatf("request %0d behind the reset", k));
    #(150us);

    // Requests queued before the reset are lost, those during it dropped, those after it executed
    if (!reset_span(D_CTL, request_start_ps[command], rise, fall)) begin
      fail("the bench's RESET_CMD did not reset the control path");
      return;
    end
    note($sformatf("control path reset from %0.3f to %0.3f us", rise / 1.0e6, fall / 1.0e6));
    if (answered(command)) begin
      expect_reply(command, 8'h00, 2);
      expect_entry(command, 1, 8'd0, 32'h1);
    end
    dropped_low  = 0;
    dropped_high = 0;
    foreach (burst[k]) begin
      real start, finish;

      start  = request_start_ps[burst[k]];
      finish = request_end_ps[burst[k]];
      note($sformatf("%s on the wire from %0.3f to %0.3f us, %s", request_label[burst[k]], start / 1.0e6,
                     finish / 1.0e6, answered(burst[k]) ? "answered" : "not answered"));
      if (finish < rise - MARGIN_PS) begin
        if (answered(burst[k])) fail($sformatf("%s was queued before the ctl reset and answered", request_label[burst[k]]));
      end else if (start < fall + HOLD_PS - MARGIN_PS && finish > rise + MARGIN_PS) begin
        if (answered(burst[k])) fail($sformatf("%s came during the ctl reset and was answered", request_label[burst[k]]));
        dropped_low++;
      end else if (start > fall + HOLD_PS + MARGIN_PS) begin
        if (!answered(burst[k])) fail($sformatf("%s came %0.2f us after the ctl reset and was not answered",
                                                request_label[burst[k]], (start - fall) / 1.0e6));
        expect_reply(burst[k], 8'h00, 1);
        expect_entry(burst[k], 0, 8'd0, 32'h5A5A_0004);
      end else if (answered(burst[k])) begin
        expect_entry(burst[k], 0, 8'd0, 32'h5A5A_0004);
      end else begin
        dropped_high++;
      end
    end

    // Requests that came during the reset are counted
    list.delete();
    list.push_back(read_of(R_RX_CTL_DROP));
    list.push_back(read_of(R_SCRATCH));
    ask(late, 1, number(), list, 32000.0 - 1500.0, ANSWER_DUE, "RX_CTL_DROP after the reset");
    if (answered(late)) begin
      longint dropped;

      dropped = longint'(reply_entry(late, 0).data) - drops_before;
      if (dropped < dropped_low || dropped > dropped_high + dropped_low)
        fail($sformatf("RX_CTL_DROP rose by %0d over the ctl reset, expected %0d to %0d", dropped, dropped_low,
                       dropped_high + dropped_low));
      expect_entry(late, 1, 8'd0, 32'h5A5A_0004);
    end
  endtask

  // Latency test: a reset of each domain, each followed by an impulse whose stamp-to-pin latency is measured
  longint bench_impulses [2][$];

  // Send an impulse frame for the next frame time far enough ahead and apart from the last impulse,
  // and wait until it is on the wire, so that the next reset cannot cut it
  task automatic impulse_after(int port, longint earliest = 0);
    longint stamp;

    stamp = frame_floor(slot_of($realtime) / 2.0 + SEND_AHEAD) + FRAME_STAMPS;
    if (stamp < earliest) stamp = earliest;
    if (bench_impulses[port].size() != 0 && stamp < bench_impulses[port][$] + 3 * FRAME_STAMPS)
      stamp = frame_floor(real'(bench_impulses[port][$] + 3 * FRAME_STAMPS)) + FRAME_STAMPS;
    wait_slot(2.0 * (stamp - SEND_AHEAD));
    downlink(port, stamp, impulse_block, $realtime, 2);
    impulses.push_back('{port: port, stamp: stamp + impulse_line});
    bench_impulses[port].push_back(stamp + impulse_line);
    #(20us);
  endtask

  task automatic hold_and_release(int domain, real hold_slot, real release_slot);
    entry_t list [$];
    int     request;

    // The response to an eth_tx hold falls while eth_tx is in reset and is not sent
    list.push_back(write_of(R_RESET_CTRL, 32'(1) << domain));
    wait_slot(hold_slot);
    request = control(1, number(), list, $realtime, domain == D_ETH_TX ? ANSWER_MAY : ANSWER_DUE,
                      $sformatf("%s hold", domain_name(domain)));

    // A release inside a pulse of eth_tx would lose its response, so it comes after the pulse
    if (domain == D_ETH_TX) begin
      wait_reset(D_ETH_TX, 1'b1);
      if (release_slot < slot_of($realtime) + 150.0) release_slot = slot_of($realtime) + 150.0;
    end
    list.delete();
    list.push_back(write_of(R_RESET_CTRL, 32'h0));
    ask(request, 1, number(), list, release_slot, ANSWER_DUE, $sformatf("%s release", domain_name(domain)));
    expect_entry(request, 0, 8'd0, 32'h0);
  endtask

  task automatic test_latency();
    entry_t list [$];
    int     request;
    real    rise, fall;
    longint stamp;

    if (impulse_block < 0) begin
      fail("bench: no impulse block in the downlink pool");
      return;
    end
    hold_and_release(D_TRX_A, 38500.0, 39000.0);
    impulse_after(0);
    hold_and_release(D_TRX_B, 39500.0, 40000.0);
    impulse_after(1);
    hold_and_release(D_ETH_TX, 40500.0, 41000.0);
    impulse_after(0);

    // eth_rx0 carries the requests, so one request sets its bit and clears it
    // The reset then comes inside the request or as a pulse after it, and the impulse waits for the release.
    list.push_back(write_of(R_RESET_CTRL, 32'(1) << D_ETH_RX0));
    repeat (20) list.push_back(read_of(R_RX_GOOD));
    list.push_back(write_of(R_RESET_CTRL, 32'h0));
    ask(request, 1, number(), list, 41500.0, ANSWER_DUE, "eth_rx0 hold and release");
    #(1us);
    while (domain_resets[D_ETH_RX0] === 1'b1) #(100ns);
    impulse_after(0);
    hold_and_release(D_ETH_RX1, 42000.0, 42500.0);
    impulse_after(1);
    list.delete();
    list.push_back(write_of(R_RESET_CMD, 32'h1));
    ask(request, 1, number(), list, 43000.0, ANSWER_MAY, "ctl reset");
    impulse_after(0);

    // The read side clears the buffer for one lap after a datapath reset, so the last impulse comes after it,
    // and the reset comes after every earlier impulse has left
    begin
      real after;

      after = 0.0;
      for (int p = 0; p < 2; p++)
        if (2.0 * (bench_impulses[p][$] + DL_DELAY) + 600.0 > after) after = 2.0 * (bench_impulses[p][$] + DL_DELAY) + 600.0;
      if (after < slot_of($realtime)) after = slot_of($realtime);
      hold_and_release(D_DSP, after, after + 500.0);
    end
    if (!reset_span(D_DSP, traffic_ps, rise, fall)) begin
      fail("the datapath reset was not seen");
      return;
    end
    stamp = frame_floor(slot_of(fall) / 2.0 + 8192.0) + 2 * FRAME_STAMPS;
    impulse_after(0, stamp);
    impulse_after(1, stamp);
    end_ps = slot_ps(2.0 * (bench_impulses[1][$] + DL_DELAY) + 600.0);
  endtask

  // jitter_buffer_tag_wrap: after the downlink stops, every read plays zero and counts one underrun per channel,
  // also where the tag of the last words written comes round again
  task automatic test_tag_wrap();
    entry_t list [$];
    int     request [3];
    longint period, count [3][4], low, high;
    real    slot [3];

    period  = longint'(1) << (13 + BUFFER_TAG_W);
    slot[0] = 2.0 * (wrap_last + DL_DELAY) + 800.0;
    slot[1] = 2.0 * (wrap_last + period + DL_DELAY) + 800.0;
    slot[2] = slot_of(end_ps) - 1500.0;
    for (int p = 0; p < 2; p++) begin
      list.push_back(read_of(16'h0C03 + 16'(p) * PORT_B));
      list.push_back(read_of(16'h0C04 + 16'(p) * PORT_B));
    end
    for (int k = 0; k < 3; k++) begin
      ask(request[k], 1, number(), list, slot[k], ANSWER_DUE, $sformatf("underrun counts %0d", k + 1));
      if (!answered(request[k])) return;
      for (int c = 0; c < 4; c++) begin
        expect_entry(request[k], c, 8'd0, 32'h0, 32'h0);
        count[k][c] = reply_entry(request[k], c).data;
      end
    end
    note($sformatf("tag period %0d stamps, the last downlink stamp %0d comes round at read position %0d", period,
                   wrap_last, wrap_last + period));
    for (int k = 1; k < 3; k++) begin
      low  = stamp_of(request_end_ps[request[k]]) - reply_time[request[k - 1]];
      high = reply_time[request[k]] - stamp_of(request_end_ps[request[k - 1]]);
      for (int c = 0; c < 4; c++)
        if (count[k][c] - count[k - 1][c] < low || count[k][c] - count[k - 1][c] > high)
          fail($sformatf("channel %0d counted %0d underruns between reads %0d and %0d, expected %0d to %0d, one a stamp",
                         c, count[k][c] - count[k - 1][c], k, k + 1, low, high));
    end
  endtask

  // bridge_in_reset: accesses to a domain held in reset complete at once with no effect
  typedef struct {
    int          domain;
    logic [15:0] readable;      // a register with a known value
    logic [31:0] value;
    logic [31:0] mask;
    logic [15:0] unlisted;      // no register at this offset of the domain's range
    logic [15:0] writable;
    logic [31:0] written;
    logic [31:0] reset_value;
  } target_t;

  function automatic target_t target_of(int domain);
    case (domain)
      D_ETH_TX:  return '{domain, R_MAC_SOURCE_LO, 32'h5248_0000, '1, 16'h0CC9, R_MAC_PEER_HI, 32'h1234, 32'hFFFF};
      D_SDRAM:   return '{domain, R_READ_STATUS, 32'h0, 32'hFFFF_FFF7, 16'h0E90, R_READ_OFFSET, 32'h100, 32'h0};
      D_ETH_RX0: return '{domain, R_RX_GOOD, 32'h0, 32'h0, 16'h0C90, R_RX_CLEAR, 32'h0, 32'h0};
      D_ETH_RX1: return '{domain, R_RX_GOOD | PORT_B, 32'h0, 32'h0, 16'h0D90, R_RX_CLEAR | PORT_B, 32'h0, 32'h0};
      D_TRX_A:   return '{domain, R_LEAD, 32'h3, 32'hFF, 16'h0205, R_PORT_STATE, 32'h0, 32'h0};
      D_TRX_B:   return '{domain, R_LEAD | PORT_B, 32'h3, 32'hFF, 16'h0305, R_PORT_STATE | PORT_B, 32'h0, 32'h0};
      default:   return '{domain, R_RX_GAIN, RX_GAIN_RESET, 32'h0, 16'h0403, R_RX_AGC_TARGET, 32'd300, 32'd399};
    endcase
  endfunction

  task automatic test_bridge_in_reset();
    int      order [5];
    entry_t  list [$];
    int      request, pulse, during, again;
    longint  serial;
    target_t t;
    bit      bridged;
    string   what;

    // eth_tx releases itself, so its accesses run in a request during the pulse
    // That response falls in the reset, and its repeat after the pulse brings the stored copy.
    t    = target_of(D_ETH_TX);
    what = "accesses to eth_tx in reset";
    list.delete();
    list.push_back(read_of(t.readable));
    list.push_back(write_of(R_RESET_CTRL, 32'h2));
    wait_slot(22500.0);
    pulse = control(1, number(), list, $realtime, ANSWER_MAY, "eth_tx pulse");
    wait_wire(pulse);
    wait_reset(D_ETH_TX, 1'b0);
    #(4us);
    list.delete();
    list.push_back(read_of(t.readable));
    list.push_back(read_of(t.unlisted));
    list.push_back(write_of(t.writable, t.written));
    list.push_back(read_of(t.readable));
    serial = number();
    during = control(1, serial, list, $realtime, ANSWER_NONE, what);
    wait_reset(D_ETH_TX, 1'b1);
    #(5us);
    again = control(1, serial, list, $realtime, ANSWER_DUE, $sformatf("%s, repeated after the pulse", what));
    wait_reply(again, 120.0);
    expect_reply(again, FLAG_REPLAYED, 4);
    expect_entry(again, 0, 8'd1, 32'h0);
    expect_entry(again, 1, 8'd1, 32'h0);
    expect_entry(again, 2, 8'd1, t.written);
    expect_entry(again, 3, 8'd1, 32'h0);
    list.delete();
    list.push_back(read_of(t.writable));
    list.push_back(read_of(t.readable));
    list.push_back(read_of(t.unlisted));
    ask(request, 1, number(), list, slot_of($realtime) + 200.0, ANSWER_DUE, $sformatf("%s, read back", what));
    expect_entry(request, 0, 8'd0, t.reset_value);
    expect_entry(request, 1, 8'd0, t.value, t.mask);
    expect_entry(request, 2, 8'd3, 32'h0);

    // The other domains are held and released inside one request
    note("accesses to eth_rx0 in reset cannot be made, because every request arrives through eth_rx0");
    order = '{D_SDRAM, D_ETH_RX1, D_TRX_A, D_TRX_B, D_DSP};
    foreach (order[k]) begin
      t       = target_of(order[k]);
      bridged = t.domain != D_TRX_A && t.domain != D_TRX_B;
      what    = $sformatf("accesses to %s in reset", domain_name(t.domain));
      list.delete();
      list.push_back(read_of(t.readable));
      list.push_back(write_of(R_RESET_CTRL, 32'(1) << t.domain));
      list.push_back(read_of(t.readable));
      list.push_back(read_of(t.unlisted));
      list.push_back(write_of(t.writable, t.written));
      list.push_back(read_of(t.readable));
      list.push_back(write_of(R_RESET_CTRL, 32'h0));
      ask(request, 1, number(), list, 25000.0 + 1000.0 * k, ANSWER_DUE, what);
      expect_reply(request, 8'h00, list.size());
      expect_entry(request, 0, 8'd0, t.value, t.domain == D_DSP ? 32'h0 : t.mask);
      expect_entry(request, 1, 8'd0, 32'(1) << t.domain);
      if (bridged) begin
        expect_entry(request, 2, 8'd1, 32'h0);
        expect_entry(request, 3, 8'd1, 32'h0);
        expect_entry(request, 4, 8'd1, t.written);
        expect_entry(request, 5, 8'd1, 32'h0);
      end else begin
        expect_entry(request, 2, 8'd0, t.value, t.mask);
        expect_entry(request, 3, 8'd3, 32'h0);
        expect_entry(request, 5, 8'd0, t.value, t.mask);
      end
      expect_entry(request, 6, 8'd0, 32'h0);
      expect_quick(request, 1.0 * list.size());

      // The write must not land after the release either
      list.delete();
      list.push_back(read_of(t.writable));
      list.push_back(read_of(t.readable));
      list.push_back(read_of(t.unlisted));
      ask(request, 1, number(), list, 25400.0 + 1000.0 * k, ANSWER_DUE, $sformatf("%s, read back", what));
      if (bridged) expect_entry(request, 0, 8'd0, t.reset_value);
      expect_entry(request, 1, 8'd0, t.domain == D_DSP ? RX_GAIN_RESET : t.value,
                   t.domain == D_DSP ? 32'h0 : t.mask);
      expect_entry(request, 2, 8'd3, 32'h0);
    end
  endtask

  // bridge_first_cycle: accesses from the first ctl cycle after each bridged domain's release
  task automatic test_bridge_first_cycle();
    int      order [3];
    entry_t  list [$];
    int      request, status;
    target_t t;
    string   what;

    note("eth_tx and eth_rx0 release themselves 1,024 ctl cycles after the writing request, so no request can place an access in the first cycle after their release");
    order = '{D_SDRAM, D_ETH_RX1, D_DSP};
    foreach (order[k]) begin
      t    = target_of(order[k]);
      what = $sformatf("accesses right after the %s release", domain_name(t.domain));
      list.delete();
      list.push_back(write_of(R_RESET_CTRL, 32'(1) << t.domain));
      list.push_back(write_of(R_RESET_CTRL, 32'h0));
      list.push_back(write_of(t.writable, t.written));
      repeat (6) list.push_back(read_of(t.writable));
      repeat (16) list.push_back(read_of(t.readable));
      ask(request, 1, number(), list, 22500.0 + 1000.0 * k, ANSWER_DUE, what);
      expect_reply(request, 8'h00, list.size());
      expect_entry(request, 0, 8'd0, 32'(1) << t.domain);
      expect_entry(request, 1, 8'd0, 32'h0);
      expect_quick(request, 1.0 * list.size());
      if (!answered(request)) continue;

      // The first write lands or has no effect, and the reads agree with its status
      status = reply_entry(request, 2).status;
      if (status != 0 && status != 1) begin
        fail($sformatf("response to %s: the write after the release has status %0d", what, status));
        continue;
      end
      expect_entry(request, 2, 8'(status), t.written);
      if (status == 0) for (int n = 3; n < 9; n++) expect_entry(request, n, 8'd0, t.written);
      else expect_release(request, 3, 6, t.reset_value, '1, 4, $sformatf("%s, first write without effect", what));
      expect_release(request, 9, 16, t.domain == D_DSP ? RX_GAIN_RESET : t.value, t.mask, status == 0 ? 1 : 16, what);
    end
  endtask

  // bridge_clock_stopped: RXC1 stops, accesses to port 1 time out once and then end at once, and the control channel lives on
  task automatic test_bridge_clock_stopped();
    entry_t list [$];
    int     request;
    longint losses_before;
    real    limit;
    bit     out;

    list.push_back(read_of(R_RXC_LOSS));
    list.push_back(read_of(R_RX_GOOD | PORT_B));
    ask(request, 1, number(), list, 22000.0, ANSWER_DUE, "port 1 before RXC1 stops");
    expect_entry(request, 1, 8'd0, 32'h0, 32'h0);
    losses_before = answered(request) ? reply_entry(request, 0).data : 0;

    // The first access waits out the time-out, the next ones find the bridge recovering
    list.delete();
    list.push_back(read_of(R_RX_GOOD | PORT_B));
    list.push_back(read_of(R_RX_GOOD | PORT_B));
    list.push_back(read_of(R_SCRATCH));
    ask(request, 1, number(), list, 23000.0, ANSWER_DUE, "port 1 with RXC1 stopped");
    expect_reply(request, 8'h00, 3);
    expect_entry(request, 0, 8'd2, 32'h0);
    expect_entry(request, 1, 8'd1, 32'h0);
    expect_entry(request, 2, 8'd0, 32'h0);
    if (answered(request) && (run_us(request) < 6.4 || run_us(request) > 9.0))
      fail($sformatf("response to port 1 with RXC1 stopped: made %0.2f us after the request, expected the 6.4 us time-out and little more", run_us(request)));

    // Poll until the monitor takes the port out of service
    out   = 1'b0;
    limit = slot_ps(22600.0) + 700.0e6;
    while (!out && $realtime < limit) begin
      list.delete();
      list.push_back(read_of(R_CLOCK_STATUS));
      list.push_back(read_of(R_RESET_STATUS));
      list.push_back(read_of(R_RX_GOOD | PORT_B));
      ask(request, 1, number(), list, slot_of($realtime) + 1500.0, ANSWER_DUE, "port 1 state while RXC1 is stopped");
      if (!answered(request)) continue;
      expect_entry(request, 2, 8'd1, 32'h0);
      expect_quick(request, 3.0);
      out = reply_entry(request, 0).data[D_ETH_RX1] == 1'b0;
      if (out && reply_entry(request, 1).data[D_ETH_RX1] != 1'b1)
        fail("RESET_STATUS does not show eth_rx1 in reset while its clock is out of service");
    end
    if (!out) begin
      fail("RXC1 stopped, but CLOCK_STATUS never showed it out of service");
      return;
    end
    note("the RXC monitor has taken port 1 out of service");

    // Start RXC1 again and poll until port 1 answers again
    rxc_events[1].push_back('{time_ps: $realtime + 20.0e6, kind: 0, ppm: -90});
    out   = 1'b1;
    limit = $realtime + 1100.0e6;
    while (out && $realtime < limit) begin
      list.delete();
      list.push_back(read_of(R_CLOCK_STATUS));
      list.push_back(read_of(R_RX_GOOD | PORT_B));
      list.push_back(read_of(R_RXC_LOSS));
      ask(request, 1, number(), list, slot_of($realtime) + 1500.0, ANSWER_DUE, "port 1 state after RXC1 returns");
      if (!answered(request)) continue;
      expect_quick(request, 3.0);
      out = reply_entry(request, 1).status != 0;
      if (out && reply_entry(request, 1).status != 1)
        fail($sformatf("port 1 access after RXC1 returns: status %0d", reply_entry(request, 1).status));
    end
    if (out) begin
      fail("RXC1 returned, but port 1 accesses never returned status 0");
      return;
    end
    if (reply_entry(request, 0).data[D_ETH_RX1] != 1'b1) fail("port 1 answers, but CLOCK_STATUS shows RXC1 unusable");
    if (reply_entry(request, 2).data[31:16] != 16'(losses_before[31:16] + 1))
      fail($sformatf("RXC_LOSS of port 1 is %0d, expected %0d", reply_entry(request, 2).data[31:16],
                     losses_before[31:16] + 1));
    end_ps = $realtime + 20.0e6;
  endtask

  // bridge_timeout_late_ack: RXC1 pauses for 20 us under a write, which must never land late
  task automatic test_bridge_timeout_late_ack();
    entry_t list [$];
    int     request;
    real    pause_ps, release_ps, rise, fall;
    int     count_low, count_high;

    // Pause 5 us after a monitor window ends, so that the window's end lies 300 us ahead
    wait_slot(21000.0);
    if (!reset_span(D_ETH_RX1, 0.0, rise, fall) || fall >= end_ps) begin
      fail("bench: eth_rx1 was never released after power-up");
      return;
    end
    release_ps = fall;
    pause_ps   = release_ps + 5.0e6;
    while (pause_ps < slot_ps(22500.0)) pause_ps += 12800.0 * ctl_ps;
    rxc_events[1].push_back('{time_ps: pause_ps, kind: 3, ppm: 0});
    rxc_events[1].push_back('{time_ps: pause_ps + 20.0e6, kind: 0, ppm: -90});
    clip(1, slot_of(pause_ps));
    end_ps = pause_ps + 110.0e6;

    list.push_back(read_of(R_RX_GOOD | PORT_B));
    ask(request, 1, number(), list, slot_of(pause_ps - 30.0e6), ANSWER_DUE, "RX_GOOD of port 1 before the pause");
    check_good_count(request, 0, release_ps);

    // The clear times out and the next access finds the bridge recovering
    list.delete();
    list.push_back(write_of(R_RX_CLEAR | PORT_B, 32'h7FF));
    list.push_back(read_of(R_RX_GOOD | PORT_B));
    ask(request, 1, number(), list, slot_of(pause_ps + 1.0e6), ANSWER_DUE, "clear of port 1 during the pause");
    expect_reply(request, 8'h00, 2);
    expect_entry(request, 0, 8'd2, 32'h7FF);
    expect_entry(request, 1, 8'd1, 32'h0);

    // After the pause the counters were never cleared, and no access gets the clear's acknowledge
    list.delete();
    repeat (24) list.push_back(read_of(R_RX_GOOD | PORT_B));
    ask(request, 1, number(), list, slot_of(pause_ps + 21.0e6), ANSWER_DUE, "RX_GOOD of port 1 after the pause");
    expect_release(request, 0, 24, 32'h0, 32'h0, 24, "reads after the pause");
    for (int n = 0; answered(request) && n < 24; n++)
      if (reply_entry(request, n).status == 0) check_good_count(request, n, release_ps);
    list.delete();
    list.push_back(read_of(R_RX_GOOD | PORT_B));
    ask(request, 1, number(), list, slot_of(pause_ps + 60.0e6), ANSWER_DUE, "RX_GOOD of port 1 later");
    check_good_count(request, 0, release_ps);
  endtask

  // RX_GOOD against the frames the PHY model completed since eth_rx1 left reset
  function automatic void check_good_count(int request, int n, real release_ps);
    int count_low, count_high;

    if (!answered(request)) return;
    count_low  = good_frames(1, release_ps, request_start_ps[request] - 5.0e6);
    count_high = good_frames(1, release_ps, reply_ps[request]);
    if (reply_entry(request, n).status != 0 || reply_entry(request, n).data < count_low
        || reply_entry(request, n).data > count_high)
      fail($sformatf("response to %s: entry %0d has status %0d and RX_GOOD %0d, expected status 0 and %0d to %0d",
                     request_label[request], n, reply_entry(request, n).status, reply_entry(request, n).data,
                     count_low, count_high));
  endfunction

  // settings_while_streaming: loads of receive and transmit settings on all four channels at one sample
  longint settings_load_time, settings_rx_done, settings_p;

  task automatic test_settings();
    entry_t list [$];
    int     request;

    settings_p = -1;
    list.push_back(read_of(R_TX_PIPELINE));
    list.push_back(read_of(R_LOAD_STATUS));
    ask(request, 1, number(), list, 21600.0, ANSWER_DUE, "TX_PIPELINE");
    expect_entry(request, 1, 8'd0, 32'h0);
    if (answered(request)) settings_p = 2 * longint'(reply_entry(request, 0).data[15:0]);

    // Manual receive gain on every channel at the next frame boundary
    list.delete();
    for (int c = 0; c < 4; c++) list.push_back(write_of(R_RX_MANUAL_GAIN + 16'(c) * 16'h0100, 32'd24));
    for (int c = 0; c < 4; c++) list.push_back(write_of(R_RX_CTRL + 16'(c) * 16'h0100, 32'h8C09));
    list.push_back(write_of(R_LOAD_CMD, 32'h1));
    ask(request, 1, number(), list, 23000.0, ANSWER_DUE, "manual receive gain, boundary load");
    expect_reply(request, 8'h00, list.size());
    list.delete();
    list.push_back(read_of(R_LOAD_DONE_TIME));
    list.push_back(read_of(R_LOAD_STATUS));
    ask(request, 1, number(), list, 24000.0, ANSWER_DUE, "LOAD_DONE_TIME of the boundary load");
    expect_entry(request, 1, 8'd0, 32'h0);
    settings_rx_done = answered(request) ? longint'(reply_entry(request, 0).data) : -1;
    if (settings_rx_done % FRAME_STAMPS != 0)
      fail($sformatf("the boundary load landed at time %0d, not on a frame boundary", settings_rx_done));

    // Half transmit gain and both CFR stages off on every channel at a programmed time
    settings_load_time = 15240;
    list.delete();
    for (int c = 0; c < 4; c++) list.push_back(write_of(R_TX_GAIN + 16'(c) * 16'h0100, 32'd8192));
    for (int c = 0; c < 4; c++) list.push_back(write_of(R_CFR_THRESHOLD + 16'(c) * 16'h0100, 32'hFFFF_FFFF));
    list.push_back(write_of(R_LOAD_TIME, 32'(settings_load_time)));
    list.push_back(write_of(R_LOAD_CMD, 32'h2));
    ask(request, 1, number(), list, 28500.0, ANSWER_DUE, "transmit gain and CFR thresholds, timed load");
    expect_reply(request, 8'h00, list.size());
    list.delete();
    list.push_back(read_of(R_LOAD_STATUS));
    ask(request, 1, number(), list, 28800.0, ANSWER_DUE, "LOAD_STATUS before the timed load");
    expect_entry(request, 0, 8'd0, 32'h1);
    list.delete();
    list.push_back(read_of(R_LOAD_DONE_TIME));
    list.push_back(read_of(R_LOAD_STATUS));
    list.push_back(read_of(R_TX_GAIN + 16'h0300));
    list.push_back(read_of(R_CFR_THRESHOLD + 16'h0200));
    ask(request, 1, number(), list, 31000.0, ANSWER_DUE, "LOAD_DONE_TIME of the timed load");
    expect_entry(request, 0, 8'd0, 32'(settings_load_time));
    expect_entry(request, 1, 8'd0, 32'h0);
    expect_entry(request, 2, 8'd0, 32'd8192);
    expect_entry(request, 3, 8'd0, 32'hFFFF_FFFF);
  endtask

  // Four channels with the same downlink samples must leave the same pin samples through the load
  function automatic void check_settings();
    longint first, last, changed [2], rx_switch [2], first_unequal, last_unequal;
    logic [47:0] a, b;
    int     unequal;
    ul_seen_t seen;

    first   = 2 * (SAME_FROM + DL_DELAY) + 300;
    last    = pins_check_last[0];
    unequal = 0;
    changed = '{-1, -1};
    for (longint s = first; s <= last; s++) begin
      if (!u_trx_a.got_at[0].exists(s) || !u_trx_b.got_at[0].exists(s)) begin
        fail($sformatf("settings: no port sample in slot %0d", s));
        break;
      end
      a = u_trx_a.got_at[0][s];
      b = u_trx_b.got_at[0][s];
      if (a[47:24] !== a[23:0] || b !== a) begin
        if (unequal == 0) first_unequal = s;
        last_unequal = s;
        unequal++;
      end
      if (s >= first + FRAME_GRID && changed[0] < 0 && u_trx_a.got_at[0].exists(s - FRAME_GRID)
          && u_trx_a.got_at[0][s - FRAME_GRID] !== a) changed[0] = s;
    end
    if (unequal != 0)
      fail($sformatf("settings: the four channels differ in %0d slots from slot %0d to %0d, the first %s %s and %s %s",
                     unequal, first_unequal, last_unequal, iq_text(u_trx_a.got_at[0][first_unequal][47:24]),
                     iq_text(u_trx_a.got_at[0][first_unequal][23:0]), iq_text(u_trx_b.got_at[0][first_unequal][47:24]),
                     iq_text(u_trx_b.got_at[0][first_unequal][23:0])));
    if (settings_p < 0) return;
    if (changed[0] < 0)
      fail("settings: the pins never changed after the timed load");
    else if (changed[0] < 2 * settings_load_time + settings_p - 300 || changed[0] > 2 * settings_load_time + settings_p + 300)
      fail($sformatf("settings: the pins change in slot %0d, expected near 2 x LOAD_TIME + P = %0d", changed[0],
                     2 * settings_load_time + settings_p));
    else
      note($sformatf("settings: the pins of all four channels change together in slot %0d, 2 x LOAD_TIME + P is %0d",
                     changed[0], 2 * settings_load_time + settings_p));

    // The gain codes of all four channels switch to the manual code in one uplink frame
    rx_switch = '{-1, -1};
    for (int p = 0; p < 2; p++) begin
      for (longint t = uplink_last[p] + FRAME_STAMPS; t <= ul_check_last[p]; t += FRAME_STAMPS) begin
        bit found;

        found = p == 0 ? u_phy_0.ul_seen.exists(t) : u_phy_1.ul_seen.exists(t);
        if (!found) continue;
        seen = p == 0 ? u_phy_0.ul_seen[t] : u_phy_1.ul_seen[t];
        if (seen.gain0 == MANUAL_CODE && seen.gain1 == MANUAL_CODE) begin
          if (rx_switch[p] < 0) rx_switch[p] = t;
        end else if (rx_switch[p] >= 0 || seen.gain0 == MANUAL_CODE || seen.gain1 == MANUAL_CODE) begin
          fail($sformatf("settings: uplink %0d of port %0d carries gain codes %0d and %0d", t, p, seen.gain0,
                         seen.gain1));
        end
      end
    end
    if (rx_switch[0] >= 0 && rx_switch[0] == rx_switch[1])
      note($sformatf("settings: the manual gain code appears on all four channels from uplink %0d, the load landed at %0d",
                     rx_switch[0], settings_rx_done));
    if (rx_switch[0] < 0 || rx_switch[0] != rx_switch[1])
      fail($sformatf("settings: the manual gain code appears from uplink %0d on port 0 and %0d on port 1",
                     rx_switch[0], rx_switch[1]));
    else if (rx_switch[0] < settings_rx_done - FRAME_STAMPS || rx_switch[0] > settings_rx_done + 2 * FRAME_STAMPS)
      fail($sformatf("settings: the manual gain code appears from uplink %0d, the load landed at %0d",
                     rx_switch[0], settings_rx_done));
  endfunction


  // control_repeat_drop: a repeated request is answered from the store and does not run again
  task automatic test_repeat_drop();
    entry_t      list [$];
    int          first, again, other, late;
    logic [31:0] words [$];

    list.push_back(write_of(R_SPI_A_TX, 32'h00AB_CDEF));
    list.push_back(write_of(R_SPI_A_CMD, 32'h1));
    ask(first, 1, 2, list, 22000.0, ANSWER_DUE, "SPI start");
    expect_reply(first, 8'h00, 2);
    expect_entry(first, 0, 8'd0, 32'h00AB_CDEF);
    expect_entry(first, 1, 8'd0, 32'h1);
    expect_transfers(1, "the first request");
    for (int k = 0; k < 2; k++) begin
      ask(again, 1, 2, list, 23000.0 + 1000.0 * k, ANSWER_DUE, "SPI start, repeated");
      expect_reply(again, FLAG_REPLAYED, 2);
      expect_entry(again, 0, 8'd0, 32'h00AB_CDEF);
      expect_entry(again, 1, 8'd0, 32'h1);
      expect_transfers(1, "a repeat");
    end
    ask(other, 1, 3, list, 25000.0, ANSWER_DUE, "SPI start, the same entries as a new request");
    expect_reply(other, 8'h00, 2);
    expect_transfers(2, "a new request with the same entries");
    ask(late, 1, 2, list, 26000.0, ANSWER_DUE, "SPI start, a delayed copy of the first request");
    expect_reply(late, FLAG_STALE, 0);
    expect_transfers(2, "a stale request");
    ask(again, 1, 3, list, 27000.0, ANSWER_DUE, "SPI start, the new request repeated");
    expect_reply(again, FLAG_REPLAYED, 2);
    expect_transfers(2, "the second repeat");
    list.delete();
    list.push_back(read_of(R_SPI_A_STATUS));
    list.push_back(read_of(R_SPI_A_RX));
    ask(late, 1, 4, list, 28000.0, ANSWER_DUE, "SPI status");
    expect_entry(late, 0, 8'd0, 32'h0);
    expect_entry(late, 1, 8'd0, 32'h00FF_FFFF);
    words.push_back(32'h00AB_CDEF);
    words.push_back(32'h00AB_CDEF);
    expect_words(words);
  endtask

  function automatic void expect_transfers(int count, string after);
    if (u_spi_a.transfers != count)
      fail($sformatf("%0d SPI transfers after %s, expected %0d", u_spi_a.transfers, after, count));
  endfunction

  function automatic void expect_words(const ref logic [31:0] words [$]);
    if (u_spi_a.words.size() != words.size()) return;
    foreach (words[n])
      if (u_spi_a.words[n] !== words[n] || u_spi_a.bits[n] != 24)
        fail($sformatf("SPI transfer %0d sent %0d bits %06h, expected 24 bits %06h", n, u_spi_a.bits[n],
                       u_spi_a.words[n], words[n]));
  endfunction

  // control_session_restart: a new session runs requests whose numbers match the stored one
  function automatic void spi_list(ref entry_t list [$], input logic [31:0] word);
    list.delete();
    list.push_back(write_of(R_SPI_A_TX, word));
    list.push_back(write_of(R_SPI_A_CMD, 32'h1));
  endfunction

  task automatic test_session_restart();
    entry_t      list [$];
    int          request;
    logic [31:0] words [$];

    spi_list(list, 32'h11_1111);
    ask(request, 1, 2, list, 22000.0, ANSWER_DUE, "session 1, request 2");
    expect_reply(request, 8'h00, 2);
    spi_list(list, 32'h22_2222);
    ask(request, 2, 2, list, 23000.0, ANSWER_DUE, "session 2, request 2");
    expect_reply(request, 8'h00, 2);
    expect_transfers(2, "the first request of a new session with the same number");
    spi_list(list, 32'h33_3333);
    ask(request, 1, 3, list, 24000.0, ANSWER_DUE, "session 1, request 3, delayed");
    expect_reply(request, FLAG_STALE, 0);
    expect_transfers(2, "a request of the ended session");
    spi_list(list, 32'h44_4444);
    ask(request, 2, 3, list, 25000.0, ANSWER_DUE, "session 2, request 3");
    expect_reply(request, 8'h00, 2);
    spi_list(list, 32'h55_5555);
    ask(request, 64'h8000_0002, 1, list, 26000.0, ANSWER_DUE, "a session 2^31 ahead");
    expect_reply(request, FLAG_STALE, 0);
    expect_transfers(3, "a session exactly 2^31 away");
    spi_list(list, 32'h66_6666);
    ask(request, 64'h8000_0001, 1, list, 27000.0, ANSWER_DUE, "a session 2^31 - 1 ahead");
    expect_reply(request, 8'h00, 2);
    ask(request, 64'h8000_0001, 1, list, 28000.0, ANSWER_DUE, "a session 2^31 - 1 ahead, repeated");
    expect_reply(request, FLAG_REPLAYED, 2);
    list.delete();
    ask(request, 64'h8000_0002, 1, list, 29000.0, ANSWER_DUE, "an empty request opening a session");
    expect_reply(request, 8'h00, 0);
    spi_list(list, 32'h77_7777);
    ask(request, 64'h8000_0002, 2, list, 30000.0, ANSWER_DUE, "the next request of that session");
    expect_reply(request, 8'h00, 2);
    #(10us);
    expect_transfers(5, "the last request");
    words = '{32'h11_1111, 32'h22_2222, 32'h44_4444, 32'h66_6666, 32'h77_7777};
    expect_words(words);
  endtask

  // control_ctl_reset_retry: the retry of a ctl reset request is answered from the store and resets nothing
  task automatic test_ctl_reset_retry();
    entry_t list [$];
    int     first, retry, behind, request, resets;
    longint drops;

    list.push_back(read_of(R_RX_CTL_DROP));
    list.push_back(write_of(R_SCRATCH, 32'h0BAD_CAFE));
    list.push_back(write_of(R_RESET_CMD, 32'h1));
    wait_slot(22000.0);
    first = control(1, 2, list, $realtime, ANSWER_MAY, "RESET_CMD");
    wait_slot(23500.0);
    retry = control(1, 2, list, $realtime, ANSWER_DUE, "RESET_CMD, retried");
    list.delete();
    list.push_back(read_of(R_SCRATCH));
    list.push_back(read_of(R_RX_CTL_DROP));
    behind = control(1, 3, list, $realtime, ANSWER_DUE, "a request right behind the retry");
    #(100us);
    expect_reply(retry, FLAG_REPLAYED, 3);
    expect_entry(retry, 1, 8'd0, 32'h0BAD_CAFE);
    expect_entry(retry, 2, 8'd0, 32'h1);
    if (answered(first)) begin
      expect_reply(first, 8'h00, 3);
      if (answered(retry) && reply_entry(first, 0).data != reply_entry(retry, 0).data)
        fail("the replayed response differs from the original");
    end
    drops = answered(retry) ? reply_entry(retry, 0).data : 0;
    expect_reply(behind, 8'h00, 2);
    expect_entry(behind, 0, 8'd0, 32'h0BAD_CAFE);
    expect_entry(behind, 1, 8'd0, 32'(drops));

    // The control path was reset once, by the first request
    resets = 0;
    foreach (reset_rise[D_CTL][n]) if (reset_rise[D_CTL][n] > traffic_ps) resets++;
    if (resets != 1) fail($sformatf("the control path was reset %0d times, expected once", resets));
    list.delete();
    list.push_back(read_of(R_SCRATCH));
    ask(request, 1, 4, list, 26000.0, ANSWER_DUE, "SCRATCH afterwards");
    expect_entry(request, 0, 8'd0, 32'h0BAD_CAFE);
  endtask

  // gap_frame_max: the largest response and a read-out in the gaps, with the uplink cadence kept
  int gap_requests [3];

  task automatic test_gap_frame_max();
    entry_t list [$];
    int     request;

    for (int n = 0; n < 48; n++) list.push_back(read_of(n % 2 == 0 ? R_ID : R_SCRATCH));
    ask(gap_requests[0], 1, 2, list, 22000.0, ANSWER_DUE, "48 reads");
    expect_reply(gap_requests[0], 8'h00, 48);
    for (int n = 0; n < 48; n++) expect_entry(gap_requests[0], n, 8'd0, n % 2 == 0 ? 32'h5252_4801 : 32'h0);
    list.push_back(read_of(R_ID));
    ask(request, 1, 3, list, 23500.0, ANSWER_DUE, "49 reads");
    expect_reply(request, FLAG_REJECTED, 0);
    gap_requests[1] = request;

    // Read out 960 words, while a second large response waits for a gap
    list.delete();
    list.push_back(write_of(R_READ_OFFSET, 32'h0));
    list.push_back(write_of(R_READ_LENGTH, 32'd960));
    list.push_back(write_of(R_READ_CMD, 32'h1));
    ask(request, 1, 4, list, 25000.0, ANSWER_DUE, "read-out of 960 words");
    for (int n = 0; n < 3; n++) expect_entry(request, n, 8'd0, request_entries[request_first[request] + n].data);
    list.delete();
    for (int n = 0; n < 48; n++) list.push_back(read_of(R_SCRATCH));
    ask(gap_requests[2], 1, 5, list, 25200.0, ANSWER_DUE, "48 reads during the read-out");
    expect_reply(gap_requests[2], 8'h00, 48);
  endtask

  function automatic void check_gap_frames();
    int        uplinks, responses, snapshots, read_frames;
    received_t frame;

    check_gap_rules(uplinks, responses, snapshots);
    foreach (gap_requests[k]) begin
      if (!answered(gap_requests[k])) continue;
      foreach (u_phy_0.tx_log[n]) begin
        frame = u_phy_0.tx_log[n];
        if (frame.type_code == 4 && frame.end_ps >= reply_ps[gap_requests[k]] - 1.0
            && frame.end_ps <= reply_ps[gap_requests[k]] + 1.0 && frame.length != (k == 1 ? 64 : 426))
          fail($sformatf("gap frames: the response to %s has %0d bytes, expected %0d",
                         request_label[gap_requests[k]], frame.length, k == 1 ? 64 : 426));
      end
    end

    // No capture has run, so the frames carry the SDRAM's contents and SNAP_FIRST_TIME at reset
    read_frames = check_readout("gap frames: the read-out of 960 words", 0, 0, 960, 32'h0, -1, -1, 1'b1);
    if (read_frames != 10)
      fail($sformatf("gap frames: %0d snapshot frames for a read-out of 960 words, expected 10", read_frames));
    note($sformatf("gap frames: %0d uplink frames on port 0 on their cadence, %0d responses, %0d snapshot frames",
                   uplinks, responses, snapshots));
  endfunction

  // slip_opposite_sides: both clocks fast from leads of +0.2 and -0.2 sample, one common drop and no slip back
  task automatic test_slip_opposite_sides();
    entry_t list [$];
    int     request, lead_a, lead_b;

    list.push_back(read_of(R_LEAD));
    list.push_back(read_of(R_LEAD | PORT_B));
    list.push_back(read_of(R_SLIP_COUNT));
    list.push_back(read_of(R_SLIP_COUNT | PORT_B));
    for (real slot = 21500.0; slot < 33000.0; slot += 1000.0) begin
      ask(request, 1, number(), list, slot, ANSWER_DUE, "leads and slip counts");
      if (!answered(request)) continue;
      lead_a = int'($signed(reply_entry(request, 0).data[7:0]));
      lead_b = int'($signed(reply_entry(request, 1).data[7:0]));
      note($sformatf("leads %0d and %0d, slip counts %0d and %0d", lead_a, lead_b, reply_entry(request, 2).data,
                     reply_entry(request, 3).data));
      if (lead_a - lead_b > 4 || lead_b - lead_a > 4 || lead_a + lead_b > 12 || lead_a + lead_b < -12)
        fail($sformatf("leads %0d and %0d break the skew or slip rule", lead_a, lead_b));
    end
  endtask

  function automatic void check_slips();
    longint   slip_at [2], low, high;
    int       slips [2];
    ul_seen_t seen;

    for (int p = 0; p < 2; p++) begin
      slip_at[p] = -1;
      slips[p]   = 0;
      for (longint t = uplink_first_min[p]; t <= ul_check_last[p]; t += FRAME_STAMPS) begin
        bit found;

        found = p == 0 ? u_phy_0.ul_seen.exists(t) : u_phy_1.ul_seen.exists(t);
        if (!found) continue;
        seen = p == 0 ? u_phy_0.ul_seen[t] : u_phy_1.ul_seen[t];
        if ((seen.flags & 3) != 3) fail($sformatf("slips: uplink %0d of port %0d has flags %0h", t, p, seen.flags));
        if ((seen.flags & 4) != 0) begin
          slips[p]++;
          if (slip_at[p] < 0) slip_at[p] = t;
          if ((seen.flags & 8) != 0) fail($sformatf("slips: uplink %0d of port %0d repeats a sample pair", t, p));
        end
        if (seen.slips != (slip_at[p] >= 0 ? 1 : 0))
          fail($sformatf("slips: uplink %0d of port %0d has slip count %0d", t, p, seen.slips));
      end
    end
    low  = frame_floor((150.0 + 0.6 / (SLIP_PPB * 1.0e-9)) / 2.0);
    high = frame_floor((150.0 + 0.8 / (SLIP_PPB * 1.0e-9) + 2000.0) / 2.0);
    if (slips[0] != 1 || slips[1] != 1 || slip_at[0] != slip_at[1])
      fail($sformatf("slips: %0d slips on port 0 from uplink %0d and %0d on port 1 from uplink %0d, expected one common drop", slips[0], slip_at[0], slips[1], slip_at[1]));
    else if (slip_at[0] < low || slip_at[0] > high)
      fail($sformatf("slips: the common drop comes in uplink %0d, expected once the midpoint has walked about 0.7 sample, uplinks %0d to %0d", slip_at[0], low, high));
    else
      note($sformatf("slips: one common drop in uplink %0d, none back in the %0d frames after it", slip_at[0],
                     (ul_check_last[0] - slip_at[0]) / FRAME_STAMPS));
  endfunction

  // slot_reset_step_edge: port A 0.05 ns from a reading edge with 0.1 ns of jitter keeps its slot through resets
  task automatic test_slot_reset_step_edge();
    entry_t list [$];
    int     request, lead;

    list.push_back(read_of(R_LEAD));
    list.push_back(read_of(R_PHASE));
    list.push_back(read_of(R_PORT_STATE));
    ask(request, 1, number(), list, 21000.0, ANSWER_DUE, "port A before the resets");
    if (!answered(request)) return;
    lead = int'($signed(reply_entry(request, 0).data[7:0]));
    note($sformatf("port A: lead %0d, phase register %02h", lead, reply_entry(request, 1).data));
    leads[0].delete();
    leads[0].push_back('{slot: 0, lead: lead});
    for (int k = 0; k < 4; k++) begin
      hold_and_release(D_TRX_A, 22400.0 + 2000.0 * k, 22700.0 + 2000.0 * k);
      ask(request, 1, number(), list, 24200.0 + 2000.0 * k, ANSWER_DUE, $sformatf("port A after reset %0d", k + 1));
      expect_entry(request, 0, 8'd0, 32'(lead) & 32'hFF);
      expect_entry(request, 2, 8'd0, 32'h5, 32'hF);
      if (answered(request))
        note($sformatf("port A after reset %0d: lead %0d, phase register %02h", k + 1,
                       $signed(reply_entry(request, 0).data[7:0]), reply_entry(request, 1).data));
    end
  endtask

  // reset_trx_release_phase: both ports held and released four times while the downlink streams. The pins
  // follow the reset rules throughout, so every data word from each hold to the restart must be low, and every
  // uplink frame must come with its time and sequence number. reset_trx_hold_uplink makes the same holds and
  // also holds the uplink samples to the reset rules (the steady frame from the second frame after a restart).
  // A hold counts when the port's downlink had a second-channel sample in each of the four slots before it, so
  // that the second channel's launch register was not already low. Its release counts for the DATA_CLK cycle on
  // whose rising edge the port's reset ends. The two ports' DATA_CLKs keep different phases to the control path,
  // so the four holds end resets on both kinds of cycle, and the test fails unless each kind ends a counted hold
  // on one port or the other.
  task automatic test_trx_release_phase();
    entry_t      list [$];
    int          request, had [2], cycle, counted [2];
    bit          playing;
    logic [31:0] both;
    real         limit;
    string       names [2], state;

    both    = (32'(1) << D_TRX_A) | (32'(1) << D_TRX_B);
    names   = '{"first-channel", "second-channel"};
    counted = '{0, 0};
    for (int k = 0; k < RELEASE_HOLDS; k++) begin
      list.delete();
      list.push_back(write_of(R_RESET_CTRL, both));
      ask(request, 1, number(), list, RELEASE_FIRST + RELEASE_EVERY * k, ANSWER_DUE,
          $sformatf("trx_a and trx_b hold %0d", k + 1));
      expect_entry(request, 0, 8'd0, both);
      for (int p = 0; p < 2; p++) had[p] = trx_release_cycle[p].size();

      list.delete();
      list.push_back(write_of(R_RESET_CTRL, 32'h0));
      ask(request, 1, number(), list, RELEASE_FIRST + RELEASE_EVERY * k + 300.0, ANSWER_DUE,
          $sformatf("trx_a and trx_b release %0d", k + 1));
      expect_entry(request, 0, 8'd0, 32'h0);
      limit = $realtime + 5.0e6;
      while ((trx_release_cycle[0].size() == had[0] || trx_release_cycle[1].size() == had[1])
             && $realtime < limit) #(100ns);

      for (int p = 0; p < 2; p++) begin
        longint first_missing;

        if (reset_rise[D_TRX_A + p].size() == 0 || trx_release_cycle[p].size() != had[p] + 1) begin
          fail($sformatf("reset_trx_release_phase: hold %0d of trx_%s: %0d resets seen, %0d releases seen after the release request, expected one",
                         k + 1, p == 0 ? "a" : "b", reset_rise[D_TRX_A + p].size(), trx_release_cycle[p].size() - had[p]));
          return;
        end
        first_missing = longint'($ceil(slot_of(reset_rise[D_TRX_A + p][$]) + lead_of(p) - 1.0));
        playing       = 1'b1;
        for (longint s = first_missing - 4; s < first_missing; s++) if (pins_at(p, s)[23:0] == '0) playing = 1'b0;
        cycle = trx_release_cycle[p][had[p]];
        if (playing) begin
          counted[cycle]++;
          state = "second channel playing";
        end else begin
          state = "second channel low, not counted";
        end
        note($sformatf("port %s: hold %0d from slot %0d, %s, ends on the rising edge of a %s cycle", p == 0 ? "A" : "B",
                       k + 1, first_missing, state, names[cycle]));
      end
    end

    for (int c = 0; c < 2; c++)
      if (counted[c] == 0)
        fail($sformatf("reset_trx_release_phase: no counted hold ended on the rising edge of a %s cycle, in %0d holds of each port",
                       names[c], RELEASE_HOLDS));
  endtask

  // clock_stop_150ns: DATA_CLK A misses four port samples, the port is lost and comes back in its slot
  task automatic test_clock_stop_150ns();
    entry_t list [$];
    int     request;
    longint losses;

    list.push_back(read_of(R_LOSS_COUNT));
    list.push_back(read_of(R_PORT_STATE));
    list.push_back(read_of(R_LEAD));
    ask(request, 1, number(), list, 22000.0, ANSWER_DUE, "port A before the stop");
    expect_entry(request, 1, 8'd0, 32'h5, 32'h7);
    losses = answered(request) ? reply_entry(request, 0).data : 0;
    ask(request, 1, number(), list, 29000.0, ANSWER_DUE, "port A after the stop");
    expect_entry(request, 0, 8'd0, 32'(losses + 1), 32'hFFFF);
    expect_entry(request, 1, 8'd0, 32'h5, 32'hF);
    expect_entry(request, 2, 8'd0, 32'h3, 32'hFF);
  endtask

  // agc_frame_gain: channel 0 carries a tone that falls by 20 dB, and every uplink frame of the climb keeps one gain
  localparam logic [15:0] R_RX_DELAY = 16'h0181, R_STREAM = 16'h010F, R_RX_AGC_LEVEL = 16'h040B;
  localparam real         SPLIT_DB     = 0.25;   // a third of a gain step
  localparam int          FILTER_REACH = 28;     // stamps either side of the centre taps
  longint agc_load_done = -1;

  task automatic test_agc_frame_gain(int delay);
    entry_t list [$];
    int     request;

    // Channel 0 without the DC loop and with fixed IQ coefficients, loaded before the uplink starts
    list.push_back(write_of(R_RX_DELAY, 32'(delay)));
    list.push_back(write_of(R_RX_CTRL, 32'h8C04));
    list.push_back(write_of(R_LOAD_CMD, 32'h1));
    ask(request, 1, number(), list, 20600.0, ANSWER_DUE,
        $sformatf("RX_DELAY %0d and channel 0's RX_CTRL, boundary load", delay));
    expect_reply(request, 8'h00, 3);
    list.delete();
    list.push_back(read_of(R_LOAD_DONE_TIME));
    list.push_back(read_of(R_LOAD_STATUS));
    list.push_back(read_of(R_RX_DELAY));
    list.push_back(read_of(R_RX_CTRL));
    ask(request, 1, number(), list, 20800.0, ANSWER_DUE, "the load of channel 0's settings");
    expect_entry(request, 1, 8'd0, 32'h0);
    expect_entry(request, 2, 8'd0, 32'(delay));
    expect_entry(request, 3, 8'd0, 32'h8C04);
    if (answered(request)) begin
      agc_load_done = longint'(reply_entry(request, 0).data);
      note($sformatf("agc: settings loaded at time %0d with RX_DELAY %0d", agc_load_done, delay));
    end

    list.delete();
    list.push_back(write_of(R_STREAM, 32'h3));
    ask(request, 1, number(), list, 21000.0, ANSWER_DUE, "STREAM of both ports");
    expect_reply(request, 8'h00, 1);

    // Gain of channel 0 before the drop and after the climb
    list.delete();
    list.push_back(read_of(R_RX_GAIN));
    list.push_back(read_of(R_RX_AGC_LEVEL));
    ask(request, 1, number(), list, DROP_SLOT - 600.0, ANSWER_DUE, "channel 0 gain before the drop");
    agc_gain_note(request, "before the drop");
    wait_slot(DROP_SLOT);
    note($sformatf("agc: the tone on channel 0 falls from %0.0f to %0.0f LSBs", TONE_BEFORE, TONE_BEFORE / 10.0));
    ask(request, 1, number(), list, DROP_SLOT + 22.0 * FRAME_GRID, ANSWER_DUE, "channel 0 gain after the climb");
    agc_gain_note(request, "after the climb");
  endtask

  function automatic void agc_gain_note(int request, string when);
    if (answered(request))
      note($sformatf("agc: %s channel 0 has index %0d, gain code %0d, level %0d", when,
                     reply_entry(request, 0).data[21:16], reply_entry(request, 0).data[15:0],
                     reply_entry(request, 1).data[9:0]));
  endfunction

  // Mean power of channel 0's samples first to last in an uplink frame of port 0
  function automatic real frame_power(longint time_field, int first, int last);
    real         sum;
    logic [47:0] line;

    sum = 0.0;
    for (int n = first; n <= last; n++) begin
      line = u_phy_0.ul_samples[time_field][n];
      sum += real'($signed(line[47:36])) ** 2 + real'($signed(line[35:24])) ** 2;
    end
    return sum / real'(last - first + 1);
  endfunction

  function automatic void check_agc_frames(int delay);
    longint   times [$], group_end [2];
    longint   drop_stamp, first, last_time;
    int       checked, changes, splits, skipped, last_gain, off_level;
    real      head, tail, ratio_db, level_db, widest;
    real      levels [longint];
    ul_seen_t seen;

    foreach (u_phy_0.ul_samples[t]) times.push_back(t);
    if (agc_load_done < 0 || times.size() == 0) begin
      fail("agc: no uplink frame of port 0 was kept, or the load time is unknown");
      return;
    end
    drop_stamp = longint'(DROP_SLOT / 2.0) - delay;
    first      = agc_load_done + 2 * FRAME_STAMPS;
    checked    = 0;
    changes    = 0;
    splits     = 0;
    skipped    = 0;
    last_time  = -1;
    last_gain  = -1;
    widest     = 0.0;
    foreach (times[k]) begin
      longint t;

      t = times[k];
      if (t < first) continue;
      seen = u_phy_0.ul_seen[t];
      if (last_time >= 0 && t != last_time + FRAME_STAMPS)
        fail($sformatf("agc: uplink %0d of port 0 follows %0d", t, last_time));
      last_time = t;
      if (u_phy_0.ul_samples[t].size() != FRAME_STAMPS || (seen.flags & 3) != 3 || seen.gain0 == 0) begin
        fail($sformatf("agc: uplink %0d of port 0 has flags %0h and gain code %0d", t, seen.flags, seen.gain0));
        last_gain = -1;
        continue;
      end

      // Skip the frames whose filters take in the drop
      if (t + FRAME_STAMPS - 1 >= drop_stamp - FILTER_REACH && t <= drop_stamp + FILTER_REACH) begin
        skipped++;
        last_gain = -1;
        continue;
      end

      // The tail of the frame must carry the gain of its head
      head = frame_power(t, 8, 195);
      tail = frame_power(t, 214, 239);
      if (head <= 0.0 || tail <= 0.0) begin
        fail($sformatf("agc: uplink %0d of port 0 has no tone on channel 0", t));
        continue;
      end
      ratio_db = 10.0 * $log10(tail / head);
      checked++;
      if (ratio_db > SPLIT_DB || ratio_db < -SPLIT_DB) begin
        splits++;
        fail($sformatf("agc: uplink %0d of port 0, channel 0: samples 214 to 239 carry %0.3f times the power of samples 8 to 195 (%0.2f dB), header gain code %0d", t, tail / head, ratio_db, seen.gain0));
      end else if (ratio_db > widest || -ratio_db > widest) begin
        widest = ratio_db < 0.0 ? -ratio_db : ratio_db;
      end
      if (last_gain >= 0 && seen.gain0 != last_gain) changes++;
      last_gain = seen.gain0;
      levels[t] = frame_power(t, 0, FRAME_STAMPS - 1) * (2048.0 / real'(seen.gain0)) ** 2;
    end

    // Undone with its header code, every frame must give the tone's level at the pins
    group_end = '{-1, -1};
    foreach (levels[t]) group_end[t > drop_stamp] = t;
    off_level = 0;
    foreach (levels[t]) begin
      level_db = 10.0 * $log10(levels[t] / levels[group_end[t > drop_stamp]]);
      if (level_db > SPLIT_DB || level_db < -SPLIT_DB) begin
        off_level++;
        fail($sformatf("agc: uplink %0d of port 0, channel 0 undone with gain code %0d lies %0.2f dB from uplink %0d",
                       t, u_phy_0.ul_seen[t].gain0, level_db, group_end[t > drop_stamp]));
      end
    end
    note($sformatf("agc: RX_DELAY %0d, %0d frames of port 0 checked from uplink %0d to %0d, %0d skipped around the drop at stamp %0d, %0d gain changes, %0d frames split, %0d off level, at most %0.3f dB between head and tail of the others", delay, checked, first, last_time, skipped, drop_stamp, changes, splits, off_level, widest));
    if (changes == 0) fail("agc: the header gain code never changed between checked frames, so the climb went unchecked");
    if (checked < 16) fail($sformatf("agc: only %0d frames checked, expected 16 or more", checked));
  endfunction

  // lead_negative_read: DATA_CLK A starts half a sample after its usual phase, so port A takes a negative lead
  task automatic test_lead_negative_read();
    entry_t      list [$];
    int          request;
    logic [31:0] lead_a, want;

    list.push_back(read_of(R_LEAD));
    list.push_back(read_of(R_LEAD | PORT_B));
    list.push_back(read_of(R_PORT_STATE));
    ask(request, 1, number(), list, 22000.0, ANSWER_DUE, "LEAD of both ports");
    expect_reply(request, 8'h00, 3);
    expect_entry(request, 1, 8'd0, 32'(leads[1][leads[1].size() - 1].lead) & 32'hFF);
    expect_entry(request, 2, 8'd0, 32'h5, 32'h7);
    if (!answered(request)) return;
    lead_a = reply_entry(request, 0).data;
    want   = 32'(leads[0][leads[0].size() - 1].lead) & 32'hFF;
    note($sformatf("LEAD reads %08h on port A and %08h on port B", lead_a, reply_entry(request, 1).data));

    // Only a negative lead shows what the upper bits read
    if (reply_entry(request, 0).status != 8'd0 || lead_a[7] !== 1'b1) begin
      fail($sformatf("LEAD of port A reads %08h with status %0d, not a negative lead, so the read shows nothing",
                     lead_a, reply_entry(request, 0).status));
      return;
    end
    if (lead_a[31:8] !== 24'h0)
      fail($sformatf("LEAD of port A reads %08h, but bits 31:8 are unlisted and must read 0", lead_a));
    if (lead_a[7:0] !== want[7:0])
      fail($sformatf("LEAD of port A holds lead %0d, expected %0d, half a sample behind port B's %0d",
                     $signed(lead_a[7:0]), $signed(want[7:0]), leads[1][leads[1].size() - 1].lead));
  endtask

  // Write responses against the pulses they start
  localparam logic [15:0] R_BOARD_OUT    = 16'h000B;
  localparam logic [31:0] PHY0_RESET     = 32'h0004_0000;
  localparam logic [31:0] TRX_RESETS     = 32'h0003_0000;   // BOARD_OUT reset value
  localparam real         LAST_BYTE_PS   = 40.0e3;          // the PHY model logs a frame end behind the output registers
  localparam real         RESET_START    = 9.0;             // ctl cycles from the response's end, 8 and one to cross
  localparam real         PHY_FALL_MIN   = 62.0;            // ctl cycles, 64 to 72 less the logged end's offset
  localparam real         PHY_FALL_MAX   = 73.0;
  localparam real         HOLD_WAIT_PS   = 2.0e9;           // reset sequence ahead of the PHY power-up hold

  // First frame on eth0 of a type that starts after a time, or -1
  function automatic int frame_after(real from_ps, int type_code);
    foreach (u_phy_0.tx_log[n])
      if (u_phy_0.tx_log[n].start_ps > from_ps && (type_code < 0 || u_phy_0.tx_log[n].type_code == type_code))
        return n;
    return -1;
  endfunction

  // Frames on eth0 that end after a time and are cut or fail their FCS
  function automatic int broken_frames(real from_ps, output string first);
    int count;

    count = 0;
    first = "";
    foreach (u_phy_0.tx_log[n]) begin
      if (u_phy_0.tx_log[n].end_ps < from_ps) continue;
      if (u_phy_0.tx_log[n].fcs_ok && (u_phy_0.tx_log[n].type_code != 1 || u_phy_0.tx_log[n].length == 1482)) continue;
      if (count == 0)
        first = $sformatf("%0d bytes of type %0d at %0.3f us with a %s FCS", u_phy_0.tx_log[n].length,
                          u_phy_0.tx_log[n].type_code, u_phy_0.tx_log[n].start_ps / 1.0e6,
                          u_phy_0.tx_log[n].fcs_ok ? string'("good") : string'("bad"));
      count++;
    end
    return count;
  endfunction

  // The response to the writing request leaves eth0 whole, and returns its end
  function automatic real response_sent(int request, real start_ps, string what);
    int    frame, broken;
    string first;

    broken = broken_frames(start_ps, first);
    if (broken != 0)
      fail($sformatf("%s: %0d frames on eth0 cut or with a bad FCS after the request, the first %s", what, broken,
                     first));
    frame = request_end_ps.exists(request) ? frame_after(request_end_ps[request], 4) : -1;
    if (frame < 0 || !answered(request)) begin
      fail($sformatf("%s: no response to the writing request left eth0 whole", what));
      return -1.0;
    end
    note($sformatf("%s: response on eth0 from %0.3f to %0.3f us", what, u_phy_0.tx_log[frame].start_ps / 1.0e6,
                   u_phy_0.tx_log[frame].end_ps / 1.0e6));
    return u_phy_0.tx_log[frame].end_ps;
  endfunction

  // reset_eth_tx_response, reset_eth_rx0_response: one write of RESET_CTRL, whose response goes out before the pulse
  task automatic test_reset_response(int domain);
    entry_t list [$];
    int     request, next;
    real    start_ps, sent_ps, rise, fall;
    string  what;

    what = $sformatf("RESET_CTRL %02h", 32'(1) << domain);
    list.push_back(write_of(R_RESET_CTRL, 32'(1) << domain));
    wait_slot(29000.0);
    note($sformatf("%s: one write while port 0 streams", what));
    start_ps = $realtime;
    request  = control(1, number(), list, $realtime, ANSWER_DUE, what);
    expect_reply(request, 8'h00, 1);
    expect_entry(request, 0, 8'd0, 32'(1) << domain);
    wait_wire(request);
    wait_reset(domain, 1'b1);
    #(60us);

    sent_ps = response_sent(request, start_ps, what);
    if (!reset_span(domain, start_ps, rise, fall)) begin
      fail($sformatf("%s: no %s reset after the request", what, domain_name(domain)));
    end else if (sent_ps > 0.0) begin
      if (rise < sent_ps - LAST_BYTE_PS)
        fail($sformatf("%s: the %s reset starts %0.3f us before the response's last byte has left eth0", what,
                       domain_name(domain), (sent_ps - rise) / 1.0e6));
      else if (rise > sent_ps + RESET_START * ctl_ps)
        fail($sformatf("%s: the %s reset starts %0.1f ctl cycles after the response's end, expected within %0.0f", what,
                       domain_name(domain), (rise - sent_ps) / ctl_ps, RESET_START));
      else
        note($sformatf("%s: the %s reset starts %0.3f us after the response's end", what, domain_name(domain),
                       (rise - sent_ps) / 1.0e6));

      // eth_tx in reset leaves eth0 silent for the pulse
      next = frame_after(sent_ps, -1);
      if (domain == D_ETH_TX && next < 0)
        fail($sformatf("%s: eth0 sends nothing after the response", what));
      else if (domain == D_ETH_TX && u_phy_0.tx_log[next].start_ps - sent_ps < (PULSE_CYCLES - 2.0) * ctl_ps)
        fail($sformatf("%s: eth0 sends again %0.3f us after the response, inside the %0.0f-cycle reset", what,
                       (u_phy_0.tx_log[next].start_ps - sent_ps) / 1.0e6, PULSE_CYCLES));
      else if (domain == D_ETH_TX)
        note($sformatf("%s: eth0 silent for %0.3f us after the response", what,
                       (u_phy_0.tx_log[next].start_ps - sent_ps) / 1.0e6));
    end
    check_pulse(domain, request, what);

    // The bit clears with the end of the pulse
    list.delete();
    list.push_back(read_of(R_RESET_CTRL));
    list.push_back(read_of(R_RESET_STATUS));
    ask(request, 1, number(), list, slot_of($realtime) + 100.0, ANSWER_DUE, {what, ", after the pulse"});
    expect_entry(request, 0, 8'd0, 32'h0);
    expect_entry(request, 1, 8'd0, 32'h0, 32'(1) << domain);
  endtask

  // phy_reset_after_response: BOARD_OUT bit 18 pulses eth0_reset_n low once its response has left eth0
  task automatic test_phy_reset_after_response();
    entry_t list [$];
    int     request, reads;
    real    limit, start_ps, sent_ps, low_ps, high_ps, pulse_ps;
    string  what;

    // Wait out the power-up hold, which keeps the pin low for its first 2^19 ctl cycles
    what  = "BOARD_OUT bit 18";
    limit = real'(longint'(1) << 19) * ctl_ps + HOLD_WAIT_PS;
    wait_slot(21000.0);
    if (eth0_reset_n !== 1'b1)
      note($sformatf("%s: eth0_reset_n low, waiting up to %0.3f ms for the power-up hold to end", what, limit / 1.0e9));
    while (eth0_reset_n !== 1'b1 && $realtime < limit) begin
      if (end_ps < $realtime + 5.0e6) end_ps = $realtime + 5.0e6;
      #(1us);
    end
    if (eth0_reset_n !== 1'b1) begin
      fail($sformatf("%s: eth0_reset_n still low at %0.3f ms, past the power-up hold", what, $realtime / 1.0e9));
      return;
    end
    note($sformatf("%s: eth0_reset_n high from %0.3f ms", what, phy_high_ps.size() ? phy_high_ps[$] / 1.0e9 : 0.0));

    // Write the bit and read it back in one request
    list.push_back(write_of(R_BOARD_OUT, TRX_RESETS | PHY0_RESET));
    list.push_back(read_of(R_BOARD_OUT));
    start_ps = slot_ps(slot_of($realtime) + 100.0);
    ask(request, 1, number(), list, slot_of(start_ps), ANSWER_DUE, what);
    expect_reply(request, 8'h00, 2);
    expect_entry(request, 0, 8'd0, TRX_RESETS | PHY0_RESET);
    expect_entry(request, 1, 8'd0, TRX_RESETS | PHY0_RESET);
    limit = $realtime + PHY_FALL_MAX * ctl_ps + 1.0e6;
    while (eth0_reset_n === 1'b1 && $realtime < limit) #(10ns);
    sent_ps = response_sent(request, start_ps, what);

    // The pin stays high until the response has left, then falls after the PHY's own lead
    low_ps = -1.0;
    foreach (phy_low_ps[n]) if (phy_low_ps[n] > start_ps && low_ps < 0.0) low_ps = phy_low_ps[n];
    if (low_ps < 0.0) begin
      fail($sformatf("%s: eth0_reset_n still high %0.3f us after the request", what, ($realtime - start_ps) / 1.0e6));
      return;
    end
    if (sent_ps > 0.0 && low_ps < sent_ps - LAST_BYTE_PS)
      fail($sformatf("%s: eth0_reset_n goes low %0.3f us before the response's last byte has left eth0", what,
                     (sent_ps - low_ps) / 1.0e6));
    else if (sent_ps > 0.0 && ((low_ps - sent_ps) / ctl_ps < PHY_FALL_MIN || (low_ps - sent_ps) / ctl_ps > PHY_FALL_MAX))
      fail($sformatf("%s: eth0_reset_n goes low %0.1f ctl cycles after the response's end, expected 64 to 72", what,
                     (low_ps - sent_ps) / ctl_ps));
    else if (sent_ps > 0.0)
      note($sformatf("%s: eth0_reset_n low from %0.3f us, %0.1f ctl cycles after the response's end", what,
                     low_ps / 1.0e6, (low_ps - sent_ps) / ctl_ps));

    // Bit 18 reads 1 through the pulse and 0 after it
    pulse_ps = real'(PHY_PULSE_CYCLES) * ctl_ps;
    list.delete();
    list.push_back(read_of(R_BOARD_OUT));
    reads = pulse_ps < 1.0e9 ? 3 : 1;
    for (int k = 0; k < reads; k++) begin
      ask(request, 1, number(), list, slot_of(low_ps + 10.0e6 + real'(k) * (pulse_ps - 25.0e6) / 2.0), ANSWER_DUE,
          $sformatf("%s during the pulse", what));
      expect_entry(request, 0, 8'd0, TRX_RESETS | PHY0_RESET);
    end
    if (pulse_ps >= 1.0e9) begin
      #(100us);
      high_ps = -1.0;
      foreach (phy_high_ps[n]) if (phy_high_ps[n] > low_ps) high_ps = phy_high_ps[n];
      if (high_ps >= 0.0 || eth0_reset_n !== 1'b0)
        fail($sformatf("%s: eth0_reset_n high again %0.3f us into a pulse of %0d ctl cycles", what,
                       (high_ps - low_ps) / 1.0e6, PHY_PULSE_CYCLES));
      else
        note($sformatf("%s: eth0_reset_n low to the end of the run, %0.3f of the pulse's %0.3f ms", what,
                       ($realtime - low_ps) / 1.0e9, pulse_ps / 1.0e9));
      return;
    end

    // A short pulse in this build is checked whole
    limit = low_ps + pulse_ps + 5.0e6;
    while (eth0_reset_n !== 1'b1 && $realtime < limit) #(100ns);
    high_ps = phy_high_ps.size() ? phy_high_ps[$] : -1.0;
    if (high_ps <= low_ps)
      fail($sformatf("%s: eth0_reset_n still low %0.3f us after it fell, expected a pulse of %0d ctl cycles", what,
                     ($realtime - low_ps) / 1.0e6, PHY_PULSE_CYCLES));
    else if ((high_ps - low_ps) / ctl_ps < real'(PHY_PULSE_CYCLES) - 2.0
             || (high_ps - low_ps) / ctl_ps > real'(PHY_PULSE_CYCLES) + 2.0)
      fail($sformatf("%s: eth0_reset_n low for %0.1f ctl cycles, expected %0d", what, (high_ps - low_ps) / ctl_ps,
                     PHY_PULSE_CYCLES));
    else
      note($sformatf("%s: eth0_reset_n low for %0.1f ctl cycles", what, (high_ps - low_ps) / ctl_ps));
    ask(request, 1, number(), list, slot_of($realtime) + 100.0, ANSWER_DUE, $sformatf("%s after the pulse", what));
    expect_entry(request, 0, 8'd0, TRX_RESETS);
  endtask

  // Expectations past the scenario's own checks, placed from the resets seen in the DUT
  function automatic void expectations();
    longint end_slot;

    run_checks();
    end_slot = longint'(slot_of(end_ps));
    for (int p = 0; p < 2; p++) begin
      pins_check_last[p] = end_slot - 64;
      if (pins_follow[p])
        pin_spans[p].push_back('{first: tx_check_last[p] + 1, stop: pins_check_last[p] + 1, kind: PIN_MODEL, shift: 0});
      if (uplink_follow || uplink_headers) ul_check_last[p] = frame_floor((end_slot - 1500) / 2.0);
      if (uplink_headers) ul_rules[p].push_back('{first: 0, stop: 64'h7FFF_FFFF_FFFF, kind: UL_HEADER});
    end
    reset_rules();

    case (test_name)
      "latency_after_resets": begin
        // Each impulse after a reset leaves exactly as the first one of the scenario did
        for (int p = 0; p < 2; p++) begin
          longint reference;

          reference = -1;
          foreach (impulses[n]) if (impulses[n].port == p && reference < 0) reference = impulses[n].stamp;
          foreach (bench_impulses[p][n])
            pin_spans[p].push_back('{first: 2 * (bench_impulses[p][n] + DL_DELAY) - 400,
                                     stop: 2 * (bench_impulses[p][n] + DL_DELAY) + 400, kind: PIN_MODEL,
                                     shift: 2 * (bench_impulses[p][n] - reference)});
        end
      end
      "settings_while_streaming": check_settings();
      "agc_frame_gain":           check_agc_frames(0);
      "agc_frame_gain_delay":     check_agc_frames(AGC_DELAY);
      "gap_frame_max":            check_gap_frames();
      "slip_opposite_sides":      check_slips();
      "rx_delay_load_streaming", "rx_delay_load_timed": check_delay_loads();
      "rx_delay_load_burst", "rx_delay_load_burst_seven": begin
        check_delay_loads();
        check_burst();
      end
      "snapshot_stream", "snapshot_sdram_reset", "snapshot_clock_stop": begin
        int uplinks, responses, snapshots;

        check_gap_rules(uplinks, responses, snapshots);
        note($sformatf("gap frames: %0d uplink frames on port 0 on their cadence, %0d responses, %0d snapshot frames",
                       uplinks, responses, snapshots));
      end
      "clock_stop_150ns": begin
        real rise, fall;

        // DATA_CLK A stops at slot 25000.6, so the sample for slot 25000 is never written
        if (reset_span(D_TRX_A, traffic_ps, rise, fall)) port_restart(0, 25000, rise, fall);
      end
      default: ;
    endcase
    if (timed(test_name)) begin
      check_time_dac();
      check_time_flags();
    end

    // Every serial device checks its own transfers, in every test
    serial_clean(u_spi_a.errors, u_spi_a.first_error, u_spi_a.expected.size(), "SPI A");
    serial_clean(u_spi_b.errors, u_spi_b.first_error, u_spi_b.expected.size(), "SPI B");
    serial_clean(u_dac.errors, u_dac.first_error, u_dac.expected.size(), "DAC");
    serial_clean(u_mdio_1.errors, u_mdio_1.first_error, 0, "PHY 1");
    serial_clean(u_mdio_2.errors, u_mdio_2.first_error, 0, "PHY 2");
    sdram_clean();

    // Every check the test meant to make must have run
    if (test_done_ps == 0.0) fail("the test's own process did not run to its end");
    for (int r = 0; r < requests; r++)
      if (request_policy[r] == ANSWER_DUE && !reply_seen.exists(r))
        fail($sformatf("no response to %s by the end of the run", request_label[r]));
  endfunction

  function automatic void serial_clean(int problems, string first, int missing, string what);
    if (problems != 0) fail($sformatf("%s: %s (%0d problems)", what, first, problems));
    if (missing != 0) fail($sformatf("%s: %0d expected transfers never came", what, missing));
  endfunction

  // The SDRAM model checks every command and timing figure, in every test
  function automatic void sdram_clean();
    note($sformatf("SDRAM: %0d ACTIVE, %0d READ, %0d WRITE, %0d AUTO REFRESH, %0d restarts, longest refresh gap %0.2f us",
                   u_sdram.activates, u_sdram.reads, u_sdram.writes, u_sdram.refreshes, u_sdram.restarts,
                   u_sdram.longest_refresh / 1.0e3));
    if (u_sdram.errors != 0)
      fail($sformatf("SDRAM model: %0d errors, the last of kind %s", u_sdram.errors, u_sdram.last_error.name()));
  endfunction

  // Rules for every reset the test made, trx first so that a datapath reset has the last word
  function automatic void reset_rules();
    int  order [6];
    real rise, fall;

    order = '{D_TRX_A, D_TRX_B, D_ETH_RX0, D_ETH_RX1, D_ETH_TX, D_DSP};
    foreach (order[k]) begin
      foreach (reset_rise[order[k]][n]) begin
        rise = reset_rise[order[k]][n];
        if (rise < traffic_ps) continue;
        fall = end_ps;
        foreach (reset_fall[order[k]][m]) begin
          if (reset_fall[order[k]][m] > rise) begin
            fall = reset_fall[order[k]][m];
            break;
          end
        end
        note($sformatf("%s reset from slot %0.1f to %0.1f", domain_name(order[k]), slot_of(rise), slot_of(fall)));
        case (order[k])
          D_TRX_A, D_TRX_B: begin
            if (test_name != "clock_stop_150ns")
              port_restart(order[k] - D_TRX_A, longint'($ceil(slot_of(rise) + lead_of(order[k] - D_TRX_A) - 1.0)),
                           rise, fall);
          end
          D_ETH_RX0, D_ETH_RX1: downlink_loss(order[k] - D_ETH_RX0, rise, fall);
          D_ETH_TX: uplink_loss(rise, fall);
          default:  datapath_loss(rise, fall);
        endcase
      end
    end
  endfunction

  function automatic real lead_of(int port);
    return leads[port].size() == 0 ? 0.0 : leads[port][leads[port].size() - 1].lead / 8.0;
  endfunction

  function automatic longint ceil_frame(real slot);
    return longint'($ceil(slot / real'(FRAME_GRID))) * FRAME_GRID;
  endfunction

  // A port reset or clock loss: the port idles, then restarts at a port frame boundary and transmits a frame later
  function automatic void port_restart(int port, longint first_missing, real rise, real fall);
    real    released;
    longint ready, early, late, stamp_low, stamp_high, idle;

    released = slot_of(fall);
    idle     = longint'(slot_of(rise)) + 8 > first_missing + 8 ? longint'(slot_of(rise)) + 8 : first_missing + 8;
    ready    = longint'($ceil(released)) + 256;
    early    = ceil_frame(ready + 4 - 8);
    late     = ceil_frame(ready + 4 + 24);
    note($sformatf("port %0d: first missing slot %0d, released at slot %0.1f, restart at slot %0d%s", port,
                   first_missing, released, early, early == late ? "" : $sformatf(" or %0d", late)));
    if (pins_follow[port]) begin
      pin_spans[port].push_back('{first: first_missing - 8, stop: first_missing + 8, kind: PIN_ANY, shift: 0});
      pin_spans[port].push_back('{first: first_missing + 8, stop: idle, kind: PIN_QUIET, shift: 0});
      pin_spans[port].push_back('{first: idle, stop: longint'(released) - 4, kind: PIN_IDLE, shift: 0});
      pin_spans[port].push_back('{first: longint'(released) - 4, stop: early + FRAME_GRID - 8, kind: PIN_QUIET,
                                  shift: 0});
      pin_spans[port].push_back('{first: early + FRAME_GRID - 8, stop: late + FRAME_GRID + 8, kind: PIN_ANY,
                                  shift: 0});
    end
    // A frame is lost when one of its centre-tap slots is, and the frames before it carry the filters' transient
    if (uplink_follow) begin
      stamp_low  = frame_floor((first_missing - 8) / 2.0);
      stamp_high = frame_floor((first_missing + 16) / 2.0);
      ul_rules[port].push_back('{first: frame_floor((first_missing - 8 - FRAME_GRID - 55) / 2.0), stop: stamp_low,
                                 kind: UL_RESTART});
      ul_rules[port].push_back('{first: stamp_low, stop: stamp_high, kind: UL_LOST_OR_RESTART});
      ul_rules[port].push_back('{first: stamp_high, stop: early / 2, kind: UL_LOST});
      ul_rules[port].push_back('{first: early / 2, stop: late / 2, kind: UL_LOST_OR_RESTART});
      ul_rules[port].push_back('{first: late / 2, stop: late / 2 + FRAME_STAMPS, kind: UL_RESTART});
    end
  endfunction

  // An eth_rx reset: frames on the wire during it leave nothing in the buffer and play as zeros
  function automatic void downlink_loss(int port, real rise, real fall);
    sent_t  frame;
    longint low, high, spread;
    int     count;

    if (!pins_follow[port]) return;
    spread = 200;
    low    = -1;
    high   = -1;
    count  = port == 0 ? u_phy_0.sent_log.size() : u_phy_1.sent_log.size();
    for (int n = 0; n < count; n++) begin
      frame = port == 0 ? u_phy_0.sent_log[n] : u_phy_1.sent_log[n];
      if (!frame.is_dl || frame.start_ps > fall + 40.0e3 || frame.end_ps < rise - 5.0e6) continue;
      if (frame.end_ps < rise) begin
        // Committed or not when the reset came, so its slots are not checked
        pin_spans[port].push_back('{first: 2 * (frame.stamp + DL_DELAY) - spread,
                                    stop: 2 * (frame.stamp + FRAME_STAMPS + DL_DELAY) + spread, kind: PIN_ANY,
                                    shift: 0});
        continue;
      end
      if (low < 0 || frame.stamp < low) low = frame.stamp;
      if (frame.stamp + FRAME_STAMPS > high) high = frame.stamp + FRAME_STAMPS;
    end
    if (low < 0) return;
    note($sformatf("port %0d: downlink stamps %0d to %0d lost in the eth_rx reset", port, low, high - 1));
    pin_spans[port].push_back('{first: 2 * (low + DL_DELAY) - spread, stop: 2 * (high + DL_DELAY) + spread,
                                kind: PIN_ANY, shift: 0});
    pin_spans[port].push_back('{first: 2 * (low + DL_DELAY) + spread, stop: 2 * (high + DL_DELAY) - spread,
                                kind: PIN_ZERO, shift: 0});
  endfunction

  // An eth_tx reset: uplink frames made while it lasts, from opening to completion, are dropped
  function automatic void uplink_loss(real rise, real fall);
    longint low, high;

    low  = frame_floor((slot_of(rise) - 60.0 - 570.0) / 2.0);
    high = frame_floor((slot_of(fall) + 120.0 - 90.0) / 2.0) + FRAME_STAMPS;
    for (int p = 0; p < 2; p++)
      ul_rules[p].push_back('{first: low, stop: high, kind: uplink_headers ? UL_MAYBE : UL_DROP});
  endfunction

  // A datapath reset: the chains, framers and buffer read sides start again, and the sequence numbers from 0
  function automatic void datapath_loss(real rise, real fall);
    longint low, high;

    for (int p = 0; p < 2; p++) begin
      // Samples already in the transmit FIFO leave before the crossing handshake holds its trx end
      if (pins_follow[p]) begin
        pin_spans[p].push_back('{first: longint'(slot_of(rise)) - 8, stop: longint'(slot_of(rise)) + 24,
                                 kind: PIN_ANY, shift: 0});
        pin_spans[p].push_back('{first: longint'(slot_of(rise)) + 24, stop: pins_check_last[p] + 1,
                                 kind: PIN_QUIET, shift: 0});
      end
      low  = frame_floor((slot_of(rise) - 60.0 - 570.0) / 2.0);
      high = frame_floor((slot_of(fall) + 200.0 - 90.0) / 2.0) + FRAME_STAMPS;
      ul_rules[p].push_back('{first: low, stop: high, kind: UL_MAYBE});
      ul_rules[p].push_back('{first: high, stop: 64'h7FFF_FFFF_FFFF, kind: UL_HEADER});
      ul_restarts[p].push_back(slot_of(rise));
    end
  endfunction

`include "tb_top_snapshot.svh"
`include "tb_top_delay.svh"

endmodule
