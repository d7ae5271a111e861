// Four-state power-up run of rrh_top

`timescale 1ns / 1ps

module tb_four_state;

  localparam realtime TCXO_HALF  = 12.5ns;
  localparam realtime DATA_HALF  = 1.0e3 / 61.44 / 2.0 * 1ns;
  localparam realtime RXC_HALF   = 4ns;
  localparam realtime LAUNCH     = 4.5ns;
  localparam realtime SETTLE     = 1us;
  localparam realtime RUN_AFTER  = 20us;

  // Allow for the RXC monitor, which releases eth_rx only after two 320 us
  // windows in range, about 650 us after power-up
  localparam realtime RELEASE_BY = 800us;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string text);
    if (ok) passed++;
    else failed++;
    $display("%10.3f us  %s  %s", $realtime / 1.0e3, ok ? "pass" : "FAIL", text);
  endfunction

  function automatic void note(input string text);
    $display("%10.3f us  note  %s", $realtime / 1.0e3, text);
    $fflush();
  endfunction

  // Board clocks
  logic tcxo_clk = 1'b0;
  logic a_data_clk = 1'b0, b_data_clk = 1'b0;
  logic eth0_rxc = 1'b0, eth1_rxc = 1'b0;

  always #(TCXO_HALF) tcxo_clk = ~tcxo_clk;
  always #(RXC_HALF) eth0_rxc = ~eth0_rxc;

  initial begin
    #(1ns);
    forever #(RXC_HALF) eth1_rxc = ~eth1_rxc;
  end

  always #(DATA_HALF) a_data_clk = ~a_data_clk;

  initial begin
    #(3ns);
    forever #(DATA_HALF) b_data_clk = ~b_data_clk;
  end

  // Idle transceivers, frame strobe high in the first channel's cycle
  logic        a_rx_frame = 1'b0, b_rx_frame = 1'b0;
  logic [11:0] a_rx_d = '0, b_rx_d = '0;

  always @(posedge a_data_clk) a_rx_frame <= #(LAUNCH) ~a_rx_frame;
  always @(posedge b_data_clk) b_rx_frame <= #(LAUNCH) ~b_rx_frame;

  // Idle PHYs and pulled-up inputs
  logic       pps = 1'b0;
  logic       eth0_rx_ctl = 1'b0, eth1_rx_ctl = 1'b0;
  logic [3:0] eth0_rxd = '0, eth1_rxd = '0;
  logic       eth0_int_n = 1'b1, eth1_int_n = 1'b1;
  logic       a_spi_miso = 1'b1, b_spi_miso = 1'b1;

  wire        mdio;
  wire [31:0] sdram_dq;

  pullup (mdio);

  // Design
  wire        dac_sclk, dac_cs_n, dac_mosi;
  wire        a_fb_clk, a_tx_frame, a_spi_clk, a_spi_cs_n, a_spi_mosi, a_reset_n;
  wire        b_fb_clk, b_tx_frame, b_spi_clk, b_spi_cs_n, b_spi_mosi, b_reset_n;
  wire [11:0] a_tx_d, b_tx_d;
  wire        eth0_txc, eth0_tx_ctl, eth0_reset_n, eth1_txc, eth1_tx_ctl, eth1_reset_n;
  wire [3:0]  eth0_txd, eth1_txd;
  wire        mdc;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [3:0]  pa_en, lna_en, band_sel, led;

  rrh_top dut (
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
    .a_reset_n    (a_reset_n),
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
    .b_reset_n    (b_reset_n),
    .eth0_rxc     (eth0_rxc),
    .eth0_rx_ctl  (eth0_rx_ctl),
    .eth0_rxd     (eth0_rxd),
    .eth0_txc     (eth0_txc),
    .eth0_tx_ctl  (eth0_tx_ctl),
    .eth0_txd     (eth0_txd),
    .eth0_reset_n (eth0_reset_n),
    .eth0_int_n   (eth0_int_n),
    .eth1_rxc     (eth1_rxc),
    .eth1_rx_ctl  (eth1_rx_ctl),
    .eth1_rxd     (eth1_rxd),
    .eth1_txc     (eth1_txc),
    .eth1_tx_ctl  (eth1_tx_ctl),
    .eth1_txd     (eth1_txd),
    .eth1_reset_n (eth1_reset_n),
    .eth1_int_n   (eth1_int_n),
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
    .pa_en        (pa_en),
    .lna_en       (lna_en),
    .band_sel     (band_sel),
    .led          (led)
  );

  // Domain resets, read by name as in the top-level bench
  wire [11:0] domain_resets = {dut.ctl_rst, dut.port_rst, dut.dsp_global_rst, dut.ctl_path_rst, dut.eth_rx_rst,
                               dut.trx_rst, dut.sdram_rst, dut.eth_tx_rst, dut.dsp_rst};
  wire [2:0]  pll_locked    = dut.pll_locked;
  wire        ctl_reset     = dut.ctl_rst | dut.ctl_path_rst;
  wire        trx_a_reset   = dut.trx_rst[0];
  wire        trx_b_reset   = dut.trx_rst[1];
  wire        eth_tx_reset  = dut.eth_tx_rst;
  wire        sdram_reset   = dut.sdram_rst;

  // Open the check windows at 1 us
  // The DDR output models have no reset and need a few clock edges to load
  // the reset values.
  logic settled = 1'b0;

  // Pins by the interface document's reset column
  four_state_pin #(.NAME("dac_sclk")) u_dac_sclk (dac_sclk, 1'b0, settled, ctl_reset);
  four_state_pin #(.NAME("dac_cs_n")) u_dac_cs_n (dac_cs_n, 1'b1, settled, ctl_reset);
  four_state_pin #(.NAME("dac_mosi")) u_dac_mosi (dac_mosi, 1'b0, settled, ctl_reset);

  four_state_pin #(.NAME("a_fb_clk"), .CLOCK(1)) u_a_fb_clk (a_fb_clk, 1'b0, settled, trx_a_reset);
  four_state_pin #(.NAME("a_tx_frame")) u_a_tx_frame (a_tx_frame, 1'b0, settled, trx_a_reset);
  four_state_pin #(.NAME("a_tx_d"), .WIDTH(12), .CONTROL(0)) u_a_tx_d (a_tx_d, 12'h000, settled, trx_a_reset);
  four_state_pin #(.NAME("a_spi_clk")) u_a_spi_clk (a_spi_clk, 1'b0, settled, ctl_reset);
  four_state_pin #(.NAME("a_spi_cs_n")) u_a_spi_cs_n (a_spi_cs_n, 1'b1, settled, ctl_reset);
  four_state_pin #(.NAME("a_spi_mosi")) u_a_spi_mosi (a_spi_mosi, 1'b0, settled, ctl_reset);
  four_state_pin #(.NAME("a_reset_n"), .STATIC(1)) u_a_reset_n (a_reset_n, 1'b0, settled, ctl_reset);

  four_state_pin #(.NAME("b_fb_clk"), .CLOCK(1)) u_b_fb_clk (b_fb_clk, 1'b0, settled, trx_b_reset);
  four_state_pin #(.NAME("b_tx_frame")) u_b_tx_frame (b_tx_frame, 1'b0, settled, trx_b_reset);
  four_state_pin #(.NAME("b_tx_d"), .WIDTH(12), .CONTROL(0)) u_b_tx_d (b_tx_d, 12'h000, settled, trx_b_reset);
  four_state_pin #(.NAME("b_spi_clk")) u_b_spi_clk (b_spi_clk, 1'b0, settled, ctl_reset);
  four_state_pin #(.NAME("b_spi_cs_n")) u_b_spi_cs_n (b_spi_cs_n, 1'b1, settled, ctl_reset);
  four_state_pin #(.NAME("b_spi_mosi")) u_b_spi_mosi (b_spi_mosi, 1'b0, settled, ctl_reset);
  four_state_pin #(.NAME("b_reset_n"), .STATIC(1)) u_b_reset_n (b_reset_n, 1'b0, settled, ctl_reset);

  four_state_pin #(.NAME("eth0_txc"), .CLOCK(1)) u_eth0_txc (eth0_txc, 1'b0, settled, eth_tx_reset);
  four_state_pin #(.NAME("eth0_tx_ctl")) u_eth0_tx_ctl (eth0_tx_ctl, 1'b0, settled, eth_tx_reset);
  four_state_pin #(.NAME("eth0_txd"), .WIDTH(4)) u_eth0_txd (eth0_txd, 4'h0, settled, eth_tx_reset);
  four_state_pin #(.NAME("eth0_reset_n"), .STATIC(1)) u_eth0_reset_n (eth0_reset_n, 1'b0, settled, ctl_reset);
  four_state_pin #(.NAME("eth1_txc"), .CLOCK(1)) u_eth1_txc (eth1_txc, 1'b0, settled, eth_tx_reset);
  four_state_pin #(.NAME("eth1_tx_ctl")) u_eth1_tx_ctl (eth1_tx_ctl, 1'b0, settled, eth_tx_reset);
  four_state_pin #(.NAME("eth1_txd"), .WIDTH(4)) u_eth1_txd (eth1_txd, 4'h0, settled, eth_tx_reset);
  four_state_pin #(.NAME("eth1_reset_n"), .STATIC(1)) u_eth1_reset_n (eth1_reset_n, 1'b0, settled, ctl_reset);

  four_state_pin #(.NAME("mdc")) u_mdc (mdc, 1'b0, settled, ctl_reset);

  four_state_pin #(.NAME("sdram_clk"), .CLOCK(1)) u_sdram_clk (sdram_clk, 1'b0, settled, sdram_reset);
  four_state_pin #(.NAME("sdram_cke")) u_sdram_cke (sdram_cke, 1'b0, settled, sdram_reset);
  four_state_pin #(.NAME("sdram_cs_n")) u_sdram_cs_n (sdram_cs_n, 1'b1, settled, sdram_reset);
  four_state_pin #(.NAME("sdram_ras_n")) u_sdram_ras_n (sdram_ras_n, 1'b1, settled, sdram_reset);
  four_state_pin #(.NAME("sdram_cas_n")) u_sdram_cas_n (sdram_cas_n, 1'b1, settled, sdram_reset);
  four_state_pin #(.NAME("sdram_we_n")) u_sdram_we_n (sdram_we_n, 1'b1, settled, sdram_reset);
  four_state_pin #(.NAME("sdram_dqm"), .WIDTH(4)) u_sdram_dqm (sdram_dqm, 4'hf, settled, sdram_reset);
  four_state_pin #(.NAME("sdram_dq"), .WIDTH(32), .FLOATS(1)) u_sdram_dq (sdram_dq, {32{1'bz}}, settled, sdram_reset);

  // Leave the address lines unchecked, because the SDRAM ignores them without a command
  four_state_pin #(.NAME("sdram_ba"), .WIDTH(2), .DOCUMENTED(0), .CONTROL(0))
    u_sdram_ba (sdram_ba, 2'b00, settled, sdram_reset);
  four_state_pin #(.NAME("sdram_a"), .WIDTH(13), .DOCUMENTED(0), .CONTROL(0))
    u_sdram_a (sdram_a, 13'h0000, settled, sdram_reset);

  four_state_pin #(.NAME("pa_en"), .WIDTH(4), .STATIC(1)) u_pa_en (pa_en, 4'h0, settled, ctl_reset);
  four_state_pin #(.NAME("lna_en"), .WIDTH(4), .STATIC(1)) u_lna_en (lna_en, 4'h0, settled, ctl_reset);
  four_state_pin #(.NAME("band_sel"), .WIDTH(4), .STATIC(1)) u_band_sel (band_sel, 4'h0, settled, ctl_reset);
  four_state_pin #(.NAME("led"), .WIDTH(4), .STATIC(1)) u_led (led, 4'h0, settled, ctl_reset);

  // Watch mdio, released in reset so that only the board pull-up drives it
  bit      mdio_driven, mdio_unknown;
  string   mdio_seen;
  realtime mdio_driven_when, mdio_unknown_when;

  always @(mdio or settled or ctl_reset) begin
    if (settled && ctl_reset === 1'b1 && $sformatf("%v", mdio) != "Pu1" && !mdio_driven) begin
      mdio_driven      = 1'b1;
      mdio_seen        = $sformatf("%v", mdio);
      mdio_driven_when = $realtime;
    end
    if (settled && ctl_reset === 1'b0 && mdio === 1'bx && !mdio_unknown) begin
      mdio_unknown      = 1'b1;
      mdio_unknown_when = $realtime;
    end
  end

  // Report every pin
  task automatic report_pins();
    u_dac_sclk.report();
    u_dac_cs_n.report();
    u_dac_mosi.report();
    u_a_fb_clk.report();
    u_a_tx_frame.report();
    u_a_tx_d.report();
    u_a_spi_clk.report();
    u_a_spi_cs_n.report();
    u_a_spi_mosi.report();
    u_a_reset_n.report();
    u_b_fb_clk.report();
    u_b_tx_frame.report();
    u_b_tx_d.report();
    u_b_spi_clk.report();
    u_b_spi_cs_n.report();
    u_b_spi_mosi.report();
    u_b_reset_n.report();
    u_eth0_txc.report();
    u_eth0_tx_ctl.report();
    u_eth0_txd.report();
    u_eth0_reset_n.report();
    u_eth1_txc.report();
    u_eth1_tx_ctl.report();
    u_eth1_txd.report();
    u_eth1_reset_n.report();
    u_mdc.report();
    u_sdram_clk.report();
    u_sdram_cke.report();
    u_sdram_cs_n.report();
    u_sdram_ras_n.report();
    u_sdram_cas_n.report();
    u_sdram_we_n.report();
    u_sdram_dqm.report();
    u_sdram_dq.report();
    u_sdram_ba.report();
    u_sdram_a.report();
    u_pa_en.report();
    u_lna_en.report();
    u_band_sel.report();
    u_led.report();

    if (mdio_driven)
      check(1'b0, $sformatf("mdio released in reset, reads %s at %0.3f us", mdio_seen, mdio_driven_when / 1.0e3));
    else
      check(1'b1, "mdio released in reset");
    if (mdio_unknown)
      check(1'b0, $sformatf("mdio is x at %0.3f us, out of reset", mdio_unknown_when / 1.0e3));
    else
      check(1'b1, "mdio free of X out of reset");
  endtask

  // Power up, wait for the release and watch the pins
  initial begin
    $display("tb_four_state: power-up of rrh_top, release expected within %0.0f us", RELEASE_BY / 1.0e3);
    #(SETTLE);
    settled = 1'b1;
    note("check windows open");

    for (int step = 1; domain_resets !== '0 && $realtime < RELEASE_BY; step++) begin
      #(10ns);
      if (step % 5000 == 0) note($sformatf("PLL locks %b, domain resets %b", pll_locked, domain_resets));
    end

    check(pll_locked === 3'b111, $sformatf("every PLL locked (%b)", pll_locked));
    check(domain_resets === '0, $sformatf({"every domain released (resets %b: ctl, port b and a, dsp_global, ",
                                           "ctl_path, eth_rx1 and 0, trx_b and a, sdram, eth_tx, dsp)"}, domain_resets));

    #(RUN_AFTER);
    note($sformatf("%0.0f us after the last release", RUN_AFTER / 1.0e3));
    report_pins();
    $display("TB icarus: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "%0d checks failed", failed);
    $finish;
  end

endmodule
