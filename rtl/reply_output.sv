module reply_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        push_ready,
  output logic        reply_tvalid,
  input  logic        reply_tready,
  output logic [63:0] reply_tdata,
  output logic        reply_sent
);

  logic [7:0][63:0] fifo_word_q;
  logic [2:0]       read_pointer_q;
  logic [2:0]       write_pointer_q;
  logic [3:0]       count_q;

  logic push;
  logic pop;

  assign push_ready = (count_q != 4'd8);
  assign push = push_valid & push_ready;
  assign pop = reply_tvalid & reply_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= 3'd0;
      write_pointer_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word_q[write_pointer_q] <= push_data;
    end
  end

  assign reply_tvalid = (count_q != 4'd0);
  assign reply_tdata = fifo_word_q[read_pointer_q];
  assign reply_sent = pop;

endmodule
