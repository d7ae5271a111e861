// Transceiver sample port

module rrh_sample_port
  import rrh_pkg::*;
  import rrh_sport_pkg::*;
#(
  parameter int unsigned FOLD = FOLD_G8
) (
  // dsp side
  input  logic            clk,
  input  logic            rst,
  input  logic            monitor_rst,       // power-up only
  input  grid_t           grid,

  input  reg_req_t        reg_req,
  output reg_rsp_t        reg_rsp,

  // trx side, from the I/O cells
  input  logic            trx_clk,
  input  logic            trx_rst,
  input  logic            trx_monitor_rst,   // power-up only
  input  logic [11:0]     rx_rise,
  input  logic [11:0]     rx_fall,
  input  logic            rx_frame_rise,
  input  logic            rx_frame_fall,
  output logic [11:0]     tx_rise,
  output logic [11:0]     tx_fall,
  output logic            tx_frame_rise,
  output logic            tx_frame_fall,

  // Receive streams, 30.72 Msps
  output logic [1:0]      rx_valid,
  output iq12_t [1:0]     rx_data,

  // Transmit streams, 30.72 Msps
  input  logic [1:0]      tx_valid,
  input  iq12_t [1:0]     tx_data,

  // Clock monitor and phase
  output logic            lost,              // streams not valid, port held or restarting
  output logic            hold,              // clock lost, holds the port's resets
  output logic [15:0]     phase,             // lead, eighths of a sample
  output logic [3:0]      slot,              // kept, running, tracked step

  // Slot rule, shared with the other port
  input  frame_marks_t    marks,
  output port_report_t    report,
  input  slot_state_t     state,

  // Slips, at the first sample of a frame
  output logic            slip,
  output logic            slip_repeat,
  output logic [15:0]     slip_count
);

  if (FOLD < 3) begin : g_fold_check
    $error("rrh_sample_port needs at least three dsp cycles per sample");
  end

  localparam int unsigned STORE   = 16;
  localparam int unsigned READY_W = 10;

  logic last_phase, in_reset, rst_seen, trx_in_reset;

  assign last_phase = grid.phase == 2'(FOLD - 1);

  // Turn the port resets into levels for the logic that runs through them
  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_reset <= 1'b1;
    else     in_reset <= 1'b0;
  end

  always_ff @(posedge trx_clk or posedge trx_rst) begin
    if (trx_rst) trx_in_reset <= 1'b1;
    else         trx_in_reset <= 1'b0;
  end

  rrh_sync #(.RESET_VALUE(1'b1)) u_rst_seen (.clk(clk), .rst(monitor_rst), .d(in_reset), .q(rst_seen));

  // Grid toggle and index for the phase readings
  // Both change at the dsp edge that starts a sample.
  logic [TAG_W-1:0] index_next;
  logic             grid_toggle;

  assign index_next = grid.now[TAG_W-1:0] + TAG_W'(last_phase);

  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) grid_toggle <= 1'b0;
    else             grid_toggle <= index_next[0];
  end

  logic             toggle_rise, toggle_fall, held, reset_seen, trx_reset_any;
  logic [TAG_W-1:0] grid_index;

  rrh_sync u_toggle_rise (.clk(trx_clk), .rst(trx_monitor_rst), .d(grid_toggle), .q(toggle_rise));

  // Sample the toggle on the falling edge without a reset
  // The monitor reset is released on the rising edge, so resetting these
  // flops would add a path from one DATA_CLK edge to the other. Their
  // configuration value is the reset value.
  rrh_sync u_toggle_fall (.clk(~trx_clk), .rst(1'b0), .d(grid_toggle), .q(toggle_fall));

  rrh_gray_sync #(.WIDTH(TAG_W)) u_grid_index (
    .source_clk   (clk),
    .source_rst   (monitor_rst),
    .source_count (index_next),
    .target_clk   (trx_clk),
    .target_rst   (trx_monitor_rst),
    .target_count (grid_index)
  );

  assign trx_reset_any = trx_in_reset | in_reset;

  rrh_sync #(.RESET_VALUE(1'b1)) u_held  (.clk(trx_clk), .rst(trx_monitor_rst), .d(hold),          .q(held));
  rrh_sync #(.RESET_VALUE(1'b1)) u_reset (.clk(trx_clk), .rst(trx_monitor_rst), .d(trx_reset_any), .q(reset_seen));

  // trx side
  logic      entry_valid, entry_ready, launch_valid, launch_pop, release_toggle;
  rx_entry_t entry;
  tx_entry_t launch;

  rrh_sport_trx u_trx (
    .clk            (trx_clk),
    .rst            (trx_rst),
    .monitor_rst    (trx_monitor_rst),
    .rx_rise        (rx_rise),
    .rx_fall        (rx_fall),
    .rx_frame_rise  (rx_frame_rise),
    .tx_rise        (tx_rise),
    .tx_fall        (tx_fall),
    .tx_frame_rise  (tx_frame_rise),
    .tx_frame_fall  (tx_frame_fall),
    .toggle_rise    (toggle_rise),
    .toggle_fall    (toggle_fall),
    .grid_index     (grid_index),
    .held           (held),
    .reset_seen     (reset_seen),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .launch_valid   (launch_valid),
    .launch         (launch),
    .launch_pop     (launch_pop),
    .release_toggle (release_toggle)
  );

  // The frame strobe's falling-edge sample is not needed, the rising one marks the channel
  logic unused_frame_fall;

  assign unused_frame_fall = rx_frame_fall;

  // Sample FIFOs in LUT RAM
  logic                     received_valid, written_valid, written_ready;
  rx_entry_t                received;
  tx_entry_t                written;
  logic [$clog2(STORE):0]   unused_rx_write_level, unused_rx_read_level, unused_tx_write_level, unused_tx_read_level;
  logic                     unused_entry_ready;

  // Write receive entries on the rising trx edge
  // A port sample is written at the first rising edge of the port sample
  // after next, so a clock that stops at the start of a port sample leaves
  // the one two before it unwritten.
  rrh_async_fifo #(.WIDTH($bits(rx_entry_t)), .DEPTH(STORE), .BLOCK_RAM(1'b0)) u_rx_fifo (
    .write_clk      (trx_clk),
    .write_rst      (trx_rst),
    .write_valid    (entry_valid),
    .write_data     (entry),
    .write_ready    (entry_ready),
    .write_level    (unused_rx_write_level),
    .write_commit   (1'b0),
    .write_rollback (1'b0),
    .read_clk       (clk),
    .read_rst       (rst),
    .read_valid     (received_valid),
    .read_data      (received),
    .read_ready     (1'b1),
    .read_level     (unused_rx_read_level)
  );

  rrh_async_fifo #(.WIDTH($bits(tx_entry_t)), .DEPTH(STORE), .BLOCK_RAM(1'b0)) u_tx_fifo (
    .write_clk      (clk),
    .write_rst      (rst),
    .write_valid    (written_valid),
    .write_data     (written),
    .write_ready    (written_ready),
    .write_level    (unused_tx_write_level),
    .write_commit   (1'b0),
    .write_rollback (1'b0),
    .read_clk       (trx_clk),
    .read_rst       (trx_rst),
    .read_valid     (launch_valid),
    .read_data      (launch),
    .read_ready     (launch_pop),
    .read_level     (unused_tx_read_level)
  );

  // Release of the loss hold from the trx side
  logic release_synced, release_last;

  rrh_sync u_release (.clk(clk), .rst(monitor_rst), .d(release_toggle), .q(release_synced));

  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) release_last <= 1'b0;
    else             release_last <= release_synced;
  end

  // Store received entries by port sample count
  // An entry must be stored at least one sample before its slot is read.
  // One held in the I/O cells by a clock stop is written only after the
  // clock returns, and could then reach the store just before or just after
  // its slot is read. Mark it bad by its age instead, because an entry on
  // time is stored less than 4 samples after the grid index seen at its
  // first edge.
  localparam logic [TAG_W-1:0] LATE_AGE = TAG_W'(5);

  // Stored fields of an entry
  typedef struct packed {
    iq12_t [1:0]      data;
    logic [TAG_W-1:0] x0;
    logic [TAG_W-1:0] x2;
    logic [TAG_W-1:0] seq;
    logic [3:0]       mask;
    logic             anomaly;    // anomaly or grid index jump
  } stored_t;

  // Fields kept a cycle longer for the ready sample
  typedef struct packed {
    logic [TAG_W-1:0] x0;
    logic [TAG_W-1:0] x2;
    logic [TAG_W-1:0] seq;
    logic [3:0]       mask;
    logic             ready;
  } arrival_t;

  stored_t          store [STORE];
  arrival_t         drained;
  logic             drained_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) drained_valid <= 1'b0;
    else     drained_valid <= received_valid;
  end

  always_ff @(posedge clk) begin
    drained <= {received.x0, received.x2, received.seq, received.mask, received.ready};
    if (received_valid) begin
      store[received.seq[$clog2(STORE)-1:0]] <= {received.data, received.x0, received.x2, received.seq,
                                                  received.mask, received.anomaly};
    end
  end

  // Mark late entries a cycle after the store write
  // The age compare behind the FIFO's LUT RAM read is too slow for the
  // store's write port, so each late flag is written into its own register
  // a cycle later. A slot read in that cycle takes the flag from the compare.
  // The write flag has no reset, so that it follows every store write as the
  // store itself does.
  logic             drained_stored, drained_late;
  logic [TAG_W-1:0] drained_now, drained_age;
  logic [STORE-1:0] late_marks;

  always_ff @(posedge clk) begin
    drained_stored <= received_valid;
    drained_now    <= grid.now[TAG_W-1:0];
    if (drained_stored) late_marks[drained.seq[$clog2(STORE)-1:0]] <= drained_late;
  end

  assign drained_age  = drained_now - drained.x0;
  assign drained_late = drained_age >= LATE_AGE && !drained_age[TAG_W-1];

  // Keep the slot state and take the rule's decisions
  logic                   running, lost_held, stopped;
  logic [TAG_W-1:0]       offset;              // slot - port sample count
  logic [7:0]             lead;
  logic [1:0]             step;
  logic                   kept, chose;
  logic [15:0]            loss_count;

  // Ready sample of a restart
  logic                   ready_valid, ready_new, ready_known;
  logic [TAG_W-1:0]       ready_seq, ready_x0, ready_x2, ready_offset, ready_age;
  logic [READY_W-1:0]     ready_now, ready_after;
  logic                   ready_due;

  // Slot use pipeline
  logic [TAG_W-1:0]       use_seq, use_expect, since_ready;
  logic                   use_second, use_present, use_fits;
  stored_t                stored;
  logic                   stored_late;
  iq12_t [1:0]            use_data;
  logic [TAG_W-1:0]       use_count;
  logic [3:0]             use_mask;
  logic                   use_bad;
  logic                   good, newer, loss;

  assign stored      = store[use_seq[$clog2(STORE)-1:0]];
  assign stored_late = drained_stored && drained.seq[$clog2(STORE)-1:0] == use_seq[$clog2(STORE)-1:0] ?
                       drained_late : late_marks[use_seq[$clog2(STORE)-1:0]];
  assign good        = running && use_present && use_fits && !use_bad;
  assign since_ready = use_count - ready_seq;
  assign newer       = !since_ready[TAG_W-1];
  assign loss        = last_phase && running && !good;

  // Decide the restart slot of a ready port
  logic [2:0]       ready_reading;
  logic [TAG_W-1:0] ready_tag;
  logic             restart, stop, jump;
  logic [TAG_W-1:0] restart_offset;
  logic [3:0][TAG_W-1:0] ready_base;      // grid boundary less count of the ready sample, for each step
  logic [1:0]       report_status;
  logic [READY_W-1:0] capture_slot, capture_gap;

  assign capture_gap = capture_slot - ready_after;

  assign ready_reading  = representative(drained.mask);
  assign ready_tag      = boundary_tag(ready_reading[2] ? ready_reading[1:0] : 2'd2, drained.x0, drained.x2);
  assign restart        = marks.apply && state.running && !running && !stopped && ready_valid && !loss &&
                          (state.action == ACTION_KEPT || state.action == ACTION_CHOSE);
  assign stop           = marks.apply && !state.running && running;
  assign jump           = stop && state.action == ACTION_JUMP;
  assign restart_offset = slot_shift(state.lead) + ready_base[state.step];

  // A capture in the next sample decides for slot k0 = now + 1 + CAPTURE_AHEAD - PORT_RX_LATENCY,
  // which restarts a port whose ready sample saw grid boundary n_b if k0 >= n_b + 4
  // The first boundary at which that holds comes within a frame, so a
  // 10-bit difference is enough and the result is kept.
  assign capture_slot   = grid.now[READY_W-1:0];
  assign report_status  = running && !loss ? STATUS_RUN :
                          ready_valid && (ready_due || (ready_known && !capture_gap[READY_W-1])) ? STATUS_READY :
                          STATUS_DOWN;

  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) begin
      running        <= 1'b0;
      lost_held      <= 1'b1;
      stopped        <= 1'b0;
      hold           <= 1'b1;
      offset         <= '0;
      lead           <= '0;
      step           <= '0;
      kept           <= 1'b0;
      chose          <= 1'b0;
      loss_count     <= '0;
      ready_valid    <= 1'b0;
      ready_seq      <= '0;
      ready_x0       <= '0;
      ready_x2       <= '0;
      ready_offset   <= '0;
      ready_base     <= '0;
      ready_age      <= '0;
      ready_now      <= '0;
      ready_after    <= '0;
      ready_due      <= 1'b0;
      ready_new      <= 1'b0;
      ready_known    <= 1'b0;
      report         <= '0;
    end else begin
      report.slip_clear <= 1'b0;

      // Record the ready sample, then its grid boundary over two cycles
      ready_new <= 1'b0;
      if (drained_valid && drained.ready && !running && !rst_seen && !hold) begin
        ready_valid  <= 1'b1;
        ready_known  <= 1'b0;
        ready_due    <= 1'b0;
        ready_new    <= 1'b1;
        ready_seq    <= drained.seq;
        ready_x0     <= drained.x0;
        ready_x2     <= drained.x2;
        ready_offset <= ready_tag - drained.seq;
        ready_age    <= grid.now[TAG_W-1:0] - ready_tag;
        ready_now    <= grid.now[READY_W-1:0];
      end
      if (ready_new) begin
        ready_after <= ready_now - READY_W'(ready_age) + READY_W'(3 + PORT_RX_LATENCY - CAPTURE_AHEAD);
        ready_known <= 1'b1;
        for (int t = 0; t < 4; t++) ready_base[t] <= boundary_tag(2'(t), ready_x0, ready_x2) - ready_seq;
      end

      // Report status and window for the next capture
      if (last_phase) begin
        report.status <= report_status;
        if (report_status == STATUS_READY) ready_due <= 1'b1;
        if (good || (!running && ready_valid && use_present && newer)) report.mask <= use_mask;
      end
      if (drained_valid && drained.ready && !running) report.mask <= drained.mask;
      if (marks.capture) stopped <= 1'b0;

      // Take the rule's decision for slot k0
      if (marks.apply) begin
        lead <= state.lead;
        step <= state.step;
        kept <= state.kept;
        if (state.action == ACTION_KEPT)  chose <= 1'b0;
        if (state.action == ACTION_CHOSE) chose <= 1'b1;
      end
      if (restart) begin
        running     <= 1'b1;
        offset      <= restart_offset;
        ready_valid <= 1'b0;
      end else if (marks.apply && running && state.running && state.slip) begin
        offset <= state.repeat_pair ? offset + 1'b1 : offset - 1'b1;
      end

      // Stop on a missing or misplaced sample, an anomaly or a phase jump
      if (loss || jump) begin
        running     <= 1'b0;
        hold        <= 1'b1;
        stopped     <= 1'b1;
        loss_count  <= loss_count + 1'b1;
        ready_valid <= 1'b0;
      end else if (stop) begin
        running <= 1'b0;
        stopped <= 1'b1;
      end else if (release_synced != release_last) begin
        hold <= 1'b0;
      end

      if (rst_seen) begin
        running     <= 1'b0;
        stopped     <= 1'b1;
        ready_valid <= 1'b0;
      end

      if (last_phase) lost_held <= !good;
      if (rst_seen || (running && (stop || loss))) lost_held <= 1'b1;

      // Clear counters by register
      if (reg_req.valid && reg_req.write && reg_req.addr[7:0] == 8'h0F) begin
        report.slip_clear <= reg_req.wdata[0];
        if (reg_req.wdata[1]) loss_count <= '0;
      end
    end
  end

  assign lost = lost_held;

  // Read slot k = now - PORT_RX_LATENCY + 1 during this sample
  // The index is set at the strobe, the store read in the next cycle and
  // the entry checked in the last cycle, whose output leaves at the next strobe.
  // The slot and the tag offset are prepared in the cycle before the strobe.
  logic [TAG_W-1:0] slot_now, tag_shift;

  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) begin
      slot_now  <= '0;
      tag_shift <= '0;
    end else if (last_phase) begin
      slot_now  <= grid.now[TAG_W-1:0] - TAG_W'(PORT_RX_LATENCY - 2);
      tag_shift <= marks.apply ? slot_shift(state.lead) + TAG_W'(state.step != 2'd1)
                               : slot_shift(lead) + TAG_W'(step != 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (grid.phase == 2'd1) use_data <= stored.data;
  end

  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) begin
      use_seq     <= '0;
      use_expect  <= '0;
      use_second  <= 1'b0;
      use_count   <= '0;
      use_mask    <= '0;
      use_bad     <= 1'b0;
      use_present <= 1'b0;
      use_fits    <= 1'b0;
    end else begin
      if (grid.strobe) begin
        use_seq    <= running ? slot_now - offset : slot_now - ready_offset;
        use_expect <= slot_now - tag_shift;
        use_second <= step == 2'd0 || step == 2'd1;
      end
      if (grid.phase == 2'd1) begin
        use_count   <= stored.seq;
        use_mask    <= stored.mask;
        use_bad     <= stored.anomaly || stored_late;
        use_present <= stored.seq == use_seq;
        use_fits    <= (use_second ? stored.x2 : stored.x0) == use_expect;
      end
    end
  end

  // Present the slot at the next strobe, valid at every strobe outside reset
  logic slip_pending, repeat_pending, frame_pending;

  assign rx_valid = {2{grid.strobe && !rst}};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_data        <= '0;
      slip           <= 1'b0;
      slip_repeat    <= 1'b0;
      slip_count     <= '0;
      slip_pending   <= 1'b0;
      repeat_pending <= 1'b0;
      frame_pending  <= 1'b0;
    end else begin
      if (last_phase) begin
        rx_data     <= good ? use_data : '0;
        slip        <= slip_pending && good;
        slip_repeat <= repeat_pending && good;
        if (frame_pending) slip_count <= state.slips;
      end
      if (marks.apply) begin
        slip_pending   <= state.slip && state.running;
        repeat_pending <= state.repeat_pair && state.running;
        frame_pending  <= 1'b1;
      end else if (last_phase) begin
        slip_pending   <= 1'b0;
        repeat_pending <= 1'b0;
        frame_pending  <= 1'b0;
      end
    end
  end

  // Transmit side
  // Decisions reach the transmit side one frame after the receive side,
  // because slot k0 enters the transmit FIFO before the rule has decided it.
  logic             tx_running, pending_running, second_write, skip_last, double;
  logic [TAG_W-1:0] tx_offset, pending_offset, tx_slot, target_kept, target_pending;

  assign tx_slot   = grid.now[TAG_W-1:0] + TAG_W'(PORT_TX_LATENCY + 1);
  assign skip_last = marks.tx_last && tx_running && pending_running && pending_offset == tx_offset + 1'b1;

  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) begin
      tx_running      <= 1'b0;
      tx_offset       <= '0;
      target_kept     <= '0;
      target_pending  <= '0;
      double          <= 1'b0;
      pending_running <= 1'b0;
      pending_offset  <= '0;
    end else begin
      if (marks.apply) begin
        pending_running <= restart || (running && state.running && !loss);
        pending_offset  <= restart ? restart_offset :
                           state.slip ? (state.repeat_pair ? offset + 1'b1 : offset - 1'b1) : offset;
      end
      if (marks.tx_boundary) begin
        tx_running <= pending_running;
        tx_offset  <= pending_offset;
      end

      // Prepare the next strobe's targets and drop decision
      if (last_phase) begin
        target_kept    <= tx_slot - tx_offset;
        target_pending <= tx_slot - pending_offset;
        double         <= tx_running && pending_running && pending_offset == tx_offset - 1'b1;
      end
      if (rst_seen || loss || jump || stop) begin
        tx_running      <= 1'b0;
        pending_running <= 1'b0;
      end
    end
  end

  // Write one entry per slot, none for the slot a repeat drops, two for the slot a drop doubles
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      written_valid <= 1'b0;
      second_write  <= 1'b0;
    end else begin
      written_valid <= 1'b0;
      second_write  <= 1'b0;
      if (grid.strobe && marks.tx_boundary) begin
        written_valid <= pending_running && tx_valid[0];
        second_write  <= double && tx_valid[0];
      end else if (grid.strobe) begin
        written_valid <= tx_running && !skip_last && tx_valid[0];
      end else if (second_write) begin
        written_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grid.strobe && marks.tx_boundary) written <= {tx_data, double ? target_kept : target_pending};
    else if (grid.strobe)                 written <= {tx_data, target_kept};
    else if (second_write)                written.target <= written.target + 1'b1;
  end

  logic unused_written_ready;

  assign unused_written_ready = written_ready;
  assign unused_entry_ready   = entry_ready;

  // Registers
  // Reads and writes complete in the cycle they arrive.
  always_comb begin
    reg_rsp        = '0;
    reg_rsp.ready  = reg_req.valid;
    reg_rsp.status = REG_OK;
    case (reg_req.addr[7:0])
      8'h00: reg_rsp.rdata = {28'd0, chose, kept, hold, running};
      8'h01: reg_rsp.rdata = {24'd0, report.mask, 2'd0, step};
      8'h02: reg_rsp.rdata = {24'd0, lead};
      8'h03: reg_rsp.rdata = {16'd0, state.slips};
      8'h04: reg_rsp.rdata = {16'd0, loss_count};
      8'h0F: reg_rsp.rdata = '0;
      default: reg_rsp.status = REG_BAD_ADDR;
    endcase
  end

  logic unused_inputs;

  assign unused_inputs = ^{reg_req.addr[15:8], reg_req.wdata[31:2], grid.even, grid.frame, grid.load,
                           grid.now[47:16], tx_valid[1]};

  assign phase = {{8{lead[7]}}, lead};
  assign slot  = {kept, running, step};

endmodule
