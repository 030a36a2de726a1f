// Completions that the tracker reports to smmu_sync, bound into smmu_egress
module tracker_report_check
  import smmu_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48,
  parameter int TIDX_W = $clog2(TRACKER_DEPTH)
) (
  input logic                             clk_core,
  input logic                             rst_core_n,
  input logic                             test_mode,
  input logic                             scan_en,
  input logic                             alloc_valid,
  input logic                             alloc_fault,
  input logic [SLOT_W-1:0]                alloc_slot,
  input logic                             drop_valid,
  input logic [TIDX_W-1:0]                drop_tidx,
  input logic [TIDX_W:0]                  tail,
  input logic [TIDX_W:0]                  head,
  input logic [TRACKER_DEPTH-1:0]         trk_valid,
  input logic [TRACKER_DEPTH-1:0]         trk_done,
  input logic [TRACKER_DEPTH-1:0]         trk_outstanding,
  input logic [TRACKER_DEPTH-1:0][SLOT_W-1:0] trk_slot,
  input logic                             cmpl_valid,
  input logic [SLOT_W-1:0]                cmpl_slot,
  input logic [TIDX_W-1:0]                cmpl_tidx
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

  // environment: one clock, a reset first, functional mode
  logic clock_last;
  logic started = 1'b0;

  step_register u_clock_last (
    .d(clk_core),
    .q(clock_last)
  );

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  logic [COUNT_W-1:0] occupied;

  assign occupied = pointer_distance(tail, head);

  // The reservation keeps a free entry for every write at T3, and the data
  // buffer drops only entries of faulted writes.
  always_comb begin
    assume (clk_core != clock_last);
    if (!started) begin
      assume (!rst_core_n);
    end
    assume (!test_mode);
    assume (!scan_en);
    if (alloc_valid) begin
      assume (occupied < COUNT_W'(TRACKER_DEPTH));
    end
    if (drop_valid) begin
      assume (drop_tidx < TIDX_W'(TRACKER_DEPTH));
      assume (trk_valid[drop_tidx] && !trk_outstanding[drop_tidx]);
    end
  end

  // writes allocated without a fault and not yet reported, with their slots
  logic [TRACKER_DEPTH-1:0]             unreported;
  logic [TRACKER_DEPTH-1:0][SLOT_W-1:0] issued_slot;

  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_entry
    logic allocated;
    logic reported;

    assign allocated = alloc_valid && (tail[TIDX_W-1:0] == TIDX_W'(i));
    assign reported = cmpl_valid && (cmpl_tidx == TIDX_W'(i));

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        unreported[i] <= 1'b0;
      end else if (allocated) begin
        unreported[i] <= !alloc_fault;
        issued_slot[i] <= alloc_slot;
      end else if (reported) begin
        unreported[i] <= 1'b0;
      end
    end

    always_comb begin
      if (started && rst_core_n) begin
        ring_valid: assert (trk_valid[i] == (index_offset(TIDX_W'(i), head[TIDX_W-1:0]) < occupied));
        outstanding_valid: assert (!trk_outstanding[i] || (trk_valid[i] && !trk_done[i]));
        unreported_flags: assert (unreported[i] == (trk_outstanding[i] || reported));
        if (unreported[i]) begin
          unreported_entry: assert (trk_valid[i] && trk_slot[i] == issued_slot[i]);
        end
      end
    end
  end

  // Every report is of a live entry written without a fault and not reported
  // since, and carries the slot it was issued with.
  always_comb begin
    if (started && rst_core_n) begin
      pointers: assert ((tail[TIDX_W-1:0] < TIDX_W'(TRACKER_DEPTH)) && (head[TIDX_W-1:0] < TIDX_W'(TRACKER_DEPTH))
          && (occupied <= COUNT_W'(TRACKER_DEPTH)));
      if (cmpl_valid) begin
        report_index: assert (cmpl_tidx < TIDX_W'(TRACKER_DEPTH));
        report_unreported: assert (unreported[cmpl_tidx] && !trk_outstanding[cmpl_tidx]);
        report_slot: assert (cmpl_slot == issued_slot[cmpl_tidx]);
        report_live: assert (index_offset(cmpl_tidx, head[TIDX_W-1:0]) < occupied);
      end
    end
  end

endmodule

bind smmu_egress tracker_report_check #(
  .TRACKER_DEPTH(TRACKER_DEPTH)
) u_tracker_report_check (.*);
