// The counter units against the arithmetic of arith_models.sv
module arith_units_miter (
  input logic [63:0] value,
  input logic [63:0] left,
  input logic [63:0] right
);

  logic [63:0] sum;
  logic        above;
  logic        equal;

  count_increment #(
    .WIDTH(64)
  ) u_increment (
    .value,
    .sum
  );

  count_compare #(
    .WIDTH(64)
  ) u_compare (
    .left,
    .right,
    .above,
    .equal
  );

  always_comb begin
    increment_sum: assert (sum == value + 64'd1);
    compare_above: assert (above == (left > right));
    compare_equal: assert (equal == (left == right));
  end

endmodule
