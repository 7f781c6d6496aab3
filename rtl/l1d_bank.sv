// Data bank tile

module l1d_bank #(
  parameter int STORE_BUFFER_DEPTH = 1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         sram_enable,
  input  logic         sram_write,
  input  logic [7:0]   sram_address,
  input  logic         write_fill,
  input  logic [1:0]   write_entry,

  input  logic [255:0] fill_data,
  input  logic         fill_load,

  input  logic         return_in,
  input  logic         return_fill,
  input  logic         return_valid,
  input  logic         skid_valid,
  input  logic         vrf_rsp_ready,
  output logic [255:0] return_data,

  input  logic         capture,
  input  logic         merge_enable,
  input  logic [1:0]   merge_entry,

  input  logic         store_write,
  input  logic [1:0]   store_write_entry,
  input  logic [255:0] store_data,
  input  logic [31:0]  store_mask,

  input  logic [1:0]   link_entry,
  output logic [255:0] link_data,
  output logic [31:0]  link_mask
);

  // Store bytes 0 to 15 and 16 to 31 of the sector in two macros
  logic [255:0] entry_data;
  logic [255:0] write_data;
  logic [255:0] read_data;

  assign write_data = write_fill ? fill_data : entry_data;

  l1d_data_sram u_sram_lo (
    .clk         (clk),
    .enable      (sram_enable),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (write_data[127:0]),
    .read_data   (read_data[127:0]),
    .test_enable (test_enable)
  );

  l1d_data_sram u_sram_hi (
    .clk         (clk),
    .enable      (sram_enable),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (write_data[255:128]),
    .read_data   (read_data[255:128]),
    .test_enable (test_enable)
  );

  // Register the fill sector
  logic         fill_clk;
  logic [255:0] fill_q;

  l1d_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (reset | fill_load),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_q <= fill_data;
  end

  // Load the return register and skid entry on the raw ready
  logic         take;
  logic         return_enable;
  logic         skid_enable;
  logic         return_clk;
  logic         skid_clk;
  logic [255:0] incoming;
  logic [255:0] skid_q;

  assign take = return_valid & vrf_rsp_ready;
  assign return_enable = (skid_valid & take) | (return_in & (~return_valid | take));
  assign skid_enable = return_in & return_valid & ~take;
  assign incoming = return_fill ? fill_q : read_data;

  l1d_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (reset | return_enable),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  l1d_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (reset | skid_enable),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= skid_valid ? skid_q : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= incoming;
  end

  // Merge partial stores into this tile's store-buffer slice
  logic [255:0] merge_data;
  logic [255:0] merge_read_data;
  logic [31:0]  merge_read_mask;

  l1d_merge u_merge (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .capture     (capture),
    .read_data   (read_data),
    .entry_data  (merge_read_data),
    .entry_mask  (merge_read_mask),
    .merge_data  (merge_data)
  );

  l1d_store_slice #(
    .STORE_BUFFER_DEPTH (STORE_BUFFER_DEPTH)
  ) u_store_slice (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .write_enable    (store_write),
    .write_entry     (store_write_entry),
    .write_data      (store_data),
    .write_mask      (store_mask),
    .merge_enable    (merge_enable),
    .merge_entry     (merge_entry),
    .merge_data      (merge_data),
    .merge_read_data (merge_read_data),
    .merge_read_mask (merge_read_mask),
    .sram_entry      (write_entry),
    .sram_data       (entry_data),
    .link_entry      (link_entry),
    .link_data       (link_data),
    .link_mask       (link_mask)
  );

endmodule
