// RGMII pin monitor

package tb_rates_pkg;

  typedef struct {
    real    start_ps;
    real    end_ps;
    int     bytes;        // byte times with the enable high, preamble to FCS
    int     gap;          // idle byte times before the frame
    int     type_code;
    int     payload;      // payload length field
    longint time_field;
    longint offset;       // word offset of a snapshot frame
    bit     error;        // TX_ER or RX_ER seen in the frame
  } wire_frame_t;

endpackage

module tb_rates_rgmii_monitor
  import tb_rates_pkg::*;
#(
  parameter real SKEW_PS = 0.0   // clock delay before sampling, 2 ns for an edge-aligned clock
) (
  input logic       clk,
  input logic       ctl,
  input logic [3:0] data
);

  localparam int KEPT = 48;   // preamble, MAC header and fronthaul header

  wire_frame_t frames [$];

  logic clk_sample;
  assign #(SKEW_PS * 1ps) clk_sample = clk;

  logic [3:0] low_nibble;
  logic       enable;

  always @(posedge clk_sample) begin
    low_nibble <= data;
    enable     <= ctl;
  end

  // Assemble one byte per clock and cut frames at the enable
  logic [7:0]  head [KEPT];
  wire_frame_t current;
  bit          in_frame = 1'b0;
  int          idle = 0;

  function automatic longint field(int first, int count);
    longint value;

    value = 0;
    for (int n = 0; n < count; n++) value = (value << 8) | longint'(head[first + n]);
    return value;
  endfunction

  always @(negedge clk_sample) begin
    if (enable === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        current  = '{start_ps: $realtime, end_ps: 0.0, bytes: 0, gap: idle, type_code: -1, payload: 0,
                     time_field: 0, offset: 0, error: 1'b0};
      end
      if (current.bytes < KEPT) head[current.bytes] = {data, low_nibble};
      if (ctl !== 1'b1) current.error = 1'b1;
      current.bytes++;
    end else begin
      if (in_frame) begin
        in_frame           = 1'b0;
        current.end_ps     = $realtime;
        current.type_code  = current.bytes >= 24 ? int'(head[23]) : -1;
        current.time_field = current.bytes >= 34 ? field(30, 4) : 0;
        current.payload    = current.bytes >= 42 ? int'(field(40, 2)) : 0;
        current.offset     = current.bytes >= 46 ? field(42, 4) : 0;
        frames.push_back(current);
        idle = 0;
      end
      idle++;
    end
  end

endmodule
