diff -ru a/model/smmu_model.py b/model/smmu_model.py
--- a/model/smmu_model.py	2026-12-23 12:56:29.962262793 +0000
+++ b/model/smmu_model.py	2026-12-23 12:56:29.965676454 +0000
@@ -46,6 +46,7 @@
 PA_MASK = (1 << 48) - 1
 COUNT_MAX = (1 << 32) - 1
 TLB_SETS = 256
+WALK_CACHE_ENTRIES = 256
 
 
 def bits(value, high, low):
@@ -115,6 +116,21 @@
 
 
 @dataclass
+class WalkCacheEntry:
+    """A level-2 table or block descriptor, or a level-1 block descriptor. The region is
+    every IPA bit above the descriptor's own range, and its low eight bits index the
+    array (IPA[28:21] at level 2, IPA[37:30] at level 1)."""
+    level: int
+    slot: int
+    region: int
+    descriptor: int
+
+    @staticmethod
+    def region_of(ipa, level):
+        return ipa >> (PAGE_BITS + 9 * (3 - level))
+
+
+@dataclass
 class Write:
     number: int
     sid: int
@@ -212,6 +228,7 @@
 
     def reset(self):
         self.enable = False
+        self.walk_cache_off = False
         self.strtab_base = 0
         self.strtab_size = 0
         self.fault_record = None
@@ -221,6 +238,8 @@
         self.inject_single = False
         self.inject_double = False
         self.contexts = {}
+        self.slot_vmids = {}
+        self.walk_cache = [None] * WALK_CACHE_ENTRIES
         self.tlb = [[None, None] for _ in range(TLB_SETS)]
         self.lru = [0] * TLB_SETS
         self.tracker = deque()
@@ -237,6 +256,7 @@
         data &= COUNT_MAX
         if address == REG_CTRL:
             self.enable = bool(data & 1)
+            self.walk_cache_off = bool(data & 2)
         elif address == REG_STRTAB_BASE_LO:
             self.strtab_base = (self.strtab_base & ~0xFFFFFFFF) | (data & ~0xF)
         elif address == REG_STRTAB_BASE_HI:
@@ -266,7 +286,7 @@
     def read_register(self, address):
         record = self.fault_record
         if address == REG_CTRL:
-            value = int(self.enable)
+            value = int(self.enable) | (int(self.walk_cache_off) << 1)
         elif address == REG_STATUS:
             value = 1 | (int(not self.tracker) << 1) | (int(record is not None) << 2)
         elif address == REG_STRTAB_BASE_LO:
@@ -319,16 +339,46 @@
         if not context.valid:
             return None, FAULT_STREAM_DISABLED
         self.contexts[sid] = context
+
+        # a slot given to another VMID must not reach the old VMID's tables
+        if self.slot_vmids.get(context.slot, context.vmid) != context.vmid:
+            self.walk_cache = [None] * WALK_CACHE_ENTRIES
+        self.slot_vmids[context.slot] = context.vmid
         return context, FAULT_NONE
 
+    def walk_cache_lookup(self, context, ipa):
+        """A level-2 entry, else a level-1 block, at or below the start level."""
+        if self.walk_cache_off:
+            return None
+        for level in (2, 1):
+            if level < context.start_level:
+                continue
+            region = WalkCacheEntry.region_of(ipa, level)
+            entry = self.walk_cache[region % WALK_CACHE_ENTRIES]
+            if entry and (entry.level, entry.slot, entry.region) == (level, context.slot, region):
+                return entry
+        return None
+
     def walk(self, context, ipa):
         """Returns (fault, pa_page, level)."""
         table = context.table
-        for level in range(context.start_level, 4):
-            index = bits(ipa, 47 - 9 * level, 39 - 9 * level)
-            descriptor, error = self.read(table + 8 * index)
-            if error:
-                return FAULT_EXTERNAL, None, None
+        hit = self.walk_cache_lookup(context, ipa)
+        first_level = hit.level if hit else context.start_level
+        fill = None
+        for level in range(first_level, 4):
+            if hit and level == first_level:
+                descriptor = hit.descriptor
+            else:
+                index = bits(ipa, 47 - 9 * level, 39 - 9 * level)
+                descriptor, error = self.read(table + 8 * index)
+                if error:
+                    return FAULT_EXTERNAL, None, None
+
+                # deepest level-2 entry or level-1 block read
+                if level == 2 or (level == 1 and not descriptor & 2):
+                    fill = WalkCacheEntry(level, context.slot, WalkCacheEntry.region_of(ipa, level),
+                                          descriptor)
+
             if not descriptor & 1:
                 return FAULT_TRANSLATION, None, None
             if bits(descriptor, 51, 48):
@@ -346,6 +396,8 @@
                 return FAULT_PERMISSION, None, None
             offset_mask = (1 << (12 + 9 * (3 - level))) - 1
             pa = (address & ~offset_mask) | (ipa & offset_mask)
+            if fill:
+                self.walk_cache[fill.region % WALK_CACHE_ENTRIES] = fill
             return FAULT_NONE, pa >> PAGE_BITS, level
         raise AssertionError("walk ran past level 3")
 
@@ -440,6 +492,7 @@
             self.syncs.append(Sync(tag, vmid, waiting))
             self.release_syncs()
             return
+        self.walk_cache = [None] * WALK_CACHE_ENTRIES
         for index in range(TLB_SETS):
             for way in range(2):
                 entry = self.tlb[index][way]
diff -ru a/model/test_smmu_model.py b/model/test_smmu_model.py
--- a/model/test_smmu_model.py	2026-12-23 12:56:29.962361398 +0000
+++ b/model/test_smmu_model.py	2026-12-23 12:56:29.965770431 +0000
@@ -8,18 +8,26 @@
     INV_OP_VMID, INV_OP_VMID_ADDR, REG_CTRL, REG_CTX_INV, REG_ECC_CORRECTED, REG_ECC_INJECT,
     REG_ECC_UNCORRECTED, REG_FAULT_ADDR_LO, REG_FAULT_COUNT, REG_FAULT_STATUS, REG_ID,
     REG_STRTAB_BASE_HI, REG_STRTAB_BASE_LO, REG_STRTAB_SIZE, RESP_OKAY, RESP_SLVERR,
-    STATUS_BAD_ADDRESS, Context, Memory, SmmuModel, TableBuilder)
+    STATUS_BAD_ADDRESS, STATUS_OK, Context, Memory, SmmuModel, TableBuilder)
 
 STRTAB = 0x1_0000_0000
 TABLES = 0x2_0000_0000
 BEAT = [(0x1234, (1 << 64) - 1)]
 
+# eight pages under one level-3 table, then eight pages of one 2 MB block
+TABLE_PAGES = [(0x12_3440_0000 + 0x1000 * page, 0x7_0000_0000 + 0x1000 * page) for page in range(8)]
+BLOCK_PAGES = [(0x12_3460_0000 + 0x1000 * page, 0x8_0020_0000 + 0x1000 * page) for page in range(8)]
+GIGA_PAGES = [(0x12_8000_0000 + 0x1000 * page, 0x9_4000_0000 + 0x1000 * page) for page in range(8)]
+
 
 class ModelTest(unittest.TestCase):
 
     def setUp(self):
         self.memory = Memory()
         self.model = SmmuModel(self.memory)
+        self.configure()
+
+    def configure(self):
         self.model.write_register(REG_STRTAB_BASE_LO, STRTAB & 0xFFFFFFFF)
         self.model.write_register(REG_STRTAB_BASE_HI, STRTAB >> 32)
         self.model.write_register(REG_STRTAB_SIZE, 8)
@@ -59,8 +67,9 @@
         for offset in (0x0, 0x1000, 0x1F_F000):
             write, egress = self.send(1, 0x4020_0000 + offset + 0x10)
             self.assertEqual(egress[0].addr, 0x8_0060_0010 + offset)
-        # blocks are cached one 4 KB page at a time, so three walks
-        self.assertEqual(self.model.walk_reads, 1 + 3 * 2)
+        # three walks, since the TLB holds blocks as 4 KB pages, but the later two take the
+        # block from the walk cache
+        self.assertEqual(self.model.walk_reads, 1 + 2)
 
     def test_faults(self):
         tables = self.stream(2, vmid=7, slot=2, start_level=1)
@@ -196,6 +205,91 @@
                           egress.cache, egress.prot), (3, 0x7040, 3, 5, 2, 3, 1))
         self.assertEqual(egress.beats, beats)
 
+    def walk_cache_stream(self):
+        """Stream 10 at start level 0, its context cached, its TLB entries and the walk
+        cache removed."""
+        tables = self.stream(10, vmid=20, slot=10, start_level=0)
+        for ipa, pa in TABLE_PAGES:
+            tables.map(ipa, pa)
+        tables.map(BLOCK_PAGES[0][0], BLOCK_PAGES[0][1], level=2)
+        tables.map(GIGA_PAGES[0][0], GIGA_PAGES[0][1], level=1)
+        self.send(10, TABLE_PAGES[0][0])
+        self.model.message(INV_OP_VMID, vmid=20)
+
+    def reads(self, pages, sid=10):
+        """Reads made by one write to each page, with every translation checked."""
+        before = self.model.walk_reads
+        for ipa, pa in pages:
+            write, egress = self.send(sid, ipa | 0x40)
+            self.assertEqual(write.fault, FAULT_NONE)
+            self.assertEqual(egress[0].addr, pa | 0x40)
+        return self.model.walk_reads - before
+
+    def test_walk_cache_off_register(self):
+        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0b01))
+        self.model.write_register(REG_CTRL, 0xFFFF_FFFF)
+        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0b11))
+        self.model.write_register(REG_CTRL, 0b10)
+        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0b10))
+        self.model.reset()
+        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0))
+
+    def test_walk_cache_on_reads(self):
+        self.walk_cache_stream()
+        self.assertEqual(self.reads(TABLE_PAGES + BLOCK_PAGES + GIGA_PAGES), 4 + 7 * 1 + 3 + 7 * 0 + 2 + 7 * 0)
+
+    def test_walk_cache_off_reads(self):
+        self.walk_cache_stream()
+        self.model.write_register(REG_CTRL, 0b11)
+        self.assertEqual(self.reads(TABLE_PAGES + BLOCK_PAGES + GIGA_PAGES), 8 * 4 + 8 * 3 + 8 * 2)
+
+    def test_walk_cache_filled_while_off(self):
+        self.walk_cache_stream()
+        self.model.write_register(REG_CTRL, 0b11)
+        self.assertEqual(self.reads(TABLE_PAGES[:2] + BLOCK_PAGES[:2]), 2 * 4 + 2 * 3)
+        self.model.write_register(REG_CTRL, 0b01)
+        self.assertEqual(self.reads(TABLE_PAGES[2:] + BLOCK_PAGES[2:]), 6 * 1 + 6 * 0)
+
+    def test_1gb_block_filled_while_off(self):
+        tables = self.stream(12, vmid=22, slot=12, start_level=0)
+        tables.map(0x40_0000_0000, 0x1_4000_0000, level=1)
+        pages = [(0x40_0000_0000 + offset, 0x1_4000_0000 + offset)
+                 for offset in (0x0, 0x1000, 0x3FFF_F000)]
+        self.model.write_register(REG_CTRL, 0b11)
+        self.assertEqual(self.reads(pages[:2], sid=12), 1 + 2 * 2)
+        self.model.write_register(REG_CTRL, 0b01)
+        self.assertEqual(self.reads(pages[2:], sid=12), 0)
+
+    def test_invalidation_with_walk_cache_off(self):
+        # every invalidation empties the walk cache, whatever its VMID and address
+        for op in (INV_OP_VMID, INV_OP_VMID_ADDR, INV_OP_ALL):
+            with self.subTest(op=op):
+                self.walk_cache_stream()
+                self.model.write_register(REG_CTRL, 0b11)
+                self.reads(TABLE_PAGES[1:2] + BLOCK_PAGES[1:2])
+                self.model.message(op, vmid=99, addr=0x5)
+                self.model.write_register(REG_CTRL, 0b01)
+                self.assertEqual(self.reads(TABLE_PAGES[2:3] + BLOCK_PAGES[2:3]), 4 + 3)
+
+    def test_core_reset_clears_walk_cache_off(self):
+        self.walk_cache_stream()
+        self.model.write_register(REG_CTRL, 0b11)
+        self.reads(TABLE_PAGES[1:2])
+        self.model.reset()
+        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0))
+
+        # context read again, then a walk cache that starts empty and is used
+        self.configure()
+        self.assertEqual(self.reads(TABLE_PAGES[2:3]), 1 + 4)
+        self.assertEqual(self.reads(TABLE_PAGES[3:4]), 1)
+
+    def test_slot_given_to_new_vmid(self):
+        self.walk_cache_stream()
+        self.reads(TABLE_PAGES[1:2])
+        tables = self.stream(11, vmid=21, slot=10, start_level=0)
+        tables.map(TABLE_PAGES[2][0], 0x9_0000_0000)
+        self.assertEqual(self.reads([(TABLE_PAGES[2][0], 0x9_0000_0000)], sid=11), 1 + 4)
+
     def test_registers(self):
         self.assertEqual(self.model.read_register(REG_ID)[1], 0x534D5701)
         self.assertEqual(self.model.read_register(REG_STRTAB_BASE_HI)[1], STRTAB >> 32)
