// IQ correction and blind estimator

module rrh_rx_iq
  import rrh_pkg::*;
  import rrh_dsp_pkg::*;
#(
  parameter int unsigned FOLD        = FOLD_G8,
  parameter int unsigned FRAME_START = RX_IQ_START,
  parameter int unsigned EARLY       = 0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  grid_t                       grid,

  input  logic                        in_valid,
  input  logic                        in_lost,
  input  iq16_t                       in_data,
  input  rx_settings_t                settings,

  output logic                        out_valid,
  output logic                        out_lost,
  output iq16_t                       out_data,
  output logic signed [IQ_COEF_W-1:0] coef_a,
  output logic signed [IQ_COEF_W-1:0] coef_b
);

  // The stage works two samples behind its input. The new coefficients of a
  // frame then follow from the statistics of its last stride sample before
  // the first sample of the next frame reaches the multiplier, and the
  // settings of that next frame are already latched.
  localparam int unsigned READY   = 2 * FOLD + 6;
  localparam int unsigned SUM_W   = 39;
  localparam int unsigned SCALE   = 18;   // fixed left shift ahead of the update shifts
  localparam int unsigned TERM_W  = 21;
  localparam int unsigned LAST    = FRAME_GRID - IQ_STRIDE;

  if (FOLD < 3) begin : g_fold
    $error("IQ stage needs a fold of at least 3");
  end

  typedef enum logic [2:0] {NONE, CORRECT_Q, CORRECT_I, SQUARE_I, SQUARE_Q, PRODUCT_IQ} kind_e;

  typedef struct packed {
    logic        freeze;
    logic        forced;
    logic signed [IQ_COEF_W-1:0] a;
    logic signed [IQ_COEF_W-1:0] b;
    logic [IQ_STEP_W-1:0] step;
    logic        hold;        // lost or incomplete frame
  } frame_t;

  typedef struct packed {
    iq16_t      data;
    logic       valid;
    logic       lost;
    logic [1:0] group;
    logic       first;
    logic       last;
  } entry_t;

  // Frame position
  logic       start, framed;
  logic [8:0] position;

  rrh_dsp_frame #(.START(FRAME_START)) u_frame (
    .clk      (clk),
    .rst      (rst),
    .grid     (grid),
    .start    (start),
    .position (position),
    .framed   (framed)
  );

  // Latch the settings of each frame at its first sample
  frame_t frame;
  logic   lost_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame     <= {1'b0, 1'b0, 18'sd0, 18'sd65536, 4'd8, 1'b1};
      lost_seen <= 1'b0;
    end else if (grid.strobe) begin
      if (start) begin
        frame     <= {settings.iq_freeze, settings.iq_override, settings.iq_a, settings.iq_b,
                      settings.iq_step, lost_seen || !framed};
        lost_seen <= in_lost;
      end else begin
        lost_seen <= lost_seen || in_lost;
      end
    end
  end

  // Delay the input two samples
  entry_t delay [3];
  entry_t x;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) delay[k] <= '0;
    end else if (grid.strobe) begin
      delay[0] <= {in_data, in_valid, in_lost, position[1:0], position < 9'(IQ_STRIDE), position >= 9'(LAST)};
      delay[1] <= delay[0];
      delay[2] <= delay[1];
    end
  end

  assign x = delay[2];

  logic [5:0] step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) step <= '0;
    else     step <= {step[4:0], grid.strobe};
  end

  // Share one multiplier: Q correction, I correction, then one estimator
  // product per sample on the stride group's samples 0 to 2
  logic signed [IQ_COEF_W-1:0] a_now, b_now;
  logic signed [15:0]          stride_i, stride_q;
  logic signed [17:0]          operand_a, operand_b;
  kind_e                       kind;
  logic [35:0]                 product;

  // Pick the kind a cycle ahead, with a one-hot select of each operand
  // source. The operand multiplexer is then two LUT levels from registers of
  // its own instead of a decode of the step chain, which Yosys merges with
  // the chains of the other stages.
  logic [4:0] select_a;
  logic [2:0] select_b;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      kind     <= NONE;
      select_a <= '0;
      select_b <= '0;
    end else begin
      kind     <= NONE;
      select_a <= '0;
      select_b <= '0;
      if (grid.strobe) begin
        kind     <= CORRECT_Q;
        select_a <= 5'b00001;
        select_b <= 3'b001;
      end else if (step[0]) begin
        kind     <= CORRECT_I;
        select_a <= 5'b00010;
        select_b <= 3'b010;
      end else if (step[1]) begin
        case (x.group)
          2'd0: begin
            kind     <= SQUARE_I;
            select_a <= 5'b00100;
            select_b <= 3'b010;
          end
          2'd1: begin
            kind     <= SQUARE_Q;
            select_a <= 5'b01000;
            select_b <= 3'b100;
          end
          2'd2: begin
            kind     <= PRODUCT_IQ;
            select_a <= 5'b10000;
            select_b <= 3'b100;
          end
          default: ;
        endcase
      end
    end
  end

  assign operand_a = ({18{select_a[0]}} & b_now)
                   | ({18{select_a[1]}} & a_now)
                   | ({18{select_a[2]}} & 18'(x.data.i))
                   | ({18{select_a[3]}} & 18'(stride_q))
                   | ({18{select_a[4]}} & 18'(stride_i));
  assign operand_b = ({18{select_b[0]}} & 18'(x.data.q))
                   | ({18{select_b[1]}} & 18'(x.data.i))
                   | ({18{select_b[2]}} & 18'(stride_q));

  rrh_mult18 u_mult (
    .clk     (clk),
    .enable  (1'b1),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // Follow each product to the cycle it leaves the multiplier
  kind_e [1:0] kinds;
  logic  [1:0] firsts, lasts;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      kinds  <= {NONE, NONE};
      firsts <= '0;
      lasts  <= '0;
    end else begin
      kinds  <= {kinds[0], kind};
      firsts <= {firsts[0], x.first};
      lasts  <= {lasts[0], x.last};
    end
  end

  // Form the corrected Q
  logic signed [35:0] partial, sum;
  logic signed [15:0] held_i;
  logic               held_valid, held_lost, held_stride;
  logic signed [15:0] result_i, result_q;
  logic               result_valid, result_lost;
  logic signed [19:0] sum_top;
  logic signed [15:0] sum_limited;

  // Saturate from the bits above the sign instead of two comparisons, which
  // Yosys would share into one comparator behind a multiplexer
  assign sum_top     = sum[35:16];
  assign sum_limited = sum_top[19:15] != {5{sum_top[19]}} ? {sum_top[19], {15{!sum_top[19]}}} : sum_top[15:0];

  // Each of these is written before its first use after reset. The results
  // keep their reset, because the alignment takes them in every sample.
  always_ff @(posedge clk) begin
    if (step[0] && x.group == 2'd0) stride_i <= x.data.i;
    if (step[1]) begin
      held_i      <= x.data.i;
      held_stride <= x.group == 2'd0;
    end
    if (kinds[1] == CORRECT_Q) partial <= $signed(product) + 36'sd32768;
    if (kinds[1] == CORRECT_I) sum <= partial + $signed(product);
    if (step[4] && held_stride) stride_q <= sum_limited;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid   <= 1'b0;
      held_lost    <= 1'b0;
      result_i     <= '0;
      result_q     <= '0;
      result_valid <= 1'b0;
      result_lost  <= 1'b0;
    end else begin
      if (step[1]) begin
        held_valid <= x.valid;
        held_lost  <= x.lost;
      end
      if (step[4]) begin
        result_i     <= held_i;
        result_valid <= held_valid;
        result_lost  <= held_lost;
        result_q     <= sum_limited;
      end
    end
  end

  // Sum the frame statistics: power I^2 + Q^2, difference Q^2 - I^2, correlation IQ
  logic signed [SUM_W-1:0] power, difference, correlation, term;
  logic                    power_done, correlation_done;

  assign term = SUM_W'($signed(product));

  // The sums restart at each frame's first stride sample, and the first
  // frame after reset is held, so they need no reset
  always_ff @(posedge clk) begin
    case (kinds[1])
      SQUARE_I: begin
        power      <= (firsts[1] ? '0 : power) + term;
        difference <= (firsts[1] ? '0 : difference) - term;
      end
      SQUARE_Q: begin
        power      <= power + term;
        difference <= difference + term;
      end
      PRODUCT_IQ: correlation <= (firsts[1] ? '0 : correlation) + term;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      power_done       <= 1'b0;
      correlation_done <= 1'b0;
    end else begin
      power_done       <= kinds[1] == SQUARE_Q && lasts[1];
      correlation_done <= kinds[1] == PRODUCT_IQ && lasts[1];
    end
  end

  // Position of the leading one
  logic [5:0] exponent;

  rrh_dsp_leading #(.WIDTH(SUM_W - 1)) u_leading (
    .value    (power[SUM_W-2:0]),
    .position (exponent)
  );

  // Update the coefficients for the next frame. With t = v >> (s - 1) the
  // rounded step is round(v, s) = (t + 1) >> 1, so c - round(v, s) equals
  // (2c - t) >> 1, which needs one adder after the shift. Both shifts are
  // E + step after a fixed left shift, 18 for a and 17 for b, taken as
  // whole bytes and then the bits that remain.
  //
  // Above fold 3 a register follows each byte shift and each subtraction.
  // At fold 3 the new a is due in the cycle the multiplier takes it, so
  // there those points stay combinational, which the slower clock allows.
  localparam int unsigned SPLIT  = FOLD > 3 ? 1 : 0;
  localparam int unsigned WIDE_W = SUM_W + SCALE;
  localparam int unsigned PART_W = TERM_W + 7;

  logic [5:0]                    exponent_held, shift;
  logic                          empty;
  logic [3+2*SPLIT:0]            steps_b;
  logic [1+2*SPLIT:0]            steps_a;
  logic [2+2*SPLIT:0]            update_b;
  logic [2*SPLIT:0]              update_a;
  logic signed [WIDE_W-1:0]      scaled_difference, scaled_correlation;
  logic signed [PART_W-1:0]      part_a, part_b, part_a_held, part_b_held;
  logic signed [TERM_W-1:0]      term_a, term_b;
  logic signed [TERM_W+1:0]      twice_a, twice_b, twice_a_held, twice_b_held;
  logic signed [IQ_COEF_W-1:0]   a_new, b_new;

  assign steps_b = {update_b, power_done};
  assign steps_a = {update_a, correlation_done};

  assign scaled_difference  = WIDE_W'(difference) <<< (SCALE - 1);
  assign scaled_correlation = WIDE_W'(correlation) <<< SCALE;

  assign part_b = PART_W'(scaled_difference >>> {shift[5:3], 3'b000});
  assign part_a = PART_W'(scaled_correlation >>> {shift[5:3], 3'b000});

  assign twice_a = {(TERM_W+1)'(a_now), 1'b0} - (TERM_W+2)'(term_a);
  assign twice_b = {(TERM_W+1)'(b_now), 1'b0} - (TERM_W+2)'(term_b);

  if (SPLIT != 0) begin : g_split
    always_ff @(posedge clk) begin
      if (steps_b[2]) part_b_held  <= part_b;
      if (steps_b[4]) twice_b_held <= twice_b;
      if (steps_a[0]) part_a_held  <= part_a;
      if (steps_a[2]) twice_a_held <= twice_a;
    end
  end else begin : g_direct
    assign part_a_held  = part_a;
    assign part_b_held  = part_b;
    assign twice_a_held = twice_a;
    assign twice_b_held = twice_b;
  end

  function automatic logic signed [IQ_COEF_W-1:0] saturate(input logic signed [TERM_W:0] value);
    if (value[TERM_W:IQ_COEF_W-1] != {(TERM_W-IQ_COEF_W+2){value[TERM_W]}})
      return {value[TERM_W], {(IQ_COEF_W-1){!value[TERM_W]}}};
    return value[IQ_COEF_W-1:0];
  endfunction

  always_comb begin
    b_new = saturate(twice_b_held[TERM_W+1:1]);
    if (frame.forced)                             b_new = frame.b;
    else if (frame.freeze || frame.hold || empty) b_new = b_now;
    a_new = saturate(twice_a_held[TERM_W+1:1]);
    if (frame.forced)                             a_new = frame.a;
    else if (frame.freeze || frame.hold || empty) a_new = a_now;
  end

  always_ff @(posedge clk) begin
    if (steps_b[0]) begin
      exponent_held <= exponent;
      empty         <= power == '0;
    end
    if (steps_b[1])       shift  <= exponent_held + 6'(frame.step);
    if (steps_b[2+SPLIT]) term_b <= TERM_W'(part_b_held >>> shift[2:0]);
    if (steps_a[SPLIT])   term_a <= TERM_W'(part_a_held >>> shift[2:0]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      update_b <= '0;
      update_a <= '0;
      a_now    <= '0;
      b_now    <= 18'sd65536;
    end else begin
      update_b <= steps_b[$high(steps_b)-1:0];
      update_a <= steps_a[$high(steps_a)-1:0];
      if (steps_b[3+2*SPLIT]) b_now <= b_new;
      if (steps_a[1+2*SPLIT]) a_now <= a_new;
    end
  end

  assign coef_a = a_now;
  assign coef_b = b_now;

  rrh_dsp_align #(
    .FOLD    (FOLD),
    .WIDTH   (33),
    .READY   (READY),
    .LATENCY (RX_IQ_LATENCY),
    .EARLY   (EARLY)
  ) u_align (
    .clk       (clk),
    .rst       (rst),
    .phase     (grid.phase),
    .take      (step[5] && result_valid),
    .result    ({result_lost, result_i, result_q}),
    .out_valid (out_valid),
    .out_data  ({out_lost, out_data})
  );

  // Unused grid fields
  logic unused;
  assign unused = ^{grid.even, grid.load, grid.now, settings, power[SUM_W-1], sum[15:0], twice_a_held[0], twice_b_held[0]};

endmodule
