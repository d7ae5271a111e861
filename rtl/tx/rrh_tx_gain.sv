// Transmit digital gain

module rrh_tx_gain
  import rrh_pkg::*;
  import rrh_dsp_pkg::*;
#(
  parameter int unsigned FOLD  = FOLD_G8,
  parameter int unsigned EARLY = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  grid_t                grid,

  // 15.36 Msps, on strobes with grid.even set
  input  logic                 in_valid,
  input  iq16_t                in_data,
  input  logic [TX_GAIN_W-1:0] gain,

  output logic                 out_valid,
  output iq16_t                out_data,
  output logic [1:0]           out_clips
);

  localparam int unsigned READY = 6;

  logic       step_in;
  logic [5:0] step;

  assign step_in = grid.strobe && grid.even;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) step <= '0;
    else     step <= {step[4:0], step_in};
  end

  // Capture the sample and the gain in force for it
  iq16_t                sample;
  logic                 sample_valid;
  logic [TX_GAIN_W-1:0] sample_gain;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          sample_valid <= 1'b0;
    else if (step_in) sample_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (step_in) begin
      sample      <= in_data;
      sample_gain <= gain;
    end
  end

  // Scale I, then Q, on one multiplier
  logic [35:0] product;

  rrh_mult18 u_mult (
    .clk     (clk),
    .enable  (1'b1),
    .a       ({2'b00, sample_gain}),
    .b       (18'(step[0] ? sample.i : sample.q)),
    .product (product)
  );

  // Round, then saturate to 16 bits
  logic signed [21:0] top;
  logic signed [15:0] clipped, scaled_i;
  logic               clip, clip_i;

  // Saturate from the sign bits, without a comparator
  always_comb begin
    clip    = !(&top[21:15] || !(|top[21:15]));
    clipped = top[15:0];
    if (clip) clipped = top[21] ? -16'sh8000 : 16'sh7FFF;
  end

  iq16_t      result;
  logic [1:0] result_clips;
  logic       result_valid;

  always_ff @(posedge clk) begin
    if (step[2] || step[3]) top <= 22'(($signed(product) + 36'sd8192) >>> TX_GAIN_SHIFT);
    if (step[3]) begin
      scaled_i <= clipped;
      clip_i   <= clip;
    end
    if (step[4]) result_clips <= {clip_i, clip};
  end

  // The result keeps its reset, because the alignment takes it in every
  // sample and the channel filter keeps even invalid samples in its history
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result       <= '0;
      result_valid <= 1'b0;
    end else if (step[4]) begin
      result       <= {scaled_i, clipped};
      result_valid <= sample_valid;
    end
  end

  rrh_dsp_align #(
    .FOLD    (FOLD),
    .WIDTH   (34),
    .READY   (READY),
    .LATENCY (TX_GAIN_LATENCY),
    .EARLY   (EARLY)
  ) u_align (
    .clk       (clk),
    .rst       (rst),
    .phase     (grid.phase),
    .take      (step[5] && result_valid),
    .result    ({result_clips, result}),
    .out_valid (out_valid),
    .out_data  ({out_clips, out_data})
  );

  // Unused grid fields
  logic unused;
  assign unused = ^{grid.frame, grid.load, grid.now};

endmodule
