// Top-level testbench with a short master second

module tb_top_time;

  tb_top #(
    .CYCLES_PER_SECOND (5000),
    .UNIT              ("top_time"),
    .TESTS             ("time_pps_lock time_holdover time_reacquire")
  ) bench ();

endmodule
