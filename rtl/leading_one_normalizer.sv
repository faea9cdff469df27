module leading_one_normalizer #(
  parameter int WIDTH = 66,
  parameter int EXPONENT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]          value,
  output logic [EXPONENT_WIDTH-1:0] exponent,
  output logic [17:0]               mantissa
);

  logic [EXPONENT_WIDTH-1:0] leading_zeros;
  logic [WIDTH-1:0]          shifted;

  // a zero value gives exponent 0 and mantissa 0
  always_comb begin
    exponent = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (value[position]) begin
        exponent = EXPONENT_WIDTH'(position);
      end
    end
  end

  assign leading_zeros = EXPONENT_WIDTH'(WIDTH - 1) - exponent;
  assign shifted = value << leading_zeros;
  assign mantissa = shifted[WIDTH-2 -: 18];

endmodule
