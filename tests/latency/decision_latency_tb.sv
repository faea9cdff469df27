`timescale 1ns/1ps

`ifdef NETLIST
`define ISSUE_POINTER {dut.\u_pulse_list.issue_pointer_q[7] , dut.\u_pulse_list.issue_pointer_q[6] , dut.\u_pulse_list.issue_pointer_q[5] , dut.\u_pulse_list.issue_pointer_q[4] , dut.\u_pulse_list.issue_pointer_q[3] , dut.\u_pulse_list.issue_pointer_q[2] , dut.\u_pulse_list.issue_pointer_q[1] , dut.\u_pulse_list.issue_pointer_q[0] }
`define DECISION_VALID dut.\u_cluster.u_assignment.decision_valid
`define DECISION_INDEX {dut.\u_cluster.u_assignment.decision_index[7] , dut.\u_cluster.u_assignment.decision_index[6] , dut.\u_cluster.u_assignment.decision_index[5] , dut.\u_cluster.u_assignment.decision_index[4] , dut.\u_cluster.u_assignment.decision_index[3] , dut.\u_cluster.u_assignment.decision_index[2] , dut.\u_cluster.u_assignment.decision_index[1] , dut.\u_cluster.u_assignment.decision_index[0] }
`else
`define ISSUE_POINTER dut.u_pulse_list.issue_pointer_q[7:0]
`define DECISION_VALID dut.u_cluster.u_assignment.decision_valid
`define DECISION_INDEX dut.u_cluster.u_assignment.decision_index
`endif

module decision_latency_tb;
  localparam int MAX_BEATS = 65536;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic sample_valid = 1'b0;
  logic sample_first = 1'b0;
  logic [47:0] sample_data = '0;
  logic [127:0] event_out;
  logic reply_tvalid;
  logic [63:0] reply_tdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  logic [49:0] beats [MAX_BEATS];
  logic [31:0] header [6];
  int beat_count;
  int bound = 50;
  int expected = -1;
  int issue_cycle [256];
  int cycle = 0;
  int decisions = 0;
  int failures = 0;
  logic [7:0] previous_pointer;

  always #3.125 clk = ~clk;
  always #10.0 pclk = ~pclk;

  garble_resolver dut (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn),
    .sample_valid(sample_valid), .sample_first(sample_first), .sample_data(sample_data),
    .event_in('0), .event_out(event_out),
    .reply_tvalid(reply_tvalid), .reply_tready(1'b1), .reply_tdata(reply_tdata),
    .apb_paddr('0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata('0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // issue and decision monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // the pointer moves at the end of the issue cycle
      if (`ISSUE_POINTER !== previous_pointer) begin
        issue_cycle[previous_pointer] = cycle - 1;
      end
      previous_pointer <= `ISSUE_POINTER;
      if (`DECISION_VALID === 1'b1) begin
        automatic int latency = cycle - issue_cycle[`DECISION_INDEX];
        decisions++;
        if (expected < 0) begin
          expected = latency;
        end
        if (latency != expected || latency > bound) begin
          failures++;
          $display("LATENCY pulse %0d decided %0d cycles after issue (first %0d, bound %0d)",
                   `DECISION_INDEX, latency, expected, bound);
        end
      end
    end
  end

  initial begin
    string root;
    if (!$value$plusargs("case_root=%s", root)) root = "tests/cases/workload";
    void'($value$plusargs("bound=%d", bound));
    $readmemh({root, "/case.hex"}, header);
    $readmemh({root, "/beats.hex"}, beats);
    beat_count = int'(header[0]);
    previous_pointer = '0;
    repeat (8) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (200) @(posedge clk);
    for (int i = 0; i < beat_count; i++) begin
      #1 {sample_valid, sample_first, sample_data} = beats[i];
      @(posedge clk);
    end
    #1 sample_valid = 1'b0;
    repeat (2000) @(posedge clk);
    $display("FIGURE decision_latency %0d", expected);
    $display("%0d decisions, %0d with another latency or over %0d cycles", decisions, failures, bound);
    if (decisions > 0 && failures == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end
endmodule
