module core_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [23:0]      now,
  input  logic             pulse_detected,
  input  logic             pulse_dropped,
  input  logic             pulse_decided,
  input  logic             pulse_unassigned,
  input  logic             overlap_claim,
  input  logic             reply_sent,
  input  logic             reply_lost,
  input  logic             align_error,
  output logic [8:0][31:0] counter_value
);

  logic [7:0][31:0] count_q;
  logic [7:0]       increment;

  assign increment = {align_error, reply_lost, reply_sent, overlap_claim,
                      pulse_unassigned, pulse_decided, pulse_dropped, pulse_detected};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (increment[i]) begin
          count_q[i] <= count_q[i] + 32'd1;
        end
      end
    end
  end

  assign counter_value = {count_q, {8'd0, now}};

endmodule
