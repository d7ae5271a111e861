// DC removal

module rrh_rx_dc
  import rrh_pkg::*;
  import rrh_dsp_pkg::*;
#(
  parameter int unsigned FOLD  = FOLD_G8,
  parameter int unsigned EARLY = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  grid_t                 grid,

  input  logic                  in_valid,
  input  logic                  in_lost,
  input  iq16_t                 in_data,
  input  logic                  bypass,
  input  logic [DC_SHIFT_W-1:0] shift,

  output logic                  out_valid,
  output logic                  out_lost,
  output iq16_t                 out_data,
  output logic signed [15:0]    estimate_i,
  output logic signed [15:0]    estimate_q
);

  // The accumulator carries 2^14 on top of the estimate, so its top bits
  // are the rounded estimate without an adder in the loop. It is wider
  // than the 33 bits the estimate needs.
  localparam int unsigned ACC_W   = DC_ACC_W + 3;
  localparam int unsigned ERROR_W = ACC_W - DC_FRACTION + 1;
  localparam int unsigned READY   = 3;

  logic [2:0] step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) step <= '0;
    else     step <= {step[1:0], grid.strobe};
  end

  // Capture the sample and the settings in force for it
  iq16_t                 sample;
  logic                  sample_valid, sample_lost, sample_bypass;
  logic [DC_SHIFT_W-1:0] sample_shift;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_lost  <= 1'b0;
    end else if (grid.strobe) begin
      sample_valid <= in_valid;
      sample_lost  <= in_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (grid.strobe) begin
      sample        <= in_data;
      sample_bypass <= bypass;
      sample_shift  <= shift;
    end
  end

  // Saturate from the bits above the sign instead of two comparisons, which
  // Yosys would share into one comparator behind a multiplexer
  function automatic logic signed [15:0] saturate(input logic signed [ERROR_W-1:0] value);
    if (value[ERROR_W-1:15] != {(ERROR_W-15){value[ERROR_W-1]}})
      return {value[ERROR_W-1], {15{!value[ERROR_W-1]}}};
    return value[15:0];
  endfunction

  logic signed [15:0] result [2];
  logic signed [15:0] estimate [2];

  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic signed [15:0]          x;
    logic signed [ACC_W-1:0]     accumulator, increment;
    logic signed [ERROR_W-2:0]   rounded;
    logic signed [ERROR_W-1:0]   error;

    assign x       = r == 0 ? sample.i : sample.q;
    assign rounded = accumulator[ACC_W-1:DC_FRACTION];

    // Subtract, saturate and shift, then accumulate, one step per dsp cycle
    always_ff @(posedge clk) begin
      if (step[0]) error <= ERROR_W'(x) - ERROR_W'(rounded);
      if (step[1]) begin
        increment <= sample_bypass || sample_lost ? '0
                   : ACC_W'(error) <<< (DC_FRACTION - 32'(sample_shift));
      end
      estimate[r] <= saturate(ERROR_W'(rounded));
    end

    // The result keeps its reset, because the alignment takes it in every
    // sample and the next stage keeps even invalid samples in its history
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        accumulator <= ACC_W'(1) <<< (DC_FRACTION - 1);
        result[r]   <= '0;
      end else begin
        if (step[1]) result[r]   <= sample_bypass ? x : saturate(error);
        if (step[2]) accumulator <= accumulator + increment;
      end
    end
  end

  assign estimate_i = estimate[0];
  assign estimate_q = estimate[1];

  // Hold the flags with the result
  logic result_valid, result_lost;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_lost  <= 1'b0;
    end else if (step[1]) begin
      result_valid <= sample_valid;
      result_lost  <= sample_lost;
    end
  end


  rrh_dsp_align #(
    .FOLD    (FOLD),
    .WIDTH   (33),
    .READY   (READY),
    .LATENCY (RX_DC_LATENCY),
    .EARLY   (EARLY)
  ) u_align (
    .clk       (clk),
    .rst       (rst),
    .phase     (grid.phase),
    .take      (step[2] && result_valid),
    .result    ({result_lost, result[0], result[1]}),
    .out_valid (out_valid),
    .out_data  ({out_lost, out_data})
  );

  // Unused grid fields
  logic unused;
  assign unused = ^{grid.even, grid.frame, grid.load, grid.now};

endmodule
