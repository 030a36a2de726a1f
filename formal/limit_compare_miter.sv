// A sync's limit compare against its surviving mutant
module limit_compare_miter (
  input logic [63:0] left,
  input logic [63:0] right
);

  logic above;
  logic equal;
  logic mutant_above;
  logic mutant_equal;

  count_compare #(
    .WIDTH(64)
  ) u_original (
    .left,
    .right,
    .above,
    .equal
  );

  count_compare_mutant #(
    .WIDTH(64)
  ) u_mutant (
    .left,
    .right,
    .above(mutant_above),
    .equal(mutant_equal)
  );

  // smmu_sync uses the result only at a completion of a waiting entry's slot,
  // and then the completion count (left) is at most the entry's limit (right).
  always_comb begin
    assume (left <= right);
    outputs_equal: assert ((above == mutant_above) && (equal == mutant_equal));
  end

endmodule
