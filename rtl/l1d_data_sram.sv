// Data bank SRAM

module l1d_data_sram (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data,
    input  logic         test_enable
);

  logic sram_clk;

  // Gate the macro clock
  l1d_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(test_enable),
      .gated_clk  (sram_clk)
  );

  fakeram_256x128 u_sram (
      .clk    (sram_clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
  );

endmodule
