// Two-port 64x64 register file model

module fakeregfile_64x64 (
    rclk,
    ren_in,
    raddr_in,
    rdata_out,
    wclk,
    wen_in,
    waddr_in,
    wdata_in,
    wmask_in
);

  input rclk;
  input ren_in;
  input [5:0] raddr_in;
  output reg [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [5:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] mem [0:63];

  // Testbench controls for tag faults
  import l1d_tb_pkg::*;

  // Read port, with a testbench hook that corrupts reads of one word
  always @(posedge rclk) begin
    if (ren_in) begin
      if (tag_flip_read && raddr_in == tag_flip_set) begin
        rdata_out <= mem[raddr_in] ^ tag_flip_mask;
        tag_flip_reads_done = tag_flip_reads_done + 1;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // Corrupt a stored word when the testbench asks
  always @(tag_corrupt_count) begin
    mem[tag_flip_set] = mem[tag_flip_set] ^ tag_flip_mask;
  end

  // Write port, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
