// SPI device model

module tb_spi_device #(
  parameter string NAME = "SPI"
) (
  input  logic sclk,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  localparam real LIMIT_PS     = 100_000.0 * (1.0 - 10.0e-6);   // 10 MHz, less the bench clock's few ppm
  localparam real TOLERANCE_PS = 100.0;
  localparam real HOLD_PS      = 5_000.0;
  localparam real OUTPUT_PS    = 20_000.0;

  // Settings from the test
  real         ctl_ps  = 25_000.0;
  int          divider = 1;
  int          length  = 24;
  logic [31:0] expected [$];
  logic [31:0] replies [$];
  logic [31:0] idle_reply = '1;

  // Transfers seen
  logic [31:0] words [$];
  int          bits [$];
  real         ends_ps [$];
  int          transfers = 0;
  int          errors = 0;
  string       first_error = "";

  function automatic void set_format(int new_divider, int new_length);
    divider = new_divider;
    length  = new_length;
  endfunction

  function automatic void expect_word(logic [31:0] word);
    expected.push_back(word);
  endfunction

  function automatic void reply_with(logic [31:0] word);
    replies.push_back(word);
  endfunction

  function automatic real half_ps();
    return real'((divider == 0 ? 1 : divider) + 1) * ctl_ps;
  endfunction

  function automatic int bits_due();
    return length == 0 ? 32 : length;
  endfunction

  function automatic void problem(string text);
    if (errors == 0) first_error = text;
    errors++;
    if (errors <= 8) $display("[%0.3f us] %s: FAIL %s", $realtime / 1.0e6, NAME, text);
  endfunction

  function automatic logic [31:0] reversed(logic [31:0] word, int count);
    logic [31:0] result;

    result = '0;
    for (int n = 0; n < count; n++) result[n] = word[count - 1 - n];
    return result;
  endfunction

  // State of the transfer in progress
  logic [31:0] shift, reply;
  int          count, sent;
  real         cs_fall_ps, rise_ps, fall_ps, lead_ps, shortest_ps, longest_ps;
  real         cs_rise_ps = -1.0, mosi_ps = 0.0;
  bit          idle_seen = 1'b0, selected = 1'b0;

  initial miso = 1'b1;

  function automatic void measure(real phase_ps);
    if (phase_ps < shortest_ps) shortest_ps = phase_ps;
    if (phase_ps > longest_ps) longest_ps = phase_ps;
  endfunction

  // Wait for the idle bus after reset
  always @(cs_n or sclk) if (!idle_seen && cs_n === 1'b1 && sclk === 1'b0) idle_seen = 1'b1;

  // Present the next reply bit: the old bit holds, an invalid level follows, then the new bit
  task automatic launch();
    logic value;

    value = sent < bits_due() ? reply[bits_due() - 1 - sent] : 1'b1;
    sent++;
    fork
      begin
        #(HOLD_PS * 1ps);
        miso = ~value;
        #((OUTPUT_PS - HOLD_PS) * 1ps);
        miso = value;
      end
    join_none
  endtask

  // Start a transfer
  always @(negedge cs_n) begin
    if (idle_seen) begin
      if (sclk !== 1'b0) problem("SCLK is high when CS falls, expected mode 0 with SCLK idle low");
      if (cs_rise_ps >= 0.0 && $realtime - cs_rise_ps < half_ps() - TOLERANCE_PS)
        problem($sformatf("CS high for only %0.1f ns between transfers", ($realtime - cs_rise_ps) / 1.0e3));
      selected    = 1'b1;
      shift       = '0;
      count       = 0;
      sent        = 0;
      cs_fall_ps  = $realtime;
      fall_ps     = $realtime;
      rise_ps     = -1.0;
      shortest_ps = 1.0e12;
      longest_ps  = 0.0;
      reply       = replies.size() != 0 ? replies.pop_front() : idle_reply;
      launch();
    end
  end

  // Take MOSI on the rising edge, set up since the falling edge before it
  always @(posedge sclk) begin
    if (selected) begin
      count++;
      shift = {shift[30:0], mosi};
      if (count == 1) lead_ps = $realtime - cs_fall_ps;
      else measure($realtime - fall_ps);
      if (mosi_ps > fall_ps + TOLERANCE_PS)
        problem($sformatf("MOSI changes %0.1f ns after the falling SCLK edge, in bit %0d", (mosi_ps - fall_ps) / 1.0e3,
                          count));
      rise_ps = $realtime;
    end else if (idle_seen) begin
      problem("SCLK rises while CS is high");
    end
  end

  always @(negedge sclk) begin
    if (selected) begin
      measure($realtime - rise_ps);
      fall_ps = $realtime;
      launch();
    end
  end

  always @(mosi) begin
    if (selected && cs_n === 1'b0 && sclk === 1'b1)
      problem($sformatf("MOSI changes while SCLK is high, in bit %0d", count));
    mosi_ps = $realtime;
  end

  // End a transfer: framing, length, rate and word
  always @(posedge cs_n) begin
    if (selected) begin
      logic [31:0] want;
      real         lag_ps;

      lag_ps = $realtime - fall_ps;
      transfers++;
      if (sclk !== 1'b0) problem("SCLK is high when CS rises");
      if (count != bits_due())
        problem($sformatf("transfer %0d has %0d bits, expected %0d", transfers, count, bits_due()));
      if (shortest_ps < half_ps() - TOLERANCE_PS || longest_ps > half_ps() + TOLERANCE_PS)
        problem($sformatf("transfer %0d: SCLK high and low for %0.1f to %0.1f ns, the divider of %0d gives %0.1f ns",
                          transfers, shortest_ps / 1.0e3, longest_ps / 1.0e3, divider, half_ps() / 1.0e3));
      if (shortest_ps < LIMIT_PS / 2.0 - TOLERANCE_PS)
        problem($sformatf("transfer %0d: SCLK faster than 10 MHz, %0.1f ns high or low", transfers,
                          shortest_ps / 1.0e3));
      if (lead_ps < shortest_ps - TOLERANCE_PS || lag_ps < shortest_ps - TOLERANCE_PS)
        problem($sformatf("transfer %0d: CS falls %0.1f ns before the first rising edge and rises %0.1f ns after the last falling edge, less than half an SCLK period", transfers, lead_ps / 1.0e3, lag_ps / 1.0e3));
      if (expected.size() != 0) begin
        want = expected.pop_front();
        if (shift != want && shift == reversed(want, count))
          problem($sformatf("transfer %0d sent %08h LSB first, expected %08h MSB first", transfers, shift, want));
        else if (shift != want)
          problem($sformatf("transfer %0d sent %08h, expected %08h", transfers, shift, want));
      end
      words.push_back(shift);
      bits.push_back(count);
      ends_ps.push_back($realtime);
      $display("[%0.3f us] %s: %0d bits %08h, SCLK high and low for %0.1f ns", $realtime / 1.0e6, NAME, count, shift,
               longest_ps / 1.0e3);
      selected   = 1'b0;
      cs_rise_ps = $realtime;
      miso       = 1'b1;
    end
  end

endmodule
