// Serial master registers

module rrh_control_serial
  import rrh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,            // power-up, registers
  input  logic        path_rst,       // power-up or commanded, transfers

  input  reg_req_t    req,
  output reg_rsp_t    rsp,

  output logic [1:0]  spi_clk,
  output logic [1:0]  spi_cs_n,
  output logic [1:0]  spi_mosi,
  input  logic [1:0]  spi_miso,

  output logic [7:0]  dac_divider,    // DAC_CTRL, to the time base
  output logic [7:0]  dac_prefix,
  output logic [5:0]  dac_length,
  input  logic        dac_busy,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  logic access, write;
  logic [7:0] offset;

  assign access = req.valid && !rsp.ready;
  assign write  = access && req.write;
  assign offset = req.addr[7:0];

  // Transceiver SPI masters
  logic [1:0][7:0]  spi_divider;
  logic [1:0][5:0]  spi_length;
  logic [1:0][31:0] spi_transmit, spi_received, spi_result;
  logic [1:0]       spi_start, spi_busy, spi_done, spi_refused;

  for (genvar s = 0; s < 2; s++) begin : g_spi
    rrh_control_spi u_spi (
      .clk      (clk),
      .rst      (path_rst),
      .start    (spi_start[s]),
      .divider  (spi_divider[s]),
      .length   (spi_length[s]),
      .transmit (spi_transmit[s]),
      .busy     (spi_busy[s]),
      .done     (spi_done[s]),
      .received (spi_result[s]),
      .sclk     (spi_clk[s]),
      .cs_n     (spi_cs_n[s]),
      .mosi     (spi_mosi[s]),
      .miso     (spi_miso[s])
    );

    assign spi_start[s] = write && offset == 8'(8'h03 + 16 * s) && req.wdata[0] && !spi_busy[s];
  end

  // MDIO master
  logic [7:0]  mdio_divider;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data, mdio_result;
  logic        mdio_read, mdio_write, mdio_busy, mdio_done, mdio_refused;
  logic        mdio_command;

  assign mdio_command = write && offset == 8'h33 && req.wdata[1:0] != 2'b00;
  assign mdio_read    = mdio_command && !mdio_busy && req.wdata[0];
  assign mdio_write   = mdio_command && !mdio_busy && !req.wdata[0];

  rrh_control_mdio u_mdio (
    .clk         (clk),
    .rst         (path_rst),
    .start_read  (mdio_read),
    .start_write (mdio_write),
    .divider     (mdio_divider),
    .phy         (mdio_phy),
    .register    (mdio_register),
    .write_data  (mdio_write_data),
    .busy        (mdio_busy),
    .done        (mdio_done),
    .read_data   (mdio_result),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_oe     (mdio_oe),
    .mdio_in     (mdio_in)
  );

  // Decode the block
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rsp             <= '0;
      spi_divider     <= {8'd1, 8'd1};
      spi_length      <= {6'd24, 6'd24};
      spi_transmit    <= '0;
      spi_received    <= '0;
      spi_refused     <= '0;
      dac_divider     <= 8'd1;
      dac_prefix      <= 8'd0;
      dac_length      <= 6'd24;
      mdio_divider    <= 8'd7;
      mdio_phy        <= '0;
      mdio_register   <= '0;
      mdio_write_data <= '0;
      mdio_read_data  <= '0;
      mdio_refused    <= 1'b0;
    end else begin
      rsp.ready <= 1'b0;

      for (int s = 0; s < 2; s++) begin
        if (spi_done[s]) spi_received[s] <= spi_result[s];
      end
      if (mdio_done) mdio_read_data <= mdio_result;

      if (access) begin
        rsp.ready  <= 1'b1;
        rsp.status <= REG_OK;
        rsp.rdata  <= '0;

        case (offset)
          8'h00, 8'h10: begin
            rsp.rdata <= {18'd0, spi_length[offset[4]], spi_divider[offset[4]]};
            if (write) begin
              spi_divider[offset[4]] <= req.wdata[7:0];
              spi_length[offset[4]]  <= req.wdata[13:8];
            end
          end
          8'h01, 8'h11: begin
            rsp.rdata <= spi_transmit[offset[4]];
            if (write) spi_transmit[offset[4]] <= req.wdata;
          end
          8'h02, 8'h12: rsp.rdata <= spi_received[offset[4]];
          8'h03, 8'h13: begin
            if (write && req.wdata[0]) spi_refused[offset[4]] <= spi_busy[offset[4]];
          end
          8'h04, 8'h14: rsp.rdata <= {30'd0, spi_refused[offset[4]], spi_busy[offset[4]]};

          8'h20: begin
            rsp.rdata <= {10'd0, dac_length, dac_prefix, dac_divider};
            if (write) begin
              dac_divider <= req.wdata[7:0];
              dac_prefix  <= req.wdata[15:8];
              dac_length  <= req.wdata[21:16];
            end
          end
          8'h21: rsp.rdata <= {31'd0, dac_busy};

          8'h30: begin
            rsp.rdata <= {24'd0, mdio_divider};
            if (write) mdio_divider <= req.wdata[7:0];
          end
          8'h31: begin
            rsp.rdata <= {19'd0, mdio_phy, 3'd0, mdio_register};
            if (write) begin
              mdio_register <= req.wdata[4:0];
              mdio_phy      <= req.wdata[12:8];
            end
          end
          8'h32: begin
            rsp.rdata <= {16'd0, mdio_write_data};
            if (write) mdio_write_data <= req.wdata[15:0];
          end
          8'h33: begin
            if (mdio_command) mdio_refused <= mdio_busy;
          end
          8'h34: rsp.rdata <= {mdio_read_data, 14'd0, mdio_refused, mdio_busy};

          default: rsp.status <= REG_BAD_ADDR;
        endcase
      end
    end
  end

endmodule
