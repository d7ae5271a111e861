// Snapshot tests of the top-level testbench

  localparam logic [15:0] R_SNAP_CTRL = 16'h0E00, R_SNAP_START_TIME = 16'h0E01, R_SNAP_LENGTH = 16'h0E02,
                          R_SNAP_CMD = 16'h0E03, R_SNAP_STATUS = 16'h0E04, R_SNAP_FIRST_TIME = 16'h0E05,
                          R_SNAP_CAPTURED = 16'h0E06, R_SNAP_OVERFLOWS = 16'h0E07, R_SNAP_GAPS = 16'h0E08,
                          R_READ_POSITION = 16'h0E84, R_CAPTURE_WORDS = 16'h0E85;
  localparam longint      MEMORY_WORDS       = 64'd1 << 23;
  localparam int          CAPTURE_POOL_WORDS = 16384;
  localparam int          TRIGGER_TIME       = 32'h2;        // SNAP_CTRL trigger 1, start at SNAP_START_TIME
  localparam real         READY_MIN_US       = 200.0;        // LOAD MODE REGISTER after an sdram release
  localparam real         READY_MAX_US       = 202.0;

  // Captures of the running test and the model's words
  typedef struct {
    int     source;      // 0 receive outputs, 1 transmit inputs
    longint start;       // SNAP_START_TIME
    longint length;      // SNAP_LENGTH
    longint first;       // source stamp of the first period in the pool
    longint count;       // source stamps in the pool
    longint shift;       // source stamp of period T less T, without TX_PIPELINE
    int     pool;        // first word in capture_pool
    int     late;        // transmit source: periods by which the buffer read precedes its strobe
  } capture_t;

  typedef struct {
    int          capture;
    int          index;
    longint      seq_number;
    logic [31:0] crc;
  } model_frame_t;

  capture_t     captures [$];
  model_frame_t model_frames [$];
  logic [31:0]  capture_pool [CAPTURE_POOL_WORDS];
  longint       tx_pipeline = -1;
  bit           pool_short;

  function automatic bit snapshot_test(string name);
    return name.len() > 9 && name.substr(0, 8) == "snapshot_";
  endfunction

  function automatic void load_snapshot(string folder);
    int           fd, got, number, source, pool;
    longint       start, length, first, count, shift, seq_number;
    logic [31:0]  crc;
    string        line, key;

    fd = open_file({folder, "/snapshot.txt"});
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      got = $sscanf(line, "%s", key);
      case (key)
        "capture": begin
          got = $sscanf(line, "%s %d %d %d %d %d %d %d %d", key, number, source, start, length, first, count, shift,
                        pool);
          if (got != 9 || number != captures.size() || pool + 3 * count > CAPTURE_POOL_WORDS)
            fail($sformatf("snapshot line not understood: %s", line));
          captures.push_back('{source: source, start: start, length: length, first: first, count: count,
                                shift: shift, pool: pool, late: 0});
        end
        "frame": begin
          got = $sscanf(line, "%s %d %d %d %h", key, number, count, seq_number, crc);
          model_frames.push_back('{capture: number, index: int'(count), seq_number: seq_number, crc: crc});
        end
        default: fail($sformatf("snapshot line not understood: %s", line));
      endcase
    end
    $fclose(fd);
    $readmemh({folder, "/capture.hex"}, capture_pool);
    note($sformatf("%s: %0d captures, %0d model frames", test_name, captures.size(), model_frames.size()));
  endfunction

  // Model word of a capture at a memory offset
  function automatic logic [31:0] capture_word(int k, longint address);
    longint stamp, index;

    stamp = captures[k].start + address / 3 + captures[k].shift
            + (captures[k].source == 1 ? tx_pipeline - captures[k].late : 0);
    index = stamp - captures[k].first;
    if (index < 0 || index >= captures[k].count || (captures[k].source == 1 && tx_pipeline < 0)) begin
      if (!pool_short)
        fail($sformatf("bench: capture %0d needs source stamp %0d, outside the model's %0d to %0d (TX_PIPELINE %0d)",
                       k, stamp, captures[k].first, captures[k].first + captures[k].count - 1, tx_pipeline));
      pool_short = 1'b1;
      return 'x;
    end
    return capture_pool[captures[k].pool + 3 * int'(index) + int'(address % 3)];
  endfunction

  // Word that a read-out must send: the capture's own below its length, else what the SDRAM holds
  // fill -1 takes the SDRAM model's memory now, and a generation number its contents after that restart.
  function automatic logic [31:0] readout_word(int k, int fill, longint address);
    if (k >= 0 && address < 3 * captures[k].length) return capture_word(k, address);
    if (fill < 0) return u_sdram.memory[address];
    return u_sdram.filler(32'(address), 32'(fill));
  endfunction

  // Frame that a read-out sends, MAC header to FCS
  function automatic void snapshot_frame(ref logic [7:0] data [$], input longint seq_number,
                                         input logic [31:0] first_time, input longint offset, input int count,
                                         input int k, input int fill);
    logic [31:0] crc;

    data.delete();
    put_bytes(data, 64'hFFFF_FFFF_FFFF, 6);
    put_bytes(data, 64'h0252_5248_0000, 6);
    put_bytes(data, 64'h88B5_0105_0000, 6);
    put_bytes(data, 64'(seq_number), 4);
    put_bytes(data, 64'(first_time), 4);
    put_bytes(data, 64'h0, 6);
    put_bytes(data, 64'(4 * count), 2);
    put_bytes(data, 64'(offset), 4);
    for (int n = 0; n < count; n++) put_bytes(data, 64'(readout_word(k, fill, (offset + n) % MEMORY_WORDS)), 4);
    while (data.size() < 60) data.push_back(8'h00);
    crc = crc32(data, 0, data.size());
    for (int n = 0; n < 4; n++) data.push_back(crc[8 * n +: 8]);
  endfunction

  function automatic string snapshot_field(int n);
    if (n < 12) return "MAC address";
    if (n < 18) return "EtherType, version, type, channel pair or flags";
    if (n < 22) return "sequence number";
    if (n < 26) return "time";
    if (n < 32) return "gain codes or slip count";
    if (n < 34) return "payload length";
    if (n < 38) return "word offset";
    return "payload, padding or FCS";
  endfunction

  // Check the bench's packing against the model's frames
  function automatic void check_packing();
    logic [7:0]  data [$];
    logic [31:0] crc;
    int          k, count;

    foreach (model_frames[n]) begin
      k     = model_frames[n].capture;
      count = 3 * int'(captures[k].length) - 96 * model_frames[n].index;
      if (count > 96) count = 96;
      snapshot_frame(data, model_frames[n].seq_number, 32'(captures[k].start), 96 * model_frames[n].index, count, k,
                     -1);
      crc = {data[data.size() - 1], data[data.size() - 2], data[data.size() - 3], data[data.size() - 4]};
      if (crc !== model_frames[n].crc)
        fail($sformatf("bench: snapshot frame %0d of capture %0d packs to FCS %h, the model's is %h",
                       model_frames[n].index, k, crc, model_frames[n].crc));
    end
  endfunction

  // Compare every snapshot frame from first_frame on, byte for byte, with the frames of one read-out
  // A read-out ended early may stop anywhere, and its last frame may be short. The sequence number is the
  // frame's place among all snapshot frames of the run, because no snapshot test resets eth_tx.
  function automatic int check_readout(string what, int first_frame, longint offset, longint length,
                                       logic [31:0] first_time, int k, int fill, bit complete);
    logic [7:0] want [$];
    longint     done;
    int         at, count, most, frames;

    done   = 0;
    frames = u_phy_0.snapshot_first.size() - first_frame;
    for (int f = first_frame; f < u_phy_0.snapshot_first.size(); f++) begin
      at    = u_phy_0.snapshot_first[f];
      count = int'({u_phy_0.snapshot_bytes[at + 32], u_phy_0.snapshot_bytes[at + 33]}) / 4;
      most  = length - done > 96 ? 96 : int'(length - done);
      if (count > most || count == 0
          || (count < most && (complete || f + 1 < u_phy_0.snapshot_first.size()))) begin
        fail($sformatf("%s: snapshot frame %0d carries %0d words, expected %0d", what, f - first_frame, count, most));
        return frames;
      end
      snapshot_frame(want, f, first_time, (offset + done) % MEMORY_WORDS, count, k, fill);
      if (u_phy_0.snapshot_length[f] != want.size()) begin
        fail($sformatf("%s: snapshot frame %0d has %0d bytes, expected %0d", what, f - first_frame,
                       u_phy_0.snapshot_length[f], want.size()));
        return frames;
      end
      foreach (want[n]) begin
        if (u_phy_0.snapshot_bytes[at + n] !== want[n]) begin
          fail($sformatf("%s: snapshot frame %0d (offset %0d), byte %0d (%s) is %02h, expected %02h", what,
                         f - first_frame, (offset + done) % MEMORY_WORDS, n, snapshot_field(n),
                         u_phy_0.snapshot_bytes[at + n], want[n]));
          return frames;
        end
      end
      done += count;
    end
    if (complete && done != length)
      fail($sformatf("%s: %0d snapshot frames carry %0d words, expected %0d", what, frames, done, length));
    else
      note($sformatf("%s: %0d snapshot frames with %0d words equal the expected frames", what, frames, done));
    return frames;
  endfunction

  // Place the transmit source's buffer read against the capture strobe
  // The documents say that the jitter buffers present their outputs at the even strobe, but not whether the
  // read of that strobe or of the one before is presented. The bench takes the read of the strobe itself and
  // accepts the one before when every word then agrees.
  function automatic void place_transmit(int k);
    longint words;
    bit     same [2];

    if (captures[k].source != 1) return;
    words = 3 * captures[k].length;
    for (int late = 0; late < 2; late++) begin
      captures[k].late = late;
      same[late] = 1'b1;
      for (longint w = 0; w < words && same[late]; w++) same[late] = u_sdram.memory[w] === capture_word(k, w);
    end
    captures[k].late = same[0] || !same[1] ? 0 : 1;
    note($sformatf("capture %0d: period T holds the samples played at stamp T - %0d, read %s", k,
                   -(captures[k].shift + tx_pipeline - captures[k].late),
                   captures[k].late == 0 ? "at its strobe" : "one period before its strobe"));
  endfunction

  // Compare the words in the SDRAM with the model's words of a capture
  function automatic void check_capture_memory(int k, string what);
    longint words, bad, first_bad;

    words = 3 * captures[k].length;
    bad   = 0;
    for (longint w = 0; w < words; w++) begin
      if (u_sdram.memory[w] !== capture_word(k, w)) begin
        if (bad == 0) first_bad = w;
        bad++;
      end
    end
    if (bad != 0)
      fail($sformatf("%s: %0d of %0d captured words differ from the model's, the first word %0d (period %0d) is %08h, expected %08h",
                     what, bad, words, first_bad, captures[k].start + first_bad / 3, u_sdram.memory[first_bad],
                     capture_word(k, first_bad)));
    else
      note($sformatf("%s: the %0d captured words in the SDRAM equal the model's", what, words));
  endfunction

  // Gap frames on port 0: one at most after each uplink frame, inside its frame period, 431 bytes at most
  function automatic void check_gap_rules(output int uplinks, output int responses, output int snapshots);
    real       period_ps, byte_ps, first_start, drift;
    int        since_uplink;
    received_t frame, last_uplink;

    period_ps    = FRAME_GRID * sample_ps;
    byte_ps      = 8000.0;
    uplinks      = 0;
    responses    = 0;
    snapshots    = 0;
    since_uplink = 0;
    foreach (u_phy_0.tx_log[n]) begin
      frame = u_phy_0.tx_log[n];
      if (frame.type_code == 1) begin
        if (uplinks == 0) first_start = frame.start_ps;
        drift = frame.start_ps - first_start - real'(uplinks) * period_ps;
        if (drift > 16.0 * byte_ps || drift < -16.0 * byte_ps)
          fail($sformatf("gap frames: uplink frame %0d starts %0.1f byte times off the cadence", uplinks,
                         drift / byte_ps));
        uplinks++;
        last_uplink  = frame;
        since_uplink = 0;
        continue;
      end
      if (frame.type_code == 4) responses++;
      if (frame.type_code == 5) snapshots++;
      if (frame.length > 431)
        fail($sformatf("gap frames: a frame of type %0d and %0d bytes", frame.type_code, frame.length));
      if (uplinks == 0) continue;
      since_uplink++;
      if (since_uplink > 1) fail($sformatf("gap frames: %0d gap frames after one uplink frame", since_uplink));
      if (frame.end_ps + 12.0 * byte_ps > last_uplink.start_ps + 1953.0 * byte_ps + byte_ps)
        fail($sformatf("gap frames: a frame of type %0d ends %0.1f byte times after the uplink start, past 1,953",
                       frame.type_code, (frame.end_ps + 12.0 * byte_ps - last_uplink.start_ps) / byte_ps));
    end
  endfunction

  // Arm capture k on its start time
  task automatic arm_capture(int k, real slot);
    entry_t list [$];
    int     request;

    list.push_back(read_of(R_TX_PIPELINE));
    list.push_back(read_of(R_READ_STATUS));
    list.push_back(write_of(R_SNAP_CTRL, TRIGGER_TIME | 32'(captures[k].source)));
    list.push_back(write_of(R_SNAP_START_TIME, 32'(captures[k].start)));
    list.push_back(write_of(R_SNAP_LENGTH, 32'(captures[k].length)));
    list.push_back(write_of(R_SNAP_CMD, 32'h1));
    list.push_back(read_of(R_SNAP_STATUS));
    ask(request, 1, number(), list, slot, ANSWER_DUE, $sformatf("arm capture %0d", k));
    expect_reply(request, 8'h00, list.size());
    expect_entry(request, 1, 8'd0, 32'h8, 32'h1B);
    expect_entry(request, 6, 8'd0, 32'h1, 32'h707);
    if (!answered(request)) return;
    tx_pipeline = longint'(reply_entry(request, 0).data[15:0]);
    if (reply_time[request] >= captures[k].start)
      fail($sformatf("bench: capture %0d armed at time %0d, not before its start %0d", k, reply_time[request],
                     captures[k].start));
    note($sformatf("capture %0d of %0d periods armed for time %0d, answered at time %0d, TX_PIPELINE %0d", k,
                   captures[k].length, captures[k].start, reply_time[request], tx_pipeline));
  endtask

  // Start a read-out and return the index of its first frame
  task automatic start_readout(output int first_frame, input longint offset, input longint length, input real slot,
                               input string what);
    entry_t list [$];
    int     request;

    first_frame = u_phy_0.snapshot_first.size();
    list.push_back(write_of(R_READ_OFFSET, 32'(offset)));
    list.push_back(write_of(R_READ_LENGTH, 32'(length)));
    list.push_back(write_of(R_READ_CMD, 32'h1));
    list.push_back(read_of(R_READ_STATUS));
    ask(request, 1, number(), list, slot, ANSWER_DUE, what);
    expect_reply(request, 8'h00, list.size());
    expect_entry(request, 3, 8'd0, 32'h1, 32'h3);
  endtask

  // Wait until port 0 has sent a number of snapshot frames, or for a limit
  task automatic wait_frames(int count, real limit_ps);
    while (u_phy_0.snapshot_first.size() < count && $realtime < limit_ps) begin
      if (end_ps < $realtime + 5.0e6) end_ps = $realtime + 5.0e6;
      #(1us);
    end
  endtask

  // Statuses after a capture, and after its whole read-out from word 0 when read_out is set
  task automatic capture_done(output int request, input int k, input bit read_out, input bit gaps,
                              input string what);
    entry_t list [$];

    list.push_back(read_of(R_READ_STATUS));
    list.push_back(read_of(R_READ_POSITION));
    list.push_back(read_of(R_CAPTURE_WORDS));
    list.push_back(read_of(R_SNAP_STATUS));
    list.push_back(read_of(R_SNAP_CAPTURED));
    list.push_back(read_of(R_SNAP_FIRST_TIME));
    list.push_back(read_of(R_SNAP_OVERFLOWS));
    list.push_back(read_of(R_SNAP_GAPS));
    ask(request, 1, number(), list, slot_of($realtime), ANSWER_DUE, what);
    expect_reply(request, 8'h00, list.size());
    expect_entry(request, 0, 8'd0, 32'h8, 32'h1B);
    if (read_out) expect_entry(request, 1, 8'd0, 32'(3 * captures[k].length));
    expect_entry(request, 2, 8'd0, 32'(3 * captures[k].length));
    expect_entry(request, 3, 8'd0, gaps ? 32'h403 : 32'h3, 32'h707);
    expect_entry(request, 4, 8'd0, 32'(captures[k].length));
    expect_entry(request, 5, 8'd0, 32'(captures[k].start));
    expect_entry(request, 6, 8'd0, 32'h0);
    if (!gaps) expect_entry(request, 7, 8'd0, 32'h0);
  endtask

  // Capture k and its whole read-out, which starts while the capture runs
  task automatic capture_and_read(int k, real arm_slot, string what);
    int first_frame, request;

    arm_capture(k, arm_slot);
    start_readout(first_frame, 0, 3 * captures[k].length, 2.0 * captures[k].start + 200.0,
                  $sformatf("read-out of %s", what));
    wait_frames(first_frame + int'((3 * captures[k].length + 95) / 96),
                slot_ps(2.0 * captures[k].start + 1200.0 * real'(3 * captures[k].length) / 96.0 + 4000.0));

    // Take the memory before anything else writes it
    #(5us);
    place_transmit(k);
    check_capture_memory(k, what);
    capture_done(request, k, 1'b1, 1'b0, $sformatf("statuses after %s", what));
    void'(check_readout($sformatf("read-out of %s", what), first_frame, 0, 3 * captures[k].length,
                        32'(captures[k].start), k, -1, 1'b1));
  endtask

  // snapshot_stream: a capture of each source and its read-out while all four channels stream
  task automatic test_snapshot_stream();
    check_packing();
    capture_and_read(0, 21000.0, "the receive capture");
    capture_and_read(1, slot_of($realtime), "the transmit capture");
  endtask

  // sdram reset inside one request, with READ_STATUS read from the first cycle after the release
  task automatic sdram_reset(output real release_ps, input logic [31:0] status_before,
                             input logic [31:0] status_after, input logic [2:0] state, input string what);
    entry_t list [$];
    int     request, release_at;
    real    rise;

    list.push_back(read_of(R_READ_STATUS));
    list.push_back(write_of(R_RESET_CTRL, 32'h4));
    repeat (2) list.push_back(read_of(R_READ_STATUS));
    release_at = list.size();
    list.push_back(write_of(R_RESET_CTRL, 32'h0));
    repeat (24) list.push_back(read_of(R_READ_STATUS));
    list.push_back(read_of(R_READ_POSITION));
    list.push_back(read_of(R_CAPTURE_WORDS));
    list.push_back(read_of(R_SNAP_STATUS));
    list.push_back(write_of(R_SNAP_CMD, 32'h1));
    list.push_back(read_of(R_SNAP_STATUS));
    ask(request, 1, number(), list, slot_of($realtime), ANSWER_DUE, what);
    expect_reply(request, 8'h00, list.size());
    expect_entry(request, 0, 8'd0, status_before, 32'h1F);
    for (int n = 2; n < 4; n++) expect_entry(request, n, 8'd1, 32'h0);
    expect_entry(request, release_at, 8'd0, 32'h0);
    expect_release(request, release_at + 1, 24, status_after, '1, 4, what);
    expect_entry(request, release_at + 25, 8'd0, 32'h0);
    expect_entry(request, release_at + 26, 8'd0, 32'h0);
    expect_entry(request, release_at + 27, 8'd0, 32'(state), 32'h7);

    // An arm while the SDRAM runs its power-up sequence is refused
    expect_entry(request, release_at + 29, 8'd0, 32'h100, 32'h100);
    expect_quick(request, 1.0 * list.size());
    release_ps = -1.0;
    if (!reset_span(D_SDRAM, request_start_ps[request], rise, release_ps) || release_ps >= end_ps) begin
      fail($sformatf("%s: no sdram reset and release seen", what));
      return;
    end
    note($sformatf("%s: sdram reset from %0.3f to %0.3f us, the request sent at %0.3f us and answered %0.2f us after it",
                   what, rise / 1.0e6, release_ps / 1.0e6, request_start_ps[request] / 1.0e6,
                   answered(request) ? run_us(request) : -1.0));
  endtask

  // READ_STATUS.ready still clear near the end of the power-up sequence, and LOAD MODE REGISTER at the pins
  // The arm that follows 215 us after the release reads the ready bit set.
  task automatic check_ready(real release_ps, string what);
    entry_t list [$];
    int     request;
    real    lmr_us;

    list.push_back(read_of(R_READ_STATUS));
    ask(request, 1, number(), list, slot_of(release_ps + 190.0e6), ANSWER_DUE, $sformatf("%s, 190 us on", what));
    expect_entry(request, 0, 8'd0, 32'h0, 32'h8);
    wait_slot(slot_of(release_ps + 205.0e6));
    lmr_us = (u_sdram.t_ready * 1.0e3 - release_ps) / 1.0e6;
    if (u_sdram.state.name() != "READY" || lmr_us < READY_MIN_US || lmr_us > READY_MAX_US)
      fail($sformatf("%s: LOAD MODE REGISTER %0.3f us after the release, expected %0.0f to %0.0f us", what, lmr_us,
                     READY_MIN_US, READY_MAX_US));
    else
      note($sformatf("%s: LOAD MODE REGISTER %0.3f us after the release", what, lmr_us));
  endtask

  // snapshot_sdram_reset: an sdram reset in a capture, another in a read-out, then a capture compared in full
  task automatic test_snapshot_sdram_reset();
    entry_t list [$];
    int     request, first_frame, frames, fill;
    real    release_ps;

    check_packing();

    // Reset in a capture that starts at once and runs past the end of the test
    list.push_back(write_of(R_SNAP_CTRL, 32'h0));
    list.push_back(write_of(R_SNAP_LENGTH, 32'd100000));
    list.push_back(write_of(R_SNAP_CMD, 32'h1));
    list.push_back(read_of(R_SNAP_STATUS));
    ask(request, 1, number(), list, 21000.0, ANSWER_DUE, "arm a long capture");
    expect_entry(request, 3, 8'd0, 32'h2, 32'h307);
    wait_slot(22000.0);
    sdram_reset(release_ps, 32'h8, 32'h0, 3'd4, "sdram reset in a capture");
    if (release_ps < 0.0) return;
    check_ready(release_ps, "sdram reset in a capture");

    // Reset in a read-out that runs on past a short capture
    arm_capture(0, slot_of(release_ps + 215.0e6));
    wait_slot(2.0 * (captures[0].start + captures[0].length) + 200.0);
    fill = int'(u_sdram.generation);
    start_readout(first_frame, 0, 3000, slot_of($realtime), "a long read-out");
    wait_frames(first_frame + 3, $realtime + 4000.0 * sample_ps);
    sdram_reset(release_ps, 32'h9, 32'h4, 3'd3, "sdram reset in a read-out");
    if (release_ps < 0.0) return;

    // The frames stop, and those sent carry the capture and then the old contents
    #(60us);
    frames = check_readout("the read-out ended by the sdram reset", first_frame, 0, 3000, 32'(captures[0].start), 0,
                           fill, 1'b0);
    if (frames < 3)
      fail($sformatf("the read-out ended by the sdram reset sent %0d frames, expected the 3 of the capture at least",
                     frames));
    check_ready(release_ps, "sdram reset in a read-out");
    if (u_phy_0.snapshot_first.size() != first_frame + frames)
      fail("snapshot frames sent after the read-out ended by the sdram reset");

    // A new capture and its read-out compare in full
    capture_and_read(1, slot_of(release_ps + 215.0e6), "the capture after the resets");
  endtask

  // Channel fields of period k from the SDRAM, channel 0 first
  function automatic logic [23:0] memory_channel(longint k, int channel);
    logic [95:0] period;

    period = {u_sdram.memory[3 * k], u_sdram.memory[3 * k + 1], u_sdram.memory[3 * k + 2]};
    return period[95 - 24 * channel -: 24];
  endfunction

  function automatic logic [23:0] model_channel(int capture, longint k, int channel);
    logic [95:0] period;

    period = {capture_word(capture, 3 * k), capture_word(capture, 3 * k + 1), capture_word(capture, 3 * k + 2)};
    return period[95 - 24 * channel -: 24];
  endfunction

  // snapshot_clock_stop: DATA_CLK B stops and returns inside a capture of the receive outputs
  // While sample port B is held in reset its chains give no samples, so channels 2 and 3 are stored as zero.
  // Chain input n is valid when the port is out of reset at grid time n, and output m, with input 2m as its
  // newest, fills period m + 13. The bench allows GAP_BAND periods either way for the valid's own pipeline.
  localparam int GAP_BAND = 3;

  task automatic test_snapshot_clock_stop();
    int     request, bad, zero_periods;
    longint gap_first, gap_last, gaps, first_bad;
    real    rise, fall;
    bit     in_gap, at_edge;

    arm_capture(0, 21000.0);
    wait_slot(2.0 * (captures[0].start + captures[0].length) + 300.0);
    capture_done(request, 0, 1'b0, 1'b1, "statuses after the capture across the clock stop");
    if (!reset_span(D_PORT_B, traffic_ps, rise, fall) || fall >= end_ps) begin
      fail("sample port B was not reset and released in the capture");
      return;
    end
    gap_first = longint'($ceil(slot_of(rise) / 2.0)) + 13;
    gap_last  = longint'($floor(slot_of(fall) / 2.0)) + 13;
    note($sformatf("sample port B in reset from slot %0.1f to %0.1f, so periods %0d to %0d lack channels 2 and 3",
                   slot_of(rise), slot_of(fall), gap_first, gap_last));

    // Port A throughout, port B as the model away from the reset and zero inside it
    bad          = 0;
    zero_periods = 0;
    for (longint k = 0; k < captures[0].length; k++) begin
      longint period;

      period = captures[0].start + k;
      in_gap = period >= gap_first + GAP_BAND && period <= gap_last - GAP_BAND;
      at_edge = period > gap_first - GAP_BAND && period < gap_last + GAP_BAND && !in_gap;
      if (memory_channel(k, 2) == '0 && memory_channel(k, 3) == '0) zero_periods++;
      for (int c = 0; c < 4; c++) begin
        logic [23:0] got, want;

        got  = memory_channel(k, c);
        want = c >= 2 && in_gap ? '0 : model_channel(0, k, c);
        if (got === want || (c >= 2 && at_edge && got == '0)) continue;
        if (bad == 0)
          fail($sformatf("the capture across the clock stop: period %0d channel %0d is %s, expected %s%s", period, c,
                         iq_text(got), iq_text(want), c >= 2 && at_edge ? " or zero" : ""));
        bad++;
      end
    end
    if (bad == 0)
      note($sformatf("the capture across the clock stop: %0d periods as the model, %0d with channels 2 and 3 zero",
                     captures[0].length, zero_periods));

    // SNAP_GAPS counts the periods stored with a missing sample
    if (!answered(request)) return;
    gaps = reply_entry(request, 7).data;
    if (gaps < gap_last - gap_first + 1 - 2 * GAP_BAND || gaps > gap_last - gap_first + 1 + 2 * GAP_BAND)
      fail($sformatf("SNAP_GAPS reads %0d after the clock stop, expected %0d within %0d", gaps,
                     gap_last - gap_first + 1, 2 * GAP_BAND));
    else
      note($sformatf("SNAP_GAPS reads %0d, the port reset spans %0d periods", gaps, gap_last - gap_first + 1));
  endtask
