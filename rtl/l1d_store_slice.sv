// Store-buffer slice

module l1d_store_slice #(
  parameter int STORE_BUFFER_DEPTH = 1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         write_enable,
  input  logic [1:0]   write_entry,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_mask,

  input  logic         merge_enable,
  input  logic [1:0]   merge_entry,
  input  logic [255:0] merge_data,
  output logic [255:0] merge_read_data,
  output logic [31:0]  merge_read_mask,

  input  logic [1:0]   sram_entry,
  output logic [255:0] sram_data,

  input  logic [1:0]   link_entry,
  output logic [255:0] link_data,
  output logic [31:0]  link_mask
);

  localparam int DEPTH = STORE_BUFFER_DEPTH;

  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0][31:0]  entry_mask;

  // Write an entry at accept or with its merged sector
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         accept_here;
    logic         merge_here;
    logic         entry_clk;
    logic [255:0] data_q;
    logic [31:0]  mask_q;

    assign accept_here = write_enable & (write_entry == 2'(e));
    assign merge_here = merge_enable & (merge_entry == 2'(e));

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | accept_here | merge_here),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // Select on the merge, which comes from a register, rather than on the accept from the port
    always_ff @(posedge entry_clk) begin
      if (merge_here) begin
        data_q <= merge_data;
      end else begin
        data_q <= write_data;
        mask_q <= write_mask;
      end
    end

    assign entry_data[e] = data_q;
    assign entry_mask[e] = mask_q;
  end

  // Select the read ports
  always_comb begin
    merge_read_data = '0;
    merge_read_mask = '0;
    sram_data = '0;
    link_data = '0;
    link_mask = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (merge_entry == 2'(e)) begin
        merge_read_data = entry_data[e];
        merge_read_mask = entry_mask[e];
      end
      if (sram_entry == 2'(e)) sram_data = entry_data[e];
      if (link_entry == 2'(e)) begin
        link_data = entry_data[e];
        link_mask = entry_mask[e];
      end
    end
  end

endmodule
