// Four-state reset check of the L1 data cache
`timescale 1ns / 1ps

module l1d_fourstate_tb;

  // Clocks and resets
  reg core_clk = 0;
  reg apb_clk = 0;
  reg core_rst_n = 0;
  reg apb_rst_n = 0;

  always #0.5882 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Ports
  reg           lsu_req_valid = 0;
  wire          lsu_req_ready;
  reg  [2:0]    lsu_req_op = 0;
  reg           lsu_req_scope = 0;
  reg  [7:0]    lsu_req_id = 0;
  reg  [32:0]   lsu_req_addr = 0;
  reg  [127:0]  lsu_req_mask = 0;
  reg  [1023:0] lsu_req_data = 0;
  wire          vrf_rsp_valid;
  reg           vrf_rsp_ready = 1;
  wire [7:0]    vrf_rsp_id;
  wire [1023:0] vrf_rsp_data;
  wire          l2_req_valid;
  reg           l2_req_credit = 0;
  wire          l2_req_op;
  wire [32:0]   l2_req_addr;
  wire [3:0]    l2_req_sectors;
  wire [2:0]    l2_req_mshr;
  wire          l2_req_half;
  wire          l2_req_last;
  wire          l2_req_scope;
  wire [511:0]  l2_req_data;
  wire [63:0]   l2_req_mask;
  reg           l2_fill_valid = 0;
  wire          l2_fill_credit;
  reg  [2:0]    l2_fill_mshr = 0;
  reg           l2_fill_half = 0;
  reg  [511:0]  l2_fill_data = 0;
  reg           l2_ack_valid = 0;
  reg           l2_ack_scope = 0;
  wire          l2_link_up;
  reg           apb_psel = 0;
  reg           apb_penable = 0;
  reg           apb_pwrite = 0;
  reg  [11:0]   apb_paddr = 0;
  reg  [31:0]   apb_pwdata = 0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [15:0]   scan_out;

  l1d dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .lsu_req_valid  (lsu_req_valid),
    .lsu_req_ready  (lsu_req_ready),
    .lsu_req_op     (lsu_req_op),
    .lsu_req_scope  (lsu_req_scope),
    .lsu_req_id     (lsu_req_id),
    .lsu_req_addr   (lsu_req_addr),
    .lsu_req_mask   (lsu_req_mask),
    .lsu_req_data   (lsu_req_data),
    .vrf_rsp_valid  (vrf_rsp_valid),
    .vrf_rsp_ready  (vrf_rsp_ready),
    .vrf_rsp_id     (vrf_rsp_id),
    .vrf_rsp_data   (vrf_rsp_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_credit  (l2_req_credit),
    .l2_req_op      (l2_req_op),
    .l2_req_addr    (l2_req_addr),
    .l2_req_sectors (l2_req_sectors),
    .l2_req_mshr    (l2_req_mshr),
    .l2_req_half    (l2_req_half),
    .l2_req_last    (l2_req_last),
    .l2_req_scope   (l2_req_scope),
    .l2_req_data    (l2_req_data),
    .l2_req_mask    (l2_req_mask),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_credit (l2_fill_credit),
    .l2_fill_mshr   (l2_fill_mshr),
    .l2_fill_half   (l2_fill_half),
    .l2_fill_data   (l2_fill_data),
    .l2_ack_valid   (l2_ack_valid),
    .l2_ack_scope   (l2_ack_scope),
    .l2_link_up     (l2_link_up),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  integer failures = 0;
  integer responses = 0;
  integer core_checked = 0;
  integer apb_checked = 0;
  integer core_cycles_in_reset = 0;
  integer apb_cycles_in_reset = 0;
  reg core_judged = 0;
  reg apb_judged = 0;

  // Judge outputs once each domain's reset has acted, in the middle of every cycle
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_cycles_in_reset = core_cycles_in_reset + 1;
      if (core_cycles_in_reset >= 5) begin
        core_judged = 1;
      end
    end else begin
      core_cycles_in_reset = 0;
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_cycles_in_reset = apb_cycles_in_reset + 1;
      if (apb_cycles_in_reset >= 5) begin
        apb_judged = 1;
      end
    end else begin
      apb_cycles_in_reset = 0;
    end
  end

  always @(negedge core_clk) begin
    if (core_judged) begin
      core_checked = core_checked + 1;
      if (^{lsu_req_ready, vrf_rsp_valid, l2_req_valid, l2_fill_credit, l2_link_up, scan_out} === 1'bx ||
          (l2_req_valid === 1'b1 && ^{l2_req_op, l2_req_last} === 1'bx)) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("FAIL at %0.3f ns: lsu_req_ready %b vrf_rsp_valid %b l2_req_valid %b l2_fill_credit %b l2_link_up %b scan_out %h",
                   $realtime, lsu_req_ready, vrf_rsp_valid, l2_req_valid, l2_fill_credit, l2_link_up, scan_out);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (vrf_rsp_valid === 1'b1 && vrf_rsp_ready) begin
      responses = responses + 1;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_judged) begin
      apb_checked = apb_checked + 1;
      if (^{apb_pready, apb_pslverr} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("FAIL at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // Simple L2: credits at link-up, fills for reads, an acknowledgment for every store
  integer request_credits_owed = 0;
  integer fill_credits = 0;
  reg     link_seen = 0;
  reg     fill_pending = 0;
  reg [2:0] fill_mshr = 0;
  reg [3:0] fill_sectors = 0;
  reg     fill_next_half = 0;
  integer acks_owed = 0;

  always @(posedge core_clk) begin
    l2_req_credit <= 0;
    l2_fill_valid <= 0;
    l2_ack_valid <= 0;
    if (l2_link_up !== 1'b1) begin
      link_seen = 0;
      fill_credits = 0;
      fill_pending = 0;
      acks_owed = 0;
      request_credits_owed = 0;
    end else begin
      if (!link_seen) begin
        link_seen = 1;
        request_credits_owed = 8;
      end
      if (l2_fill_credit === 1'b1) begin
        fill_credits = fill_credits + 1;
      end
      if (l2_req_valid === 1'b1) begin
        request_credits_owed = request_credits_owed + 1;
        if (l2_req_op === 1'b0) begin
          fill_pending = 1;
          fill_mshr = l2_req_mshr;
          fill_sectors = l2_req_sectors;
          fill_next_half = (l2_req_sectors[1:0] == 2'b00);
        end else if (l2_req_last === 1'b1) begin
          acks_owed = acks_owed + 1;
        end
      end
      if (request_credits_owed > 0) begin
        l2_req_credit <= 1;
        request_credits_owed = request_credits_owed - 1;
      end
      if (fill_pending && fill_credits > 0) begin
        l2_fill_valid <= 1;
        l2_fill_mshr <= fill_mshr;
        l2_fill_half <= fill_next_half;
        l2_fill_data <= {16{32'h5A5A_0000 | fill_next_half}};
        fill_credits = fill_credits - 1;
        if (!fill_next_half && fill_sectors[3:2] != 2'b00) begin
          fill_next_half = 1;
        end else begin
          fill_pending = 0;
        end
      end
      if (acks_owed > 0) begin
        l2_ack_valid <= 1;
        l2_ack_scope <= 0;
        acks_owed = acks_owed - 1;
      end
    end
  end

  // Requests
  task send(input [2:0] op, input [127:0] mask);
    integer waited;
    begin
      @(posedge core_clk);
      lsu_req_valid <= 1;
      lsu_req_op <= op;
      lsu_req_id <= lsu_req_id + 1;
      lsu_req_addr <= 33'h0_1234_5678;
      lsu_req_mask <= mask;
      lsu_req_data <= {32{32'hC0DE_0000 | op}};
      waited = 0;
      @(posedge core_clk);
      while (lsu_req_ready !== 1'b1 && waited < 200) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      lsu_req_valid <= 0;
      if (waited >= 200) begin
        failures = failures + 1;
        $display("FAIL: request with op %0d not taken", op);
      end
    end
  endtask

  task apb_read(input [11:0] address);
    integer waited;
    begin
      @(posedge apb_clk);
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= 0;
      apb_paddr <= address;
      @(posedge apb_clk);
      apb_penable <= 1;
      waited = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && waited < 100) begin
        @(posedge apb_clk);
        waited = waited + 1;
      end
      apb_psel <= 0;
      apb_penable <= 0;
      if (waited >= 100) begin
        failures = failures + 1;
        $display("FAIL: APB read of %h got no pready", address);
      end
    end
  endtask

  task traffic;
    begin
      wait (l2_link_up === 1'b1);
      repeat (20) @(posedge core_clk);
      send(3'd0, {128{1'b1}});
      send(3'd0, {128{1'b1}});
      send(3'd2, {128{1'b1}});
      send(3'd4, 128'd0);
      send(3'd0, {32'd0, {96{1'b1}}});
      send(3'd3, 128'd0);
      send(3'd1, {128{1'b1}});
      repeat (200) @(posedge core_clk);
      apb_read(12'h000);
      apb_read(12'h010);
      apb_read(12'h018);
    end
  endtask

  task pulse(input core, input apb);
    begin
      @(negedge core_clk);
      #0.2;
      if (core) core_rst_n = 0;
      if (apb) apb_rst_n = 0;
      #60;
      if (core) core_rst_n = 1;
      if (apb) apb_rst_n = 1;
    end
  endtask

  initial begin
    $display("four-state run: both resets from power-up");
`ifdef FOURSTATE_SKIP_CORE_RESET
    // Leave the core domain unreset to show that the check catches unknown outputs
    core_rst_n = 1;
`endif
    #100;
    core_rst_n = 1;
    #7;
    apb_rst_n = 1;
    core_judged = 1;
    apb_judged = 1;
    traffic;
    $display("four-state run: core reset alone, %0d failures so far", failures);
    pulse(1, 0);
    traffic;
    $display("four-state run: APB reset alone, %0d failures so far", failures);
    pulse(0, 1);
    traffic;
    $display("four-state run: both resets, %0d failures so far", failures);
    pulse(1, 1);
    traffic;
    $display("four-state run: %0d core and %0d APB cycles judged, %0d responses, %0d failures", core_checked,
             apb_checked, responses, failures);
    if (failures == 0 && core_checked > 1000 && apb_checked > 100 && responses >= 16) begin
      $display("FOURSTATE PASS");
      $finish(0);
    end
    $display("FOURSTATE FAIL");
    $fatal(1);
  end

  initial begin
    #200000;
    $display("FOURSTATE FAIL: watchdog");
    $fatal(1);
  end

endmodule
