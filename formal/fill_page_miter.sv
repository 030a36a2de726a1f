// The TLB against its surviving mutant, whose miss_page loads in every cycle
module fill_page_miter
  import smmu_pkg::*;
(
  input logic                  clk_core,
  input logic                  rst_core_n,
  input logic                  test_mode,
  input logic                  scan_en,
  input logic                  lookup_read,
  input logic [7:0]            lookup_index,
  input logic                  lookup_valid,
  input logic [VMID_W-1:0]     lookup_vmid,
  input logic [PAGE_W-1:0]     lookup_page,
  input logic [SLOT_W-1:0]     lookup_slot,
  input logic                  fill_start,
  input logic [PAGE_W-1:0]     fill_frame,
  input logic [1:0]            fill_level,
  input logic                  inv_start,
  input logic [1:0]            inv_op,
  input logic [VMID_W-1:0]     inv_vmid,
  input logic [INV_ADDR_W-1:0] inv_addr,
  input logic                  slot_query_hit,
  input logic [SLOT_W-1:0]     slot_query_slot,
  input logic                  slot_change_valid,
  input logic [SLOT_W-1:0]     slot_change_slot
);

  localparam logic [2:0] ENGINE_FILL_READ = 3'd2;
  localparam logic [2:0] ENGINE_FILL_WRITE = 3'd3;

  // both arrays return the same data, whatever it is
  (* anyseq *) logic [255:0] array_data;

  logic [1:0]             init_done;
  logic [1:0]             lookup_hit;
  logic [1:0][PAGE_W-1:0] lookup_frame;
  logic [1:0]             fill_done;
  logic [1:0]             inv_done;

  smmu_tlb u_original (
    .clk_core, .rst_core_n, .test_mode, .scan_en,
    .init_done(init_done[0]),
    .lookup_read, .lookup_index, .lookup_valid, .lookup_vmid, .lookup_page, .lookup_slot,
    .lookup_hit(lookup_hit[0]), .lookup_frame(lookup_frame[0]),
    .fill_start, .fill_frame, .fill_level, .fill_done(fill_done[0]),
    .inv_start, .inv_op, .inv_vmid, .inv_addr, .slot_query_hit, .slot_query_slot,
    .inv_done(inv_done[0]),
    .slot_change_valid, .slot_change_slot
  );

  smmu_tlb_mutant u_mutant (
    .clk_core, .rst_core_n, .test_mode, .scan_en,
    .init_done(init_done[1]),
    .lookup_read, .lookup_index, .lookup_valid, .lookup_vmid, .lookup_page, .lookup_slot,
    .lookup_hit(lookup_hit[1]), .lookup_frame(lookup_frame[1]),
    .fill_start, .fill_frame, .fill_level, .fill_done(fill_done[1]),
    .inv_start, .inv_op, .inv_vmid, .inv_addr, .slot_query_hit, .slot_query_slot,
    .inv_done(inv_done[1]),
    .slot_change_valid, .slot_change_slot
  );

  // every register but miss_page
  `define TLB_STATE(unit) {unit.engine_state, unit.clear_index, unit.init_done, unit.scan_finished, \
    unit.check_pending, unit.lru, unit.lru_update, unit.slot_has_blocks, unit.lost_slot_has_blocks, \
    unit.compare_index, unit.lru_update_index, unit.lru_update_way, unit.miss_vmid, unit.miss_slot, \
    unit.miss_index, unit.new_frame, unit.new_level, unit.held_op, unit.held_vmid, unit.held_addr, \
    unit.held_query_hit, unit.held_query_slot, unit.scan_next, unit.scan_last, unit.check_index}

  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  // Both start from one state. The translation pipeline holds the missed
  // page at T2 while the fill reads its set, which fill_page.sby proves.
  always_comb begin
    if (!started) begin
      assume (`TLB_STATE(u_original) == `TLB_STATE(u_mutant));
      assume (u_original.miss_page == u_mutant.miss_page);
    end
    if (u_original.engine_state == ENGINE_FILL_READ) begin
      assume (lookup_page == u_original.miss_page);
    end
  end

  // same state, and the same page wherever the fill writes it
  always_comb begin
    state_equal: assert (`TLB_STATE(u_original) == `TLB_STATE(u_mutant));
    if (u_original.engine_state == ENGINE_FILL_WRITE) begin
      page_equal: assert (u_original.miss_page == u_mutant.miss_page);
    end
  end

  // outputs, and the array's pins while it is written
  always_comb begin
    outputs_equal: assert ((init_done[0] == init_done[1]) && (lookup_hit[0] == lookup_hit[1])
                           && (lookup_frame[0] == lookup_frame[1]) && (fill_done[0] == fill_done[1])
                           && (inv_done[0] == inv_done[1])
                           && (u_original.sram_enable == u_mutant.sram_enable)
                           && (u_original.sram_write == u_mutant.sram_write)
                           && (u_original.sram_address == u_mutant.sram_address)
                           && (!(u_original.sram_enable && u_original.sram_write)
                               || (u_original.sram_wdata == u_mutant.sram_wdata)));
  end

endmodule

// Array read data shared by both copies
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  assign rd_out = fill_page_miter.array_data;

endmodule
