// Four-state pin watcher

`timescale 1ns / 1ps

module four_state_pin #(
  parameter string NAME       = "pin",
  parameter int    WIDTH      = 1,
  parameter bit    DOCUMENTED = 1'b1,  // the interface document gives a value in reset
  parameter bit    CONTROL    = 1'b1,  // X or Z after the release fails the run
  parameter bit    FLOATS     = 1'b0,  // documented as high impedance, so Z is no failure
  parameter bit    STATIC     = 1'b0,  // keeps its reset value after the release
  parameter bit    CLOCK      = 1'b0   // documented as running
) (
  input wire [WIDTH-1:0] pin,
  input wire [WIDTH-1:0] reset_value,
  input wire             settled,
  input wire             domain_reset    // reset of the clock domain that drives the pin
);

  wire in_reset = settled && domain_reset === 1'b1;
  wire released = settled && domain_reset === 1'b0;

  bit               reset_bad, after_bad, hold_bad;
  logic [WIDTH-1:0] reset_seen, after_seen, hold_seen;
  realtime          reset_when, after_when, hold_when;
  int               reset_edges, after_edges;

  function automatic bit unknown(input logic [WIDTH-1:0] value);
    for (int i = 0; i < WIDTH; i++)
      if (value[i] === 1'bx || (value[i] === 1'bz && !FLOATS)) return 1'b1;
    return 1'b0;
  endfunction

  // Check the pin at every change and when a window opens
  always @(pin or in_reset or released) begin
    if (in_reset && !CLOCK && DOCUMENTED && pin !== reset_value && !reset_bad) begin
      reset_bad  = 1'b1;
      reset_seen = pin;
      reset_when = $realtime;
    end
    if (in_reset && CLOCK && (pin === 1'bx || pin === 1'bz) && !reset_bad) begin
      reset_bad  = 1'b1;
      reset_seen = pin;
      reset_when = $realtime;
    end
    if (released && unknown(pin) && !after_bad) begin
      after_bad  = 1'b1;
      after_seen = pin;
      after_when = $realtime;
    end
    if (released && STATIC && pin !== reset_value && !hold_bad) begin
      hold_bad  = 1'b1;
      hold_seen = pin;
      hold_when = $realtime;
    end
  end

  // Count clock edges in each window
  always @(posedge pin[0]) begin
    if (in_reset) reset_edges++;
    if (released) after_edges++;
  end

  // Report, counting into the bench totals
  task automatic report();
    if (CLOCK) begin
      tb_four_state.check(!reset_bad && reset_edges >= 100,
                          $sformatf("%s runs in reset (%0d rising edges)", NAME, reset_edges));
    end else if (DOCUMENTED) begin
      if (reset_bad)
        tb_four_state.check(1'b0, $sformatf("%s holds %b in reset, reads %b at %0.3f us", NAME, reset_value,
                                            reset_seen, reset_when / 1.0e3));
      else
        tb_four_state.check(1'b1, $sformatf("%s holds %b in reset", NAME, reset_value));
    end

    if (CONTROL) begin
      if (after_bad)
        tb_four_state.check(1'b0, $sformatf("%s is %b at %0.3f us, out of reset", NAME, after_seen,
                                            after_when / 1.0e3));
      else if (FLOATS)
        tb_four_state.check(1'b1, {NAME, " free of X out of reset"});
      else
        tb_four_state.check(1'b1, {NAME, " free of X and Z out of reset"});
    end else if (after_bad) begin
      tb_four_state.note($sformatf("%s (data, not checked) is %b at %0.3f us, out of reset", NAME, after_seen,
                                   after_when / 1.0e3));
    end

    if (STATIC && hold_bad)
      tb_four_state.check(1'b0, $sformatf("%s keeps %b out of reset, reads %b at %0.3f us", NAME, reset_value,
                                          hold_seen, hold_when / 1.0e3));
    else if (STATIC)
      tb_four_state.check(1'b1, $sformatf("%s keeps %b out of reset", NAME, reset_value));
    if (CLOCK)
      tb_four_state.check(after_edges >= 100, $sformatf("%s runs out of reset (%0d rising edges)", NAME, after_edges));
  endtask

endmodule
