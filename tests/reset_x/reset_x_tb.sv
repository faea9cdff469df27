`timescale 1ns / 1ps

module reset_x_tb;

  localparam real ResetNs = 80.0;
  localparam real DriveDelayNs = 1.0;
  localparam int CheckCycles = 200;
  localparam int ApbWaitLimit = 16;
  localparam logic [127:0] EventPattern = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  localparam logic [31:0] IdValue = 32'h4752_0301;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrSamples = 12'h100;

  // outputs under check
  localparam int ReplyValid = 0;
  localparam int ApbReady = 1;
  localparam int ApbError = 2;
  localparam int EventOut = 3;
  localparam int ScanOut = 4;
  localparam int ApbData = 5;
  localparam int OutputCount = 6;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic sample_valid = 1'b0;
  logic sample_first = 1'b0;
  logic [47:0] sample_data = '0;
  logic [127:0] event_in = EventPattern;
  wire [127:0] event_out;
  wire reply_tvalid;
  logic reply_tready = 1'b1;
  wire [63:0] reply_tdata;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  always #3.125 clk = ~clk;
  always #10.0 pclk = ~pclk;

  garble_resolver dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_data(sample_data),
    .event_in(event_in),
    .event_out(event_out),
    .reply_tvalid(reply_tvalid),
    .reply_tready(reply_tready),
    .reply_tdata(reply_tdata),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // tallies
  string names [OutputCount] = '{"reply_tvalid", "apb_pready", "apb_pslverr", "event_out", "scan_out", "apb_prdata"};
  string kinds [OutputCount] = '{"control", "control", "control", "data", "data", "data"};
  string wanted [OutputCount];
  int samples [OutputCount];
  int unknowns [OutputCount];
  int mismatches [OutputCount];
  bit checking = 1'b0;

  function automatic string pad(input string text, input int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  task automatic observe(input int index, input logic [127:0] value, input bit compare, input logic [127:0] expected);
    bit unknown;
    bit mismatch;
    unknown = $isunknown(value);
    mismatch = !unknown && compare && value !== expected;
    if ((unknown || mismatch) && unknowns[index] == 0 && mismatches[index] == 0) begin
      $display("%0.3f ns: %s is %h", $realtime, names[index], value);
    end
    samples[index]++;
    if (unknown) unknowns[index]++;
    if (mismatch) mismatches[index]++;
  endtask

  // Outputs are sampled at the falling edges, half a period away from the edges that move them.
  always @(negedge clk) begin
    if (checking) begin
      observe(ReplyValid, 128'(reply_tvalid), 1'b1, '0);
      observe(EventOut, event_out, 1'b1, EventPattern);
      observe(ScanOut, 128'(scan_out), 1'b1, '0);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      observe(ApbReady, 128'(apb_pready), 1'b0, '0);
      observe(ApbError, 128'(apb_pslverr), 1'b0, '0);
    end
  end

  // APB read, completed at the first falling pclk edge with apb_pready high
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    @(posedge pclk);
    #(DriveDelayNs);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(DriveDelayNs);
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < ApbWaitLimit; cycle++) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) break;
    end
    if (apb_pready !== 1'b1) begin
      $display("%0.3f ns: read of 0x%03h did not complete, apb_pready %b", $realtime, address, apb_pready);
      samples[ApbData]++;
      mismatches[ApbData]++;
    end else begin
      observe(ApbData, 128'(apb_prdata), 1'b1, 128'(expected));
      observe(ApbError, 128'(apb_pslverr), 1'b1, '0);
      $display("read 0x%03h: apb_prdata %h, apb_pslverr %b", address, apb_prdata, apb_pslverr);
    end
    @(posedge pclk);
    #(DriveDelayNs);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int failures;

    wanted[ReplyValid] = "0";
    wanted[ApbReady] = "known";
    wanted[ApbError] = "known, 0 on the reads";
    wanted[EventOut] = "event_in";
    wanted[ScanOut] = "0";
    wanted[ApbData] = $sformatf("ID %h, SAMPLES 0", IdValue);

    // Both resets are held from power-up for the interface's minimum and released off the clock edges.
    #(ResetNs + DriveDelayNs);
    presetn = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (CheckCycles) @(posedge clk);

    apb_read(AddrId, IdValue);
    apb_read(AddrSamples, 32'd0);
    repeat (20) @(posedge clk);
    checking = 1'b0;

    // verdict
    failures = 0;
    for (int index = 0; index < OutputCount; index++) begin
      bit clean;
`ifdef NETLIST
      if (index == ScanOut) continue;
`endif
      clean = samples[index] > 0 && unknowns[index] == 0 && mismatches[index] == 0;
      if (!clean) failures++;
      $display("output %s %s %4d samples %4d unknown %4d other than %s %s", pad(names[index], 12),
               pad(kinds[index], 7), samples[index], unknowns[index], mismatches[index], pad(wanted[index], 22),
               clean ? "pass" : "FAIL");
    end
    $display("left out reply_tdata: defined only while reply_tvalid is high, and the reply FIFO words have no reset");
    $display("left out apb_prdata outside a completing read: the interface defines it only there");
`ifdef NETLIST
    $display("left out scan_out: in the netlist it is the last flop of each scan chain, defined only in shift (%0d of %0d samples unknown, %0d known but not 0)",
             unknowns[ScanOut], samples[ScanOut], mismatches[ScanOut]);
`endif
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
      $error("%0d outputs unknown or wrong after reset", failures);
    end
    $finish;
  end

endmodule
