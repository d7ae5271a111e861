// Fronthaul port

module rrh_fh_port
  import rrh_pkg::*;
  import rrh_fh_pkg::*;
#(
  parameter int unsigned FOLD          = FOLD_G8,
  parameter int unsigned PORT          = 0,
  parameter bit          CONTROL       = 1'b0,  // control and snapshot frames
  parameter int unsigned RX_PIPELINE   = 0,     // grid samples from the port slot to the uplink framer, even
  parameter int unsigned LOST_DELAY    = 0,     // grid samples from uplink_lost to the samples it marks
  parameter int unsigned TX_PIPELINE   = 0,     // grid samples from the jitter buffer read to the port slot, even
  parameter int unsigned BUFFER_ADDR_W = 13,    // jitter buffer stamps per channel, log2
  parameter int unsigned BUFFER_TAG_W  = 12     // jitter buffer tag bits, 1 to 12
) (
  // dsp side
  input  logic               clk,
  input  logic               rst,
  input  grid_t              grid,

  input  reg_req_t           reg_req,
  output reg_rsp_t           reg_rsp,

  input  logic [13:0]        present_delay,       // D in effect, stamps
  input  logic [15:0]        uplink_time_offset,  // UL_TIME_OFFSET in effect, stamps
  input  logic               uplink_enable,       // STREAM bit of this port

  // Transmit MAC, eth_tx domain
  input  logic               eth_tx_clk,
  input  logic               eth_tx_rst,

  input  reg_req_t           tx_reg_req,
  output reg_rsp_t           tx_reg_rsp,

  output logic [3:0]         rgmii_txd_rise,
  output logic [3:0]         rgmii_txd_fall,
  output logic               rgmii_tx_ctl_rise,
  output logic               rgmii_tx_ctl_fall,
  output logic [6:0]         rgmii_rx_delay,      // RGMII_RX_DELAY, to the receive DELAYF control

  // Receive MAC, eth_rx domain
  input  logic               eth_rx_clk,
  input  logic               eth_rx_rst,

  input  reg_req_t           rx_reg_req,
  output reg_rsp_t           rx_reg_rsp,

  input  logic [3:0]         rgmii_rxd_rise,
  input  logic [3:0]         rgmii_rxd_fall,
  input  logic               rgmii_rx_ctl_rise,
  input  logic               rgmii_rx_ctl_fall,

  // Uplink samples from the receive chains, 15.36 Msps
  input  logic [1:0]         uplink_valid,
  input  iq12_t [1:0]        uplink_data,
  input  logic [1:0][15:0]   uplink_gain,
  input  logic               uplink_lost,          // sample port lost, LOST_DELAY ahead of its samples
  input  logic               uplink_slip,          // pulse, the slip lands on the next uplink frame
  input  logic               uplink_slip_repeat,
  input  logic [15:0]        uplink_slip_count,
  input  logic               time_locked,
  input  logic               time_holdover,

  // Jitter buffer read side toward the transmit chains, 15.36 Msps
  // The read for even grid time N is presented at the strobe of N + 2.
  output logic [1:0]         downlink_valid,
  output logic [1:0]         downlink_held,
  output iq12_t [1:0]        downlink_data,
  output logic [1:0]         downlink_underrun,

  // Control frames, ctl domain
  // Requests carry the source address, the header and the payload, and
  // responses the destination address, the header and the payload.
  input  logic               ctl_clk,
  input  logic               ctl_rst,             // power-up, resets the RXC monitor
  input  logic               ctl_path_rst,        // power-up or commanded, resets the FIFO ends in ctl
  output byte_stream_t       control_request,
  input  logic               control_request_ready,
  input  byte_stream_t       control_response,
  output logic               control_response_ready,
  output logic               control_response_sent,  // pulse per response sent or dropped by the MAC

  // Receive clock monitor, ctl domain
  output logic               rxc_in_service,
  output logic [15:0]        rxc_count,
  output logic [15:0]        rxc_losses,

  // Snapshot read-out, eth_tx domain
  input  logic               snapshot_valid,
  input  logic [31:0]        snapshot_data,
  input  logic [31:0]        snapshot_offset,     // word offset of this word
  input  logic               snapshot_last,
  input  logic [31:0]        snapshot_time,       // SNAP_FIRST_TIME
  output logic               snapshot_ready
);

  // Check the build parameters
  // The jitter buffer forms each read stamp in the odd sample before it and
  // needs three dsp cycles a sample for that.
  if (FOLD < 3) begin : g_fold_check
    $error("rrh_fh_port needs a fold of at least 3");
  end
  if (RX_PIPELINE % 2 != 0 || TX_PIPELINE % 2 != 0) begin : g_pipeline_check
    $error("rrh_fh_port pipeline delays must be even");
  end
  if (BUFFER_TAG_W < 1 || BUFFER_TAG_W > 12) begin : g_tag_check
    $error("rrh_fh_port needs a jitter buffer tag of 1 to 12 bits");
  end

  // Give the port's eth_tx logic a reset of its own
  // eth_tx_rst comes from one register for both ports, which sit on opposite
  // sides of the die, and its fanout limited eth_tx. The copy asserts with
  // eth_tx_rst and releases one cycle later. keep stops synthesis from
  // sharing one copy between the ports.
  logic tx_rst;

  (* keep *)
  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst) begin
    if (eth_tx_rst) tx_rst <= 1'b1;
    else            tx_rst <= 1'b0;
  end

  // Uplink framer
  logic           payload_write_valid, payload_write_ready, payload_commit, payload_rollback;
  logic           header_write_valid, header_write_ready;
  payload_word_t  payload_write;
  uplink_header_t header_write;

  rrh_fh_framer #(.RX_PIPELINE(RX_PIPELINE), .LOST_DELAY(LOST_DELAY)) u_framer (
    .clk                (clk),
    .rst                (rst),
    .grid               (grid),
    .reg_req            (reg_req),
    .reg_rsp            (reg_rsp),
    .enable             (uplink_enable),
    .time_offset        (uplink_time_offset),
    .uplink_valid       (uplink_valid),
    .uplink_data        (uplink_data),
    .uplink_gain        (uplink_gain),
    .uplink_lost        (uplink_lost),
    .uplink_slip        (uplink_slip),
    .uplink_slip_repeat (uplink_slip_repeat),
    .uplink_slip_count  (uplink_slip_count),
    .time_locked        (time_locked),
    .time_holdover      (time_holdover),
    .downlink_underrun  (downlink_underrun),
    .payload_valid      (payload_write_valid),
    .payload_word       (payload_write),
    .payload_ready      (payload_write_ready),
    .payload_commit     (payload_commit),
    .payload_rollback   (payload_rollback),
    .header_valid       (header_write_valid),
    .header             (header_write),
    .header_ready       (header_write_ready)
  );

  // Pass a dsp reset on to the uplink FIFOs between frames
  // The FIFOs are reset only once the MAC has read the last payload word of
  // its frame and no header waits, so a frame on the wire keeps its own FCS.
  // A flush still owed when dsp leaves reset is done all the same, because
  // the FIFO holds the words of the frame that the reset cut. The FIFO resets
  // take a copy of the flush of their own, so that no net is both flopped
  // data and an asynchronous reset.
  logic dsp_running, dsp_running_tx, dsp_in_reset, flush_owed, flushing, uplink_flush, uplink_quiet;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) dsp_running <= 1'b0;
    else     dsp_running <= 1'b1;
  end

  rrh_sync #(.RESET_VALUE(1'b1)) u_dsp_running_tx (
    .clk (eth_tx_clk),
    .rst (tx_rst),
    .d   (dsp_running),
    .q   (dsp_running_tx)
  );

  assign dsp_in_reset = !dsp_running_tx;

  always_ff @(posedge eth_tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      flush_owed   <= 1'b0;
      flushing     <= 1'b0;
      uplink_flush <= 1'b0;
    end else begin
      if (dsp_in_reset)  flush_owed <= 1'b1;
      else if (flushing) flush_owed <= 1'b0;
      flushing     <= (dsp_in_reset || flush_owed) && (flushing || uplink_quiet);
      uplink_flush <= (dsp_in_reset || flush_owed) && (flushing || uplink_quiet);
    end
  end

  // Uplink crossings, payload in one block RAM and headers in LUT RAM
  logic           payload_valid, payload_pop, header_valid, header_pop;
  payload_word_t  payload_word;
  uplink_header_t header;
  logic [10:0]    unused_payload_levels [2];
  logic [2:0]     unused_header_levels [2];

  rrh_async_fifo #(.WIDTH($bits(payload_word_t)), .DEPTH(1024), .BLOCK_RAM(1'b1), .COMMIT(1'b1)) u_payload_fifo (
    .write_clk      (clk),
    .write_rst      (uplink_flush),
    .write_valid    (payload_write_valid),
    .write_data     (payload_write),
    .write_ready    (payload_write_ready),
    .write_level    (unused_payload_levels[0]),
    .write_commit   (payload_commit),
    .write_rollback (payload_rollback),
    .read_clk       (eth_tx_clk),
    .read_rst       (tx_rst),
    .read_valid     (payload_valid),
    .read_data      (payload_word),
    .read_ready     (payload_pop),
    .read_level     (unused_payload_levels[1])
  );

  rrh_async_fifo #(.WIDTH($bits(uplink_header_t)), .DEPTH(4)) u_header_fifo (
    .write_clk      (clk),
    .write_rst      (uplink_flush),
    .write_valid    (header_write_valid),
    .write_data     (header_write),
    .write_ready    (header_write_ready),
    .write_level    (unused_header_levels[0]),
    .write_commit   (1'b0),
    .write_rollback (1'b0),
    .read_clk       (eth_tx_clk),
    .read_rst       (tx_rst),
    .read_valid     (header_valid),
    .read_data      (header),
    .read_ready     (header_pop),
    .read_level     (unused_header_levels[1])
  );

  // Control responses and snapshot frames, port 0 only
  logic         length_valid, length_pop, response_valid, response_pop, response_toggle;
  logic [10:0]  length_bytes;
  stream_byte_t response_byte;
  logic         snapshot_frame_ready, snapshot_take, snapshot_done, half_valid, half_pop;
  logic [6:0]   snapshot_words;
  logic [31:0]  snapshot_frame_offset;
  logic [15:0]  half_data;

  // Reset the ctl FIFO ends with the control path
  // Both inputs are registered reset outputs of the ctl domain. The power-up
  // reset is included for a parent that leaves ctl_path_rst unconnected.
  logic ctl_fifo_rst;

  assign ctl_fifo_rst = ctl_rst || ctl_path_rst;

  if (CONTROL) begin : g_gap_frames
    // Count each response in ctl and send its length with its last byte
    logic        data_ready, length_ready;
    logic [10:0] response_count, response_length;
    logic [10:0] unused_response_levels [2];
    logic [2:0]  unused_length_levels [2];

    assign control_response_ready = data_ready && length_ready;
    assign response_length        = response_count == '1 ? response_count : response_count + 1'b1;

    always_ff @(posedge ctl_clk or posedge ctl_fifo_rst) begin
      if (ctl_fifo_rst) response_count <= '0;
      else if (control_response.valid && control_response_ready)
        response_count <= control_response.last ? 11'd0 : response_length;
    end

    rrh_async_fifo #(.WIDTH($bits(stream_byte_t)), .DEPTH(1024), .BLOCK_RAM(1'b1)) u_response_fifo (
      .write_clk      (ctl_clk),
      .write_rst      (ctl_fifo_rst),
      .write_valid    (control_response.valid && length_ready),
      .write_data     (stream_byte_t'{first: control_response.first, last: control_response.last,
                                   data: control_response.data}),
      .write_ready    (data_ready),
      .write_level    (unused_response_levels[0]),
      .write_commit   (1'b0),
      .write_rollback (1'b0),
      .read_clk       (eth_tx_clk),
      .read_rst       (tx_rst),
      .read_valid     (response_valid),
      .read_data      (response_byte),
      .read_ready     (response_pop),
      .read_level     (unused_response_levels[1])
    );

    rrh_async_fifo #(.WIDTH(11), .DEPTH(4)) u_length_fifo (
      .write_clk      (ctl_clk),
      .write_rst      (ctl_fifo_rst),
      .write_valid    (control_response.valid && control_response.last && data_ready),
      .write_data     (response_length),
      .write_ready    (length_ready),
      .write_level    (unused_length_levels[0]),
      .write_commit   (1'b0),
      .write_rollback (1'b0),
      .read_clk       (eth_tx_clk),
      .read_rst       (tx_rst),
      .read_valid     (length_valid),
      .read_data      (length_bytes),
      .read_ready     (length_pop),
      .read_level     (unused_length_levels[1])
    );

    rrh_fh_snapshot_buffer u_snapshot (
      .clk             (eth_tx_clk),
      .rst             (tx_rst),
      .snapshot_valid  (snapshot_valid),
      .snapshot_data   (snapshot_data),
      .snapshot_offset (snapshot_offset),
      .snapshot_last   (snapshot_last),
      .snapshot_ready  (snapshot_ready),
      .frame_ready     (snapshot_frame_ready),
      .frame_words     (snapshot_words),
      .frame_offset    (snapshot_frame_offset),
      .frame_take      (snapshot_take),
      .frame_done      (snapshot_done),
      .half_valid      (half_valid),
      .half_data       (half_data),
      .half_pop        (half_pop)
    );

    // Report each response that the MAC has finished with in ctl
    // The ctl side is reset only at power-up, because the MAC's toggle keeps
    // its level through a commanded ctl reset.
    logic sent_ctl, sent_ctl_before;

    rrh_sync u_response_sent (.clk(ctl_clk), .rst(ctl_rst), .d(response_toggle), .q(sent_ctl));

    always_ff @(posedge ctl_clk or posedge ctl_rst) begin
      if (ctl_rst) sent_ctl_before <= 1'b0;
      else         sent_ctl_before <= sent_ctl;
    end

    assign control_response_sent = sent_ctl ^ sent_ctl_before;

    logic unused;
    assign unused = ^{unused_response_levels[0], unused_response_levels[1],
                      unused_length_levels[0], unused_length_levels[1]};
  end else begin : g_no_gap_frames
    assign control_response_ready = 1'b0;
    assign control_response_sent  = 1'b0;
    assign length_valid           = 1'b0;
    assign length_bytes           = '0;
    assign response_valid         = 1'b0;
    assign response_byte          = '0;
    assign snapshot_ready         = 1'b0;
    assign snapshot_frame_ready   = 1'b0;
    assign snapshot_words         = '0;
    assign snapshot_frame_offset  = '0;
    assign half_valid             = 1'b0;
    assign half_data              = '0;

    logic unused;
    assign unused = ^{control_response, snapshot_valid, snapshot_data, snapshot_offset, snapshot_last,
                      length_pop, response_pop, response_toggle, snapshot_take, snapshot_done, half_pop};
  end

  // Transmit MAC
  rrh_fh_mac_tx #(.PORT(PORT), .CONTROL(CONTROL)) u_mac_tx (
    .clk               (eth_tx_clk),
    .rst               (tx_rst),
    .reg_req           (tx_reg_req),
    .reg_rsp           (tx_reg_rsp),
    .header_valid      (header_valid),
    .header            (header),
    .header_pop        (header_pop),
    .payload_valid     (payload_valid),
    .payload_word      (payload_word),
    .payload_pop       (payload_pop),
    .uplink_flush      (flushing),
    .uplink_quiet      (uplink_quiet),
    .length_valid      (length_valid),
    .length_bytes      (length_bytes),
    .length_pop        (length_pop),
    .response_valid    (response_valid),
    .response_byte     (response_byte),
    .response_pop      (response_pop),
    .response_toggle   (response_toggle),
    .snapshot_ready    (snapshot_frame_ready),
    .snapshot_words    (snapshot_words),
    .snapshot_offset   (snapshot_frame_offset),
    .snapshot_time     (snapshot_time),
    .snapshot_take     (snapshot_take),
    .snapshot_done     (snapshot_done),
    .half_valid        (half_valid),
    .half_data         (half_data),
    .half_pop          (half_pop),
    .rgmii_txd_rise    (rgmii_txd_rise),
    .rgmii_txd_fall    (rgmii_txd_fall),
    .rgmii_tx_ctl_rise (rgmii_tx_ctl_rise),
    .rgmii_tx_ctl_fall (rgmii_tx_ctl_fall),
    .rgmii_rx_delay    (rgmii_rx_delay)
  );

  // Receive MAC and deframer
  logic       byte_valid, frame_end, frame_bad;
  logic [7:0] byte_data;

  rrh_fh_mac_rx u_mac_rx (
    .clk         (eth_rx_clk),
    .rst         (eth_rx_rst),
    .rxd_rise    (rgmii_rxd_rise),
    .rxd_fall    (rgmii_rxd_fall),
    .rx_ctl_rise (rgmii_rx_ctl_rise),
    .rx_ctl_fall (rgmii_rx_ctl_fall),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .frame_end   (frame_end),
    .frame_bad   (frame_bad)
  );

  localparam int unsigned STAMP_W = BUFFER_ADDR_W + BUFFER_TAG_W;

  logic               write_enable, view_valid, in_service;
  logic [STAMP_W-1:0] write_stamp;
  iq12_t [1:0]        write_data;
  logic [26:0]        view;
  logic               request_start, request_valid, request_commit, request_ok;
  stream_byte_t       request_data;

  rrh_sync u_in_service (.clk(eth_rx_clk), .rst(eth_rx_rst), .d(rxc_in_service), .q(in_service));

  // Tell eth_rx when the read side is in reset
  logic read_running_rx;

  rrh_sync u_read_running (.clk(eth_rx_clk), .rst(eth_rx_rst), .d(dsp_running), .q(read_running_rx));

  rrh_fh_deframer #(
    .PORT    (PORT),
    .CONTROL (CONTROL),
    .ADDR_W  (BUFFER_ADDR_W),
    .TAG_W   (BUFFER_TAG_W)
  ) u_deframer (
    .clk            (eth_rx_clk),
    .rst            (eth_rx_rst),
    .reg_req        (rx_reg_req),
    .reg_rsp        (rx_reg_rsp),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .frame_end      (frame_end),
    .frame_bad      (frame_bad),
    .view           (view),
    .view_valid     (view_valid),
    .in_service     (in_service),
    .read_reset     (!read_running_rx),
    .write_enable   (write_enable),
    .write_stamp    (write_stamp),
    .write_data     (write_data),
    .request_start  (request_start),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_commit (request_commit),
    .request_ok     (request_ok)
  );

  // Jitter buffer
  rrh_fh_jitter_buffer #(
    .ADDR_W      (BUFFER_ADDR_W),
    .TAG_W       (BUFFER_TAG_W),
    .TX_PIPELINE (TX_PIPELINE)
  ) u_jitter_buffer (
    .clk               (clk),
    .rst               (rst),
    .grid              (grid),
    .present_delay     (present_delay),
    .downlink_valid    (downlink_valid),
    .downlink_held     (downlink_held),
    .downlink_data     (downlink_data),
    .downlink_underrun (downlink_underrun),
    .write_clk         (eth_rx_clk),
    .write_rst         (eth_rx_rst),
    .write_enable      (write_enable),
    .write_stamp       (write_stamp),
    .write_data        (write_data),
    .view              (view),
    .view_valid        (view_valid)
  );

  // Control requests, port 0 only
  if (CONTROL) begin : g_requests
    rrh_fh_request_fifo u_request_fifo (
      .write_clk    (eth_rx_clk),
      .write_rst    (eth_rx_rst),
      .write_start  (request_start),
      .write_valid  (request_valid),
      .write_data   (request_data),
      .write_commit (request_commit),
      .write_ok     (request_ok),
      .read_clk     (ctl_clk),
      .read_rst     (ctl_fifo_rst),
      .read_stream  (control_request),
      .read_ready   (control_request_ready)
    );
  end else begin : g_no_requests
    assign control_request = '0;
    assign request_ok      = 1'b0;

    logic unused;
    assign unused = ^{request_start, request_valid, request_data, request_commit, control_request_ready,
                      ctl_fifo_rst};
  end

  // Receive clock monitor
  rrh_fh_rxc_monitor u_rxc_monitor (
    .ctl_clk    (ctl_clk),
    .ctl_rst    (ctl_rst),
    .rxc        (eth_rx_clk),
    .in_service (rxc_in_service),
    .count      (rxc_count),
    .losses     (rxc_losses)
  );

  logic unused;
  assign unused = ^{unused_payload_levels[0], unused_payload_levels[1],
                    unused_header_levels[0], unused_header_levels[1]};

endmodule
