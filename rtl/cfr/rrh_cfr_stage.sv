// CFR peak-cancellation stage

module rrh_cfr_stage
  import rrh_pkg::*;
  import rrh_cfr_pkg::*;
#(
  parameter int unsigned FOLD          = FOLD_G8,
  parameter string       ROM_DIRECTORY = "rtl/gen/"
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [1:0]                 phase,       // grid phase, one cycle late
  input  logic [CFR_THRESHOLD_W-1:0] threshold,   // in effect for the sample taken at the last advance
  input  iq16_t                      in_data,     // taken at the advance
  output iq16_t                      out_data,    // held through the next advance
  output logic                       found,       // a peak was decided, one cycle
  output logic                       skipped      // the peak found every generator busy
);

  if (FOLD != 3 && FOLD != 4) begin : g_fold_check
    $error("rrh_cfr_stage supports FOLD 3 and 4 only");
  end

  // Window phases
  // Each sample is handled in a window of FOLD cycles that starts after its
  // advance, the cycle after its strobe. Local phase k is the k-th cycle of
  // the window, and the advance is the last one. A product or block RAM read
  // issued in phase 1 or 2 is back in phase ARRIVE_1 or ARRIVE_2, which falls
  // in the next window when 3 or 4 reaches FOLD.
  localparam int unsigned ARRIVE_1 = 3 % FOLD;
  localparam int unsigned ARRIVE_2 = 4 % FOLD;

  localparam int unsigned DEPTH       = 5;      // power window kept for the compare and the threshold test
  localparam int unsigned DELAY_RING  = CFR_STAGE_LATENCY - 4;
  localparam int unsigned START_WAIT  = 8;      // windows from allocation to the first tap read
  localparam int unsigned OUTPUT_MASK = 12;     // windows after reset whose output is forced to zero
  localparam int unsigned TAP_IDLE    = CFR_PULSE_TAPS;   // address of the zero word after the pulse
  localparam int unsigned AGE_FREE    = CFR_PULSE_TAPS;

  // Port B of the delay RAM reads the threshold in phase FOLD - 2 for the
  // next window, and the centre sample for the second chain two cycles before
  // its operand loads (phase 2 at fold 4, phase 1 at fold 3)
  localparam int unsigned SECOND_LOAD = FOLD == 4 ? 2 : 1;
  localparam int unsigned SECOND_READ = (SECOND_LOAD + FOLD - 2) % FOLD;
  localparam int unsigned CENTRE_BACK = FOLD == 4 ? 11 : 10;

  typedef logic [17:0] operand_t;
  typedef logic [35:0] product_t;

  function automatic operand_t from_sample(input logic signed [15:0] value);
    return operand_t'(signed'(value));
  endfunction

  function automatic logic [3:0] leading_pairs(input logic [31:0] value);
    leading_pairs = 4'd15;
    for (int d = 0; d < 16; d++) if (value[2*d +: 2] != 2'b00) leading_pairs = 4'(15 - d);
  endfunction

  // Saturate from the top bits, so that no comparator follows the subtractor
  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) return value[15:0];
    else if (value[19])                                        return 16'sh8000;
    else                                                       return 16'sh7FFF;
  endfunction

  // Decode the local phase
  logic [FOLD-1:0] on;
  logic            advance;

  always_ff @(posedge clk) begin
    for (int k = 0; k < FOLD; k++) on[k] <= phase == 2'(k);
  end

  assign advance = on[FOLD-1];

  // Count windows since reset
  logic [6:0] samples;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                            samples <= '0;
    else if (advance && samples != '1)  samples <= samples + 1'b1;
  end

  // Take the sample
  iq16_t sample;

  always_ff @(posedge clk) begin
    if (advance) sample <= in_data;
  end

  // Multipliers
  // A: I^2, Q^2 and the first excess chain (T^2, m y3, T y1), and at fold 4
  //    also the second chain (I g, Q g).
  // B, C: I and Q of each generator, generator k in phase k.
  // D (fold 3 only): I and Q of generator 3, then the second chain.
  // Every operand is a fabric register loaded in the cycle before its phase,
  // so only routing lies between the operand select and the multiplier.
  operand_t a_left, a_right, b_left, c_left, tap_operand, d_left, d_right;
  product_t a_product, b_product, c_product, d_product;

  rrh_mult18 u_mult_a (.clk(clk), .enable(1'b1), .a(a_left), .b(a_right),     .product(a_product));
  rrh_mult18 u_mult_b (.clk(clk), .enable(1'b1), .a(b_left), .b(tap_operand), .product(b_product));
  rrh_mult18 u_mult_c (.clk(clk), .enable(1'b1), .a(c_left), .b(tap_operand), .product(c_product));

  if (FOLD == 3) begin : g_mult_d
    rrh_mult18 u_mult_d (.clk(clk), .enable(1'b1), .a(d_left), .b(d_right), .product(d_product));
  end else begin : g_no_mult_d
    assign d_product = '0;
  end

  // Form the power
  logic [31:0] square_i, power;

  always_ff @(posedge clk) begin
    if (on[2])        square_i <= a_product[31:0];
    if (on[ARRIVE_1]) power    <= square_i + a_product[31:0];
  end

  // Shift the power window
  // window[k] holds p of the sample k + 2 windows old. Samples before reset
  // count as zero power.
  logic [31:0] window [DEPTH];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 0; k < DEPTH; k++) window[k] <= '0;
    end else if (advance) begin
      window[0] <= samples >= 7'd2 ? power : '0;
      for (int k = 1; k < DEPTH; k++) window[k] <= window[k-1];
    end
  end

  // Compare each new power with the three before it
  // rising[k][d] is set when the sample in window[k] beats the one d + 1
  // places older. The flags move along with the window, so the centre,
  // window[3], meets each neighbour in exactly one comparison.
  logic [2:0] rising [4];
  logic       local_max;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) rising[k] <= '0;
    end else begin
      for (int d = 0; d < 3; d++) rising[0][d] <= window[0] > window[d+1];
      if (advance) begin
        for (int k = 1; k < 4; k++) rising[k] <= rising[k-1];
      end
    end
  end

  assign local_max = &rising[3] & !rising[2][0] & !rising[1][1] & !rising[0][2];

  // Normalize the power two windows before it is the centre
  // The coarse shift by 8 k[3:2] ends in the advance at both folds and is
  // kept for the next window, where the fine shift by 2 k[1:0] follows.
  // window[1] holds still from the advance, so the shift found a cycle
  // earlier applies to it from phase 1 on.
  logic [31:0] norm_coarse, coarse_kept, normalized;
  logic [3:0]  norm_shift, coarse_shift, shift_kept;

  always_ff @(posedge clk) begin
    norm_shift   <= leading_pairs(window[1]);
    norm_coarse  <= window[1] << {norm_shift[3:2], 3'b000};
    coarse_shift <= norm_shift;
    if (advance) begin
      coarse_kept <= norm_coarse;
      shift_kept  <= coarse_shift;
    end
    normalized <= coarse_kept << {shift_kept[1:0], 1'b0};
  end

  // Pulse and seed ROM
  // Port A reads tap 0 in phase 0, tap 1 in phase 1, y0 in phase 2 and tap 3
  // in phase 3 at fold 4. Port B reads tap 3 in phase 0 at fold 3, tap 2 in
  // phase 1 and y3 in phase 2.
  logic [CFR_ROM_AW-1:0] rom_a_address, rom_b_address;
  logic [CFR_ROM_W-1:0]  rom_a_data, rom_b_data;
  logic [6:0]            tap_address [CFR_GENERATORS];
  logic [8:0]            seed_index;

  assign seed_index = normalized[31:23];

  always_comb begin
    rom_a_address = {3'b000, tap_address[0]};
    rom_b_address = {3'b000, tap_address[2]};
    if (on[1]) rom_a_address = {3'b000, tap_address[1]};
    if (on[2]) begin
      rom_a_address = CFR_ROM_Y0_BASE | {1'b0, seed_index};
      rom_b_address = CFR_ROM_Y3_BASE | {1'b0, seed_index};
    end
    if (FOLD == 4 && on[FOLD-1]) rom_a_address = {3'b000, tap_address[3]};
    if (FOLD == 3 && on[0])      rom_b_address = {3'b000, tap_address[3]};
  end

  rrh_cfr_rom #(.DIRECTORY(ROM_DIRECTORY)) u_rom (
    .clk       (clk),
    .a_address (rom_a_address),
    .a_data    (rom_a_data),
    .b_address (rom_b_address),
    .b_data    (rom_b_data)
  );

  // Hold the taps until their products are issued in the next window
  logic [CFR_ROM_W-1:0] tap [CFR_GENERATORS];

  always_ff @(posedge clk) begin
    if (on[2])        tap[0] <= rom_a_data;
    if (on[ARRIVE_1]) tap[1] <= rom_a_data;
    if (on[ARRIVE_1]) tap[2] <= rom_b_data;
    if (FOLD == 4 && on[1]) tap[3] <= rom_a_data;
  end

  // Carry m, k and the seed to the window after the centre
  // There they are steady for the whole window, so the m y3 operands can be
  // loaded a cycle ahead of their phase.
  logic [16:0] m_ahead, m_next, seed_y0, seed_y3, y0_next, y3_next;
  logic [3:0]  k_ahead, k_next;

  always_ff @(posedge clk) begin
    if (on[ARRIVE_2]) begin
      seed_y0 <= rom_a_data[16:0];
      seed_y3 <= rom_b_data[16:0];
    end
    if (advance) begin
      m_ahead <= normalized[31:15];
      k_ahead <= shift_kept;
      m_next  <= m_ahead;
      k_next  <= k_ahead;
      y0_next <= seed_y0;
      y3_next <= seed_y3;
    end
  end

  // Step through the excess of each local maximum
  // step[s] is set s windows after the window in which the local maximum was
  // the centre. Local maxima are at least four samples apart, so the first
  // chain (steps 0, 1 and 3 in the multiplier) and the second chain (steps 6
  // and 7) never meet another local maximum's use of the same slot.
  logic [8:1] step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          step <= '0;
    else if (advance) step <= {step[7:1], local_max};
  end

  // Read the threshold and the centre sample back from the delay RAM
  logic [17:0]                b_read;
  logic [CFR_THRESHOLD_W-1:0] limit_last, chain_limit;

  always_ff @(posedge clk) begin
    if (on[0])                limit_last  <= b_read[15:0];
    if (advance && local_max) chain_limit <= limit_last;
  end

  // Capture the local maximum for the chain
  // The rounding shift 15 - k and its half are formed here, off the path
  // through the product.
  logic [3:0]  ratio_shift;
  logic [14:0] ratio_half;
  logic [18:0] chain_triple;

  always_ff @(posedge clk) begin
    if (on[2] && step[1]) begin
      ratio_shift  <= 4'd15 - k_next;
      ratio_half   <= k_next == 4'd15 ? '0 : 15'd1 << (4'd14 - k_next);
      chain_triple <= {2'b00, y0_next} + {1'b0, y0_next, 1'b0};
    end
  end

  // Compare with the threshold and take the Newton step
  // Every first-chain product comes back in phase ARRIVE_2 of the next
  // window. Without a chain step, that product is T^2 of the centre.
  logic        above;
  logic [35:0] newton;
  logic [16:0] y1;
  logic [33:0] scaled;

  always_ff @(posedge clk) begin
    if (on[ARRIVE_2]) begin
      above <= window[4] > a_product[31:0];
      if (step[2]) newton <= {2'b00, chain_triple, 15'd0} - a_product;
      if (step[4]) scaled <= a_product[33:0];
    end
  end

  // Round y1 to Q1.16
  logic [20:0] y1_wide;

  assign y1_wide = 21'((newton[35:15] + 21'd1) >> 1);

  always_ff @(posedge clk) begin
    y1 <= y1_wide > 21'(CFR_Y1_MAX) ? 17'(CFR_Y1_MAX) : y1_wide[16:0];
  end

  // Scale by the threshold
  // r = round(T y1, 15 - k) in two cycles, then the gain clamps 2^17 - r.
  logic [34:0] ratio_rounded;
  logic [33:0] ratio;

  always_ff @(posedge clk) begin
    ratio_rounded <= {1'b0, scaled} + 35'(ratio_half);
    ratio         <= 34'(ratio_rounded >> ratio_shift);
  end

  // Hand over to the second chain
  logic [CFR_GAIN_W-1:0] gain;
  logic [1:0]            allocated_generator, excess_generator;
  logic                  allocated_take, excess_take;

  always_ff @(posedge clk) begin
    if (on[1] && step[5]) begin
      if (ratio >= 34'd1 << CFR_GAIN_FRAC) gain <= '0;
      else if (ratio == 0)                 gain <= '1;
      else                                 gain <= 17'((34'd1 << CFR_GAIN_FRAC) - ratio);
      excess_generator <= allocated_generator;
      excess_take      <= allocated_take;
    end
  end

  // Round the product of the second chain
  // It comes back in phase 1 of the next window at both folds.
  logic [35:0] second_product;
  logic [21:0] excess_wide;

  assign second_product = FOLD == 3 ? d_product : a_product;
  assign excess_wide    = 22'(($signed(second_product[35:14]) + 22'sd1) >>> 1);

  // Allocate a generator
  // age counts windows since the generator was last taken and saturates at
  // 127, where the generator is free again.
  logic [6:0]                age       [CFR_GENERATORS];
  logic [CFR_GENERATORS-1:0] pending;
  logic [3:0]                countdown [CFR_GENERATORS];
  logic [CFR_GENERATORS-1:0] free, taking;
  logic [1:0]                first_free;
  logic                      peak;

  assign peak = step[1] && above;

  always_comb begin
    first_free = '0;
    for (int g = CFR_GENERATORS - 1; g >= 0; g--) begin
      free[g] = age[g] == 7'(AGE_FREE);
      if (free[g]) first_free = 2'(g);
    end
    taking = '0;
    taking[first_free] = peak && |free;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      allocated_generator <= '0;
      allocated_take      <= 1'b0;
      found               <= 1'b0;
      skipped             <= 1'b0;
    end else begin
      found   <= advance && peak;
      skipped <= advance && peak && !(|free);
      if (advance && step[1]) begin
        allocated_generator <= first_free;
        allocated_take      <= peak && |free;
      end
    end
  end

  // Run the generators
  // A generator reads its first tap 9 windows after it was taken, the window
  // for output sample n + 21. Its excess waits in the bank that is not
  // playing, and the first tap read switches banks. The products of a window
  // use the bank that played in the window before, which read_bank keeps.
  logic [CFR_GENERATORS-1:0] playing_bank;
  logic [CFR_GENERATORS-1:2] read_bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int g = 0; g < CFR_GENERATORS; g++) begin
        age[g]         <= 7'(AGE_FREE);
        pending[g]     <= 1'b0;
        countdown[g]   <= '0;
        tap_address[g] <= 7'(TAP_IDLE);
      end
      playing_bank <= '0;
      read_bank    <= '0;
    end else if (advance) begin
      for (int g = 0; g < CFR_GENERATORS; g++) begin
        if (taking[g])                   age[g] <= 7'd1;
        else if (age[g] != 7'(AGE_FREE)) age[g] <= age[g] + 1'b1;

        if (taking[g]) begin
          pending[g]   <= 1'b1;
          countdown[g] <= 4'(START_WAIT);
        end else if (pending[g]) begin
          if (countdown[g] == 0) pending[g] <= 1'b0;
          else                   countdown[g] <= countdown[g] - 1'b1;
        end

        if (pending[g] && countdown[g] == 0) begin
          tap_address[g]  <= '0;
          playing_bank[g] <= !playing_bank[g];
        end else if (tap_address[g] != 7'(TAP_IDLE)) begin
          tap_address[g] <= tap_address[g] + 1'b1;
        end
      end
      read_bank <= playing_bank[CFR_GENERATORS-1:2];
    end
  end

  // Keep the excess of every generator in distributed RAM
  // Words are {generator, bank}. The read address is set a cycle ahead for
  // the generator whose operands load next: generator 0 in the advance and
  // generator g in phase g - 1 of the next window.
  logic [CFR_EXCESS_W-1:0] excess_i_words [8];
  logic [CFR_EXCESS_W-1:0] excess_q_words [8];
  logic [2:0]              excess_address, read_address;
  logic                    write_i, write_q;

  // Start from zero, as configuration does
  initial begin
    for (int k = 0; k < 8; k++) begin
      excess_i_words[k] = '0;
      excess_q_words[k] = '0;
    end
  end

  assign excess_address = {excess_generator, !playing_bank[excess_generator]};
  assign write_i        = on[1] && excess_take && step[7];
  assign write_q        = on[1] && excess_take && step[8];

  always_ff @(posedge clk) begin
    if (write_i) excess_i_words[excess_address] <= excess_wide[CFR_EXCESS_W-1:0];
    if (write_q) excess_q_words[excess_address] <= excess_wide[CFR_EXCESS_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (on[FOLD-2])   read_address <= {2'd0, playing_bank[0]};
    else if (advance) read_address <= {2'd1, playing_bank[1]};
    else if (on[0])   read_address <= {2'd2, read_bank[2]};
    else              read_address <= {2'd3, read_bank[3]};
  end

  always_ff @(posedge clk) begin
    b_left <= excess_i_words[read_address];
    c_left <= excess_q_words[read_address];
  end

  // Keep a copy of generator 3 for D at fold 3
  // D loads its I in the advance and its Q in phase 0, the same cycles as
  // generators 0 and 1 on B and C, so it needs a read port of its own.
  // Words are {I or Q, bank}.
  logic [CFR_EXCESS_W-1:0] stored_d;

  if (FOLD == 3) begin : g_excess_d
    logic [CFR_EXCESS_W-1:0] words [4];
    logic [1:0]              d_address;

    initial begin
      for (int k = 0; k < 4; k++) words[k] = '0;
    end

    always_ff @(posedge clk) begin
      if ((write_i || write_q) && excess_generator == 2'd3)
        words[{write_q, !playing_bank[3]}] <= excess_wide[CFR_EXCESS_W-1:0];
      d_address <= {!on[FOLD-2], playing_bank[3]};
    end

    assign stored_d = words[d_address];
  end else begin : g_no_excess_d
    assign stored_d = '0;
  end

  // Load the operands for the next phase
  always_ff @(posedge clk) begin
    if (advance) begin
      a_left  <= from_sample(in_data.i);
      a_right <= from_sample(in_data.i);
    end else if (on[0]) begin
      a_left  <= from_sample(sample.q);
      a_right <= from_sample(sample.q);
    end else if (on[1]) begin
      if (step[1]) begin
        a_left  <= {1'b0, m_next};
        a_right <= {1'b0, y3_next};
      end else if (step[3]) begin
        a_left  <= {2'b00, chain_limit};
        a_right <= {1'b0, y1};
      end else begin
        a_left  <= {2'b00, limit_last};
        a_right <= {2'b00, limit_last};
      end
    end else begin
      a_left  <= from_sample(b_read[15:0]);
      a_right <= {1'b0, gain};
    end
  end

  // Take the taps straight from the ROM where they arrive in time
  always_ff @(posedge clk) begin
    if (FOLD == 4) begin
      if (advance)    tap_operand <= tap[0];
      else if (on[0]) tap_operand <= tap[1];
      else if (on[1]) tap_operand <= tap[2];
      else            tap_operand <= tap[3];
    end else begin
      if (advance)    tap_operand <= rom_a_data;
      else if (on[0]) tap_operand <= rom_a_data;
      else            tap_operand <= tap[2];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d_left  <= stored_d;
      d_right <= rom_b_data;
    end else if (on[0]) begin
      d_left  <= stored_d;
    end else begin
      d_left  <= from_sample(b_read[15:0]);
      d_right <= {1'b0, gain};
    end
  end

  // Delay line
  // Port A writes the threshold in phase 0, I in phase 1 and Q in phase 2.
  // A sample write returns the word it replaces, written DELAY_RING windows
  // earlier, and a word read before the ring has filled since reset is taken
  // as zero. The thresholds sit in a ring of 16 words above the samples.
  logic [6:0]         delay_pointer;
  logic               delay_filled;
  logic [9:0]         a_address;
  logic [17:0]        a_write_data, delay_read;
  logic signed [15:0] delayed_i, delayed_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          delay_pointer <= '0;
    else if (advance) delay_pointer <= delay_pointer == 7'(DELAY_RING - 1) ? '0 : delay_pointer + 1'b1;
  end

  always_comb begin
    a_address    = {2'b00, delay_pointer, on[2]};
    a_write_data = on[2] ? from_sample(sample.q) : from_sample(sample.i);
    if (on[0]) begin
      a_address    = {2'b01, 4'b0000, delay_pointer[3:0]};
      a_write_data = {2'b00, threshold};
    end
  end

  // Follow the centre sample of the second chain
  // centre_pointer is delay_pointer - CENTRE_BACK, the I word that the
  // step 6 product needs, and the Q word of step 7 is one window older.
  logic [6:0] centre_pointer, centre_before;
  logic       second_q;
  logic [9:0] b_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      centre_pointer <= 7'(DELAY_RING - CENTRE_BACK);
      centre_before  <= 7'(DELAY_RING - CENTRE_BACK - 1);
    end else if (advance) begin
      centre_pointer <= centre_pointer == 7'(DELAY_RING - 1) ? '0 : centre_pointer + 1'b1;
      centre_before  <= centre_pointer;
    end
  end

  assign second_q  = FOLD == 3 ? step[6] : step[7];
  assign b_address = on[SECOND_READ] ? (second_q ? {2'b00, centre_before, 1'b1} : {2'b00, centre_pointer, 1'b0})
                                     : {2'b01, 4'b0000, delay_pointer[3:0] - 4'd4};

  rrh_dual_ram #(.READ_BEFORE_WRITE_A(1'b1)) u_delay (
    .a_clk        (clk),
    .a_enable     (1'b1),
    .a_write      (on[0] | on[1] | on[2]),
    .a_address    (a_address),
    .a_write_data (a_write_data),
    .a_read_data  (delay_read),
    .b_clk        (clk),
    .b_enable     (on[FOLD-2] | on[SECOND_READ]),
    .b_write      (1'b0),
    .b_address    (b_address),
    .b_write_data ('0),
    .b_read_data  (b_read)
  );

  always_ff @(posedge clk) begin
    if (on[1])        delay_filled <= samples >= 7'(DELAY_RING + 1);
    if (on[ARRIVE_1]) delayed_i    <= delay_filled ? delay_read[15:0] : '0;
    if (on[ARRIVE_2]) delayed_q    <= delay_filled ? delay_read[15:0] : '0;
  end

  // Sum the generators and subtract from the delayed sample
  // Products of one window land in FOLD consecutive cycles from phase 2. The
  // pre-sum adds generator 3 from D at fold 3, and the sum restarts in phase
  // ARRIVE_1, where it holds the full sum of the window before. There,
  // x - round(S, 18) is taken as (2 x - S[35:17]) >>> 1, which is exact and
  // needs one subtractor.
  logic signed [CFR_SUM_W-1:0] pre_i, pre_q, sum_i, sum_q;
  logic signed [20:0]          twice_i, twice_q;

  always_ff @(posedge clk) begin
    pre_i <= $signed(b_product) + (FOLD == 3 && on[2] ? $signed(d_product) : 36'sd0);
    pre_q <= $signed(c_product) + (FOLD == 3 && on[0] ? $signed(d_product) : 36'sd0);
    if (on[ARRIVE_1]) begin
      sum_i   <= pre_i;
      sum_q   <= pre_q;
      twice_i <= {{4{delayed_i[15]}}, delayed_i, 1'b0} - 21'($signed(sum_i[35:17]));
      twice_q <= {{4{delayed_q[15]}}, delayed_q, 1'b0} - 21'($signed(sum_q[35:17]));
    end else begin
      sum_i <= sum_i + pre_i;
      sum_q <= sum_q + pre_q;
    end
  end

  // Saturate
  // The output keeps its reset, because the unit presents it from the first
  // strobe after reset with its valid flag set.
  iq16_t result;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result   <= '0;
      out_data <= '0;
    end else begin
      if (on[1]) begin
        if (samples < 7'(OUTPUT_MASK)) begin
          result <= '0;
        end else begin
          result.i <= saturate16(twice_i[20:1]);
          result.q <= saturate16(twice_q[20:1]);
        end
      end
      if (advance) out_data <= result;
    end
  end

  logic unused;
  assign unused = ^{delay_read[17:16], b_read[17:16], rom_a_data[17], rom_b_data[17],
                    excess_wide[21:18], a_product[35:34], normalized[14:0], newton[14:0],
                    second_product[13:0], twice_i[0], twice_q[0], d_left, d_right};

endmodule
