// Top-level testbench state

package tb_top_pkg;

  localparam int FRAME_GRID    = 480;
  localparam int FRAME_STAMPS  = 240;
  localparam int DL_DELAY      = 1536;
  localparam int TX_BLOCK      = 96;
  localparam real TIME_UNIT    = 65536.0;
  localparam real LEAD_LIMIT   = 0.13;      // samples, a lead reading is good to an eighth
  localparam int UL_POOL_LINES = 16384;
  localparam int TX_POOL_LINES = 8192;
  localparam int DL_POOL_LINES = 2048;
  localparam int RAW_BYTES     = 16384;
  localparam int SHOWN         = 12;

  // Time base, from the bench's own clocks
  real epoch_ps;     // grid boundary of sample time 0
  real sample_ps;    // one 30.72 Msps period
  bit  time_ready;
  real end_ps;

  function automatic real slot_ps(real slot);
    return epoch_ps + slot * sample_ps;
  endfunction

  function automatic real slot_of(real ps);
    return (ps - epoch_ps) / sample_ps;
  endfunction

  function automatic longint to_ps(real ps);
    return longint'(ps);
  endfunction

  // Pools shared by every test
  logic [47:0] ul_pool [UL_POOL_LINES];
  logic [47:0] tx_pool [TX_POOL_LINES];
  logic [47:0] dl_pool [DL_POOL_LINES];
  logic [47:0] rx_stimulus [960];
  logic [7:0]  raw [RAW_BYTES];

  // Scenario
  typedef struct {
    real    start;       // samples after the epoch
    longint count;
    longint ppb;
    longint skip;        // stimulus samples passed over before the run, as if the clock had run
    int     jitter_ps;   // each edge moves by up to this much either way
  } run_t;

  typedef struct {
    real time_ps;
    int  kind;           // 0 125 MHz, 1 25 MHz, 2 2.5 MHz, 3 stopped
    int  ppm;
  } rxc_t;

  typedef struct {
    real    send_ps;
    bit     is_raw;
    longint stamp;
    int     payload;
    int     seq_number;
    logic [31:0] crc;
    int     mode;
    int     offset;
    int     length;
    int     response_offset;
    int     response_length;
    real    deadline_ps;
    string  label;
    int     request;     // bench-made control request, bytes in made_bytes, or -1
  } send_t;

  typedef struct {
    int flags;
    int gain0;
    int gain1;
    int slips;
    int block;
  } uplink_t;

  typedef struct {
    longint slot;
    int     lead;
  } lead_t;

  typedef struct {
    longint first;
    longint stop;
  } span_t;

  typedef struct {
    int     port;
    longint stamp;
  } impulse_t;

  string      test_name;
  run_t       runs [2][$];
  rxc_t       rxc_events [2][$];
  send_t      sends [2][$];
  uplink_t    uplink [2][longint];
  longint     uplink_first_min [2], uplink_first_max [2], uplink_last [2];
  longint     uplink_fcs_time [2];
  logic [31:0] uplink_fcs [2];
  lead_t      leads [2][$];
  span_t      carry [2][$];
  int         pins_block [2][longint];
  longint     pins_offset [2];
  longint     tx_check_first [2], tx_check_last [2];
  impulse_t   impulses [$];
  longint     gain_hold [2][$];
  string      needs [$];

  // Control requests made by the bench
  typedef struct {
    logic [7:0]  operation;   // 1 read, 2 write
    logic [7:0]  status;
    logic [15:0] address;
    logic [31:0] data;
  } entry_t;

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [7:0] FLAG_REJECTED = 8'h01;
  localparam logic [7:0] FLAG_REPLAYED = 8'h02;
  localparam logic [7:0] FLAG_STALE    = 8'h04;

  localparam int ANSWER_DUE  = 0;   // a response must arrive
  localparam int ANSWER_MAY  = 1;   // the response may be lost
  localparam int ANSWER_NONE = 2;   // the request must not be answered
  localparam int FORBIDDEN   = -2;  // a scenario request that must not be answered, in send_t.request

  logic [7:0] made_bytes [$];
  entry_t     request_entries [$];
  entry_t     reply_entries [$];
  int         requests;
  longint     request_session [int];
  longint     request_number [int];
  int         request_first [int];
  int         request_count [int];
  int         request_offset [int];
  int         request_length [int];
  int         request_policy [int];
  string      request_label [int];
  real        request_start_ps [int];   // first preamble byte on the wire
  real        request_end_ps [int];     // last FCS byte on the wire
  bit         reply_seen [int];
  real        reply_ps [int];
  logic [7:0] reply_flags [int];
  longint     reply_time [int];
  int         reply_length [int];       // payload length field
  int         reply_first [int];

  // Frames on the wire, sent by a PHY model and received from the DUT
  typedef struct {
    real    start_ps;
    real    end_ps;
    bit     is_dl;
    longint stamp;
    int     request;
    bit     good;        // passes the receive checks as a downlink frame or control request
    bit     cut;         // stopped with the clock
  } sent_t;

  typedef struct {
    real    start_ps;
    real    end_ps;
    int     length;
    int     type_code;
    bit     fcs_ok;
    longint offset;      // snapshot word offset
    int     words;
  } received_t;

  typedef struct {
    real    start_ps;
    longint seq_number;
    int     flags;
    int     gain0;
    int     gain1;
    int     slips;
    bit     good;        // length, addresses, channel pair, payload length and bytes 20 to 23
    bit     zero;        // every sample zero
    bit     steady;      // samples of the steady block
  } ul_seen_t;

  // Expectations after the scenario's own checks end
  localparam int PIN_MODEL = 0;   // pins_at(slot - shift), in place
  localparam int PIN_ZERO  = 1;   // port samples present with zero data
  localparam int PIN_IDLE  = 2;   // no port sample, bus low
  localparam int PIN_QUIET = 3;   // zero data or no port sample
  localparam int PIN_ANY   = 4;   // not checked

  typedef struct {
    longint first;
    longint stop;
    int     kind;
    longint shift;
  } pin_span_t;

  localparam int UL_STEADY  = 0;  // present, as the last modelled frame
  localparam int UL_LOST    = 1;  // present, valid flags clear, zero samples, gains and slips held
  localparam int UL_RESTART = 2;  // present, valid, gains and slips held, samples not checked
  localparam int UL_HEADER  = 3;  // present, time and sequence number only
  localparam int UL_MAYBE   = 4;  // may be absent, time and sequence number only when present
  localparam int UL_DROP    = 5;  // may be absent, as UL_STEADY when present
  localparam int UL_LOST_OR_RESTART = 6;

  typedef struct {
    longint first;     // frame times, multiples of 240
    longint stop;
    int     kind;
  } ul_rule_t;

  pin_span_t  pin_spans [2][$];
  ul_rule_t   ul_rules [2][$];
  real        ul_restarts [2][$];   // sequence numbers restart at the first frame opened after these slots
  longint     ul_check_last [2];    // last frame time checked by the rules, 0 for none
  longint     pins_check_last [2];  // last slot checked by the spans

  // Domain resets seen inside the DUT
  localparam int D_DSP = 0, D_ETH_TX = 1, D_SDRAM = 2, D_TRX_A = 3, D_TRX_B = 4, D_ETH_RX0 = 5, D_ETH_RX1 = 6,
                 D_CTL = 7, D_GLOBAL = 8, D_PORT_A = 9, D_PORT_B = 10, DOMAINS = 11;

  real reset_rise [DOMAINS][$];
  real reset_fall [DOMAINS][$];

  function automatic string domain_name(int domain);
    case (domain)
      D_DSP:     return "dsp";
      D_ETH_TX:  return "eth_tx";
      D_SDRAM:   return "sdram";
      D_TRX_A:   return "trx_a";
      D_TRX_B:   return "trx_b";
      D_ETH_RX0: return "eth_rx0";
      D_ETH_RX1: return "eth_rx1";
      D_CTL:     return "ctl";
      D_GLOBAL:  return "dsp global";
      D_PORT_A:  return "sample port A";
      default:   return "sample port B";
    endcase
  endfunction

  function automatic int pin_kind(int port, longint slot, output longint shift);
    shift = 0;
    for (int n = pin_spans[port].size() - 1; n >= 0; n--) begin
      if (slot >= pin_spans[port][n].first && slot < pin_spans[port][n].stop) begin
        shift = pin_spans[port][n].shift;
        return pin_spans[port][n].kind;
      end
    end
    return PIN_ANY;
  endfunction

  function automatic int ul_kind(int port, longint time_field);
    for (int n = ul_rules[port].size() - 1; n >= 0; n--)
      if (time_field >= ul_rules[port][n].first && time_field < ul_rules[port][n].stop) return ul_rules[port][n].kind;
    return UL_STEADY;
  endfunction

  function automatic longint frame_floor(real stamp);
    return longint'($floor(stamp / real'(FRAME_STAMPS))) * FRAME_STAMPS;
  endfunction

  function automatic longint stamp_of(real ps);
    return longint'($floor(slot_of(ps) / 2.0));
  endfunction

  // Failures
  int    errors;
  string first_error;

  function automatic void fail(string text);
    if (errors == 0) first_error = text;
    errors++;
    if (errors <= SHOWN)
      $display("[%0.3f us] FAIL %s", $realtime / 1.0e6, text);
    else if (errors == SHOWN + 1)
      $display("further failures are counted, not shown");
  endfunction

  function automatic void note(string text);
    $display("[%0.3f us] %s", $realtime / 1.0e6, text);
  endfunction

  // CRC-32 of the Ethernet FCS
  function automatic logic [31:0] crc32(const ref logic [7:0] data [$], input int first, input int count);
    logic [31:0] crc;

    crc = '1;
    for (int n = first; n < first + count; n++) begin
      crc ^= 32'(data[n]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Sample packing, 12-bit I and Q in three bytes
  function automatic void put_sample(ref logic [7:0] data [$], input logic [11:0] i, input logic [11:0] q);
    data.push_back(i[11:4]);
    data.push_back({i[3:0], q[11:8]});
    data.push_back(q[7:0]);
  endfunction

  function automatic string iq_text(logic [23:0] iq);
    return $sformatf("(%0d, %0d)", $signed(iq[23:12]), $signed(iq[11:0]));
  endfunction

  // Expected pin samples of a slot, both channels
  function automatic logic [47:0] pins_at(int port, longint slot);
    longint j, b;

    j = slot - pins_offset[port];
    if (j < 0) return '0;
    b = j / TX_BLOCK;
    if (!pins_block[port].exists(b)) return '0;
    return tx_pool[pins_block[port][b] * TX_BLOCK + int'(j % TX_BLOCK)];
  endfunction

  function automatic bit carried(int port, longint slot);
    foreach (carry[port][n])
      if (slot >= carry[port][n].first && slot < carry[port][n].stop) return 1'b1;
    return 1'b0;
  endfunction

  // Slot of a port sample that starts at x samples, by the lead schedule
  // A lead ends where the next one starts. Only after a slip, with the slot before carried, does the old lead
  // also send the next one's first slot. Before a restart the port already sends its zeros at the new lead.
  function automatic bit slot_by_lead(int port, real x, output longint slot, output int lead);
    for (int n = leads[port].size() - 1; n >= 0; n--) begin
      slot = longint'($floor(x + leads[port][n].lead / 8.0 + 0.5));
      if (slot < leads[port][n].slot) continue;
      if (n + 1 < leads[port].size() && (slot > leads[port][n + 1].slot
          || (slot == leads[port][n + 1].slot && !carried(port, slot - 1))))
        return 1'b0;
      lead = leads[port][n].lead;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Loading
  function automatic int open_file(string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    return fd;
  endfunction

  function automatic string rest_of(string line, int words);
    int n, seen;

    n = 0;
    seen = 0;
    while (n < line.len() && seen < words) begin
      while (n < line.len() && line[n] == " ") n++;
      while (n < line.len() && line[n] != " ") n++;
      seen++;
    end
    while (n < line.len() && line[n] == " ") n++;
    return line.substr(n, line.len() - 1);
  endfunction

  function automatic void load_scenario(string folder);
    int     fd, port, kind, ppm, payload, seq_number, mode, offset, length, roffset, rlength, got;
    longint start, count, ppb, when, stamp, first, last, deadline, value;
    logic [31:0] crc;
    string  line, key, label;

    fd = open_file({folder, "/scenario.txt"});
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      got = $sscanf(line, "%s", key);
      case (key)
        "run": begin
          got = $sscanf(line, "%s %d %d %d %d", key, port, start, count, ppb);
          runs[port].push_back('{start: real'(start) / TIME_UNIT, count: count, ppb: ppb, skip: 0, jitter_ps: 0});
        end
        "rxc": begin
          got = $sscanf(line, "%s %d %d %d %d", key, port, when, kind, ppm);
          rxc_events[port].push_back('{time_ps: slot_ps(real'(when) / TIME_UNIT), kind: kind, ppm: ppm});
        end
        "dl": begin
          got = $sscanf(line, "%s %d %d %d %d %d %h %d", key, port, when, stamp, payload, seq_number, crc, mode);
          sends[port].push_back('{send_ps: slot_ps(real'(when) / TIME_UNIT), is_raw: 1'b0, stamp: stamp,
                                  payload: payload, seq_number: seq_number, crc: crc, mode: mode, offset: 0,
                                  length: 0, response_offset: 0, response_length: 0, deadline_ps: 0.0,
                                  label: "downlink", request: -1});
        end
        "raw": begin
          got = $sscanf(line, "%s %d %d %d %d %d %d %d %s", key, port, when, offset, length, roffset, rlength,
                        deadline, label);
          sends[port].push_back('{send_ps: slot_ps(real'(when) / TIME_UNIT), is_raw: 1'b1, stamp: 0, payload: 0,
                                  seq_number: 0, crc: '0, mode: 0, offset: offset, length: length,
                                  response_offset: roffset, response_length: rlength,
                                  deadline_ps: real'(deadline) / TIME_UNIT * sample_ps, label: label,
                                  request: -1});
        end
        "uplink_first": begin
          got = $sscanf(line, "%s %d %d %d", key, port, first, last);
          uplink_first_min[port] = first;
          uplink_first_max[port] = last;
        end
        "uplink_last": begin
          got = $sscanf(line, "%s %d %d", key, port, last);
          uplink_last[port] = last;
        end
        "uplink_fcs": begin
          got = $sscanf(line, "%s %d %d %h", key, port, first, crc);
          uplink_fcs_time[port] = first;
          uplink_fcs[port] = crc;
        end
        "tx_check": begin
          got = $sscanf(line, "%s %d %d %d", key, port, first, last);
          tx_check_first[port] = first;
          tx_check_last[port] = last;
        end
        "impulse": begin
          got = $sscanf(line, "%s %d %d", key, port, stamp);
          impulses.push_back('{port: port, stamp: stamp});
        end
        "gain_hold": begin
          got = $sscanf(line, "%s %d %d %d", key, port, first, last);
          gain_hold[port].push_back(first);
          gain_hold[port].push_back(last);
        end
        "need": needs.push_back(rest_of(line, 1));
        "end": begin
          got = $sscanf(line, "%s %d", key, when);
          end_ps = slot_ps(real'(when) / TIME_UNIT);
        end
        default: fail($sformatf("scenario line not understood: %s", line));
      endcase
    end
    $fclose(fd);
  endfunction

  function automatic void load_expected(string folder);
    int     fd, port, flags, gain0, gain1, slips, block, lead, got;
    longint when, first, last, value;
    string  line, key;

    fd = open_file({folder, "/expected.txt"});
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      got = $sscanf(line, "%s", key);
      case (key)
        "ul": begin
          got = $sscanf(line, "%s %d %d %d %d %d %d %d", key, port, when, flags, gain0, gain1, slips, block);
          uplink[port][when] = '{flags: flags, gain0: gain0, gain1: gain1, slips: slips, block: block};
        end
        "pins_offset": begin
          got = $sscanf(line, "%s %d %d", key, port, value);
          pins_offset[port] = value;
        end
        "lead": begin
          got = $sscanf(line, "%s %d %d %d", key, port, first, lead);
          leads[port].push_back('{slot: first, lead: lead});
        end
        "carry": begin
          got = $sscanf(line, "%s %d %d %d", key, port, first, last);
          carry[port].push_back('{first: first, stop: last});
        end
        "pins": begin
          got = $sscanf(line, "%s %d %d %d", key, port, first, block);
          pins_block[port][first] = block;
        end
        default: fail($sformatf("expected-result line not understood: %s", line));
      endcase
    end
    $fclose(fd);
  endfunction

  // Discipline loop plan of a time test, one entry a master second from the stepping edge
  typedef struct {
    bit present;       // a PPS edge comes in this second
    int error;         // its phase error in ctl cycles
    int state;         // TIME_STATUS state after the second's edge or its absence
    int code;          // DAC code that the loop sends in this second
    bit sent;
    int agreeing;      // TIME_STATUS agreeing
  } second_t;

  second_t time_plan [$];
  int      time_reads [$];     // seconds in whose middle the test reads the time registers
  int      second_cycles;      // master second of the plan, 0 without a plan
  int      loop_slew;
  int      loop_window;

  function automatic void load_time(string path);
    int     fd, got, second, present, error, state, code, sent, agreeing;
    string  line, key;

    fd = open_file(path);
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      got = $sscanf(line, "%s", key);
      case (key)
        "second": got = $sscanf(line, "%s %d", key, second_cycles);
        "slew":   got = $sscanf(line, "%s %d", key, loop_slew);
        "window": got = $sscanf(line, "%s %d", key, loop_window);
        "read": begin
          got = $sscanf(line, "%s %d", key, second);
          time_reads.push_back(second);
        end
        "pps": begin
          got = $sscanf(line, "%s %d %d %d %d %d %d %d", key, second, present, error, state, code, sent, agreeing);
          if (got != 8 || second != time_plan.size()) fail($sformatf("time plan line not understood: %s", line));
          time_plan.push_back('{present: present != 0, error: error, state: state, code: code, sent: sent != 0,
                                 agreeing: agreeing});
        end
        default: fail($sformatf("time plan line not understood: %s", line));
      endcase
    end
    $fclose(fd);
  endfunction

endpackage
