// Byte merge

module l1d_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         capture,
  input  logic [255:0] read_data,
  input  logic [255:0] entry_data,
  input  logic [31:0]  entry_mask,
  output logic [255:0] merge_data
);

  // Capture the sector read for a partial store
  logic         capture_clk;
  logic [255:0] read_q;

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_q <= read_data;
  end

  // Keep the store's bytes and fill the rest from the cache
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      merge_data[8*b +: 8] = entry_mask[b] ? entry_data[8*b +: 8] : read_q[8*b +: 8];
    end
  end

endmodule
