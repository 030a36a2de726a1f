// Core register block against its surviving mutant, both from one reset
module accept_miter
  import smmu_pkg::*;
(
  input logic                clk_core,
  input logic                rst_core_n,
  input logic                translate_init_done,
  input logic                sync_init_done,
  input logic                reg_req,
  input logic                reg_req_write,
  input logic [7:0]          reg_req_addr,
  input logic [31:0]         reg_req_wdata,
  input logic                ring_in_reset,
  input logic                rop_ready,
  input logic                rop_done,
  input logic                fault_valid,
  input logic [2:0]          fault_type,
  input logic [SID_W-1:0]    fault_sid,
  input logic [AXI_ID_W-1:0] fault_id,
  input logic [63:0]         fault_addr,
  input logic                ecc_inject_taken,
  input logic                ecc_corrected,
  input logic                ecc_uncorrected,
  input logic                tracker_empty
);

  // outputs of both copies, in port order
  localparam int OUT_W = 1 + 1 + 2 + 32 + 1 + 1 + 1 + (PA_W - 4) + 5 + 1 + SID_W + 1 + 1 + 3 + 7;

  logic [OUT_W-1:0] outputs;
  logic [OUT_W-1:0] mutant_outputs;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                core_ready;
    logic                reg_ack;
    logic [1:0]          reg_ack_status;
    logic [31:0]         reg_ack_rdata;
    logic                core_in_reset;
    logic                cfg_enable;
    logic                cfg_walk_cache_off;
    logic [PA_W-1:4]     cfg_strtab_base;
    logic [4:0]          cfg_strtab_size;
    logic                rop_valid;
    logic [SID_W-1:0]    rop_sid;
    logic                ecc_inject_single;
    logic                ecc_inject_double;
    logic [2:0]          ecc_inject_word;
    logic [6:0]          ecc_inject_bit;
    logic [OUT_W-1:0]    all;

    if (copy == 0) begin : g_original
      smmu_registers u_registers (.*);
    end else begin : g_mutant
      smmu_registers_mutant u_registers (.*);
    end

    assign all = {core_ready, reg_ack, reg_ack_status, reg_ack_rdata, core_in_reset, cfg_enable,
                  cfg_walk_cache_off, cfg_strtab_base, cfg_strtab_size, rop_valid, rop_sid,
                  ecc_inject_single, ecc_inject_double, ecc_inject_word, ecc_inject_bit};
  end

  assign outputs = g_copy[0].all;
  assign mutant_outputs = g_copy[1].all;

  // environment: a core reset first
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  // The ring node clears reg_req at the edge that raises ring_in_reset and
  // raises it again only after leaving reset, so the core never samples both high.
  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
    assume (!(reg_req && ring_in_reset));
    if (started) begin
      outputs_equal: assert (outputs == mutant_outputs);
    end
  end

endmodule
