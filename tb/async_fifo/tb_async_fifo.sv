// Asynchronous FIFO testbench

`timescale 1ns / 1ps

module tb_async_fifo;

  import tb_lib_pkg::*;

  logic [9:0] done;

  // LUT RAM and block RAM builds at the depths the design uses
  async_fifo_case #(.NAME("LUT RAM 16 x 24"), .WIDTH(24), .DEPTH(16))
    u_lut (.done(done[0]));
  async_fifo_case #(.NAME("LUT RAM 4 x 11"), .WIDTH(11), .DEPTH(4))
    u_lut_small (.done(done[1]));
  async_fifo_case #(.NAME("block RAM 16 x 24"), .WIDTH(24), .DEPTH(16), .BLOCK_RAM(1'b1))
    u_block (.done(done[2]));
  async_fifo_case #(.NAME("block RAM 1024 x 36"), .WIDTH(36), .DEPTH(1024), .BLOCK_RAM(1'b1), .CYCLES(6000))
    u_block_deep (.done(done[3]));

  // Commit mode, with the uplink payload FIFO timed at one frame
  async_fifo_commit_case #(.NAME("commit LUT RAM 16 x 24"), .WIDTH(24), .DEPTH(16))
    u_commit_lut (.done(done[4]));
  async_fifo_commit_case #(.NAME("commit LUT RAM 4 x 11"), .WIDTH(11), .DEPTH(4))
    u_commit_lut_small (.done(done[5]));
  async_fifo_commit_case #(.NAME("commit block RAM 16 x 24"), .WIDTH(24), .DEPTH(16), .BLOCK_RAM(1'b1))
    u_commit_block (.done(done[6]));
  async_fifo_commit_case #(.NAME("commit block RAM 1024 x 18"), .WIDTH(18), .DEPTH(1024), .BLOCK_RAM(1'b1),
                           .CYCLES(12000), .FRAME(720))
    u_commit_block_deep (.done(done[7]));

  // Commit and rollback pulses without commit mode
  async_fifo_case #(.NAME("LUT RAM 16 x 24, pulses ignored"), .WIDTH(24), .DEPTH(16), .PULSES(1'b1))
    u_pulses_lut (.done(done[8]));
  async_fifo_case #(.NAME("block RAM 16 x 24, pulses ignored"), .WIDTH(24), .DEPTH(16), .BLOCK_RAM(1'b1), .PULSES(1'b1))
    u_pulses_block (.done(done[9]));

  initial begin
    $timeformat(-9, 3, " ns", 14);
    fork
      wait (&done);
      #20ms;
    join_any
    check(&done, "every FIFO case finished within 20 ms of simulated time");
    finish("async_fifo");
  end

endmodule
