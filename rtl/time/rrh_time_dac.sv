// TCXO DAC SPI master

module rrh_time_dac (
  input  logic        clk,
  input  logic        rst,

  // DAC_CTRL, taken when a frame starts
  input  logic [7:0]  divider,               // SCLK is ctl / (2 x (divider + 1)), 0 acts as 1
  input  logic [7:0]  prefix,
  input  logic [5:0]  length,                // low bits of {prefix, code} sent

  input  logic        send,
  input  logic [15:0] value,
  output logic [15:0] sent,                  // code of the last transfer

  output logic        sclk,
  output logic        cs_n,
  output logic        mosi
);

  localparam int unsigned FRAME_W = 24;

  // Pick a frame bit, zero above bit 23, so that a length over 24 leads with zeros
  function automatic logic frame_bit(input logic [FRAME_W-1:0] word, input logic [5:0] index);
    return index < 6'(FRAME_W) ? word[index[4:0]] : 1'b0;
  endfunction

  logic               pending, busy;
  logic [15:0]        pending_value;
  logic [FRAME_W-1:0] frame;
  logic [7:0]         half_last, half_count;
  logic [6:0]         half_index, half_end;
  logic [5:0]         position;

  // Keep only the newest code
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending       <= 1'b0;
      pending_value <= '0;
    end else if (send) begin
      pending       <= 1'b1;
      pending_value <= value;
    end else if (!busy) begin
      pending       <= 1'b0;
    end
  end

  // Shift the frame out, MSB first, MOSI changing on the falling edge
  // Half periods 0 to 2 x length - 1 carry the SCLK edges, the next one ends
  // the frame with CS and the one after it keeps CS high before the next frame.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      sent       <= 16'h8000;
      frame      <= '0;
      half_last  <= '0;
      half_end   <= '0;
      half_count <= '0;
      half_index <= '0;
      position   <= '0;
      sclk       <= 1'b0;
      cs_n       <= 1'b1;
      mosi       <= 1'b0;
    end else if (!busy) begin
      if (pending) begin
        busy       <= 1'b1;
        sent       <= pending_value;
        frame      <= {prefix, pending_value};
        half_last  <= divider == 8'd0 ? 8'd1 : divider;
        half_end   <= {length, 1'b0};
        position   <= length - 1'b1;
        mosi       <= frame_bit({prefix, pending_value}, length - 1'b1);
        cs_n       <= 1'b0;
        half_count <= '0;
        half_index <= '0;
      end
    end else if (half_count != half_last) begin
      half_count <= half_count + 1'b1;
    end else begin
      half_count <= '0;
      half_index <= half_index + 1'b1;
      if (half_index < half_end) begin
        sclk <= !half_index[0];
        if (half_index[0] && half_index != half_end - 1'b1) begin
          position <= position - 1'b1;
          mosi     <= frame_bit(frame, position - 1'b1);
        end
      end else if (half_index == half_end) begin
        cs_n <= 1'b1;
      end else begin
        busy <= 1'b0;
      end
    end
  end

endmodule
