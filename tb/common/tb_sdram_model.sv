// SDR SDRAM model, 256 Mbit

`timescale 1ns / 1ps

// Edges are handled by processes that wait for delays computed at run time,
// and the model keeps its own state with blocking assignments.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */

package tb_sdram_pkg;

  typedef enum int {
    ERR_POWER_UP, ERR_MODE, ERR_NOT_READY, ERR_BANK_STATE, ERR_ADDRESS, ERR_COMMAND,
    ERR_TRCD, ERR_TRP, ERR_TRAS, ERR_TRAS_MAX, ERR_TRC, ERR_TWR, ERR_TRRD, ERR_TMRD, ERR_TRFC,
    ERR_REFRESH_INTERVAL, ERR_REFRESH_OWED, ERR_CONTENTION, ERR_WRITE_DATA, ERR_CLOCK, ERR_KINDS
  } error_e;

  typedef enum int {OFF, WAITING, PRECHARGED, READY} init_e;

endpackage

// The default delays put the round trip at 7.0 ns through tOH and 10.5 ns
// through tAC, inside the 6.64 to 10.91 ns of the grade 8 SDRAM budget. The
// plusargs +sdram_clock_delay= and +sdram_return_delay= override them.
module tb_sdram_model
  import tb_sdram_pkg::*;
#(
  parameter string       NAME         = "sdram",
  parameter real         CLOCK_DELAY  = 3.2,    // ns, FPGA clock pin to the SDRAM clock input
  parameter real         RETURN_DELAY = 1.3,    // ns, SDRAM data output to the FPGA pin
  parameter int unsigned SHOWN        = 20      // errors printed in full
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  // The simulator resolves the shared dq net in two states and cannot show
  // a second driver, so the FPGA's pad enables come in as a port for the
  // contention check.
  input  logic [31:0] dq_oe
);

  // Organisation, 8 M x 32
  localparam int unsigned WORDS   = 1 << 23;
  localparam int unsigned BANKS   = 4;
  localparam int unsigned ROWS    = 4096;

  // Figures of a 100 MHz part with CAS latency 2, ns (A9, A12, A13)
  localparam real         T_CK           = 10.0;
  localparam real         T_AC           = 6.0;
  localparam real         T_OH           = 2.5;
  localparam real         T_HZ           = 6.0;
  localparam real         T_RCD          = 20.0;
  localparam real         T_RP           = 20.0;
  localparam real         T_RAS          = 45.0;
  localparam real         T_RAS_MAX      = 100_000.0;
  localparam real         T_RC           = 65.0;
  localparam real         T_WR           = 15.0;
  localparam real         T_RRD          = 15.0;
  localparam real         T_RFC          = 70.0;
  localparam longint      T_MRD          = 2;          // cycles
  localparam real         T_REFI         = 15_625.0;   // 4,096 refreshes in 64 ms
  localparam longint      OWED_MAX       = 8;
  localparam real         POWER_UP       = 200_000.0;
  localparam int          INIT_REFRESHES = 8;
  localparam logic [12:0] MODE           = 13'h020;    // burst length 1, sequential, CAS latency 2
  localparam real         SLACK          = 0.001;

  // Sample the pins 1 ps after the clock edge
  // The simulation ODDR cells switch halves at the falling sdram edge that
  // makes this edge and show the previous bit for a zero-length moment.
  localparam real         SAMPLE_LAG     = 0.001;

  // Storage, indexed by {row, bank, column} as the word offsets are laid out
  logic [31:0] memory [WORDS];

  // Errors and command counts, read by the testbench
  int unsigned errors = 0;
  int unsigned error_count [int'(ERR_KINDS)];
  error_e      last_error;
  longint unsigned cycles = 0, reads = 0, writes = 0, activates = 0, precharges = 0, refreshes = 0;
  int unsigned restarts = 0;
  int unsigned rows_used = 0;
  bit          row_used [BANKS * ROWS];
  init_e       state = OFF;

  real clock_delay  = CLOCK_DELAY;
  real return_delay = RETURN_DELAY;

  function automatic void error(input error_e kind, input string text);
    errors++;
    error_count[kind]++;
    last_error = kind;
    if (errors <= SHOWN) $display("%t  %s: ERROR %s", $realtime, NAME, text);
    if (errors == SHOWN + 1) $display("%t  %s: further errors are counted only", $realtime, NAME);
  endfunction

  // Closest approach to each timing figure, ns (cycles for tMRD)
  real closest [int'(ERR_KINDS)];
  real longest_refresh = 0.0;

  function automatic bit short(input error_e kind, input real interval, input real limit);
    if (interval < closest[kind]) closest[kind] = interval;
    return interval < limit - SLACK;
  endfunction

  // Contents of words not written since the last restart
  function automatic logic [31:0] filler(input int unsigned address, input int unsigned pass);
    return (32'h9E37_79B9 * (address + 1)) ^ {pass[7:0], 24'h0};
  endfunction

  int unsigned generation = 0;

  function automatic void lose_contents();
    for (int unsigned w = 0; w < WORDS; w++) memory[w] = filler(w, generation);
  endfunction

  // Read data on the bus
  logic [31:0] drive_value  = '0;
  logic [31:0] drive_enable = '0;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    assign dq[i] = drive_enable[i] ? drive_value[i] : 1'bz;
  end

  // Bank and timing state
  bit          open       [BANKS];
  bit          ras_late   [BANKS];
  int unsigned row        [BANKS];
  realtime     t_active   [BANKS];
  realtime     t_precharge[BANKS];
  realtime     t_write    [BANKS];
  realtime     t_refresh, t_cke, t_ready, t_edge;
  bit          cke_last = 1'b0, edge_seen = 1'b0, refresh_late = 1'b0, refresh_owed = 1'b0;
  longint      mode_edge;
  longint      edge_index = 0;
  int unsigned init_refreshes;
  longint unsigned ready_refreshes;

  function automatic void restart();
    for (int b = 0; b < BANKS; b++) begin
      open[b]        = 1'b0;
      ras_late[b]    = 1'b0;
      t_active[b]    = -1.0e9;
      t_precharge[b] = -1.0e9;
      t_write[b]     = -1.0e9;
    end
    t_refresh      = -1.0e9;
    mode_edge      = -1000;
    init_refreshes = 0;
    state          = OFF;
    drive_enable   = '0;
    generation++;
    lose_contents();
  endfunction

  // Print the commands of a window, +<name>_trace_from=<ns> +<name>_trace_to=<ns>
  realtime trace_from = 1.0e30, trace_to = 0.0;

  initial begin
    void'($value$plusargs("sdram_clock_delay=%f", clock_delay));
    void'($value$plusargs("sdram_return_delay=%f", return_delay));
    void'($value$plusargs({NAME, "_trace_from=%f"}, trace_from));
    void'($value$plusargs({NAME, "_trace_to=%f"}, trace_to));
    $display("%t  %s: round trip %.2f ns through tOH, %.2f ns through tAC", $realtime, NAME,
             clock_delay + T_OH + return_delay, clock_delay + T_AC + return_delay);
    foreach (error_count[k]) begin
      error_count[k] = 0;
      closest[k]     = 1.0e30;
    end
    restart();
  end

  typedef struct {
    bit          valid;
    logic [31:0] data;
    logic [31:0] enable;
  } read_t;

  read_t issued, showing;

  function automatic logic [31:0] byte_enables(input logic [3:0] mask);
    return {{8{!mask[3]}}, {8{!mask[2]}}, {8{!mask[1]}}, {8{!mask[0]}}};
  endfunction

  // Place read data at the FPGA pins for the clock edge at t
  // The word of a READ one edge back is valid from tAC after this edge to
  // tOH after the next, both moved by the round trip. Between those windows
  // the bus carries the inverted word, so a capture at the wrong time reads
  // wrong data.
  function automatic void drive_window(input realtime t, input read_t now_valid, input read_t ending);
    fork
      begin
        automatic realtime     base  = t + clock_delay + return_delay;
        automatic int unsigned owner = generation;
        automatic logic [31:0] turn  = (now_valid.valid ? now_valid.enable : '0) | (ending.valid ? ending.enable : '0);
        automatic logic [31:0] wrong = ~(now_valid.valid ? now_valid.data : ending.data);

        #(base + T_OH - $realtime);
        if (owner == generation) begin
          drive_value  = wrong;
          drive_enable = turn;
        end
        if (now_valid.valid) begin
          #(base + T_AC - $realtime);
          if (owner == generation) begin
            drive_value  = now_valid.data;
            drive_enable = now_valid.enable;
          end
        end else begin
          #(base + T_HZ - $realtime);
          if (owner == generation) drive_enable = '0;
        end
      end
    join_none
  endfunction

  // Check for contention on every change of either side's enables
  bit contention = 1'b0;

  always @(drive_enable or dq_oe) begin
    if ((drive_enable & dq_oe) != 0) begin
      if (!contention)
        error(ERR_CONTENTION, $sformatf("FPGA drives DQ (enables %08h) while the SDRAM drives read data (%08h)",
                                        dq_oe, drive_enable));
      contention = 1'b1;
    end else begin
      contention = 1'b0;
    end
  end

  // Commands
  function automatic string command_name(input logic [3:0] code, input logic a10);
    case (code)
      4'b0111: return "NOP";
      4'b0011: return "ACTIVE";
      4'b0101: return a10 ? "READ with auto precharge" : "READ";
      4'b0100: return a10 ? "WRITE with auto precharge" : "WRITE";
      4'b0110: return "BURST TERMINATE";
      4'b0010: return a10 ? "PRECHARGE ALL" : "PRECHARGE";
      4'b0001: return "AUTO REFRESH";
      4'b0000: return "LOAD MODE REGISTER";
      default: return "DESELECT";
    endcase
  endfunction

  function automatic void close_bank(input int b, input realtime t, input string what);
    if (short(ERR_TRAS, t - t_active[b], T_RAS))
      error(ERR_TRAS, $sformatf("%s of bank %0d %.1f ns after its ACTIVE, tRAS is %.0f ns", what, b,
                                t - t_active[b], T_RAS));
    if (short(ERR_TWR, t - t_write[b], T_WR))
      error(ERR_TWR, $sformatf("%s of bank %0d %.1f ns after its last WRITE, tWR is %.0f ns", what, b,
                               t - t_write[b], T_WR));
    open[b]        = 1'b0;
    t_precharge[b] = t;
  endfunction

  function automatic bit all_idle(input realtime t, input string what);
    bit idle = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (open[b]) begin
        error(ERR_BANK_STATE, $sformatf("%s with bank %0d open (row %0d)", what, b, row[b]));
        idle = 1'b0;
      end else if (short(ERR_TRP, t - t_precharge[b], T_RP)) begin
        error(ERR_TRP, $sformatf("%s %.1f ns after the precharge of bank %0d, tRP is %.0f ns", what,
                                 t - t_precharge[b], b, T_RP));
      end
    end
    return idle;
  endfunction

  function automatic void command(input realtime t);
    logic [3:0]  code;
    string       name;
    int          b;
    int unsigned address;

    code = {cs_n, ras_n, cas_n, we_n};
    name = command_name(code, a[10]);
    b    = int'(ba);

    // Check the clock
    if (edge_seen && t - t_edge < T_CK - SLACK)
      error(ERR_CLOCK, $sformatf("clock period %.3f ns, below %.1f ns", t - t_edge, T_CK));
    edge_seen = 1'b1;
    t_edge    = t;
    edge_index++;

    // Take CKE low as the controller's reset
    // The controller drives CKE low only while it is held in reset, which
    // loses the contents, so the model starts over and expects the power-up
    // sequence again.
    if (!cke) begin
      if (cke_last) begin
        if (!cs_n && code != 4'b0111)
          error(ERR_COMMAND, $sformatf("%s at the edge that takes CKE low", name));
        restarts++;
        restart();
      end
      cke_last = 1'b0;
      issued   = '{default: '0};
      showing  = '{default: '0};
      return;
    end
    if (!cke_last) begin
      cke_last = 1'b1;
      t_cke    = t;
      state    = WAITING;
    end

    // Place the read data of the last two edges
    if (issued.valid || showing.valid) drive_window(t, issued, showing);
    showing = issued;
    issued  = '{default: '0};

    // Watch refresh and open rows
    if (state == READY) begin
      longint owed;
      cycles++;
      if (t - t_refresh > T_REFI + SLACK && !refresh_late) begin
        error(ERR_REFRESH_INTERVAL, $sformatf("no AUTO REFRESH for %.3f us, the interval is %.3f us",
                                              (t - t_refresh) / 1000.0, T_REFI / 1000.0));
        refresh_late = 1'b1;
      end
      owed = longint'($floor((t - t_ready) / T_REFI)) - longint'(ready_refreshes);
      if (owed > OWED_MAX && !refresh_owed)
        error(ERR_REFRESH_OWED, $sformatf("%0d refreshes owed, at most %0d", owed, OWED_MAX));
      refresh_owed = owed > OWED_MAX;
    end
    for (int k = 0; k < BANKS; k++) begin
      if (open[k] && !ras_late[k] && t - t_active[k] > T_RAS_MAX + SLACK) begin
        error(ERR_TRAS_MAX, $sformatf("bank %0d row %0d open for more than %.0f us", k, row[k], T_RAS_MAX / 1000.0));
        ras_late[k] = 1'b1;
      end
    end

    if (cs_n || code == 4'b0111) return;
    if (t >= trace_from && t <= trace_to)
      $display("%t  %s: %s bank %0d A %04h DQM %h DQ %08h enables %08h", t, NAME, name, b, a, dqm, dq, dq_oe);

    // Checks common to every command
    if (short(ERR_TRFC, t - t_refresh, T_RFC))
      error(ERR_TRFC, $sformatf("%s %.1f ns after AUTO REFRESH, tRFC is %.0f ns", name, t - t_refresh, T_RFC));
    if (short(ERR_TMRD, real'(edge_index - mode_edge), real'(T_MRD)))
      error(ERR_TMRD, $sformatf("%s %0d cycle after LOAD MODE REGISTER, tMRD is %0d", name,
                                edge_index - mode_edge, T_MRD));

    // Follow the power-up sequence
    case (state)
      WAITING: begin
        if (t - t_cke < POWER_UP - SLACK)
          error(ERR_POWER_UP, $sformatf("%s %.3f us after CKE rose, before the %.0f us wait", name,
                                        (t - t_cke) / 1000.0, POWER_UP / 1000.0));
        if (code != 4'b0010 || !a[10]) begin
          error(ERR_POWER_UP, $sformatf("%s as the first command, expected PRECHARGE ALL", name));
        end else begin
          state = PRECHARGED;
        end
      end
      PRECHARGED: begin
        if (code == 4'b0000 && init_refreshes < INIT_REFRESHES)
          error(ERR_POWER_UP, $sformatf("LOAD MODE REGISTER after %0d AUTO REFRESH commands, expected %0d",
                                        init_refreshes, INIT_REFRESHES));
        if (code inside {4'b0011, 4'b0101, 4'b0100})
          error(ERR_NOT_READY, $sformatf("%s before the mode register is loaded", name));
      end
      default: ;
    endcase

    case (code)
      4'b0011: begin
        if (open[b]) begin
          error(ERR_BANK_STATE, $sformatf("ACTIVE to bank %0d with row %0d open", b, row[b]));
        end else begin
          if (short(ERR_TRP, t - t_precharge[b], T_RP))
            error(ERR_TRP, $sformatf("ACTIVE to bank %0d %.1f ns after its precharge, tRP is %.0f ns", b,
                                     t - t_precharge[b], T_RP));
          if (short(ERR_TRC, t - t_active[b], T_RC))
            error(ERR_TRC, $sformatf("ACTIVE to bank %0d %.1f ns after the last, tRC is %.0f ns", b,
                                     t - t_active[b], T_RC));
          for (int k = 0; k < BANKS; k++)
            if (k != b && short(ERR_TRRD, t - t_active[k], T_RRD))
              error(ERR_TRRD, $sformatf("ACTIVE to bank %0d %.1f ns after ACTIVE to bank %0d, tRRD is %.0f ns",
                                        b, t - t_active[k], k, T_RRD));
          if (a[12])
            error(ERR_ADDRESS, $sformatf("ACTIVE to row %0d, the part has %0d rows", a, ROWS));
          open[b]     = 1'b1;
          ras_late[b] = 1'b0;
          row[b]      = int'(a[11:0]);
          t_active[b] = t;
          activates++;
          if (!row_used[b * ROWS + row[b]]) begin
            row_used[b * ROWS + row[b]] = 1'b1;
            rows_used++;
          end
        end
      end

      4'b0101, 4'b0100: begin
        if (!open[b]) begin
          error(ERR_BANK_STATE, $sformatf("%s to bank %0d with no open row", name, b));
        end else begin
          if (short(ERR_TRCD, t - t_active[b], T_RCD))
            error(ERR_TRCD, $sformatf("%s to bank %0d %.1f ns after its ACTIVE, tRCD is %.0f ns", name, b,
                                      t - t_active[b], T_RCD));
          address = 32'({row[b][11:0], 2'(b), a[8:0]});
          if (code == 4'b0101) begin
            issued = '{valid: 1'b1, data: memory[address], enable: byte_enables(dqm)};
            reads++;
          end else begin
            if ((dq_oe & byte_enables(dqm)) != byte_enables(dqm))
              error(ERR_WRITE_DATA, $sformatf("WRITE to word %06h with DQ enables %08h", address, dq_oe));
            for (int k = 0; k < 4; k++)
              if (!dqm[k]) memory[address][8*k +: 8] = dq[8*k +: 8];
            t_write[b] = t;
            writes++;
          end

          // Auto precharge starts when a PRECHARGE could first be given
          if (a[10]) begin
            realtime start;
            start = code == 4'b0101 ? t + T_CK : t + T_WR;
            if (start < t_active[b] + T_RAS) start = t_active[b] + T_RAS;
            open[b]        = 1'b0;
            t_precharge[b] = start;
            precharges++;
          end
        end
      end

      4'b0010: begin
        for (int k = 0; k < BANKS; k++) begin
          if (!a[10] && k != b) continue;
          if (open[k]) close_bank(k, t, name);
          else if (a[10]) t_precharge[k] = t;
        end
        precharges++;
      end

      4'b0001: begin
        void'(all_idle(t, "AUTO REFRESH"));
        if (state == PRECHARGED) init_refreshes++;
        if (state == READY) begin
          if (t - t_refresh > longest_refresh) longest_refresh = t - t_refresh;
          ready_refreshes++;
          refresh_late = 1'b0;
        end
        t_refresh = t;
        refreshes++;
      end

      4'b0000: begin
        void'(all_idle(t, "LOAD MODE REGISTER"));
        if (a != MODE || ba != 2'b00)
          error(ERR_MODE, $sformatf("LOAD MODE REGISTER with BA %0d A %03h, expected BA 0 A %03h", ba, a, MODE));
        if (state == PRECHARGED) begin
          state           = READY;
          t_ready         = t;
          ready_refreshes = 0;
          refresh_late    = 1'b0;
          refresh_owed    = 1'b0;
        end
        mode_edge = edge_index;
      end

      default: error(ERR_COMMAND, $sformatf("%s, which the controller never uses", name));
    endcase
  endfunction

  always @(posedge clk) begin
    realtime t;
    t = $realtime;
    #(SAMPLE_LAG);
    command(t);
  end

endmodule
