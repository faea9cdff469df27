module attribute_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decision_valid,
  input  logic [7:0]  decision_index,
  input  logic [4:0]  decision_cluster0,
  input  logic [4:0]  decision_cluster1,
  output logic        assignment_written,
  input  logic        detection_request,
  input  logic [7:0]  detection_index,
  input  logic [47:0] detection_word,
  output logic        detection_grant,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic        read_valid,
  output logic [47:0] read_data
);

  localparam logic [47:0] ASSIGNMENT_MASK = {11'h7ff, 37'd0};

  logic        assignment_pending_q;
  logic [7:0]  assignment_index_q;
  logic [10:0] assignment_field_q;
  logic        read_issued_q;
  logic        read_valid_q;
  logic [47:0] read_data_q;

  logic        access;
  logic        write;
  logic [7:0]  address;
  logic [47:0] write_data;
  logic [47:0] write_mask;
  logic [47:0] macro_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assignment_pending_q <= 1'b0;
      assignment_index_q <= 8'd0;
      assignment_field_q <= 11'd0;
    end else begin
      assignment_pending_q <= decision_valid;
      if (decision_valid) begin
        assignment_index_q <= decision_index;
        assignment_field_q <= {1'b1, decision_cluster1, decision_cluster0};
      end
    end
  end

  // one access a cycle: assignment write, then detection write, then decoder read
  assign detection_grant = detection_request & ~assignment_pending_q;
  assign read_grant = read_request & ~assignment_pending_q & ~detection_request;
  assign write = assignment_pending_q | detection_request;
  assign access = write | read_request;
  assign address = assignment_pending_q ? assignment_index_q
                 : detection_request ? detection_index
                 : read_address;
  assign write_data = assignment_pending_q ? {assignment_field_q, 37'd0} : detection_word;
  assign write_mask = assignment_pending_q ? ASSIGNMENT_MASK : {48{1'b1}};

  sram_256x48 u_attribute_sram (
    .clk        (clk),
    .enable     (access),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (macro_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_issued_q <= read_grant;
      read_valid_q <= read_issued_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued_q) begin
      read_data_q <= macro_data;
    end
  end

  assign assignment_written = assignment_pending_q;
  assign read_valid = read_valid_q;
  assign read_data = read_data_q;

endmodule
