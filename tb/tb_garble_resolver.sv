`timescale 1ns / 1ps

module tb_garble_resolver;

  localparam int MaxBeats = 1 << 21;
  localparam int MaxSamples = MaxBeats / 8;
  localparam int MaxReplies = 1 << 15;
  localparam int MaxEvents = 1 << 10;
  localparam int CounterCount = 9;

  localparam real PclkPeriodNs = 20.0;
  localparam real ResetMinimumNs = 80.0;

  // Inputs change this long after the clock edge. Verilator lets a design
  // register see a bench assignment made at its own edge, so nothing is
  // driven at the edge itself.
  localparam real DriveDelayNs = 1.0;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrDetThreshold = 12'h004;
  localparam logic [11:0] AddrMatchFraction = 12'h008;
  localparam logic [11:0] AddrAgingLimit = 12'h010;
  localparam logic [11:0] AddrTolerance = 12'h014;
  localparam logic [11:0] AddrStatus = 12'h018;
  localparam logic [11:0] AddrSamples = 12'h100;
  localparam logic [11:0] AddrPulsesDecided = 12'h10C;
  localparam logic [11:0] AddrUnmapped = 12'h0F0;

  // counter read bound of the interface, plus the setup cycle and margin
  localparam int ApbWaitLimit = 16;

  // ports

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic sample_valid = 1'b0;
  logic sample_first = 1'b0;
  logic [47:0] sample_data = '0;
  logic [127:0] event_in = '0;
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

  // results

  int failures = 0;
  int checks = 0;
  bit bench_done = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (!bench_done && failures <= 40) $display("[%0t] FAIL %s", $time, message);
    if (failures == 40) $display("further failures are counted only");
  endfunction

  function automatic void expect_equal(input string what, input longint unsigned got, input longint unsigned expected);
    checks++;
    if (got != expected) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  function automatic void expect_true(input string what, input bit condition);
    checks++;
    if (!condition) fail(what);
  endfunction

  task automatic finish_bench();
    bench_done = 1'b1;
    $display("checks %0d, failures %0d", checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks

  function automatic real random_offset(input real base, input int tenths);
    int draw;
    draw = int'($urandom_range(tenths));
    return base + draw / 10.0;
  endfunction

  real clk_period_ns = 6.25;

  initial begin
    real period;
    period = 6.25;
    if ($value$plusargs("period_ns=%f", period)) clk_period_ns = period;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts at an odd offset and wanders by up to 0.5% a period, so its
  // phase against clk never settles into the 5:16 ratio of the nominal periods
  initial begin
    real half;
    int wander;
    #7.313;
    forever begin
      wander = int'($urandom_range(200)) - 100;
      half = (PclkPeriodNs + wander / 1000.0) / 2.0;
      pclk = 1'b1;
      #(half);
      pclk = 1'b0;
      #(half);
    end
  end

  // watchdog

  realtime deadline_ns = 2.0e6;

  task automatic extend_watchdog(input longint cycles);
    realtime limit;
    limit = $realtime + cycles * clk_period_ns * 2.0 + 100000.0;
    if (limit > deadline_ns) deadline_ns = limit;
  endtask

  initial begin
    forever begin
      #20000;
      if (!bench_done && $realtime > deadline_ns) begin
        fail($sformatf("watchdog expired at %0t", $time));
        finish_bench();
      end
    end
  end

  // event bus stimulus

  always @(posedge clk) begin
    #(DriveDelayNs);
    event_in = {$urandom, $urandom, $urandom, $urandom};
  end

  // port assertions

  int clk_edges = 0;
  int edges_since_core_release = 0;
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (!rst_n) begin
      edges_since_core_release <= 0;
      core_reset_seen <= 1'b1;
    end else if (edges_since_core_release < 1000) begin
      edges_since_core_release <= edges_since_core_release + 1;
    end
  end

  always @(posedge pclk) if (!presetn) apb_reset_seen <= 1'b1;

  event_bus_delay : assert property (@(posedge clk) clk_edges >= 3 |-> event_out == $past(event_in, 2))
    else fail("event_out differs from event_in two cycles earlier");

  reply_stable : assert property (@(posedge clk) disable iff (!rst_n || !core_reset_seen)
      reply_tvalid && !reply_tready |=> reply_tvalid && $stable(reply_tdata))
    else fail("reply_tvalid or reply_tdata changed while the transfer was stalled");

  reply_idle_in_reset : assert property (@(posedge clk)
      core_reset_seen && (!rst_n || edges_since_core_release <= 4) |-> !reply_tvalid)
    else fail("reply_tvalid high during core reset or the first cycle after its release");

  reply_zero_bits : assert property (@(posedge clk) disable iff (!rst_n || !core_reset_seen)
      reply_tvalid |-> reply_tdata[63:57] == 7'd0)
    else fail("reply word bits 63:57 not zero");

  apb_error_data : assert property (@(posedge pclk) disable iff (!presetn || !apb_reset_seen)
      apb_psel && apb_penable && apb_pready && apb_pslverr && !apb_pwrite |-> apb_prdata == 32'd0)
    else fail("apb_prdata not zero on a failed read");

  int apb_wait_cycles = 0;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && !apb_pready) apb_wait_cycles <= apb_wait_cycles + 1;
    else apb_wait_cycles <= 0;
  end

  apb_register_ready : assert property (@(posedge pclk) disable iff (!presetn || !apb_reset_seen)
      $rose(apb_penable) && apb_psel && apb_paddr < 12'h100 |-> apb_pready)
    else fail($sformatf("apb_pready low in the first access cycle of an access to 0x%03h", apb_paddr));

  apb_counter_bound : assert property (@(posedge pclk) disable iff (!presetn || !apb_reset_seen)
      apb_wait_cycles < 12)
    else fail("apb_pready low for more than 12 access cycles");

  apb_master_hold : assert property (@(posedge pclk) disable iff (!presetn)
      apb_psel && apb_penable && !apb_pready |=>
      apb_psel && apb_penable && $stable(apb_paddr) && $stable(apb_pwrite))
    else fail("bench APB master changed a stalled transfer");

  known_core_outputs : assert property (@(posedge clk) core_reset_seen && rst_n && clk_edges >= 3 |->
      !$isunknown({reply_tvalid, event_out, scan_out}))
    else fail("unknown value on reply_tvalid, event_out or scan_out after reset");

  scan_out_low : assert property (@(posedge clk) scan_out == 8'd0)
    else fail("scan_out not 0 in functional mode");

  known_apb_outputs : assert property (@(posedge pclk)
      apb_reset_seen && presetn |-> !$isunknown({apb_pready, apb_pslverr}))
    else fail("unknown value on apb_pready or apb_pslverr after reset");

  known_reply_data : assert property (@(posedge clk) core_reset_seen && rst_n && reply_tvalid |->
      !$isunknown(reply_tdata))
    else fail("unknown value on reply_tdata while reply_tvalid is high");

  known_read_data : assert property (@(posedge pclk)
      apb_reset_seen && presetn && apb_psel && apb_penable && apb_pready |-> !$isunknown(apb_prdata))
    else fail("unknown value on apb_prdata in a completing cycle");

  // case data

  string case_root = "tests/cases";
  string case_name;
  int beat_count;
  int reply_count;
  int event_count;
  int drain_cycles;
  int window_start;
  int window_end;
  logic [49:0] beats[MaxBeats];
  logic [63:0] expected_replies[MaxReplies];
  logic [79:0] events[MaxEvents];
  logic [31:0] case_config[5];
  logic [31:0] expected_counters[CounterCount];
  logic [31:0] header[6];

  string counter_names[CounterCount] = '{"SAMPLES", "PULSES_DETECTED", "PULSES_DROPPED", "PULSES_DECIDED",
    "PULSES_UNASSIGNED", "OVERLAP_CLAIMS", "REPLIES_SENT", "REPLIES_LOST", "ALIGN_ERRORS"};

  function automatic logic [31:0] reset_config(input int index);
    case (index)
      0: return 32'h0010_0000;
      1: return 32'h0000_E666;
      2: return 32'h0000_8000;
      3: return 32'h0000_0040;
      default: return 32'h0000_0001;
    endcase
  endfunction

  function automatic logic [11:0] config_address(input int index);
    return 12'h004 + 12'(index * 4);
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    foreach (header[i]) header[i] = '0;
    if (!file_exists({folder, "/case.hex"})) begin
      fail($sformatf("case %s not found under %s", name, case_root));
      return 1'b0;
    end
    $readmemh({folder, "/case.hex"}, header);
    beat_count = int'(header[0]);
    reply_count = int'(header[1]);
    event_count = int'(header[2]);
    drain_cycles = int'(header[3]);
    window_start = int'(header[4]);
    window_end = int'(header[5]);
    if (beat_count <= 0 || beat_count > MaxBeats || reply_count > MaxReplies || event_count > MaxEvents) begin
      fail($sformatf("case %s: header out of range (%0d beats, %0d replies, %0d events)",
                     name, beat_count, reply_count, event_count));
      return 1'b0;
    end
    foreach (case_config[i]) case_config[i] = 'x;
    foreach (expected_counters[i]) expected_counters[i] = 'x;
    if (!file_exists({folder, "/config.hex"}) || !file_exists({folder, "/beats.hex"}) ||
        !file_exists({folder, "/counters.hex"}) || !file_exists({folder, "/replies.hex"}) ||
        (event_count > 0 && !file_exists({folder, "/events.hex"}))) begin
      fail($sformatf("case %s: a file is missing", name));
      return 1'b0;
    end
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/counters.hex"}, expected_counters);
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    if (reply_count > 0) $readmemh({folder, "/replies.hex"}, expected_replies, 0, reply_count - 1);
    if (event_count > 0) $readmemh({folder, "/events.hex"}, events, 0, event_count - 1);
    if ($isunknown({case_config[0], case_config[1], case_config[2], case_config[3], case_config[4]}) ||
        $isunknown({expected_counters[0], expected_counters[8]})) begin
      fail($sformatf("case %s: config.hex or counters.hex is short", name));
      return 1'b0;
    end
    $display("case %s: %0d beats, %0d replies, %0d events, drain %0d, window %0d to %0d",
             name, beat_count, reply_count, event_count, drain_cycles, window_start, window_end);
    return 1'b1;
  endfunction

  // APB master

  bit apb_busy = 1'b0;
  logic [31:0] current_config[5];

  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic apb_acquire();
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
  endtask

  // The setup phase is driven after the next pclk edge. A transfer that
  // presetn cuts off is reported as abandoned, as the master would see it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int access_cycles,
                              output bit abandoned);
    read_data = '0;
    error = 1'b0;
    access_cycles = 0;
    abandoned = 1'b0;
    apb_acquire();
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1'b1;
      apb_busy = 1'b0;
      return;
    end
    #(DriveDelayNs);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : $urandom;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      abandoned = 1'b1;
      apb_busy = 1'b0;
      return;
    end
    #(DriveDelayNs);
    if (!presetn) begin
      abandoned = 1'b1;
      apb_busy = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        abandoned = 1'b1;
        break;
      end
      access_cycles++;
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        #(DriveDelayNs);
        if (presetn) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_paddr = 12'($urandom);
        end
        break;
      end
      if (access_cycles >= ApbWaitLimit) begin
        fail($sformatf("APB access to 0x%03h has no apb_pready after %0d cycles", address, access_cycles));
        #(DriveDelayNs);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        error = 1'b1;
        break;
      end
    end
    apb_busy = 1'b0;
  endtask

  task automatic write_config(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit abandoned;
    int cycles;
    apb_transfer(1'b1, address, value, unused, error, cycles, abandoned);
    expect_true($sformatf("write 0x%03h completes", address), !abandoned);
    expect_true($sformatf("write 0x%03h without apb_pslverr", address), !error);
    expect_true($sformatf("write 0x%03h ready in the first access cycle (took %0d)", address, cycles), cycles == 1);
    if (address >= AddrDetThreshold && address <= AddrTolerance && address[1:0] == 2'b00)
      current_config[(address - AddrDetThreshold) / 4] = value;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output bit error,
                               output int cycles);
    bit abandoned;
    apb_transfer(1'b0, address, '0, value, error, cycles, abandoned);
    if (abandoned) fail($sformatf("read 0x%03h abandoned", address));
  endtask

  task automatic read_config_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int cycles;
    read_register(address, value, error, cycles);
    expect_true($sformatf("read 0x%03h without apb_pslverr", address), !error);
    expect_true($sformatf("read 0x%03h ready in the first access cycle (took %0d)", address, cycles), cycles == 1);
  endtask

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int cycles;
    read_register(address, value, error, cycles);
    expect_true($sformatf("counter 0x%03h read without apb_pslverr", address), !error);
    expect_true($sformatf("counter 0x%03h ready within 12 cycles (took %0d)", address, cycles), cycles <= 12);
  endtask

  // wait for the shadow load to finish and the core to be out of reset
  task automatic wait_config_loaded(input string where);
    logic [31:0] status;
    bit error;
    int cycles;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(AddrStatus, status, error, cycles);
      if (!error && status == 32'h1) return;
    end
    fail($sformatf("%s: STATUS still 0x%0h after 200 reads", where, status));
  endtask

  task automatic configure(input string where);
    for (int i = 0; i < 5; i++) write_config(config_address(i), case_config[i]);
    wait_config_loaded(where);
    repeat (16) @(posedge clk);
  endtask

  // sample stream

  int traffic_cycle = -1;
  bit filler_on = 1'b0;

  always @(posedge clk) begin
    #(DriveDelayNs);
    if (filler_on) begin
      sample_valid = ($urandom_range(3) != 0);
      sample_first = ($urandom_range(5) == 0);
      sample_data = 48'({$urandom, $urandom});
    end
  end

  task automatic drive_beat(input logic [49:0] beat);
    sample_valid = beat[49];
    sample_first = beat[48];
    sample_data = beat[47:0];
  endtask

  task automatic drive_idle();
    sample_valid = 1'b0;
    sample_first = 1'b0;
    sample_data = '0;
  endtask

  // drives beats from the given line on, one a cycle after each clk edge,
  // and counts traffic cycles on through the drain
  task automatic play_traffic(input int first_line, input int stop_line, input int total_cycles);
    for (int cycle = first_line; cycle < total_cycles; cycle++) begin
      @(posedge clk);
      traffic_cycle = cycle;
      #(DriveDelayNs);
      if (cycle < stop_line) drive_beat(beats[cycle]);
      else if (cycle == stop_line) drive_idle();
    end
  endtask

  task automatic send_sample(input logic [47:0] data);
    for (int beat = 0; beat < 8; beat++) begin
      @(posedge clk);
      #(DriveDelayNs);
      drive_beat({1'b1, beat == 0, data});
    end
    @(posedge clk);
    #(DriveDelayNs);
    drive_idle();
  endtask

  // replies

  typedef enum int {ReplyIgnore, ReplyExact, ReplySubsequence} reply_mode_e;
  reply_mode_e reply_mode = ReplyIgnore;
  int reply_position = 0;
  int replies_received = 0;
  int reply_mismatches = 0;

  always @(posedge clk) begin
    if (rst_n && reply_tvalid && reply_tready) begin
      case (reply_mode)
        ReplyExact: begin
          checks++;
          if (reply_position >= reply_count)
            fail($sformatf("reply %0d (0x%016h) beyond the %0d expected", reply_position, reply_tdata, reply_count));
          else if (reply_tdata !== expected_replies[reply_position]) begin
            reply_mismatches++;
            fail($sformatf("reply %0d: got 0x%016h, expected 0x%016h", reply_position, reply_tdata,
                           expected_replies[reply_position]));
          end
          reply_position++;
          replies_received++;
        end
        ReplySubsequence: begin
          checks++;
          while (reply_position < reply_count && expected_replies[reply_position] !== reply_tdata)
            reply_position++;
          if (reply_position >= reply_count)
            fail($sformatf("reply 0x%016h is not in order among the expected replies", reply_tdata));
          reply_position++;
          replies_received++;
        end
        default: ;
      endcase
    end
  end

  task automatic set_reply_mode(input reply_mode_e mode);
    reply_mode = mode;
    reply_position = 0;
    replies_received = 0;
    reply_mismatches = 0;
  endtask

  // reply_tready patterns: always ready, short stalls, long stalls
  typedef enum int {ReadyAlways, ReadyShortStalls, ReadyLongStalls, ReadyHeld} ready_mode_e;
  ready_mode_e ready_mode = ReadyAlways;
  int long_stall_cycles = 20000;
  int stall_remaining = 0;
  int run_remaining = 0;

  always @(posedge clk) begin
    #(DriveDelayNs);
    case (ready_mode)
      ReadyShortStalls: begin
        if (stall_remaining > 0) begin
          stall_remaining--;
          reply_tready = 1'b0;
        end else begin
          reply_tready = 1'b1;
          if ($urandom_range(9) == 0) stall_remaining = int'($urandom_range(8));
        end
      end
      ReadyLongStalls: begin
        if (stall_remaining > 0) begin
          stall_remaining--;
          reply_tready = 1'b0;
        end else if (run_remaining > 0) begin
          run_remaining--;
          reply_tready = ($urandom_range(3) != 0);
        end else begin
          stall_remaining = long_stall_cycles / 2 + int'($urandom_range(long_stall_cycles));
          run_remaining = 500 + int'($urandom_range(3000));
          reply_tready = 1'b0;
        end
      end
      ReadyHeld: reply_tready = 1'b0;
      default: reply_tready = 1'b1;
    endcase
  end

  // mid-traffic configuration writes of the case

  bit events_stop = 1'b0;

  task automatic apply_events();
    for (int i = 0; i < event_count; i++) begin
      int cycle;
      logic [11:0] address;
      cycle = int'(events[i][79:48]);
      address = events[i][43:32];
      wait (traffic_cycle >= cycle || events_stop);
      if (events_stop) break;
      write_config(address, events[i][31:0]);
    end
  endtask

  // cycles per decided pulse over the case's window, from PULSES_DECIDED read
  // at both ends. Both reads see the same handshake latency, so the window
  // length in traffic cycles stands for the time between the two samples.
  real cycles_per_pulse = 0.0;
  bit window_measured = 1'b0;

  task automatic measure_window();
    logic [31:0] decided_start;
    logic [31:0] decided_end;
    int decisions;
    if (window_end <= window_start) return;
    wait (traffic_cycle >= window_start);
    read_counter(AddrPulsesDecided, decided_start);
    wait (traffic_cycle >= window_end);
    read_counter(AddrPulsesDecided, decided_end);
    decisions = int'(decided_end - decided_start);
    if (decisions <= 0) begin
      fail("no decisions in the measurement window");
      return;
    end
    cycles_per_pulse = real'(window_end - window_start) / decisions;
    window_measured = 1'b1;
    $display("window: %0d decisions in %0d cycles, %0.2f cycles per pulse", decisions, window_end - window_start,
             cycles_per_pulse);
  endtask

  // one whole case, from configuration to counters

  // replies that the FIFO and the bracket table can hold while reply_tready stays low
  localparam int HeldReplies = 12;

  function automatic int held_reply_count();
    return reply_count < HeldReplies ? reply_count : HeldReplies;
  endfunction

  // With reply_tready low from the first beat, the first twelve brackets fill the FIFO and the
  // bracket table and every later one is lost, so REPLIES_LOST is the excess over twelve.
  task automatic check_counters(input bit backpressure, input bit held = 1'b0);
    logic [31:0] value;
    logic [31:0] sent;
    logic [31:0] lost;
    for (int i = 0; i < CounterCount; i++) begin
      read_counter(AddrSamples + 12'(4 * i), value);
      if (i == 0) value = value & 32'h00FF_FFFF;
      if ((backpressure || held) && (i == 6 || i == 7)) begin
        if (i == 6) sent = value;
        else lost = value;
      end else begin
        expect_equal($sformatf("%s after the drain", counter_names[i]), value, expected_counters[i]);
      end
    end
    if (backpressure || held) begin
      expect_equal("REPLIES_SENT against replies received", sent, replies_received);
      expect_equal("REPLIES_SENT + REPLIES_LOST against expected replies", sent + lost, reply_count);
      $display("backpressure: %0d replies sent, %0d lost of %0d", sent, lost, reply_count);
    end
    if (held) begin
      expect_equal("REPLIES_SENT with reply_tready held low", sent, held_reply_count());
      expect_equal("REPLIES_LOST with reply_tready held low", lost, reply_count - held_reply_count());
    end
  endtask

  task automatic flush_replies();
    int quiet;
    ready_mode = ReadyAlways;
    quiet = 0;
    for (int cycle = 0; cycle < 100000 && quiet < 200; cycle++) begin
      @(posedge clk);
      quiet = reply_tvalid ? 0 : quiet + 1;
    end
    expect_true("reply port empties after the stall", quiet >= 200);
  endtask

  task automatic run_case(input string label, input ready_mode_e ready, input bit skip_configure);
    string how;
    how = ready == ReadyLongStalls ? "in order as a subsequence" : "exact and in order";
    $display("%s: case %s, replies %s, counters after %0d drain cycles", label, case_name, how, drain_cycles);
    extend_watchdog(longint'(beat_count) + drain_cycles + 400000);
    if (!skip_configure) configure(label);
    ready_mode = ready;
    set_reply_mode(ready == ReadyLongStalls ? ReplySubsequence : ReplyExact);
    traffic_cycle = -1;
    fork
      play_traffic(0, beat_count, beat_count + drain_cycles);
      apply_events();
      measure_window();
    join
    if (ready != ReadyAlways) flush_replies();
    check_counters(ready == ReadyLongStalls, ready == ReadyHeld);
    if (ready == ReadyHeld)
      expect_equal($sformatf("%s: replies received", label), replies_received, held_reply_count());
    else if (ready != ReadyLongStalls)
      expect_equal($sformatf("%s: replies received", label), replies_received, reply_count);
    $display("%s: %0d replies received, %0d mismatched", label, replies_received, reply_mismatches);
    set_reply_mode(ReplyIgnore);
  endtask

  // resets

  task automatic power_up_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    #1.7;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #2.9;
    rst_n = 1'b1;
  endtask

  task automatic check_identity();
    logic [31:0] id;
    logic [31:0] value;
    int lanes;
    read_config_register(AddrId, id);
    lanes = int'(id[15:8]);
    expect_true($sformatf("ID 0x%08h has the form 0x4752_0000 + 256 LANE_COUNT + 1", id),
                id[31:16] == 16'h4752 && id[7:0] == 8'h01 && lanes >= 2 && lanes <= 5);
    for (int i = 0; i < 5; i++) begin
      read_config_register(config_address(i), value);
      expect_equal($sformatf("reset value of 0x%03h", config_address(i)), value, reset_config(i));
    end
  endtask

  // register map outcomes: error responses, write masks, the aging floor
  task automatic check_register_map();
    logic [31:0] value;
    bit error;
    bit abandoned;
    int cycles;
    $display("register map: reset values, masks, RO and unmapped errors");
    apb_transfer(1'b1, AddrId, 32'hFFFF_FFFF, value, error, cycles, abandoned);
    expect_true("write to ID fails with apb_pslverr", error);
    apb_transfer(1'b1, AddrStatus, 32'hFFFF_FFFF, value, error, cycles, abandoned);
    expect_true("write to STATUS fails with apb_pslverr", error);
    apb_transfer(1'b1, AddrSamples, 32'h1234_5678, value, error, cycles, abandoned);
    expect_true("write to SAMPLES fails with apb_pslverr", error);
    apb_transfer(1'b1, AddrUnmapped, 32'h1234_5678, value, error, cycles, abandoned);
    expect_true("write to an unmapped address fails with apb_pslverr", error);
    apb_transfer(1'b0, AddrUnmapped, '0, value, error, cycles, abandoned);
    expect_true("read of an unmapped address returns 0 without error", !error && value == 0);
    apb_transfer(1'b0, 12'h124, '0, value, error, cycles, abandoned);
    expect_true("read past the last counter returns 0 without error", !error && value == 0);
    write_config(AddrAgingLimit, 32'h0000_0005);
    read_config_register(AddrAgingLimit, value);
    expect_equal("AGING_LIMIT write below 16 stores 16", value, 32'h10);
    write_config(AddrDetThreshold, 32'hFFFF_FFFF);
    read_config_register(AddrDetThreshold, value);
    expect_equal("DET_THRESHOLD keeps bits 27:0", value, 32'h0FFF_FFFF);
    write_config(AddrTolerance, 32'hFFFF_FFFF);
    read_config_register(AddrTolerance, value);
    expect_equal("TOLERANCE keeps bits 1:0", value, 32'h3);
    write_config(AddrMatchFraction, 32'hFFFF_8001);
    read_config_register(AddrMatchFraction, value);
    expect_equal("MATCH_FRACTION keeps bits 15:0", value, 32'h8001);
    read_config_register(AddrMatchFraction | 12'h003, value);
    expect_equal("address bits 1:0 are ignored", value, 32'h8001);
    wait_config_loaded("register map");
  endtask

  // workload and the generator's cases

  // a second case, if given, runs after a core reset
  task automatic test_case_run(input string name, input string next_name = "");
    if (!load_case(name)) return;
    run_case(name, ReadyAlways, 1'b0);
    if (next_name == "") return;
    if (!load_case(next_name)) return;
    pulse_core_reset(ResetMinimumNs);
    repeat (4) @(posedge clk);
    run_case(next_name, ReadyAlways, 1'b0);
  endtask

  task automatic test_workload(input string name);
    if (!load_case(name)) return;
    check_register_map();
    run_case("workload", ReadyAlways, 1'b0);
    expect_true("workload has a measurement window", window_end > window_start);
    if (window_measured) begin
      $display("FIGURE cycles_per_pulse %0.2f", cycles_per_pulse);
      expect_true($sformatf("cycles per pulse %0.2f at most 50", cycles_per_pulse), cycles_per_pulse <= 50.0);
    end
  endtask

  // reply_tready short stalls lose nothing; long stalls lose whole replies
  // and count them. A case of at most 12 replies held back to its end fills
  // the reply FIFO and the bracket table exactly, so none may be lost. A case
  // of more than 12 replies held back loses all but the first 12.
  task automatic test_backpressure(input string name, input string held_name, input string lost_name);
    if (!load_case(name)) return;
    run_case("backpressure short stalls", ReadyShortStalls, 1'b0);
    pulse_core_reset(ResetMinimumNs);
    repeat (4) @(posedge clk);
    long_stall_cycles = beat_count / 4 > 8000 ? beat_count / 4 : 8000;
    run_case("backpressure long stalls", ReadyLongStalls, 1'b0);
    if (!load_case(held_name)) return;
    expect_true($sformatf("case %s has at most 12 replies", held_name), reply_count <= 12);
    pulse_core_reset(ResetMinimumNs);
    repeat (4) @(posedge clk);
    run_case("backpressure held to the end", ReadyHeld, 1'b0);
    if (!load_case(lost_name)) return;
    expect_true($sformatf("case %s has more than 12 replies", lost_name), reply_count > 12);
    pulse_core_reset(ResetMinimumNs);
    repeat (4) @(posedge clk);
    run_case("backpressure held past twelve replies", ReadyHeld, 1'b0);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    #(random_offset(1.0, 40));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // rst_n alone in mid-traffic of the workload, then fresh traffic from the
  // first cycle after the release
  task automatic test_reset_core(input string name, input string fresh_name);
    int stop_line;
    logic [31:0] value;
    bit error;
    bit abandoned;
    int cycles;
    bit mismatch;
    realtime released;

    if (!load_case(name)) return;
    stop_line = beat_count * 2 / 5;
    $display("reset_core: %s to line %0d, replies checked as a prefix of the expected ones", name, stop_line);
    extend_watchdog(longint'(stop_line) + 100000);
    configure("reset_core");
    set_reply_mode(ReplyExact);
    traffic_cycle = -1;
    events_stop = 1'b0;
    fork
      begin
        play_traffic(0, stop_line, stop_line);
        events_stop = 1'b1;
      end
      apply_events();
    join
    events_stop = 1'b0;
    $display("reset_core: %0d replies before the reset, all in order", replies_received);
    set_reply_mode(ReplyIgnore);
    filler_on = 1'b1;

    if (!load_case(fresh_name)) begin
      filler_on = 1'b0;
      return;
    end
    mismatch = 1'b0;
    for (int i = 0; i < 5; i++) if (current_config[i] !== case_config[i]) mismatch = 1'b1;
    if (mismatch)
      for (int i = 0; i < 5; i++) write_config(config_address(i), case_config[i]);
    wait_config_loaded("reset_core before the reset");
    repeat (20 + $urandom_range(40)) @(posedge clk);

    $display("reset_core: rst_n low for %0.1f ns in mid-traffic, a configuration write and a counter read inside it",
             ResetMinimumNs);
    expect_true("fresh traffic starts with sample_first", beats[0][48] && beats[0][49]);
    extend_watchdog(longint'(beat_count) + drain_cycles + 400000);
    #(random_offset(0.5, 50));
    rst_n = 1'b0;
    fork
      begin
        #(ResetMinimumNs);
        rst_n = 1'b1;
        released = $realtime;
        // The third clk edge after the release, through the synchronizer and
        // the repeater, ends the release, and play_traffic drives line 0 right
        // after it. The beat before it starts a sample that must be dropped,
        // or line 0 would count an alignment error.
        repeat (2) @(posedge clk);
        filler_on = 1'b0;
        #(DriveDelayNs);
        drive_beat({2'b11, 48'({$urandom, $urandom})});
        $display("reset_core: fresh traffic of %s from the first cycle after the release", fresh_name);
        ready_mode = ReadyAlways;
        set_reply_mode(ReplyExact);
        traffic_cycle = -1;
        fork
          play_traffic(0, beat_count, beat_count + drain_cycles);
          apply_events();
          begin
            logic [31:0] first_value;
            bit first_error;
            bit first_abandoned;
            int first_cycles;
            realtime requested;
            string outcome;
            wait (traffic_cycle >= 0);
            requested = $realtime;
            apb_transfer(1'b0, AddrSamples, '0, first_value, first_error, first_cycles, first_abandoned);
            expect_true("counter read in the first pclk cycle after the release completes",
                        !first_abandoned && first_cycles <= 12);
            if (first_error)
              expect_true("counter read refused just after the release returns 0", first_value == 0);
            else
              expect_true($sformatf("SAMPLES just after the release (%0d) fits the beats driven by then", first_value),
                          first_value <= 32'(traffic_cycle / 8 + 1));
            outcome = first_error ? "refused with apb_pslverr" : "completed with data";
            $display("reset_core: counter read requested at the release, %0.1f ns after rst_n rose, %s",
                     requested - released, outcome);
          end
        join
      end
      begin
        apb_transfer(1'b1, AddrTolerance, case_config[4], value, error, cycles, abandoned);
        expect_true("configuration write during core reset completes in one access cycle without error",
                    !abandoned && !error && cycles == 1);
        expect_true("configuration write completed while rst_n was low", !rst_n);
        apb_transfer(1'b0, AddrSamples, '0, value, error, cycles, abandoned);
        expect_true("counter read during core reset fails with apb_pslverr and data 0",
                    !abandoned && error && value == 0);
      end
    join
    check_counters(1'b0);
    expect_equal("reset_core: replies received after the reset", replies_received, reply_count);
    set_reply_mode(ReplyIgnore);
  endtask

  // envelope of every complete sample, for finding quiet stretches
  longint unsigned envelope[MaxSamples];
  int sample_line[MaxSamples];
  int sample_count;

  function automatic longint signed channel_power(input logic [23:0] channel);
    longint signed i_part;
    longint signed q_part;
    i_part = longint'(signed'(channel[11:0]));
    q_part = longint'(signed'(channel[23:12]));
    return i_part * i_part + q_part * q_part;
  endfunction

  function automatic void scan_samples();
    int position;
    longint unsigned energy;
    position = -1;
    energy = 0;
    sample_count = 0;
    for (int line = 0; line < beat_count; line++) begin
      if (beats[line][49]) begin
        if (beats[line][48]) begin
          position = 0;
          energy = 0;
        end
        if (position >= 0) begin
          energy += longint'(channel_power(beats[line][23:0]) + channel_power(beats[line][47:24]));
          position++;
          if (position == 8) begin
            envelope[sample_count] = energy;
            sample_line[sample_count] = line;
            sample_count++;
            position = -1;
          end
        end
      end
    end
  endfunction

  // presetn alone in a quiet stretch of traffic
  task automatic test_reset_apb(input string name);
    longint unsigned quiet_level;
    int run_start;
    int best_start;
    int reset_line;
    int deadline_line;
    bit threshold_probe;
    string probe_note;
    logic [31:0] value;
    logic [31:0] configured[5];
    bit error;
    int cycles;
    bit abandoned;

    if (!load_case(name)) return;
    scan_samples();
    quiet_level = longint'(case_config[0] & 32'h0FFF_FFFF);
    if (quiet_level > reset_config(0)) quiet_level = reset_config(0);
    for (int i = 0; i < event_count; i++)
      if ((events[i][43:32] == AddrDetThreshold) && longint'(events[i][27:0]) < quiet_level)
        quiet_level = longint'(events[i][27:0]);
    best_start = -1;
    run_start = -1;
    for (int n = sample_count / 5; n < sample_count && best_start < 0; n++) begin
      if (envelope[n] >= quiet_level) begin
        run_start = -1;
      end else begin
        if (run_start < 0) run_start = n;
        for (int i = 0; i < event_count; i++)
          if (int'(events[i][79:48]) >= sample_line[run_start] && int'(events[i][79:48]) <= sample_line[n])
            run_start = n + 1;
        if (run_start <= n && n - run_start + 1 >= 200) best_start = run_start;
      end
    end
    if (best_start < 0) begin
      fail($sformatf("reset_apb: case %s has no quiet stretch of 200 samples after its first fifth", name));
      return;
    end
    reset_line = sample_line[best_start + 130];
    deadline_line = sample_line[best_start + 195];
    threshold_probe = case_config[0] == reset_config(0);
    for (int i = 0; i < event_count; i++)
      if (events[i][43:32] == AddrDetThreshold && int'(events[i][79:48]) < reset_line) threshold_probe = 1'b0;
    if (threshold_probe) probe_note = "runs with DET_THRESHOLD at its maximum until the reset restores it";
    else probe_note = "keeps the DET_THRESHOLD of the case, so the restored value is checked by readback only";
    $display("reset_apb: presetn low for %0.1f ns at line %0d, quiet samples %0d to %0d, the core %s",
             ResetMinimumNs, reset_line, best_start, best_start + 199, probe_note);

    extend_watchdog(longint'(beat_count) + drain_cycles + 400000);
    configure("reset_apb");
    ready_mode = ReadyAlways;
    set_reply_mode(ReplyExact);
    traffic_cycle = -1;
    fork
      play_traffic(0, beat_count, beat_count + drain_cycles);
      apply_events();
      begin
        if (threshold_probe) begin
          wait (traffic_cycle >= sample_line[best_start + 100]);
          write_config(AddrDetThreshold, 32'h0FFF_FFFF);
          wait_config_loaded("reset_apb probe");
        end
        wait (traffic_cycle >= reset_line);
        for (int i = 0; i < 5; i++) configured[i] = current_config[i];
        if (threshold_probe) configured[0] = reset_config(0);
        apb_acquire();
        #(random_offset(0.5, 150));
        presetn = 1'b0;
        #(ResetMinimumNs);
        #(random_offset(0.3, 50));
        presetn = 1'b1;
        @(posedge pclk);
        apb_busy = 1'b0;
        // the access below drives its setup phase after the second edge
        apb_transfer(1'b0, AddrDetThreshold, '0, value, error, cycles, abandoned);
        expect_true("APB read in the first pclk cycle after the presetn release completes in one access cycle",
                    !abandoned && !error && cycles == 1);
        expect_equal("DET_THRESHOLD read right after the presetn release", value, reset_config(0));
        $display("reset_apb: read in the first pclk cycle after the release took %0d access cycle(s), error %0d",
                 cycles, error);
        for (int i = 1; i < 5; i++) begin
          read_config_register(config_address(i), value);
          expect_equal($sformatf("reset value of 0x%03h after presetn", config_address(i)), value, reset_config(i));
        end
        for (int i = 0; i < 5; i++) current_config[i] = reset_config(i);
        wait_config_loaded("reset_apb after the release");
        for (int i = 0; i < 5; i++)
          if (configured[i] != reset_config(i)) write_config(config_address(i), configured[i]);
        wait_config_loaded("reset_apb rewrite");
        expect_true($sformatf("reset_apb: configuration restored inside the quiet stretch (line %0d, limit %0d)",
                              traffic_cycle, deadline_line), traffic_cycle < deadline_line);
      end
    join
    check_counters(1'b0);
    expect_equal("reset_apb: replies received", replies_received, reply_count);
    set_reply_mode(ReplyIgnore);
  endtask

  // the block after a reset: status, configuration (reset values after
  // presetn, else as written), counters cleared by rst_n and counting again
  task automatic check_block_back(input string where, input bit core_reset, input bit apb_reset,
                                  input logic [31:0] samples_before);
    logic [31:0] value;
    wait_config_loaded(where);
    if (apb_reset) begin
      for (int i = 0; i < 5; i++) current_config[i] = reset_config(i);
      check_identity();
    end else begin
      for (int i = 0; i < 5; i++) begin
        read_config_register(config_address(i), value);
        expect_equal($sformatf("%s: 0x%03h keeps its value", where, config_address(i)), value, current_config[i]);
      end
    end
    read_counter(AddrSamples, value);
    expect_equal($sformatf("%s: SAMPLES %s", where, core_reset ? "cleared" : "kept"), value,
                 core_reset ? 0 : samples_before);
    send_sample(48'({$urandom, $urandom}));
    repeat (4) @(posedge clk);
    read_counter(AddrSamples, value);
    expect_equal($sformatf("%s: SAMPLES counts a sample", where), value, core_reset ? 1 : samples_before + 1);
  endtask

  // each reset at its minimum length, alone and both together, asserted in
  // each pclk cycle of a transfer that crosses into the clk domain
  task automatic test_reset_both(input string name);
    logic [31:0] value;
    logic [31:0] samples;
    bit error;
    int cycles;
    int transfer_cycles;
    bit abandoned;

    $display("reset_both: both resets at %0.1f ns from the power-up state", ResetMinimumNs);
    check_block_back("after the first reset", 1'b1, 1'b1, 0);
    read_register(AddrSamples, value, error, cycles);
    transfer_cycles = cycles + 1;

    for (int which = 0; which < 3; which++) begin
      for (int pass = 0; pass < 2; pass++) begin
        string transfer;
        string resets;
        bit core_reset;
        bit apb_reset;
        core_reset = which != 2;
        apb_reset = which != 1;
        resets = which == 0 ? "both resets" : which == 1 ? "rst_n alone" : "presetn alone";
        transfer = pass == 0 ? "counter read" : "configuration write and its shadow load";
        $display("reset_both: %s in each of %0d cycles of a %s", resets, transfer_cycles + 3, transfer);
        for (int k = 0; k < transfer_cycles + 3; k++) begin
          extend_watchdog(100000);
          read_counter(AddrSamples, samples);
          fork
            begin
              if (pass == 0) begin
                apb_transfer(1'b0, AddrSamples, '0, value, error, cycles, abandoned);
                if (!abandoned && !error)
                  expect_true($sformatf("%s in cycle %0d: counter read returns %0d, at most %0d", resets, k, value,
                                        samples), value <= samples);
              end else begin
                apb_transfer(1'b1, AddrMatchFraction, 32'h0000_1234 + 32'(k), value, error, cycles, abandoned);
                if (!abandoned) begin
                  expect_true($sformatf("%s in cycle %0d: configuration write without error", resets, k), !error);
                  current_config[1] = 32'h0000_1234 + 32'(k);
                end
              end
              expect_true($sformatf("%s in cycle %0d: a transfer is abandoned only by presetn", resets, k),
                          !abandoned || apb_reset);
            end
            begin
              @(posedge apb_psel);
              repeat (k) @(posedge pclk);
              #(random_offset(0.5, 165));
              if (core_reset) rst_n = 1'b0;
              if (apb_reset) presetn = 1'b0;
              #(ResetMinimumNs);
              rst_n = 1'b1;
              presetn = 1'b1;
            end
          join
          // the presetn synchronizer releases on the second edge, and the
          // earliest access sets up right after it
          repeat (1 + $urandom_range(6)) @(posedge pclk);
          check_block_back($sformatf("%s in cycle %0d", resets, k), core_reset, apb_reset, samples);
        end
      end
    end

    if (!load_case(name)) return;
    pulse_core_reset(ResetMinimumNs);
    repeat (4) @(posedge pclk);
    run_case("reset_both afterwards", ReadyAlways, 1'b0);
  endtask

  // main

  initial begin
    string test;
    string fresh;
    string case_override;
    int seed;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("case_root=%s", case_root)) ;
    if (!$value$plusargs("case=%s", case_override)) case_override = "";
    if (!$value$plusargs("fresh=%s", fresh)) fresh = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < 5; i++) current_config[i] = reset_config(i);
    $display("test %s, clk %0.3f ns, pclk %0.1f ns", test, clk_period_ns, PclkPeriodNs);
    $display("checked throughout: event_out is event_in two cycles earlier, reply words stable while stalled,");
    $display("reply_tvalid low in core reset, apb_prdata 0 on a failed read, no unknown control output after reset");

    if (test == "reset_both") begin
      // both resets at their minimum length from whatever state the design starts in
      #(random_offset(3.1, 100));
      rst_n = 1'b0;
      presetn = 1'b0;
      #(ResetMinimumNs);
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
    end else begin
      power_up_reset();
      repeat (8) @(posedge pclk);
      check_identity();
    end

    case (test)
      "workload": test_workload(case_override == "" ? "workload" : case_override);
      "reset_core": test_reset_core(case_override == "" ? "workload" : case_override,
                                    fresh == "" ? (case_override == "" ? "workload" : case_override) : fresh);
      "reset_apb": test_reset_apb(case_override == "" ? "aging" : case_override);
      "reset_both": test_reset_both(case_override == "" ? "codes" : case_override);
      "backpressure": test_backpressure(case_override == "" ? "phase" : case_override,
                                        fresh == "" ? "overlap" : fresh, "reply_train");
      "aging", "overlap", "stream_errors", "config_change":
        test_case_run(case_override == "" ? test : case_override);
      "ring_full": test_case_run(case_override == "" ? test : case_override,
                                 case_override == "" ? "ring_gap" : "");
      "codes": test_case_run(case_override == "" ? test : case_override,
                             case_override == "" ? "all_slots" : "");
      "corner_values": test_case_run(case_override == "" ? test : case_override,
                                     case_override == "" ? "ranking" : "");
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (10) @(posedge clk);
    finish_bench();
  end

endmodule
