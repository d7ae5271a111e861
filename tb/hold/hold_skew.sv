// Hold check test design

module hold_skew #(
  parameter bit PLANT = 1'b1,
  parameter int WIDTH = 16
) (
  input  logic clk,
  input  logic tap,
  input  logic d,
  output logic q
);

  logic             late_clk, capture_clk;
  logic [WIDTH-1:0] launch, capture;

  // Detour the capture clock through a LUT
  // tb/hold/place.py puts the LUT in the far corner of the die, so the
  // capture registers see their clock nanoseconds after the launch registers
  // next to them. tap is held low on the board and only keeps the LUT.
  assign late_clk    = clk ^ tap;
  assign capture_clk = PLANT ? late_clk : clk;

  always_ff @(posedge clk) launch <= {launch[WIDTH-2:0], d};

  always_ff @(posedge capture_clk) capture <= {capture[WIDTH-2:0], launch[WIDTH-1]};

  assign q = capture[WIDTH-1];

endmodule
