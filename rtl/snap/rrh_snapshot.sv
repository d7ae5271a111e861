// Snapshot engine

module rrh_snapshot
  import rrh_pkg::*;
#(
  parameter int unsigned FOLD = FOLD_G8
) (
  // dsp side
  input  logic               clk,
  input  logic               rst,
  input  grid_t              grid,

  input  reg_req_t           reg_req,
  output reg_rsp_t           reg_rsp,

  // Capture sources, 15.36 Msps
  input  logic [3:0]         receive_valid,
  input  iq12_t [3:0]        receive_data,
  input  logic [3:0]         transmit_valid,
  input  iq12_t [3:0]        transmit_data,

  // SDRAM controller, sdram domain
  input  logic               sdram_clk,
  input  logic               sdram_rst,

  input  reg_req_t           sdram_reg_req,
  output reg_rsp_t           sdram_reg_rsp,

  output logic               sdram_cke,
  output logic               sdram_cs_n,
  output logic               sdram_ras_n,
  output logic               sdram_cas_n,
  output logic               sdram_we_n,
  output logic [1:0]         sdram_ba,
  output logic [12:0]        sdram_a,
  output logic [3:0]         sdram_dqm,
  output logic [31:0]        sdram_dq_out,
  output logic               sdram_dq_oe,
  input  logic [31:0]        sdram_dq_rise,
  input  logic [31:0]        sdram_dq_fall,

  // Read-out, eth_tx domain
  input  logic               eth_tx_clk,
  input  logic               eth_tx_rst,
  output logic               readout_valid,
  output logic [31:0]        readout_data,
  output logic [31:0]        readout_offset,    // word offset of this word
  output logic               readout_last,
  output logic [31:0]        readout_time,      // SNAP_FIRST_TIME, held during read-out
  input  logic               readout_ready,

  // Status
  output logic               capture_busy,
  output logic               readout_busy
);

  // Both FIFOs hold 1,024 entries of a 2-bit kind and 32 data bits
  localparam int unsigned FIFO_DEPTH = 1024;
  localparam int unsigned LEVEL_W    = $clog2(FIFO_DEPTH) + 1;

  // Capture in dsp
  logic               capture_valid, capture_write_ready, capture_alive, memory_ready_dsp;
  logic [33:0]        capture_in;
  logic [LEVEL_W-1:0] capture_level, capture_read_level;

  rrh_snapshot_capture #(.FOLD(FOLD), .FIFO_DEPTH(FIFO_DEPTH)) u_capture (
    .clk            (clk),
    .rst            (rst),
    .grid           (grid),
    .reg_req        (reg_req),
    .reg_rsp        (reg_rsp),
    .receive_valid  (receive_valid),
    .receive_data   (receive_data),
    .transmit_valid (transmit_valid),
    .transmit_data  (transmit_data),
    .capture_valid  (capture_valid),
    .capture_entry  (capture_in),
    .capture_level  (capture_level),
    .memory_ready   (memory_ready_dsp),
    .alive          (capture_alive),
    .busy           (capture_busy)
  );

  // Capture words to sdram
  logic        capture_out_valid, capture_out_ready;
  logic [33:0] capture_out;

  rrh_async_fifo #(
    .WIDTH     (34),
    .DEPTH     (FIFO_DEPTH),
    .BLOCK_RAM (1'b1)
  ) u_capture_fifo (
    .write_clk      (clk),
    .write_rst      (rst),
    .write_valid    (capture_valid),
    .write_data     (capture_in),
    .write_ready    (capture_write_ready),
    .write_level    (capture_level),
    .write_commit   (1'b0),
    .write_rollback (1'b0),
    .read_clk       (sdram_clk),
    .read_rst       (sdram_rst),
    .read_valid     (capture_out_valid),
    .read_data      (capture_out),
    .read_ready     (capture_out_ready),
    .read_level     (capture_read_level)
  );

  // Cross the status levels
  logic memory_ready, capture_alive_sdram;

  rrh_sync u_memory_ready (
    .clk (clk),
    .rst (rst),
    .d   (memory_ready),
    .q   (memory_ready_dsp)
  );

  rrh_sync u_capture_alive (
    .clk (sdram_clk),
    .rst (sdram_rst),
    .d   (capture_alive),
    .q   (capture_alive_sdram)
  );

  // Read-out control in sdram
  logic                   write_restart, write_valid, write_take, read_restart, read_valid, read_tag, read_take;
  logic                   data_valid, data_tag;
  logic [31:0]            write_data, data;
  logic [22:0]            write_address, read_start, read_address;
  logic                   readout_in_valid, readout_in_ready;
  logic [33:0]            readout_in;
  logic [LEVEL_W-1:0]     readout_level, readout_read_level;

  rrh_snapshot_readout #(.FIFO_DEPTH(FIFO_DEPTH)) u_readout (
    .clk             (sdram_clk),
    .rst             (sdram_rst),
    .reg_req         (sdram_reg_req),
    .reg_rsp         (sdram_reg_rsp),
    .capture_valid   (capture_out_valid),
    .capture_entry   (capture_out),
    .capture_ready   (capture_out_ready),
    .capture_alive   (capture_alive_sdram),
    .memory_ready    (memory_ready),
    .write_restart   (write_restart),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_take      (write_take),
    .write_address   (write_address),
    .read_restart    (read_restart),
    .read_start      (read_start),
    .read_valid      (read_valid),
    .read_tag        (read_tag),
    .read_take       (read_take),
    .read_address    (read_address),
    .data_valid      (data_valid),
    .data            (data),
    .data_tag        (data_tag),
    .readout_valid   (readout_in_valid),
    .readout_entry   (readout_in),
    .readout_ready   (readout_in_ready),
    .readout_level   (readout_level),
    .busy            (readout_busy)
  );

  rrh_sdram_ctrl u_sdram (
    .clk           (sdram_clk),
    .rst           (sdram_rst),
    .ready         (memory_ready),
    .write_restart (write_restart),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_take    (write_take),
    .write_address (write_address),
    .read_restart  (read_restart),
    .read_start    (read_start),
    .read_valid    (read_valid),
    .read_tag      (read_tag),
    .read_take     (read_take),
    .read_address  (read_address),
    .data_valid    (data_valid),
    .data          (data),
    .data_tag      (data_tag),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_out  (sdram_dq_out),
    .sdram_dq_oe   (sdram_dq_oe),
    .sdram_dq_rise (sdram_dq_rise)
  );

  // Read-out words to eth_tx
  logic        readout_out_valid, readout_out_ready;
  logic [33:0] readout_out;

  rrh_async_fifo #(
    .WIDTH     (34),
    .DEPTH     (FIFO_DEPTH),
    .BLOCK_RAM (1'b1)
  ) u_readout_fifo (
    .write_clk      (sdram_clk),
    .write_rst      (sdram_rst),
    .write_valid    (readout_in_valid),
    .write_data     (readout_in),
    .write_ready    (readout_in_ready),
    .write_level    (readout_level),
    .write_commit   (1'b0),
    .write_rollback (1'b0),
    .read_clk       (eth_tx_clk),
    .read_rst       (eth_tx_rst),
    .read_valid     (readout_out_valid),
    .read_data      (readout_out),
    .read_ready     (readout_out_ready),
    .read_level     (readout_read_level)
  );

  rrh_snapshot_output u_output (
    .clk            (eth_tx_clk),
    .rst            (eth_tx_rst),
    .entry_valid    (readout_out_valid),
    .entry          (readout_out),
    .entry_ready    (readout_out_ready),
    .readout_valid  (readout_valid),
    .readout_data   (readout_data),
    .readout_offset (readout_offset),
    .readout_last   (readout_last),
    .readout_time   (readout_time),
    .readout_ready  (readout_ready)
  );

  // The capture reserves its room by level, and only the rising sample of
  // the read data is used
  logic unused;
  assign unused = ^{capture_write_ready, capture_read_level, readout_read_level, sdram_dq_fall};

endmodule
