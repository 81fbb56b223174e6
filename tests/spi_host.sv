// SPI host in mode 0 at 25 MHz for the check benches
`timescale 1ns/1ps
module spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  localparam realtime HALF_PERIOD = 20.0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // MISO is sampled just before the rising edge that reads it
  task automatic transfer(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int i = 7; i >= 0; i--) begin
      mosi = out_byte[i];
      #(HALF_PERIOD);
      in_byte[i] = miso;
      sck = 1'b1;
      #(HALF_PERIOD);
      sck = 1'b0;
    end
  endtask

  // one read frame: command, address, status byte, four data bytes
  task automatic read_word(input logic [23:0] address, output logic [7:0] status,
                           output logic [31:0] data);
    logic [7:0] ignored;
    logic [7:0] data_byte;

    cs_n = 1'b0;
    transfer(8'h03, ignored);
    transfer(address[23:16], ignored);
    transfer(address[15:8], ignored);
    transfer(address[7:0], ignored);
    transfer(8'h00, status);
    for (int k = 0; k < 4; k++) begin
      transfer(8'h00, data_byte);
      data[8 * k +: 8] = data_byte;
    end

    #(2 * HALF_PERIOD);
    cs_n = 1'b1;
    #(4 * HALF_PERIOD);
  endtask

endmodule
