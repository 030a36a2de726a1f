// Waiting syncs of one slot against their limits, bound into smmu_sync
module sync_limit_check
  import smmu_pkg::*;
(
  input logic                   clk_core,
  input logic                   rst_core_n,
  input logic                   test_mode,
  input logic                   scan_en,
  input logic                   init_done_q,
  input logic [SLOT_W-1:0]      init_row,
  input logic                   alloc_valid,
  input logic                   alloc_fault,
  input logic [SLOT_W-1:0]      alloc_slot,
  input logic                   t3_sync_valid,
  input logic                   cmpl_valid,
  input logic [SLOT_W-1:0]      cmpl_slot,
  input logic                   outq_any,
  input logic                   insert_hit,
  input logic [SLOT_W-1:0]      insert_slot,
  input logic                   insert_valid,
  input logic [3:0]             insert_entry,
  input logic [3:0]             free_next,
  input logic [3:0]             entry_busy,
  input logic [3:0]             entry_waiting,
  input logic [3:0][SLOT_W-1:0] entry_slot,
  input logic [3:0][63:0]       entry_limit,
  input logic [3:0]             completion_hit,
  input logic [3:0]             completion_younger,
  input logic                   complete_q,
  input logic [SLOT_W-1:0]      complete_slot_q,
  input logic [3:0]             older_q,
  input logic [3:0]             younger_q,
  input logic [3:0]             satisfied,
  input logic [63:0]            complete_count,
  input logic [63:0]            issue_count,
  input logic                   issue_q,
  input logic                   cnt0_read,
  input logic [SLOT_W-1:0]      cnt0_read_slot,
  input logic                   cnt0_read_q,
  input logic [SLOT_W-1:0]      cnt0_read_slot_q,
  input logic [63:0]            cnt0_read_data,
  input logic                   cnt0_write,
  input logic [SLOT_W-1:0]      cnt0_write_slot,
  input logic [63:0]            cnt0_write_data,
  input logic [63:0]            cnt1_read_data,
  input logic                   cnt1_write,
  input logic [SLOT_W-1:0]      cnt1_write_slot,
  input logic [63:0]            cnt1_write_data,
  input logic                   cnt0_write_q,
  input logic [SLOT_W-1:0]      cnt0_write_slot_q,
  input logic [63:0]            cnt0_last_q,
  input logic                   cnt1_write_q,
  input logic [SLOT_W-1:0]      cnt1_write_slot_q,
  input logic [63:0]            cnt1_last_q
);

  // the slot followed, any of the 64, held from a free initial value
  logic [SLOT_W-1:0] slot;

  always_ff @(posedge clk_core) begin
    slot <= slot;
  end

  // the sync entry followed, also free
  logic [1:0] entry;

  always_ff @(posedge clk_core) begin
    entry <= entry;
  end

`ifdef FOLLOWED_ENTRY
  always_comb begin
    assume (entry == 2'(`FOLLOWED_ENTRY));
  end
`endif

  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  // events of the slot
  logic issue;
  logic report;
  logic events;

  assign issue = alloc_valid & ~alloc_fault & (alloc_slot == slot);
  assign report = cmpl_valid & (cmpl_slot == slot);
  assign events = alloc_valid | t3_sync_valid | cmpl_valid;

  // writes issued and completions reported in earlier cycles
  logic [63:0] issued;
  logic [63:0] reported;
  logic [63:0] outstanding;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      issued <= '0;
      reported <= '0;
    end else begin
      issued <= issued + 64'(issue);
      reported <= reported + 64'(report);
    end
  end

  assign outstanding = issued - reported;

  // rows of the slot in both arrays
  logic [63:0] issue_row;
  logic [63:0] complete_row;
  logic        issue_row_read_q = 1'b0;
  logic        complete_row_read_q = 1'b0;

  always_ff @(posedge clk_core) begin
    if (cnt0_write && cnt0_write_slot == slot) begin
      issue_row <= cnt0_write_data;
    end
    if (cnt1_write && cnt1_write_slot == slot) begin
      complete_row <= cnt1_write_data;
    end
    issue_row_read_q <= cnt0_read && cnt0_read_slot == slot && !(cnt0_write && cnt0_write_slot == slot);
    complete_row_read_q <= cmpl_valid && cmpl_slot == slot && !(cnt1_write && cnt1_write_slot == slot);
  end

  // Environment. The tracker's guarantees are stated in terms of the counts
  // above. They follow by counting from what tracker_report.sby proves on
  // smmu_egress, where every report is of a distinct write issued earlier.
  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
    assume (!test_mode);
    assume (!scan_en);
    if (events) begin
      assume (rst_core_n && init_done_q);
    end
    assume (!(alloc_valid && t3_sync_valid));
    assume (!issued[63]);
    if (issue_row_read_q) begin
      assume (cnt0_read_data == issue_row);
    end
    if (complete_row_read_q) begin
      assume (cnt1_read_data == complete_row);
    end
    if (report) begin
      assume (outstanding != '0);
    end
    if (insert_hit && insert_slot == slot && outq_any) begin
      assume (outstanding != 64'(report));
    end
  end

  // older and younger writes outstanding for each entry
  logic [3:0][63:0] older;
  logic [3:0][63:0] younger;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic followed;
    logic older_report;
    logic younger_report;

    assign followed = (entry == 2'(k)) && entry_waiting[k] && entry_slot[k] == slot;
    assign older_report = report && completion_hit[k] && !completion_younger[k];
    assign younger_report = report && completion_hit[k] && completion_younger[k];

    always_ff @(posedge clk_core) begin
      if (insert_entry[k]) begin
        older[k] <= outstanding - 64'(report);
        younger[k] <= 64'(issue);
      end else begin
        older[k] <= older[k] - 64'(older_report);
        younger[k] <= younger[k] + 64'(issue) - 64'(younger_report);
      end
    end

    // a report is classed older only while an older write is outstanding
    always_comb begin
      if (started && followed && older_report) begin
        assume (older[k] != '0);
      end
      if (started && followed && younger_report) begin
        assume (younger[k] != '0);
      end
    end

    // the guarantee that the compare's miter assumes
    always_comb begin
      if (started && rst_core_n && followed && complete_q && (older_q[k] || younger_q[k])) begin
        within_limit: assert (complete_count <= entry_limit[k]);
      end
    end

    // lemmas
    always_comb begin
      if (started && rst_core_n && followed) begin
        entry_split: assert (older[k] + younger[k] == outstanding);
        entry_older_bound: assert (older[k] <= outstanding);
        entry_limit_sum: assert (entry_limit[k] + 64'(younger_q[k]) == reported + older[k] - 64'd1);
        entry_older_left: assert ((older[k] != '0) || (complete_q && older_q[k]));
        if (complete_q && (older_q[k] || younger_q[k])) begin
          entry_report_slot: assert (complete_slot_q == slot);
        end
      end
      if (started && rst_core_n && entry == 2'(k)) begin
        report_flags: assert (!(older_q[k] && younger_q[k]));
        if (older_q[k] || younger_q[k]) begin
          report_pending: assert (complete_q);
        end
      end
    end
  end

  // lemmas on the counts and the arrays
  always_comb begin
    if (started && rst_core_n) begin
      reported_bound: assert (reported <= issued);
      free_entry: assert ((free_next & entry_busy) == '0);
      if (insert_valid) begin
        insert_read: assert ((cnt0_read_q == insert_hit) && !issue_q && (cnt0_read_slot_q == insert_slot));
      end
      issue_row_read: assert (issue_row_read_q
          == (cnt0_read_q && cnt0_read_slot_q == slot && !(cnt0_write_q && cnt0_write_slot_q == slot)));
      complete_row_read: assert (complete_row_read_q
          == (complete_q && complete_slot_q == slot && !(cnt1_write_q && cnt1_write_slot_q == slot)));
      if (cnt0_write_q && cnt0_write_slot_q == slot) begin
        issue_row_last: assert (cnt0_last_q == issue_row);
      end
      if (cnt1_write_q && cnt1_write_slot_q == slot) begin
        complete_row_last: assert (cnt1_last_q == complete_row);
      end
      if (issue_q) begin
        issue_read: assert (cnt0_read_q);
      end
      if (!init_done_q) begin
        idle_issued: assert (issued == '0);
        idle_reported: assert (reported == '0);
        idle_pipeline: assert (!issue_q && !complete_q);
        if (init_row > slot) begin
          cleared_issue: assert (issue_row == '0);
          cleared_complete: assert (complete_row == '0);
        end
      end else begin
        issue_row_count: assert (issue_row + 64'(issue_q && cnt0_read_slot_q == slot) == issued);
        complete_row_count: assert (complete_row + 64'(complete_q && complete_slot_q == slot) == reported);
        if (cnt0_read_q && cnt0_read_slot_q == slot) begin
          issue_count_value: assert (issue_count + 64'(issue_q) == issued);
        end
        if (complete_q && complete_slot_q == slot) begin
          complete_count_value: assert (complete_count + 64'd1 == reported);
        end
      end
    end
  end

endmodule

bind smmu_sync sync_limit_check u_sync_limit_check (.*);
