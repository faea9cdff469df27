module sample_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [47:0] sample_data,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [2:0]  beat_index,
  output logic [47:0] beat_data,
  output logic [23:0] sample_ts,
  output logic [23:0] now,
  output logic        aging_tick,
  output logic        align_error
);

  logic        in_sample_q;
  logic [2:0]  beat_count_q;
  logic        beat_valid_q;
  logic        beat_first_q;
  logic        beat_last_q;
  logic [2:0]  beat_index_q;
  logic [47:0] beat_data_q;
  logic [23:0] sample_ts_q;
  logic [23:0] now_q;
  logic        align_error_q;

  logic first_accept;
  logic next_accept;
  logic last_accept;

  // alignment
  assign first_accept = sample_valid & sample_first;
  assign next_accept = sample_valid & ~sample_first & in_sample_q;
  assign last_accept = next_accept & (beat_count_q == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sample_q <= 1'b0;
      beat_count_q <= 3'd0;
    end else if (first_accept) begin
      in_sample_q <= 1'b1;
      beat_count_q <= 3'd1;
    end else if (next_accept) begin
      in_sample_q <= ~last_accept;
      beat_count_q <= beat_count_q + 3'd1;
    end
  end

  // accepted beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_index_q <= 3'd0;
      align_error_q <= 1'b0;
    end else begin
      beat_valid_q <= first_accept | next_accept;
      beat_first_q <= first_accept;
      beat_last_q <= last_accept;
      beat_index_q <= first_accept ? 3'd0 : beat_count_q;
      align_error_q <= first_accept & in_sample_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= sample_data;
  end

  // sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q <= 24'd0;
      sample_ts_q <= 24'd0;
    end else if (last_accept) begin
      now_q <= now_q + 24'd1;
      sample_ts_q <= now_q;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_first = beat_first_q;
  assign beat_last = beat_last_q;
  assign beat_index = beat_index_q;
  assign beat_data = beat_data_q;
  assign sample_ts = sample_ts_q;
  assign now = now_q;
  assign aging_tick = beat_last_q & (now_q[5:0] == 6'd0);
  assign align_error = align_error_q;

endmodule
