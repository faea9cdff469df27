module issue_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         next_valid,
  input  logic [383:0] next_signature,
  input  logic         next_overlap,
  input  logic [7:0]   next_index,
  output logic         next_take,
  input  logic [15:0]  match_fraction,
  input  logic [15:0]  overlap_fraction,
  output logic         window_open,
  output logic [47:0]  previous_slice,
  output logic [47:0]  current_slice,
  output logic [43:0]  weighted_norm,
  output logic         signature_nonzero,
  output logic         current_overlap,
  output logic [7:0]   current_index
);

  localparam logic [5:0] WINDOW_CYCLES = 6'd50;

  logic [5:0] window_cycle_q;
  logic       issue_ready;

  logic         signature_clk;
  logic [383:0] current_signature_q;
  logic [383:0] previous_signature_q;
  logic         current_loaded_q;
  logic         previous_loaded_q;
  logic [15:0]  fraction_q;
  logic         current_overlap_q;
  logic [7:0]   current_index_q;

  logic        previous_slice_enable;
  logic        previous_slice_clk;
  logic [47:0] previous_slice_q;
  logic [47:0] previous_slice_next;
  logic        current_slice_enable;
  logic        current_slice_clk;
  logic [47:0] current_slice_q;
  logic [2:0]  current_pair;

  logic [95:0] norm_slice;
  logic [1:0]  norm_quarter;
  logic        norm_square_enable;
  logic        norm_square_clk;
  logic [13:0] norm_high_q;
  logic signed [14:0] norm_cross_q;
  logic [14:0] norm_low_q;
  logic        norm_sum_enable;
  logic        norm_sum_clk;
  logic [27:0] norm_sum_q;
  logic        weighted_part_enable;
  logic        weighted_part_clk;
  logic [22:0] weighted_part_q [4];
  logic        weighted_norm_enable;
  logic        weighted_norm_clk;
  logic [43:0] weighted_norm_q;
  logic        signature_nonzero_q;

  // window sequencing
  assign issue_ready = window_cycle_q >= WINDOW_CYCLES;
  assign next_take = next_valid & issue_ready;
  assign window_open = next_take | ~issue_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycle_q <= 6'd63;
    end else if (next_take) begin
      window_cycle_q <= 6'd1;
    end else if (window_cycle_q != 6'd63) begin
      window_cycle_q <= window_cycle_q + 6'd1;
    end
  end

  // current and previous signature
  clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (next_take),
    .test_enable (scan_en),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    current_signature_q <= next_signature;
    previous_signature_q <= current_signature_q;
    current_overlap_q <= next_overlap;
    current_index_q <= next_index;
    if (next_overlap) begin
      fraction_q <= overlap_fraction;
    end else begin
      fraction_q <= match_fraction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_loaded_q <= 1'b0;
      previous_loaded_q <= 1'b0;
    end else if (next_take) begin
      current_loaded_q <= 1'b1;
      previous_loaded_q <= current_loaded_q;
    end
  end

  // previous slice, pair b in cycle b+1
  assign previous_slice_enable = next_take | (window_cycle_q <= 6'd31);

  always_comb begin
    previous_slice_next = '0;
    if (next_take) begin
      if (current_loaded_q) begin
        previous_slice_next = current_signature_q[47:0];
      end
    end else if (previous_loaded_q) begin
      previous_slice_next = previous_signature_q[48 * window_cycle_q[2:0] +: 48];
    end
  end

  clock_gate u_previous_slice_gate (
    .clk         (clk),
    .enable      (previous_slice_enable),
    .test_enable (scan_en),
    .gated_clk   (previous_slice_clk)
  );

  always_ff @(posedge previous_slice_clk) begin
    previous_slice_q <= previous_slice_next;
  end

  // current slice, pair b in cycle b+2
  assign current_slice_enable = (window_cycle_q >= 6'd1) & (window_cycle_q <= 6'd32);
  assign current_pair = window_cycle_q[2:0] - 3'd1;

  clock_gate u_current_slice_gate (
    .clk         (clk),
    .enable      (current_slice_enable),
    .test_enable (scan_en),
    .gated_clk   (current_slice_clk)
  );

  always_ff @(posedge current_slice_clk) begin
    current_slice_q <= current_signature_q[48 * current_pair +: 48];
  end

  assign previous_slice = previous_slice_q;
  assign current_slice = current_slice_q;

  // signature norm, four elements a cycle in cycles 1 to 4
  assign norm_quarter = window_cycle_q[1:0] - 2'd1;
  assign norm_slice = current_signature_q[96 * norm_quarter +: 96];

  // each component split as 64 high + low, low unsigned
  logic signed [5:0]  component_high [8];
  logic        [5:0]  component_low [8];
  logic        [13:0] square_high_sum;
  logic signed [14:0] square_cross_sum;
  logic        [14:0] square_low_sum;

  always_comb begin
    square_high_sum = '0;
    square_cross_sum = '0;
    square_low_sum = '0;
    for (int component = 0; component < 8; component++) begin
      component_high[component] = norm_slice[12 * component + 6 +: 6];
      component_low[component] = norm_slice[12 * component +: 6];
      square_high_sum = square_high_sum + 14'(unsigned'(12'(component_high[component] * component_high[component])));
      square_cross_sum = square_cross_sum + 15'(component_high[component] * $signed({1'b0, component_low[component]}));
      square_low_sum = square_low_sum + 15'(component_low[component] * component_low[component]);
    end
  end

  assign norm_square_enable = (window_cycle_q >= 6'd1) & (window_cycle_q <= 6'd4);

  clock_gate u_norm_square_gate (
    .clk         (clk),
    .enable      (norm_square_enable),
    .test_enable (scan_en),
    .gated_clk   (norm_square_clk)
  );

  always_ff @(posedge norm_square_clk) begin
    norm_high_q <= square_high_sum;
    norm_cross_q <= square_cross_sum;
    norm_low_q <= square_low_sum;
  end

  logic [27:0] norm_sum_base;
  logic [27:0] norm_sum_next;

  assign norm_sum_enable = (window_cycle_q >= 6'd2) & (window_cycle_q <= 6'd5);
  assign norm_sum_base = (window_cycle_q == 6'd2) ? 28'd0 : norm_sum_q;
  assign norm_sum_next = norm_sum_base + {2'd0, norm_high_q, 12'd0} + {{6{norm_cross_q[14]}}, norm_cross_q, 7'd0} + {13'd0, norm_low_q};

  clock_gate u_norm_sum_gate (
    .clk         (clk),
    .enable      (norm_sum_enable),
    .test_enable (scan_en),
    .gated_clk   (norm_sum_clk)
  );

  always_ff @(posedge norm_sum_clk) begin
    norm_sum_q <= norm_sum_next;
  end

  // T |s|^2 in four 7-bit parts of the norm, valid from cycle 8
  assign weighted_part_enable = window_cycle_q == 6'd6;

  clock_gate u_weighted_part_gate (
    .clk         (clk),
    .enable      (weighted_part_enable),
    .test_enable (scan_en),
    .gated_clk   (weighted_part_clk)
  );

  always_ff @(posedge weighted_part_clk) begin
    for (int part = 0; part < 4; part++) begin
      weighted_part_q[part] <= 23'(fraction_q * norm_sum_q[7 * part +: 7]);
    end
  end

  assign weighted_norm_enable = window_cycle_q == 6'd7;

  clock_gate u_weighted_norm_gate (
    .clk         (clk),
    .enable      (weighted_norm_enable),
    .test_enable (scan_en),
    .gated_clk   (weighted_norm_clk)
  );

  always_ff @(posedge weighted_norm_clk) begin
    signature_nonzero_q <= norm_sum_q != 28'd0;
    weighted_norm_q <= {21'd0, weighted_part_q[0]} + {14'd0, weighted_part_q[1], 7'd0} + {7'd0, weighted_part_q[2], 14'd0} + {weighted_part_q[3], 21'd0};
  end

  assign weighted_norm = weighted_norm_q;
  assign signature_nonzero = signature_nonzero_q;
  assign current_overlap = current_overlap_q;
  assign current_index = current_index_q;

endmodule
