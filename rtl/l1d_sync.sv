// Synchronizer chain

module l1d_sync #(
    parameter int WIDTH = 1,
    parameter int STAGES = 2,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             clear,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out,
    output logic [WIDTH-1:0] sync_early
);

  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  // Shift the chain
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_q <= {STAGES{RESET_VALUE}};
    end else begin
      stage_q <= {stage_q[STAGES-2:0], async_in};
    end
  end

  assign sync_out = stage_q[STAGES-1];
  assign sync_early = stage_q[STAGES-2];

endmodule
