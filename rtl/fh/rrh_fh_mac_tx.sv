// RGMII transmit MAC

module rrh_fh_mac_tx
  import rrh_pkg::*;
  import rrh_fh_pkg::*;
#(
  parameter int unsigned PORT    = 0,
  parameter bit          CONTROL = 1'b0
) (
  input  logic           clk,
  input  logic           rst,

  input  reg_req_t       reg_req,
  output reg_rsp_t       reg_rsp,

  // Uplink frames and cadence
  input  logic           header_valid,
  input  uplink_header_t header,
  output logic           header_pop,
  input  logic           payload_valid,
  input  payload_word_t  payload_word,
  output logic           payload_pop,
  input  logic           uplink_flush,      // uplink FIFOs held in reset after a dsp reset
  output logic           uplink_quiet,      // no uplink frame started or waiting to start

  // Control responses, peer address, header and payload
  input  logic           length_valid,
  input  logic [10:0]    length_bytes,
  output logic           length_pop,
  input  logic           response_valid,
  input  stream_byte_t   response_byte,
  output logic           response_pop,
  output logic           response_toggle,   // flips once per response sent or dropped

  // Snapshot frames
  input  logic           snapshot_ready,
  input  logic [6:0]     snapshot_words,
  input  logic [31:0]    snapshot_offset,
  input  logic [31:0]    snapshot_time,
  output logic           snapshot_take,
  output logic           snapshot_done,
  input  logic           half_valid,
  input  logic [15:0]    half_data,
  output logic           half_pop,

  output logic [3:0]     rgmii_txd_rise,
  output logic [3:0]     rgmii_txd_fall,
  output logic           rgmii_tx_ctl_rise,
  output logic           rgmii_tx_ctl_fall,
  output logic [6:0]     rgmii_rx_delay      // RGMII_RX_DELAY, DELAYF steps on the receive inputs
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADERS, PAYLOAD, PAD, FCS, GAP} state_e;
  typedef enum logic [1:0] {UPLINK, RESPONSE, SNAPSHOT} kind_e;

  localparam int unsigned RESPONSE_MAX_B = GAP_WIRE_MAX_B - PREAMBLE_B - GAP_B - 4 - MAC_HEADER_B + 6;  // stream bytes
  localparam logic [11:0] GAP_FIRST      = 12'(UPLINK_WIRE_B - 1);   // last idle byte of the uplink frame
  localparam logic [11:0] FREE_RUN       = 12'd2047;

  // Registers that the MAC reads
  logic [15:0] source_high, peer_high;
  logic [47:0] source, peer;
  logic [6:0]  rx_delay;
  logic        sent_uplink, sent_response, sent_snapshot, cut_short;

  // Schedule
  // since counts byte times from the last uplink start, real or marked by an
  // entry with send clear. A gap frame starts only if its preamble, frame
  // and gap end within 1,953 byte times of that start. Entries arrive on the
  // dsp grid, 1,953.125 byte times apart, so the fraction shows as one
  // longer period in eight and nothing builds up. With no entries (dsp in
  // reset) the schedule runs free with a 2,048 byte period.
  state_e       state;
  kind_e        kind;
  logic [11:0]  since, since_next;
  logic         gap_used, drain, invert;
  logic [5:0]   count;
  logic [10:0]  frame_bytes, remaining;
  logic         odd, first_word, last_word, stream_byte;
  logic [9:0]   words_left;
  logic [303:0] shift;
  logic [7:0]   low_byte;
  logic         blank;
  logic [11:0]  response_limit, snapshot_limit;
  logic [31:0]  snapshot_number;

  assign since_next = since == FREE_RUN ? FREE_RUN : since + 1'b1;

  // Latest start for each gap frame, from the entry at the head
  // wire = preamble + max(64, frame) + gap, limit = 1,953 - wire - 1 in the
  // idle cycle before the preamble. The response length is registered first.
  localparam logic [11:0] LIMIT_BASE = 12'(PERIOD_B - 1 - PREAMBLE_B - GAP_B);

  logic [10:0] length_head;
  logic        length_long;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) length_long <= 1'b0;
    else     length_long <= length_bytes > 11'(RESPONSE_MAX_B);
  end

  always_ff @(posedge clk) begin
    length_head    <= length_bytes;
    response_limit <= length_head < 11'(FRAME_MIN_B + 4 - (MAC_HEADER_B - 6 + 4))
                      ? LIMIT_BASE - 12'(FRAME_MIN_B + 4)
                      : LIMIT_BASE - 12'(MAC_HEADER_B - 6 + 4) - 12'(length_head);
    snapshot_limit <= snapshot_words < 7'd6
                      ? LIMIT_BASE - 12'(FRAME_MIN_B + 4)
                      : LIMIT_BASE - 12'd42 - {3'd0, snapshot_words, 2'b00};
  end

  // Register what the idle state decides on, one cycle ahead
  // Each flag is dropped for the cycle after the pop that makes it stale.
  logic header_seen, response_seen, discard_seen, snapshot_seen, length_seen;
  logic gap_time, free_time, response_fits, snapshot_fits, since_restart;
  logic [2:0] length_popped;
  logic go_free, go_response, go_discard, go_snapshot, gap_open;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      header_seen   <= 1'b0;
      response_seen <= 1'b0;
      discard_seen  <= 1'b0;
      snapshot_seen <= 1'b0;
      length_seen   <= 1'b0;
      length_popped <= '0;
      gap_time      <= 1'b0;
      free_time     <= 1'b0;
      response_fits <= 1'b0;
      snapshot_fits <= 1'b0;
    end else begin
      length_popped <= {length_popped[1:0], length_pop};
      header_seen   <= header_valid && !header_pop && !uplink_flush;
      length_seen   <= length_valid && !length_pop;
      response_seen <= CONTROL && length_valid && !length_pop && length_popped == 0 && !drain && response_valid
                       && response_byte.first && !length_long;
      discard_seen  <= CONTROL && length_valid && !length_pop && !go_discard && length_popped[0] == 0 && !drain
                       && response_valid && !response_pop && (!response_byte.first || length_long);
      snapshot_seen <= CONTROL && snapshot_ready && !snapshot_take;
      if (since_restart) begin
        gap_time      <= 1'b0;
        free_time     <= 1'b0;
        response_fits <= 1'b0;
        snapshot_fits <= 1'b0;
      end else begin
        // Compare since itself, one less than the value the flags stand for
        gap_time      <= since >= GAP_FIRST - 1'b1 && since < FREE_RUN - 1'b1;
        free_time     <= since >= FREE_RUN - 1'b1;
        response_fits <= since < response_limit;
        snapshot_fits <= since < snapshot_limit;
      end
    end
  end

  assign since_restart = state == IDLE && (header_seen || free_time);
  assign gap_open      = state == IDLE && !header_seen && !free_time && !gap_used && gap_time;
  assign go_free       = state == IDLE && !header_seen && free_time;
  assign go_response   = gap_open && response_seen && response_fits;
  assign go_snapshot   = gap_open && !length_seen && snapshot_seen && snapshot_fits;
  assign go_discard    = state == IDLE && discard_seen;

  assign header_pop    = state == IDLE && header_seen;

  // Tell the port when the uplink FIFOs can be flushed without cutting a frame
  // A header at the FIFO head or in header_seen may still start a frame.
  assign uplink_quiet = !(kind == UPLINK && (state == PREAMBLE || state == HEADERS || state == PAYLOAD))
                        && !header_seen && !header_valid;

  // Take the length entry in the cycle after the decision, from a register
  always_ff @(posedge clk or posedge rst) begin
    if (rst) length_pop <= 1'b0;
    else     length_pop <= go_response || go_discard;
  end

  assign snapshot_take = go_snapshot;

  // Byte sources
  logic payload_take, half_take, response_take, uplink_fault, missing, final_byte;

  // Check the uplink word at the head one cycle ahead. The FIFO keeps four
  // words ready and the MAC takes one every other cycle, so the next word is
  // at the head in the cycle before it is needed.
  logic       word_good;
  logic [2:0] discards;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) word_good <= 1'b0;
    else     word_good <= payload_valid && payload_word.first == first_word && payload_word.last == last_word
                          && !(payload_word.first && discards != 0) && !payload_pop;
  end

  assign uplink_fault  = !word_good;
  assign payload_take  = state == PAYLOAD && kind == UPLINK && !odd && !uplink_fault;
  assign half_take     = state == PAYLOAD && kind == SNAPSHOT && !odd && half_valid;
  assign response_take = stream_byte && response_valid;
  assign missing       = kind == UPLINK   ? !odd && uplink_fault
                       : kind == SNAPSHOT ? !odd && !half_valid
                       :                    !response_valid;
  assign final_byte    = kind == RESPONSE ? response_byte.last : remaining == 11'd1;

  // Drop words of cut uplink frames, one every other cycle
  // Continuation words at the head are always stale. A first word is stale
  // while discards counts uplink frames cut before their first word was
  // taken. Words are dropped in every state but an uplink payload.
  logic stale_word, stale_first, dropping, drop_first, cut_first;

  assign dropping   = !(state == PAYLOAD && kind == UPLINK);
  assign drop_first = dropping && stale_first;
  assign cut_first  = state == PAYLOAD && kind == UPLINK && missing && first_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stale_word  <= 1'b0;
      stale_first <= 1'b0;
      discards    <= '0;
    end else begin
      stale_word  <= payload_valid && !payload_word.first && !payload_pop;
      stale_first <= payload_valid && payload_word.first && discards != 0 && !payload_pop;
      if (uplink_flush)
        discards <= '0;
      else
        discards <= discards + 3'(cut_first) - 3'(drop_first);
    end
  end

  assign payload_pop  = payload_take || (dropping && (stale_word || stale_first));
  assign half_pop     = half_take;
  assign response_pop = response_take || (state == IDLE && drain && response_valid) || go_discard;

  // Generate bytes
  logic       s1_en, s1_crc, s1_init, s1_fcs, s1_invert;
  logic [7:0] s1_byte;
  logic [1:0] s1_fcs_index;

  function automatic state_e after_data(input logic [10:0] bytes_so_far);
    return bytes_so_far + 1'b1 < 11'(FRAME_MIN_B) ? PAD : FCS;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= IDLE;
      kind            <= UPLINK;
      since           <= FREE_RUN;
      gap_used        <= 1'b1;
      drain           <= 1'b0;
      invert          <= 1'b0;
      count           <= '0;
      frame_bytes     <= '0;
      remaining       <= '0;
      odd             <= 1'b0;
      stream_byte     <= 1'b0;
      first_word      <= 1'b0;
      last_word       <= 1'b0;
      words_left      <= '0;
      low_byte        <= '0;
      blank           <= 1'b0;
      snapshot_number <= '0;
      s1_en           <= 1'b0;
      s1_crc          <= 1'b0;
      s1_init         <= 1'b0;
      s1_fcs          <= 1'b0;
      s1_invert       <= 1'b0;
      s1_byte         <= '0;
      s1_fcs_index    <= '0;
      snapshot_done   <= 1'b0;
      sent_uplink     <= 1'b0;
      sent_response   <= 1'b0;
      sent_snapshot   <= 1'b0;
      cut_short       <= 1'b0;
    end else begin
      since         <= since_next;
      s1_en         <= 1'b0;
      s1_crc        <= 1'b0;
      s1_init       <= 1'b0;
      s1_fcs        <= 1'b0;
      s1_byte       <= '0;
      snapshot_done <= 1'b0;
      sent_uplink   <= 1'b0;
      sent_response <= 1'b0;
      sent_snapshot <= 1'b0;
      cut_short     <= 1'b0;

      if (state == IDLE && drain && response_valid && response_byte.last) drain <= 1'b0;
      if (go_discard && !response_byte.last) drain <= 1'b1;

      case (state)
        IDLE: begin
          count  <= '0;
          invert <= 1'b0;

          if (header_seen) begin
            since    <= '0;
            gap_used <= 1'b0;
            if (header.send) begin
              state     <= PREAMBLE;
              kind      <= UPLINK;
              blank     <= header.flags[1:0] != 2'b11;  // lost frame, send zeros
              remaining <= 11'(FH_IQ_PAYLOAD_B);
            end
          end else if (go_free) begin
            since    <= '0;
            gap_used <= 1'b0;
          end else if (go_response) begin
            state    <= PREAMBLE;
            kind     <= RESPONSE;
            gap_used <= 1'b1;
          end else if (go_snapshot) begin
            state     <= PREAMBLE;
            kind      <= SNAPSHOT;
            gap_used  <= 1'b1;
            remaining <= {2'b00, snapshot_words, 2'b00};
          end
        end

        PREAMBLE: begin
          s1_en       <= 1'b1;
          s1_init     <= 1'b1;
          s1_byte     <= count == 6'd7 ? 8'hD5 : 8'h55;
          count       <= count + 1'b1;
          frame_bytes <= '0;
          if (count == 6'd7) begin
            state       <= HEADERS;
            count       <= '0;
            stream_byte <= kind == RESPONSE;
          end
        end

        // MAC header and fronthaul header, the response's own parts from its stream
        HEADERS: begin
          odd        <= 1'b0;
          first_word <= 1'b1;
          last_word  <= 1'b0;
          words_left <= 10'(FH_IQ_PAYLOAD_B / 2);
          if (stream_byte && !response_valid) begin
            s1_en       <= 1'b1;
            s1_fcs      <= 1'b1;
            s1_invert   <= 1'b1;
            invert      <= 1'b1;
            drain       <= 1'b1;
            stream_byte <= 1'b0;
            state     <= FCS;
            count     <= 6'd1;
            cut_short <= 1'b1;
          end else begin
            s1_en       <= 1'b1;
            s1_crc      <= 1'b1;
            s1_byte     <= stream_byte ? response_byte.data : shift[303:296];
            frame_bytes <= frame_bytes + 1'b1;
            count       <= count + 1'b1;
            // The response supplies the destination and the fronthaul header
            if (count == 6'd5)  stream_byte <= 1'b0;
            if (count == 6'd13) stream_byte <= kind == RESPONSE;
            if (stream_byte && response_byte.last) begin
              state       <= after_data(frame_bytes);
              count       <= '0;
              stream_byte <= 1'b0;
            end else if (count == 6'd37) begin
              state <= PAYLOAD;
              count <= '0;
            end
          end
        end

        PAYLOAD: begin
          if (missing) begin
            s1_en     <= 1'b1;
            s1_fcs    <= 1'b1;
            s1_invert <= 1'b1;
            invert    <= 1'b1;
            drain       <= kind == RESPONSE;
            stream_byte <= 1'b0;
            state       <= FCS;
            count     <= 6'd1;
            cut_short <= 1'b1;
          end else begin
            s1_en       <= 1'b1;
            s1_crc      <= 1'b1;
            frame_bytes <= frame_bytes + 1'b1;
            remaining   <= remaining - 1'b1;
            odd         <= !odd;
            case (kind)
              UPLINK:   s1_byte <= blank ? 8'd0 : odd ? low_byte : payload_word.data[15:8];
              SNAPSHOT: s1_byte <= odd ? low_byte : half_data[15:8];
              default:  s1_byte <= response_byte.data;
            endcase
            if (!odd) begin
              low_byte   <= kind == UPLINK ? payload_word.data[7:0] : half_data[7:0];
              first_word <= 1'b0;
              words_left <= words_left - 1'b1;
              last_word  <= words_left == 10'd2;
            end
            if (final_byte) begin
              state       <= after_data(frame_bytes);
              stream_byte <= 1'b0;
            end
          end
        end

        PAD: begin
          s1_en       <= 1'b1;
          s1_crc      <= 1'b1;
          frame_bytes <= frame_bytes + 1'b1;
          if (frame_bytes + 1'b1 == 11'(FRAME_MIN_B)) state <= FCS;
        end

        FCS: begin
          s1_en        <= 1'b1;
          s1_fcs       <= 1'b1;
          s1_invert    <= invert;
          s1_fcs_index <= count[1:0];
          count        <= count + 1'b1;
          if (count == 6'd3) begin
            state         <= GAP;
            count         <= '0;
            sent_uplink   <= kind == UPLINK && !invert;
            sent_response <= kind == RESPONSE && !invert;
            sent_snapshot <= kind == SNAPSHOT && !invert;
            snapshot_done <= kind == SNAPSHOT;
            if (kind == SNAPSHOT) snapshot_number <= snapshot_number + 1'b1;
          end
        end

        // One idle byte less, the idle cycle before the next preamble is the twelfth
        GAP: begin
          count <= count + 1'b1;
          if (count == 6'(GAP_B - 2)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Toggle once per response that has left or been dropped
  // The toggle flips as the last FCS byte enters the output register, or as
  // a response is discarded.
  logic response_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) response_done <= 1'b0;
    else     response_done <= CONTROL && ((state == FCS && count == 6'd3 && kind == RESPONSE) || go_discard);
  end

  // Configuration loads the toggle. It has no reset, so that an eth_tx reset
  // never shows in ctl as a response sent.
  /* verilator lint_off PROCASSINIT */
  logic sent_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) sent_toggle <= sent_toggle ^ response_done;

  assign response_toggle = sent_toggle;

  // Load and shift the header bytes
  // Keep the headers of the next candidate frame loaded, so that the start
  // itself does not reach the 304 header flip-flops. The enable leaves out
  // the response FIFO's valid, which would otherwise fan out to all of them.
  // A frame cut in HEADERS shifts on to no effect and is reloaded in IDLE.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (header_seen)
        shift <= {peer, source, ETHERTYPE, FH_VERSION, FT_UPLINK, 8'(PORT), header.flags,
                  header.number, header.stamp, header.gain0, header.gain1, header.slip_count,
                  16'(FH_IQ_PAYLOAD_B), 32'd0};
      else if (length_seen)
        shift <= {48'd0, source, ETHERTYPE, 192'd0};
      else
        shift <= {peer, source, ETHERTYPE, FH_VERSION, FT_SNAPSHOT, 16'd0, snapshot_number,
                  snapshot_time, 48'd0, 7'd0, snapshot_words, 2'b00, snapshot_offset};
    end else if (state == HEADERS) begin
      shift <= shift << 8;
    end
  end

  // FCS and output registers
  // The CRC is preset by every preamble.
  logic [31:0] crc, crc_next, fcs;
  logic [7:0]  out_byte;
  logic        out_en;

  rrh_crc32 u_crc (.crc(crc), .data(s1_byte), .next(crc_next));

  assign fcs = s1_invert ? crc : ~crc;

  always_ff @(posedge clk) begin
    if (s1_init)     crc <= '1;
    else if (s1_crc) crc <= crc_next;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_byte <= '0;
      out_en   <= 1'b0;
    end else begin
      out_en   <= s1_en;
      out_byte <= s1_fcs ? fcs[8*s1_fcs_index +: 8] : s1_byte;
    end
  end

  assign rgmii_txd_rise    = out_byte[3:0];
  assign rgmii_txd_fall    = out_byte[7:4];
  assign rgmii_tx_ctl_rise = out_en;
  assign rgmii_tx_ctl_fall = out_en;

  // Counters, TX_UL_SENT, TX_RSP_SENT, TX_SNAP_SENT and TX_UNDERRUN
  logic [3:0]  clear;
  logic        counter_read, counter_done, waiting;
  logic [31:0] counter_value;

  rrh_fh_counters #(.COUNT(4)) u_counters (
    .clk        (clk),
    .rst        (rst),
    .increment  ({cut_short, sent_snapshot, sent_response, sent_uplink}),
    .clear      (clear),
    .read       (counter_read),
    .read_index (reg_req.addr[1:0]),
    .read_done  (counter_done),
    .read_data  (counter_value)
  );

  // Register block, offsets 0xC0 to 0xFF
  // The address in use changes when its low word is written.
  localparam logic [31:0] SOURCE_LOW = 32'h52480000 + 32'(PORT);

  assign counter_read = reg_req.valid && !reg_rsp.ready && !waiting
                        && reg_req.addr[7:2] == 6'b110001;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp     <= '0;
      clear       <= '0;
      waiting     <= 1'b0;
      source_high <= 16'h0252;
      source      <= {16'h0252, SOURCE_LOW};
      peer_high   <= 16'hFFFF;
      peer        <= '1;
      rx_delay    <= 7'd0;
    end else begin
      reg_rsp.ready <= 1'b0;
      clear         <= '0;
      if (counter_done) begin
        reg_rsp <= '{ready: 1'b1, status: REG_OK, rdata: counter_value};
        waiting <= 1'b0;
      end else if (counter_read) begin
        waiting <= 1'b1;
      end else if (reg_req.valid && !reg_rsp.ready && !waiting) begin
        reg_rsp.ready  <= 1'b1;
        reg_rsp.status <= REG_OK;
        reg_rsp.rdata  <= '0;
        case (reg_req.addr[7:0])
          8'hC0: begin
            reg_rsp.rdata <= 32'(source_high);
            if (reg_req.write) source_high <= reg_req.wdata[15:0];
          end
          8'hC1: begin
            reg_rsp.rdata <= source[31:0];
            if (reg_req.write) source <= {source_high, reg_req.wdata};
          end
          8'hC2: begin
            reg_rsp.rdata <= 32'(peer_high);
            if (reg_req.write) peer_high <= reg_req.wdata[15:0];
          end
          8'hC3: begin
            reg_rsp.rdata <= peer[31:0];
            if (reg_req.write) peer <= {peer_high, reg_req.wdata};
          end
          8'hC8: begin
            reg_rsp.rdata <= 32'(rx_delay);
            if (reg_req.write) rx_delay <= reg_req.wdata[6:0];
          end
          8'hFF: if (reg_req.write) clear <= reg_req.wdata[3:0];
          default: reg_rsp.status <= REG_BAD_ADDR;
        endcase
      end
    end
  end

  assign rgmii_rx_delay = rx_delay;

  // Block bits, decoded before the port
  logic unused;
  assign unused = ^reg_req.addr[15:8];

endmodule
