// Reset synchronizer

module rrh_reset_sync #(
  parameter int unsigned STAGES = 2
) (
  input  logic clk,
  // Any level may assert the reset, including a register that is data in its own clock (the uplink flush)
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_in,    // asynchronous
  /* verilator lint_on SYNCASYNCNET */
  output logic rst_out
);

  logic [STAGES-1:0] chain;

  // Assert at once, release after STAGES clocks
  // keep stops opt_merge from sharing one chain between units on the same
  // reset, which would pull it away from the logic it releases.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst_out = chain[STAGES-1];

endmodule
