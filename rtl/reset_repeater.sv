module reset_repeater (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_sync,
  input  logic test_mode,
  output logic rst_n_unit
);

  logic release_q;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  // same bypass as the synchronizer: the tester drives the unit's reset from the pin
  sg13g2_mux2_1 u_bypass (
    .A0 (release_q),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_unit)
  );

endmodule
