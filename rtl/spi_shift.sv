// SPI shift logic

module spi_shift (
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        transfer_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // words to the core, each held until the next of its kind
  output logic        write_toggle,
  output logic [6:0]  write_addr,
  output logic [31:0] write_data,
  output logic        read_toggle,
  output logic [6:0]  read_addr,

  // read data from the core, stable from before clock 15
  input  logic [31:0] read_data
);

  logic [5:0] count;
  logic is_read;
  logic [6:0] addr_shift;
  logic [30:0] data_shift;
  logic [31:0] out_shift;
  logic [6:0] addr_next;
  logic [31:0] data_next;

  assign addr_next = {addr_shift[5:0], spi_mosi};
  assign data_next = {data_shift, spi_mosi};

  // Count clocks and shift in command, address and data
  always_ff @(posedge clk_spi or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      count <= '0;
      is_read <= 1'b0;
      addr_shift <= '0;
      data_shift <= '0;
    end else begin
      if (count != 6'd63) begin
        count <= count + 6'd1;
      end
      if (count == 6'd0) begin
        is_read <= spi_mosi;
      end
      if (count >= 6'd1 && count <= 6'd7) begin
        addr_shift <= addr_next;
      end
      if (count >= 6'd8 && count <= 6'd39) begin
        data_shift <= data_next[30:0];
      end
    end
  end

  // Shift out read data from the rising edge of clock 15
  always_ff @(posedge clk_spi or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      out_shift <= '0;
    end else if (is_read && count == 6'd15) begin
      out_shift <= read_data;
    end else begin
      out_shift <= {out_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = out_shift[31];

  // Hand words to the core
  // These registers are cleared by rst_n alone, because spi_cs_n rises right after every transfer,
  // before the core has taken the word.
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      read_toggle <= 1'b0;
      read_addr <= '0;
    end else begin
      if (!is_read && count == 6'd39) begin
        write_toggle <= ~write_toggle;
        write_addr <= addr_shift;
        write_data <= data_next;
      end
      if (is_read && count == 6'd7) begin
        read_toggle <= ~read_toggle;
        read_addr <= addr_next;
      end
    end
  end

endmodule
