module apb_registers #(
  parameter int LANE_COUNT = 4
) (
  input  logic             pclk,
  input  logic             presetn,
  input  logic [11:0]      apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sample_done,
  input  logic             window_start,
  input  logic             window_open,
  input  logic [8:0][31:0] counter_value,
  output logic [27:0]      det_threshold,
  output logic [15:0]      match_fraction,
  output logic [15:0]      overlap_fraction,
  output logic [9:0]       aging_limit,
  output logic [1:0]       tolerance
);

  localparam logic [31:0] ID_VALUE = 32'h4752_0000 + 32'(256 * LANE_COUNT + 1);
  localparam logic [27:0] THRESHOLD_RESET = 28'h0100000;
  localparam logic [15:0] MATCH_RESET = 16'he666;
  localparam logic [15:0] OVERLAP_RESET = 16'h8000;
  localparam logic [9:0]  AGING_RESET = 10'h040;
  localparam logic [1:0]  TOLERANCE_RESET = 2'd1;

  typedef enum logic [1:0] {
    COUNTER_IDLE,
    COUNTER_START,
    COUNTER_WAIT
  } counter_state_t;

  // pclk domain
  logic [27:0]    threshold_q;
  logic [15:0]    match_q;
  logic [15:0]    overlap_q;
  logic [9:0]     aging_q;
  logic [1:0]     tolerance_q;
  logic [27:0]    transfer_threshold_q;
  logic [15:0]    transfer_match_q;
  logic [15:0]    transfer_overlap_q;
  logic [9:0]     transfer_aging_q;
  logic [1:0]     transfer_tolerance_q;
  logic           config_dirty_q;
  logic [1:0]     startup_q;
  logic           load_request_q;
  logic           core_ready_seen_q;
  logic           response_ready_q;
  logic           request_taken_q;
  logic           response_error_q;
  logic [31:0]    response_data_q;
  counter_state_t counter_state_q;
  logic           counter_request_q;
  logic [3:0]     counter_select_q;

  logic           load_ack_sync;
  logic           core_ready_sync;
  logic           counter_ack_sync;
  logic           setup;
  logic [9:0]     word_address;
  logic           config_address;
  logic           counter_address;
  logic           config_write;
  logic           load_idle;
  logic           load_start;
  logic [31:0]    read_value;
  logic [9:0]     aging_written;

  // clk domain
  logic           load_request_sync;
  logic           load_ack_q;
  logic           core_ready_q;
  logic           counter_request_sync;
  logic           counter_ack_q;
  logic [31:0]    counter_snapshot_q;
  logic [31:0]    counter_selected;
  logic           shadow_loaded_q;
  logic [27:0]    shadow_threshold_q;
  logic [15:0]    shadow_match_q;
  logic [15:0]    shadow_overlap_q;
  logic [9:0]     shadow_aging_q;
  logic [1:0]     shadow_tolerance_q;
  logic [27:0]    active_threshold_q;
  logic [15:0]    active_match_q;
  logic [15:0]    active_overlap_q;
  logic [9:0]     active_aging_q;
  logic [1:0]     active_tolerance_q;
  logic           apply;

  // crossings
  synchronizer u_load_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (load_ack_q),
    .q     (load_ack_sync)
  );

  synchronizer u_core_ready_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ready_q),
    .q     (core_ready_sync)
  );

  synchronizer u_counter_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (counter_ack_q),
    .q     (counter_ack_sync)
  );

  synchronizer u_load_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_request_q),
    .q     (load_request_sync)
  );

  synchronizer u_counter_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (counter_request_q),
    .q     (counter_request_sync)
  );

  // address decode in the setup phase, response registered for the access phase
  // an access whose setup phase fell into the reset is still decoded, one cycle late
  assign setup = apb_psel & ~request_taken_q & (counter_state_q == COUNTER_IDLE);
  assign word_address = apb_paddr[11:2];
  assign config_address = (word_address >= 10'h001) && (word_address <= 10'h005);
  assign counter_address = (word_address >= 10'h040) && (word_address <= 10'h048);
  assign config_write = setup & apb_pwrite & config_address;
  assign aging_written = (apb_pwdata[9:0] < 10'd16) ? 10'd16 : apb_pwdata[9:0];

  always_comb begin
    case (word_address)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {4'd0, threshold_q};
      10'h002: read_value = {16'd0, match_q};
      10'h003: read_value = {16'd0, overlap_q};
      10'h004: read_value = {22'd0, aging_q};
      10'h005: read_value = {30'd0, tolerance_q};
      10'h006: read_value = {30'd0, ~load_idle, core_ready_sync};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      threshold_q <= THRESHOLD_RESET;
      match_q <= MATCH_RESET;
      overlap_q <= OVERLAP_RESET;
      aging_q <= AGING_RESET;
      tolerance_q <= TOLERANCE_RESET;
    end else if (config_write) begin
      case (word_address)
        10'h001: threshold_q <= apb_pwdata[27:0];
        10'h002: match_q <= apb_pwdata[15:0];
        10'h003: overlap_q <= apb_pwdata[15:0];
        10'h004: aging_q <= aging_written;
        default: tolerance_q <= apb_pwdata[1:0];
      endcase
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      response_ready_q <= 1'b0;
      request_taken_q <= 1'b0;
      response_error_q <= 1'b0;
      response_data_q <= 32'd0;
      counter_state_q <= COUNTER_IDLE;
      counter_request_q <= 1'b0;
      counter_select_q <= 4'd0;
    end else begin
      if (setup) begin
        request_taken_q <= 1'b1;
      end
      if (apb_psel && apb_penable && apb_pready) begin
        response_ready_q <= 1'b0;
        request_taken_q <= 1'b0;
      end
      case (counter_state_q)
        COUNTER_IDLE: begin
          if (setup) begin
            response_data_q <= 32'd0;
            response_error_q <= 1'b0;
            if (apb_pwrite) begin
              response_ready_q <= 1'b1;
              response_error_q <= ~config_address;
            end else if (!counter_address) begin
              response_ready_q <= 1'b1;
              response_data_q <= read_value;
            end else if (!core_ready_sync) begin
              response_ready_q <= 1'b1;
              response_error_q <= 1'b1;
            end else begin
              counter_select_q <= 4'(word_address - 10'h040);
              counter_state_q <= COUNTER_START;
            end
          end
        end
        COUNTER_START: begin
          // the previous read must have returned to zero before a new request
          if (!core_ready_sync) begin
            response_ready_q <= 1'b1;
            response_error_q <= 1'b1;
            counter_state_q <= COUNTER_IDLE;
          end else if (!counter_ack_sync) begin
            counter_request_q <= 1'b1;
            counter_state_q <= COUNTER_WAIT;
          end
        end
        default: begin
          if (counter_ack_sync) begin
            response_ready_q <= 1'b1;
            response_data_q <= counter_snapshot_q;
            counter_request_q <= 1'b0;
            counter_state_q <= COUNTER_IDLE;
          end else if (!core_ready_sync) begin
            response_ready_q <= 1'b1;
            response_error_q <= 1'b1;
            counter_request_q <= 1'b0;
            counter_state_q <= COUNTER_IDLE;
          end
        end
      endcase
    end
  end

  assign apb_pready = response_ready_q;
  assign apb_pslverr = response_ready_q & response_error_q;
  assign apb_prdata = response_ready_q ? response_data_q : 32'd0;

  // shadow load requests after writes and after either reset
  // a release of the core reset seen this cycle already counts as a load in progress
  assign load_idle = (load_request_q == load_ack_sync) & ~config_dirty_q & ~(core_ready_sync & ~core_ready_seen_q);
  assign load_start = config_dirty_q & startup_q[1] & (load_request_q == load_ack_sync);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      config_dirty_q <= 1'b1;
      startup_q <= 2'b00;
      load_request_q <= 1'b0;
      core_ready_seen_q <= 1'b0;
      transfer_threshold_q <= THRESHOLD_RESET;
      transfer_match_q <= MATCH_RESET;
      transfer_overlap_q <= OVERLAP_RESET;
      transfer_aging_q <= AGING_RESET;
      transfer_tolerance_q <= TOLERANCE_RESET;
    end else begin
      startup_q <= {startup_q[0], 1'b1};
      core_ready_seen_q <= core_ready_sync;
      if (load_start) begin
        load_request_q <= ~load_ack_sync;
        transfer_threshold_q <= threshold_q;
        transfer_match_q <= match_q;
        transfer_overlap_q <= overlap_q;
        transfer_aging_q <= aging_q;
        transfer_tolerance_q <= tolerance_q;
      end
      if (config_write || (core_ready_sync && !core_ready_seen_q)) begin
        config_dirty_q <= 1'b1;
      end else if (load_start) begin
        config_dirty_q <= 1'b0;
      end
    end
  end

  // clk side: out-of-reset flag, shadow and active copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  assign apply = shadow_loaded_q & (window_start | (sample_done & ~window_open));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ack_q <= 1'b0;
      shadow_loaded_q <= 1'b0;
      shadow_threshold_q <= THRESHOLD_RESET;
      shadow_match_q <= MATCH_RESET;
      shadow_overlap_q <= OVERLAP_RESET;
      shadow_aging_q <= AGING_RESET;
      shadow_tolerance_q <= TOLERANCE_RESET;
      active_threshold_q <= THRESHOLD_RESET;
      active_match_q <= MATCH_RESET;
      active_overlap_q <= OVERLAP_RESET;
      active_aging_q <= AGING_RESET;
      active_tolerance_q <= TOLERANCE_RESET;
    end else begin
      if (apply) begin
        active_threshold_q <= shadow_threshold_q;
        active_match_q <= shadow_match_q;
        active_overlap_q <= shadow_overlap_q;
        active_aging_q <= shadow_aging_q;
        active_tolerance_q <= shadow_tolerance_q;
      end
      if (load_request_sync != load_ack_q) begin
        load_ack_q <= load_request_sync;
        shadow_loaded_q <= 1'b1;
        shadow_threshold_q <= transfer_threshold_q;
        shadow_match_q <= transfer_match_q;
        shadow_overlap_q <= transfer_overlap_q;
        shadow_aging_q <= transfer_aging_q;
        shadow_tolerance_q <= transfer_tolerance_q;
      end else if (apply) begin
        shadow_loaded_q <= 1'b0;
      end
    end
  end

  // a pulse issued in the applying cycle already uses the new fractions
  assign det_threshold = active_threshold_q;
  assign match_fraction = apply ? shadow_match_q : active_match_q;
  assign overlap_fraction = apply ? shadow_overlap_q : active_overlap_q;
  assign aging_limit = active_aging_q;
  assign tolerance = active_tolerance_q;

  // counter snapshot held until the request returns to zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_ack_q <= 1'b0;
    end else begin
      counter_ack_q <= counter_request_sync;
    end
  end

  always_comb begin
    counter_selected = 32'd0;
    for (int i = 0; i < 9; i++) begin
      if (counter_select_q == 4'(i)) begin
        counter_selected = counter_value[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (counter_request_sync && !counter_ack_q) begin
      counter_snapshot_q <= counter_selected;
    end
  end

endmodule
