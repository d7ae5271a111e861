// Clause 22 PHY model

module tb_mdio_phy #(
  parameter string      NAME    = "PHY",
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input logic mdc,
  inout wire  mdio
);

  localparam real PERIOD_LIMIT_PS = 400_000.0 * (1.0 - 10.0e-6);   // 2.5 MHz, less the bench clock's few ppm
  localparam real PULSE_LIMIT_PS  = 160_000.0;
  localparam real SETUP_PS        = 10_000.0;
  localparam real HOLD_PS         = 10_000.0;
  localparam real OUTPUT_PS       = 300_000.0;
  localparam real TOLERANCE_PS    = 100.0;

  // Settings from the test
  real         ctl_ps  = 25_000.0;
  int          divider = 7;
  logic [15:0] registers [32];

  // Frames addressed to this PHY
  typedef struct {
    bit          read;
    logic [4:0]  register;
    logic [15:0] data;
    real         end_ps;
  } frame_t;

  frame_t frames [$];
  int     errors = 0;
  string  first_error = "";

  function automatic real period_ps();
    return 2.0 * real'((divider == 0 ? 1 : divider) + 1) * ctl_ps;
  endfunction

  function automatic void problem(string text);
    if (errors == 0) first_error = text;
    errors++;
    if (errors <= 8) $display("[%0.3f us] %s: FAIL %s", $realtime / 1.0e6, NAME, text);
  endfunction

  // Drive the line only for the turnaround and data of a read
  logic drive = 1'b0, level = 1'b1;

  assign mdio = drive ? level : 1'bz;

  task automatic put(bit enable, logic value);
    fork
      begin
        #(OUTPUT_PS * 1ps);
        drive = enable;
        level = value;
      end
    join_none
  endtask

  // Frame decoding, with positions numbered from the first preamble bit
  int          ones = 0, position = -1;
  logic [1:0]  operation;
  logic [4:0]  phy, register;
  logic [15:0] data;
  bit          reading, mine, phy_phase = 1'b0;
  real         rise_ps = -1.0, fall_ps = -1.0, change_ps = 0.0;

  // Clock: MDC rate against the divider and the clause 22 limits
  always @(negedge mdc) begin
    if (rise_ps >= 0.0 && (ones > 0 || position >= 0) && $realtime - rise_ps < PULSE_LIMIT_PS)
      problem($sformatf("MDC high for %0.1f ns", ($realtime - rise_ps) / 1.0e3));
    fall_ps = $realtime;
  end

  always @(mdio) begin
    if (!phy_phase && rise_ps >= 0.0 && $realtime - rise_ps < HOLD_PS && (ones > 0 || position >= 0))
      problem($sformatf("MDIO changes %0.1f ns after rising MDC", ($realtime - rise_ps) / 1.0e3));
    change_ps = $realtime;
  end

  always @(posedge mdc) begin
    logic line;

    line = mdio;
    if (ones > 0 || position >= 0) begin
      if ($realtime - rise_ps < period_ps() - TOLERANCE_PS || $realtime - rise_ps > period_ps() + TOLERANCE_PS)
        problem($sformatf("MDC period %0.1f ns, the divider of %0d gives %0.1f ns", ($realtime - rise_ps) / 1.0e3,
                          divider, period_ps() / 1.0e3));
      if ($realtime - rise_ps < PERIOD_LIMIT_PS)
        problem($sformatf("MDC period %0.1f ns, faster than 2.5 MHz", ($realtime - rise_ps) / 1.0e3));
      if ($realtime - fall_ps < PULSE_LIMIT_PS)
        problem($sformatf("MDC low for %0.1f ns", ($realtime - fall_ps) / 1.0e3));
    end
    if (!phy_phase && $realtime - change_ps < SETUP_PS)
      problem($sformatf("MDIO changed %0.1f ns before rising MDC", ($realtime - change_ps) / 1.0e3));
    rise_ps = $realtime;

    // Preamble of 32 ones, then the start bits
    if (position < 0) begin
      phy_phase = 1'b0;
      if (line === 1'b1) begin
        ones++;
      end else begin
        if (ones != 32) problem($sformatf("start of frame after %0d preamble bits, expected 32", ones));
        position = 32;
        ones     = 0;
      end
    end else begin
      position++;
      case (position)
        33:                 if (line !== 1'b1) problem("start bits are not 01");
        34:                 operation[1] = line;
        35: begin
          operation[0] = line;
          reading      = operation == 2'b10;
          if (operation != 2'b10 && operation != 2'b01) problem($sformatf("operation %02b", operation));
        end
        36, 37, 38, 39, 40: phy = {phy[3:0], line};
        41, 42, 43, 44, 45: begin
          register = {register[3:0], line};
          mine     = phy == ADDRESS;
        end
        46: begin
          if (reading && line !== 1'b1) problem("MDIO is driven low in the first turnaround bit of a read");
          if (!reading && line !== 1'b1) problem("first turnaround bit of a write is not 1");
        end
        47:                 if (!reading && line !== 1'b0) problem("second turnaround bit of a write is not 0");
        default:            data = {data[14:0], line};
      endcase

      // Answer a read: turnaround zero, then the register, each after the output delay
      if (reading && position >= 46) phy_phase = 1'b1;
      if (reading && mine && position >= 46) begin
        if (position >= 48 && line !== registers[register][63 - position])
          problem($sformatf("MDIO does not carry the read data that the PHY drives, bit %0d", 63 - position));
        if (position == 46) put(1'b1, 1'b0);
        else if (position < 63) put(1'b1, registers[register][62 - position]);
        else put(1'b0, 1'b1);
      end

      if (position == 63) begin
        if (mine && !reading) registers[register] = data;
        if (mine) begin
          frames.push_back('{read: reading, register: register, data: reading ? registers[register] : data,
                             end_ps: $realtime});
          $display("[%0.3f us] %s: %s register %0d, %04h, MDC period %0.1f ns", $realtime / 1.0e6, NAME,
                   reading ? "read" : "write", register, reading ? registers[register] : data,
                   period_ps() / 1.0e3);
        end
        position = -1;
        mine     = 1'b0;
      end
    end
  end

endmodule
