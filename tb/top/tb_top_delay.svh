// RX_DELAY load tests of the top-level testbench

  localparam logic [15:0] R_UL_FRAMES = 16'h0C00, R_UL_DROPPED = 16'h0C01;
  localparam logic [31:0] FIXED_RX_CTRL = 32'h8C0C;   // DC loop off, IQ override, manual gain
  localparam int          DELAY_INDEX   = 40;         // manual gain index, code 16384
  localparam int          DELAY_CODE    = 16384;
  localparam real         DELAY_TONE    = 200.0;      // pin LSBs
  localparam real         FIRST_LOAD    = 24000.0;    // slot of the first RX_DELAY load request
  localparam real         LOAD_GAP      = 1440.0;     // slots between boundary load requests
  localparam longint      TIMED_GAP     = 720;        // stamps between timed loads

  // A tone of 1,440 port samples on each port's first channel makes the input repeat every 720 stamps
  // instead of every 240, so a frame whose samples are a whole frame period off still shows.
  localparam int          TONE_SAMPLES  = 1440;
  localparam int          INPUT_STAMPS  = 720;

  // Output m carries the sample that crossed at stamp m - 32 and takes R at grid sample 2m + 18, so a
  // load at grid sample 2L acts from the sample that crossed at stamp L - 41.
  localparam longint      TAKE_AHEAD    = 41;

  typedef struct {
    int delay;
    int offset;       // timed load at LOAD_TIME = offset + R mod 240, R the old value, or -1 at a boundary
  } delay_step_t;

  typedef struct {
    longint done;     // LOAD_DONE_TIME
    int     delay;
  } delay_load_t;

  typedef struct {
    longint time_field;
    longint open;     // stamp at which its first sample crossed the port
    longint close;    // stamp at which the next frame opens
    int     delay;
    int     drops;    // short frames dropped since the frame before it
  } delay_frame_t;

  delay_load_t  delay_loads [$];
  delay_frame_t delay_frames [$];
  longint       delay_settings = -1;
  int           delay_counts = -1;
  int           delay_drops;

  function automatic void setup_delay_loads();
    // Leave STREAM to the test, after its settings load
    for (int n = sends[0].size() - 1; n >= 0; n--) if (sends[0][n].label == "STREAM_write") sends[0].delete(n);
    for (int p = 0; p < 2; p++) begin
      uplink_first_min[p] = 0;
      uplink_first_max[p] = 64'h7FFF_FFFF;
      uplink_last[p]      = 0;
    end

    // Put the tone on both ports and keep every uplink sample
    u_trx_a.tone_amplitude = DELAY_TONE;
    u_trx_b.tone_amplitude = DELAY_TONE;
    u_trx_a.tone_period    = TONE_SAMPLES;
    u_trx_b.tone_period    = TONE_SAMPLES;
    u_phy_0.keep_samples   = 1'b1;
    u_phy_1.keep_samples   = 1'b1;
  endfunction

  // Check where a load landed, from the request after it
  function automatic void delay_landed(int request, int delay, longint wanted, int previous);
    longint done, earliest, latest;

    expect_entry(request, 1, 8'd0, 32'h0);
    if (!answered(request)) begin
      fail($sformatf("delay: no LOAD_DONE_TIME for the load of RX_DELAY %0d", delay));
      return;
    end
    done = longint'(reply_entry(request, 0).data);
    if (wanted >= 0) begin
      if (done != wanted)
        fail($sformatf("delay: the timed load of RX_DELAY %0d landed at time %0d, LOAD_TIME is %0d", delay, done,
                       wanted));
    end else if (answered(previous)) begin
      earliest = stamp_of(request_start_ps[previous]);
      latest   = stamp_of(reply_ps[previous]) + FRAME_STAMPS;
      if (done % FRAME_STAMPS != 0 || done < earliest || done > latest)
        fail($sformatf("delay: the boundary load of RX_DELAY %0d landed at time %0d, expected a frame boundary from %0d to %0d", delay, done, earliest, latest));
    end
    delay_loads.push_back('{done: done, delay: delay});
    note($sformatf("delay: RX_DELAY %0d loaded at time %0d", delay, done));
  endfunction

  // Fix the receive settings of all four channels, then start both uplinks
  task automatic start_delay_uplinks();
    entry_t list [$];
    int     request;

    for (int c = 0; c < 4; c++) list.push_back(write_of(R_RX_MANUAL_GAIN + 16'(c) * 16'h0100, 32'(DELAY_INDEX)));
    for (int c = 0; c < 4; c++) list.push_back(write_of(R_RX_CTRL + 16'(c) * 16'h0100, FIXED_RX_CTRL));
    list.push_back(write_of(R_LOAD_CMD, 32'h1));
    ask(request, 1, number(), list, 20600.0, ANSWER_DUE, "fixed receive settings, boundary load");
    expect_reply(request, 8'h00, list.size());

    list.delete();
    list.push_back(read_of(R_LOAD_DONE_TIME));
    list.push_back(read_of(R_LOAD_STATUS));
    list.push_back(write_of(R_STREAM, 32'h3));
    ask(request, 1, number(), list, 20800.0, ANSWER_DUE, "settings load time and STREAM of both ports");
    expect_reply(request, 8'h00, list.size());
    expect_entry(request, 1, 8'd0, 32'h0);
    if (answered(request)) delay_settings = longint'(reply_entry(request, 0).data);
    note($sformatf("delay: receive settings loaded at time %0d", delay_settings));
  endtask

  task automatic test_delay_loads(bit timed);
    entry_t      list [$];
    delay_step_t plan [$];
    int          request, previous, delay;
    longint      load_time, wanted, earliest;
    real         slot;

    // Timed loads land on a frame start (42 + R), on the sample before it or on the one after it. At RX_DELAY 198
    // and 438 a boundary load lands on a frame start too. A cut by 240 there keeps the boundary, so only the header
    // time shows that the frame opened on it took the old R. No step raises R by 240 or more, because the stamp
    // rule then repeats a frame time.
    if (timed) plan = '{'{200, 41}, '{300, 42}, '{301, 43}, '{61, 42}, '{250, 42}, '{130, 43}, '{131, 42},
                         '{130, 41}};
    else plan = '{'{198, -1}, '{200, -1}, '{438, -1}, '{198, -1}, '{286, -1}, '{46, -1}, '{271, -1}, '{438, -1},
                  '{10, -1}, '{102, -1}, '{50, -1}, '{173, -1}, '{271, -1}};

    start_delay_uplinks();

    // Load each RX_DELAY in turn, reading where the one before landed
    delay     = 0;
    previous  = -1;
    wanted    = -1;
    load_time = longint'(FIRST_LOAD / 2.0);
    foreach (plan[k]) begin
      list.delete();
      list.push_back(read_of(R_LOAD_DONE_TIME));
      list.push_back(read_of(R_LOAD_STATUS));
      list.push_back(write_of(R_RX_DELAY, 32'(plan[k].delay)));
      if (timed) begin
        // Take the first time with the wanted place in the frame that leaves the request time to arrive
        earliest  = load_time + TIMED_GAP;
        if (earliest < stamp_of($realtime) + 400) earliest = stamp_of($realtime) + 400;
        load_time = earliest + ((longint'(plan[k].offset + delay) - earliest) % FRAME_STAMPS + FRAME_STAMPS)
                    % FRAME_STAMPS;
        slot      = 2.0 * real'(load_time - 400);
        list.push_back(write_of(R_LOAD_TIME, 32'(load_time)));
        list.push_back(write_of(R_LOAD_CMD, 32'h2));
      end else begin
        slot = FIRST_LOAD + real'(k) * LOAD_GAP;
        list.push_back(write_of(R_LOAD_CMD, 32'h1));
      end
      note($sformatf("delay: RX_DELAY %0d to %0d, %s", delay, plan[k].delay,
                     timed ? $sformatf("timed load at %0d, %0d + R mod 240", load_time, plan[k].offset)
                           : "boundary load"));
      ask(request, 1, number(), list, slot, ANSWER_DUE, $sformatf("RX_DELAY %0d", plan[k].delay));
      expect_reply(request, 8'h00, list.size());
      if (k > 0) delay_landed(request, delay, wanted, previous);
      previous = request;
      wanted   = timed ? load_time : -1;
      delay    = plan[k].delay;
    end

    // Read the last load and the frame counters once its frames are out
    slot = timed ? 2.0 * real'(load_time + 2 * TIMED_GAP) : slot + 2.0 * LOAD_GAP;
    list.delete();
    list.push_back(read_of(R_LOAD_DONE_TIME));
    list.push_back(read_of(R_LOAD_STATUS));
    list.push_back(read_of(R_UL_FRAMES));
    list.push_back(read_of(R_UL_DROPPED));
    list.push_back(read_of(R_UL_FRAMES | PORT_B));
    list.push_back(read_of(R_UL_DROPPED | PORT_B));
    ask(request, 1, number(), list, slot, ANSWER_DUE, "last load and uplink frame counters");
    expect_reply(request, 8'h00, list.size());
    delay_landed(request, delay, wanted, previous);
    delay_counts = request;
    if (answered(request))
      note($sformatf("delay: UL_FRAMES %0d and %0d, UL_DROPPED %0d and %0d", reply_entry(request, 2).data,
                     reply_entry(request, 4).data, reply_entry(request, 3).data, reply_entry(request, 5).data));
  endtask

  // Frames that the loads leave, from the rule that a frame opens on every stamp s with s - R a multiple of 240
  // A frame cut short by the next opening is dropped, and one that runs long is sent with its first 240 samples.
  function automatic void delay_model(longint first, longint last);
    longint open;
    int     open_delay, delay, from, next, dropped;
    bit     changed;

    open       = -1;
    open_delay = 0;
    delay      = 0;
    from       = 0;
    next       = 0;
    dropped    = 0;
    changed    = 1'b0;
    for (longint c = first; c <= last + 2 * FRAME_STAMPS; c++) begin
      while (next < delay_loads.size() && c >= delay_loads[next].done - TAKE_AHEAD) begin
        if (!changed) from = delay;
        changed = delay_loads[next].delay != delay || changed;
        delay   = delay_loads[next].delay;
        next++;
      end
      if ((c - delay) % FRAME_STAMPS != 0) continue;

      if (changed && open >= 0) begin
        string fate;

        if (c - open < FRAME_STAMPS) fate = $sformatf("ends after %0d samples and is dropped", c - open);
        else if (c - open > FRAME_STAMPS) fate = $sformatf("runs to %0d samples and sends its first 240", c - open);
        else fate = "ends on time";
        note($sformatf("delay: RX_DELAY %0d to %0d, uplink %0d %s, the next opens as uplink %0d at stamp %0d", from,
                       delay, open - open_delay, fate, c - delay, c));
      end
      changed = 1'b0;

      if (open >= 0 && c - open < FRAME_STAMPS) begin
        dropped++;
        delay_drops++;
      end else if (open >= 0 && open <= last) begin
        delay_frames.push_back('{time_field: open - open_delay, open: open, close: c, delay: open_delay,
                                 drops: dropped});
        dropped = 0;
      end
      open       = c;
      open_delay = delay;
    end
  endfunction

  function automatic bit delay_seen(int port, longint time_field, output ul_seen_t seen);
    if (port == 0 ? !u_phy_0.ul_seen.exists(time_field) : !u_phy_1.ul_seen.exists(time_field)) return 1'b0;
    seen = port == 0 ? u_phy_0.ul_seen[time_field] : u_phy_1.ul_seen[time_field];
    return 1'b1;
  endfunction

  function automatic logic [47:0] delay_sample(int port, longint time_field, int n);
    return port == 0 ? u_phy_0.ul_samples[time_field][n] : u_phy_1.ul_samples[time_field][n];
  endfunction

  function automatic int delay_kept(int port, longint time_field);
    if (port == 0) return u_phy_0.ul_samples.exists(time_field) ? u_phy_0.ul_samples[time_field].size() : 0;
    return u_phy_1.ul_samples.exists(time_field) ? u_phy_1.ul_samples[time_field].size() : 0;
  endfunction

  function automatic void check_delay_loads();
    longint times [2][$];
    longint first, last;

    foreach (u_phy_0.ul_seen[t]) times[0].push_back(t);
    foreach (u_phy_1.ul_seen[t]) times[1].push_back(t);
    if (times[0].size() == 0 || times[1].size() == 0 || delay_settings < 0 || delay_loads.size() == 0) begin
      fail("delay: no uplink frames, or the load times are unknown");
      return;
    end

    // Expected frames from the first one sent to three frame periods before the end
    first = times[0][0];
    last  = stamp_of(end_ps) - 3 * FRAME_STAMPS;
    if (times[1][0] != first)
      fail($sformatf("delay: the first uplink frames are %0d on port 0 and %0d on port 1", first, times[1][0]));
    if (first + 4 * FRAME_STAMPS > delay_loads[0].done - TAKE_AHEAD)
      fail($sformatf("delay: the first uplink frame is %0d, too late for four frames at RX_DELAY 0 before the load at %0d", first, delay_loads[0].done));
    delay_model(first, last);
    if (delay_frames.size() == 0) begin
      fail("delay: the loads leave no frame to check");
      return;
    end
    note($sformatf("delay: %0d frames expected from uplink %0d to %0d, %0d short frames dropped", delay_frames.size(),
                   delay_frames[0].time_field, delay_frames[delay_frames.size() - 1].time_field, delay_drops));

    for (int p = 0; p < 2; p++) check_delay_port(p, times[p]);
    check_delay_ports();
    check_delay_counts();
  endfunction

  // Check one port's frames against the model and against its own input at RX_DELAY 0
  function automatic void check_delay_port(int port, longint times [$]);
    logic [47:0] reference [INPUT_STAMPS];
    bit          known [INPUT_STAMPS];
    int          index [longint];
    int          missing, unexpected, wrong, references;
    longint      last_time, previous;
    ul_seen_t    seen, prior;
    string       first_missing, first_unexpected;

    foreach (delay_frames[k]) index[delay_frames[k].time_field] = k;
    last_time = delay_frames[delay_frames.size() - 1].time_field;

    // Every frame's time is a multiple of 240 and one the model expects
    unexpected = 0;
    foreach (times[n]) begin
      if (times[n] % FRAME_STAMPS != 0)
        fail($sformatf("delay: port %0d sent uplink %0d, not a multiple of 240", port, times[n]));
      else if (times[n] >= delay_frames[0].time_field && times[n] <= last_time && !index.exists(times[n])) begin
        if (unexpected == 0) first_unexpected = $sformatf("%0d", times[n]);
        unexpected++;
      end
    end
    if (unexpected != 0)
      fail($sformatf("delay: port %0d sent %0d frames that the loads do not leave, the first uplink %s", port,
                     unexpected, first_unexpected));

    // Take the input of one repeat period from the frames at RX_DELAY 0 after the settings load
    references = 0;
    wrong      = 0;
    foreach (delay_frames[k]) begin
      if (delay_frames[k].delay != 0 || delay_frames[k].open < delay_settings + FRAME_STAMPS) continue;
      if (!delay_seen(port, delay_frames[k].time_field, seen) || delay_kept(port, delay_frames[k].time_field)
          != FRAME_STAMPS) continue;
      references++;
      for (int n = 0; n < FRAME_STAMPS; n++) begin
        int at;

        at = int'((delay_frames[k].open + n) % INPUT_STAMPS);
        if (known[at] && reference[at] !== delay_sample(port, delay_frames[k].time_field, n)) wrong++;
        known[at]     = 1'b1;
        reference[at] = delay_sample(port, delay_frames[k].time_field, n);
      end
    end
    foreach (known[at]) begin
      if (!known[at]) begin
        fail($sformatf("delay: port %0d, %0d frames at RX_DELAY 0 do not cover the %0d stamps of the input period",
                       port, references, INPUT_STAMPS));
        return;
      end
    end
    if (wrong != 0)
      fail($sformatf("delay: port %0d, %0d samples differ between frames at RX_DELAY 0 a repeat period apart, so the chain output is not fixed by the input", port, wrong));

    // Each expected frame, with the samples of its stamps
    missing  = 0;
    previous = -1;
    foreach (delay_frames[k]) begin
      delay_frame_t frame;
      int           bad, best, best_shift;

      frame = delay_frames[k];
      if (!delay_seen(port, frame.time_field, seen)) begin
        if (missing == 0)
          first_missing = $sformatf("uplink %0d (RX_DELAY %0d, first sample crossed at stamp %0d)", frame.time_field,
                                    frame.delay, frame.open);
        missing++;
        previous = -1;
        continue;
      end
      if ($test$plusargs("debug_delay"))
        note($sformatf("delay: port %0d uplink %0d, RX_DELAY %0d, opened at stamp %0d, sequence number %0d, sent from %0.3f us", port, frame.time_field, frame.delay, frame.open, seen.seq_number, seen.start_ps / 1.0e6));

      // Header fields
      if (!seen.good || (seen.flags & 7) != 3 || (frame.open >= delay_settings + FRAME_STAMPS
          && (seen.gain0 != DELAY_CODE || seen.gain1 != DELAY_CODE)))
        fail($sformatf("delay: port %0d uplink %0d has flags %0h and gain codes %0d and %0d%s, expected valid channels and %0d", port, frame.time_field, seen.flags, seen.gain0, seen.gain1, seen.good ? "" : " and a bad layout", DELAY_CODE));

      // Sequence numbers go up by one, and by one more for each dropped frame
      if (previous >= 0) begin
        void'(delay_seen(port, previous, prior));
        if (seen.seq_number != prior.seq_number + 1 + frame.drops)
          fail($sformatf("delay: port %0d uplink %0d has sequence number %0d after %0d in uplink %0d, expected %0d", port,
                         frame.time_field, seen.seq_number, prior.seq_number, previous,
                         prior.seq_number + 1 + frame.drops));
        if (seen.start_ps <= prior.start_ps)
          fail($sformatf("delay: port %0d sent uplink %0d before uplink %0d", port, frame.time_field, previous));
      end
      previous = frame.time_field;

      // Samples, against the input at the stamps they carry
      if (frame.open < delay_settings + FRAME_STAMPS) continue;
      if (delay_kept(port, frame.time_field) != FRAME_STAMPS) continue;
      bad = 0;
      for (int n = 0; n < FRAME_STAMPS; n++)
        if (delay_sample(port, frame.time_field, n) !== reference[(frame.open + n) % INPUT_STAMPS]) bad++;
      if (bad == 0) continue;

      // Find the shift that fits best, to say which stamps the frame holds
      best       = -1;
      best_shift = 0;
      for (int shift = 0; shift < INPUT_STAMPS; shift++) begin
        int hits;

        hits = 0;
        for (int n = 0; n < FRAME_STAMPS; n++)
          if (delay_sample(port, frame.time_field, n) === reference[(frame.open + n + shift) % INPUT_STAMPS]) hits++;
        if (hits > best) begin
          best       = hits;
          best_shift = shift;
        end
      end
      if (best_shift > INPUT_STAMPS / 2) best_shift -= INPUT_STAMPS;
      fail($sformatf("delay: port %0d uplink %0d (RX_DELAY %0d): %0d of 240 samples are not those that crossed at stamps %0d to %0d, and %0d fit a shift of %0d stamps", port, frame.time_field, frame.delay, bad, frame.open,
                     frame.open + FRAME_STAMPS - 1, best, best_shift));
    end
    if (missing != 0)
      fail($sformatf("delay: port %0d is missing %0d of %0d expected frames, the first %s", port, missing,
                     delay_frames.size(), first_missing));
    else
      note($sformatf("delay: port %0d sent every one of the %0d expected frames, %0d of them at RX_DELAY 0 give the input", port, delay_frames.size(), references));
  endfunction

  // Each frame leaves once its 240th sample has crossed, and both ports send it in the same frame period
  // A frame that runs long may wait for the next opening, so its latest start counts from there.
  function automatic void check_delay_ports();
    ul_seen_t seen [2];
    real      apart, widest, ready, late, earliest, latest;

    widest   = 0.0;
    earliest = 1.0e12;
    latest   = -1.0e12;
    foreach (delay_frames[k]) begin
      for (int p = 0; p < 2; p++) begin
        if (!delay_seen(p, delay_frames[k].time_field, seen[p])) continue;
        ready = slot_ps(2.0 * real'(delay_frames[k].open + FRAME_STAMPS));
        late  = slot_ps(2.0 * real'(delay_frames[k].close)) + 2.0 * FRAME_GRID * sample_ps;
        if (seen[p].start_ps - ready < earliest) earliest = seen[p].start_ps - ready;
        if (seen[p].start_ps - ready > latest) latest = seen[p].start_ps - ready;
        if (seen[p].start_ps < ready || seen[p].start_ps > late)
          fail($sformatf("delay: port %0d sends uplink %0d from %0.3f us, expected from %0.3f to %0.3f us", p,
                         delay_frames[k].time_field, seen[p].start_ps / 1.0e6, ready / 1.0e6, late / 1.0e6));
      end
      if (!delay_seen(0, delay_frames[k].time_field, seen[0]) || !delay_seen(1, delay_frames[k].time_field, seen[1]))
        continue;
      apart = seen[0].start_ps - seen[1].start_ps;
      if (apart < 0.0) apart = -apart;
      if (apart > widest) widest = apart;
      if (apart > 0.5 * FRAME_GRID * sample_ps)
        fail($sformatf("delay: uplink %0d leaves port 0 at %0.3f us and port 1 at %0.3f us",
                       delay_frames[k].time_field, seen[0].start_ps / 1.0e6, seen[1].start_ps / 1.0e6));
    end
    note($sformatf("delay: frames start %0.3f to %0.3f us after their 240th sample crossed, the two ports within %0.3f us of each other", earliest / 1.0e6, latest / 1.0e6, widest / 1.0e6));
  endfunction

  // The counters hold the frames sent, and a dropped frame counts at most once
  function automatic void check_delay_counts();
    real low_ps, high_ps;
    int  low, high, built, dropped;

    if (!answered(delay_counts)) return;
    low_ps  = request_start_ps[delay_counts] - 2.0 * FRAME_GRID * sample_ps;
    high_ps = reply_ps[delay_counts];
    for (int p = 0; p < 2; p++) begin
      low  = 0;
      high = 1;
      if (p == 0) begin
        foreach (u_phy_0.ul_seen[t]) begin
          if (u_phy_0.ul_seen[t].start_ps < low_ps) low++;
          if (u_phy_0.ul_seen[t].start_ps < high_ps) high++;
        end
      end else begin
        foreach (u_phy_1.ul_seen[t]) begin
          if (u_phy_1.ul_seen[t].start_ps < low_ps) low++;
          if (u_phy_1.ul_seen[t].start_ps < high_ps) high++;
        end
      end
      built   = int'(reply_entry(delay_counts, 2 + 2 * p).data);
      dropped = int'(reply_entry(delay_counts, 3 + 2 * p).data);
      if (dropped > delay_drops || built - dropped < low || built - dropped > high + delay_drops)
        fail($sformatf("delay: port %0d counts %0d frames built and %0d dropped, expected %0d to %0d sent and at most the %0d short frames dropped", p, built, dropped, low, high, delay_drops));
    end
  endfunction

  // Burst of timed loads in one request
  localparam logic [15:0] R_TIME_CMD = 16'h0101, R_TIME_SECONDS = 16'h0102, R_TIME_CYCLES = 16'h0103;
  localparam longint BURST_FRAME = 15120;     // header time of the frame in progress at the first load
  localparam longint FRAME_START = 42;        // a frame starts at the AGC 42 + R stamps after its header time
  localparam int     BURST_SETUP = 3;         // entries ahead of the first load
  localparam int     BURST_GROUP = 6;         // entries per load
  localparam int     BURST_WATCH = 12;        // frame periods from the last load to the last counter read

  // The capture after the first command comes 53.75 stamps after the request's last byte, plus 37 / 12 stamps for
  // each entry of the request, because a request starts only once all its entries have been checked.
  localparam real    BURST_RUN   = 53.75;
  localparam real    BURST_SCAN  = 37.0 / 12.0;

  // Place each capture 3 stamps after its LOAD_TIME. A capture follows its LOAD_CMD by about 5 stamps, so 1.5 to
  // 4.5 stamps keep every command ahead of its load and every load ahead of the next RX_DELAY write.
  localparam real    BURST_MARGIN = 3.0;

  typedef struct {
    int delay;
    int after;        // LOAD_TIME less the frame start at RX_DELAY 0
  } burst_step_t;

  burst_step_t burst_plan [$];
  longint      burst_start;      // frame start at RX_DELAY 0 that the burst begins in
  real         burst_send_ps;
  int          burst_request = -1;
  int          burst_counts [3] = '{-1, -1, -1};

  function automatic longint burst_time(int k);
    return burst_start + longint'(burst_plan[k].after);
  endfunction

  // Loads about 37 stamps apart, each moving the next frame start to 8 to 27 stamps after it
  function automatic void setup_delay_burst();
    real wire_ps;
    int  entries;

    setup_delay_loads();
    if (test_name == "rx_delay_load_burst_seven")
      burst_plan = '{'{11, 2}, '{59, 39}, '{88, 75}, '{138, 112}, '{156, 148}, '{207, 185}, '{232, 221}};
    else
      burst_plan = '{'{17, 3}, '{57, 40}, '{89, 76}, '{137, 113}, '{176, 149}};
    burst_start = BURST_FRAME + FRAME_START;

    // Time the request by the capture after its first command
    entries       = BURST_SETUP + BURST_GROUP * burst_plan.size();
    wire_ps       = real'(8 + 14 + 24 + 8 * entries + 4) * 8000.0;
    burst_send_ps = slot_ps(2.0 * (real'(burst_time(0)) + BURST_MARGIN - BURST_RUN - BURST_SCAN * real'(entries)))
                    - wire_ps;

    // Port 0 carries a downlink frame in all but 55 stamps of each frame period, so the frame that would hold
    // the request back follows it instead. It still arrives about 100 stamps ahead of its first stamp.
    foreach (sends[0][n]) begin
      if (!sends[0][n].is_raw && sends[0][n].send_ps > burst_send_ps - 12.5e6
          && sends[0][n].send_ps < burst_send_ps + wire_ps + 1.0e5) begin
        note($sformatf("burst: downlink %0d on port 0 moves from %0.3f to %0.3f us, behind the burst request",
                       sends[0][n].stamp, sends[0][n].send_ps / 1.0e6, (burst_send_ps + wire_ps + 1.0e5) / 1.0e6));
        sends[0][n].send_ps = burst_send_ps + wire_ps + 1.0e5;
      end
    end
  endfunction

  // Read the last load and the frame counters of both ports
  task automatic burst_counters(int slot_index, real slot, string label);
    entry_t list [$];
    int     request;

    list.push_back(read_of(R_LOAD_DONE_TIME));
    list.push_back(read_of(R_LOAD_STATUS));
    list.push_back(read_of(R_UL_FRAMES));
    list.push_back(read_of(R_UL_DROPPED));
    list.push_back(read_of(R_UL_FRAMES | PORT_B));
    list.push_back(read_of(R_UL_DROPPED | PORT_B));
    ask(request, 1, number(), list, slot, ANSWER_DUE, label);
    expect_reply(request, 8'h00, list.size());
    expect_entry(request, 1, 8'd0, 32'h0);
    burst_counts[slot_index] = request;
    if (answered(request))
      note($sformatf("burst: %s: LOAD_DONE_TIME %0d, UL_FRAMES %0d and %0d, UL_DROPPED %0d and %0d", label,
                     reply_entry(request, 0).data, reply_entry(request, 2).data, reply_entry(request, 4).data,
                     reply_entry(request, 3).data, reply_entry(request, 5).data));
  endtask

  task automatic test_delay_burst();
    entry_t list [$];
    longint last_time;

    last_time = burst_time(burst_plan.size() - 1);
    start_delay_uplinks();
    burst_counters(0, 2.0 * real'(BURST_FRAME - 4 * FRAME_STAMPS), "counters before the burst");
    expect_entry(burst_counts[0], 0, 8'd0, 32'(delay_settings));

    // One request: a master time capture, then for each load its writes, a capture and a read of SCRATCH
    list.push_back(write_of(R_TIME_CMD, 32'h1));
    list.push_back(read_of(R_TIME_SECONDS));
    list.push_back(read_of(R_TIME_CYCLES));
    foreach (burst_plan[k]) begin
      list.push_back(write_of(R_RX_DELAY, 32'(burst_plan[k].delay)));
      list.push_back(write_of(R_LOAD_TIME, 32'(burst_time(k))));
      list.push_back(write_of(R_LOAD_CMD, 32'h2));
      list.push_back(write_of(R_TIME_CMD, 32'h1));
      list.push_back(read_of(R_TIME_CYCLES));
      list.push_back(read_of(R_SCRATCH));
    end
    note($sformatf("burst: %0d timed loads from time %0d to %0d in one request of %0d entries, sent at %0.3f us",
                   burst_plan.size(), burst_time(0), last_time, list.size(), burst_send_ps / 1.0e6));
    foreach (burst_plan[k])
      note($sformatf("burst: RX_DELAY %0d at LOAD_TIME %0d, %0d after the frame start at %0d", burst_plan[k].delay,
                     burst_time(k), burst_plan[k].after, burst_start));
    ask(burst_request, 1, number(), list, slot_of(burst_send_ps), ANSWER_DUE, "burst of timed RX_DELAY loads");
    expect_reply(burst_request, 8'h00, list.size());
    foreach (list[n]) expect_entry(burst_request, n, 8'd0, list[n].data, list[n].operation == OP_WRITE ? '1 : '0);
    foreach (burst_plan[k]) delay_loads.push_back('{done: burst_time(k), delay: burst_plan[k].delay});

    // Read the counters again soon after the burst and after the watch
    burst_counters(1, 2.0 * real'(last_time + 3 * FRAME_STAMPS), "counters after the burst");
    burst_counters(2, 2.0 * real'(last_time + BURST_WATCH * FRAME_STAMPS), "counters at the end");
    expect_entry(burst_counts[1], 0, 8'd0, 32'(last_time));
    expect_entry(burst_counts[2], 0, 8'd0, 32'(last_time));
    delay_counts = burst_counts[2];
  endtask

  // Master time of a capture in the burst response, in 30.72 Msps samples
  function automatic longint burst_sample(int entry, longint seconds);
    return seconds * 30_720_000 + longint'(reply_entry(burst_request, entry).data) * 96 / 125;
  endfunction

  // Uplink frames that start on a port's wire in a span, with the header time of the last good one
  function automatic int uplink_starts(int port, real from_ps, real to_ps, output longint time_field);
    int count;

    count      = 0;
    time_field = -1;
    if (port == 0) begin
      foreach (u_phy_0.tx_log[n])
        if (u_phy_0.tx_log[n].type_code == 1 && u_phy_0.tx_log[n].start_ps >= from_ps
            && u_phy_0.tx_log[n].start_ps < to_ps) count++;
      foreach (u_phy_0.ul_seen[t])
        if (u_phy_0.ul_seen[t].start_ps >= from_ps && u_phy_0.ul_seen[t].start_ps < to_ps) time_field = t;
    end else begin
      foreach (u_phy_1.tx_log[n])
        if (u_phy_1.tx_log[n].type_code == 1 && u_phy_1.tx_log[n].start_ps >= from_ps
            && u_phy_1.tx_log[n].start_ps < to_ps) count++;
      foreach (u_phy_1.ul_seen[t])
        if (u_phy_1.ul_seen[t].start_ps >= from_ps && u_phy_1.ul_seen[t].start_ps < to_ps) time_field = t;
    end
    return count;
  endfunction

  // Each load must land after its own writes and before the next RX_DELAY write
  function automatic void check_burst_landing();
    longint seconds, started, done, wanted;

    if (!answered(burst_request)) begin
      fail("burst: no response to the burst request, so the load times are unknown");
      return;
    end
    seconds = longint'(reply_entry(burst_request, 1).data);
    started = burst_sample(2, seconds);
    note($sformatf("burst: the request is on the wire from %0.3f to %0.3f us (time %0.1f to %0.1f) and starts after master time %0.1f", request_start_ps[burst_request] / 1.0e6, request_end_ps[burst_request] / 1.0e6,
                   slot_of(request_start_ps[burst_request]) / 2.0, slot_of(request_end_ps[burst_request]) / 2.0,
                   real'(started) / 2.0));
    foreach (burst_plan[k]) begin
      wanted = 2 * burst_time(k);
      done    = burst_sample(BURST_SETUP + BURST_GROUP * k + 4, seconds);
      if (done < started) done += 30_720_000;
      note($sformatf("burst: load %0d (RX_DELAY %0d at time %0d): its writes start after master time %0.1f and its command is done by %0.1f", k, burst_plan[k].delay, burst_time(k), real'(started) / 2.0, real'(done) / 2.0));
      if (started >= wanted)
        fail($sformatf("burst: the writes of load %0d start after master time %0.1f, not ahead of its LOAD_TIME %0d",
                       k, real'(started) / 2.0, burst_time(k)));
      if (done <= wanted)
        fail($sformatf("burst: load %0d at time %0d has not landed by master time %0.1f, captured before the next RX_DELAY write", k, burst_time(k), real'(done) / 2.0));
      started = done;
    end
  endfunction

  // From the first boundary after the last load, one uplink frame on each port in every frame period
  function automatic void check_burst_cadence();
    longint open_new, time_field, first_time;
    real    prior_ps, from_ps, to_ps;
    int     count, periods, empty, doubled, wrong, found;
    string  first_bad;
    ul_seen_t seen;

    found = -1;
    foreach (delay_frames[k])
      if (delay_frames[k].time_field == BURST_FRAME && delay_frames[k].delay == burst_plan[burst_plan.size() - 1].delay)
        found = k;
    if (found < 0 || delay_frames[found].drops != burst_plan.size()) begin
      fail($sformatf("burst: the plan does not end one short frame per load before uplink %0d", BURST_FRAME));
      return;
    end
    open_new = delay_frames[found].open;

    for (int p = 0; p < 2; p++) begin
      // First frame after the enable
      first_time = p == 0 ? u_phy_0.first_time : u_phy_1.first_time;
      if (delay_seen(p, first_time, seen) && seen.seq_number != 0)
        fail($sformatf("burst: port %0d starts with uplink %0d, sequence number %0d, expected 0", p, first_time,
                       seen.seq_number));

      // No uplink frame between the one before the burst and the first period on the new boundary
      if (!delay_seen(p, BURST_FRAME - FRAME_STAMPS, seen)) begin
        fail($sformatf("burst: port %0d did not send uplink %0d, the frame before the burst", p,
                       BURST_FRAME - FRAME_STAMPS));
        continue;
      end
      prior_ps = seen.start_ps;
      from_ps   = slot_ps(2.0 * real'(open_new + FRAME_STAMPS));
      count     = uplink_starts(p, prior_ps + 1.0, from_ps, time_field);
      if (count != 0)
        fail($sformatf("burst: port %0d sent %0d uplink frames between uplink %0d at %0.3f us and the first period on the new boundary at %0.3f us", p, count, BURST_FRAME - FRAME_STAMPS, prior_ps / 1.0e6,
                       from_ps / 1.0e6));

      // One frame in every period that ends before the run does, with the next time
      periods = 0;
      empty   = 0;
      doubled = 0;
      wrong   = 0;
      for (int k = 1; slot_ps(2.0 * real'(open_new + (k + 1) * FRAME_STAMPS)) <= end_ps; k++) begin
        from_ps = slot_ps(2.0 * real'(open_new + k * FRAME_STAMPS));
        to_ps   = slot_ps(2.0 * real'(open_new + (k + 1) * FRAME_STAMPS));
        count   = uplink_starts(p, from_ps, to_ps, time_field);
        periods++;
        if (count == 1 && time_field == BURST_FRAME + (k - 1) * FRAME_STAMPS) continue;
        if (count == 0) empty++;
        else if (count > 1) doubled++;
        else wrong++;
        if (empty + doubled + wrong == 1)
          first_bad = $sformatf("%0d uplink frames from %0.3f us%s, expected uplink %0d", count, from_ps / 1.0e6,
                                time_field >= 0 ? $sformatf(", the good one uplink %0d", time_field) : "",
                                BURST_FRAME + (k - 1) * FRAME_STAMPS);
      end
      if (periods < 10)
        fail($sformatf("burst: port %0d, the run covers only %0d frame periods after the last load", p, periods));
      if (empty + doubled + wrong != 0)
        fail($sformatf("burst: port %0d, %0d of %0d frame periods after the last load hold no uplink frame, %0d more than one and %0d one that is not the next good frame (the first period with %s)", p, empty, periods, doubled, wrong, first_bad));
      else
        note($sformatf("burst: port %0d sent one uplink frame with the next time in each of the %0d frame periods from %0.3f us", p, periods, slot_ps(2.0 * real'(open_new + FRAME_STAMPS)) / 1.0e6));
    end
  endfunction

  // Every frame opened is counted as built, and exactly the short frames as dropped
  function automatic void check_burst_counts(int request, int drops, string when);
    real low_ps, high_ps;
    int  low, high, built, dropped;
    longint time_field;

    if (!answered(request)) return;
    low_ps  = request_start_ps[request] - 2.0 * FRAME_GRID * sample_ps;
    high_ps = reply_ps[request];
    for (int p = 0; p < 2; p++) begin
      low     = uplink_starts(p, 0.0, low_ps, time_field);
      high    = uplink_starts(p, 0.0, high_ps, time_field) + 1;
      built   = int'(reply_entry(request, 2 + 2 * p).data);
      dropped = int'(reply_entry(request, 3 + 2 * p).data);
      if (dropped != drops || built - dropped < low || built - dropped > high)
        fail($sformatf("burst: port %0d %s counts %0d frames built and %0d dropped, expected %0d to %0d sent and %0d dropped", p, when, built, dropped, low, high, drops));
    end
  endfunction

  function automatic void check_burst();
    real periods;

    check_burst_landing();
    check_burst_cadence();
    check_burst_counts(burst_counts[0], 0, "before the burst");
    check_burst_counts(burst_counts[1], burst_plan.size(), "after the burst");
    check_burst_counts(burst_counts[2], burst_plan.size(), "at the end");
    if (answered(burst_counts[1]) && answered(burst_counts[2])) begin
      periods = (request_start_ps[burst_counts[2]] - request_start_ps[burst_counts[1]]) / (FRAME_GRID * sample_ps);
      for (int p = 0; p < 2; p++)
        note($sformatf("burst: port %0d, UL_FRAMES up by %0d and UL_DROPPED by %0d in the %0.1f frame periods between the reads after the burst and at the end", p,
                       reply_entry(burst_counts[2], 2 + 2 * p).data - reply_entry(burst_counts[1], 2 + 2 * p).data,
                       reply_entry(burst_counts[2], 3 + 2 * p).data - reply_entry(burst_counts[1], 3 + 2 * p).data,
                       periods));
    end
  endfunction
