// Fronthaul port types

package rrh_fh_pkg;

  // Uplink header fields, dsp to eth_tx once per frame period
  // A period without a frame still sends an entry, with send clear, so the
  // transmit MAC keeps the cadence.
  typedef struct packed {
    logic        send;
    logic [7:0]  flags;
    logic [31:0] number;
    logic [31:0] stamp;
    logic [15:0] gain0;
    logic [15:0] gain1;
    logic [15:0] slip_count;
  } uplink_header_t;

  // Payload words of the uplink FIFO, two bytes each
  typedef struct packed {
    logic        first;
    logic        last;
    logic [15:0] data;
  } payload_word_t;

  // Bytes of the request and response FIFOs
  typedef struct packed {
    logic       first;
    logic       last;
    logic [7:0] data;
  } stream_byte_t;

  // Frame layout
  localparam int unsigned PREAMBLE_B    = 8;
  localparam int unsigned MAC_HEADER_B  = 14;
  localparam int unsigned FRAME_MIN_B   = 60;      // before the FCS
  localparam int unsigned GAP_B         = 12;
  localparam int unsigned FRAME_MAX_B   = 1518;    // with the FCS
  localparam int unsigned PERIOD_B      = 1953;    // shorter frame period, byte times
  localparam int unsigned UPLINK_WIRE_B = 1502;
  localparam int unsigned GAP_WIRE_MAX_B = PERIOD_B - UPLINK_WIRE_B;
  localparam int unsigned REQUEST_PAYLOAD_MAX_B = 384;

endpackage
