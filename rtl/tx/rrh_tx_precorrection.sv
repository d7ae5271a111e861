// IQ and LO-leakage precorrection

module rrh_tx_precorrection
  import rrh_pkg::*;
  import rrh_dsp_pkg::*;
#(
  parameter int unsigned FOLD  = FOLD_G8,
  parameter int unsigned EARLY = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  grid_t        grid,

  // 30.72 Msps
  input  logic         in_valid,
  input  iq16_t        in_data,
  input  tx_settings_t settings,

  output logic         out_valid,
  output iq12_t        out_data,       // pin samples
  output iq16_t        out_corrected,  // before the rounding to the pins
  output logic [1:0]   out_clips
);

  // Four products a sample: one multiplier at fold 4 takes I then Q, two
  // multipliers at fold 3 take one rail each
  localparam int unsigned MULTS  = FOLD >= 4 ? 1 : 2;
  localparam int unsigned OFFSET = MULTS == 1 ? 2 : 0;   // Q behind I on a shared multiplier
  localparam int unsigned READY  = 7 + OFFSET;

  if (FOLD < 3) begin : g_fold
    $error("precorrection needs a fold of at least 3");
  end

  // Capture the sample and the settings in force for it
  iq16_t        sample;
  logic         sample_valid;
  tx_settings_t sample_settings;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)              sample_valid <= 1'b0;
    else if (grid.strobe) sample_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (grid.strobe) begin
      sample          <= in_data;
      sample_settings <= settings;
    end
  end

  logic [READY-1:0] step;
  logic [READY-1:0] valid_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step       <= '0;
      valid_pipe <= '0;
    end else begin
      step       <= {step[READY-2:0], grid.strobe};
      valid_pipe <= {valid_pipe[READY-2:0], sample_valid};
    end
  end

  // Present the products of each multiplier in turn
  logic signed [17:0] weight [2][2];
  logic [35:0]        products [MULTS];

  assign weight[0][0] = sample_settings.m_ii;
  assign weight[0][1] = sample_settings.m_iq;
  assign weight[1][0] = sample_settings.m_qi;
  assign weight[1][1] = sample_settings.m_qq;

  for (genvar m = 0; m < MULTS; m++) begin : g_mult
    logic signed [17:0] operand_a, operand_b;

    always_comb begin
      operand_a = '0;
      operand_b = '0;
      for (int k = 0; k < 4 / MULTS; k++) begin
        if (step[k]) begin
          operand_a = weight[m + k / 2][k % 2];
          operand_b = 18'(k % 2 == 0 ? sample.i : sample.q);
        end
      end
    end

    rrh_mult18 u_mult (
      .clk     (clk),
      .enable  (1'b1),
      .a       (operand_a),
      .b       (operand_b),
      .product (products[m])
    );
  end

  logic signed [15:0] corrected [2];
  logic signed [11:0] pins [2];
  logic               clip16 [2], clip12 [2];

  for (genvar r = 0; r < 2; r++) begin : g_rail
    localparam int unsigned AT = r == 0 ? 0 : OFFSET;

    logic signed [15:0] offset, offset_held;
    logic signed [35:0] held, sum, product;
    logic signed [19:0] top;

    assign offset  = r == 0 ? sample_settings.dc_i : sample_settings.dc_q;
    assign product = $signed(products[MULTS == 1 ? 0 : r]);

    // Sum with the offset and the rounding half, then round to 16 and to 12 bits
    assign top     = sum[35:16];

    always_ff @(posedge clk) begin
      if (step[0])      offset_held <= offset;
      if (step[AT + 2]) held <= product + {{4{offset_held[15]}}, offset_held, 16'h8000};
      if (step[AT + 3]) sum  <= held + product;
      if (step[AT + 4]) begin
        clip16[r]    <= !(&top[19:15] || !(|top[19:15]));
        corrected[r] <= top[15:0];
        if (!(&top[19:15] || !(|top[19:15]))) corrected[r] <= top[19] ? -16'sh8000 : 16'sh7FFF;
      end
    end

    // Round to the pins. Only values from 32,760 up round past 2,047, and
    // no value rounds below -2,048.
    always_comb begin
      clip12[r] = &corrected[r][14:3] && !corrected[r][15];
      pins[r]   = clip12[r] ? 12'sh7FF : corrected[r][15:4] + 12'(corrected[r][3]);
    end

    // Low sum bits go with the rounding
    logic unused;
    assign unused = ^sum[15:0];
  end

  // Collect both rails
  iq12_t      result;
  iq16_t      result_corrected;
  logic [1:0] result_clips;
  logic       result_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result           <= '0;
      result_corrected <= '0;
      result_clips     <= '0;
      result_valid     <= 1'b0;
    end else if (step[OFFSET + 5]) begin
      result           <= {pins[0], pins[1]};
      result_corrected <= {corrected[0], corrected[1]};
      result_clips     <= {clip16[0] || clip12[0], clip16[1] || clip12[1]};
      result_valid     <= valid_pipe[OFFSET + 4];
    end
  end

  rrh_dsp_align #(
    .FOLD    (FOLD),
    .WIDTH   (58),
    .READY   (READY),
    .LATENCY (TX_PRECORR_LATENCY),
    .EARLY   (EARLY)
  ) u_align (
    .clk       (clk),
    .rst       (rst),
    .phase     (grid.phase),
    .take      (step[READY - 1] && result_valid),
    .result    ({result_clips, result_corrected, result}),
    .out_valid (out_valid),
    .out_data  ({out_clips, out_corrected, out_data})
  );

  // Unused grid fields
  logic unused;
  assign unused = ^{grid.even, grid.frame, grid.load, grid.now, sample_settings.gain};

endmodule
