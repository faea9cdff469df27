module event_pipeline (
  input  logic         clk,
  input  logic [127:0] event_in,
  output logic [127:0] event_out
);

  // no reset, so the bus passes through a core reset
  logic [127:0] event_stage1_q;
  logic [127:0] event_stage2_q;

  always_ff @(posedge clk) begin
    event_stage1_q <= event_in;
    event_stage2_q <= event_stage1_q;
  end

  assign event_out = event_stage2_q;

endmodule
