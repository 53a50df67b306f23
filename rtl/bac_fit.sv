module bac_fit #(
  parameter int WIDTH = 20,
  parameter int AMOUNT_WIDTH = 7
) (
  input  logic [WIDTH-1:0]        limit,
  input  logic [WIDTH-1:0]        use_count,
  input  logic [AMOUNT_WIDTH-1:0] amount,
  output logic                    fit
);

  // limit - use - amount is formed as limit + ~use + ~amount + 2 with one
  // carry-save layer, so that only one carry chain follows the late inputs.
  logic [WIDTH+1:0] limit_term;
  logic [WIDTH+1:0] use_term;
  logic [WIDTH+1:0] amount_term;
  logic [WIDTH+1:0] sum;
  logic [WIDTH+1:0] carry;
  logic [WIDTH+1:0] total;

  assign limit_term = (WIDTH+2)'(limit);
  assign use_term = ~(WIDTH+2)'(use_count);
  assign amount_term = ~(WIDTH+2)'(amount);

  assign sum = limit_term ^ use_term ^ amount_term;
  assign carry = (limit_term & use_term) | (limit_term & amount_term) | (use_term & amount_term);
  assign total = sum + {carry[WIDTH:0], 1'b0} + (WIDTH+2)'(2);

  assign fit = ~total[WIDTH+1];

endmodule
