// Snapshot read-out words to the fronthaul port

module rrh_snapshot_output (
  input  logic                 clk,
  input  logic                 rst,

  // Read-out FIFO, read side
  input  logic                 entry_valid,
  input  logic [33:0]          entry,          // kind and data
  output logic                 entry_ready,

  output logic                 readout_valid,
  output logic [31:0]          readout_data,
  output logic [31:0]          readout_offset,
  output logic                 readout_last,
  output logic [31:0]          readout_time,
  input  logic                 readout_ready
);

  `include "rrh_snapshot_frame.svh"

  // Hold a read-out that follows a stopped one
  // A stopped read-out has no last word, and the port closes its last frame
  // by the idle limit, 4,097 cycles after the last word. The hold starts one
  // cycle after that word at the earliest, and 512 cycles are added as margin.
  localparam int unsigned HOLD_CYCLES = SNAPSHOT_IDLE_LIMIT + 1 + 512;
  localparam int unsigned HOLD_W      = $clog2(HOLD_CYCLES + 1);

  // Read-out FIFO entry kinds
  localparam logic [1:0] READOUT_LAST   = 2'd1;
  localparam logic [1:0] READOUT_OFFSET = 2'd2;
  localparam logic [1:0] READOUT_TIME   = 2'd3;

  logic [22:0]       offset, next_offset;
  logic [31:0]       next_time;
  logic              fresh, switched, open, holding, go;
  logic [HOLD_W-1:0] hold_count;
  logic              is_word, accept;

  assign go             = !holding && (!fresh || switched);
  assign is_word        = entry_valid && !entry[33];
  assign readout_valid  = is_word && go;
  assign readout_data   = entry[31:0];
  assign readout_last   = entry[33:32] == READOUT_LAST;
  assign readout_offset = {9'd0, fresh ? next_offset : offset};
  assign entry_ready    = entry[33] || (readout_ready && go);
  assign accept         = readout_valid && readout_ready;

  // Take the marks, and count the words
  // The time of a new read-out is switched in a cycle in which the
  // fronthaul port is ready for a word and no word is offered. The port is
  // then between frames, so no header of the read-out before can take the
  // new time, and the first word follows in the next cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      offset       <= '0;
      next_offset  <= '0;
      next_time    <= '0;
      readout_time <= '0;
      fresh        <= 1'b0;
      switched     <= 1'b0;
      open         <= 1'b0;
      holding      <= 1'b0;
      hold_count   <= '0;
    end else begin
      if (holding) begin
        hold_count <= hold_count - 1'b1;
        if (hold_count == 0) holding <= 1'b0;
      end

      if (entry_valid && entry[33:32] == READOUT_OFFSET) begin
        next_offset <= entry[22:0];
        if (open) begin
          holding    <= 1'b1;
          hold_count <= HOLD_W'(HOLD_CYCLES - 1);
          open       <= 1'b0;
        end
      end

      if (entry_valid && entry[33:32] == READOUT_TIME) begin
        next_time <= entry[31:0];
        fresh     <= 1'b1;
        switched  <= 1'b0;
      end

      if (fresh && !switched && !holding && readout_ready) begin
        readout_time <= next_time;
        switched     <= 1'b1;
      end

      if (accept) begin
        offset   <= (fresh ? next_offset : offset) + 1'b1;
        fresh    <= 1'b0;
        switched <= 1'b0;
        open     <= !readout_last;
      end
    end
  end

endmodule
