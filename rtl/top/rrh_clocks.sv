// Clock generation

module rrh_clocks #(
  parameter int unsigned FOLD = 4
) (
  input  logic       tcxo_clk,
  output logic       ctl_clk,
  output logic       dsp_clk,
  output logic       eth_tx_clk,
  output logic       sdram_clk,
  output logic [2:0] pll_locked      // asynchronous
);

  // Give the behavioral clocks a fine time unit
  // Icarus otherwise rounds them to its 1 s default. Verilator is left out,
  // because one module with a time unit makes it demand one in every module.
`ifndef VERILATOR
  timeunit 1ps;
  timeprecision 1fs;
`endif

  assign ctl_clk = tcxo_clk;

`ifdef SYNTHESIS

  // PLL 2 settings per fold
  // Fold 4 runs the VCO at 128 x 24 / 25 x 5 = 614.4 MHz, fold 3 at
  // 128 x 18 / 25 x 7 = 645.12 MHz.
  localparam int unsigned DSP_FEEDBACK_DIV = FOLD == 3 ? 18 : 24;
  localparam int unsigned DSP_OUTPUT_DIV   = FOLD == 3 ? 7 : 5;

  // Unused primitive outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  logic mid_clk;
  logic mid_locked_ctl, mid_locked_meta;
  // Configuration loads the initial value, as nothing resets before this count
  /* verilator lint_off PROCASSINIT */
  logic [7:0] mid_settle = '0;
  /* verilator lint_on PROCASSINIT */
  logic dsp_pll_rst;

  // PLL 1, 128 MHz reference for PLL 2
  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "128", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (16),
    .CLKOP_DIV    (5),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (2),
    .CLKOP_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) u_pll_mid (
    .CLKI (tcxo_clk), .CLKFB (mid_clk), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (mid_clk), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (pll_locked[0]), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Hold PLL 2 in reset until its reference has been locked for 256 ctl cycles
  always_ff @(posedge ctl_clk) begin
    mid_locked_meta <= pll_locked[0];
    mid_locked_ctl  <= mid_locked_meta;
    if (!mid_locked_ctl)      mid_settle <= '0;
    else if (mid_settle != '1) mid_settle <= mid_settle + 1'b1;
  end

  assign dsp_pll_rst = mid_settle != '1;

  // PLL 2, dsp clock
  (* FREQUENCY_PIN_CLKI = "128", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (25),
    .CLKFB_DIV    (DSP_FEEDBACK_DIV),
    .CLKOP_DIV    (DSP_OUTPUT_DIV),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (DSP_OUTPUT_DIV / 2),
    .CLKOP_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP"),
    .PLLRST_ENA   ("ENABLED")
  ) u_pll_dsp (
    .CLKI (mid_clk), .CLKFB (dsp_clk), .RST (dsp_pll_rst), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (dsp_clk), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (pll_locked[1]), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // PLL 3, Ethernet transmit and SDRAM clocks
  // CLKOS and CLKOS3 stay off. A shifted clock would need a ninth global,
  // which nextpnr does not route, so TXC and the SDRAM clock are made in
  // their output cells.
  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS2 = "100", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (8),
    .CLKFB_DIV     (25),
    .CLKOP_DIV     (4),
    .CLKOS2_DIV    (5),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS2_CPHASE (2),
    .CLKOS2_FPHASE (0),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_io (
    .CLKI (tcxo_clk), .CLKFB (eth_tx_clk), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (eth_tx_clk), .CLKOS (), .CLKOS2 (sdram_clk), .CLKOS3 (),
    .LOCK (pll_locked[2]), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

`else

  // Behavioral clocks for simulation
  // Each runs at its nominal frequency from time zero and is not locked to
  // tcxo_clk, so a testbench that moves the TCXO frequency moves ctl alone.

  localparam realtime DSP_HALF   = (FOLD == 3 ? 1.0e6 / 92.16 : 1.0e6 / 122.88) / 2.0 * 1ps;
  localparam realtime ETH_HALF   = 4000ps;
  localparam realtime SDRAM_HALF = 5000ps;

  logic dsp_model = 1'b0, eth_model = 1'b0, sdram_model = 1'b0;
  logic [2:0] locked_model = '0;

  initial forever #(DSP_HALF) dsp_model = ~dsp_model;
  initial forever #(ETH_HALF) eth_model = ~eth_model;
  initial forever #(SDRAM_HALF) sdram_model = ~sdram_model;
  initial begin
    #1us  locked_model[0] = 1'b1;
    #10us locked_model[1] = 1'b1;
  end
  initial #1us locked_model[2] = 1'b1;

  assign dsp_clk         = dsp_model;
  assign eth_tx_clk      = eth_model;
  assign sdram_clk       = sdram_model;
  assign pll_locked      = locked_model;

`endif

endmodule
