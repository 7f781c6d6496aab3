// Reference model of the L1 data cache

module l1d_ref (
  input logic          core_clk,
  input logic          core_rst_n,
  input logic          enable,

  input logic          lsu_req_valid,
  input logic          lsu_req_ready,
  input logic [2:0]    lsu_req_op,
  input logic          lsu_req_scope,
  input logic [7:0]    lsu_req_id,
  input logic [32:0]   lsu_req_addr,
  input logic [127:0]  lsu_req_mask,
  input logic [1023:0] lsu_req_data,
  input logic [2:0]    lsu_req_expect,

  input logic          vrf_rsp_valid,
  input logic          vrf_rsp_ready,
  input logic [7:0]    vrf_rsp_id,
  input logic [1023:0] vrf_rsp_data,

  input logic          l2_req_valid,
  input logic          l2_req_op,
  input logic [32:0]   l2_req_addr,
  input logic [3:0]    l2_req_sectors,
  input logic [2:0]    l2_req_mshr,
  input logic          l2_req_half,
  input logic          l2_req_last,
  input logic          l2_req_scope,
  input logic [511:0]  l2_req_data,
  input logic [63:0]   l2_req_mask,
  input logic          l2_ack_valid,
  input logic          l2_ack_scope,
  input logic          l2_link_up
);

  // Operation codes and request hints
  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_CONSTANT = 3'd1;
  localparam logic [2:0] OP_STORE = 3'd2;
  localparam logic [2:0] OP_ACQUIRE = 3'd3;
  localparam logic [2:0] OP_RELEASE = 3'd4;
  localparam int EXPECT_HIT = 0;
  localparam int EXPECT_MISS = 1;
  localparam int EXPECT_FRESH = 2;

  typedef logic [32:0] line_t;
  typedef logic [1023:0] data_t;

  // Older bytes that a cached copy may still return after another unit wrote the line
  typedef struct {
    line_t        addr;
    data_t        data;
    logic [127:0] mask;
    longint       made;
  } stale_t;

  // Stale bytes that a pending load may return
  typedef struct {
    int           id;
    data_t        data;
    logic [127:0] mask;
  } alternative_t;

  // Write beats in acceptance order
  typedef struct {
    longint       seq;
    line_t        addr;
    logic         half;
    logic         last;
    logic         scope;
    logic [511:0] data;
    logic [63:0]  mask;
    longint       barrier;
  } beat_t;

  int unsigned errors = 0;
  longint cycle = 0;
  longint seq = 0;

  // Memory as the L2 holds it, and as the LSU's program order sees it
  data_t l2_memory [line_t];
  data_t lsu_view [line_t];

  // Lines that may be in the cache, and lines that may be kernel-constant, with the cycle of the
  // last load that could have put them there
  longint may_cache [line_t];
  longint may_constant [line_t];
  stale_t stale_q [$];

  // Pending loads, by ID
  bit           load_pending [256];
  longint       load_seq [256];
  line_t        load_addr [256];
  logic [127:0] load_mask [256];
  data_t        load_data [256];
  logic [2:0]   load_expect [256];
  longint       load_barrier [256];
  bit           load_read_seen [256];
  longint       load_accept_cycle [256];
  alternative_t alternative_q [$];
  int           hit_order [$];

  // Stores, acknowledgments and releases
  beat_t  beat_q [$];
  longint stores_accepted = 0;
  longint system_stores_accepted = 0;
  longint acks_counted = 0;
  longint system_acks_counted = 0;
  longint release_barrier = 0;
  longint second_beat_cycle = -1;
  bit     ack_error_expected = 0;

  // Previous response, for the stability check
  bit     held_valid = 0;
  logic [7:0] held_id = '0;
  data_t  held_data = '0;
  bit     in_reset = 0;
  longint loads_accepted = 0;
  longint responses_checked = 0;
  longint beats_checked = 0;
  longint reads_checked = 0;

  initial begin
    for (int id = 0; id < 256; id++) begin
      load_pending[id] = 0;
    end
  end

  // Fixed contents of memory that nobody has written: a byte pattern turned by the address and
  // mixed with a word drawn from it
  localparam data_t PATTERN = {
    256'h3C9A_F102_5E7B_D846_A1C3_0F92_7B6E_E5D4_19A8_4C37_F26B_80D5_9E13_6A4F_C2B7_0851,
    256'h7D2E_B960_14F8_A53C_E07A_9B41_D6C5_2F83_48E1_BA97_063D_F5A2_6C18_E47B_91D0_3F5E,
    256'hA47C_1E93_D05B_62F8_8B3A_C7E4_2196_F06D_5AB2_947E_3DC1_08F5_E629_7BA4_C35D_1F80,
    256'h56E9_0B7C_F3A1_D482_9C6F_25B8_E41D_7A30_B8C5_6F12_039E_DA47_2C61_F8B5_940E_7D3A};

  function automatic data_t initial_line(line_t addr);
    logic [31:0] word;
    logic [9:0] turn;
    word = addr[31:0] * 32'h9E37_79B1 + {31'd0, addr[32]};
    word = word ^ (word >> 15);
    word = word * 32'h2C1B_3C6D;
    turn = {addr[6:0], 3'd0};
    return {32{word}} ^ ((PATTERN << turn) | (PATTERN >> (11'd1024 - {1'b0, turn})));
  endfunction

  function automatic data_t l2_line(line_t addr);
    if (l2_memory.exists(addr)) begin
      return l2_memory[addr];
    end
    return initial_line(addr);
  endfunction

  function automatic data_t view_line(line_t addr);
    if (lsu_view.exists(addr)) begin
      return lsu_view[addr];
    end
    return initial_line(addr);
  endfunction

  function automatic data_t merge_bytes(data_t old_data, data_t new_data, logic [127:0] mask);
    data_t result = old_data;
    for (int b = 0; b < 128; b++) begin
      if (mask[b]) begin
        result[8*b +: 8] = new_data[8*b +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] sectors_of(logic [127:0] mask);
    logic [3:0] sectors;
    for (int s = 0; s < 4; s++) begin
      sectors[s] = |mask[32*s +: 32];
    end
    return sectors;
  endfunction

  function automatic void error(string message);
    errors++;
    $display("ERROR: reference model, cycle %0d: %s", cycle, message);
  endfunction

  // Queries for the testbench
  function automatic int pending_loads();
    int count = 0;
    for (int id = 0; id < 256; id++) begin
      count += int'(load_pending[id]);
    end
    return count;
  endfunction

  function automatic int pending_beats();
    return beat_q.size();
  endfunction

  function automatic longint outstanding_stores();
    return stores_accepted - acks_counted;
  endfunction

  function automatic longint outstanding_system_stores();
    return system_stores_accepted - system_acks_counted;
  endfunction

  function automatic bit line_quiet(line_t addr);
    for (int id = 0; id < 256; id++) begin
      if (load_pending[id] && load_addr[id] == addr) begin
        return 0;
      end
    end
    foreach (beat_q[i]) begin
      if (beat_q[i].addr == addr) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Write by another compute unit, allowed only while no own access to the line is in flight
  function automatic bit external_write(line_t addr, data_t data, logic [127:0] mask);
    data_t old_data;
    logic [127:0] changed = '0;
    stale_t entry;
    if (!line_quiet(addr)) begin
      return 0;
    end
    old_data = view_line(addr);
    if (old_data != l2_line(addr)) begin
      error($sformatf("line %h differs between the L2 and program order while quiet", addr));
    end
    for (int b = 0; b < 128; b++) begin
      changed[b] = mask[b] && (old_data[8*b +: 8] != data[8*b +: 8]);
    end
    if (may_cache.exists(addr) && changed != '0) begin
      entry.addr = addr;
      entry.data = old_data;
      entry.mask = changed;
      entry.made = cycle;
      stale_q.push_back(entry);
    end
    l2_memory[addr] = merge_bytes(l2_line(addr), data, mask);
    lsu_view[addr] = merge_bytes(old_data, data, mask);
    return 1;
  endfunction

  function automatic bit after(longint when, longint since);
    return since >= 0 && when >= since;
  endfunction

  // Acquire, from the LSU or from the INVALIDATE command. A command takes its slot at some cycle
  // between its APB write starting (since) and completing, so keep what a load or another unit
  // may have cached in that window.
  function automatic void acquire(logic system_scope, longint since = -1);
    stale_t kept [$];
    line_t keys [$];
    foreach (stale_q[i]) begin
      if (!system_scope && may_constant.exists(stale_q[i].addr) || after(stale_q[i].made, since)) begin
        kept.push_back(stale_q[i]);
      end
    end
    stale_q = kept;
    foreach (may_cache[addr]) begin
      if ((system_scope || !may_constant.exists(addr)) && !after(may_cache[addr], since)) begin
        keys.push_back(addr);
      end
    end
    foreach (keys[i]) begin
      may_cache.delete(keys[i]);
    end
    if (system_scope) begin
      keys.delete();
      foreach (may_constant[addr]) begin
        if (!after(may_constant[addr], since)) begin
          keys.push_back(addr);
        end
      end
      foreach (keys[i]) begin
        may_constant.delete(keys[i]);
      end
    end
  endfunction

  // Every line with stores in flight is written once they have landed
  function automatic bit memory_consistent();
    bit same = 1;
    foreach (lsu_view[addr]) begin
      if (lsu_view[addr] != l2_line(addr)) begin
        error($sformatf("line %h in the L2 differs from program order", addr));
        same = 0;
      end
    end
    return same;
  endfunction

  // Forget everything in flight after a core reset
  function automatic void core_reset();
    line_t keys [$];
    for (int id = 0; id < 256; id++) begin
      load_pending[id] = 0;
    end
    alternative_q.delete();
    hit_order.delete();
    beat_q.delete();
    stale_q.delete();
    may_cache.delete();
    may_constant.delete();
    foreach (lsu_view[addr]) begin
      keys.push_back(addr);
    end
    foreach (keys[i]) begin
      lsu_view[keys[i]] = l2_line(keys[i]);
    end
    stores_accepted = 0;
    system_stores_accepted = 0;
    acks_counted = 0;
    system_acks_counted = 0;
    release_barrier = 0;
    second_beat_cycle = -1;
    ack_error_expected = 0;
    held_valid = 0;
  endfunction

  // Accept a request
  function automatic void accept();
    int id = int'(lsu_req_id);
    line_t addr = lsu_req_addr;
    alternative_t alternative;
    beat_t beat;
    logic [63:0] half_mask;
    int last_half;
    seq++;
    case (lsu_req_op)
      OP_LOAD, OP_CONSTANT: begin
        loads_accepted++;
        if (load_pending[id]) begin
          error($sformatf("testbench reused pending load ID %0d", id));
        end
        load_pending[id] = 1;
        load_seq[id] = seq;
        load_addr[id] = addr;
        load_mask[id] = lsu_req_mask;
        load_data[id] = view_line(addr);
        load_expect[id] = lsu_req_expect;
        load_barrier[id] = release_barrier;
        load_read_seen[id] = 0;
        load_accept_cycle[id] = cycle;
        if (lsu_req_mask != '0) begin
          foreach (stale_q[i]) begin
            if (stale_q[i].addr == addr && (stale_q[i].mask & lsu_req_mask) != '0) begin
              alternative.id = id;
              alternative.data = stale_q[i].data;
              alternative.mask = stale_q[i].mask;
              alternative_q.push_back(alternative);
            end
          end
          may_cache[addr] = cycle;
          if (lsu_req_op == OP_CONSTANT) begin
            may_constant[addr] = cycle;
          end
        end
        if (lsu_req_expect[EXPECT_HIT]) begin
          hit_order.push_back(id);
        end
      end

      OP_STORE: begin
        if (lsu_req_mask != '0) begin
          stores_accepted++;
          if (lsu_req_scope) begin
            system_stores_accepted++;
          end
          lsu_view[addr] = merge_bytes(view_line(addr), lsu_req_data, lsu_req_mask);
          foreach (stale_q[i]) begin
            if (stale_q[i].addr == addr) begin
              stale_q[i].mask &= ~lsu_req_mask;
            end
          end
          last_half = (lsu_req_mask[127:64] != '0) ? 1 : 0;
          for (int h = 0; h < 2; h++) begin
            half_mask = lsu_req_mask[64*h +: 64];
            if (half_mask != '0) begin
              beat.seq = seq;
              beat.addr = addr;
              beat.half = h[0];
              beat.last = (h == last_half);
              beat.scope = lsu_req_scope;
              beat.data = lsu_req_data[512*h +: 512];
              beat.mask = half_mask;
              beat.barrier = release_barrier;
              beat_q.push_back(beat);
            end
          end
        end
      end

      OP_ACQUIRE: begin
        acquire(lsu_req_scope);
      end

      OP_RELEASE: begin
        release_barrier = stores_accepted;
      end

      default: begin
      end
    endcase
  endfunction

  // Check a write beat against the oldest store beat not yet seen
  function automatic void check_write();
    beat_t beat;
    data_t line;
    if (beat_q.size() == 0) begin
      error($sformatf("write beat to %h with no store waiting", l2_req_addr));
      return;
    end
    beat = beat_q.pop_front();
    beats_checked++;
    if (l2_req_addr != beat.addr || l2_req_half != beat.half || l2_req_last != beat.last ||
        l2_req_scope != beat.scope || l2_req_mask != beat.mask) begin
      error($sformatf("write beat %h half %0d last %0d scope %0d mask %h, expected %h half %0d last %0d scope %0d mask %h",
                      l2_req_addr, l2_req_half, l2_req_last, l2_req_scope, l2_req_mask,
                      beat.addr, beat.half, beat.last, beat.scope, beat.mask));
    end
    if (l2_req_sectors != '0 || l2_req_mshr != '0) begin
      error($sformatf("write beat with sectors %b and miss register %0d, not zero", l2_req_sectors, l2_req_mshr));
    end
    for (int b = 0; b < 64; b++) begin
      if (beat.mask[b] && l2_req_data[8*b +: 8] != beat.data[8*b +: 8]) begin
        error($sformatf("write beat to %h byte %0d is %h, expected %h", beat.addr, 64*beat.half + b,
                        l2_req_data[8*b +: 8], beat.data[8*b +: 8]));
        break;
      end
    end
    if (acks_counted < beat.barrier) begin
      error($sformatf("store to %h sent before an earlier release completed (%0d of %0d acknowledgments)",
                      beat.addr, acks_counted, beat.barrier));
    end
    line = l2_line(beat.addr);
    for (int b = 0; b < 64; b++) begin
      if (beat.mask[b]) begin
        line[8*(64*beat.half + b) +: 8] = beat.data[8*b +: 8];
      end
    end
    l2_memory[beat.addr] = line;
    second_beat_cycle = beat.last ? -1 : cycle + 1;
  endfunction

  // Match a read to the oldest pending load that asks for exactly these sectors, loads
  // expected to hit last
  function automatic void check_read();
    int found = -1;
    reads_checked++;
    for (int id = 0; id < 256; id++) begin
      if (load_pending[id] && !load_read_seen[id] && load_addr[id] == l2_req_addr &&
          sectors_of(load_mask[id]) == l2_req_sectors) begin
        if (found < 0 || (load_expect[found][EXPECT_HIT] && !load_expect[id][EXPECT_HIT]) ||
            (load_expect[found][EXPECT_HIT] == load_expect[id][EXPECT_HIT] && load_seq[id] < load_seq[found])) begin
          found = id;
        end
      end
    end
    if (found < 0) begin
      error($sformatf("read of %h sectors %b matches no pending load", l2_req_addr, l2_req_sectors));
      return;
    end
    load_read_seen[found] = 1;
    if (acks_counted < load_barrier[found]) begin
      error($sformatf("read for load ID %0d sent before an earlier release completed", found));
    end
    if (beat_q.size() != 0 && beat_q[0].seq < load_seq[found]) begin
      error($sformatf("read for load ID %0d sent before the beats of an older store to %h",
                      found, beat_q[0].addr));
    end
  endfunction

  // Check a response against the load's expected bytes and the stale bytes it may return
  function automatic void check_response();
    int id = int'(vrf_rsp_id);
    bit allowed;
    bit fresh;
    responses_checked++;
    if (!load_pending[id]) begin
      error($sformatf("response with ID %0d, which no pending load carries", id));
      return;
    end
    fresh = load_expect[id][EXPECT_FRESH];
    for (int b = 0; b < 128; b++) begin
      if (load_mask[id][b] && vrf_rsp_data[8*b +: 8] != load_data[id][8*b +: 8]) begin
        allowed = 0;
        if (!fresh) begin
          foreach (alternative_q[i]) begin
            if (alternative_q[i].id == id && alternative_q[i].mask[b] &&
                alternative_q[i].data[8*b +: 8] == vrf_rsp_data[8*b +: 8]) begin
              allowed = 1;
            end
          end
        end
        if (!allowed) begin
          error($sformatf("load ID %0d of %h accepted at cycle %0d: byte %0d is %h, expected %h",
                          id, load_addr[id], load_accept_cycle[id], b, vrf_rsp_data[8*b +: 8],
                          load_data[id][8*b +: 8]));
          break;
        end
      end
    end
    if (acks_counted < load_barrier[id]) begin
      error($sformatf("load ID %0d returned before an earlier release completed", id));
    end
    if (load_expect[id][EXPECT_HIT]) begin
      if (hit_order.size() == 0 || hit_order[0] != id) begin
        error($sformatf("hit ID %0d returned ahead of an older hit", id));
      end
      foreach (hit_order[i]) begin
        if (hit_order[i] == id) begin
          hit_order.delete(i);
          break;
        end
      end
      if (load_read_seen[id]) begin
        error($sformatf("load ID %0d of %h should hit but read the L2", id, load_addr[id]));
      end
    end
    if (load_expect[id][EXPECT_MISS] && !load_read_seen[id]) begin
      error($sformatf("load ID %0d of %h should miss but sent no read", id, load_addr[id]));
    end
    load_pending[id] = 0;
    for (int i = alternative_q.size() - 1; i >= 0; i--) begin
      if (alternative_q[i].id == id) begin
        alternative_q.delete(i);
      end
    end
  endfunction

  // Count an acknowledgment as the block's counters do
  function automatic void count_ack();
    if (outstanding_stores() == 0 || (l2_ack_scope && outstanding_system_stores() == 0)) begin
      ack_error_expected = 1;
    end
    if (outstanding_stores() > 0) begin
      acks_counted++;
    end
    if (l2_ack_scope && outstanding_system_stores() > 0) begin
      system_acks_counted++;
    end
  endfunction

  // Follow the ports at every core edge
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      in_reset = 1;
    end else if (in_reset) begin
      in_reset = 0;
      core_reset();
    end

    if (enable) begin
      if (second_beat_cycle == cycle && core_rst_n && !(l2_req_valid && l2_req_op)) begin
        error("second beat of a store did not follow its first at once");
        second_beat_cycle = -1;
      end
      if (l2_req_valid && l2_link_up) begin
        if (l2_req_op) begin
          check_write();
        end else begin
          check_read();
        end
      end

      if (held_valid && core_rst_n && !in_reset) begin
        if (!vrf_rsp_valid || vrf_rsp_id != held_id || vrf_rsp_data != held_data) begin
          error($sformatf("response ID %0d changed or fell before it was taken", held_id));
        end
      end
      if (vrf_rsp_valid && vrf_rsp_ready) begin
        check_response();
      end
      held_valid = vrf_rsp_valid && !vrf_rsp_ready;
      held_id = vrf_rsp_id;
      held_data = vrf_rsp_data;

      if (l2_ack_valid && l2_link_up) begin
        count_ack();
      end

      if (lsu_req_valid && lsu_req_ready) begin
        accept();
      end
    end
  end

endmodule
