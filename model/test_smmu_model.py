"""Self-test of the smmu_write reference model."""

import unittest

from smmu_model import (
    FAULT_ACCESS_FLAG, FAULT_ADDRESS_SIZE, FAULT_EXTERNAL, FAULT_NONE, FAULT_PERMISSION,
    FAULT_STREAM_DISABLED, FAULT_STREAM_RANGE, FAULT_TRANSLATION, INV_OP_ALL, INV_OP_SYNC,
    INV_OP_VMID, INV_OP_VMID_ADDR, REG_CTRL, REG_CTX_INV, REG_ECC_CORRECTED, REG_ECC_INJECT,
    REG_ECC_UNCORRECTED, REG_FAULT_ADDR_LO, REG_FAULT_COUNT, REG_FAULT_STATUS, REG_ID,
    REG_STRTAB_BASE_HI, REG_STRTAB_BASE_LO, REG_STRTAB_SIZE, RESP_OKAY, RESP_SLVERR,
    STATUS_BAD_ADDRESS, STATUS_OK, Context, Memory, SmmuModel, TableBuilder, stored_error)

STRTAB = 0x1_0000_0000
TABLES = 0x2_0000_0000
BEAT = [(0x1234, (1 << 64) - 1)]

# eight pages under one level-3 table, then eight pages of one 2 MB block
TABLE_PAGES = [(0x12_3440_0000 + 0x1000 * page, 0x7_0000_0000 + 0x1000 * page) for page in range(8)]
BLOCK_PAGES = [(0x12_3460_0000 + 0x1000 * page, 0x8_0020_0000 + 0x1000 * page) for page in range(8)]
GIGA_PAGES = [(0x12_8000_0000 + 0x1000 * page, 0x9_4000_0000 + 0x1000 * page) for page in range(8)]


class ModelTest(unittest.TestCase):

    def setUp(self):
        self.memory = Memory()
        self.model = SmmuModel(self.memory)
        self.configure()

    def configure(self):
        self.model.write_register(REG_STRTAB_BASE_LO, STRTAB & 0xFFFFFFFF)
        self.model.write_register(REG_STRTAB_BASE_HI, STRTAB >> 32)
        self.model.write_register(REG_STRTAB_SIZE, 8)
        self.model.write_register(REG_CTRL, 1)

    def stream(self, sid, vmid, slot, start_level, pool=None, valid=True):
        tables = TableBuilder(self.memory, pool or TABLES + (sid << 24), start_level)
        context = Context(valid, slot, vmid, start_level, tables.root)
        self.memory.write128(STRTAB + 16 * sid, context.encode())
        return tables

    def send(self, sid, addr, id=1):
        write = self.model.write(sid, id, addr, BEAT)
        return write, self.model.take_egress()

    def test_walk_at_each_start_level(self):
        for level in range(4):
            with self.subTest(start_level=level):
                tables = self.stream(level, vmid=10 + level, slot=level, start_level=level)
                ipa = 0x1_2345_6000 >> (9 * level) & ~0xFFF
                tables.map(ipa, 0xABCD_E000)
                reads_before = self.model.walk_reads
                write, egress = self.send(level, ipa | 0x40)
                self.assertEqual(write.fault, FAULT_NONE)
                self.assertEqual(egress[0].addr, 0xABCD_E040)
                self.assertEqual(self.model.walk_reads - reads_before, 1 + 4 - level)

                # second write hits the TLB
                reads_before = self.model.walk_reads
                write, egress = self.send(level, ipa | 0x80)
                self.assertEqual(egress[0].addr, 0xABCD_E080)
                self.assertEqual(self.model.walk_reads, reads_before)

    def test_2mb_block(self):
        tables = self.stream(1, vmid=5, slot=1, start_level=1)
        tables.map(0x4020_0000, 0x8_0060_0000, level=2)
        for offset in (0x0, 0x1000, 0x1F_F000):
            write, egress = self.send(1, 0x4020_0000 + offset + 0x10)
            self.assertEqual(egress[0].addr, 0x8_0060_0010 + offset)
        # three walks, since the TLB holds blocks as 4 KB pages, but the later two take the
        # block from the walk cache
        self.assertEqual(self.model.walk_reads, 1 + 2)

    def test_faults(self):
        tables = self.stream(2, vmid=7, slot=2, start_level=1)
        tables.map(0x1000, 0x9000, access=False)
        tables.map(0x2000, 0x9000, write=False)
        tables.map(0x3000, 0x9000, valid=False)
        tables.map(0x4000, 0x9000, high=1)
        tables.map(0x6000, 0x9000)
        self.memory.error_beats.add(tables.slot_address(0x6000, 3) & ~0xF)
        self.stream(3, vmid=8, slot=3, start_level=0, valid=False)
        cases = [
            (2, 0x1000, FAULT_ACCESS_FLAG),
            (2, 0x2000, FAULT_PERMISSION),
            (2, 0x3000, FAULT_TRANSLATION),
            (2, 0x4000, FAULT_ADDRESS_SIZE),
            (2, 0x80_0000_0000, FAULT_ADDRESS_SIZE),
            (2, 0x6000, FAULT_EXTERNAL),
            (3, 0x1000, FAULT_STREAM_DISABLED),
            (300, 0x1000, FAULT_STREAM_RANGE),
        ]
        for sid, addr, fault in cases:
            with self.subTest(fault=fault, addr=hex(addr)):
                write, egress = self.send(sid, addr, id=fault)
                self.assertEqual(write.fault, fault)
                self.assertEqual(egress, [])
                self.assertEqual(self.model.ingress_b(), [(fault, RESP_SLVERR)])

        # the record keeps the first fault, the count takes them all
        status, value = self.model.read_register(REG_FAULT_STATUS)
        self.assertEqual(value, 1 | (FAULT_ACCESS_FLAG << 1) | (FAULT_ACCESS_FLAG << 8) | (2 << 16))
        self.assertEqual(self.model.read_register(REG_FAULT_ADDR_LO)[1], 0x1000)
        self.assertEqual(self.model.read_register(REG_FAULT_COUNT)[1], len(cases))

        self.model.write_register(REG_CTRL, 0)
        write, egress = self.send(2, 0x5000)
        self.assertEqual(write.fault, FAULT_STREAM_DISABLED)

    def test_invalidate_then_sync(self):
        tables = self.stream(4, vmid=9, slot=4, start_level=1)
        tables.map(0x7000, 0x1_0000)
        write, egress = self.send(4, 0x7000, id=3)

        # the mapping moves while the first write is still out
        tables.map(0x7000, 0x2_0000)
        self.model.message(INV_OP_VMID_ADDR, vmid=9, addr=0x7)
        self.model.message(INV_OP_SYNC, vmid=9, tag=5)
        self.assertEqual(self.model.take_acks(), [])
        self.model.egress_b(3, RESP_OKAY)
        self.assertEqual(self.model.take_acks(), [5])
        self.assertEqual(self.model.ingress_b(), [(3, RESP_OKAY)])

        write, egress = self.send(4, 0x7000)
        self.assertEqual(egress[0].addr, 0x2_0000)

        # with nothing outstanding a sync is acknowledged at once
        self.model.egress_b(1)
        self.model.message(INV_OP_SYNC, vmid=9, tag=6)
        self.assertEqual(self.model.take_acks(), [6])

    def test_address_invalidation_clears_whole_block(self):
        tables = self.stream(5, vmid=11, slot=5, start_level=1)
        tables.map(0x60_0000, 0x4_0000_0000, level=2)
        for page in range(3):
            self.send(5, 0x60_0000 + 0x1000 * page)
            self.model.egress_b(1)
        tables.map(0x60_0000, 0x5_0000_0000, level=2)
        self.model.message(INV_OP_VMID_ADDR, vmid=11, addr=0x601)
        for page in range(3):
            write, egress = self.send(5, 0x60_0000 + 0x1000 * page)
            self.assertEqual(egress[0].addr, 0x5_0000_0000 + 0x1000 * page)

    def test_vmid_and_all_invalidation(self):
        tables = self.stream(6, vmid=12, slot=6, start_level=2)
        tables.map(0x1000, 0x3000)
        self.send(6, 0x1000)
        reads = self.model.walk_reads
        self.model.message(INV_OP_VMID, vmid=13)
        self.send(6, 0x1000)
        self.assertEqual(self.model.walk_reads, reads)
        self.model.message(INV_OP_VMID, vmid=12)
        self.send(6, 0x1000)
        self.assertEqual(self.model.walk_reads, reads + 2)
        self.model.message(INV_OP_ALL)
        self.send(6, 0x1000)
        self.assertEqual(self.model.walk_reads, reads + 4)

    def test_context_invalidation(self):
        tables = self.stream(7, vmid=14, slot=7, start_level=2)
        tables.map(0x1000, 0x3000)
        self.send(7, 0x1000)
        self.stream(7, vmid=14, slot=7, start_level=2, valid=False)
        write, egress = self.send(7, 0x1000)
        self.assertEqual(write.fault, FAULT_NONE)
        self.model.write_register(REG_CTX_INV, 7)
        write, egress = self.send(7, 0x1000)
        self.assertEqual(write.fault, FAULT_STREAM_DISABLED)

    def test_ecc_injection(self):
        tables = self.stream(8, vmid=15, slot=8, start_level=2)
        tables.map(0x1000, 0x3000)
        self.model.write_register(REG_ECC_INJECT, 1)
        write, egress = self.send(8, 0x1000, id=2)
        self.assertEqual(egress[0].beats, BEAT)
        self.model.write_register(REG_ECC_INJECT, 2)
        write, egress = self.send(8, 0x1000, id=4)
        self.assertEqual(egress[0].beats[0][1], 0)
        self.model.egress_b(2)
        self.model.egress_b(4)
        self.assertEqual(self.model.ingress_b(), [(2, RESP_OKAY), (4, RESP_SLVERR)])
        self.assertEqual(self.model.read_register(REG_ECC_CORRECTED)[1], 1)
        self.assertEqual(self.model.read_register(REG_ECC_UNCORRECTED)[1], 1)

    def test_stored_errors(self):
        self.assertEqual(stored_error([17]), ('corrected', set()))
        self.assertEqual(stored_error([79]), ('corrected', set()))
        self.assertEqual(stored_error([5, 6]), ('uncorrectable', {5, 6}))
        self.assertEqual(stored_error([0, 1, 4]), ('corrected', {0, 1, 4, 10}))
        self.assertEqual(stored_error([0, 1, 2]), ('corrected', {0, 1, 2}))
        self.assertEqual(stored_error([40, 50, 60]), ('uncorrectable', {40, 50, 60}))
        self.assertEqual(stored_error([0, 1, 2, 3])[0], 'uncorrectable')
        self.assertEqual(stored_error([0, 1, 2, 79]), ('unseen', {0, 1, 2}))
        self.assertEqual(stored_error([0, 1, 3, 72]), ('unseen', {0, 1, 3}))

    def test_responses_in_order_with_out_of_order_b(self):
        tables = self.stream(9, vmid=16, slot=9, start_level=2)
        tables.map(0x1000, 0x3000)
        self.send(9, 0x1000, id=1)
        self.send(9, 0x1000, id=2)
        self.send(9, 0x1000, id=1)
        self.model.egress_b(2)
        self.assertEqual(self.model.ingress_b(), [])
        self.model.egress_b(1, RESP_SLVERR)
        self.assertEqual(self.model.ingress_b(), [(1, RESP_SLVERR), (2, RESP_OKAY)])
        self.model.egress_b(1)
        self.assertEqual(self.model.ingress_b(), [(1, RESP_OKAY)])

    def test_egress_carries_the_write(self):
        tables = self.stream(10, vmid=17, slot=10, start_level=2)
        tables.map(0x5000, 0x7000)
        beats = [(number, (1 << 64) - 1) for number in range(4)]
        self.model.write(10, 3, 0x5040, beats, size=5, burst=2, cache=3, prot=1)
        [egress] = self.model.take_egress()
        self.assertEqual((egress.id, egress.addr, egress.len, egress.size, egress.burst,
                          egress.cache, egress.prot), (3, 0x7040, 3, 5, 2, 3, 1))
        self.assertEqual(egress.beats, beats)

    def walk_cache_stream(self):
        """Stream 10 at start level 0, its context cached, its TLB entries and the walk
        cache removed."""
        tables = self.stream(10, vmid=20, slot=10, start_level=0)
        for ipa, pa in TABLE_PAGES:
            tables.map(ipa, pa)
        tables.map(BLOCK_PAGES[0][0], BLOCK_PAGES[0][1], level=2)
        tables.map(GIGA_PAGES[0][0], GIGA_PAGES[0][1], level=1)
        self.send(10, TABLE_PAGES[0][0])
        self.model.message(INV_OP_VMID, vmid=20)

    def reads(self, pages, sid=10):
        """Reads made by one write to each page, with every translation checked."""
        before = self.model.walk_reads
        for ipa, pa in pages:
            write, egress = self.send(sid, ipa | 0x40)
            self.assertEqual(write.fault, FAULT_NONE)
            self.assertEqual(egress[0].addr, pa | 0x40)
        return self.model.walk_reads - before

    def test_walk_cache_off_register(self):
        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0b01))
        self.model.write_register(REG_CTRL, 0xFFFF_FFFF)
        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0b11))
        self.model.write_register(REG_CTRL, 0b10)
        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0b10))
        self.model.reset()
        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0))

    def test_walk_cache_on_reads(self):
        self.walk_cache_stream()
        self.assertEqual(self.reads(TABLE_PAGES + BLOCK_PAGES + GIGA_PAGES), 4 + 7 * 1 + 3 + 7 * 0 + 2 + 7 * 0)

    def test_walk_cache_off_reads(self):
        self.walk_cache_stream()
        self.model.write_register(REG_CTRL, 0b11)
        self.assertEqual(self.reads(TABLE_PAGES + BLOCK_PAGES + GIGA_PAGES), 8 * 4 + 8 * 3 + 8 * 2)

    def test_walk_cache_filled_while_off(self):
        self.walk_cache_stream()
        self.model.write_register(REG_CTRL, 0b11)
        self.assertEqual(self.reads(TABLE_PAGES[:2] + BLOCK_PAGES[:2]), 2 * 4 + 2 * 3)
        self.model.write_register(REG_CTRL, 0b01)
        self.assertEqual(self.reads(TABLE_PAGES[2:] + BLOCK_PAGES[2:]), 6 * 1 + 6 * 0)

    def test_1gb_block_filled_while_off(self):
        tables = self.stream(12, vmid=22, slot=12, start_level=0)
        tables.map(0x40_0000_0000, 0x1_4000_0000, level=1)
        pages = [(0x40_0000_0000 + offset, 0x1_4000_0000 + offset)
                 for offset in (0x0, 0x1000, 0x3FFF_F000)]
        self.model.write_register(REG_CTRL, 0b11)
        self.assertEqual(self.reads(pages[:2], sid=12), 1 + 2 * 2)
        self.model.write_register(REG_CTRL, 0b01)
        self.assertEqual(self.reads(pages[2:], sid=12), 0)

    def test_invalidation_with_walk_cache_off(self):
        # every invalidation empties the walk cache, whatever its VMID and address
        for op in (INV_OP_VMID, INV_OP_VMID_ADDR, INV_OP_ALL):
            with self.subTest(op=op):
                self.walk_cache_stream()
                self.model.write_register(REG_CTRL, 0b11)
                self.reads(TABLE_PAGES[1:2] + BLOCK_PAGES[1:2])
                self.model.message(op, vmid=99, addr=0x5)
                self.model.write_register(REG_CTRL, 0b01)
                self.assertEqual(self.reads(TABLE_PAGES[2:3] + BLOCK_PAGES[2:3]), 4 + 3)

    def test_core_reset_clears_walk_cache_off(self):
        self.walk_cache_stream()
        self.model.write_register(REG_CTRL, 0b11)
        self.reads(TABLE_PAGES[1:2])
        self.model.reset()
        self.assertEqual(self.model.read_register(REG_CTRL), (STATUS_OK, 0))

        # context read again, then a walk cache that starts empty and is used
        self.configure()
        self.assertEqual(self.reads(TABLE_PAGES[2:3]), 1 + 4)
        self.assertEqual(self.reads(TABLE_PAGES[3:4]), 1)

    def test_slot_given_to_new_vmid(self):
        self.walk_cache_stream()
        self.reads(TABLE_PAGES[1:2])
        tables = self.stream(11, vmid=21, slot=10, start_level=0)
        tables.map(TABLE_PAGES[2][0], 0x9_0000_0000)
        self.assertEqual(self.reads([(TABLE_PAGES[2][0], 0x9_0000_0000)], sid=11), 1 + 4)

    def test_registers(self):
        self.assertEqual(self.model.read_register(REG_ID)[1], 0x534D5701)
        self.assertEqual(self.model.read_register(REG_STRTAB_BASE_HI)[1], STRTAB >> 32)
        self.assertEqual(self.model.read_register(0x40)[0], STATUS_BAD_ADDRESS)
        self.assertEqual(self.model.write_register(0x40, 0), STATUS_BAD_ADDRESS)
        self.assertEqual(self.model.read_register(REG_CTX_INV)[1], 0)


if __name__ == "__main__":
    unittest.main()
