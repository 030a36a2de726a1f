diff -ru a/rtl/smmu_registers.sv b/rtl/smmu_registers.sv
--- a/rtl/smmu_registers.sv	2026-12-23 06:25:16.825890173 +0000
+++ b/rtl/smmu_registers.sv	2026-12-23 06:25:17.020156899 +0000
@@ -25,6 +25,7 @@
   output logic                core_in_reset,
 
   output logic                cfg_enable,
+  output logic                cfg_walk_cache_off,
   output logic [PA_W-1:4]     cfg_strtab_base,
   output logic [4:0]          cfg_strtab_size,
 
@@ -202,12 +203,16 @@
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       cfg_enable <= 1'b0;
+      cfg_walk_cache_off <= 1'b0;
       strtab_base_lo <= '0;
       strtab_base_hi <= '0;
       cfg_strtab_size <= '0;
     end else if (write_access) begin
       case (reg_req_addr)
-        ADDR_CTRL: cfg_enable <= reg_req_wdata[0];
+        ADDR_CTRL: begin
+          cfg_enable <= reg_req_wdata[0];
+          cfg_walk_cache_off <= reg_req_wdata[1];
+        end
         ADDR_STRTAB_BASE_LO: strtab_base_lo <= reg_req_wdata[31:4];
         ADDR_STRTAB_BASE_HI: strtab_base_hi <= reg_req_wdata[15:0];
         ADDR_STRTAB_SIZE: cfg_strtab_size <= reg_req_wdata[4:0];
@@ -351,7 +356,7 @@
     read_data = '0;
     address_known = 1'b1;
     case (reg_req_addr)
-      ADDR_CTRL: read_data = {31'd0, cfg_enable};
+      ADDR_CTRL: read_data = {30'd0, cfg_walk_cache_off, cfg_enable};
       ADDR_STATUS: read_data = {29'd0, fault_record_valid, tracker_empty, core_ready};
       ADDR_STRTAB_BASE_LO: read_data = {strtab_base_lo, 4'd0};
       ADDR_STRTAB_BASE_HI: read_data = {16'd0, strtab_base_hi};
diff -ru a/rtl/smmu_translate.sv b/rtl/smmu_translate.sv
--- a/rtl/smmu_translate.sv	2026-12-23 06:25:16.826104605 +0000
+++ b/rtl/smmu_translate.sv	2026-12-23 06:25:17.021412363 +0000
@@ -48,6 +48,7 @@
 
   // configuration
   input  logic                              cfg_enable,
+  input  logic                              cfg_walk_cache_off,
   input  logic [PA_W-1:4]                   cfg_strtab_base,
   input  logic [4:0]                        cfg_strtab_size,
 
@@ -634,6 +635,7 @@
     .walk_frame,
     .walk_level,
     .cache_clear,
+    .cache_off(cfg_walk_cache_off),
     .read_request(context_read_request),
     .read_address(context_read_address),
     .read_done,
diff -ru a/rtl/smmu_walker.sv b/rtl/smmu_walker.sv
--- a/rtl/smmu_walker.sv	2026-12-23 06:25:16.826193692 +0000
+++ b/rtl/smmu_walker.sv	2026-12-23 06:33:31.233042449 +0000
@@ -4,7 +4,8 @@
 // then for a level-1 block, and reads the remaining descriptors one 16-byte beat
 // at a time. The read master also serves context fills, with one read
 // outstanding. Only a walk that ends in a valid translation writes the walk
-// cache, with the deepest entry that it read from memory.
+// cache, with the deepest entry that it read from memory. While cache_off is
+// high no probe hits, but fills go on.
 module smmu_walker
   import smmu_pkg::*;
 (
@@ -24,8 +25,9 @@
   output logic [PAGE_W-1:0]   walk_frame,
   output logic [1:0]          walk_level,
 
-  // walk cache clear
+  // walk cache clear, and hits turned off
   input  logic                cache_clear,
+  input  logic                cache_off,
 
   // reads for context fills
   input  logic                read_request,
@@ -151,8 +153,8 @@
   assign level2_index = page[16:9];
   assign level1_index = page[25:18];
 
-  assign level2_hit = cache_valid[level2_index] & (cache_rdata[1:0] != KIND_L1_BLOCK) & (cache_rdata[7:2] == slot) & (cache_rdata[26:8] == page[35:17]);
-  assign level1_hit = cache_valid[level1_index] & (cache_rdata[1:0] == KIND_L1_BLOCK) & (cache_rdata[7:2] == slot) & (cache_rdata[26:8] == {9'd0, page[35:26]});
+  assign level2_hit = ~cache_off & cache_valid[level2_index] & (cache_rdata[1:0] != KIND_L1_BLOCK) & (cache_rdata[7:2] == slot) & (cache_rdata[26:8] == page[35:17]);
+  assign level1_hit = ~cache_off & cache_valid[level1_index] & (cache_rdata[1:0] == KIND_L1_BLOCK) & (cache_rdata[7:2] == slot) & (cache_rdata[26:8] == {9'd0, page[35:26]});
 
   always_comb begin
     case (level)
diff -ru a/rtl/smmu_write.sv b/rtl/smmu_write.sv
--- a/rtl/smmu_write.sv	2026-12-23 06:25:16.826252282 +0000
+++ b/rtl/smmu_write.sv	2026-12-23 06:25:17.020777142 +0000
@@ -189,6 +189,7 @@
 
   // configuration and status registers
   logic                   cfg_enable;
+  logic                   cfg_walk_cache_off;
   logic [PA_W-1:4]        cfg_strtab_base;
   logic [4:0]             cfg_strtab_size;
   logic                   fault_valid;
@@ -319,6 +320,7 @@
     .rop_sid,
     .rop_done,
     .cfg_enable,
+    .cfg_walk_cache_off,
     .cfg_strtab_base,
     .cfg_strtab_size,
     .fault_valid,
@@ -488,6 +490,7 @@
     .ring_in_reset,
     .core_in_reset,
     .cfg_enable,
+    .cfg_walk_cache_off,
     .cfg_strtab_base,
     .cfg_strtab_size,
     .rop_valid,
