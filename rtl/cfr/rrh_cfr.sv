// Crest-factor reduction

module rrh_cfr
  import rrh_pkg::*;
  import rrh_cfr_pkg::*;
#(
  parameter int unsigned FOLD          = FOLD_G8,
  // Every channel unit takes CHANNEL, which the CFR does not need
  /* verilator lint_off UNUSEDPARAM */
  parameter int unsigned CHANNEL       = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter string       ROM_DIRECTORY = "rtl/gen/"
) (
  input  logic     clk,
  input  logic     rst,
  input  grid_t    grid,

  input  reg_req_t reg_req,
  output reg_rsp_t reg_rsp,

  // Samples, 30.72 Msps
  input  logic     in_valid,
  input  iq16_t    in_data,
  output logic     out_valid,
  output iq16_t    out_data,

  // Status
  output logic     peak,          // a peak was cancelled
  output logic     exhausted      // a peak found no free pulse generator
);

  // Register offsets within the CFR half of the transmit block
  localparam logic [5:0] OFFSET_THRESHOLD = 6'(CFR_REG_THRESHOLD);
  localparam logic [5:0] OFFSET_PEAKS1    = 6'(CFR_REG_PEAKS1);
  localparam logic [5:0] OFFSET_SKIPPED1  = 6'(CFR_REG_SKIPPED1);
  localparam logic [5:0] OFFSET_PEAKS2    = 6'(CFR_REG_PEAKS2);
  localparam logic [5:0] OFFSET_SKIPPED2  = 6'(CFR_REG_SKIPPED2);
  localparam logic [5:0] OFFSET_CLEAR     = 6'h3F;

  cfr_settings_t shadow, active;
  logic [3:0]    clear;
  logic [31:0]   counter [4];    // peaks1, skipped1, peaks2, skipped2

  // Serve the register block
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp <= '0;
      shadow  <= CFR_SETTINGS_DEFAULT;
      clear   <= '0;
    end else begin
      reg_rsp.ready <= 1'b0;
      clear         <= '0;
      if (reg_req.valid && !reg_rsp.ready) begin
        reg_rsp.ready  <= 1'b1;
        reg_rsp.status <= REG_OK;
        reg_rsp.rdata  <= '0;
        case (reg_req.addr[5:0])
          OFFSET_THRESHOLD: begin
            reg_rsp.rdata <= shadow;
            if (reg_req.write) shadow <= reg_req.wdata;
          end
          OFFSET_PEAKS1:   reg_rsp.rdata <= counter[0];
          OFFSET_SKIPPED1: reg_rsp.rdata <= counter[1];
          OFFSET_PEAKS2:   reg_rsp.rdata <= counter[2];
          OFFSET_SKIPPED2: reg_rsp.rdata <= counter[3];
          OFFSET_CLEAR:    if (reg_req.write) clear <= reg_req.wdata[3:0];
          default:         reg_rsp.status <= REG_BAD_ADDR;
        endcase
      end
    end
  end

  // Register the grid, the reset and the input at the unit's input
  // The stages run one cycle behind the grid, and the registered reset
  // releases them in step with it. A load is applied in the cycle after its
  // strobe, before the stages take the threshold in their phase 0.
  logic       stage_rst;
  logic [1:0] stage_phase;
  logic       load_due;
  iq16_t      entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_rst <= 1'b1;
      load_due  <= 1'b0;
    end else begin
      stage_rst <= 1'b0;
      load_due  <= grid.strobe && grid.load;
    end
  end

  always_ff @(posedge clk) begin
    stage_phase <= grid.phase;
    if (grid.strobe) entry <= in_valid ? in_data : '0;
  end

  // Load the thresholds
  always_ff @(posedge clk or posedge rst) begin
    if (rst)           active <= CFR_SETTINGS_DEFAULT;
    else if (load_due) active <= shadow;
  end

  // Two stages in series
  iq16_t      middle;
  logic [1:0] found, skipped;

  rrh_cfr_stage #(.FOLD(FOLD), .ROM_DIRECTORY(ROM_DIRECTORY)) u_stage1 (
    .clk       (clk),
    .rst       (stage_rst),
    .phase     (stage_phase),
    .threshold (active.threshold1),
    .in_data   (entry),
    .out_data  (middle),
    .found     (found[0]),
    .skipped   (skipped[0])
  );

  rrh_cfr_stage #(.FOLD(FOLD), .ROM_DIRECTORY(ROM_DIRECTORY)) u_stage2 (
    .clk       (clk),
    .rst       (stage_rst),
    .phase     (stage_phase),
    .threshold (active.threshold2),
    .in_data   (middle),
    .out_data  (out_data),
    .found     (found[1]),
    .skipped   (skipped[1])
  );

  // Mark every strobe as a sample
  // The stages run on every strobe after reset, so the stream is continuous.
  // Keep the strobe decode out of reset
  // A reset flop here would miss the first strobe after the reset ends, so
  // the decode runs freely and valid is masked while in reset.
  logic valid_next;
  always_ff @(posedge clk) valid_next <= grid.phase == 2'(FOLD - 1);
  assign out_valid = valid_next && !rst;

  // Count peaks and skipped peaks
  logic [3:0] counted;

  assign counted = {skipped[1], found[1], skipped[0], found[0]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) counter[k] <= '0;
      peak      <= 1'b0;
      exhausted <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (clear[k])        counter[k] <= '0;
        else if (counted[k]) counter[k] <= counter[k] + 1'b1;
      end
      peak      <= |(found & ~skipped);
      exhausted <= |skipped;
    end
  end

  logic unused;
  assign unused = ^{reg_req.addr[15:6], grid.even, grid.frame, grid.now};

endmodule
