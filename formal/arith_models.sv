// Counter units as arithmetic, for proofs that carry counts through them.
// arith_units.sby proves the RTL units equal to these.
module count_increment #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] sum
);

  assign sum = value + 1'b1;

endmodule

module count_compare #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic             above,
  output logic             equal
);

  assign above = left > right;
  assign equal = left == right;

endmodule
