// SDRAM controller

module rrh_sdram_ctrl #(
  parameter int unsigned POWER_UP_CYCLES = 20000,
  parameter int unsigned REFRESH_CYCLES  = 1500,
  parameter int unsigned WRITE_BATCH     = 128,
  parameter int unsigned READ_BATCH      = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic                   ready,

  // Write stream, in address order from word 0
  input  logic                   write_restart,
  input  logic                   write_valid,
  input  logic [31:0]            write_data,
  output logic                   write_take,
  output logic [22:0]            write_address,    // next word, so also the words written

  // Read stream, in address order from read_start
  input  logic                   read_restart,
  input  logic [22:0]            read_start,
  input  logic                   read_valid,
  input  logic                   read_tag,
  output logic                   read_take,
  output logic [22:0]            read_address,     // next word

  output logic                   data_valid,
  output logic [31:0]            data,
  output logic                   data_tag,

  // I/O cells
  output logic                   sdram_cke,
  output logic                   sdram_cs_n,
  output logic                   sdram_ras_n,
  output logic                   sdram_cas_n,
  output logic                   sdram_we_n,
  output logic [1:0]             sdram_ba,
  output logic [12:0]            sdram_a,
  output logic [3:0]             sdram_dqm,
  output logic [31:0]            sdram_dq_out,
  output logic                   sdram_dq_oe,
  input  logic [31:0]            sdram_dq_rise
);

  // Command timing in sdram cycles
  localparam int unsigned T_RCD          = 2;
  localparam int unsigned T_RP           = 2;
  localparam int unsigned T_RAS          = 5;
  localparam int unsigned T_WR           = 2;
  localparam int unsigned T_RRD          = 2;
  localparam int unsigned T_MRD          = 2;
  localparam int unsigned T_RFC          = 7;
  localparam int unsigned READ_TO_WRITE  = 4;
  localparam int unsigned INIT_REFRESHES = 8;
  localparam logic [12:0] MODE           = 13'h020;

  // A READ decided in cycle n has its word on sdram_dq_rise in cycle n + 6:
  // one cycle to the command register, then five through the I/O cells.
  localparam int unsigned READ_LATENCY   = 6;

  typedef enum logic [3:0] {
    CMD_MODE      = 4'b0000,
    CMD_REFRESH   = 4'b0001,
    CMD_PRECHARGE = 4'b0010,
    CMD_ACTIVE    = 4'b0011,
    CMD_WRITE     = 4'b0100,
    CMD_READ      = 4'b0101,
    CMD_NOP       = 4'b0111,
    CMD_DESELECT  = 4'b1111
  } command_e;

  typedef enum logic [2:0] {POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE, RUN} phase_e;
  typedef enum logic [1:0] {REFRESH_IDLE, REFRESH_CLOSED, REFRESH_RECOVER} refresh_e;

  localparam int unsigned STREAM_WRITE = 0;
  localparam int unsigned STREAM_READ  = 1;

  localparam int unsigned POWER_W   = $clog2(POWER_UP_CYCLES);
  localparam int unsigned REFRESH_W = $clog2(REFRESH_CYCLES);

  // Cycles since each kind of command, saturating
  typedef logic [2:0] age_t;

  function automatic age_t next_age(input age_t age, input logic issued);
    if (issued)          return age_t'(1);
    else if (&age)       return age;
    else                 return age + 1'b1;
  endfunction

  localparam age_t AGE_RCD           = age_t'(T_RCD - 1);    // flag set a cycle ahead
  localparam age_t AGE_RP            = age_t'(T_RP);
  localparam age_t AGE_RAS           = age_t'(T_RAS);
  localparam age_t AGE_WR            = age_t'(T_WR);
  localparam age_t AGE_RRD           = age_t'(T_RRD);
  localparam age_t AGE_MRD           = age_t'(T_MRD - 1);    // phase changes a cycle ahead
  localparam age_t AGE_RFC           = age_t'(T_RFC);
  localparam age_t AGE_RFC_DONE      = age_t'(T_RFC - 1);    // state changes a cycle ahead
  localparam age_t AGE_READ_TO_WRITE = age_t'(READ_TO_WRITE);

  phase_e               phase;
  refresh_e             refresh_state;
  logic [POWER_W-1:0]   power_count;
  logic [3:0]           init_refreshes;
  logic [REFRESH_W-1:0] refresh_timer;
  logic                 refresh_due;
  age_t                 active_age, precharge_age, write_age, read_age, refresh_age, mode_age;

  logic [3:0]           bank_open;
  logic [3:0][11:0]     bank_row;

  logic [1:0][22:0]     address;
  logic [1:0]           row_ready, opening, target_open, target_match, want;
  logic                 current, settle;
  logic [7:0]           batch;

  assign want          = {read_valid, write_valid};
  assign write_address = address[STREAM_WRITE];
  assign read_address  = address[STREAM_READ];

  // Choose this cycle's command
  // Only the current stream may open a row, and the row flags it reads were
  // registered a cycle ago, so no row is opened in the cycle after any bank
  // command, restart or row crossing (settle).
  command_e    command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        issue_write, issue_read, issue_active, issue_precharge, issue_precharge_all;
  logic        issue_refresh, issue_mode, mark_ready;
  logic [1:0]  stream_bank;
  logic [11:0] stream_row;
  logic [8:0]  stream_column;

  assign {stream_row, stream_bank, stream_column} = address[current];

  always_comb begin
    issue_write         = 1'b0;
    issue_read          = 1'b0;
    issue_active        = 1'b0;
    issue_precharge     = 1'b0;
    issue_precharge_all = 1'b0;
    issue_refresh       = 1'b0;
    issue_mode          = 1'b0;
    mark_ready          = 1'b0;

    case (phase)
      INIT_PRECHARGE: issue_precharge_all = 1'b1;

      INIT_REFRESH: issue_refresh = init_refreshes != 4'(INIT_REFRESHES) && precharge_age >= AGE_RP
                                    && refresh_age >= AGE_RFC;

      INIT_MODE: issue_mode = refresh_age >= AGE_RFC;

      RUN: begin
        case (refresh_state)
          REFRESH_IDLE: begin
            if (refresh_due) begin
              issue_precharge_all = active_age >= AGE_RAS && write_age >= AGE_WR;
            end else if (want[current] && row_ready[current]) begin
              issue_read  = current == 1'(STREAM_READ);
              issue_write = current == 1'(STREAM_WRITE) && read_age >= AGE_READ_TO_WRITE;
            end else if (want[current] && !opening[current] && !settle) begin
              if (target_open[current] && target_match[current])
                mark_ready = active_age >= AGE_RCD;
              else if (target_open[current])
                issue_precharge = active_age >= AGE_RAS && write_age >= AGE_WR;
              else
                issue_active = precharge_age >= AGE_RP && active_age >= AGE_RRD;
            end
          end

          REFRESH_CLOSED: issue_refresh = precharge_age >= AGE_RP;

          default: ;
        endcase
      end

      default: ;
    endcase
  end

  // Encode the command
  always_comb begin
    command         = CMD_NOP;
    command_bank    = stream_bank;
    command_address = 13'(stream_column);
    if (issue_write) begin
      command = CMD_WRITE;
    end else if (issue_read) begin
      command = CMD_READ;
    end else if (issue_active) begin
      command         = CMD_ACTIVE;
      command_address = 13'(stream_row);
    end else if (issue_precharge) begin
      command = CMD_PRECHARGE;
    end else if (issue_precharge_all) begin
      command         = CMD_PRECHARGE;
      command_address = 13'h0400;
    end else if (issue_refresh) begin
      command = CMD_REFRESH;
    end else if (issue_mode) begin
      command         = CMD_MODE;
      command_bank    = 2'd0;
      command_address = MODE;
    end
  end

  assign write_take = issue_write;
  assign read_take  = issue_read;

  // Power-up sequence and refresh
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase          <= POWER_UP;
      power_count    <= POWER_W'(POWER_UP_CYCLES - 1);
      init_refreshes <= '0;
      refresh_state  <= REFRESH_IDLE;
      refresh_timer  <= '0;
      refresh_due    <= 1'b0;
      ready          <= 1'b0;
    end else begin
      case (phase)
        POWER_UP: begin
          power_count <= power_count - 1'b1;
          if (power_count == 0) phase <= INIT_PRECHARGE;
        end

        INIT_PRECHARGE: phase <= INIT_REFRESH;

        INIT_REFRESH: begin
          if (issue_refresh) init_refreshes <= init_refreshes + 1'b1;
          if (init_refreshes == 4'(INIT_REFRESHES)) phase <= INIT_MODE;
        end

        INIT_MODE: if (issue_mode) phase <= INIT_SETTLE;

        INIT_SETTLE: begin
          if (mode_age >= AGE_MRD) begin
            phase <= RUN;
            ready <= 1'b1;
          end
        end

        default: begin
          refresh_timer <= refresh_timer == REFRESH_W'(REFRESH_CYCLES - 1) ? '0 : refresh_timer + 1'b1;
          if (refresh_timer == REFRESH_W'(REFRESH_CYCLES - 1)) refresh_due <= 1'b1;
          else if (issue_refresh)                              refresh_due <= 1'b0;

          case (refresh_state)
            REFRESH_IDLE:    if (issue_precharge_all) refresh_state <= REFRESH_CLOSED;
            REFRESH_CLOSED:  if (issue_refresh)       refresh_state <= REFRESH_RECOVER;
            default:         if (refresh_age >= AGE_RFC_DONE) refresh_state <= REFRESH_IDLE;
          endcase
        end
      endcase
    end
  end

  // Count cycles since each command
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active_age    <= '1;
      precharge_age <= '1;
      write_age     <= '1;
      read_age      <= '1;
      refresh_age   <= '1;
      mode_age      <= '1;
    end else begin
      active_age    <= next_age(active_age, issue_active);
      precharge_age <= next_age(precharge_age, issue_precharge || issue_precharge_all);
      write_age     <= next_age(write_age, issue_write);
      read_age      <= next_age(read_age, issue_read);
      refresh_age   <= next_age(refresh_age, issue_refresh);
      mode_age      <= next_age(mode_age, issue_mode);
    end
  end

  // Track open rows and the two streams
  logic crossing;

  assign crossing = (issue_write || issue_read) && &stream_column;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_open    <= '0;
      bank_row     <= '0;
      address      <= '0;
      row_ready    <= '0;
      opening      <= '0;
      target_open  <= '0;
      target_match <= '0;
      current      <= 1'(STREAM_WRITE);
      batch        <= '0;
      settle       <= 1'b1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        target_open[s]  <= bank_open[address[s][10:9]];
        target_match[s] <= bank_row[address[s][10:9]] == address[s][22:11];
        if (opening[s] && active_age >= AGE_RCD) begin
          row_ready[s] <= 1'b1;
          opening[s]   <= 1'b0;
        end
      end

      if (mark_ready) row_ready[current] <= 1'b1;

      if (issue_active) begin
        bank_open[stream_bank] <= 1'b1;
        bank_row[stream_bank]  <= stream_row;
        opening[current]       <= 1'b1;
      end

      if (issue_precharge) begin
        bank_open[stream_bank] <= 1'b0;
        for (int s = 0; s < 2; s++) begin
          if (address[s][10:9] == stream_bank) begin
            row_ready[s] <= 1'b0;
            opening[s]   <= 1'b0;
          end
        end
      end

      if (issue_precharge_all) begin
        bank_open <= '0;
        row_ready <= '0;
        opening   <= '0;
      end

      // Step the address, and leave the row after its last column
      if (issue_write || issue_read) begin
        address[current] <= address[current] + 1'b1;
        if (crossing) row_ready[current] <= 1'b0;
      end

      if (write_restart) begin
        address[STREAM_WRITE]   <= '0;
        row_ready[STREAM_WRITE] <= 1'b0;
        opening[STREAM_WRITE]   <= 1'b0;
      end

      if (read_restart) begin
        address[STREAM_READ]   <= read_start;
        row_ready[STREAM_READ] <= 1'b0;
        opening[STREAM_READ]   <= 1'b0;
      end

      settle <= issue_active || issue_precharge || issue_precharge_all || crossing || write_restart || read_restart;

      // Serve a stream for up to its batch while the other one waits
      if (current == 1'(STREAM_WRITE) ? want[STREAM_READ] && (!want[STREAM_WRITE] || batch >= 8'(WRITE_BATCH))
                                      : want[STREAM_WRITE] && (!want[STREAM_READ] || batch >= 8'(READ_BATCH))) begin
        current <= !current;
        batch   <= '0;
      end else if ((issue_write || issue_read) && !(&batch)) begin
        batch <= batch + 1'b1;
      end
    end
  end

  // Drive the command registers
  // CKE stays low and the masks high while the controller is in reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sdram_cke                                           <= 1'b0;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}  <= CMD_DESELECT;
      sdram_ba                                            <= '0;
      sdram_a                                             <= '0;
      sdram_dqm                                           <= '1;
      sdram_dq_oe                                         <= 1'b0;
    end else begin
      sdram_cke                                           <= 1'b1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}  <= command;
      sdram_ba                                            <= command_bank;
      sdram_a                                             <= command_address;
      sdram_dqm                                           <= {4{phase != RUN}};
      sdram_dq_oe                                         <= issue_write;
    end
  end

  always_ff @(posedge clk) sdram_dq_out <= write_data;

  // Return read words with their tags
  logic [READ_LATENCY-1:0] read_line, tag_line;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_line  <= '0;
      data_valid <= 1'b0;
    end else begin
      read_line  <= {read_line[READ_LATENCY-2:0], issue_read};
      data_valid <= read_line[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_line <= {tag_line[READ_LATENCY-2:0], read_tag};
    data     <= sdram_dq_rise;
    data_tag <= tag_line[READ_LATENCY-1];
  end

endmodule
