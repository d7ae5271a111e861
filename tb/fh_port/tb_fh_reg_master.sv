// Register master of one domain

`timescale 1ns / 1ps

module tb_fh_reg_master
  import rrh_pkg::*;
  import tb_fh_port_pkg::*;
  import tb_fh_score_pkg::*;
#(
  parameter int PORT   = 0,
  parameter int DOMAIN = 0        // 0 dsp, 1 eth_tx, 2 eth_rx
) (
  input  logic     clk,
  input  logic     rst,
  output reg_req_t req,
  input  reg_rsp_t rsp
);

  localparam string NAMES [3] = '{"dsp", "eth_tx", "eth_rx"};
  localparam int    TIMEOUT   = 64;

  // Cycles from the release to the answer of an access held through a reset
  // A counter read waits one visit of its bank of N counters, 3N + 7 cycles at
  // most, and the port takes a held eth_tx access one cycle after the release.
  function automatic int held_limit(input logic [15:0] addr);
    int counters;

    case (DOMAIN)
      0:       counters = addr[7:3] == 5'd0 && addr[2:0] <= 3'd4 ? 5 : 0;
      2:       counters = addr[7:3] == 5'b10000 ? 8 : 0;
      default: counters = addr[7:2] == 6'b110001 ? 4 : 0;
    endcase
    return (counters > 0 ? 3 * counters + 7 : 2) + (DOMAIN == 1 ? 1 : 0);
  endfunction

  reg_op_c op;
  bit      busy, held, started;
  int      waited, since_release;
  longint  seen_at_issue;

  // Underrun and transmit counters restart at a reset of their domain and at a clear
  longint base_issue [4];
  longint base_done  [4];

  function automatic longint observed(input kind_e kind);
    case (kind)
      UNDERRUN_0:     return underruns_seen[PORT][0];
      UNDERRUN_1:     return underruns_seen[PORT][1];
      UPLINK_SENT:    return uplink_sent_seen[PORT];
      RESPONSES_SENT: return responses_seen[PORT];
      SNAPSHOTS_SENT: return snapshots_seen[PORT];
      CUT_SHORT:      return cut_seen[PORT];
      default:        return 0;
    endcase
  endfunction

  function automatic int base_index(input kind_e kind);
    case (kind)
      UNDERRUN_0, UPLINK_SENT:    return 0;
      UNDERRUN_1, RESPONSES_SENT: return 1;
      SNAPSHOTS_SENT:             return 2;
      default:                    return 3;
    endcase
  endfunction

  // Kinds that this domain's clear register and reset restart
  function automatic kind_e cleared_kind(input int bit_index);
    if (DOMAIN == 0) return bit_index == 3 ? UNDERRUN_0 : bit_index == 4 ? UNDERRUN_1 : FIXED;
    if (DOMAIN == 1) return bit_index == 0 ? UPLINK_SENT : bit_index == 1 ? RESPONSES_SENT
                          : bit_index == 2 ? SNAPSHOTS_SENT : bit_index == 3 ? CUT_SHORT : FIXED;
    return FIXED;
  endfunction

  function automatic void restart_counts(input bit at_issue, input logic [31:0] bits);
    for (int b = 0; b < 5; b++) begin
      kind_e kind;

      kind = cleared_kind(b);
      if (kind == FIXED || !bits[b]) continue;
      if (at_issue) base_issue[base_index(kind)] = observed(kind);
      else          base_done[base_index(kind)]  = observed(kind);
    end
  endfunction

  initial begin
    since_release = 0;
    foreach (base_issue[k]) begin
      base_issue[k] = 0;
      base_done[k]  = 0;
    end
  end

  // A reset of the domain restarts its counters
  logic rst_seen;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      rst_seen <= 1'b1;
      restart_counts(1'b1, 32'h1F);
      restart_counts(1'b0, 32'h1F);
    end else begin
      rst_seen <= 1'b0;
    end
  end

  function automatic logic [31:0] clear_bits();
    return op.addr[7:0] == 8'h7F || op.addr[7:0] == 8'hFF ? op.wdata : '0;
  endfunction

  // Judge one completed access
  function automatic void judge(input reg_status_e status, input logic [31:0] rdata);
    longint low, high, seen;
    string  where;

    where = $sformatf("port %0d %s %s %04x (%s)", PORT, NAMES[DOMAIN], pick(op.write, "write", "read"), op.addr,
                      op.label);
    if (op.kind == FIXED) begin
      low  = op.low;
      high = op.high;
    end else if (op.kind == UPLINK_DROPPED) begin
      low  = op.extra[0] + scoreboards[PORT].unsent(op.extra[1], op.extra[2]);
      high = low;
    end else if (op.kind == CONTROL_DROPPED) begin
      low  = op.extra[0] - optional_delivered;
      high = low;
    end else begin
      seen = observed(op.kind);
      low  = seen_at_issue - base_done[base_index(op.kind)] - op.extra[0];
      high = seen - base_issue[base_index(op.kind)] + op.extra[0];
    end
    check(op.test, status == reg_status_e'(op.status),
          $sformatf("%s: status %0d, expected %0d", where, status, op.status));
    if (!op.write)
      check(op.test, longint'(rdata) >= low && longint'(rdata) <= high,
            low == high ? $sformatf("%s: read %0d (%08x), expected %0d", where, rdata, rdata, low)
                        : $sformatf("%s: read %0d, expected %0d to %0d", where, rdata, low, high));
  endfunction

  // Run the queue
  always @(posedge clk) begin
    since_release = rst ? 0 : since_release + 1;
    watch("resets", $sformatf("no register response from port %0d %s in reset", PORT, NAMES[DOMAIN]),
          !(rst && rsp.ready),
          $sformatf("port %0d %s: register response while the domain is in reset", PORT, NAMES[DOMAIN]));

    if (!busy)
      foreach (reg_queue[k])
        if (reg_queue[k].port == PORT && reg_queue[k].domain == DOMAIN) begin
          op      = reg_queue[k];
          busy    = 1'b1;
          started = 1'b0;
          held    = 1'b0;
          waited  = 0;
          reg_queue.delete(k);
          break;
        end

    if (busy && !started) begin
      if (!op.hold || rst) begin
        started       = 1'b1;
        held          = rst;
        seen_at_issue = observed(op.kind);
        if (op.write && op.status == 0) restart_counts(1'b1, clear_bits());
        req <= '{valid: 1'b1, write: op.write, addr: op.addr, wdata: op.wdata};
      end
    end else if (busy) begin
      if (rsp.ready && !rst) begin
        if (held) begin
          note($sformatf("port %0d %s: access to %04x held through reset completes %0d cycles after the release",
                         PORT, NAMES[DOMAIN], op.addr, since_release));
          check("resets", since_release <= held_limit(op.addr),
                $sformatf("port %0d %s: held access to %04x completes %0d cycles after the release, limit %0d", PORT,
                          NAMES[DOMAIN], op.addr, since_release, held_limit(op.addr)));
        end
        if (op.write && rsp.status == REG_OK) restart_counts(1'b0, clear_bits());
        judge(rsp.status, rsp.rdata);
        req  <= '0;
        busy  = 1'b0;
      end else if (!rst) begin
        waited++;
        if (waited > TIMEOUT) begin
          check(op.test, 1'b0, $sformatf("port %0d %s %04x (%s): no response in %0d cycles%s", PORT,
                                         NAMES[DOMAIN], op.addr, op.label, TIMEOUT,
                                         pick(held, " after the reset", "")));
          req  <= '0;
          busy  = 1'b0;
        end
      end
    end
  end

  initial req = '0;

endmodule
