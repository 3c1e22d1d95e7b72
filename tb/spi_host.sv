// SPI register host

`timescale 1ns / 1ps

module spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // Timing in ns, 20 MHz clock
  real half_period = 25.0;
  real select_lead = 30.0;
  real select_gap = 110.0;

  int transfers;
  bit busy;
  bit reading;

  initial begin
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    transfers = 0;
    busy = 0;
    reading = 0;
  end

  // Wait for the bus and claim it
  task automatic claim();
    while (busy)
      #(half_period);
    busy = 1;
  endtask

  // Shift one transfer of the given length and return what was read
  task automatic transfer(input logic [47:0] out_bits, input int clocks, output logic [47:0] in_bits);
    in_bits = '0;
    spi_cs_n = 0;
    spi_mosi = out_bits[47];
    #(select_lead);
    for (int k = 0; k < clocks; k++) begin
      spi_mosi = out_bits[47 - k];
      #(half_period - 1.0);
      in_bits[47 - k] = spi_miso;
      #1.0;
      spi_sclk = 1;
      #(half_period);
      spi_sclk = 0;
    end
    #(half_period);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(select_gap);
    transfers++;
  endtask

  // Register write
  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] in_bits;
    claim();
    transfer({1'b0, address, data, 8'h00}, 40, in_bits);
    busy = 0;
  endtask

  // Register read
  task automatic read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] in_bits;
    claim();
    reading = 1;
    transfer({1'b1, address, 40'h0}, 48, in_bits);
    reading = 0;
    data = in_bits[31:0];
    busy = 0;
  endtask

  // Write cut short after some clocks
  task automatic write_cut(input logic [6:0] address, input logic [31:0] data, input int clocks);
    logic [47:0] in_bits;
    claim();
    transfer({1'b0, address, data, 8'h00}, clocks, in_bits);
    busy = 0;
  endtask

endmodule
