// Age of a completion against each sync entry, bound into smmu_sync
module sync_classify_check #(
  parameter int TRACKER_DEPTH = 48,
  parameter int TIDX_W = $clog2(TRACKER_DEPTH)
) (
  input logic                   clk_core,
  input logic [TIDX_W-1:0]      cmpl_tidx,
  input logic [TIDX_W:0]        trk_tail,
  input logic [3:0][TIDX_W:0]   entry_position,
  input logic [3:0]             completion_younger
);

  localparam int COUNT_W = TIDX_W + 2;

  function automatic logic [COUNT_W-1:0] index_offset(logic [TIDX_W-1:0] index,
                                                      logic [TIDX_W-1:0] start);
    if (index >= start) begin
      return COUNT_W'(index) - COUNT_W'(start);
    end
    return COUNT_W'(index) + COUNT_W'(TRACKER_DEPTH) - COUNT_W'(start);
  endfunction

  function automatic logic [COUNT_W-1:0] pointer_distance(logic [TIDX_W:0] later,
                                                          logic [TIDX_W:0] earlier);
    if (later[TIDX_W] == earlier[TIDX_W]) begin
      return COUNT_W'(later[TIDX_W-1:0]) - COUNT_W'(earlier[TIDX_W-1:0]);
    end
    return COUNT_W'(later[TIDX_W-1:0]) + COUNT_W'(TRACKER_DEPTH) - COUNT_W'(earlier[TIDX_W-1:0]);
  endfunction

  // tracker head, free
  logic [TIDX_W:0] head;

  always_ff @(posedge clk_core) begin
    head <= head;
  end

  logic [COUNT_W-1:0] occupied;
  logic [COUNT_W-1:0] completion_age;

  assign occupied = pointer_distance(trk_tail, head);
  assign completion_age = index_offset(cmpl_tidx, head[TIDX_W-1:0]);

  // The tracker's ring, with the completing write live in it
  always_comb begin
    assume (head[TIDX_W-1:0] < TIDX_W'(TRACKER_DEPTH));
    assume (trk_tail[TIDX_W-1:0] < TIDX_W'(TRACKER_DEPTH));
    assume (occupied <= COUNT_W'(TRACKER_DEPTH));
    assume (cmpl_tidx < TIDX_W'(TRACKER_DEPTH));
    assume (completion_age < occupied);
  end

  // A waiting sync was inserted at a tail that the head has not passed,
  // since a write older than the sync is still live. The completion is then
  // classed younger exactly when it was allocated at or after that tail.
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic [COUNT_W-1:0] sync_age;

    assign sync_age = pointer_distance(entry_position[k], head);

    always_comb begin
      if (k == `FOLLOWED_ENTRY && entry_position[k][TIDX_W-1:0] < TIDX_W'(TRACKER_DEPTH) && sync_age != '0 && sync_age <= occupied) begin
        classify_age: assert (completion_younger[k] == (completion_age >= sync_age));
      end
    end
  end

endmodule

bind smmu_sync sync_classify_check #(
  .TRACKER_DEPTH(TRACKER_DEPTH)
) u_sync_classify_check (.*);
