// Scope unit

module l1d_scope (
  input  logic       clk,
  input  logic       reset,
  input  logic       stall,

  input  logic       count_store,
  input  logic       count_system,
  input  logic       ack_valid,
  input  logic       ack_scope,
  input  logic       issue_acquire,
  input  logic       issue_system,
  input  logic       clear_errors,

  output logic       clear_agent,
  output logic       clear_system,
  output logic       release_grant,
  output logic       ack_error,
  output logic [9:0] agent_count,
  output logic [9:0] system_count
);

  // Count a store one edge after it leaves the queue head, to keep the arbiter out of the counter's cycle
  logic count_pending;
  logic count_pending_system;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_pending <= 1'b0;
      count_pending_system <= 1'b0;
    end else begin
      count_pending <= count_store;
      count_pending_system <= count_store & count_system;
    end
  end

  // Count stores and uncount acknowledgments
  logic agent_empty;
  logic agent_one;
  logic system_empty;
  logic agent_decrement;
  logic system_decrement;
  logic system_increment;

  assign agent_empty = agent_count == 10'd0;
  assign agent_one = agent_count == 10'd1;
  assign system_empty = system_count == 10'd0;
  assign agent_decrement = ack_valid & ~agent_empty;
  assign system_decrement = ack_valid & ack_scope & ~system_empty;
  assign system_increment = count_pending_system;

  always_ff @(posedge clk) begin
    if (reset) begin
      agent_count <= 10'd0;
      system_count <= 10'd0;
    end else begin
      if (count_pending && !agent_decrement) agent_count <= agent_count + 10'd1;
      else if (!count_pending && agent_decrement) agent_count <= agent_count - 10'd1;
      if (system_increment && !system_decrement) system_count <= system_count + 10'd1;
      else if (!system_increment && system_decrement) system_count <= system_count - 10'd1;
    end
  end

  // Grant a release when the agent counter will be zero after this edge and no store is on its way in
  always_ff @(posedge clk) begin
    if (reset) release_grant <= 1'b1;
    else release_grant <= ~count_store & ~count_pending & (agent_empty | (agent_one & ack_valid));
  end

  // Check invariants
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(count_pending && !agent_decrement && agent_count == 10'd1023)) else $error("agent counter wrapped");
    end
  end

  // Flag an acknowledgment with nothing outstanding
  always_ff @(posedge clk) begin
    if (reset) ack_error <= 1'b0;
    else if (ack_valid && (agent_empty || (ack_scope && system_empty))) ack_error <= 1'b1;
    else if (clear_errors) ack_error <= 1'b0;
  end

  // Register the acquire clear command in step with the tag stage
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_agent <= 1'b0;
      clear_system <= 1'b0;
    end else if (!stall) begin
      clear_agent <= issue_acquire & ~issue_system;
      clear_system <= issue_acquire & issue_system;
    end
  end

endmodule
