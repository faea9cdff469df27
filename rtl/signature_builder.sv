module signature_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [2:0]   beat_index,
  input  logic [47:0]  beat_data,
  input  logic         leading_edge,
  output logic         signature_valid,
  output logic [383:0] signature
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SAMPLE,
    ACCUMULATE
  } state_t;

  state_t              state_q;
  logic [1:0]          sample_count_q;
  logic                output_pending_q;
  logic                signature_valid_q;
  logic [7:0][55:0]    current_sum;
  logic [7:0][55:0]    committed_sum_q;
  logic [383:0]        signature_q;

  logic                accumulate;
  logic                commit;
  logic [7:0][55:0]    beat_sum;
  logic [7:0]          current_clock;
  logic                committed_clock;
  logic                signature_clock;
  logic [383:0]        rounded;

  // flat-top sequencing: skip sample n+1, then sum n+2 to n+5
  assign accumulate = beat_valid & (state_q == ACCUMULATE);
  assign commit = accumulate & beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      sample_count_q <= 2'd0;
      output_pending_q <= 1'b0;
      signature_valid_q <= 1'b0;
    end else begin
      output_pending_q <= commit & (sample_count_q == 2'd3);
      signature_valid_q <= output_pending_q;
      if (leading_edge) begin
        state_q <= WAIT_SAMPLE;
      end else if (beat_valid && beat_last && state_q == WAIT_SAMPLE) begin
        state_q <= ACCUMULATE;
        sample_count_q <= 2'd0;
      end else if (commit) begin
        sample_count_q <= sample_count_q + 2'd1;
        if (sample_count_q == 2'd3) begin
          state_q <= IDLE;
        end
      end
    end
  end

  // per-beat sums of four components, one adder set per beat to keep a select out of the carry path
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 4; i++) begin
        beat_sum[b][14*i +: 14] = (committed_sum_q[b][14*i +: 14] & {14{sample_count_q != 2'd0}})
                                + {{2{beat_data[12*i+11]}}, beat_data[12*i +: 12]};
      end
    end
  end

  // a partial sample only reaches the current sums, so an alignment error cannot corrupt the committed ones
  for (genvar b = 0; b < 8; b++) begin : g_current
    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (accumulate && beat_index == 3'(b)),
      .test_enable (scan_en),
      .gated_clk   (current_clock[b])
    );

    logic [55:0] current_sum_q;

    always_ff @(posedge current_clock[b]) begin
      current_sum_q <= beat_sum[b];
    end

    assign current_sum[b] = current_sum_q;
  end

  clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    for (int b = 0; b < 7; b++) begin
      committed_sum_q[b] <= current_sum[b];
    end
    committed_sum_q[7] <= beat_sum[7];
  end

  // rounding to nearest even; four 12-bit samples never exceed the 12-bit range after division
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      rounded[12*e +: 12] = current_sum[e / 4][14*(e % 4) + 2 +: 12]
                          + {11'd0, current_sum[e / 4][14*(e % 4) + 1] & (current_sum[e / 4][14*(e % 4)] | current_sum[e / 4][14*(e % 4) + 2])};
    end
  end

  clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (output_pending_q),
    .test_enable (scan_en),
    .gated_clk   (signature_clock)
  );

  always_ff @(posedge signature_clock) begin
    signature_q <= rounded;
  end

  assign signature_valid = signature_valid_q;
  assign signature = signature_q;

endmodule
