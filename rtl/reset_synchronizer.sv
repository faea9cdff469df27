module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The tester drives the reset pin directly in test mode. The bypass is a kept kit
  // multiplexer so that case analysis on test_mode cuts the port from the reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
