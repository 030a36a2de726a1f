// The egress B match against its surviving mutant, with the tracker's size
module b_match_miter #(
  parameter int TRACKER_DEPTH = 48,
  parameter int TIDX_W = $clog2(TRACKER_DEPTH)
) (
  input logic [TRACKER_DEPTH-1:0] request,
  input logic [TIDX_W-1:0]        start
);

  logic [TRACKER_DEPTH-1:0] grant;
  logic                     found;
  logic [TRACKER_DEPTH-1:0] mutant_grant;
  logic                     mutant_found;

  find_oldest #(
    .WIDTH(TRACKER_DEPTH),
    .INDEX_W(TIDX_W)
  ) u_original (
    .request,
    .start,
    .grant,
    .found
  );

  find_oldest_mutant #(
    .WIDTH(TRACKER_DEPTH),
    .INDEX_W(TIDX_W)
  ) u_mutant (
    .request,
    .start,
    .grant(mutant_grant),
    .found(mutant_found)
  );

  // The head index never passes TRACKER_DEPTH - 1, but we leave it free
  // because the proof closes without it.
  always_comb begin
    outputs_equal: assert ((grant == mutant_grant) && (found == mutant_found));
  end

endmodule
