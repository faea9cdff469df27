module envelope_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [47:0] beat_data,
  input  logic [23:0] sample_ts,
  input  logic [27:0] threshold,
  output logic        leading_edge,
  output logic        pulse_valid,
  output logic [23:0] pulse_ts,
  output logic [10:0] pulse_amplitude,
  output logic        pulse_overlap
);

  logic               partial_valid_q;
  logic               partial_first_q;
  logic               partial_last_q;
  logic [3:0][10:0]   partial_high_q;
  logic signed [11:0] partial_cross_q [4];
  logic [3:0][11:0]   partial_low_q;
  logic               square_valid_q;
  logic               square_first_q;
  logic               square_last_q;
  logic [3:0][22:0]   square_q;
  logic               beat_energy_valid_q;
  logic               beat_energy_first_q;
  logic               beat_energy_last_q;
  logic [24:0]        beat_energy_q;
  logic               energy_valid_q;
  logic [27:0]        energy_sum_q;
  logic [27:0]        previous_energy_q;
  logic               compare_valid_q;
  logic               above_threshold_q;
  logic               rising_q;
  logic               falling_q;
  logic [27:0]        compare_energy_q;
  logic [2:0]         blank_count_q;
  logic               overlap_seen_q;
  logic [23:0]        edge_ts_q;
  logic [10:0]        amplitude_q;
  logic               leading_edge_q;

  logic signed [11:0] component [4];
  logic signed [5:0]  component_high [4];
  logic [5:0]         component_low [4];
  logic [23:0]        square [4];
  logic [27:0]        energy_next;
  logic               edge_found;
  logic               flat_top;
  logic               round_up;
  logic               overlap_now;

  // squares in two stages: x = 64 h + l gives x^2 = 4096 h^2 + 128 h l + l^2
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      component[i] = beat_data[12*i +: 12];
      component_high[i] = component[i][11:6];
      component_low[i] = component[i][5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      partial_first_q <= 1'b0;
      partial_last_q <= 1'b0;
      square_valid_q <= 1'b0;
      square_first_q <= 1'b0;
      square_last_q <= 1'b0;
    end else begin
      partial_valid_q <= beat_valid;
      partial_first_q <= beat_first;
      partial_last_q <= beat_last;
      square_valid_q <= partial_valid_q;
      square_first_q <= partial_first_q;
      square_last_q <= partial_last_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial_high_q[i] <= 11'(component_high[i] * component_high[i]);
      partial_cross_q[i] <= component_high[i] * signed'({1'b0, component_low[i]});
      partial_low_q[i] <= component_low[i] * component_low[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      square[i] = {1'b0, partial_high_q[i], 12'd0} + 24'(signed'({partial_cross_q[i], 7'd0})) + 24'(partial_low_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      square_q[i] <= square[i][22:0];
    end
  end

  // beat energy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_energy_valid_q <= 1'b0;
      beat_energy_first_q <= 1'b0;
      beat_energy_last_q <= 1'b0;
    end else begin
      beat_energy_valid_q <= square_valid_q;
      beat_energy_first_q <= square_first_q;
      beat_energy_last_q <= square_last_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_energy_q <= 25'(square_q[0]) + 25'(square_q[1]) + 25'(square_q[2]) + 25'(square_q[3]);
  end

  // envelope over the eight beats
  assign energy_next = (beat_energy_first_q ? 28'd0 : energy_sum_q) + 28'(beat_energy_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum_q <= 28'd0;
      energy_valid_q <= 1'b0;
    end else begin
      energy_valid_q <= beat_energy_valid_q & beat_energy_last_q;
      if (beat_energy_valid_q) begin
        energy_sum_q <= energy_next;
      end
    end
  end

  // comparisons against threshold and previous sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      previous_energy_q <= 28'd0;
      above_threshold_q <= 1'b0;
      rising_q <= 1'b0;
      falling_q <= 1'b0;
      compare_energy_q <= 28'd0;
    end else begin
      compare_valid_q <= energy_valid_q;
      if (energy_valid_q) begin
        previous_energy_q <= energy_sum_q;
        above_threshold_q <= energy_sum_q >= threshold;
        rising_q <= {1'b0, energy_sum_q} >= {previous_energy_q, 1'b0};
        falling_q <= {energy_sum_q, 1'b0} < {1'b0, previous_energy_q};
        compare_energy_q <= energy_sum_q;
      end
    end
  end

  // leading edge, blanking and flat top
  assign edge_found = compare_valid_q & above_threshold_q & rising_q & (blank_count_q == 3'd0);
  assign flat_top = (blank_count_q != 3'd0) && (blank_count_q != 3'd5);
  assign round_up = compare_energy_q[16] & ((compare_energy_q[15:0] != 16'd0) | compare_energy_q[17]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_count_q <= 3'd0;
      overlap_seen_q <= 1'b0;
      edge_ts_q <= 24'd0;
      amplitude_q <= 11'd0;
      leading_edge_q <= 1'b0;
    end else begin
      leading_edge_q <= edge_found;
      if (edge_found) begin
        blank_count_q <= 3'd5;
        edge_ts_q <= sample_ts;
      end else if (compare_valid_q && blank_count_q != 3'd0) begin
        blank_count_q <= blank_count_q - 3'd1;
      end
      if (compare_valid_q && blank_count_q == 3'd4) begin
        amplitude_q <= compare_energy_q[27:17] + 11'(round_up);
      end
      if (compare_valid_q && flat_top) begin
        overlap_seen_q <= overlap_now;
      end
    end
  end

  // overlap over the flat top, n+2 restarting the flag
  assign overlap_now = (overlap_seen_q & (blank_count_q != 3'd4)) | rising_q | falling_q;

  assign pulse_valid = compare_valid_q & (blank_count_q == 3'd1);
  assign pulse_overlap = overlap_now;

  assign leading_edge = leading_edge_q;
  assign pulse_ts = edge_ts_q;
  assign pulse_amplitude = amplitude_q;

endmodule
