// ECP5 primitive models for netlist simulation

// PLL
// The outputs run from time zero at the frequencies that the dividers give
// for the nominal input frequency, like the behavioral clocks of the RTL.
// They do not follow CLKI, because the top-level testbench starts tcxo_clk
// only after it has measured the dsp clock. The netlist writer copies the
// FREQUENCY_PIN_CLKI attribute into a parameter for this model.
module EHXPLLL #(
  parameter CLKI_DIV = 1, CLKFB_DIV = 1, CLKOP_DIV = 8, CLKOS_DIV = 8, CLKOS2_DIV = 8, CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED", CLKOS_ENABLE = "DISABLED", CLKOS2_ENABLE = "DISABLED",
            CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0, CLKOS_CPHASE = 0, CLKOS2_CPHASE = 0, CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0, CLKOS_FPHASE = 0, CLKOS2_FPHASE = 0, CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING", CLKOP_TRIM_DELAY = 0, CLKOS_TRIM_POL = "RISING", CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA", OUTDIVIDER_MUXB = "DIVB", OUTDIVIDER_MUXC = "DIVC",
            OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0, PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED", REFIN_RESET = "DISABLED", SYNC_ENABLE = "DISABLED",
            INT_LOCK_STICKY = "ENABLED", DPHASE_SOURCE = "DISABLED", PLLRST_ENA = "DISABLED",
            INTFB_WAKE = "DISABLED",
  parameter string FREQUENCY_PIN_CLKI = ""
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);

  localparam realtime LOCK_TIME = 10us;

  function automatic real half_period_ps(int divider);
    real vco_mhz;

    vco_mhz = FREQUENCY_PIN_CLKI.atoreal() * real'(CLKFB_DIV) / real'(CLKI_DIV) * real'(CLKOP_DIV);
    return 1.0e6 / (vco_mhz / real'(divider)) / 2.0;
  endfunction

  // Refuse settings that the model does not follow
  // An enabled RST input only drops LOCK here, and the outputs keep running.
  initial begin
    if (FREQUENCY_PIN_CLKI.atoreal() <= 0.0)
      $fatal(1, "EHXPLLL %m: no FREQUENCY_PIN_CLKI parameter; write the netlist with tb/netlist/write_netlist.tcl");
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL %m: feedback path %s is not modelled", FEEDBK_PATH);
    if (STDBY_ENABLE != "DISABLED" || DPHASE_SOURCE != "DISABLED")
      $fatal(1, "EHXPLLL %m: standby and dynamic phase inputs are not modelled");
  end

  // Run the enabled outputs
  initial begin
    CLKOP = 1'b0;
    if (CLKOP_ENABLE == "ENABLED") forever #(half_period_ps(CLKOP_DIV) * 1ps) CLKOP = ~CLKOP;
  end

  initial begin
    CLKOS = 1'b0;
    if (CLKOS_ENABLE == "ENABLED") forever #(half_period_ps(CLKOS_DIV) * 1ps) CLKOS = ~CLKOS;
  end

  initial begin
    CLKOS2 = 1'b0;
    if (CLKOS2_ENABLE == "ENABLED") forever #(half_period_ps(CLKOS2_DIV) * 1ps) CLKOS2 = ~CLKOS2;
  end

  initial begin
    CLKOS3 = 1'b0;
    if (CLKOS3_ENABLE == "ENABLED") forever #(half_period_ps(CLKOS3_DIV) * 1ps) CLKOS3 = ~CLKOS3;
  end

  // Lock a fixed time after start and after each release of an enabled RST
  initial begin
    realtime released_at;
    LOCK        = 1'b0;
    released_at = 0;
    forever begin
      #(1ns);
      if (PLLRST_ENA == "ENABLED" && RST !== 1'b0) begin
        LOCK        = 1'b0;
        released_at = $realtime;
      end else if ($realtime - released_at >= LOCK_TIME) begin
        LOCK = 1'b1;
      end
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

// Input delay cells
// The RTL's simulation models leave every delay out, and so do these.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED", DEL_VALUE = 0
) (
  input  A, LOADN, MOVE, DIRECTION,
  output Z, CFLAG
);

  assign Z     = A;
  assign CFLAG = 1'b0;

endmodule

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED", DEL_VALUE = 0
) (
  input  A,
  output Z
);

  assign Z = A;

endmodule

// DDR input cell
// Both samples of one clock period leave together at the next rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D, SCLK, RST,
  output logic Q0, Q1
);

  logic rise_sample, fall_sample;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      Q0          <= 1'b0;
      Q1          <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0          <= rise_sample;
      Q1          <= fall_sample;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

endmodule

// DDR output cell
// D0 and D1 are taken at a rising edge and leave over the next period.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK, RST, D0, D1,
  output Q
);

  logic rise_held, fall_held, fall_late;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_held <= 1'b0;
      fall_held <= 1'b0;
    end else begin
      rise_held <= D0;
      fall_held <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_late <= 1'b0;
    else     fall_late <= fall_held;
  end

  assign Q = SCLK ? rise_held : fall_late;

endmodule

// Block RAM
// Only 18-bit ports are modelled, with plain pin polarity apart from the
// clocks. Collisions of the two ports on one address are not modelled.
module DP16KD #(
  parameter DATA_WIDTH_A = 18, DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG", REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC", ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000", CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL", WRITEMODE_B = "NORMAL",
  parameter DIA17MUX = "DIA17", DIA16MUX = "DIA16", DIA15MUX = "DIA15", DIA14MUX = "DIA14", DIA13MUX = "DIA13",
            DIA12MUX = "DIA12", DIA11MUX = "DIA11", DIA10MUX = "DIA10", DIA9MUX = "DIA9", DIA8MUX = "DIA8",
            DIA7MUX = "DIA7", DIA6MUX = "DIA6", DIA5MUX = "DIA5", DIA4MUX = "DIA4", DIA3MUX = "DIA3",
            DIA2MUX = "DIA2", DIA1MUX = "DIA1", DIA0MUX = "DIA0", ADA13MUX = "ADA13", ADA12MUX = "ADA12",
            ADA11MUX = "ADA11", ADA10MUX = "ADA10", ADA9MUX = "ADA9", ADA8MUX = "ADA8", ADA7MUX = "ADA7",
            ADA6MUX = "ADA6", ADA5MUX = "ADA5", ADA4MUX = "ADA4", ADA3MUX = "ADA3", ADA2MUX = "ADA2",
            ADA1MUX = "ADA1", ADA0MUX = "ADA0", CEAMUX = "CEA", OCEAMUX = "OCEA", CLKAMUX = "CLKA",
            WEAMUX = "WEA", RSTAMUX = "RSTA", CSA2MUX = "CSA2", CSA1MUX = "CSA1", CSA0MUX = "CSA0",
            DOA17MUX = "DOA17", DOA16MUX = "DOA16", DOA15MUX = "DOA15", DOA14MUX = "DOA14", DOA13MUX = "DOA13",
            DOA12MUX = "DOA12", DOA11MUX = "DOA11", DOA10MUX = "DOA10", DOA9MUX = "DOA9", DOA8MUX = "DOA8",
            DOA7MUX = "DOA7", DOA6MUX = "DOA6", DOA5MUX = "DOA5", DOA4MUX = "DOA4", DOA3MUX = "DOA3",
            DOA2MUX = "DOA2", DOA1MUX = "DOA1", DOA0MUX = "DOA0",
  parameter DIB17MUX = "DIB17", DIB16MUX = "DIB16", DIB15MUX = "DIB15", DIB14MUX = "DIB14", DIB13MUX = "DIB13",
            DIB12MUX = "DIB12", DIB11MUX = "DIB11", DIB10MUX = "DIB10", DIB9MUX = "DIB9", DIB8MUX = "DIB8",
            DIB7MUX = "DIB7", DIB6MUX = "DIB6", DIB5MUX = "DIB5", DIB4MUX = "DIB4", DIB3MUX = "DIB3",
            DIB2MUX = "DIB2", DIB1MUX = "DIB1", DIB0MUX = "DIB0", ADB13MUX = "ADB13", ADB12MUX = "ADB12",
            ADB11MUX = "ADB11", ADB10MUX = "ADB10", ADB9MUX = "ADB9", ADB8MUX = "ADB8", ADB7MUX = "ADB7",
            ADB6MUX = "ADB6", ADB5MUX = "ADB5", ADB4MUX = "ADB4", ADB3MUX = "ADB3", ADB2MUX = "ADB2",
            ADB1MUX = "ADB1", ADB0MUX = "ADB0", CEBMUX = "CEB", OCEBMUX = "OCEB", CLKBMUX = "CLKB",
            WEBMUX = "WEB", RSTBMUX = "RSTB", CSB2MUX = "CSB2", CSB1MUX = "CSB1", CSB0MUX = "CSB0",
            DOB17MUX = "DOB17", DOB16MUX = "DOB16", DOB15MUX = "DOB15", DOB14MUX = "DOB14", DOB13MUX = "DOB13",
            DOB12MUX = "DOB12", DOB11MUX = "DOB11", DOB10MUX = "DOB10", DOB9MUX = "DOB9", DOB8MUX = "DOB8",
            DOB7MUX = "DOB7", DOB6MUX = "DOB6", DOB5MUX = "DOB5", DOB4MUX = "DOB4", DOB3MUX = "DOB3",
            DOB2MUX = "DOB2", DOB1MUX = "DOB1", DOB0MUX = "DOB0",
  parameter WID = 0, GSR = "ENABLED", INIT_DATA = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0, INITVAL_04 = '0,
                    INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0, INITVAL_08 = '0, INITVAL_09 = '0,
                    INITVAL_0A = '0, INITVAL_0B = '0, INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0,
                    INITVAL_0F = '0, INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
                    INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0, INITVAL_18 = '0,
                    INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0, INITVAL_1C = '0, INITVAL_1D = '0,
                    INITVAL_1E = '0, INITVAL_1F = '0, INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0,
                    INITVAL_23 = '0, INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
                    INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0, INITVAL_2C = '0,
                    INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0, INITVAL_30 = '0, INITVAL_31 = '0,
                    INITVAL_32 = '0, INITVAL_33 = '0, INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0,
                    INITVAL_37 = '0, INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
                    INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
          DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
          DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
          DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
          DOB2, DOB1, DOB0
);

  localparam bit PLAIN_A = DIA17MUX == "DIA17" && DIA16MUX == "DIA16" && DIA15MUX == "DIA15" &&
                            DIA14MUX == "DIA14" && DIA13MUX == "DIA13" && DIA12MUX == "DIA12" &&
                            DIA11MUX == "DIA11" && DIA10MUX == "DIA10" && DIA9MUX == "DIA9" &&
                            DIA8MUX == "DIA8" && DIA7MUX == "DIA7" && DIA6MUX == "DIA6" && DIA5MUX == "DIA5" &&
                            DIA4MUX == "DIA4" && DIA3MUX == "DIA3" && DIA2MUX == "DIA2" && DIA1MUX == "DIA1" &&
                            DIA0MUX == "DIA0" && ADA13MUX == "ADA13" && ADA12MUX == "ADA12" &&
                            ADA11MUX == "ADA11" && ADA10MUX == "ADA10" && ADA9MUX == "ADA9" &&
                            ADA8MUX == "ADA8" && ADA7MUX == "ADA7" && ADA6MUX == "ADA6" && ADA5MUX == "ADA5" &&
                            ADA4MUX == "ADA4" && ADA3MUX == "ADA3" && ADA2MUX == "ADA2" && ADA1MUX == "ADA1" &&
                            ADA0MUX == "ADA0" && DOA17MUX == "DOA17" && DOA16MUX == "DOA16" &&
                            DOA15MUX == "DOA15" && DOA14MUX == "DOA14" && DOA13MUX == "DOA13" &&
                            DOA12MUX == "DOA12" && DOA11MUX == "DOA11" && DOA10MUX == "DOA10" &&
                            DOA9MUX == "DOA9" && DOA8MUX == "DOA8" && DOA7MUX == "DOA7" && DOA6MUX == "DOA6" &&
                            DOA5MUX == "DOA5" && DOA4MUX == "DOA4" && DOA3MUX == "DOA3" && DOA2MUX == "DOA2" &&
                            DOA1MUX == "DOA1" && DOA0MUX == "DOA0" && CSA2MUX == "CSA2" && CSA1MUX == "CSA1" &&
                            CSA0MUX == "CSA0" && CEAMUX == "CEA" && OCEAMUX == "OCEA" && WEAMUX == "WEA" &&
                            RSTAMUX == "RSTA";
  localparam bit PLAIN_B = DIB17MUX == "DIB17" && DIB16MUX == "DIB16" && DIB15MUX == "DIB15" &&
                            DIB14MUX == "DIB14" && DIB13MUX == "DIB13" && DIB12MUX == "DIB12" &&
                            DIB11MUX == "DIB11" && DIB10MUX == "DIB10" && DIB9MUX == "DIB9" &&
                            DIB8MUX == "DIB8" && DIB7MUX == "DIB7" && DIB6MUX == "DIB6" && DIB5MUX == "DIB5" &&
                            DIB4MUX == "DIB4" && DIB3MUX == "DIB3" && DIB2MUX == "DIB2" && DIB1MUX == "DIB1" &&
                            DIB0MUX == "DIB0" && ADB13MUX == "ADB13" && ADB12MUX == "ADB12" &&
                            ADB11MUX == "ADB11" && ADB10MUX == "ADB10" && ADB9MUX == "ADB9" &&
                            ADB8MUX == "ADB8" && ADB7MUX == "ADB7" && ADB6MUX == "ADB6" && ADB5MUX == "ADB5" &&
                            ADB4MUX == "ADB4" && ADB3MUX == "ADB3" && ADB2MUX == "ADB2" && ADB1MUX == "ADB1" &&
                            ADB0MUX == "ADB0" && DOB17MUX == "DOB17" && DOB16MUX == "DOB16" &&
                            DOB15MUX == "DOB15" && DOB14MUX == "DOB14" && DOB13MUX == "DOB13" &&
                            DOB12MUX == "DOB12" && DOB11MUX == "DOB11" && DOB10MUX == "DOB10" &&
                            DOB9MUX == "DOB9" && DOB8MUX == "DOB8" && DOB7MUX == "DOB7" && DOB6MUX == "DOB6" &&
                            DOB5MUX == "DOB5" && DOB4MUX == "DOB4" && DOB3MUX == "DOB3" && DOB2MUX == "DOB2" &&
                            DOB1MUX == "DOB1" && DOB0MUX == "DOB0" && CSB2MUX == "CSB2" && CSB1MUX == "CSB1" &&
                            CSB0MUX == "CSB0" && CEBMUX == "CEB" && OCEBMUX == "OCEB" && WEBMUX == "WEB" &&
                            RSTBMUX == "RSTB";

  function automatic logic [2:0] chip_select(string code);
    return {code[2] == "1", code[3] == "1", code[4] == "1"};
  endfunction

  function automatic logic [17:0] merge(logic [17:0] word, logic [17:0] data, logic [1:0] bytes);
    return {bytes[1] ? data[17:9] : word[17:9], bytes[0] ? data[8:0] : word[8:0]};
  endfunction

  // Refuse settings that the model does not follow
  initial begin
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18)
      $fatal(1, "DP16KD %m: port widths %0d and %0d, only 18 is modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!PLAIN_A || !PLAIN_B) $fatal(1, "DP16KD %m: inverted data, address or control pins are not modelled");
    if (RESETMODE != "SYNC") $fatal(1, "DP16KD %m: reset mode %s is not modelled", RESETMODE);
  end

  // Load the contents
  // Word n of a row sits in bits 20n+17 to 20n of its INITVAL.
  /* verilator lint_off MULTIDRIVEN */
  logic [17:0]  memory [1024];
  /* verilator lint_on MULTIDRIVEN */
  logic [319:0] rows [64];

  initial begin
    rows = '{
      INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
      INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
      INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
      INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
      INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
      INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
      INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
      INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
    };
    for (int row = 0; row < 64; row++)
      for (int slot = 0; slot < 16; slot++)
        memory[16 * row + slot] = rows[row][20 * slot +: 18];
  end

  // Port A
  wire        clock_a   = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                           DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [9:0]  address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
  wire        enable_a  = CEA && {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  logic [17:0] latch_a, register_a;

  always @(posedge clock_a) begin
    if (RSTA) begin
      latch_a <= '0;
    end else if (enable_a) begin
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE") latch_a <= memory[address_a];
      else if (WRITEMODE_A == "WRITETHROUGH")       latch_a <= data_a;
      if (WEA) memory[address_a] <= merge(memory[address_a], data_a, {ADA1, ADA0});
    end
    if (RSTA)      register_a <= '0;
    else if (OCEA) register_a <= latch_a;
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
          DOA2, DOA1, DOA0}
    = REGMODE_A == "OUTREG" ? register_a : latch_a;

  // Port B
  wire        clock_b   = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                           DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [9:0]  address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};
  wire        enable_b  = CEB && {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);
  logic [17:0] latch_b, register_b;

  always @(posedge clock_b) begin
    if (RSTB) begin
      latch_b <= '0;
    end else if (enable_b) begin
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE") latch_b <= memory[address_b];
      else if (WRITEMODE_B == "WRITETHROUGH")       latch_b <= data_b;
      if (WEB) memory[address_b] <= merge(memory[address_b], data_b, {ADB1, ADB0});
    end
    if (RSTB)      register_b <= '0;
    else if (OCEB) register_b <= latch_b;
  end

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
          DOB2, DOB1, DOB0}
    = REGMODE_B == "OUTREG" ? register_b : latch_b;

endmodule

// 18 x 18 multiplier
// Input and output registers on any of the four clocks are modelled. The
// pipeline register, the bypass and the shift and cascade paths are not.
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE", REG_INPUTA_CE = "CE0", REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE", REG_INPUTB_CE = "CE0", REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE", REG_INPUTC_CE = "CE0", REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE", REG_PIPELINE_CE = "CE0", REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE", REG_OUTPUT_CE = "CE0", REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED", CLK1_DIV = "ENABLED", CLK2_DIV = "ENABLED", CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE", GSR = "ENABLED", CAS_MATCH_REG = "FALSE", SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED", RESETMODE = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5,
         SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5,
         SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
         SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
         SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2,
         ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2,
         ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2,
         ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
         P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  // Pick a clock, enable or reset by its parameter value
  function automatic logic pick(string name, logic [3:0] pins);
    case (name)
      "CLK0", "CE0", "RST0": return pins[0];
      "CLK1", "CE1", "RST1": return pins[1];
      "CLK2", "CE2", "RST2": return pins[2];
      "CLK3", "CE3", "RST3": return pins[3];
      default:               return 1'b0;
    endcase
  endfunction

  // Refuse settings that the model does not follow
  initial begin
    if (REG_PIPELINE_CLK != "NONE") $fatal(1, "MULT18X18D %m: the pipeline register is not modelled");
    if (MULT_BYPASS != "DISABLED") $fatal(1, "MULT18X18D %m: the bypass is not modelled");
    if (RESETMODE != "SYNC") $fatal(1, "MULT18X18D %m: reset mode %s is not modelled", RESETMODE);
  end

  wire [3:0]  clocks  = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0]  enables = {CE3, CE2, CE1, CE0};
  wire [3:0]  resets  = {RST3, RST2, RST1, RST0};
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  wire clock_a  = pick(REG_INPUTA_CLK, clocks);
  wire enable_a = pick(REG_INPUTA_CE, enables);
  wire reset_a  = pick(REG_INPUTA_RST, resets);
  wire clock_b  = pick(REG_INPUTB_CLK, clocks);
  wire enable_b = pick(REG_INPUTB_CE, enables);
  wire reset_b  = pick(REG_INPUTB_RST, resets);
  wire clock_c  = pick(REG_INPUTC_CLK, clocks);
  wire enable_c = pick(REG_INPUTC_CE, enables);
  wire reset_c  = pick(REG_INPUTC_RST, resets);
  wire clock_p  = pick(REG_OUTPUT_CLK, clocks);
  wire enable_p = pick(REG_OUTPUT_CE, enables);
  wire reset_p  = pick(REG_OUTPUT_RST, resets);

  // Register the inputs
  logic [17:0] a_held, b_held, c_held;
  logic        a_signed_held, b_signed_held;

  always @(posedge clock_a) begin
    if (reset_a) begin
      a_held        <= '0;
      a_signed_held <= 1'b0;
    end else if (enable_a) begin
      a_held        <= a;
      a_signed_held <= SIGNEDA;
    end
  end

  always @(posedge clock_b) begin
    if (reset_b) begin
      b_held        <= '0;
      b_signed_held <= 1'b0;
    end else if (enable_b) begin
      b_held        <= b;
      b_signed_held <= SIGNEDB;
    end
  end

  always @(posedge clock_c) begin
    if (reset_c)       c_held <= '0;
    else if (enable_c) c_held <= c;
  end

  wire [17:0] a_used        = REG_INPUTA_CLK == "NONE" ? a : a_held;
  wire [17:0] b_used        = REG_INPUTB_CLK == "NONE" ? b : b_held;
  wire [17:0] c_used        = REG_INPUTC_CLK == "NONE" ? c : c_held;
  wire        a_signed_used = REG_INPUTA_CLK == "NONE" ? SIGNEDA : a_signed_held;
  wire        b_signed_used = REG_INPUTB_CLK == "NONE" ? SIGNEDB : b_signed_held;

  // Multiply, with each operand signed or not
  wire signed [18:0] a_wide  = {a_signed_used & a_used[17], a_used};
  wire signed [18:0] b_wide  = {b_signed_used & b_used[17], b_used};
  wire signed [37:0] product = a_wide * b_wide;

  // Register the product
  logic [35:0] product_held;
  logic        signed_held;

  always @(posedge clock_p) begin
    if (reset_p) begin
      product_held <= '0;
      signed_held  <= 1'b0;
    end else if (enable_p) begin
      product_held <= product[35:0];
      signed_held  <= a_signed_used | b_signed_used;
    end
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
          P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0}
    = REG_OUTPUT_CLK == "NONE" ? product[35:0] : product_held;
  assign SIGNEDP = REG_OUTPUT_CLK == "NONE" ? a_signed_used | b_signed_used : signed_held;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
          ROA2, ROA1, ROA0}
    = a_used;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
          ROB2, ROB1, ROB0}
    = b_used;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
          ROC2, ROC1, ROC0}
    = c_used;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
          SROA4, SROA3, SROA2, SROA1, SROA0}
    = a_used;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
          SROB4, SROB3, SROB2, SROB1, SROB0}
    = b_used;

endmodule

// Tristate buffer
// Synthesis leaves the buffers of the bidirectional pins as generic cells.
module \$_TBUF_ (
  input  A, E,
  output Y
);

  assign Y = E ? A : 1'bz;

endmodule
