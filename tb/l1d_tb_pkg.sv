// Testbench controls for the tag macro model

package l1d_tb_pkg;

  // Invert tag_flip_mask in the word of set tag_flip_set on reads while tag_flip_read is
  // set. The model counts each corrupted read in tag_flip_reads_done, so the testbench
  // can clear tag_flip_read after one lookup.
  bit          tag_flip_read = 0;
  logic [5:0]  tag_flip_set = '0;
  logic [63:0] tag_flip_mask = '0;
  int unsigned tag_flip_reads_done = 0;

  // Invert tag_flip_mask in the stored word of set tag_flip_set each time this count rises
  int unsigned tag_corrupt_count = 0;

endpackage
