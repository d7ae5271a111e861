// Downlink deframer and receive checks

module rrh_fh_deframer
  import rrh_pkg::*;
  import rrh_fh_pkg::*;
#(
  parameter int unsigned PORT         = 0,
  parameter bit          CONTROL      = 1'b0,
  parameter int unsigned ADDR_W       = 13,
  parameter int unsigned TAG_W        = 12,
  parameter int unsigned LATE_LIMIT   = 128,   // stamps ahead of the coarse read position
  parameter int unsigned EARLY_MARGIN = 512    // the early limit is one lap less this
) (
  input  logic                    clk,
  input  logic                    rst,

  input  reg_req_t                reg_req,
  output reg_rsp_t                reg_rsp,

  // Receive MAC
  input  logic                    byte_valid,
  input  logic [7:0]              byte_data,
  input  logic                    frame_end,
  input  logic                    frame_bad,

  // Arrival window
  input  logic [26:0]             view,
  input  logic                    view_valid,
  input  logic                    in_service,
  input  logic                    read_reset,       // jitter buffer read side in reset

  // Jitter buffer write
  output logic                    write_enable,
  output logic [ADDR_W+TAG_W-1:0] write_stamp,
  output iq12_t [1:0]             write_data,

  // Control request FIFO, port 0
  output logic                    request_start,
  output logic                    request_valid,
  output stream_byte_t            request_data,
  output logic                    request_commit,
  input  logic                    request_ok
);

  localparam logic [31:0] EARLY_LIMIT = 32'((1 << ADDR_W) - EARLY_MARGIN);

  // Count bytes and pick out the fields
  logic [10:0] position, at;
  logic        in_frame;
  logic [15:0] ethertype, length;
  logic [7:0]  version, kind, pair;
  logic [31:0] first_stamp;

  assign at = in_frame ? position : 11'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position <= '0;
      in_frame <= 1'b0;
    end else begin
      if (frame_end) in_frame <= 1'b0;
      if (byte_valid) begin
        in_frame <= 1'b1;
        position <= at + 11'(at != '1);
      end
    end
  end

  // Pick out the header fields, without reset
  // A frame too short to fill them is under 64 bytes and is counted as an FCS
  // error, whatever the fields hold.
  always_ff @(posedge clk) begin
    if (byte_valid) begin
      case (at)
        11'd12: ethertype[15:8]    <= byte_data;
        11'd13: ethertype[7:0]     <= byte_data;
        11'd14: version            <= byte_data;
        11'd15: kind               <= byte_data;
        11'd16: pair               <= byte_data;
        11'd22: first_stamp[31:24] <= byte_data;
        11'd23: first_stamp[23:16] <= byte_data;
        11'd24: first_stamp[15:8]  <= byte_data;
        11'd25: first_stamp[7:0]   <= byte_data;
        11'd32: length[15:8]       <= byte_data;
        11'd33: length[7:0]        <= byte_data;
        default: ;
      endcase
    end
  end

  // Stage frame bytes 6 on in one block RAM, two bytes a word
  // The copy of an accepted frame into the jitter buffer reads ahead of the
  // next frame, which overwrites the stage from its own byte 6 onwards.
  logic [10:0] stage_byte;
  logic [7:0]  high_byte;
  logic        stage_write;
  logic [9:0]  stage_address;

  assign stage_byte = at - 11'd6;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_write <= 1'b0;
    else     stage_write <= byte_valid && at >= 11'd6 && stage_byte[0];
  end

  always_ff @(posedge clk) begin
    if (byte_valid && at >= 11'd6) begin
      if (!stage_byte[0]) high_byte     <= byte_data;
      else                stage_address <= stage_byte[10:1];
    end
  end

  logic [15:0] stage_word;
  logic [17:0] stage_read, unused_stage_side;
  logic [9:0]  copy_address;
  logic        copy_read;

  always_ff @(posedge clk) if (byte_valid) stage_word <= {high_byte, byte_data};

  rrh_dual_ram u_stage (
    .a_clk        (clk),
    .a_enable     (stage_write),
    .a_write      (stage_write),
    .a_address    (stage_address),
    .a_write_data ({2'b00, stage_word}),
    .a_read_data  (unused_stage_side),
    .b_clk        (clk),
    .b_enable     (copy_read),
    .b_write      (1'b0),
    .b_address    (copy_address),
    .b_write_data ('0),
    .b_read_data  (stage_read)
  );

  // Register the read position after its Gray decode
  logic [26:0] view_held;
  logic        view_held_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) view_held_valid <= 1'b0;
    else     view_held_valid <= view_valid;
  end

  always_ff @(posedge clk) view_held <= view;

  // Check the frame once it has ended
  // The first matching rule of the receive check table decides. The checks
  // take three registered steps: fields, comparisons, outcome.
  logic        checked, compared;
  logic        fcs_error, wrong_type, malformed, is_downlink, is_request;
  logic [31:0] lead;
  logic [11:0] length_end;
  logic        length_wide, length_mismatch, kind_ok, early, late, open, blind;

  // The frame with its FCS ends at 42 + length or later, bytes after the payload are ignored
  assign length_mismatch = length_wide || 12'(position) < length_end;
  assign kind_ok         = kind == FT_DOWNLINK || (CONTROL && kind == FT_CTL_REQ);

  always_ff @(posedge clk) begin
    if (byte_valid && at == 11'd34) begin
      length_end  <= 12'd42 + length[11:0];
      length_wide <= length[15:12] != 0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      checked     <= 1'b0;
      compared    <= 1'b0;
      fcs_error   <= 1'b0;
      wrong_type  <= 1'b0;
      malformed   <= 1'b0;
      is_downlink <= 1'b0;
      is_request  <= 1'b0;
      early       <= 1'b0;
      late        <= 1'b0;
      open        <= 1'b0;
      blind       <= 1'b0;
    end else begin
      checked  <= frame_end;
      compared <= checked;
      if (frame_end) begin
        fcs_error   <= frame_bad || position < 11'd64;
        wrong_type  <= ethertype != ETHERTYPE;
        malformed   <= version != FH_VERSION || !kind_ok || pair != 8'(PORT) || length_mismatch
                       || position > 11'(FRAME_MAX_B) || (kind == FT_DOWNLINK && length != 16'(FH_IQ_PAYLOAD_B));
        is_downlink <= kind == FT_DOWNLINK;
        is_request  <= CONTROL && kind == FT_CTL_REQ;
        open        <= view_held_valid && in_service;
        blind       <= read_reset;
      end
      if (checked) begin
        late  <= $signed(lead) < $signed(32'(LATE_LIMIT));
        early <= $signed(lead) > $signed(EARLY_LIMIT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) lead <= first_stamp - {view_held, 5'd0};
  end

  // Decide and count
  logic copy_busy;
  logic accept, window_drop, control_drop, good, take_downlink;
  logic count_good, count_fcs, count_type, count_malformed, count_accepted, count_late, count_early, count_control;

  assign accept       = compared && !fcs_error && !wrong_type && !malformed;
  // Write a frame unjudged while the read side is in reset
  // The read position keeps counting through that reset, but eth_rx cannot
  // see it. Every word written then is cleared by the flush lap that follows
  // the release, so the frame is written and counted as accepted.
  assign window_drop  = accept && is_downlink && (copy_busy || (!blind && (!open || late || early)));
  assign control_drop = accept && is_request && !request_ok;
  assign good         = accept && !window_drop && !control_drop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      take_downlink   <= 1'b0;
      request_commit  <= 1'b0;
      count_good      <= 1'b0;
      count_fcs       <= 1'b0;
      count_type      <= 1'b0;
      count_malformed <= 1'b0;
      count_accepted  <= 1'b0;
      count_late      <= 1'b0;
      count_early     <= 1'b0;
      count_control   <= 1'b0;
    end else begin
      take_downlink   <= good && is_downlink;
      request_commit  <= good && is_request;
      count_good      <= accept;
      count_fcs       <= compared && fcs_error;
      count_type      <= compared && !fcs_error && wrong_type;
      count_malformed <= compared && !fcs_error && !wrong_type && malformed;
      count_accepted  <= good && is_downlink;
      count_late      <= accept && is_downlink && !blind && open && late;
      count_early     <= accept && is_downlink && !blind && open && !late && early;
      count_control   <= control_drop;
    end
  end

  // Copy an accepted frame into the jitter buffer
  // 720 words in three-word groups, one stamp with both channels per group.
  logic [9:0]               copy_count;
  logic [1:0]               copy_phase, copy_pipe;
  logic [15:0]              word_0, word_1;
  logic [ADDR_W+TAG_W-1:0]  copy_stamp;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy_busy    <= 1'b0;
      copy_read    <= 1'b0;
      copy_address <= '0;
      copy_count   <= '0;
      copy_pipe    <= '0;
      copy_phase   <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      copy_pipe    <= {copy_pipe[0], copy_read};

      if (take_downlink) begin
        copy_busy    <= 1'b1;
        copy_read    <= 1'b1;
        copy_address <= 10'd16;
        copy_count   <= 10'd719;
        copy_phase   <= '0;
      end else if (copy_read) begin
        copy_address <= copy_address + 1'b1;
        copy_count   <= copy_count - 1'b1;
        if (copy_count == 0) copy_read <= 1'b0;
      end

      if (copy_pipe[1]) begin
        copy_phase <= copy_phase == 2'd2 ? 2'd0 : copy_phase + 1'b1;
        if (copy_phase == 2'd2) write_enable <= 1'b1;
      end

      if (copy_busy && !copy_read && copy_pipe == 2'b00) copy_busy <= 1'b0;
    end
  end

  // Assemble each stamp from three staged words
  always_ff @(posedge clk) begin
    if (take_downlink) copy_stamp <= first_stamp[ADDR_W+TAG_W-1:0];

    if (copy_pipe[1]) begin
      case (copy_phase)
        2'd0: word_0 <= stage_read[15:0];
        2'd1: word_1 <= stage_read[15:0];
        default: begin
          write_stamp <= copy_stamp;
          write_data  <= {iq12_t'({word_1[7:0], stage_read[15:0]}), iq12_t'({word_0, word_1[15:8]})};
          copy_stamp  <= copy_stamp + 1'b1;
        end
      endcase
    end
  end

  // Forward control requests, source address, header and payload
  // The payload goes only when it fits a request the control unit can
  // execute (48 entries). A longer request arrives as its header alone and
  // is rejected on its length field.
  logic [10:0] stream_end;

  if (CONTROL) begin : g_request
    logic forward, last_byte;

    // The header bytes always go, the payload up to the end set at byte 34
    assign forward   = (at >= 11'd6 && at < 11'd12) || (at >= 11'd14 && at < 11'd38)
                       || (at >= 11'd38 && at < stream_end);
    assign last_byte = at >= 11'd37 && at == stream_end - 1'b1;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        request_start <= 1'b0;
        request_valid <= 1'b0;
      end else begin
        request_start <= byte_valid && at == 11'd0;
        request_valid <= byte_valid && forward;
      end
    end

    always_ff @(posedge clk) begin
      if (byte_valid && at == 11'd34)
        stream_end <= 11'd38 + (length <= 16'(REQUEST_PAYLOAD_MAX_B) ? length[10:0] : 11'd0);
      request_data <= '{first: at == 11'd6, last: last_byte, data: byte_data};
    end
  end else begin : g_no_request
    assign stream_end    = '0;
    assign request_start = 1'b0;
    assign request_valid = 1'b0;
    assign request_data  = '0;
  end

  // Counters and fill statistics
  logic [12:0] fill, fill_min, fill_max;
  logic [10:0] clear;
  logic        counter_read, counter_done, waiting;
  logic [31:0] counter_value;

  rrh_fh_counters #(.COUNT(8)) u_counters (
    .clk        (clk),
    .rst        (rst),
    .increment  ({count_control, count_early, count_late, count_accepted,
                  count_malformed, count_type, count_fcs, count_good}),
    .clear      (clear[7:0]),
    .read       (counter_read),
    .read_index (reg_req.addr[2:0]),
    .read_done  (counter_done),
    .read_data  (counter_value)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill     <= '0;
      fill_min <= '1;
      fill_max <= '0;
    end else begin
      if (take_downlink) fill <= lead[12:0];
      else if (clear[8]) fill <= '0;
      if (take_downlink && (clear[9] || lead[12:0] < fill_min))   fill_min <= lead[12:0];
      else if (clear[9])                                          fill_min <= '1;
      if (take_downlink && (clear[10] || lead[12:0] > fill_max))  fill_max <= lead[12:0];
      else if (clear[10])                                         fill_max <= '0;
    end
  end

  // Register block, offsets 0x80 to 0xBF
  assign counter_read = reg_req.valid && !reg_rsp.ready && !waiting
                        && reg_req.addr[7:3] == 5'b10000;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp <= '0;
      clear   <= '0;
      waiting <= 1'b0;
    end else begin
      reg_rsp.ready <= 1'b0;
      clear         <= '0;
      if (counter_done) begin
        reg_rsp <= '{ready: 1'b1, status: REG_OK, rdata: CONTROL || reg_req.addr[2:0] != 3'd7 ? counter_value : 32'd0};
        waiting <= 1'b0;
      end else if (counter_read) begin
        waiting <= 1'b1;
      end else if (reg_req.valid && !reg_rsp.ready && !waiting) begin
        reg_rsp.ready  <= 1'b1;
        reg_rsp.status <= REG_OK;
        reg_rsp.rdata  <= '0;
        case (reg_req.addr[7:0])
          8'h88: reg_rsp.rdata <= 32'(fill);
          8'h89: reg_rsp.rdata <= 32'(fill_min);
          8'h8A: reg_rsp.rdata <= 32'(fill_max);
          8'hBF: if (reg_req.write) clear <= reg_req.wdata[10:0];
          default: reg_rsp.status <= REG_BAD_ADDR;
        endcase
      end
    end
  end

  logic unused;
  assign unused = ^{unused_stage_side, stage_read[17:16], reg_req.addr[15:8], stream_end};

endmodule
