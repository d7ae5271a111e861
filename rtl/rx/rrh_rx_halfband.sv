// Halfband decimator

module rrh_rx_halfband
  import rrh_pkg::*;
  import rrh_dsp_pkg::*;
#(
  parameter int unsigned FOLD  = FOLD_G8,
  parameter int unsigned EARLY = 0
) (
  input  logic  clk,
  input  logic  rst,
  input  grid_t grid,

  // 30.72 Msps
  input  logic  in_valid,
  input  logic  in_lost,
  input  iq16_t in_data,

  // 15.36 Msps, output m has input 2m as its newest input
  output logic  out_valid,
  output logic  out_lost,
  output iq16_t out_data
);

  // One adder tree serves both rails, I pairs enter in step 2 and Q pairs in
  // step 3, so the Q result leaves a cycle after the I result. Both are held,
  // as the tree moves on to the next I pairs before the alignment loads.
  localparam int unsigned READY = 11;

  if (FOLD < 3) begin : g_fold
    $error("halfband decimator needs a fold of at least 3");
  end

  // Capture the input flags, a pair is lost when either of its inputs was
  logic       lost_before;
  logic [2:0] flags;
  logic [READY-1:0] step;
  logic [2:0] flag_pipe [READY-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lost_before <= 1'b0;
      flags       <= '0;
      step        <= '0;
      for (int k = 0; k < READY - 1; k++) flag_pipe[k] <= '0;
    end else begin
      if (grid.strobe) begin
        lost_before <= in_lost;
        flags       <= {grid.even, in_valid, in_lost || lost_before};
      end
      step         <= {step[READY-2:0], grid.strobe};
      flag_pipe[0] <= flags;
      for (int k = 1; k < READY - 1; k++) flag_pipe[k] <= flag_pipe[k-1];
    end
  end

  // Schedule the delay line reads
  // Each rail keeps its last 32 inputs in a block RAM ring, written through
  // port A at every strobe. Slot 0 is the strobe of an even input 2m - 2,
  // where port B reads the centre x[2m - 9], and in slot FOLD, the strobe of
  // input 2m - 1, it reads x[2m - 18], the far tap of pair 4. Slots 1, 2,
  // FOLD + 1 and FOLD + 2 read the two taps of pairs 3, 2, 1 and 0 for
  // output m, one on each port. The RAM ports take each slot's controls a
  // cycle later from registers, and the Q rail a cycle after the I rail.
  localparam logic [5:0] ZERO = 6'd32;

  typedef enum logic [2:0] {NONE, PAIR_0, PAIR_1, PAIR_2, PAIR_3, CENTRE, FAR} read_e;

  typedef struct packed {
    logic       clear;
    logic       write;
    logic       even;
    logic [5:0] a_address;
    logic [5:0] b_address;
    read_e      read;
  } control_t;

  // Held in the port registers while in reset, so port B clears the word at
  // ZERO
  localparam control_t CLEAR = '{clear: 1'b1, write: 1'b0, even: 1'b0, a_address: ZERO, b_address: ZERO, read: NONE};

  // head is the next write address, and fresh[n] is set once n inputs have
  // been written since reset. A tap written before reset reads the word at
  // ZERO, which port B clears while the stage is held in reset, so the line
  // starts from zero as a cleared shift register would.
  logic [4:0]  head;
  logic [17:1] fresh;
  control_t    lead;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head  <= '0;
      fresh <= '0;
    end else if (grid.strobe) begin
      head  <= head + 5'd1;
      fresh <= {fresh[16:1], 1'b1};
    end
  end

  // Follow the slots one-hot from each strobe, so the first strobe after
  // reset is in step
  logic [2*FOLD:1] slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)              slot <= '0;
    else if (grid.strobe) slot <= grid.even ? (2*FOLD)'(1) : (2*FOLD)'(1) << FOLD;
    else                  slot <= slot << 1;
  end

  // Address a tap by its age back from head, or ZERO when it was written
  // before reset
  function automatic logic [5:0] tap(input logic [4:0] back, input int unsigned count);
    return fresh[count] ? {1'b0, head - back} : ZERO;
  endfunction

  // Pick the taps of each slot. head is x[2m - 2] in slot 0, one past it in
  // slots 1 to FOLD and one past x[2m - 1] from slot FOLD + 1.
  always_comb begin
    lead           = '0;
    lead.write     = grid.strobe;
    lead.even      = grid.strobe && grid.even;
    lead.a_address = {1'b0, head};
    if (grid.strobe) begin
      lead.read      = grid.even ? CENTRE : FAR;
      lead.b_address = grid.even ? tap(5'd7, 7) : tap(5'd17, 17);
    end
    if (slot[1]) begin
      lead.read      = PAIR_3;
      lead.a_address = tap(5'd1, 1);
      lead.b_address = tap(5'd15, 15);
    end
    if (slot[2]) begin
      lead.read      = PAIR_2;
      lead.a_address = tap(5'd3, 3);
      lead.b_address = tap(5'd13, 13);
    end
    if (slot[FOLD+1]) begin
      lead.read      = PAIR_1;
      lead.a_address = tap(5'd6, 6);
      lead.b_address = tap(5'd12, 12);
    end
    if (slot[FOLD+2]) begin
      lead.read      = PAIR_0;
      lead.a_address = tap(5'd8, 8);
      lead.b_address = tap(5'd10, 10);
    end
  end

  // Follow each read to its data, two cycles on
  control_t issued [1:4];
  control_t port [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 1; k <= 4; k++) issued[k] <= CLEAR;
    end else begin
      issued[1] <= lead;
      for (int k = 2; k <= 4; k++) issued[k] <= issued[k-1];
    end
  end

  assign port[0] = issued[1];
  assign port[1] = issued[2];

  logic signed [16:0] pairs [2][HALFBAND_SIDES];
  logic signed [15:0] middle [2];

  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic signed [15:0] sample, far;
    logic [17:0]        a_read, b_read;
    logic signed [15:0] a_tap, b_tap;
    read_e              arrived;

    assign sample  = r == 0 ? in_data.i : in_data.q;
    assign arrived = issued[3 + r].read;
    assign a_tap   = a_read[15:0];
    assign b_tap   = b_read[15:0];

    rrh_dual_ram u_line (
      .a_clk        (clk),
      .a_enable     (1'b1),
      .a_write      (port[r].write),
      .a_address    ({4'd0, port[r].a_address}),
      .a_write_data (18'(sample)),
      .a_read_data  (a_read),
      .b_clk        (clk),
      .b_enable     (1'b1),
      .b_write      (port[r].clear),
      .b_address    ({4'd0, port[r].b_address}),
      .b_write_data ('0),
      .b_read_data  (b_read)
    );

    // Add the taps of each pair as they arrive, pair 4 with the new input
    // These registers keep their reset, because the tree reads them for the
    // outputs after reset whether or not those outputs are valid, and the
    // next stages take every output into their own history.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        for (int j = 0; j < HALFBAND_SIDES; j++) pairs[r][j] <= '0;
        far       <= '0;
        middle[r] <= '0;
      end else begin
        case (arrived)
          PAIR_0: pairs[r][0] <= 17'(a_tap) + 17'(b_tap);
          PAIR_1: pairs[r][1] <= 17'(a_tap) + 17'(b_tap);
          PAIR_2: pairs[r][2] <= 17'(a_tap) + 17'(b_tap);
          PAIR_3: pairs[r][3] <= 17'(a_tap) + 17'(b_tap);
          CENTRE: middle[r]   <= b_tap;
          FAR:    far         <= b_tap;
          default: ;
        endcase
        if (port[r].even) pairs[r][4] <= 17'(sample) + 17'(far);
      end
    end

    logic unused;
    assign unused = ^{a_read[17:16], b_read[17:16]};
  end

  // Present the I pairs in step 2 and the Q pairs in step 3
  logic signed [16:0] tree_pairs [HALFBAND_SIDES];
  logic signed [15:0] tree_centre;

  always_comb begin
    for (int j = 0; j < HALFBAND_SIDES; j++) tree_pairs[j] = step[3] ? pairs[1][j] : pairs[0][j];
    tree_centre = step[3] ? middle[1] : middle[0];
  end

  logic signed [15:0] result, result_i, result_q;

  rrh_dsp_halfband_sum #(
    .SHIFT  (HALFBAND_SHIFT),
    .CENTRE (1'b1)
  ) u_sum (
    .clk    (clk),
    .rst    (rst),
    .pairs  (tree_pairs),
    .centre (tree_centre),
    .result (result)
  );

  // Hold both results
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result_i <= '0;
      result_q <= '0;
    end else begin
      if (step[READY-3]) result_i <= result;
      if (step[READY-2]) result_q <= result;
    end
  end

  // Keep the outputs of even inputs
  logic [2:0] result_flags;

  assign result_flags = flag_pipe[READY - 2];

  rrh_dsp_align #(
    .FOLD    (FOLD),
    .WIDTH   (33),
    .READY   (READY),
    .LATENCY (RX_HALFBAND_LATENCY),
    .EARLY   (EARLY)
  ) u_align (
    .clk       (clk),
    .rst       (rst),
    .phase     (grid.phase),
    .take      (step[READY - 1] && result_flags[2] && result_flags[1]),
    .result    ({result_flags[0], result_i, result_q}),
    .out_valid (out_valid),
    .out_data  ({out_lost, out_data})
  );

  // Unused grid fields
  logic unused;
  assign unused = ^{grid.frame, grid.load, grid.now};

endmodule
