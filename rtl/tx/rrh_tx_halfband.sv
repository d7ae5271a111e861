// Halfband interpolator

module rrh_tx_halfband
  import rrh_pkg::*;
  import rrh_dsp_pkg::*;
#(
  parameter int unsigned FOLD  = FOLD_G8,
  parameter int unsigned EARLY = 0
) (
  input  logic  clk,
  input  logic  rst,
  input  grid_t grid,

  // 15.36 Msps, on strobes with grid.even set
  input  logic  in_valid,
  input  iq16_t in_data,

  // 30.72 Msps, outputs 2m and 2m + 1 for input m
  output logic  out_valid,
  output iq16_t out_data
);

  // The filtered output leaves the adder tree FILTERED cycles after its
  // input. One tree serves both rails, I pairs enter in step 1 and Q pairs in
  // step 2. The passed-through output follows one sample later.
  localparam int unsigned FILTERED = 9;
  localparam int unsigned READY    = FILTERED + 1;
  localparam int unsigned LAST     = READY + FOLD;

  if (FOLD < 3) begin : g_fold
    $error("halfband interpolator needs a fold of at least 3");
  end

  logic            step_in;
  logic [LAST-1:0] step;
  logic [LAST-1:0] valid_pipe;
  logic            sample_valid;

  assign step_in = grid.strobe && grid.even;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step         <= '0;
      valid_pipe   <= '0;
      sample_valid <= 1'b0;
    end else begin
      step       <= {step[LAST-2:0], step_in};
      valid_pipe <= {valid_pipe[LAST-2:0], sample_valid};
      if (step_in) sample_valid <= in_valid;
    end
  end

  // Schedule the delay line reads
  // Each rail keeps its last 16 inputs in a block RAM ring, written through
  // port A when input m arrives in slot 0. In the same slot port B reads
  // x[m - 8], the far tap of pair 4 for output m + 1, and slots 1 to 4 read
  // the two taps of pairs 3 to 0 for output m + 1, one on each port. The
  // second tap of pair 0 is x[m - 4], which is also the passed-through
  // output 2m + 1. The RAM ports take each slot's controls a cycle later
  // from registers, and the Q rail a cycle after the I rail.
  localparam logic [4:0] ZERO = 5'd16;

  typedef enum logic [2:0] {NONE, PAIR_0, PAIR_1, PAIR_2, PAIR_3, FAR} read_e;

  typedef struct packed {
    logic       clear;
    logic       write;
    logic [4:0] a_address;
    logic [4:0] b_address;
    read_e      read;
  } control_t;

  // Held in the port registers while in reset, so port B clears the word at
  // ZERO
  localparam control_t CLEAR = '{clear: 1'b1, write: 1'b0, a_address: ZERO, b_address: ZERO, read: NONE};

  // head is the next write address, and fresh[n] is set once n inputs have
  // been written since reset. A tap written before reset reads the word at
  // ZERO, which port B clears while the stage is held in reset, so the line
  // starts from zero as a cleared shift register would.
  logic [3:0] head;
  logic [8:1] fresh;
  control_t   lead;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head  <= '0;
      fresh <= '0;
    end else if (step_in) begin
      head  <= head + 4'd1;
      fresh <= {fresh[7:1], 1'b1};
    end
  end

  // Follow the slots one-hot from each input, so the first input after
  // reset is in step
  logic [4:1] slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          slot <= '0;
    else if (step_in) slot <= 4'd1;
    else              slot <= slot << 1;
  end

  // Address a tap by its age back from head, or ZERO when it was written
  // before reset
  function automatic logic [4:0] tap(input logic [3:0] back, input int unsigned count);
    return fresh[count] ? {1'b0, head - back} : ZERO;
  endfunction

  // Pick the taps of each slot. head is x[m] in slot 0 and one past it after.
  always_comb begin
    lead           = '0;
    lead.write     = step_in;
    lead.a_address = {1'b0, head};
    if (step_in) begin
      lead.read      = FAR;
      lead.b_address = tap(4'd8, 8);
    end
    if (slot[1]) begin
      lead.read      = PAIR_3;
      lead.a_address = tap(4'd1, 1);
      lead.b_address = tap(4'd8, 8);
    end
    if (slot[2]) begin
      lead.read      = PAIR_2;
      lead.a_address = tap(4'd2, 2);
      lead.b_address = tap(4'd7, 7);
    end
    if (slot[3]) begin
      lead.read      = PAIR_1;
      lead.a_address = tap(4'd3, 3);
      lead.b_address = tap(4'd6, 6);
    end
    if (slot[4]) begin
      lead.read      = PAIR_0;
      lead.a_address = tap(4'd4, 4);
      lead.b_address = tap(4'd5, 5);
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
  logic signed [15:0] passed [2];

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
      .a_address    ({5'd0, port[r].a_address}),
      .a_write_data (18'(sample)),
      .a_read_data  (a_read),
      .b_clk        (clk),
      .b_enable     (1'b1),
      .b_write      (port[r].clear),
      .b_address    ({5'd0, port[r].b_address}),
      .b_write_data ('0),
      .b_read_data  (b_read)
    );

    // Add the taps of each pair as they arrive, pair 4 with the new input
    always_ff @(posedge clk) begin
      case (arrived)
        PAIR_0: begin
          pairs[r][0] <= 17'(a_tap) + 17'(b_tap);
          passed[r]   <= b_tap;
        end
        PAIR_1: pairs[r][1] <= 17'(a_tap) + 17'(b_tap);
        PAIR_2: pairs[r][2] <= 17'(a_tap) + 17'(b_tap);
        PAIR_3: pairs[r][3] <= 17'(a_tap) + 17'(b_tap);
        FAR:    far         <= b_tap;
        default: ;
      endcase
      if (port[r].write) pairs[r][4] <= 17'(sample) + 17'(far);
    end

    logic unused;
    assign unused = ^{a_read[17:16], b_read[17:16]};
  end

  // Present the I pairs in step 1 and the Q pairs in step 2
  logic signed [16:0] tree_pairs [HALFBAND_SIDES];

  always_comb begin
    for (int j = 0; j < HALFBAND_SIDES; j++) tree_pairs[j] = step[2] ? pairs[1][j] : pairs[0][j];
  end

  logic signed [15:0] result, result_i;

  rrh_dsp_halfband_sum #(
    .SHIFT  (HALFBAND_SHIFT - 1),
    .CENTRE (1'b0)
  ) u_sum (
    .clk    (clk),
    .rst    (rst),
    .pairs  (tree_pairs),
    .centre ('0),
    .result (result)
  );

  // Hold the I result for the Q result
  always_ff @(posedge clk) begin
    if (step[FILTERED-2]) result_i <= result;
  end

  // Put both outputs of an input on one stream, one sample apart
  // The CFR takes only valid samples, so the stream data needs no reset.
  iq16_t stream;
  logic  stream_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stream_valid <= 1'b0;
    end else if (step[FILTERED - 1]) begin
      stream_valid <= valid_pipe[FILTERED - 2];
    end else if (step[FILTERED + FOLD - 1]) begin
      stream_valid <= valid_pipe[FILTERED + FOLD - 2];
    end
  end

  always_ff @(posedge clk) begin
    if (step[FILTERED - 1])             stream <= {result_i, result};
    else if (step[FILTERED + FOLD - 1]) stream <= {passed[0], passed[1]};
  end

  rrh_dsp_align #(
    .FOLD    (FOLD),
    .WIDTH   (32),
    .READY   (READY),
    .LATENCY (TX_HALFBAND_LATENCY),
    .EARLY   (EARLY)
  ) u_align (
    .clk       (clk),
    .rst       (rst),
    .phase     (grid.phase),
    .take      ((step[READY - 1] || step[LAST - 1]) && stream_valid),
    .result    (stream),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // Unused grid fields
  logic unused;
  assign unused = ^{grid.frame, grid.load, grid.now};

endmodule
