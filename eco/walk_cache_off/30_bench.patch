--- a/tb/smmu_write_tb.sv
+++ b/tb/smmu_write_tb.sv
@@ -232,10 +232,15 @@
 
   logic [63:0] mem [logic [44:0]];
   bit          mem_error [logic [43:0]];
+
+  // Beats that answer SLVERR while the bench's tables take them as good. They
+  // stand for reads that a walk-cache hit skips.
+  bit          mem_error_skipped [logic [43:0]];
   logic [47:0] table_next = 48'h0010_0000_0000;
   logic [47:0] strtab_base = 48'h0000_0040_0000;
   int          strtab_size = 10;
   bit          cfg_enable = 1'b0;
+  bit          cfg_walk_cache_off = 1'b0;
 
   typedef struct {
     int          vmid;
@@ -933,6 +938,13 @@
   bit     read_busy = 1'b0;
   int     reads_total = 0;
   logic [47:0] last_read_addr = '0;
+  int     context_reads = 0;
+  logic [47:0] descriptor_log [$];
+
+  // stream table beats, by address
+  function automatic bit context_address(input logic [47:0] address);
+    return address >= strtab_base && address < strtab_base + 48'h10_0000;
+  endfunction
 
   always @(posedge clk_core) begin
     read_t r;
@@ -957,11 +969,16 @@
         end
         r.addr = rdm_araddr;
         r.data = mem_read128(rdm_araddr);
-        r.error = mem_error.exists(rdm_araddr[47:4]);
+        r.error = mem_error.exists(rdm_araddr[47:4]) || mem_error_skipped.exists(rdm_araddr[47:4]);
         r.due = cyc + longint'(mem_min + rnd(mem_max - mem_min + 1));
         read_queue.push_back(r);
         reads_total++;
         last_read_addr = rdm_araddr;
+        if (context_address(rdm_araddr)) begin
+          context_reads++;
+        end else begin
+          descriptor_log.push_back(rdm_araddr);
+        end
       end
       rdm_arready <= chance(rdm_arready_pct);
       if (rdm_rvalid && rdm_rready) begin
@@ -1362,6 +1379,7 @@
     end
     if (status == STATUS_OK && addr == REG_CTRL) begin
       cfg_enable = value[0];
+      cfg_walk_cache_off = value[1];
     end
     if (status == STATUS_OK && addr == REG_STRTAB_SIZE) begin
       strtab_size = int'(value[4:0]);
@@ -1725,6 +1743,7 @@
     faults_seen = 0;
     first_fault_uid = -1;
     cfg_enable = 1'b0;
+    cfg_walk_cache_off = 1'b0;
     egr_w_beat = 0;
     aw_current = -1;
     w_current = -1;
@@ -3609,7 +3628,7 @@
     end
     check_fault_record(uid);
     reg_expect(REG_FAULT_COUNT, 32'd1, '1);
-    reg_expect(REG_CTRL, 32'd0, 32'd1);
+    reg_expect(REG_CTRL, 32'd0, '1);
     reg_expect(REG_ECC_CORRECTED, 32'd0, '1);
     configure(1'b1);
     clear_fault_record();
@@ -3818,6 +3837,1098 @@
              ring_responses);
   endtask
 
+  // walk cache turned off
+
+  localparam logic [31:0] CTRL_CACHE_ON = 32'h1;
+  localparam logic [31:0] CTRL_CACHE_OFF = 32'h3;
+
+  logic [47:0] walk_path [$];
+  int          walks_checked = 0;
+  int          ctrl_writes_kept = 0;
+  int          ctrl_writes_lost = 0;
+
+  // descriptor beats of the full walk in the bench tables
+  function automatic void full_walk(input logic [15:0] sid, input logic [63:0] addr);
+    outcome_t o;
+    logic [127:0] ctx;
+    logic [47:0] tbl;
+    logic [47:0] da;
+    logic [63:0] d;
+    int level;
+    o = translate(sid, addr);
+    walk_path.delete();
+    ctx = mem_read128(strtab_base + 48'(32'(sid) * 16));
+    tbl = {ctx[111:76], 12'd0};
+    level = int'(ctx[33:32]);
+    while (walk_path.size() < o.reads) begin
+      da = tbl + 48'(table_index(addr[47:0], level) * 8);
+      walk_path.push_back({da[47:4], 4'd0});
+      d = mem_read64(da);
+      tbl = {d[47:12], 12'd0};
+      level++;
+    end
+  endfunction
+
+  // A region of the VM whose descriptor at the region's own level is still
+  // invalid, so nothing maps into it and no walk has cached it.
+  function automatic logic [47:0] unused_region(input int vmx, input int size_bits);
+    logic [47:0] ipa;
+    logic [47:0] tbl;
+    logic [63:0] d;
+    int region_level;
+    bit used;
+    region_level = (size_bits == 30) ? 1 : 2;
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      ipa = random_ipa(vmx, size_bits);
+      tbl = vms[vmx].ttb;
+      used = 1'b1;
+      for (int level = vms[vmx].sl; level <= region_level; level++) begin
+        d = mem_read64(tbl + 48'(table_index(ipa, level) * 8));
+        if (!d[0]) begin
+          used = 1'b0;
+          break;
+        end
+        if (level == region_level || !d[1]) begin
+          break;
+        end
+        tbl = {d[47:12], 12'd0};
+      end
+      if (!used) begin
+        return ipa;
+      end
+    end
+    fail($sformatf("no unused region of 2^%0d bytes found for VM %0d", size_bits, vmx));
+    return ipa;
+  endfunction
+
+  // a page of the region with no mapping yet and no read error on its beat
+  function automatic logic [47:0] unused_page(input int vmx, input logic [47:0] region);
+    logic [47:0] page;
+    logic [47:0] leaf;
+    logic [63:0] d;
+    for (int attempt = 0; attempt < 1000; attempt++) begin
+      page = region + 48'(rnd(512)) * 48'h1000;
+      leaf = leaf_address(vmx, page, 3);
+      d = mem_read64(leaf);
+      if (!d[0] && !mem_error.exists(leaf[47:4])) begin
+        return page;
+      end
+    end
+    fail($sformatf("no unused page left in region %h of VM %0d", region, vmx));
+    return page;
+  endfunction
+
+  function automatic logic [47:0] new_page(input int vmx, input logic [47:0] region, input int kind);
+    logic [47:0] page;
+    page = unused_page(vmx, region);
+    map(vmx, page, 3, random_pa(12), kind);
+    return page;
+  endfunction
+
+  // One write sent alone, and its descriptor reads. A count of -1 stands for
+  // the full walk in the bench tables, and -2 for one read or the full walk
+  // while the bit is clear. A full walk is also checked beat by beat, and with
+  // the bit set every walk must be full. A fault of -1 is taken from the bench
+  // tables, and a context read count of -1 is not checked.
+  task automatic walk_expect(input logic [15:0] sid, input logic [63:0] addr, input int reads, input int fault,
+                             input int contexts, input string what);
+    int uid;
+    int first;
+    int context_first;
+    int seen;
+    int expected;
+    bit either;
+    outcome_t o;
+    uid = new_write(sid, addr + 64'(rnd(60) * 64), rnd(4), rnd(8));
+    o = translate(wr[uid].sid, wr[uid].addr);
+    full_walk(wr[uid].sid, wr[uid].addr);
+    either = reads == -2 && !cfg_walk_cache_off;
+    expected = (reads < 0) ? walk_path.size() : reads;
+    first = descriptor_log.size();
+    context_first = context_reads;
+    if (fault > 0 || o.fault != 0) begin
+      expect_fault(uid, (fault < 0) ? o.fault : fault);
+    end else begin
+      send_write(uid);
+      wait_ingress_b(uid, 5000);
+    end
+    seen = descriptor_log.size() - first;
+    walks_checked++;
+    if (contexts >= 0 && context_reads - context_first != contexts) begin
+      fail($sformatf("%s: %0d context reads, expected %0d (bit %0d, sid %h)", what, context_reads - context_first,
+                     contexts, cfg_walk_cache_off, sid));
+    end
+    if (either && seen == 1) begin
+      return;
+    end
+    if (seen != expected) begin
+      fail($sformatf("%s: %0d descriptor reads, expected %0d (bit %0d, address %h, full walk %0d)", what, seen,
+                     expected, cfg_walk_cache_off, addr, walk_path.size()));
+      return;
+    end
+    if (expected == walk_path.size()) begin
+      for (int i = 0; i < seen; i++) begin
+        if (descriptor_log[first + i] !== walk_path[i]) begin
+          fail($sformatf("%s: descriptor read %0d at %h, expected %h", what, i,
+                         descriptor_log[first + i], walk_path[i]));
+        end
+      end
+    end
+  endtask
+
+  task automatic walk_cache_off(input bit off);
+    reg_write(REG_CTRL, off ? CTRL_CACHE_OFF : CTRL_CACHE_ON);
+  endtask
+
+  // Walk checks run in order from one process. The simulator's build expands
+  // every call of a task with ring accesses in place, so walk_expect is called
+  // from here alone.
+  localparam int STEP_WALK = 0;
+  localparam int STEP_INVALIDATE = 1;
+  localparam int STEP_MOVE_TABLE = 2;
+  localparam int KEEP_BIT = -1;
+
+  typedef struct {
+    int          action;
+    int          off;
+    int          vmx;
+    int          sid;
+    logic [15:0] addr_high;
+    logic [47:0] ipa;
+    logic [47:0] page;
+    int          reads;
+    int          fault;
+    int          contexts;
+    logic [1:0]  op;
+    string       what;
+  } walk_step_t;
+
+  walk_step_t walk_steps [$];
+  bit         walk_step_busy = 1'b0;
+
+  // A sid of -1 takes the VM's own stream.
+  function automatic void add_walk(input int off, input int vmx, input logic [47:0] ipa, input int reads,
+                                   input string what, input int fault = -1, input int sid = -1,
+                                   input logic [15:0] addr_high = '0, input int contexts = -1);
+    walk_step_t s;
+    s.action = STEP_WALK;
+    s.off = off;
+    s.vmx = vmx;
+    s.sid = sid;
+    s.addr_high = addr_high;
+    s.ipa = ipa;
+    s.page = '0;
+    s.reads = reads;
+    s.fault = fault;
+    s.contexts = contexts;
+    s.op = '0;
+    s.what = what;
+    walk_steps.push_back(s);
+  endfunction
+
+  function automatic void add_invalidation(input logic [1:0] op, input int vmx, input logic [47:0] ipa);
+    walk_step_t s;
+    s.action = STEP_INVALIDATE;
+    s.off = KEEP_BIT;
+    s.vmx = vmx;
+    s.sid = -1;
+    s.addr_high = '0;
+    s.ipa = ipa;
+    s.page = '0;
+    s.reads = 0;
+    s.fault = -1;
+    s.contexts = -1;
+    s.op = op;
+    s.what = "";
+    walk_steps.push_back(s);
+  endfunction
+
+  // Points the region's level-2 descriptor at a new level-3 table, with no
+  // invalidation, and maps the page in it.
+  function automatic void add_table_move(input int vmx, input logic [47:0] region, input logic [47:0] page);
+    walk_step_t s;
+    s.action = STEP_MOVE_TABLE;
+    s.off = KEEP_BIT;
+    s.vmx = vmx;
+    s.sid = -1;
+    s.addr_high = '0;
+    s.ipa = region;
+    s.page = page;
+    s.reads = 0;
+    s.fault = -1;
+    s.contexts = -1;
+    s.op = '0;
+    s.what = "";
+    walk_steps.push_back(s);
+  endfunction
+
+  task automatic walk_step_server();
+    walk_step_t s;
+    forever begin
+      while (walk_steps.size() == 0) begin
+        @(posedge clk_core);
+      end
+      walk_step_busy = 1'b1;
+      s = walk_steps.pop_front();
+      case (s.action)
+        STEP_INVALIDATE: invalidate_and_sync(s.op, vms[s.vmx].vmid, s.ipa);
+        STEP_MOVE_TABLE: begin
+          mem_write64(leaf_address(s.vmx, s.ipa, 2), table_desc(alloc_table()));
+          map(s.vmx, s.page, 3, random_pa(12), LEAF_OK);
+        end
+        default: begin
+          if (s.off != KEEP_BIT && s.off != int'(cfg_walk_cache_off)) begin
+            walk_cache_off(s.off != 0);
+          end
+          walk_expect((s.sid < 0) ? 16'(hot_sid[s.vmx]) : 16'(s.sid), {s.addr_high, s.ipa}, s.reads, s.fault,
+                      s.contexts, s.what);
+        end
+      endcase
+      walk_step_busy = 1'b0;
+    end
+  endtask
+
+  task automatic run_walk_steps();
+    while (walk_steps.size() > 0 || walk_step_busy) begin
+      @(posedge clk_core);
+    end
+  endtask
+
+  // Probe pages of VM 0 (SL 0), two apart so that no two share a descriptor beat
+  logic [47:0] probe_region = '0;
+  int          probe_next = 512;
+
+  function automatic logic [47:0] probe_page(input int kind);
+    logic [47:0] page;
+    if (probe_next >= 512) begin
+      probe_region = unused_region(0, 21);
+      probe_next = 0;
+    end
+    page = probe_region + 48'(probe_next) * 48'h1000;
+    probe_next += 2;
+    map(0, page, 3, random_pa(12), kind);
+    return page;
+  endfunction
+
+  // Two new pages of the probe region in turn, with CTRL as it stands. The
+  // second takes one read while the walk cache is in use and four while the
+  // bit is set.
+  task automatic probe_pair(input int first_reads, input bit off, input string what);
+    add_walk(KEEP_BIT, 0, probe_page(LEAF_OK), first_reads, {what, ", first page"});
+    add_walk(KEEP_BIT, 0, probe_page(LEAF_OK), off ? 4 : 1, {what, ", second page"});
+    run_walk_steps();
+  endtask
+
+  // CTRL read-back and write decode
+  task automatic ctrl_register_cases();
+    logic [31:0] values [10];
+    logic [7:0] bad_addresses [4];
+    int status;
+    logic [31:0] value;
+    logic [31:0] rdata;
+    reg_expect(REG_CTRL, CTRL_CACHE_ON, '1);
+    values = '{32'h3, 32'h2, 32'h0, 32'h1, 32'hffff_ffff, 32'hffff_fffd, 32'hffff_fffe, 32'h5555_5556,
+               32'haaaa_aaa9, 32'h0000_0001};
+    foreach (values[i]) begin
+      reg_write(REG_CTRL, values[i]);
+      reg_expect(REG_CTRL, values[i] & 32'h3, '1);
+    end
+
+    // reads, which carry random data, leave CTRL alone
+    for (int i = 0; i < 16; i++) begin
+      if (i % 8 == 0) begin
+        walk_cache_off(i < 8);
+      end
+      reg_expect(REG_CTRL, (i < 8) ? CTRL_CACHE_OFF : CTRL_CACHE_ON, '1);
+    end
+
+    // writes of other addresses leave CTRL alone
+    bad_addresses = '{8'h10, 8'h20, 8'h40, 8'h80};
+    for (int round = 0; round < 2; round++) begin
+      walk_cache_off(round == 0);
+      value = (round == 0) ? 32'h0 : 32'h3;
+      reg_write(REG_STRTAB_SIZE, (round == 0) ? 32'd8 : 32'(10));
+      reg_write(REG_FAULT_STATUS, value & 32'h2);
+      reg_write(REG_FAULT_COUNT, value);
+      reg_write(REG_ECC_CORRECTED, value);
+      reg_write(REG_ECC_UNCORRECTED, value);
+      reg_write(REG_STATUS, value);
+      reg_write(REG_ID, value);
+      reg_write(REG_CTX_INV, 32'h0000_ff00 | value);
+      foreach (bad_addresses[i]) begin
+        ring_access(1'b1, bad_addresses[i], value, status, rdata);
+        if (status != STATUS_BAD_ADDRESS) begin
+          fail($sformatf("write of register %h answered %0d, expected BAD_ADDRESS", bad_addresses[i],
+                         status));
+        end
+      end
+      reg_expect(REG_CTRL, (round == 0) ? CTRL_CACHE_OFF : CTRL_CACHE_ON, '1);
+    end
+    reg_expect(REG_STRTAB_SIZE, 32'(strtab_size), '1);
+
+    // ENABLE clear with the bit set
+    reg_write(REG_CTRL, 32'h2);
+    add_walk(KEEP_BIT, 0, hot_page[0][0], 0, "stream disabled with the bit set");
+    run_walk_steps();
+    reg_expect(REG_CTRL, 32'h2, '1);
+    reg_write(REG_CTRL, 32'h0);
+    add_walk(KEEP_BIT, 0, hot_page[0][0], 0, "stream disabled with the bit clear");
+    run_walk_steps();
+    walk_cache_off(1'b0);
+  endtask
+
+  // pages, blocks and faults of one start level
+  function automatic void start_level_steps(input int vmx);
+    int sl;
+    logic [47:0] region;
+    logic [47:0] block;
+    logic [47:0] page;
+    string name;
+    sl = vms[vmx].sl;
+    name = $sformatf("SL %0d", sl);
+    region = (sl == 3) ? 48'd0 : unused_region(vmx, 21);
+
+    // IPA beyond the start level's range faults before the walk
+    if (sl > 0) begin
+      add_walk(1, vmx, 48'd1 << (48 - 9 * sl), 0, {name, ", IPA out of range, bit set"});
+      add_walk(0, vmx, 48'd1 << (48 - 9 * sl), 0, {name, ", IPA out of range, bit clear"});
+    end
+
+    // pages under one level-3 table
+    page = new_page(vmx, region, LEAF_OK);
+    add_walk(0, vmx, page, -1, {name, ", first page of a region"});
+    add_walk(1, vmx, new_page(vmx, region, LEAF_OK), -1, {name, ", page beside a cached table, bit set"});
+    add_walk(1, vmx, page, 0, {name, ", TLB hit, bit set"});
+    add_walk(0, vmx, new_page(vmx, region, LEAF_OK), 1, {name, ", page beside a cached table, bit clear"});
+    add_walk(0, vmx, new_page(vmx, region, LEAF_NO_WRITE), 1, {name, ", fault beside a cached table, bit clear"});
+
+    // faults of the level-3 descriptor
+    for (int kind = LEAF_NO_AF; kind <= LEAF_L3_BLOCK; kind++) begin
+      add_walk(1, vmx, new_page(vmx, region, kind), -1, $sformatf("%s, leaf kind %0d, bit set", name, kind));
+    end
+    page = new_page(vmx, region, LEAF_OK);
+    mem_error[leaf_address(vmx, page, 3) >> 4] = 1'b1;
+    add_walk(1, vmx, page, -1, {name, ", external error on the leaf, bit set"});
+    add_walk(1, vmx, new_page(vmx, region, LEAF_OK), -1, {name, ", page after faults, bit set"});
+    add_walk(0, vmx, new_page(vmx, region, LEAF_OK), 1, {name, ", page after faults, bit clear"});
+    if (sl == 3) begin
+      return;
+    end
+
+    // 2 MB block
+    block = unused_region(vmx, 21);
+    map(vmx, block, 2, random_pa(21), LEAF_OK);
+    add_walk(0, vmx, block + 48'h5000, -1, {name, ", first page of a 2 MB block"});
+    add_walk(0, vmx, block + 48'h1f0000, 0, {name, ", page of a cached 2 MB block, bit clear"});
+    add_walk(1, vmx, block + 48'h7000, -1, {name, ", page of a cached 2 MB block, bit set"});
+    add_walk(1, vmx, block + 48'h123000, -1, {name, ", another page of the block, bit set"});
+    add_walk(0, vmx, block, 0, {name, ", page of the block, bit clear again"});
+
+    // faults above level 3
+    block = unused_region(vmx, 21);
+    map(vmx, block, 2, random_pa(21), LEAF_NO_AF);
+    add_walk(1, vmx, block + 48'h3000, -1, {name, ", 2 MB block without AF, bit set"});
+    add_walk(1, vmx, unused_region(vmx, 21) + 48'h4000, -1, {name, ", unmapped region, bit set"});
+    if (sl == 2) begin
+      return;
+    end
+
+    // 1 GB block
+    block = unused_region(vmx, 30);
+    map(vmx, block, 1, random_pa(30), LEAF_OK);
+    add_walk(0, vmx, block + 48'h0260_1000, -1, {name, ", first page of a 1 GB block"});
+    add_walk(0, vmx, block + 48'h3ff0_0000, 0, {name, ", page of a cached 1 GB block, bit clear"});
+    add_walk(1, vmx, block + 48'h0001_2000, -1, {name, ", page of a cached 1 GB block, bit set"});
+    add_walk(0, vmx, block + 48'h1234_5000, 0, {name, ", page of the 1 GB block, bit clear again"});
+  endfunction
+
+  // moved tables, fills with the bit set, invalidations
+  function automatic void invalidation_steps();
+    logic [47:0] region;
+    logic [47:0] block;
+    logic [47:0] page;
+    logic [1:0] ops [3];
+
+    // tables moved
+    region = unused_region(0, 21);
+    add_walk(0, 0, new_page(0, region, LEAF_OK), -1, "region before its table moves");
+    page = unused_page(0, region);
+    add_table_move(0, region, page);
+    add_walk(1, 0, page, -1, "page under a moved level-3 table, bit set");
+    add_invalidation(INV_OP_VMID, 0, '0);
+
+    // entries filled with the bit set
+    add_invalidation(INV_OP_ALL, 0, '0);
+    region = unused_region(0, 21);
+    add_walk(1, 0, new_page(0, region, LEAF_OK), 4, "level-3 walk with the bit set");
+    add_walk(0, 0, new_page(0, region, LEAF_OK), 1, "page beside a table cached while the bit was set");
+    for (int vmx = 0; vmx < 2; vmx++) begin
+      block = unused_region(vmx, 21 + 9 * vmx);
+      map(vmx, block, 2 - vmx, random_pa(21 + 9 * vmx), LEAF_OK);
+      add_walk(1, vmx, block + 48'h2000, -1, "block walk with the bit set");
+      add_walk(0, vmx, block + 48'h9000, 0, "page of a block cached while the bit was set");
+    end
+
+    // each kind of invalidation
+    ops = '{INV_OP_VMID, INV_OP_VMID_ADDR, INV_OP_ALL};
+    foreach (ops[i]) begin
+      region = unused_region(0, 21);
+      block = unused_region(0, 21);
+      map(0, block, 2, random_pa(21), LEAF_OK);
+      page = new_page(0, region, LEAF_OK);
+      add_walk(1, 0, block + 48'h1000, 3, $sformatf("block before invalidation %0d, bit set", ops[i]));
+      add_walk(1, 0, page, 4, $sformatf("page before invalidation %0d, bit set", ops[i]));
+      add_invalidation(ops[i], 0, hot_page[1][0]);
+      add_walk(0, 0, new_page(0, region, LEAF_OK), 4,
+               $sformatf("page beside a table after invalidation %0d with the bit set", ops[i]));
+      add_walk(0, 0, page, (ops[i] == INV_OP_VMID_ADDR) ? 0 : 1,
+               $sformatf("page walked before invalidation %0d with the bit set", ops[i]));
+      add_walk(0, 0, block + 48'h4000, 3,
+               $sformatf("block page after invalidation %0d with the bit set", ops[i]));
+    end
+  endfunction
+
+  // Walks that end in a fault, and writes that fault ahead of the walk, on VM 0
+  // (SL 0), whose full walk to a page is four reads. The steps queued so far
+  // run before the next page of a region is picked, because new_page may pick
+  // a page whose level-3 descriptor was just written invalid.
+  task automatic faulted_walk_cases();
+    logic [47:0] region;
+    logic [47:0] other;
+    logic [47:0] page;
+    logic [47:0] block;
+    logic [47:0] gigabyte;
+    logic [47:0] ipa;
+    logic [63:0] descriptor;
+    logic [43:0] beats [$];
+    logic [43:0] error_beat;
+    int sid_beyond;
+    string bit_name;
+
+    // The first stream beyond the table gets a valid context in memory, so that
+    // only the range check stops its writes.
+    sid_beyond = 1 << strtab_size;
+    set_context(sid_beyond, 1'b1, 0);
+
+    for (int off = 0; off < 2; off++) begin
+      bit_name = (off != 0) ? "bit set" : "bit clear";
+
+      // level-3 faults between pages of one region
+      region = unused_region(0, 21);
+      add_walk(off, 0, new_page(0, region, LEAF_OK), 4, {"first page of a region, ", bit_name});
+      add_walk(off, 0, new_page(0, region, LEAF_INVALID), (off != 0) ? 4 : 1,
+               {"invalid level-3 descriptor beside a walked page, ", bit_name}, FAULT_TRANSLATION);
+      run_walk_steps();
+      page = new_page(0, region, LEAF_OK);
+      mem_error[leaf_address(0, page, 3) >> 4] = 1'b1;
+      add_walk(off, 0, page, (off != 0) ? 4 : 1, {"level-3 read answered SLVERR beside a walked page, ", bit_name},
+               FAULT_EXTERNAL);
+
+      // A level-3 fault in another region whose level-2 entry takes the same
+      // walk-cache row (IPA[28:21]). Written to the cache, it would evict the
+      // first region's entry.
+      other = unused_region(0, 21);
+      while (other[28:21] != region[28:21]) begin
+        other = unused_region(0, 21);
+      end
+      add_walk(off, 0, new_page(0, other, LEAF_INVALID), 4,
+               {"level-3 fault in a region of the same walk-cache row, ", bit_name}, FAULT_TRANSLATION);
+      run_walk_steps();
+      add_walk(off, 0, new_page(0, region, LEAF_OK), (off != 0) ? 4 : 1,
+               {"third page of the region after faulted walks, ", bit_name});
+
+      // Faults ahead of the walk, to a page that nothing has walked. VM 0's
+      // context is cached by the walks above, so the address-size write makes
+      // no read at all.
+      page = new_page(0, unused_region(0, 21), LEAF_OK);
+      add_walk(off, 0, page, 0, {"stream beyond the table, ", bit_name}, FAULT_STREAM_RANGE, sid_beyond, '0, 0);
+      add_walk(off, 0, page, 0, {"address bits 63:48 not 0, ", bit_name}, FAULT_ADDRESS_SIZE, -1,
+               (off != 0) ? 16'h8000 : 16'h0001, 0);
+      add_walk(off, 0, page, 4, {"page after the faults ahead of the walk, ", bit_name}, 0, -1, '0, 0);
+
+      // level-3 faults with nothing of their region cached
+      region = unused_region(0, 21);
+      add_walk(off, 0, new_page(0, region, LEAF_INVALID), 4,
+               {"invalid level-3 descriptor in a new region, ", bit_name}, FAULT_TRANSLATION);
+      run_walk_steps();
+      add_walk(off, 0, new_page(0, region, LEAF_OK), 4, {"page after a level-3 fault in a new region, ", bit_name});
+      region = unused_region(0, 21);
+      page = new_page(0, region, LEAF_OK);
+      mem_error[leaf_address(0, page, 3) >> 4] = 1'b1;
+      add_walk(off, 0, page, 4, {"level-3 read answered SLVERR in a new region, ", bit_name}, FAULT_EXTERNAL);
+      add_walk(off, 0, new_page(0, region, LEAF_OK), 4,
+               {"page after an external fault in a new region, ", bit_name});
+      run_walk_steps();
+    end
+
+    // Entries filled with the bit clear. The three take different walk-cache
+    // rows, and their descriptors sit in different beats.
+    region = unused_region(0, 21);
+    add_walk(0, 0, new_page(0, region, LEAF_OK), 4, "table walked before the bit is set");
+    block = unused_region(0, 21);
+    while (block[28:21] == region[28:21] || block[47:30] == region[47:30]) begin
+      block = unused_region(0, 21);
+    end
+    map(0, block, 2, random_pa(21), LEAF_OK);
+    add_walk(0, 0, block + 48'h3000, 3, "2 MB block walked before the bit is set");
+    gigabyte = unused_region(0, 30);
+    while (gigabyte[37:30] == region[28:21] || gigabyte[37:30] == block[28:21] ||
+           gigabyte[47:31] == region[47:31] || gigabyte[47:31] == block[47:31]) begin
+      gigabyte = unused_region(0, 30);
+    end
+    map(0, gigabyte, 1, random_pa(30), LEAF_OK);
+    add_walk(0, 0, gigabyte + 48'h0123_4000, 2, "1 GB block walked before the bit is set");
+
+    // faulted walks with the bit set, one read a level down to the fault
+    add_walk(1, 0, new_page(0, region, LEAF_INVALID), 4, "invalid level-3 descriptor under a cached table, bit set",
+             FAULT_TRANSLATION);
+    run_walk_steps();
+    page = new_page(0, region, LEAF_OK);
+    mem_error[leaf_address(0, page, 3) >> 4] = 1'b1;
+    add_walk(1, 0, page, 4, "level-3 read answered SLVERR under a cached table, bit set", FAULT_EXTERNAL);
+    ipa = unused_region(0, 21);
+    void'(leaf_address(0, ipa, 2));
+    add_walk(1, 0, ipa + 48'h5000, 3, "invalid level-2 descriptor, bit set", FAULT_TRANSLATION);
+    ipa = unused_region(0, 30);
+    void'(leaf_address(0, ipa, 1));
+    add_walk(1, 0, ipa + 48'h0765_4000, 2, "invalid level-1 descriptor, bit set", FAULT_TRANSLATION);
+    do begin
+      ipa = random_ipa(0, 39);
+      descriptor = mem_read64(vms[0].ttb + 48'(table_index(ipa, 0) * 8));
+    end while (descriptor[0]);
+    add_walk(1, 0, ipa + 48'h12_3456_7000, 1, "invalid level-0 descriptor, bit set", FAULT_TRANSLATION);
+    run_walk_steps();
+
+    // SLVERR on the descriptors that the three entries came from
+    beats.push_back(44'(leaf_address(0, region, 2) >> 4));
+    beats.push_back(44'(leaf_address(0, block, 2) >> 4));
+    beats.push_back(44'(leaf_address(0, gigabyte, 1) >> 4));
+    foreach (beats[i]) begin
+      mem_error[beats[i]] = 1'b1;
+    end
+    add_walk(1, 0, new_page(0, region, LEAF_OK), 3, "level-2 read of a cached table answered SLVERR, bit set",
+             FAULT_EXTERNAL);
+    add_walk(1, 0, block + 48'h4_5000, 3, "read of a cached 2 MB block answered SLVERR, bit set", FAULT_EXTERNAL);
+    add_walk(1, 0, gigabyte + 48'h0234_5000, 2, "read of a cached 1 GB block answered SLVERR, bit set",
+             FAULT_EXTERNAL);
+    run_walk_steps();
+    foreach (beats[i]) begin
+      mem_error.delete(beats[i]);
+    end
+    error_beat = leaf_address(0, region, 1) >> 4;
+    mem_error[error_beat] = 1'b1;
+    add_walk(1, 0, new_page(0, region, LEAF_OK), 2, "level-1 read above a cached table answered SLVERR, bit set",
+             FAULT_EXTERNAL);
+    run_walk_steps();
+    mem_error.delete(error_beat);
+
+    // the same entries once the bit is cleared
+    add_walk(0, 0, new_page(0, region, LEAF_OK), 1, "page of a table cached before the bit was set");
+    add_walk(0, 0, block + 48'h16_7000, 0, "page of a 2 MB block cached before the bit was set");
+    add_walk(0, 0, gigabyte + 48'h2345_6000, 0, "page of a 1 GB block cached before the bit was set");
+    run_walk_steps();
+  endtask
+
+  // CTRL.WALK_CACHE_OFF written while a walk waits on slow memory. The walk in
+  // flight keeps its translation and fault and makes one to four reads, and the
+  // write accepted after the ring response walks with the new value.
+  task automatic toggle_during_walk(input bit set_off, input int delay, input int kind);
+    int uid;
+    int next;
+    int first;
+    int split;
+    logic [47:0] last_beat;
+    add_walk(!set_off, 0, probe_page(LEAF_OK), -2, "walk ahead of a register write");
+    run_walk_steps();
+    uid = new_write(16'(hot_sid[0]), {16'd0, probe_page(kind)}, 1, 1);
+    full_walk(wr[uid].sid, wr[uid].addr);
+    last_beat = walk_path[walk_path.size() - 1];
+    mem_min = 300;
+    mem_max = 300;
+    first = descriptor_log.size();
+    send_write(uid);
+    while (descriptor_log.size() == first) begin
+      @(posedge clk_core);
+    end
+    wait_cycles(delay);
+    walk_cache_off(set_off);
+    next = new_write(16'(hot_sid[0]), {16'd0, probe_page(LEAF_OK)}, 0, 2);
+    send_write(next);
+    quiesce(10000);
+    mem_min = 2;
+    mem_max = 6;
+
+    // The first write's walk ends with its own level-3 beat, and the next
+    // write's walk follows it.
+    split = -1;
+    for (int i = first; i < descriptor_log.size(); i++) begin
+      if (split < 0 && descriptor_log[i] == last_beat) begin
+        split = i + 1 - first;
+      end
+    end
+    $display("bit written to %0d %0d cycles into a walk: %0d reads for that walk, %0d for the next",
+             set_off, delay, split, descriptor_log.size() - first - split);
+    if (split < 1 || split > 4) begin
+      fail($sformatf("walk with the bit written to %0d during it: %0d descriptor reads, expected 1 to 4",
+                     set_off, split));
+    end else if (descriptor_log.size() - first - split != (set_off ? 4 : 1)) begin
+      fail($sformatf("write accepted after the bit was written to %0d: %0d descriptor reads, expected %0d",
+                     set_off, descriptor_log.size() - first - split, set_off ? 4 : 1));
+    end
+    if (kind != LEAF_OK) begin
+      check_fault_record(uid);
+      clear_fault_record();
+    end
+  endtask
+
+  // background writes of CTRL, with ENABLE kept set
+  bit toggle_on = 1'b0;
+  bit toggle_done = 1'b1;
+
+  task automatic walk_cache_toggler();
+    toggle_done = 1'b0;
+    while (toggle_on) begin
+      walk_cache_off(chance(50));
+      wait_cycles(20 + rnd(200));
+    end
+    toggle_done = 1'b1;
+  endtask
+
+  // The body runs as a separate process, which the simulator's build compiles
+  // as a function of its own. Expanded into the main sequence it would more
+  // than double the build time.
+  task automatic test_walk_cache();
+    fork
+      begin
+        int reads [2];
+        int first;
+        int context_before;
+        int tag;
+        int measured;
+        int uid;
+        int vmx;
+        int toggles [$];
+        logic [47:0] region;
+        logic [47:0] block;
+        logic [47:0] gigabyte;
+        logic [47:0] page;
+        logic [43:0] error_beat;
+        fork
+          walk_step_server();
+        join_none
+        warm_up();
+        clear_fault_record();
+        ctrl_register_cases();
+
+        // Twenty-four TLB misses of one SL 0 stream whose context is cached, after
+        // an invalidation has emptied the walk cache: eight pages under one level-3
+        // table, eight of one 2 MB block and eight of one 1 GB block. They take 16
+        // descriptor reads with the walk cache in use and 72 with it off. The three
+        // regions sit at different walk-cache indexes (IPA[28:21] for level-2
+        // entries, IPA[37:30] for level-1 blocks) so that none evicts another.
+        region = unused_region(0, 21);
+        for (int p = 0; p < 8; p++) begin
+          map(0, region + 48'(p * 61 % 512) * 48'h1000, 3, random_pa(12), LEAF_OK);
+        end
+        block = unused_region(0, 21);
+        while (block[28:21] == region[28:21]) begin
+          block = unused_region(0, 21);
+        end
+        map(0, block, 2, random_pa(21), LEAF_OK);
+        gigabyte = unused_region(0, 30);
+        while (gigabyte[37:30] == region[28:21] || gigabyte[37:30] == block[28:21]) begin
+          gigabyte = unused_region(0, 30);
+        end
+        map(0, gigabyte, 1, random_pa(30), LEAF_OK);
+        for (int off = 0; off < 2; off++) begin
+          walk_cache_off(off != 0);
+          send_write(new_write(16'(hot_sid[0]), {16'd0, hot_page[0][0]}, 0, 1));
+          quiesce(3000);
+          invalidate_and_sync(INV_OP_VMID, vms[0].vmid, '0);
+          first = descriptor_log.size();
+          context_before = context_reads;
+          walk_cache_window_start();
+          for (int i = 0; i < 8; i++) begin
+            add_walk(off, 0, region + 48'(i * 61 % 512) * 48'h1000, (off != 0 || i == 0) ? 4 : 1,
+                     $sformatf("sequence with the bit at %0d, write %0d", off, i));
+          end
+          for (int i = 0; i < 8; i++) begin
+            add_walk(off, 0, block + 48'(i * 83 % 512) * 48'h1000, (off != 0 || i == 0) ? 3 : 0,
+                     $sformatf("sequence with the bit at %0d, write %0d", off, i + 8));
+          end
+          for (int i = 0; i < 8; i++) begin
+            add_walk(off, 0, gigabyte + 48'(i * 40973 % 262144) * 48'h1000, (off != 0 || i == 0) ? 2 : 0,
+                     $sformatf("sequence with the bit at %0d, write %0d", off, i + 16));
+          end
+          run_walk_steps();
+          walk_cache_window_check(24, "fixed sequence");
+          reads[off] = descriptor_log.size() - first;
+          if (context_reads != context_before) begin
+            fail($sformatf("sequence with the bit at %0d: %0d context reads, but the context was cached", off,
+                           context_reads - context_before));
+          end
+        end
+        $display("FIGURE walk_reads_cache_on %0d", reads[0]);
+        $display("FIGURE walk_reads_cache_off %0d", reads[1]);
+        if (reads[0] != 16) begin
+          fail($sformatf("sequence with the walk cache in use made %0d descriptor reads, expected 16", reads[0]));
+        end
+        if (reads[1] != 72) begin
+          fail($sformatf("sequence with the walk cache off made %0d descriptor reads, expected 72", reads[1]));
+        end
+
+        // Entries filled while the bit is set serve walks once it is clear. A
+        // design that stopped fills would read all four levels again.
+        region = unused_region(0, 21);
+        add_walk(1, 0, new_page(0, region, LEAF_OK), 4, "first page of a region, bit set");
+        add_walk(0, 0, new_page(0, region, LEAF_OK), 1, "second page of the region, bit cleared");
+        run_walk_steps();
+
+        // Level-1 read answered SLVERR. A hit on the cached level-2 entry skips it
+        // and translates, and a walk with the bit set reads it and faults.
+        region = unused_region(0, 21);
+        add_walk(0, 0, new_page(0, region, LEAF_OK), 4, "first page of a region, bit clear");
+        run_walk_steps();
+        error_beat = leaf_address(0, region, 1) >> 4;
+        mem_error_skipped[error_beat] = 1'b1;
+        add_walk(0, 0, new_page(0, region, LEAF_OK), 1, "level-1 read answering SLVERR, bit clear");
+        run_walk_steps();
+        mem_error_skipped.delete(error_beat);
+        mem_error[error_beat] = 1'b1;
+        add_walk(1, 0, new_page(0, region, LEAF_OK), 2, "level-1 read answering SLVERR, bit set");
+        run_walk_steps();
+        mem_error.delete(error_beat);
+        add_walk(0, 0, new_page(0, region, LEAF_OK), 1, "page after the SLVERR, bit clear");
+        run_walk_steps();
+
+        // faulted walks, and faults ahead of the walk
+        faulted_walk_cases();
+
+        // every start level, then invalidations
+        for (int v = 0; v < 4; v++) begin
+          start_level_steps(v);
+        end
+        invalidation_steps();
+        run_walk_steps();
+
+        // invalidation held behind a slow walk with the bit set
+        walk_cache_off(1'b1);
+        region = unused_region(0, 21);
+        page = new_page(0, region, LEAF_OK);
+        mem_min = 150;
+        mem_max = 150;
+        uid = new_write(16'(hot_sid[0]), {16'd0, page}, 0, 1);
+        first = descriptor_log.size();
+        send_write(uid);
+        while (descriptor_log.size() == first) begin
+          @(posedge clk_core);
+        end
+        invalidate_and_sync(INV_OP_VMID_ADDR, vms[0].vmid, page);
+        mem_min = 2;
+        mem_max = 6;
+        quiesce(5000);
+        add_walk(0, 0, new_page(0, region, LEAF_OK), 4, "page beside a walk that an invalidation followed");
+        add_walk(0, 0, page, 1, "page walked before its address invalidation");
+        run_walk_steps();
+
+        // syncs with the bit set keep their bound
+        walk_cache_off(1'b1);
+        warm_up();
+        wait_cycles(300);
+        measured = uncontended_count;
+        for (int n = 1; n <= 3; n++) begin
+          hold_writes(0, n, n - 1, 1'b0);
+          send_sync(vms[0].vmid, 1'b1, tag);
+          wait_sync_accepted(tag);
+          wait_cycles(20);
+          release_held_spaced(3 + 4 * n);
+          wait_sync(tag, 100);
+        end
+        if (uncontended_count != measured + 3) begin
+          fail($sformatf("%0d of 3 syncs with the bit set measured against the bound",
+                         uncontended_count - measured));
+        end
+        wait_cycles(400);
+        send_sync(vms[2].vmid, 1'b1, tag);
+        wait_sync(tag, 100);
+        $display("syncs with the bit set: worst %0d cycles from the last egress B, %0d with nothing outstanding",
+                 worst_uncontended, worst_idle);
+
+        // register writes during walks: direction, delay and leaf kind
+        toggles = '{1, 0, LEAF_OK, 1, 0, LEAF_NO_AF, 1, 100, LEAF_OK, 1, 100, LEAF_NO_AF, 1, 200, LEAF_OK,
+                    0, 0, LEAF_OK, 0, 250, LEAF_OK, 0, 500, LEAF_OK, 0, 750, LEAF_OK, 0, 1000, LEAF_OK};
+        for (int i = 0; i + 2 < toggles.size(); i += 3) begin
+          toggle_during_walk(toggles[i] != 0, toggles[i + 1], toggles[i + 2]);
+        end
+
+        // random traffic with the bit written behind it
+        clear_fault_record();
+        egr_b_shuffle = 1'b1;
+        ing_bready_pct = 85;
+        egr_wready_pct = 85;
+        rdm_arready_pct = 80;
+        mem_max = 30;
+        toggle_on = 1'b1;
+        fork
+          walk_cache_toggler();
+        join_none
+        for (int i = 0; i < 500; i++) begin
+          while (aw_queue.size() > 24 || writes_sent - writes_done > 120) begin
+            @(posedge clk_core);
+          end
+          send_write(random_write());
+          if (chance(3)) begin
+            vmx = rnd(4);
+            case (rnd(4))
+              0: queue_message(INV_OP_VMID, vms[vmx].vmid, 36'd0, 1'b0, tag);
+              1: queue_message(INV_OP_VMID_ADDR, vms[vmx].vmid,
+                               good_regions[rnd(good_regions.size())].base[47:12], 1'b0, tag);
+              default: send_sync(vms[vmx].vmid, 1'b0, tag);
+            endcase
+          end
+        end
+        quiesce(60000);
+        toggle_on = 1'b0;
+        while (!toggle_done) begin
+          @(posedge clk_core);
+        end
+        reg_expect(REG_FAULT_COUNT, 32'(faults_seen), '1);
+        if (first_fault_uid >= 0) begin
+          check_fault_record(first_fault_uid);
+        end
+        clear_fault_record();
+        egr_b_shuffle = 1'b0;
+        ing_bready_pct = 100;
+        egr_wready_pct = 100;
+        rdm_arready_pct = 100;
+        mem_max = 6;
+        walk_cache_off(1'b0);
+        $display("walk cache: %0d writes checked read by read", walks_checked);
+      end
+    join
+  endtask
+
+  // Ring reset part way through a write of CTRL, with a read of CTRL presented
+  // in the first ring cycle after it. The write may or may not have taken
+  // effect, and walks must follow the value read back.
+  task automatic ring_reset_ctrl_case(input int delay, input logic [31:0] written);
+    ring_request_t old_request;
+    ring_request_t new_request;
+    logic [31:0] held;
+    logic [31:0] value;
+    held = cfg_walk_cache_off ? CTRL_CACHE_OFF : CTRL_CACHE_ON;
+    while (ring_lock) begin
+      @(posedge clk_ring);
+    end
+    ring_lock = 1'b1;
+    ring_skip_pct = 0;
+    old_request.uid = ring_uid;
+    old_request.write = 1'b1;
+    old_request.addr = REG_CTRL;
+    old_request.wdata = written;
+    new_request.uid = ring_uid + 1;
+    new_request.write = 1'b0;
+    new_request.addr = REG_CTRL;
+    new_request.wdata = '0;
+    ring_uid += 2;
+    ring_send.push_back(old_request);
+    while (ring_send.size() > 0) begin
+      @(posedge clk_ring);
+    end
+    repeat (delay) @(posedge clk_ring);
+    @(negedge clk_ring);
+    rst_ring_n = 1'b0;
+    ring_link_reset = 1'b1;
+    repeat (4) @(posedge clk_ring);
+    @(negedge clk_ring);
+    rst_ring_n = 1'b1;
+    ring_link_reset = 1'b0;
+    new_request.wdata = rnd32();
+    ring_in_valid = 1'b1;
+    ring_in_data = request_flit(new_request);
+    ring_wait.push_back(new_request);
+    while (!ring_status.exists(new_request.uid)) begin
+      @(posedge clk_ring);
+    end
+    value = ring_rdata[new_request.uid];
+    if (ring_status[new_request.uid] != STATUS_OK || (value !== held && value !== written) ||
+        (ring_status.exists(old_request.uid) && ring_status[old_request.uid] == STATUS_OK &&
+         value !== written)) begin
+      fail($sformatf("CTRL read in the first cycle after a ring reset %0d cycles into a write of %h: status %0d data %h, write answered %0d, held %h before",
+                     delay, written, ring_status[new_request.uid], value,
+                     ring_status.exists(old_request.uid) ? ring_status[old_request.uid] : -1, held));
+    end
+    ring_status.delete(new_request.uid);
+    ring_rdata.delete(new_request.uid);
+    ring_status.delete(old_request.uid);
+    ring_rdata.delete(old_request.uid);
+    ring_skip_pct = 20;
+    ring_lock = 1'b0;
+    cfg_walk_cache_off = value[1];
+    if (value === written) begin
+      ctrl_writes_kept++;
+    end else begin
+      ctrl_writes_lost++;
+    end
+    probe_pair(-2, value[1], $sformatf("after a ring reset in a write of CTRL, bit read as %0d", value[1]));
+  endtask
+
+  // separate process, as for test_walk_cache
+  task automatic test_walk_cache_reset();
+    fork
+      begin
+        int status;
+        logic [31:0] value;
+        bit background_finished;
+        ring_request_t phase_request;
+        longint start;
+        fork
+          walk_step_server();
+        join_none
+        ring_noise_pct = 15;
+        warm_up();
+        clear_fault_record();
+
+        // core reset in back-pressured traffic with the bit set
+        walk_cache_off(1'b1);
+        probe_pair(-1, 1'b1, "bit set before a core reset");
+        ing_bready_pct = 70;
+        egr_wready_pct = 70;
+        egr_b_max = 30;
+        mem_max = 20;
+        fork
+          background_writes(400);
+        join_none
+        wait_cycles(1500);
+        core_reset_case(40);
+        quiesce(20000);
+        reg_expect(REG_CTRL, CTRL_CACHE_ON, '1);
+        probe_pair(4, 1'b0, "after a core reset in traffic with the bit set");
+
+        // core reset during a slow walk with the bit set
+        walk_cache_off(1'b1);
+        mem_min = 200;
+        mem_max = 200;
+        egr_b_hold = 1'b1;
+        ing_bready_hold_low = 1'b1;
+        for (int i = 0; i < 30; i++) begin
+          send_write(hot_write(rnd(4), rnd(4), rnd(6)));
+        end
+        send_write(new_write(16'(hot_sid[0]), {16'd0, probe_page(LEAF_OK)}, 2, 1));
+        start = cyc;
+        while (read_queue.size() == 0 && cyc < start + 3000) begin
+          @(posedge clk_core);
+        end
+        wait_cycles(50);
+        core_reset_case(4);
+        egr_b_hold = 1'b0;
+        ing_bready_hold_low = 1'b0;
+        mem_min = 2;
+        mem_max = 20;
+        quiesce(20000);
+        reg_expect(REG_CTRL, CTRL_CACHE_ON, '1);
+        probe_pair(4, 1'b0, "after a core reset during a walk with the bit set");
+
+        // Core reset at each phase of a write that sets the bit, which is set
+        // already. CTRL reads 0 afterwards however the write was answered.
+        for (int offset = 0; offset < 40; offset += 6) begin
+          walk_cache_off(1'b1);
+          phase_request.uid = ring_uid;
+          phase_request.write = 1'b1;
+          phase_request.addr = REG_CTRL;
+          phase_request.wdata = CTRL_CACHE_OFF;
+          ring_uid++;
+          while (ring_lock) begin
+            @(posedge clk_ring);
+          end
+          ring_lock = 1'b1;
+          ring_send.push_back(phase_request);
+          while (ring_send.size() > 0) begin
+            @(posedge clk_core);
+          end
+          wait_cycles(offset);
+          core_reset_start = cyc;
+          core_reset_assert();
+          wait_cycles(4);
+          core_reset_release();
+          while (!ring_status.exists(phase_request.uid)) begin
+            @(posedge clk_ring);
+          end
+          if (ring_status[phase_request.uid] != STATUS_OK &&
+              ring_status[phase_request.uid] != STATUS_UNAVAILABLE) begin
+            fail($sformatf("CTRL write %0d cycles before a core reset answered status %0d", offset,
+                           ring_status[phase_request.uid]));
+          end
+          ring_status.delete(phase_request.uid);
+          ring_rdata.delete(phase_request.uid);
+          ring_lock = 1'b0;
+          wait_core_ready();
+          reg_expect(REG_CTRL, 32'd0, '1);
+          configure(1'b1);
+        end
+
+        // a write of the bit just after a core reset is answered UNAVAILABLE and lost
+        walk_cache_off(1'b1);
+        core_reset_start = cyc;
+        core_reset_assert();
+        wait_cycles(4);
+        core_reset_release();
+        ring_access(1'b1, REG_CTRL, CTRL_CACHE_OFF, status, value);
+        if (status != STATUS_UNAVAILABLE) begin
+          fail($sformatf("CTRL write just after a core reset answered %0d, expected UNAVAILABLE", status));
+        end
+        wait_core_ready();
+        reg_expect(REG_CTRL, 32'd0, '1);
+        configure(1'b1);
+        probe_pair(4, 1'b0, "after a core reset with a write of the bit lost");
+
+        // ring resets in traffic with the bit set
+        walk_cache_off(1'b1);
+        ing_bready_pct = 85;
+        egr_wready_pct = 85;
+        background_finished = 1'b0;
+        fork
+          begin
+            background_writes(600);
+            background_finished = 1'b1;
+          end
+        join_none
+        for (int delay = 0; delay < 24; delay += 3) begin
+          ring_reset_case(delay, 4 + delay % 3, 1'b0);
+        end
+        for (int delay = 1; delay < 24; delay += 4) begin
+          ring_reset_case(delay, 4, 1'b1);
+        end
+        while (!background_finished) begin
+          @(posedge clk_core);
+        end
+        quiesce(40000);
+        reg_expect(REG_CTRL, CTRL_CACHE_OFF, '1);
+        probe_pair(-1, 1'b1, "after ring resets with the bit set");
+
+        // walks during a long ring reset keep the bit
+        @(negedge clk_ring);
+        rst_ring_n = 1'b0;
+        ring_link_reset = 1'b1;
+        probe_pair(-1, 1'b1, "during a ring reset with the bit set");
+        @(negedge clk_ring);
+        rst_ring_n = 1'b1;
+        ring_link_reset = 1'b0;
+        reg_expect(REG_CTRL, CTRL_CACHE_OFF, '1);
+
+        // ring reset at each phase of a write of CTRL
+        for (int delay = 0; delay < 24; delay += 2) begin
+          ring_reset_ctrl_case(delay, cfg_walk_cache_off ? CTRL_CACHE_ON : CTRL_CACHE_OFF);
+        end
+        walk_cache_off(1'b0);
+        ing_bready_pct = 100;
+        egr_wready_pct = 100;
+        $display("walk cache resets: %0d writes checked read by read, CTRL writes cut by a ring reset %0d kept and %0d lost",
+                 walks_checked, ctrl_writes_kept, ctrl_writes_lost);
+      end
+    join
+  endtask
+
   // main sequence
 
   initial begin
@@ -3843,6 +4954,8 @@
       "core_reset": max_cycles = 80000;
       "ring_reset": max_cycles = 80000;
       "counts": max_cycles = 60000;
+      "walk_cache": max_cycles = 120000;
+      "walk_cache_reset": max_cycles = 120000;
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
@@ -3876,6 +4989,8 @@
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "counts": test_counts();
+      "walk_cache": test_walk_cache();
+      "walk_cache_reset": test_walk_cache_reset();
       default: ;
     endcase
 
