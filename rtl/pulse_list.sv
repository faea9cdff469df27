module pulse_list (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         signature_valid,
  input  logic [383:0] signature,
  input  logic         pulse_valid,
  input  logic [23:0]  pulse_ts,
  input  logic [10:0]  pulse_amplitude,
  input  logic         pulse_overlap,
  output logic         detection_request,
  output logic [7:0]   detection_index,
  output logic [47:0]  detection_word,
  input  logic         detection_grant,
  output logic [8:0]   attribute_pointer,
  input  logic [8:0]   retire_pointer,
  output logic         next_valid,
  output logic [383:0] next_signature,
  output logic         next_overlap,
  output logic [7:0]   next_index,
  input  logic         next_take,
  output logic         pulse_dropped
);

  logic [8:0]   write_pointer_q;
  logic [8:0]   issue_pointer_q;
  logic [8:0]   attribute_pointer_q;
  logic         gap_pending_q;
  logic         attribute_pending_q;
  logic [7:0]   attribute_index_q;
  logic         attribute_gap_q;
  logic         detection_request_q;
  logic [7:0]   detection_index_q;
  logic [47:0]  detection_word_q;
  logic [255:0] overlap_flag_q;
  logic         prefetch_read_q;
  logic         prefetch_access_q;
  logic         prefetch_load_q;
  logic         prefetch_valid_q;
  logic         next_overlap_q;
  logic [383:0] read_data_q;
  logic [383:0] next_signature_q;

  logic [8:0]   retire_pointer_q;
  logic         ring_full;
  logic         store;
  logic         prefetch_read;
  logic         attribute_arrives;
  logic         read_clock;
  logic         signature_clock;
  logic [5:0][63:0] read_data;
  logic [2:0]       memory_enable_q;
  logic [2:0]       memory_write_q;
  logic [2:0][7:0]  memory_address_q;

  // ring occupancy counted from the retire pointer
  // The retire pointer comes from the back end, across the lanes, and reached the SRAM address
  // pins through this compare. It is taken a cycle late; the ring then only looks full a cycle
  // longer after a retirement, which the specification allows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pointer_q <= 9'd0;
    end else begin
      retire_pointer_q <= retire_pointer;
    end
  end

  assign ring_full = (write_pointer_q - retire_pointer_q) == 9'h100;
  assign store = signature_valid & ~ring_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 9'd0;
      gap_pending_q <= 1'b0;
      attribute_pending_q <= 1'b0;
      attribute_index_q <= 8'd0;
      attribute_gap_q <= 1'b0;
    end else begin
      if (store) begin
        write_pointer_q <= write_pointer_q + 9'd1;
        gap_pending_q <= 1'b0;
        attribute_pending_q <= 1'b1;
        attribute_index_q <= write_pointer_q[7:0];
        attribute_gap_q <= gap_pending_q;
      end else begin
        if (signature_valid) begin
          gap_pending_q <= 1'b1;
        end
        if (pulse_valid) begin
          attribute_pending_q <= 1'b0;
        end
      end
    end
  end

  // attribute word of a stored pulse, written once the envelope has its overlap flag
  assign attribute_arrives = pulse_valid & attribute_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_request_q <= 1'b0;
      detection_index_q <= 8'd0;
      detection_word_q <= 48'd0;
      attribute_pointer_q <= 9'd0;
    end else begin
      if (attribute_arrives) begin
        detection_request_q <= 1'b1;
        detection_index_q <= attribute_index_q;
        detection_word_q <= {1'b0, 5'd31, 5'd31, attribute_gap_q, pulse_overlap, pulse_amplitude, pulse_ts};
      end else if (detection_grant) begin
        detection_request_q <= 1'b0;
      end
      if (detection_grant) begin
        attribute_pointer_q <= attribute_pointer_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (attribute_arrives) begin
      overlap_flag_q[attribute_index_q] <= pulse_overlap;
    end
  end

  // Signature prefetch at the issue pointer. The memory command is registered beside each pair, and
  // the read data passes a register at the SRAM pins and a second one that feeds the issue unit and
  // lanes, so the read may follow the ring write in the next cycle and the pulse issues in W+5.
  assign prefetch_read = ~prefetch_valid_q & ~prefetch_read_q & ~prefetch_access_q & ~prefetch_load_q
                       & ~store & (issue_pointer_q != write_pointer_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer_q <= 9'd0;
      prefetch_read_q <= 1'b0;
      prefetch_access_q <= 1'b0;
      prefetch_load_q <= 1'b0;
      prefetch_valid_q <= 1'b0;
      next_overlap_q <= 1'b0;
    end else begin
      prefetch_read_q <= prefetch_read;
      prefetch_access_q <= prefetch_read_q;
      prefetch_load_q <= prefetch_access_q;
      if (next_take) begin
        issue_pointer_q <= issue_pointer_q + 9'd1;
        prefetch_valid_q <= 1'b0;
      end else if (prefetch_load_q) begin
        prefetch_valid_q <= 1'b1;
      end
      if (attribute_arrives && attribute_index_q == issue_pointer_q[7:0]) begin
        next_overlap_q <= pulse_overlap;
      end else if (prefetch_read_q) begin
        next_overlap_q <= overlap_flag_q[issue_pointer_q[7:0]];
      end
    end
  end

  // Memory command, one register set beside each facing pair. A write lands a cycle after the store,
  // while the signature register still holds the pulse's signature.
  for (genvar pair = 0; pair < 3; pair++) begin : g_memory_command
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable_q[pair] <= 1'b0;
        memory_write_q[pair] <= 1'b0;
        memory_address_q[pair] <= 8'd0;
      end else begin
        memory_enable_q[pair] <= store | prefetch_read;
        memory_write_q[pair] <= store;
        memory_address_q[pair] <= store ? write_pointer_q[7:0] : issue_pointer_q[7:0];
      end
    end
  end

  for (genvar j = 0; j < 6; j++) begin : g_signature_sram
    sram_256x64 u_signature_sram (
      .clk        (clk),
      .enable     (memory_enable_q[j / 2]),
      .write      (memory_write_q[j / 2]),
      .address    (memory_address_q[j / 2]),
      .write_data (signature[64*j +: 64]),
      .write_mask ({64{1'b1}}),
      .read_data  (read_data[j])
    );
  end

  // read register at the pins, fanout of one
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (prefetch_access_q),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data_q <= read_data;
  end

  clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (prefetch_load_q),
    .test_enable (scan_en),
    .gated_clk   (signature_clock)
  );

  always_ff @(posedge signature_clock) begin
    next_signature_q <= read_data_q;
  end

  assign detection_request = detection_request_q;
  assign detection_index = detection_index_q;
  assign detection_word = detection_word_q;
  assign attribute_pointer = attribute_pointer_q;
  assign next_valid = prefetch_valid_q & ~(attribute_pending_q && attribute_index_q == issue_pointer_q[7:0]);
  assign next_signature = next_signature_q;
  assign next_overlap = next_overlap_q;
  assign next_index = issue_pointer_q[7:0];
  assign pulse_dropped = signature_valid & ring_full;

endmodule
