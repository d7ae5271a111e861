// dsp register decoder

module rrh_dsp_regs
  import rrh_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  reg_req_t            req,
  output reg_rsp_t            rsp,

  input  logic                datapath_rst,

  output reg_req_t            time_req,        // BLK_TIME offsets 0x80-0xFF
  input  reg_rsp_t            time_rsp,
  output reg_req_t [1:0]      port_req,        // BLK_PORT_A, BLK_PORT_B
  input  reg_rsp_t [1:0]      port_rsp,
  output reg_req_t [3:0]      rx_req,          // BLK_RX0 + channel
  input  reg_rsp_t [3:0]      rx_rsp,
  output reg_req_t [3:0]      tx_req,          // BLK_TX0 + channel, offsets 0x00-0x3F
  input  reg_rsp_t [3:0]      tx_rsp,
  output reg_req_t [3:0]      cfr_req,         // BLK_TX0 + channel, offsets 0x40-0x7F
  input  reg_rsp_t [3:0]      cfr_rsp,
  output reg_req_t [1:0]      fh_req,          // BLK_FH0, BLK_FH1, offsets 0x00-0x7F
  input  reg_rsp_t [1:0]      fh_rsp,
  output reg_req_t            snapshot_req,    // BLK_SNAP offsets 0x00-0x7F
  input  reg_rsp_t            snapshot_rsp
);

  localparam int unsigned SLAVES = 18;

  typedef logic [SLAVES*REG_ADDR_W-1:0] table_t;

  // Build the block map, slave 0 first
  function automatic table_t map(input bit want_mask);
    table_t result;
    result[(0)*REG_ADDR_W +: REG_ADDR_W] = want_mask ? 16'hFF80 : {BLK_TIME, 8'h80};
    for (int p = 0; p < 2; p++)
      result[(1+p)*REG_ADDR_W +: REG_ADDR_W] = want_mask ? 16'hFF00 : {BLK_PORT_A + 8'(p), 8'h00};
    for (int c = 0; c < 4; c++) begin
      result[(3+c)*REG_ADDR_W +: REG_ADDR_W] = want_mask ? 16'hFF00 : {BLK_RX0 + 8'(c), 8'h00};
      result[(7+c)*REG_ADDR_W +: REG_ADDR_W] = want_mask ? 16'hFFC0 : {BLK_TX0 + 8'(c), 8'h00};
      result[(11+c)*REG_ADDR_W +: REG_ADDR_W] = want_mask ? 16'hFFC0 : {BLK_TX0 + 8'(c), 8'h40};
    end
    for (int p = 0; p < 2; p++)
      result[(15+p)*REG_ADDR_W +: REG_ADDR_W] = want_mask ? 16'hFF80 : {BLK_FH0 + 8'(p), 8'h00};
    result[(17)*REG_ADDR_W +: REG_ADDR_W] = want_mask ? 16'hFF80 : {BLK_SNAP, 8'h00};
    return result;
  endfunction

  localparam int unsigned REQUEST_STAGES = 2;

  reg_req_t [SLAVES-1:0] slave_req, middle_req, sliced_req;
  reg_rsp_t [SLAVES-1:0] slave_rsp, middle_rsp, sliced_rsp;
  logic     [SLAVES-1:0] slave_rst;
  reg_req_t [REQUEST_STAGES:0] request_pipe;
  reg_rsp_t              decode_rsp;

  // Pipeline the request from the bridge and the response back to it
  // The bridge's far end is placed beside its synchronizers, which can sit
  // anywhere on the die, so the trip to the decode gets two registers.
  assign request_pipe[0] = req;

  // Drop an answer to a request that the master has dropped
  // The decode sees a drop two cycles late and can answer in between, so
  // an answer goes back only while valid has stayed up in every stage.
  logic still_requested;

  always_comb begin
    still_requested = 1'b1;
    for (int stage = 0; stage <= REQUEST_STAGES; stage++)
      still_requested &= request_pipe[stage].valid;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_pipe[REQUEST_STAGES:1] <= '0;
      rsp                            <= '0;
    end else begin
      request_pipe[REQUEST_STAGES:1] <= request_pipe[REQUEST_STAGES-1:0];
      rsp                            <= still_requested ? decode_rsp : '0;
    end
  end

  rrh_reg_decode #(
    .SLAVES (SLAVES),
    .MATCH  (map(1'b0)),
    .MASK   (map(1'b1)),
    .LAG    (REQUEST_STAGES + 1)
  ) u_decode (
    .clk       (clk),
    .rst       (rst),
    .req       (request_pipe[REQUEST_STAGES]),
    .rsp       (decode_rsp),
    .slave_req (slave_req),
    .slave_rsp (slave_rsp),
    .slave_rst (slave_rst)
  );

  // Register each slave's request and response twice
  // The slaves are spread over the whole device, so each leg of the trip out
  // to a slave and back covers about half the die.
  for (genvar s = 0; s < SLAVES; s++) begin : g_slice
    rrh_reg_slice u_near (
      .clk      (clk),
      .rst      (rst),
      .up_req   (slave_req[s]),
      .up_rsp   (slave_rsp[s]),
      .down_req (middle_req[s]),
      .down_rsp (middle_rsp[s])
    );

    rrh_reg_slice u_far (
      .clk      (clk),
      .rst      (rst),
      .up_req   (middle_req[s]),
      .up_rsp   (middle_rsp[s]),
      .down_req (sliced_req[s]),
      .down_rsp (sliced_rsp[s])
    );
  end

  assign {snapshot_req, fh_req, cfr_req, tx_req, rx_req, port_req, time_req} = sliced_req;
  assign sliced_rsp = {snapshot_rsp, fh_rsp, cfr_rsp, tx_rsp, rx_rsp, port_rsp, time_rsp};
  // Refuse the datapath blocks during the datapath reset
  // The sample port registers live in logic reset only at power-up, so they
  // stay readable and writable while a port is lost or held in reset.
  assign slave_rst = {{15{datapath_rst}}, 2'b00, 1'b0};

endmodule
