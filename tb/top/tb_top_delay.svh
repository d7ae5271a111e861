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
    bit     after_drop;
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

    // Fix the receive settings of all four channels before the uplinks start
    for (int c = 0; c < 4; c++) list.push_back(write_of(R_RX_MANUAL_GAIN + 16'(c) * 16'h0100, 32'(DELAY_INDEX)));
    for (int c = 0; c < 4; c++) list.push_back(write_of(R_RX_CTRL + 16'(c) * 16'h0100, FIXED_RX_CTRL));
    list.push_back(write_of(R_LOAD_CMD, 32'h1));
    ask(request, 1, number(), list, 20600.0, ANSWER_DUE, "fixed receive settings, boundary load");
    expect_reply(request, 8'h00, list.size());

    // Start both uplinks
    list.delete();
    list.push_back(read_of(R_LOAD_DONE_TIME));
    list.push_back(read_of(R_LOAD_STATUS));
    list.push_back(write_of(R_STREAM, 32'h3));
    ask(request, 1, number(), list, 20800.0, ANSWER_DUE, "settings load time and STREAM of both ports");
    expect_reply(request, 8'h00, list.size());
    expect_entry(request, 1, 8'd0, 32'h0);
    if (answered(request)) delay_settings = longint'(reply_entry(request, 0).data);
    note($sformatf("delay: receive settings loaded at time %0d", delay_settings));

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
    int     open_delay, delay, from, next;
    bit     dropped, changed;

    open       = -1;
    open_delay = 0;
    delay      = 0;
    from       = 0;
    next       = 0;
    dropped    = 1'b0;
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
        dropped = 1'b1;
        delay_drops++;
      end else if (open >= 0 && open <= last) begin
        delay_frames.push_back('{time_field: open - open_delay, open: open, close: c, delay: open_delay,
                                 after_drop: dropped});
        dropped = 1'b0;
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

      // Sequence numbers go up by one, or by two over a dropped frame
      if (previous >= 0) begin
        void'(delay_seen(port, previous, prior));
        if (!(seen.seq_number == prior.seq_number + 1 || (frame.after_drop && seen.seq_number == prior.seq_number + 2)))
          fail($sformatf("delay: port %0d uplink %0d has sequence number %0d after %0d in uplink %0d", port,
                         frame.time_field, seen.seq_number, prior.seq_number, previous));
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
