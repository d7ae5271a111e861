// Transmit chain

// The channel number only tells the instances apart
/* verilator lint_off UNUSEDPARAM */

module rrh_tx_chain
  import rrh_pkg::*;
  import rrh_dsp_pkg::*;
#(
  parameter int unsigned FOLD    = FOLD_G8,
  parameter int unsigned CHANNEL = 0
) (
  input  logic     clk,
  input  logic     rst,
  input  grid_t    grid,

  input  reg_req_t reg_req,
  output reg_rsp_t reg_rsp,

  // Samples from the jitter buffer, 15.36 Msps
  input  logic     in_valid,
  input  iq12_t    in_data,

  // Interpolated samples through CFR, 30.72 Msps
  output logic     cfr_valid,
  output iq16_t    cfr_data,
  input  logic     cfr_return_valid,
  input  iq16_t    cfr_return_data,

  // Samples to the sample port, 30.72 Msps
  output logic     out_valid,
  output iq12_t    out_data,

  // Status
  output logic     clip
);

  // Run the stages on a local copy of the grid one cycle late, and let the
  // interpolator and the precorrection lead their strobes by that cycle
  grid_t stage_grid;

  rrh_dsp_grid #(.FOLD(FOLD)) u_grid (
    .clk        (clk),
    .rst        (rst),
    .grid       (grid),
    .local_grid (stage_grid)
  );

  // Register the reset for the stages
  // The stages run on the local grid one cycle late, so a reset released one
  // cycle late lets them go in step with their first strobe.
  logic stage_rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_rst <= 1'b1;
    else     stage_rst <= 1'b0;
  end

  // Take an input on every even sample, a missing one enters as zero
  logic  sample_valid, return_valid;
  iq16_t sample, returned;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sample_valid <= 1'b0;
      return_valid <= 1'b0;
    end else if (grid.strobe) begin
      if (grid.even) sample_valid <= in_valid;
      return_valid <= cfr_return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grid.strobe) begin
      if (grid.even) sample <= in_valid ? {in_data.i, 4'b0000, in_data.q, 4'b0000} : '0;
      returned <= cfr_return_valid ? cfr_return_data : '0;
    end
  end

  // Settings and status
  tx_settings_t settings;
  logic [1:0]   gain_clips, pin_clips;
  logic         gain_valid;

  rrh_tx_regs u_regs (
    .clk        (clk),
    .rst        (rst),
    .grid       (grid),
    .reg_req    (reg_req),
    .reg_rsp    (reg_rsp),
    .settings   (settings),
    .gain_clips (gain_valid ? gain_clips : 2'b00),
    .pin_clips  (out_valid ? pin_clips : 2'b00)
  );

  // Digital gain
  iq16_t gain_data;

  rrh_tx_gain #(.FOLD(FOLD)) u_gain (
    .clk       (clk),
    .rst       (stage_rst),
    .grid      (stage_grid),
    .in_valid  (sample_valid),
    .in_data   (sample),
    .gain      (settings.gain),
    .out_valid (gain_valid),
    .out_data  (gain_data),
    .out_clips (gain_clips)
  );

  // Channel filter
  logic  channel_valid, channel_lost;
  iq16_t channel_data;

  rrh_dsp_channel #(.FOLD(FOLD)) u_channel (
    .clk       (clk),
    .rst       (stage_rst),
    .grid      (stage_grid),
    .in_valid  (gain_valid),
    .in_lost   (1'b0),
    .in_data   (gain_data),
    .out_valid (channel_valid),
    .out_lost  (channel_lost),
    .out_data  (channel_data)
  );

  // Halfband interpolator, on to the CFR
  rrh_tx_halfband #(.FOLD(FOLD), .EARLY(1)) u_halfband (
    .clk       (clk),
    .rst       (stage_rst),
    .grid      (stage_grid),
    .in_valid  (channel_valid),
    .in_data   (channel_data),
    .out_valid (cfr_valid),
    .out_data  (cfr_data)
  );

  // Precorrection of the CFR output
  iq16_t corrected;

  rrh_tx_precorrection #(.FOLD(FOLD), .EARLY(1)) u_precorrection (
    .clk           (clk),
    .rst           (stage_rst),
    .grid          (stage_grid),
    .in_valid      (return_valid),
    .in_data       (returned),
    .settings      (settings),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_corrected (corrected),
    .out_clips     (pin_clips)
  );

  assign clip = out_valid && pin_clips != 2'b00;

  // Probe only
  logic unused;
  assign unused = ^{channel_lost, corrected};

endmodule
