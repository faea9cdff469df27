module comparator_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic [47:0]        previous_slice,
  input  logic [47:0]        current_slice,
  input  logic [43:0]        weighted_norm,
  input  logic               signature_nonzero,
  input  logic [3:0]         slot_valid,
  input  logic               pending_move,
  input  logic               pending_claim,
  input  logic [4:0]         pending_cluster,
  input  logic [1:0]         pending_quadrant,
  output logic               best_valid,
  output logic signed [19:0] best_score,
  output logic [1:0]         best_slot,
  output logic [1:0]         best_quadrant,
  output logic               second_valid,
  output logic signed [19:0] second_score,
  output logic [1:0]         second_slot
);

  logic [5:0] cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 6'd63;
    end else if (issue) begin
      cycle_q <= 6'd1;
    end else if (cycle_q != 6'd63) begin
      cycle_q <= cycle_q + 6'd1;
    end
  end

  // stage m of slot k runs in cycle 8k + 8 + m
  function automatic logic slot_stage(input logic [5:0] cycle, input int stage);
    return (cycle == 6'(8 + stage)) | (cycle == 6'(16 + stage)) | (cycle == 6'(24 + stage)) | (cycle == 6'(32 + stage));
  endfunction

  // window copies of the pending update, slot states and signature norm
  logic        move_q;
  logic        claim_q;
  logic [4:0]  cluster_q;
  logic [1:0]  quadrant_q;
  logic [3:0]  slot_valid_q;
  logic        norm_copy_enable;
  logic        norm_copy_clk;
  logic [43:0] weighted_norm_q;
  logic        signature_nonzero_q;
  logic        owns_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_q <= 1'b0;
      claim_q <= 1'b0;
    end else if (issue) begin
      move_q <= pending_move;
      claim_q <= pending_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cluster_q <= pending_cluster;
      quadrant_q <= pending_quadrant;
    end
    if (cycle_q == 6'd1) begin
      slot_valid_q <= slot_valid;
    end
  end

  assign norm_copy_enable = cycle_q == 6'd11;

  clock_gate u_norm_copy_gate (
    .clk         (clk),
    .enable      (norm_copy_enable),
    .test_enable (scan_en),
    .gated_clk   (norm_copy_clk)
  );

  always_ff @(posedge norm_copy_clk) begin
    weighted_norm_q <= weighted_norm;
    signature_nonzero_q <= signature_nonzero;
  end

  assign owns_pending = (move_q | claim_q) & (cluster_q[4:2] == 3'(LANE_INDEX));

  // centroid memory port
  logic        issue_window;
  logic        write_phase;
  logic        sram_enable;
  logic [5:0]  sram_address;
  logic [63:0] sram_read_data;
  logic [63:0] write_data_q;

  // The issue strobe crosses the block from the pulse list, so it does not reach the memory pins.
  // Word 0 is read in every cycle in which an issue may come, from cycle 50 on, and the read
  // register takes the word of the issue cycle.
  assign issue_window = cycle_q >= 6'd50;
  assign write_phase = owns_pending & (cycle_q >= 6'd32) & (cycle_q <= 6'd39);
  assign sram_enable = issue_window | ((cycle_q >= 6'd1) & (cycle_q <= 6'd31)) | write_phase;

  always_comb begin
    if (issue_window) begin
      sram_address = 6'd0;
    end else if (write_phase) begin
      sram_address = {1'b0, cluster_q[1:0], cycle_q[2:0]};
    end else begin
      sram_address = cycle_q;
    end
  end

  sram_64x64 u_centroid_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_phase),
    .address    (sram_address),
    .write_data (write_data_q),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data)
  );

  // read register and signature slices
  logic        read_enable;
  logic        read_clk;
  logic [63:0] read_data_q;
  logic signed [11:0] previous_component [4];
  logic signed [12:0] rotated_component [4];
  logic        [51:0] rotated_slice;
  logic        [51:0] rotated_slice_q;
  logic        current_slice_enable;
  logic        current_slice_clk;
  logic [47:0] current_slice_q;

  assign read_enable = (cycle_q >= 6'd1) & (cycle_q <= 6'd32);

  // previous signature turned by the pending quadrant, which is 0 for a claim
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      previous_component[component] = previous_slice[12 * component +: 12];
    end
    for (int element = 0; element < 2; element++) begin
      case (quadrant_q)
        2'd1: begin
          rotated_component[2 * element] = -13'(previous_component[2 * element + 1]);
          rotated_component[2 * element + 1] = 13'(previous_component[2 * element]);
        end
        2'd2: begin
          rotated_component[2 * element] = -13'(previous_component[2 * element]);
          rotated_component[2 * element + 1] = -13'(previous_component[2 * element + 1]);
        end
        2'd3: begin
          rotated_component[2 * element] = 13'(previous_component[2 * element + 1]);
          rotated_component[2 * element + 1] = -13'(previous_component[2 * element]);
        end
        default: begin
          rotated_component[2 * element] = 13'(previous_component[2 * element]);
          rotated_component[2 * element + 1] = 13'(previous_component[2 * element + 1]);
        end
      endcase
    end
    for (int component = 0; component < 4; component++) begin
      rotated_slice[13 * component +: 13] = rotated_component[component];
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= sram_read_data;
    rotated_slice_q <= rotated_slice;
  end

  assign current_slice_enable = (cycle_q >= 6'd2) & (cycle_q <= 6'd33);

  clock_gate u_current_slice_gate (
    .clk         (clk),
    .enable      (current_slice_enable),
    .test_enable (scan_en),
    .gated_clk   (current_slice_clk)
  );

  always_ff @(posedge current_slice_clk) begin
    current_slice_q <= current_slice;
  end

  // stage 1: updated centroid, c' = c + rne((16r - c) / 8) = rne((7c + 16r) / 8)
  logic        stage1_enable;
  logic        stage1_clk;
  logic [5:0]  stage1_beat;
  logic        stage1_hit;
  logic signed [19:0] moved [4];
  logic        [3:0]  seven_low [4];
  logic        [63:0] stage1_centroid;
  logic        [63:0] stage1_centroid_q;
  logic        [63:0] stage1_norm_centroid_q;

  assign stage1_enable = (cycle_q >= 6'd2) & (cycle_q <= 6'd33);
  assign stage1_beat = cycle_q - 6'd2;
  assign stage1_hit = owns_pending & (stage1_beat[4:3] == cluster_q[1:0]);

  logic signed [12:0] turned_component [4];
  logic signed [15:0] centroid_component [4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      turned_component[component] = rotated_slice_q[13 * component +: 13];
      centroid_component[component] = read_data_q[16 * component +: 16];
    end
    // Rounding to nearest even adds 3 plus bit 3 of 7c before the shift. The move never
    // needs the saturation: with c in 16 bits and |16r| at most 32768 the result lies in
    // -32768 to 32767.
    for (int component = 0; component < 4; component++) begin
      seven_low[component] = {centroid_component[component][0], 3'd0} - centroid_component[component][3:0];
      moved[component] = (20'(centroid_component[component]) <<< 3) - 20'(centroid_component[component]) + (20'(turned_component[component]) <<< 4)
                       + 20'sd3 + $signed({19'd0, seven_low[component][3]});
      if (stage1_hit & move_q) begin
        stage1_centroid[16 * component +: 16] = moved[component][18:3];
      end else if (stage1_hit & claim_q) begin
        stage1_centroid[16 * component +: 16] = {turned_component[component][11:0], 4'd0};
      end else begin
        stage1_centroid[16 * component +: 16] = centroid_component[component];
      end
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_enable),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // The norm products take their own copy of c' to halve the load on the centroid register.
  always_ff @(posedge stage1_clk) begin
    stage1_centroid_q <= stage1_centroid;
    stage1_norm_centroid_q <= stage1_centroid;
  end

  // write-back of the pending slot
  logic [5:0]  buffer_beat;
  logic        buffer_hit;
  logic [7:0]  buffer_enable;
  logic [7:0]  buffer_clk;
  logic [63:0] writeback_buffer [8];
  logic        write_data_enable;
  logic        write_data_clk;
  logic [2:0]  write_word;

  assign buffer_beat = cycle_q - 6'd3;
  assign buffer_hit = owns_pending & (cycle_q >= 6'd3) & (cycle_q <= 6'd34) & (buffer_beat[4:3] == cluster_q[1:0]);

  for (genvar word = 0; word < 8; word++) begin : g_buffer
    assign buffer_enable[word] = buffer_hit & (buffer_beat[2:0] == 3'(word));

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[word])
    );

    logic [63:0] writeback_word_q;

    always_ff @(posedge buffer_clk[word]) begin
      writeback_word_q <= stage1_centroid_q;
    end

    assign writeback_buffer[word] = writeback_word_q;
  end

  assign write_data_enable = owns_pending & (cycle_q >= 6'd31) & (cycle_q <= 6'd38);
  assign write_word = cycle_q[2:0] + 3'd1;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_enable),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= writeback_buffer[write_word];
  end

  // stage 2: products, signature split as 64 high + low
  logic        stage2_enable;
  logic        stage2_clk;
  logic signed [11:0] signature_component [4];
  logic signed [15:0] updated_component [4];
  logic signed [5:0]  signature_high [4];
  logic signed [6:0]  signature_low [4];
  logic signed [7:0]  centroid_high [4];
  logic signed [8:0]  centroid_low [4];
  logic signed [23:0] real_high;
  logic signed [24:0] real_low;
  logic signed [23:0] imag_high;
  logic signed [24:0] imag_low;
  logic        [16:0] norm_high;
  logic signed [17:0] norm_cross [2];
  logic        [17:0] norm_low;
  logic signed [23:0] stage2_real_high_q;
  logic signed [24:0] stage2_real_low_q;
  logic signed [23:0] stage2_imag_high_q;
  logic signed [24:0] stage2_imag_low_q;
  logic        [16:0] stage2_norm_high_q;
  logic signed [17:0] stage2_norm_cross_even_q;
  logic signed [17:0] stage2_norm_cross_odd_q;
  logic        [17:0] stage2_norm_low_q;

  assign stage2_enable = (cycle_q >= 6'd3) & (cycle_q <= 6'd34);

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      signature_component[component] = current_slice_q[12 * component +: 12];
      updated_component[component] = stage1_centroid_q[16 * component +: 16];
      signature_high[component] = signature_component[component][11:6];
      signature_low[component] = {1'b0, signature_component[component][5:0]};
      centroid_high[component] = stage1_norm_centroid_q[16 * component + 8 +: 8];
      centroid_low[component] = {1'b0, stage1_norm_centroid_q[16 * component +: 8]};
    end
    real_high = '0;
    real_low = '0;
    imag_high = '0;
    imag_low = '0;
    norm_high = '0;
    norm_cross[0] = '0;
    norm_cross[1] = '0;
    norm_low = '0;
    for (int element = 0; element < 2; element++) begin
      real_high = real_high + 24'(signature_high[2 * element] * updated_component[2 * element]) + 24'(signature_high[2 * element + 1] * updated_component[2 * element + 1]);
      real_low = real_low + 25'(signature_low[2 * element] * updated_component[2 * element]) + 25'(signature_low[2 * element + 1] * updated_component[2 * element + 1]);
      imag_high = imag_high + 24'(signature_high[2 * element] * updated_component[2 * element + 1]) - 24'(signature_high[2 * element + 1] * updated_component[2 * element]);
      imag_low = imag_low + 25'(signature_low[2 * element] * updated_component[2 * element + 1]) - 25'(signature_low[2 * element + 1] * updated_component[2 * element]);
    end
    for (int component = 0; component < 4; component++) begin
      norm_high = norm_high + 17'(unsigned'(16'(centroid_high[component] * centroid_high[component])));
      norm_cross[component / 2] = norm_cross[component / 2] + 18'(centroid_high[component] * centroid_low[component]);
      norm_low = norm_low + 18'(unsigned'(16'(centroid_low[component] * centroid_low[component])));
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_enable),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_real_high_q <= real_high;
    stage2_real_low_q <= real_low;
    stage2_imag_high_q <= imag_high;
    stage2_imag_low_q <= imag_low;
    stage2_norm_high_q <= norm_high;
    stage2_norm_cross_even_q <= norm_cross[0];
    stage2_norm_cross_odd_q <= norm_cross[1];
    stage2_norm_low_q <= norm_low;
  end

  // stage 3: accumulation over the eight beats of a slot
  logic        stage3_enable;
  logic        stage3_clk;
  logic        stage3_first;
  logic signed [32:0] stage3_real_q;
  logic signed [32:0] stage3_imag_q;
  logic        [35:0] stage3_norm_q;
  logic signed [32:0] real_base;
  logic signed [32:0] imag_base;
  logic        [35:0] norm_base;
  logic        [35:0] norm_sum;
  logic        threshold_operand_enable;
  logic        threshold_operand_clk;
  logic        [17:0] stage3_threshold_operand_q;

  assign stage3_enable = (cycle_q >= 6'd4) & (cycle_q <= 6'd35);
  assign stage3_first = cycle_q[2:0] == 3'd4;
  assign real_base = stage3_first ? 33'sd0 : stage3_real_q;
  assign imag_base = stage3_first ? 33'sd0 : stage3_imag_q;
  assign norm_base = stage3_first ? 36'd0 : stage3_norm_q;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_enable),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_real_q <= real_base + (33'(stage2_real_high_q) <<< 6) + 33'(stage2_real_low_q);
    stage3_imag_q <= imag_base + (33'(stage2_imag_high_q) <<< 6) + 33'(stage2_imag_low_q);
    stage3_norm_q <= norm_sum;
  end

  // Threshold multiplier operand, the low half of the norm with the last beat of the slot and the
  // high half in the cycle after. The select sits here and not before the multipliers of stage 4.
  assign norm_sum = norm_base + {3'd0, stage2_norm_high_q, 16'd0} + {{9{stage2_norm_cross_even_q[17]}}, stage2_norm_cross_even_q, 9'd0}
                  + {{9{stage2_norm_cross_odd_q[17]}}, stage2_norm_cross_odd_q, 9'd0} + {18'd0, stage2_norm_low_q};
  assign threshold_operand_enable = slot_stage(cycle_q, 3) | slot_stage(cycle_q, 4);

  clock_gate u_threshold_operand_gate (
    .clk         (clk),
    .enable      (threshold_operand_enable),
    .test_enable (scan_en),
    .gated_clk   (threshold_operand_clk)
  );

  always_ff @(posedge threshold_operand_clk) begin
    stage3_threshold_operand_q <= slot_stage(cycle_q, 4) ? stage3_norm_q[35:18] : norm_sum[17:0];
  end

  // stages 4 to 6: P and Q, each multiplier used for the real part then the imaginary part,
  // and for the low then the high half of the centroid norm
  logic        stage4_enable;
  logic        stage4_clk;
  logic        square_enable;
  logic        square_clk;
  logic        second_pass_q;
  logic signed [32:0] square_operand;
  logic signed [10:0] operand_top;
  logic        [10:0] operand_middle;
  logic        [10:0] operand_bottom;
  logic        [32:0] real_magnitude;
  logic        [32:0] imag_magnitude;
  logic        [1:0]  quadrant;
  logic        [5:0]  norm_exponent;
  logic        [17:0] norm_mantissa;
  logic signed [21:0] stage4_top_top_q;
  logic signed [21:0] stage4_top_middle_q;
  logic signed [21:0] stage4_top_bottom_q;
  logic        [21:0] stage4_middle_middle_q;
  logic        [21:0] stage4_middle_bottom_q;
  logic        [21:0] stage4_bottom_bottom_q;
  logic        [49:0] stage4_threshold_part_q [3];
  logic signed [32:0] stage4_imag_q;
  logic        [1:0]  stage4_quadrant_q;
  logic        [5:0]  stage4_norm_exponent_q;
  logic        [17:0] stage4_norm_mantissa_q;
  logic               stage4_norm_nonzero_q;

  assign stage4_enable = slot_stage(cycle_q, 4);
  assign square_enable = stage4_enable | second_pass_q;
  assign square_operand = second_pass_q ? stage4_imag_q : stage3_real_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pass_q <= 1'b0;
    end else begin
      second_pass_q <= stage4_enable;
    end
  end
  assign operand_top = square_operand[32:22];
  assign operand_middle = square_operand[21:11];
  assign operand_bottom = square_operand[10:0];
  assign real_magnitude = stage3_real_q[32] ? 33'(-stage3_real_q) : 33'(stage3_real_q);
  assign imag_magnitude = stage3_imag_q[32] ? 33'(-stage3_imag_q) : 33'(stage3_imag_q);

  always_comb begin
    if (real_magnitude >= imag_magnitude) begin
      quadrant = stage3_real_q[32] ? 2'd2 : 2'd0;
    end else begin
      quadrant = stage3_imag_q[32] ? 2'd3 : 2'd1;
    end
  end

  leading_one_normalizer #(
    .WIDTH (36)
  ) u_norm_normalizer (
    .value    (stage3_norm_q),
    .exponent (norm_exponent),
    .mantissa (norm_mantissa)
  );

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_enable),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    stage4_top_top_q <= 22'(operand_top * operand_top);
    stage4_top_middle_q <= 22'(operand_top * $signed({1'b0, operand_middle}));
    stage4_top_bottom_q <= 22'(operand_top * $signed({1'b0, operand_bottom}));
    stage4_middle_middle_q <= 22'(operand_middle * operand_middle);
    stage4_middle_bottom_q <= 22'(operand_middle * operand_bottom);
    stage4_bottom_bottom_q <= 22'(operand_bottom * operand_bottom);
    for (int part = 0; part < 3; part++) begin
      stage4_threshold_part_q[part] <= 50'(weighted_norm_q * stage3_threshold_operand_q[6 * part +: 6]);
    end
  end

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage4_enable),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_imag_q <= stage3_imag_q;
    stage4_quadrant_q <= quadrant;
    stage4_norm_exponent_q <= norm_exponent;
    stage4_norm_mantissa_q <= norm_mantissa;
    stage4_norm_nonzero_q <= stage3_norm_q != 36'd0;
  end

  logic        stage5_enable;
  logic        stage5_clk;
  logic [65:0] stage5_real_square_q;
  logic [61:0] stage5_threshold_low_q;
  logic [1:0]  stage5_quadrant_q;
  logic [5:0]  stage5_norm_exponent_q;
  logic [17:0] stage5_norm_mantissa_q;
  logic        stage5_norm_nonzero_q;

  // Stages 5 and 6 share one adder for P and one for Q, so that stage 6 has a single carry chain.
  // Stage 5 sums the first pass alone, stage 6 adds the second pass to the stage 5 result. The
  // three squares of the pieces do not overlap and go in as one operand.
  logic [65:0] square_base;
  logic [65:0] square_sum;
  logic [79:0] threshold_base;
  logic [79:0] threshold_parts [3];
  logic [79:0] threshold_sum;

  assign square_base = second_pass_q ? 66'd0 : stage5_real_square_q;
  assign square_sum = square_base + {stage4_top_top_q, stage4_middle_middle_q, stage4_bottom_bottom_q}
                    + (66'(stage4_top_middle_q) <<< 34) + (66'(stage4_top_bottom_q) <<< 23) + (66'(stage4_middle_bottom_q) << 12);

  always_comb begin
    threshold_base = second_pass_q ? 80'd0 : 80'(stage5_threshold_low_q);
    for (int part = 0; part < 3; part++) begin
      threshold_parts[part] = second_pass_q ? 80'(stage4_threshold_part_q[part]) << (6 * part) : 80'(stage4_threshold_part_q[part]) << (6 * part + 18);
    end
  end

  assign threshold_sum = threshold_base + threshold_parts[0] + threshold_parts[1] + threshold_parts[2];

  assign stage5_enable = second_pass_q;

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage5_enable),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_real_square_q <= square_sum;
    stage5_threshold_low_q <= threshold_sum[61:0];
    stage5_quadrant_q <= stage4_quadrant_q;
    stage5_norm_exponent_q <= stage4_norm_exponent_q;
    stage5_norm_mantissa_q <= stage4_norm_mantissa_q;
    stage5_norm_nonzero_q <= stage4_norm_nonzero_q;
  end

  logic        stage6_enable;
  logic        stage6_clk;
  logic [65:0] stage6_power_q;
  logic [79:0] stage6_threshold_q;
  logic [1:0]  stage6_quadrant_q;
  logic [5:0]  stage6_norm_exponent_q;
  logic [17:0] stage6_norm_mantissa_q;
  logic        stage6_norm_nonzero_q;

  assign stage6_enable = slot_stage(cycle_q, 6);

  clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage6_enable),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_power_q <= square_sum;
    stage6_threshold_q <= threshold_sum;
    stage6_quadrant_q <= stage5_quadrant_q;
    stage6_norm_exponent_q <= stage5_norm_exponent_q;
    stage6_norm_mantissa_q <= stage5_norm_mantissa_q;
    stage6_norm_nonzero_q <= stage5_norm_nonzero_q;
  end

  // stage 7: match, normalized P
  logic        stage7_enable;
  logic        stage7_clk;
  logic [2:0]  stage7_slot;
  logic [6:0]  power_exponent;
  logic [17:0] power_mantissa;
  logic        stage7_match_q;
  logic [6:0]  stage7_power_exponent_q;
  logic [17:0] stage7_power_mantissa_q;
  logic [1:0]  stage7_quadrant_q;
  logic [5:0]  stage7_norm_exponent_q;
  logic [17:0] stage7_norm_mantissa_q;

  assign stage7_enable = slot_stage(cycle_q, 7);
  assign stage7_slot = cycle_q[5:3] - 3'd1;

  leading_one_normalizer #(
    .WIDTH (66)
  ) u_power_normalizer (
    .value    (stage6_power_q),
    .exponent (power_exponent),
    .mantissa (power_mantissa)
  );

  clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (stage7_enable),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_match_q <= slot_valid_q[stage7_slot[1:0]] & signature_nonzero_q & stage6_norm_nonzero_q & ({stage6_power_q, 16'd0} >= {2'd0, stage6_threshold_q});
    stage7_power_exponent_q <= power_exponent;
    stage7_power_mantissa_q <= power_mantissa;
    stage7_quadrant_q <= stage6_quadrant_q;
    stage7_norm_exponent_q <= stage6_norm_exponent_q;
    stage7_norm_mantissa_q <= stage6_norm_mantissa_q;
  end

  // stage 8: table and interpolation products, fraction in two halves
  logic        stage8_enable;
  logic        stage8_clk;
  logic [11:0] power_base;
  logic [6:0]  power_step;
  logic [11:0] norm_base_value;
  logic [6:0]  norm_step;
  logic        stage8_match_q;
  logic [1:0]  stage8_quadrant_q;
  logic [6:0]  stage8_power_exponent_q;
  logic [11:0] stage8_power_base_q;
  logic [12:0] stage8_power_product_low_q;
  logic [12:0] stage8_power_product_high_q;
  logic [5:0]  stage8_norm_exponent_q;
  logic [11:0] stage8_norm_base_q;
  logic [12:0] stage8_norm_product_low_q;
  logic [12:0] stage8_norm_product_high_q;

  assign stage8_enable = slot_stage(cycle_q, 8);

  log2_table u_power_table (
    .index (stage7_power_mantissa_q[17:12]),
    .base  (power_base),
    .step  (power_step)
  );

  log2_table u_norm_table (
    .index (stage7_norm_mantissa_q[17:12]),
    .base  (norm_base_value),
    .step  (norm_step)
  );

  clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (stage8_enable),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_match_q <= stage7_match_q;
    stage8_quadrant_q <= stage7_quadrant_q;
    stage8_power_exponent_q <= stage7_power_exponent_q;
    stage8_power_base_q <= power_base;
    stage8_power_product_low_q <= 13'(power_step * stage7_power_mantissa_q[5:0]);
    stage8_power_product_high_q <= 13'(power_step * stage7_power_mantissa_q[11:6]);
    stage8_norm_exponent_q <= stage7_norm_exponent_q;
    stage8_norm_base_q <= norm_base_value;
    stage8_norm_product_low_q <= 13'(norm_step * stage7_norm_mantissa_q[5:0]);
    stage8_norm_product_high_q <= 13'(norm_step * stage7_norm_mantissa_q[11:6]);
  end

  // stage 9: interpolated fractions of the logarithms
  logic        stage9_enable;
  logic        stage9_clk;
  logic [18:0] power_product;
  logic [18:0] norm_product;
  logic        power_round_up;
  logic        norm_round_up;
  logic [7:0]  power_step_rounded;
  logic [7:0]  norm_step_rounded;
  logic [12:0] power_fraction;
  logic [12:0] norm_fraction;
  logic        stage9_match_q;
  logic [1:0]  stage9_quadrant_q;
  logic [6:0]  stage9_power_exponent_q;
  logic [12:0] stage9_power_fraction_q;
  logic [5:0]  stage9_norm_exponent_q;
  logic [12:0] stage9_norm_fraction_q;

  assign stage9_enable = slot_stage(cycle_q, 9);
  assign power_product = {6'd0, stage8_power_product_low_q} + {stage8_power_product_high_q, 6'd0};
  assign norm_product = {6'd0, stage8_norm_product_low_q} + {stage8_norm_product_high_q, 6'd0};
  assign power_round_up = power_product[11] & (power_product[12] | (power_product[10:0] != 11'd0));
  assign norm_round_up = norm_product[11] & (norm_product[12] | (norm_product[10:0] != 11'd0));
  assign power_step_rounded = {1'b0, power_product[18:12]} + {7'd0, power_round_up};
  assign norm_step_rounded = {1'b0, norm_product[18:12]} + {7'd0, norm_round_up};
  assign power_fraction = 13'(stage8_power_base_q) + 13'(power_step_rounded);
  assign norm_fraction = 13'(stage8_norm_base_q) + 13'(norm_step_rounded);

  clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (stage9_enable),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    stage9_match_q <= stage8_match_q;
    stage9_quadrant_q <= stage8_quadrant_q;
    stage9_power_exponent_q <= stage8_power_exponent_q;
    stage9_power_fraction_q <= power_fraction;
    stage9_norm_exponent_q <= stage8_norm_exponent_q;
    stage9_norm_fraction_q <= norm_fraction;
  end

  // stage 10: score, best and second of the lane in slot order
  logic signed [19:0] score;
  logic        stage10_first;
  logic [2:0]  stage10_slot;
  logic        best_held;
  logic        second_held;
  logic        beats_best;
  logic        beats_second;
  logic               stage10_best_valid_q;
  logic signed [19:0] stage10_best_score_q;
  logic [1:0]         stage10_best_slot_q;
  logic [1:0]         stage10_best_quadrant_q;
  logic               stage10_second_valid_q;
  logic signed [19:0] stage10_second_score_q;
  logic [1:0]         stage10_second_slot_q;

  assign score = $signed({stage9_power_exponent_q - {1'b0, stage9_norm_exponent_q}, 12'd0}) + $signed({7'd0, stage9_power_fraction_q}) - $signed({7'd0, stage9_norm_fraction_q});
  assign stage10_slot = cycle_q[5:3] - 3'd2;
  assign stage10_first = stage10_slot == 3'd0;
  assign best_held = stage10_best_valid_q & ~stage10_first;
  assign second_held = stage10_second_valid_q & ~stage10_first;
  assign beats_best = stage9_match_q & (~best_held | (score > stage10_best_score_q));
  assign beats_second = stage9_match_q & (~second_held | (score > stage10_second_score_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage10_best_valid_q <= 1'b0;
      stage10_second_valid_q <= 1'b0;
    end else if (slot_stage(cycle_q, 10)) begin
      if (beats_best) begin
        stage10_best_valid_q <= 1'b1;
        stage10_second_valid_q <= best_held;
      end else begin
        stage10_best_valid_q <= best_held;
        stage10_second_valid_q <= second_held | beats_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_stage(cycle_q, 10)) begin
      if (beats_best) begin
        stage10_best_score_q <= score;
        stage10_best_slot_q <= stage10_slot[1:0];
        stage10_best_quadrant_q <= stage9_quadrant_q;
        stage10_second_score_q <= stage10_best_score_q;
        stage10_second_slot_q <= stage10_best_slot_q;
      end else if (beats_second) begin
        stage10_second_score_q <= score;
        stage10_second_slot_q <= stage10_slot[1:0];
      end
    end
  end

  assign best_valid = stage10_best_valid_q;
  assign best_score = stage10_best_score_q;
  assign best_slot = stage10_best_slot_q;
  assign best_quadrant = stage10_best_quadrant_q;
  assign second_valid = stage10_second_valid_q;
  assign second_score = stage10_second_score_q;
  assign second_slot = stage10_second_slot_q;

endmodule
