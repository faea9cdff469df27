module bracket_decoder #(
  parameter int LANE_COUNT = 4,
  parameter int TS_WIDTH = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [23:0]         now,
  input  logic [1:0]          tolerance,
  input  logic [8:0]          attribute_pointer,
  input  logic                assignment_written,
  output logic                read_request,
  output logic [7:0]          read_address,
  input  logic                read_grant,
  input  logic                read_valid,
  input  logic [47:0]         read_data,
  output logic [8:0]          retire_pointer,
  output logic                reply_valid,
  output logic [63:0]         reply_data,
  input  logic                reply_ready,
  output logic                reply_lost
);

  localparam int CLUSTERS = 4 * LANE_COUNT;
  localparam int CLUSTER_BITS = $clog2(CLUSTERS);
  localparam int FRAME = 406;
  localparam int SPI_OFFSET = 493;
  localparam int CODE_STEP = 29;
  localparam int DET_LAG = 7;

  typedef logic [TS_WIDTH-1:0] ts_t;

  typedef enum logic [3:0] {
    IDLE,
    HEAD_READ,
    HEAD_WAIT,
    CHECK_DIFF,
    CHECK_APPLY,
    SEARCH_READ,
    SEARCH_WAIT,
    SEARCH_EVAL,
    OPEN,
    SCAN,
    FINALIZE,
    ADVANCE
  } state_t;

  state_t        state_q;

  // ring pointers
  logic [8:0]    decided_pointer_q;
  logic [8:0]    decoder_pointer_q;
  logic [8:0]    window_pointer_q;
  logic [8:0]    search_pointer_q;
  logic [8:0]    retire_pointer_q;

  // entry at the decoder pointer
  logic          head_valid_q;
  ts_t           head_ts_q;
  ts_t           reference_limit_q;
  logic          pulse_overlap_q;
  logic          pulse_gap_q;
  logic [4:0]    pulse_cluster_q [2];

  // framing search
  ts_t           window_low_q;
  ts_t           window_high_q;
  logic          record_present_q [2];
  ts_t           record_limit_q [2];
  logic          entry_below_q;
  logic          entry_above_q;
  logic          entry_after_record_q [2];
  logic          entry_member_q [2];
  ts_t           entry_ts_q;
  logic [10:0]   entry_amplitude_q;
  logic          entry_overlap_q;
  logic          found_q [2];
  logic [8:0]    f1_pointer_q [2];
  ts_t           f1_ts_q [2];
  logic [10:0]   f1_amplitude_q [2];
  logic          f1_overlap_q [2];
  logic          open_select_q;

  // previous-bracket records
  logic [CLUSTERS-1:0] record_valid_q;
  ts_t           record_ts_q [CLUSTERS];
  ts_t           swept_ts;
  logic [CLUSTER_BITS-1:0] sweep_index_q;
  logic [CLUSTER_BITS-1:0] sweep_index_delay_q;
  ts_t           sweep_age_q;
  logic          sweep_stale_q;

  // bracket under construction
  logic [4:0]    build_cluster_q;
  ts_t           build_t1_q;
  ts_t           build_limit_q;
  ts_t           build_settle_q;
  logic [10:0]   build_amplitude_q;
  logic          build_frame_overlap_q;
  logic          build_code_overlap_q;
  logic [13:1]   build_position_q;
  logic          build_incomplete_q;
  logic [8:0]    scan_pointer_q;
  logic [7:0]    scan_outstanding_q;
  logic          scan_data_valid_q;
  logic [9:0]    scan_offset_q;
  logic          scan_member_q;
  logic          scan_overlap_q;
  logic          scan_flagged_q;

  // held brackets, oldest at the head
  logic [3:0]    slot_valid_q;
  logic [3:0]    slot_settled_q;
  logic [3:0]    slot_fresh_q;
  logic [4:0]    slot_cluster_q [4];
  ts_t           slot_t1_q [4];
  ts_t           slot_limit_q [4];
  ts_t           slot_settle_q [4];
  logic [8:0]    slot_f2_q [4];
  logic [10:0]   slot_amplitude_q [4];
  logic          slot_frame_overlap_q [4];
  logic          slot_code_overlap_q [4];
  // Zero-based, unlike build_position_q: synthesis names the bits of an array element from 0,
  // whatever range it is declared with, and the register names must match the RTL's.
  logic [12:0]   slot_position_q [4];
  logic          slot_spi_q [4];
  logic          slot_incomplete_q [4];
  logic [1:0]    slot_head_q;
  logic [1:0]    slot_tail_q;
  logic [2:0]    slot_count_q;
  ts_t           check_offset_q [4];
  logic [3:0]    time_passed_q;
  logic [3:0]    head_passed_q;
  ts_t           frame_low_offset_q;
  ts_t           frame_high_offset_q;
  ts_t           spi_limit_offset_q;
  ts_t           settle_offset_q;
  ts_t           reference_offset_q;

  // retirement
  logic          tail_valid_q;
  logic          tail_pending_q;
  ts_t           tail_ts_q;
  logic [1:0]    main_read_q;
  logic [1:0]    tail_read_q;

  logic          main_request;
  logic [7:0]    main_address;
  logic          tail_request;
  logic          main_data;
  logic          tail_data;
  ts_t           data_ts;
  logic [10:0]   data_amplitude;
  logic          data_overlap;
  logic          data_gap;
  logic [4:0]    data_cluster0;
  logic [4:0]    data_cluster1;
  logic          data_decided;
  logic          no_pending_entry;
  logic          retire;
  logic          f2_clear;
  ts_t           retire_margin;
  logic          slot_write;
  logic          reply_take;
  logic [13:1]   scan_hit;
  logic          sweep_expired;
  logic          record_update;
  logic [CLUSTER_BITS-1:0] record_index;

  // attribute word fields
  assign data_ts = read_data[TS_WIDTH-1:0];
  assign data_amplitude = read_data[34:24];
  assign data_overlap = read_data[35];
  assign data_gap = read_data[36];
  assign data_cluster0 = read_data[41:37];
  assign data_cluster1 = read_data[46:42];
  assign data_decided = read_data[47];

  // read port shared by the main sequencer and the tail reader
  assign main_request = (state_q == HEAD_READ)
                      | ((state_q == SEARCH_READ) & (search_pointer_q != decoder_pointer_q))
                      | ((state_q == SCAN) & (scan_pointer_q != decoder_pointer_q));
  assign main_address = (state_q == HEAD_READ) ? decoder_pointer_q[7:0]
                      : (state_q == SEARCH_READ) ? search_pointer_q[7:0]
                      : scan_pointer_q[7:0];
  assign tail_request = ~main_request & ~tail_valid_q & ~tail_pending_q
                      & (retire_pointer_q != decoder_pointer_q);
  assign read_request = main_request | tail_request;
  assign read_address = main_request ? main_address : retire_pointer_q[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_read_q <= 2'b00;
      tail_read_q <= 2'b00;
    end else begin
      main_read_q <= {main_read_q[0], read_grant & main_request};
      tail_read_q <= {tail_read_q[0], read_grant & tail_request};
    end
  end

  assign main_data = read_valid & main_read_q[1];
  assign tail_data = read_valid & tail_read_q[1];

  // decided entries, counted from the assignment writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_pointer_q <= 9'd0;
    end else if (assignment_written) begin
      decided_pointer_q <= decided_pointer_q + 9'd1;
    end
  end

  // offsets that depend on the tolerance, registered to keep the adds below to one carry chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_low_offset_q <= '0;
      frame_high_offset_q <= '0;
      spi_limit_offset_q <= '0;
      settle_offset_q <= '0;
      reference_offset_q <= '0;
    end else begin
      frame_low_offset_q <= ts_t'(FRAME) + ts_t'(tolerance);
      frame_high_offset_q <= ts_t'(FRAME) - ts_t'(tolerance);
      spi_limit_offset_q <= ts_t'(SPI_OFFSET) + ts_t'(tolerance);
      settle_offset_q <= ts_t'(SPI_OFFSET + DET_LAG) + ts_t'(tolerance);
      reference_offset_q <= ts_t'(FRAME + DET_LAG) + ts_t'(tolerance);
    end
  end

  // main sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      decoder_pointer_q <= 9'd0;
      window_pointer_q <= 9'd0;
      search_pointer_q <= 9'd0;
      scan_pointer_q <= 9'd0;
      scan_outstanding_q <= 8'd0;
      head_valid_q <= 1'b0;
      head_ts_q <= '0;
      open_select_q <= 1'b0;
      found_q[0] <= 1'b0;
      found_q[1] <= 1'b0;
    end else begin
      if (retire && state_q == IDLE && window_pointer_q == retire_pointer_q) begin
        window_pointer_q <= window_pointer_q + 9'd1;
      end
      case (state_q)
        IDLE: begin
          if (decoder_pointer_q != decided_pointer_q
              || (decoder_pointer_q != attribute_pointer && !head_valid_q)) begin
            state_q <= HEAD_READ;
          end
        end
        HEAD_READ: begin
          if (read_grant) begin
            state_q <= HEAD_WAIT;
          end
        end
        HEAD_WAIT: begin
          if (main_data) begin
            head_valid_q <= 1'b1;
            head_ts_q <= data_ts;
            state_q <= data_decided ? CHECK_DIFF : IDLE;
          end
        end
        CHECK_DIFF: begin
          state_q <= CHECK_APPLY;
        end
        CHECK_APPLY: begin
          search_pointer_q <= window_pointer_q;
          found_q[0] <= 1'b0;
          found_q[1] <= 1'b0;
          open_select_q <= 1'b0;
          if (pulse_cluster_q[0] == 5'd31 && pulse_cluster_q[1] == 5'd31) begin
            state_q <= ADVANCE;
          end else begin
            state_q <= SEARCH_READ;
          end
        end
        SEARCH_READ: begin
          if (search_pointer_q == decoder_pointer_q) begin
            state_q <= OPEN;
          end else if (read_grant) begin
            state_q <= SEARCH_WAIT;
          end
        end
        SEARCH_WAIT: begin
          if (main_data) begin
            state_q <= SEARCH_EVAL;
          end
        end
        SEARCH_EVAL: begin
          search_pointer_q <= search_pointer_q + 9'd1;
          if (entry_below_q) begin
            window_pointer_q <= search_pointer_q + 9'd1;
            state_q <= SEARCH_READ;
          end else if (entry_above_q) begin
            state_q <= OPEN;
          end else begin
            for (int c = 0; c < 2; c++) begin
              if (!found_q[c] && entry_member_q[c] && (!record_present_q[c] || entry_after_record_q[c])) begin
                found_q[c] <= 1'b1;
                f1_pointer_q[c] <= search_pointer_q;
                f1_ts_q[c] <= entry_ts_q;
                f1_amplitude_q[c] <= entry_amplitude_q;
                f1_overlap_q[c] <= entry_overlap_q;
              end
            end
            state_q <= SEARCH_READ;
          end
        end
        OPEN: begin
          scan_pointer_q <= f1_pointer_q[open_select_q] + 9'd1;
          scan_outstanding_q <= 8'd0;
          if (found_q[open_select_q] && slot_count_q != 3'd4) begin
            state_q <= SCAN;
          end else if (open_select_q) begin
            state_q <= ADVANCE;
          end else begin
            open_select_q <= 1'b1;
          end
        end
        SCAN: begin
          if (main_request && read_grant) begin
            scan_pointer_q <= scan_pointer_q + 9'd1;
          end
          scan_outstanding_q <= scan_outstanding_q + 8'(main_request & read_grant) - 8'(scan_data_valid_q);
          if (scan_pointer_q == decoder_pointer_q && scan_outstanding_q == 8'd0) begin
            state_q <= FINALIZE;
          end
        end
        FINALIZE: begin
          if (open_select_q) begin
            state_q <= ADVANCE;
          end else begin
            open_select_q <= 1'b1;
            state_q <= OPEN;
          end
        end
        ADVANCE: begin
          decoder_pointer_q <= decoder_pointer_q + 9'd1;
          head_valid_q <= 1'b0;
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // pulse under decode
  always_ff @(posedge clk) begin
    if (state_q == HEAD_WAIT && main_data) begin
      pulse_overlap_q <= data_overlap;
      pulse_gap_q <= data_gap;
      pulse_cluster_q[0] <= data_cluster0;
      pulse_cluster_q[1] <= data_cluster1;
    end
  end

  // search window and record limits
  always_ff @(posedge clk) begin
    if (state_q == CHECK_DIFF) begin
      window_low_q <= head_ts_q - frame_low_offset_q;
      window_high_q <= head_ts_q - frame_high_offset_q;
      for (int c = 0; c < 2; c++) begin
        record_present_q[c] <= 1'b0;
        record_limit_q[c] <= '0;
        for (int k = 0; k < CLUSTERS; k++) begin
          if (pulse_cluster_q[c] == 5'(k)) begin
            record_present_q[c] <= record_valid_q[k];
            record_limit_q[c] <= record_ts_q[k] + ts_t'(tolerance);
          end
        end
      end
    end
  end

  // candidate entry
  always_ff @(posedge clk) begin
    if (state_q == SEARCH_WAIT && main_data) begin
      ts_t low_difference;
      ts_t high_difference;
      ts_t record_difference [2];
      low_difference = data_ts - window_low_q;
      high_difference = window_high_q - data_ts;
      entry_below_q <= low_difference[TS_WIDTH-1];
      entry_above_q <= high_difference[TS_WIDTH-1];
      for (int c = 0; c < 2; c++) begin
        record_difference[c] = record_limit_q[c] - data_ts;
        entry_after_record_q[c] <= record_difference[c][TS_WIDTH-1];
        entry_member_q[c] <= (pulse_cluster_q[c] != 5'd31)
                           && (data_cluster0 == pulse_cluster_q[c] || data_cluster1 == pulse_cluster_q[c]);
      end
      entry_ts_q <= data_ts;
      entry_amplitude_q <= data_amplitude;
      entry_overlap_q <= data_overlap;
    end
  end

  // records: set when a framing pair is found, dropped once too old to block any search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= '0;
      sweep_index_q <= '0;
      sweep_index_delay_q <= '0;
      sweep_age_q <= '0;
      sweep_stale_q <= 1'b0;
    end else begin
      sweep_index_q <= (sweep_index_q == CLUSTER_BITS'(CLUSTERS - 1)) ? '0 : sweep_index_q + 1'b1;
      sweep_index_delay_q <= sweep_index_q;
      sweep_age_q <= ts_t'(now) - swept_ts;
      // the age just taken belongs to the record being replaced
      sweep_stale_q <= record_update && record_index == sweep_index_q;
      if (sweep_expired) begin
        record_valid_q[sweep_index_delay_q] <= 1'b0;
      end
      if (record_update) begin
        record_valid_q[record_index] <= 1'b1;
      end
    end
  end

  // the index never passes CLUSTERS - 1; the guard keeps the read defined for equivalence
  assign swept_ts = (int'(sweep_index_q) < CLUSTERS) ? record_ts_q[sweep_index_q] : '0;
  assign sweep_expired = ~sweep_stale_q & ~sweep_age_q[TS_WIDTH-1] & sweep_age_q[TS_WIDTH-2];
  assign record_update = (state_q == OPEN) & found_q[open_select_q];
  assign record_index = pulse_cluster_q[open_select_q][CLUSTER_BITS-1:0];

  always_ff @(posedge clk) begin
    if (record_update) begin
      record_ts_q[record_index] <= f1_ts_q[open_select_q] + ts_t'(SPI_OFFSET);
    end
  end

  assign reply_lost = (state_q == OPEN) && found_q[open_select_q] && (slot_count_q == 3'd4);

  // bracket under construction: framing at open, code positions from the entries between F1 and F2
  always_ff @(posedge clk) begin
    if (state_q == OPEN) begin
      build_cluster_q <= pulse_cluster_q[open_select_q];
      build_t1_q <= f1_ts_q[open_select_q];
      build_limit_q <= f1_ts_q[open_select_q] + spi_limit_offset_q;
      build_settle_q <= f1_ts_q[open_select_q] + settle_offset_q;
      build_amplitude_q <= f1_amplitude_q[open_select_q];
      build_frame_overlap_q <= f1_overlap_q[open_select_q] | pulse_overlap_q;
      build_code_overlap_q <= 1'b0;
      build_position_q <= '0;
      build_incomplete_q <= pulse_gap_q;
    end else if (scan_data_valid_q) begin
      build_position_q <= build_position_q | (scan_hit & {13{scan_member_q}});
      build_code_overlap_q <= build_code_overlap_q | (scan_member_q & (scan_hit != 13'd0) & scan_overlap_q);
      build_incomplete_q <= build_incomplete_q | scan_flagged_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_data_valid_q <= 1'b0;
    end else begin
      scan_data_valid_q <= (state_q == SCAN) & main_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SCAN && main_data) begin
      ts_t offset;
      offset = data_ts - build_t1_q;
      scan_offset_q <= (offset[TS_WIDTH-1:10] == '0) ? offset[9:0] : 10'h3ff;
      scan_member_q <= (data_cluster0 == build_cluster_q) | (data_cluster1 == build_cluster_q);
      scan_overlap_q <= data_overlap;
      scan_flagged_q <= data_gap | (data_cluster0 == 5'd31);
    end
  end

  always_comb begin
    for (int j = 1; j <= 13; j++) begin
      scan_hit[j] = (11'(scan_offset_q) + 11'(tolerance) >= 11'(CODE_STEP * j))
                  && (11'(scan_offset_q) <= 11'(CODE_STEP * j) + 11'(tolerance));
    end
  end

  // held brackets
  assign slot_write = (state_q == FINALIZE);
  assign reply_take = reply_valid & reply_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_settled_q <= '0;
      slot_fresh_q <= '0;
      slot_head_q <= 2'd0;
      slot_tail_q <= 2'd0;
      slot_count_q <= 3'd0;
      time_passed_q <= '0;
      head_passed_q <= '0;
    end else begin
      slot_count_q <= slot_count_q + 3'(slot_write) - 3'(reply_take);
      if (slot_write) begin
        slot_tail_q <= slot_tail_q + 2'd1;
      end
      if (reply_take) begin
        slot_head_q <= slot_head_q + 2'd1;
      end
      for (int b = 0; b < 4; b++) begin
        ts_t time_difference;
        ts_t head_difference;
        time_difference = ts_t'(now) - slot_settle_q[b];
        head_difference = slot_limit_q[b] - head_ts_q;
        time_passed_q[b] <= ~time_difference[TS_WIDTH-1];
        head_passed_q[b] <= head_valid_q & head_difference[TS_WIDTH-1];
        slot_fresh_q[b] <= slot_valid_q[b] & ~(slot_write && slot_tail_q == 2'(b));
        if (slot_write && slot_tail_q == 2'(b)) begin
          slot_valid_q[b] <= 1'b1;
          slot_settled_q[b] <= 1'b0;
        end else if (reply_take && slot_head_q == 2'(b)) begin
          slot_valid_q[b] <= 1'b0;
          slot_settled_q[b] <= 1'b0;
        end else if (slot_valid_q[b] && slot_fresh_q[b] && time_passed_q[b]
                     && (no_pending_entry || head_passed_q[b])) begin
          slot_settled_q[b] <= 1'b1;
        end
      end
    end
  end

  // every entry up to the SPI limit has been decoded when the oldest undecoded one lies beyond it
  assign no_pending_entry = (decoder_pointer_q == attribute_pointer);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (state_q == CHECK_DIFF) begin
        check_offset_q[b] <= head_ts_q - slot_t1_q[b];
      end
      if (slot_write && slot_tail_q == 2'(b)) begin
        slot_cluster_q[b] <= build_cluster_q;
        slot_t1_q[b] <= build_t1_q;
        slot_limit_q[b] <= build_limit_q;
        slot_settle_q[b] <= build_settle_q;
        slot_f2_q[b] <= decoder_pointer_q;
        slot_amplitude_q[b] <= build_amplitude_q;
        slot_frame_overlap_q[b] <= build_frame_overlap_q;
        slot_code_overlap_q[b] <= build_code_overlap_q;
        slot_position_q[b] <= build_position_q;
        slot_spi_q[b] <= 1'b0;
        slot_incomplete_q[b] <= build_incomplete_q;
      end else if (state_q == CHECK_APPLY && slot_valid_q[b] && check_offset_q[b][TS_WIDTH-1:10] == '0) begin
        // entries after F2: SPI and the incomplete flag
        if (check_offset_q[b][9:0] != 10'd0
            && 11'(check_offset_q[b][9:0]) <= 11'(SPI_OFFSET) + 11'(tolerance)
            && (pulse_gap_q || pulse_cluster_q[0] == 5'd31)) begin
          slot_incomplete_q[b] <= 1'b1;
        end
        if ((pulse_cluster_q[0] == slot_cluster_q[b] || pulse_cluster_q[1] == slot_cluster_q[b])
            && 11'(check_offset_q[b][9:0]) + 11'(tolerance) >= 11'(SPI_OFFSET)
            && 11'(check_offset_q[b][9:0]) <= 11'(SPI_OFFSET) + 11'(tolerance)) begin
          slot_spi_q[b] <= 1'b1;
          slot_code_overlap_q[b] <= slot_code_overlap_q[b] | pulse_overlap_q;
        end
      end
    end
  end

  // retirement of the oldest entry by age against the oldest undecoded one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_limit_q <= '0;
      retire_pointer_q <= 9'd0;
      tail_valid_q <= 1'b0;
      tail_pending_q <= 1'b0;
      tail_ts_q <= '0;
    end else begin
      if (no_pending_entry) begin
        reference_limit_q <= ts_t'(now) - reference_offset_q;
      end else if (head_valid_q) begin
        reference_limit_q <= head_ts_q - frame_low_offset_q;
      end
      if (tail_request && read_grant) begin
        tail_pending_q <= 1'b1;
      end
      if (tail_data) begin
        tail_pending_q <= 1'b0;
        tail_valid_q <= 1'b1;
        tail_ts_q <= data_ts;
      end
      if (retire) begin
        retire_pointer_q <= retire_pointer_q + 9'd1;
        tail_valid_q <= 1'b0;
      end
    end
  end

  always_comb begin
    f2_clear = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (slot_valid_q[b] && !slot_settled_q[b] && slot_f2_q[b] == retire_pointer_q) begin
        f2_clear = 1'b0;
      end
    end
  end

  assign retire_margin = tail_ts_q - reference_limit_q;
  assign retire = tail_valid_q & retire_margin[TS_WIDTH-1] & f2_clear
                & (retire_pointer_q != decoder_pointer_q)
                & ((state_q == IDLE) | (retire_pointer_q != window_pointer_q));

  // reply word of the oldest bracket
  always_comb begin
    logic [13:1] position;
    position = slot_position_q[slot_head_q];
    reply_data = '0;
    reply_data[TS_WIDTH-1:0] = slot_t1_q[slot_head_q];
    reply_data[35:24] = {position[6], position[4], position[2], position[12], position[10], position[8],
                         position[5], position[3], position[1], position[13], position[11], position[9]};
    reply_data[36] = slot_spi_q[slot_head_q];
    reply_data[37] = position[7];
    reply_data[42:38] = slot_cluster_q[slot_head_q];
    reply_data[43] = slot_frame_overlap_q[slot_head_q];
    reply_data[44] = slot_code_overlap_q[slot_head_q];
    reply_data[45] = slot_incomplete_q[slot_head_q];
    reply_data[56:46] = slot_amplitude_q[slot_head_q];
  end

  assign reply_valid = slot_valid_q[slot_head_q] & slot_settled_q[slot_head_q];
  assign retire_pointer = retire_pointer_q;

endmodule
