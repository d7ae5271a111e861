// SDRAM model checks

// A second model, driven by a scripted controller
logic        check_run = 1'b0, check_clk;
real         check_period = 10.0;
logic        check_cke = 1'b0, check_cs_n = 1'b1, check_ras_n = 1'b1, check_cas_n = 1'b1, check_we_n = 1'b1;
logic [1:0]  check_ba = '0;
logic [12:0] check_a = '0;
logic [3:0]  check_dqm = '0;
logic [31:0] check_value = '0, check_oe = '0;
wire  [31:0] check_dq;
bit          model_check_done = 1'b0;

tb_lib_clock u_check_clock (.period(check_period), .run(check_run), .clk(check_clk));

for (genvar i = 0; i < 32; i++) begin : g_check_dq
  assign check_dq[i] = check_oe[i] ? check_value[i] : 1'bz;
end

tb_sdram_model #(.NAME("check"), .SHOWN(100)) u_check (
  .clk   (check_clk),
  .cke   (check_cke),
  .cs_n  (check_cs_n),
  .ras_n (check_ras_n),
  .cas_n (check_cas_n),
  .we_n  (check_we_n),
  .ba    (check_ba),
  .a     (check_a),
  .dqm   (check_dqm),
  .dq    (check_dq),
  .dq_oe (check_oe)
);

localparam logic [3:0] CMD_NOP       = 4'b0111;
localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
localparam logic [3:0] CMD_READ      = 4'b0101;
localparam logic [3:0] CMD_WRITE     = 4'b0100;
localparam logic [3:0] CMD_TERMINATE = 4'b0110;
localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
localparam logic [3:0] CMD_REFRESH   = 4'b0001;
localparam logic [3:0] CMD_MODE      = 4'b0000;
localparam int         ALL_BANKS     = 1 << 10;
localparam int         AUTO          = 1 << 10;

// Put a command on the pins for the next clock edge
task automatic give(input logic [3:0] code, input int bank = 0, input int address = 0,
                    input logic [31:0] data = '0, input bit drive = 1'b0, input logic [3:0] mask = '0);
  @(posedge check_clk);
  #1.0;
  {check_cs_n, check_ras_n, check_cas_n, check_we_n} = code;
  check_ba    = 2'(bank);
  check_a     = 13'(address);
  check_dqm   = mask;
  check_value = data;
  check_oe    = drive ? '1 : '0;
endtask

task automatic nops(input int count);
  repeat (count) give(CMD_NOP);
endtask

function automatic int unsigned flagged(input error_e kind);
  return u_check.error_count[kind];
endfunction

// Read a word and look at the bus on both sides of its window
task automatic check_read(input int bank, input int column, input logic [31:0] want, input string what);
  logic [31:0] early, got;
  give(CMD_READ, bank, column);
  give(CMD_NOP);
  give(CMD_NOP);
  #7.0;
  early = check_dq;
  #4.0;
  got = check_dq;
  check(early == ~want && got == want,
        $sformatf("model check: %s reads %08h 12 ns after the edge that follows the READ and %08h 8 ns after it (%08h, %08h)",
                  what, got, early, want, ~want));
endtask

task automatic initialise(input int refreshes);
  give(CMD_PRECHARGE, 0, ALL_BANKS);
  nops(2);
  repeat (refreshes) begin
    give(CMD_REFRESH);
    nops(7);
  end
endtask

// Show that every check of the model fires on a faulty step
task automatic model_check();
  int unsigned prior, errors;

  check_run = 1'b1;
  @(posedge check_clk);
  #1.0 check_cke = 1'b1;

  // Break the power-up sequence
  nops(5000);
  prior = flagged(ERR_POWER_UP);
  give(CMD_REFRESH);
  nops(8);
  check(flagged(ERR_POWER_UP) == prior + 2,
        "model check: AUTO REFRESH 50 us after CKE flagged as early and as not PRECHARGE ALL");
  nops(15_000);
  prior = flagged(ERR_POWER_UP);
  give(CMD_MODE, 0, 'h020);
  nops(2);
  check(flagged(ERR_POWER_UP) == prior + 1, "model check: LOAD MODE REGISTER as the first command flagged");
  initialise(0);
  prior = flagged(ERR_NOT_READY);
  give(CMD_ACTIVE, 0, 5);
  nops(5);
  check(flagged(ERR_NOT_READY) == prior + 1, "model check: ACTIVE before the mode register flagged");
  initialise(2);
  prior = flagged(ERR_POWER_UP);
  give(CMD_MODE, 0, 'h020);
  nops(2);
  check(flagged(ERR_POWER_UP) == prior + 1, "model check: LOAD MODE REGISTER after two AUTO REFRESH flagged");

  // Start over through CKE low and power up cleanly
  prior = u_check.restarts;
  @(posedge check_clk);
  #1.0 check_cke = 1'b0;
  nops(10);
  check(u_check.restarts == prior + 1 && u_check.state == OFF, "model check: CKE low restarts the model");
  @(posedge check_clk);
  #1.0 check_cke = 1'b1;
  errors = u_check.errors;
  nops(20_001);
  initialise(8);
  give(CMD_MODE, 0, 'h020);
  nops(2);
  check(u_check.state == READY, $sformatf("model check: ready after a clean power-up (%s)", u_check.state.name()));

  // Run legal traffic with a masked write and an auto precharge
  give(CMD_ACTIVE, 0, 100);
  nops(1);
  give(CMD_WRITE, 0, 3, 32'h1122_3344, 1'b1);
  give(CMD_WRITE, 0, 3, 32'hAABB_CCDD, 1'b1, 4'b0101);
  give(CMD_ACTIVE, 1, 200);
  nops(1);
  give(CMD_WRITE, 1, 7 | AUTO, 32'h5555_AAAA, 1'b1);
  check_read(0, 3, 32'hAA22_CC44, "masked write");
  nops(4);
  give(CMD_ACTIVE, 1, 200);
  nops(1);
  check_read(1, 7, 32'h5555_AAAA, "write with auto precharge");
  nops(2);
  give(CMD_PRECHARGE, 0, ALL_BANKS);
  nops(2);
  give(CMD_REFRESH);
  nops(7);
  check(u_check.errors == errors, $sformatf("model check: clean power-up and legal traffic, %0d errors",
                                            u_check.errors - errors));
  check(u_check.memory[{12'd100, 2'd0, 9'd3}] == 32'hAA22_CC44 && u_check.memory[{12'd200, 2'd1, 9'd7}] == 32'h5555_AAAA,
        "model check: words stored at {row, bank, column}");

  // Break one timing figure at a time
  prior = flagged(ERR_TRCD);
  give(CMD_ACTIVE, 2, 9);
  give(CMD_READ, 2, 0);
  nops(5);
  check(flagged(ERR_TRCD) == prior + 1, "model check: READ one cycle after ACTIVE flagged as tRCD");
  give(CMD_PRECHARGE, 2);
  nops(2);

  errors = flagged(ERR_TRAS) + flagged(ERR_TRP) + flagged(ERR_TRC) + flagged(ERR_TRRD);
  give(CMD_ACTIVE, 3, 9);
  nops(2);
  give(CMD_PRECHARGE, 3);
  give(CMD_ACTIVE, 3, 10);
  give(CMD_ACTIVE, 2, 11);
  nops(2);
  check(flagged(ERR_TRAS) + flagged(ERR_TRP) + flagged(ERR_TRC) + flagged(ERR_TRRD) == errors + 4
        && flagged(ERR_TRAS) > 0 && flagged(ERR_TRP) > 0 && flagged(ERR_TRC) > 0 && flagged(ERR_TRRD) > 0,
        "model check: PRECHARGE 30 ns after ACTIVE, ACTIVE 10 ns after it and another bank 10 ns later flagged as tRAS, tRP, tRC and tRRD");

  prior = flagged(ERR_TWR);
  nops(4);
  give(CMD_WRITE, 2, 1, 32'h0F0F_0F0F, 1'b1);
  give(CMD_PRECHARGE, 2);
  nops(2);
  check(flagged(ERR_TWR) == prior + 1, "model check: PRECHARGE a cycle after WRITE flagged as tWR");

  prior = flagged(ERR_BANK_STATE);
  give(CMD_ACTIVE, 3, 12);
  nops(1);
  give(CMD_READ, 2, 0);
  nops(2);
  check(flagged(ERR_BANK_STATE) == prior + 2,
        "model check: ACTIVE to an open bank and READ to a closed one flagged");

  give(CMD_PRECHARGE, 0, ALL_BANKS);
  nops(2);
  prior = flagged(ERR_ADDRESS);
  give(CMD_ACTIVE, 0, 'h1000);
  nops(5);
  check(flagged(ERR_ADDRESS) == prior + 1, "model check: ACTIVE to row 4096 flagged");

  prior = flagged(ERR_COMMAND);
  give(CMD_TERMINATE);
  nops(1);
  check(flagged(ERR_COMMAND) == prior + 1, "model check: BURST TERMINATE flagged");

  prior = flagged(ERR_WRITE_DATA);
  give(CMD_ACTIVE, 1, 20);
  nops(2);
  give(CMD_WRITE, 1, 0);
  nops(1);
  check(flagged(ERR_WRITE_DATA) == prior + 1, "model check: WRITE with DQ not driven flagged");

  prior = flagged(ERR_CONTENTION);
  give(CMD_READ, 1, 0);
  give(CMD_NOP);
  give(CMD_NOP);
  #8.0 check_oe = '1;
  #2.0 check_oe = '0;
  nops(3);
  check(flagged(ERR_CONTENTION) == prior + 1, "model check: FPGA driving DQ during the read data flagged");

  give(CMD_PRECHARGE, 0, ALL_BANKS);
  nops(2);
  prior = flagged(ERR_TRFC);
  give(CMD_REFRESH);
  nops(2);
  give(CMD_ACTIVE, 0, 1);
  nops(5);
  check(flagged(ERR_TRFC) == prior + 1, "model check: ACTIVE 30 ns after AUTO REFRESH flagged as tRFC");
  give(CMD_PRECHARGE, 0, ALL_BANKS);
  nops(2);

  prior = flagged(ERR_TMRD);
  give(CMD_MODE, 0, 'h020);
  give(CMD_ACTIVE, 0, 1);
  nops(5);
  check(flagged(ERR_TMRD) == prior + 1, "model check: ACTIVE a cycle after LOAD MODE REGISTER flagged as tMRD");
  give(CMD_PRECHARGE, 0, ALL_BANKS);
  nops(2);

  prior = flagged(ERR_MODE);
  give(CMD_MODE, 0, 'h021);
  nops(2);
  give(CMD_MODE, 1, 'h020);
  nops(2);
  give(CMD_MODE, 0, 'h020);
  nops(2);
  check(flagged(ERR_MODE) == prior + 2, "model check: burst length 2 and a load of bank 1's mode register flagged");

  prior = flagged(ERR_CLOCK);
  @(posedge check_clk);
  check_period = 8.0;
  @(posedge check_clk);
  check_period = 10.0;
  nops(2);
  check(flagged(ERR_CLOCK) > prior, "model check: clock periods below 10 ns flagged");

  // Keep a row open and stop refreshing for 230 us
  give(CMD_REFRESH);
  nops(7);
  give(CMD_ACTIVE, 0, 30);
  nops(23_000);
  check(flagged(ERR_REFRESH_INTERVAL) == 1, "model check: no AUTO REFRESH for 15.625 us flagged");
  check(flagged(ERR_REFRESH_OWED) == 1, "model check: more than 8 refreshes owed flagged");
  check(flagged(ERR_TRAS_MAX) == 1, "model check: a row open for 100 us flagged");
  note($sformatf("model check: %0d errors flagged by the checked model, as intended", u_check.errors));
  check_run        = 1'b0;
  model_check_done = 1'b1;
endtask
