// The TLB fill reads its set while T2 holds the page of the write that missed
module fill_page_check
  import smmu_pkg::*;
(
  input logic              clk_core,
  input logic              rst_core_n,
  input logic              test_mode,
  input logic              scan_en,
  input logic [1:0]        miss,
  input logic [2:0]        miss_pointer,
  input logic [2:0]        issue_pointer,
  input logic [2:0]        tail_pointer,
  input logic              t1_valid,
  input logic [2:0]        t1_pointer,
  input logic              t1_invalidation,
  input logic              t2_valid,
  input logic [2:0]        t2_pointer,
  input logic              t2_invalidation,
  input logic              t3_valid,
  input logic [2:0]        t3_pointer,
  input logic              t3_invalidation,
  input logic              t3_retire,
  input logic              accept,
  input logic [PAGE_W-1:0] t2_page
);

  localparam logic [1:0] MISS_IDLE = 2'd0;
  localparam logic [1:0] MISS_WALK = 2'd2;
  localparam logic [1:0] MISS_TLB_FILL = 2'd3;
  localparam logic [2:0] ENGINE_FILL_READ = 3'd2;
  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_PROBE_L2 = 3'd1;
  localparam logic [2:0] WALK_CHECK_L2 = 3'd2;
  localparam logic [2:0] WALK_ISSUE = 3'd4;
  localparam logic [2:0] WALK_WAIT = 3'd5;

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

  always_comb begin
    assume (clk_core != clock_last);
    if (!started) begin
      assume (!rst_core_n);
    end
    assume (!test_mode);
    assume (!scan_en);
  end

  // Pages of the operation table, and the oldest operation not yet retired.
  // Operations retire in order at T3.
  logic [3:0][PAGE_W-1:0] table_page;
  logic [2:0]             retire_pointer;
  logic [1:0]             walk_age;

  for (genvar entry = 0; entry < 4; entry++) begin : g_page
    assign table_page[entry] = g_table[entry].stored.addr[47:12];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      retire_pointer <= '0;
    end else if (t3_retire) begin
      retire_pointer <= retire_pointer + 3'd1;
    end
  end

  // cycles since the walk began, up to 3
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !((miss == MISS_WALK) || (miss == MISS_TLB_FILL))) begin
      walk_age <= '0;
    end else if (walk_age != 2'd3) begin
      walk_age <= walk_age + 2'd1;
    end
  end

  logic [2:0] in_flight;
  logic       walking;

  assign in_flight = 3'(t3_valid) + 3'(t2_valid) + 3'(t1_valid);
  assign walking = (miss == MISS_WALK) || (miss == MISS_TLB_FILL);

  always_comb begin
    if (started && rst_core_n) begin
      // operations in flight are consecutive from the oldest, and at most
      // four are held
      issue_order: assert (issue_pointer == retire_pointer + in_flight);
      t3_order: assert (!t3_valid || (t3_pointer == retire_pointer));
      t2_order: assert (!t2_valid || (t2_pointer == retire_pointer + 3'(t3_valid)));
      t1_order: assert (!t1_valid || (t1_pointer == retire_pointer + 3'(t3_valid) + 3'(t2_valid)));
      held: assert (3'(tail_pointer - retire_pointer) <= 3'd4);
      issued: assert (3'(tail_pointer - issue_pointer) <= 3'(tail_pointer - retire_pointer));
      accept_room: assert (!accept || (3'(tail_pointer - retire_pointer) <= 3'd3));

      // nothing is issued behind an invalidation
      t1_barrier: assert (!t1_invalidation || !accept);
      t2_barrier: assert (!t2_invalidation || !t1_valid);
      t3_barrier: assert (!t3_invalidation || (!t1_valid && !t2_valid));

      // T2 holds the page of its own operation
      t2_page_held: assert (!t2_valid || (t2_page == table_page[t2_pointer[1:0]]));

      // a walk or fill has the pipeline to itself and keeps the missed
      // operation at the head
      if (miss != MISS_IDLE) begin
        miss_empty: assert (!t1_valid && !t2_valid);
      end
      if (walking) begin
        miss_head: assert ((issue_pointer == miss_pointer) && (retire_pointer == miss_pointer) && !t3_valid);
        miss_page_kept: assert (u_tlb.miss_page == table_page[miss_pointer[1:0]]);
        if (walk_age != 2'd0) begin
          t1_at_miss: assert (t1_pointer == miss_pointer);
        end
        if (walk_age[1]) begin
          t2_at_miss: assert (t2_page == u_tlb.miss_page);
        end
      end

      // The walker starts on the miss and takes at least three cycles.
      if (miss == MISS_WALK) begin
        walk_busy: assert (u_walker.walk_state != WALK_IDLE);
        if (walk_age == 2'd0) begin
          walk_first: assert ((u_walker.walk_state == WALK_PROBE_L2) || (u_walker.walk_state == WALK_ISSUE));
        end
        if (walk_age == 2'd1) begin
          walk_second: assert ((u_walker.walk_state == WALK_CHECK_L2) || (u_walker.walk_state == WALK_WAIT));
        end
      end else begin
        walk_idle: assert (u_walker.walk_state == WALK_IDLE);
      end
      if (miss == MISS_TLB_FILL) begin
        fill_late: assert (walk_age == 2'd3);
      end
      if (u_tlb.engine_state == ENGINE_FILL_READ) begin
        fill_in_miss: assert (miss == MISS_TLB_FILL);
      end

      // the property: the page that the fill reads with is the missed one
      if (u_tlb.engine_state == ENGINE_FILL_READ) begin
        fill_page: assert (u_tlb.lookup_page == u_tlb.miss_page);
      end
    end
  end

endmodule

bind smmu_translate fill_page_check u_fill_page_check (.*, .miss(miss_state));
