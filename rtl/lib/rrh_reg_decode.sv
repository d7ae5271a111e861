// Register block decoder

module rrh_reg_decode
  import rrh_pkg::*;
#(
  parameter int unsigned                     SLAVES = 2,
  parameter logic [SLAVES*REG_ADDR_W-1:0]    MATCH  = '0,   // slave 0 in the low bits
  parameter logic [SLAVES*REG_ADDR_W-1:0]    MASK   = '0,
  parameter int unsigned                     LAG    = 0     // register stages from the master and back
) (
  input  logic                   clk,
  input  logic                   rst,
  input  reg_req_t               req,
  output reg_rsp_t               rsp,

  output reg_req_t [SLAVES-1:0]  slave_req,    // address within the block
  input  reg_rsp_t [SLAVES-1:0]  slave_rsp,
  input  logic [SLAVES-1:0]      slave_rst     // slave held in reset
);

  typedef enum logic [2:0] {IDLE, DECODE, SELECT, BUSY, RESPOND, DROP} state_e;

  localparam int unsigned INDEX_W = SLAVES > 1 ? $clog2(SLAVES) : 1;
  localparam int unsigned LAG_W   = LAG > 1 ? $clog2(LAG) : 1;

  state_e                state;
  logic [INDEX_W-1:0]    index, selected;
  logic [LAG_W-1:0]      lag_count;
  logic [SLAVES-1:0]     chosen;
  logic                  hit, found;
  logic                  incoming_write;
  logic [REG_ADDR_W-1:0] incoming_addr;
  logic [31:0]           incoming_wdata;
  reg_req_t              held;
  reg_rsp_t              answer;

  // Find the addressed slave
  // The match works on a registered copy of the request, because the
  // request arrives from a bridge across the die.
  always_comb begin
    hit      = 1'b0;
    selected = '0;
    for (int s = SLAVES - 1; s >= 0; s--) begin
      if ((incoming_addr & MASK[s*REG_ADDR_W +: REG_ADDR_W]) == MATCH[s*REG_ADDR_W +: REG_ADDR_W]) begin
        hit      = 1'b1;
        selected = INDEX_W'(s);
      end
    end
  end

  // Forward one access at a time
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state    <= IDLE;
      lag_count <= '0;
      index    <= '0;
      chosen   <= '0;
      found    <= 1'b0;
      incoming_write <= 1'b0;
      incoming_addr  <= '0;
      incoming_wdata <= '0;
      held     <= '0;
      rsp      <= '0;
    end else begin
      rsp.ready <= 1'b0;
      case (state)
        IDLE: if (req.valid) begin
          incoming_write <= req.write;
          incoming_addr  <= req.addr;
          incoming_wdata <= req.wdata;
          state          <= DECODE;
        end

        // Register the match before acting on it
        DECODE: begin
          found  <= hit;
          index  <= selected;
          chosen <= SLAVES'(1) << selected;
          state  <= req.valid ? SELECT : IDLE;
        end

        SELECT: begin
          if (!req.valid) begin
            state <= IDLE;
          end else if (!found) begin
            rsp   <= {1'b1, REG_BAD_ADDR, 32'd0};
            state <= RESPOND;
          end else if (slave_rst[index]) begin
            rsp   <= {1'b1, REG_NO_EFFECT, 32'd0};
            state <= RESPOND;
          end else begin
            held  <= {1'b1, incoming_write, incoming_addr & REG_ADDR_W'(8'hFF), incoming_wdata};
            state <= BUSY;
          end
        end

        // Drop the access if the master abandons it, so a timed-out bridge
        // leaves nothing behind to execute later
        BUSY: begin
          if (!req.valid) begin
            held  <= '0;
            state <= IDLE;
          end else if (slave_rst[index]) begin
            rsp   <= {1'b1, REG_UNKNOWN, 32'd0};
            held  <= '0;
            state <= RESPOND;
          end else if (answer.ready) begin
            rsp   <= answer;
            held  <= '0;
            state <= RESPOND;
          end
        end

        // Skip the answered request still coming through the pipeline
        // A master behind LAG register stages sees the answer late and its
        // next move arrives late, so what arrives before then is the old one.
        RESPOND: begin
          lag_count <= LAG_W'(LAG > 0 ? LAG - 1 : 0);
          state     <= LAG > 0 ? DROP : IDLE;
        end

        DROP: begin
          lag_count <= lag_count - 1'b1;
          if (lag_count == '0) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Broadcast the held access and select by its valid bit
  // The response is an AND-OR over the slaves rather than a multiplexer on
  // the index, which keeps the return path to three LUT levels.
  always_comb begin
    answer = '0;
    for (int s = 0; s < SLAVES; s++) begin
      slave_req[s]       = held;
      slave_req[s].valid = held.valid && chosen[s];
      answer             = answer | (slave_rsp[s] & {$bits(reg_rsp_t){chosen[s]}});
    end
  end

endmodule
