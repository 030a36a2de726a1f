"""Transaction-level reference model of smmu_write."""

from collections import deque
from dataclasses import dataclass, field

# fault types, as in the fault record register
FAULT_NONE = 0
FAULT_STREAM_RANGE = 1
FAULT_STREAM_DISABLED = 2
FAULT_TRANSLATION = 3
FAULT_ACCESS_FLAG = 4
FAULT_PERMISSION = 5
FAULT_ADDRESS_SIZE = 6
FAULT_EXTERNAL = 7

# invalidation message operations
INV_OP_VMID = 0
INV_OP_VMID_ADDR = 1
INV_OP_SYNC = 2
INV_OP_ALL = 3

RESP_OKAY = 0
RESP_SLVERR = 2

STATUS_OK = 0
STATUS_BAD_ADDRESS = 2

# register word addresses
REG_CTRL = 0x00
REG_STATUS = 0x01
REG_STRTAB_BASE_LO = 0x02
REG_STRTAB_BASE_HI = 0x03
REG_STRTAB_SIZE = 0x04
REG_CTX_INV = 0x05
REG_FAULT_STATUS = 0x06
REG_FAULT_ADDR_LO = 0x07
REG_FAULT_ADDR_HI = 0x08
REG_FAULT_COUNT = 0x09
REG_ECC_CORRECTED = 0x0A
REG_ECC_UNCORRECTED = 0x0B
REG_ECC_INJECT = 0x0C
REG_ID = 0x0D
ID_VALUE = 0x534D5701

PAGE_BITS = 12
PA_MASK = (1 << 48) - 1
COUNT_MAX = (1 << 32) - 1
TLB_SETS = 256
WALK_CACHE_ENTRIES = 256


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# Hamming positions of the 80 codeword bits: payload bits at the numbers from 3
# up that are not powers of two, check bit 72 + j at 2**j, overall parity at 0
CODE_POSITIONS = ([n for n in range(3, 128) if n & (n - 1)][:72]
                  + [1 << check for check in range(7)] + [0])


def stored_error(flipped):
    """Outcome of errors at the given codeword bits: (kind, payload bits that
    leave wrong), where kind is 'corrected', 'uncorrectable' or 'unseen'."""
    syndrome = 0
    for bit in flipped:
        syndrome ^= CODE_POSITIONS[bit]
    wrong = {bit for bit in flipped if bit < 72}
    if len(flipped) % 2 == 0:
        return ('uncorrectable' if syndrome else 'unseen'), wrong
    if syndrome > CODE_POSITIONS[71]:
        return 'uncorrectable', wrong
    if syndrome in CODE_POSITIONS[:72]:
        wrong ^= {CODE_POSITIONS.index(syndrome)}
    return 'corrected', wrong


class Memory:
    """Sparse byte-addressed memory behind the read master."""

    def __init__(self):
        self.words = {}
        self.error_beats = set()

    def write64(self, address, value):
        assert address % 8 == 0
        self.words[address] = value & ((1 << 64) - 1)

    def read64(self, address):
        return self.words.get(address, 0)

    def write128(self, address, value):
        self.write64(address, value)
        self.write64(address + 8, value >> 64)

    def read_beat(self, address):
        """One 16-byte read master beat: (data, error)."""
        base = address & ~0xF
        data = self.read64(base) | (self.read64(base + 8) << 64)
        return data, base in self.error_beats


@dataclass
class Context:
    valid: bool
    slot: int
    vmid: int
    start_level: int
    table: int

    @staticmethod
    def decode(word):
        return Context(valid=bool(word & 1),
                       slot=bits(word, 13, 8),
                       vmid=bits(word, 31, 16),
                       start_level=bits(word, 33, 32),
                       table=bits(word, 111, 76) << PAGE_BITS)

    def encode(self):
        return (int(self.valid)
                | (self.slot << 8)
                | (self.vmid << 16)
                | (self.start_level << 32)
                | ((self.table >> PAGE_BITS) << 76))


@dataclass
class TlbEntry:
    vmid: int
    page: int
    pa_page: int
    level: int

    def matches(self, vmid, page):
        # a block entry matches every page of its block
        shift = 9 * (3 - self.level)
        return self.vmid == vmid and (self.page >> shift) == (page >> shift)


@dataclass
class WalkCacheEntry:
    """A level-2 table or block descriptor, or a level-1 block descriptor. The region is
    every IPA bit above the descriptor's own range, and its low eight bits index the
    array (IPA[28:21] at level 2, IPA[37:30] at level 1)."""
    level: int
    slot: int
    region: int
    descriptor: int

    @staticmethod
    def region_of(ipa, level):
        return ipa >> (PAGE_BITS + 9 * (3 - level))


@dataclass
class Write:
    number: int
    sid: int
    id: int
    addr: int
    len: int
    size: int
    burst: int
    cache: int
    prot: int
    beats: list
    fault: int = FAULT_NONE
    vmid: int = None
    slot: int = None
    pa: int = None
    poisoned: bool = False
    response: int = None
    sent: bool = False
    done: bool = False


@dataclass
class EgressWrite:
    id: int
    addr: int
    len: int
    size: int
    burst: int
    cache: int
    prot: int
    beats: list


@dataclass
class Fault:
    type: int
    id: int
    sid: int
    addr: int


@dataclass
class Sync:
    tag: int
    vmid: int
    waiting_for: set = field(default_factory=set)


class TableBuilder:
    """Builds stage-2 tables at 4 KB granule in a Memory, allocating tables from a pool."""

    def __init__(self, memory, pool_base, start_level):
        self.memory = memory
        self.next_table = pool_base
        self.start_level = start_level
        self.root = self.new_table()

    def new_table(self):
        table = self.next_table
        self.next_table += 1 << PAGE_BITS
        return table

    @staticmethod
    def leaf(pa, level, write=True, access=True, valid=True, high=0):
        kind = 1 if level == 3 else 0
        return (int(valid) | (kind << 1) | (int(write) << 7) | (int(access) << 10)
                | (pa & ~0xFFF & PA_MASK) | (high << 48))

    def slot_address(self, ipa, level):
        table = self.root
        for walk_level in range(self.start_level, level):
            address = table + 8 * bits(ipa, 47 - 9 * walk_level, 39 - 9 * walk_level)
            descriptor = self.memory.read64(address)
            if not descriptor & 1:
                next_table = self.new_table()
                self.memory.write64(address, next_table | 0b11)
                descriptor = next_table | 0b11
            table = bits(descriptor, 47, 12) << PAGE_BITS
        return table + 8 * bits(ipa, 47 - 9 * level, 39 - 9 * level)

    def map(self, ipa, pa, level=3, **flags):
        self.memory.write64(self.slot_address(ipa, level), self.leaf(pa, level, **flags))

    def set_descriptor(self, ipa, level, descriptor):
        self.memory.write64(self.slot_address(ipa, level), descriptor)


class SmmuModel:
    """Writes, invalidations and register accesses in, egress writes, B responses,
    faults and sync acknowledges out, in the order the block produces them."""

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.reset()

    def reset(self):
        self.enable = False
        self.walk_cache_off = False
        self.strtab_base = 0
        self.strtab_size = 0
        self.fault_record = None
        self.fault_count = 0
        self.ecc_corrected = 0
        self.ecc_uncorrected = 0
        self.inject_single = False
        self.inject_double = False
        self.contexts = {}
        self.slot_vmids = {}
        self.walk_cache = [None] * WALK_CACHE_ENTRIES
        self.tlb = [[None, None] for _ in range(TLB_SETS)]
        self.lru = [0] * TLB_SETS
        self.tracker = deque()
        self.egress = []
        self.syncs = []
        self.acks = []
        self.faults = []
        self.walk_reads = 0
        self.writes_seen = 0

    # registers

    def write_register(self, address, data):
        data &= COUNT_MAX
        if address == REG_CTRL:
            self.enable = bool(data & 1)
            self.walk_cache_off = bool(data & 2)
        elif address == REG_STRTAB_BASE_LO:
            self.strtab_base = (self.strtab_base & ~0xFFFFFFFF) | (data & ~0xF)
        elif address == REG_STRTAB_BASE_HI:
            self.strtab_base = (self.strtab_base & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
        elif address == REG_STRTAB_SIZE:
            self.strtab_size = min(data & 0x1F, 16)
        elif address == REG_CTX_INV:
            self.contexts.pop(data & 0xFFFF, None)
        elif address == REG_FAULT_STATUS:
            if data & 1:
                self.fault_record = None
        elif address == REG_FAULT_COUNT:
            self.fault_count = 0
        elif address == REG_ECC_CORRECTED:
            self.ecc_corrected = 0
        elif address == REG_ECC_UNCORRECTED:
            self.ecc_uncorrected = 0
        elif address == REG_ECC_INJECT:
            self.inject_single = bool(data & 1)
            self.inject_double = bool(data & 2)
        elif address in (REG_STATUS, REG_FAULT_ADDR_LO, REG_FAULT_ADDR_HI, REG_ID):
            pass
        else:
            return STATUS_BAD_ADDRESS
        return STATUS_OK

    def read_register(self, address):
        record = self.fault_record
        if address == REG_CTRL:
            value = int(self.enable) | (int(self.walk_cache_off) << 1)
        elif address == REG_STATUS:
            value = 1 | (int(not self.tracker) << 1) | (int(record is not None) << 2)
        elif address == REG_STRTAB_BASE_LO:
            value = self.strtab_base & 0xFFFFFFF0
        elif address == REG_STRTAB_BASE_HI:
            value = self.strtab_base >> 32
        elif address == REG_STRTAB_SIZE:
            value = self.strtab_size
        elif address in (REG_CTX_INV, REG_ECC_INJECT):
            value = 0
        elif address == REG_FAULT_STATUS:
            value = 0 if record is None else 1 | (record.type << 1) | (record.id << 8) | (record.sid << 16)
        elif address == REG_FAULT_ADDR_LO:
            value = 0 if record is None else record.addr & COUNT_MAX
        elif address == REG_FAULT_ADDR_HI:
            value = 0 if record is None else record.addr >> 32
        elif address == REG_FAULT_COUNT:
            value = self.fault_count
        elif address == REG_ECC_CORRECTED:
            value = self.ecc_corrected
        elif address == REG_ECC_UNCORRECTED:
            value = self.ecc_uncorrected
        elif address == REG_ID:
            value = ID_VALUE
        else:
            return STATUS_BAD_ADDRESS, 0
        return STATUS_OK, value

    # translation

    def read(self, address):
        self.walk_reads += 1
        data, error = self.memory.read_beat(address)
        half = data >> 64 if address & 8 else data
        return half & ((1 << 64) - 1), error

    def context(self, sid):
        if not self.enable:
            return None, FAULT_STREAM_DISABLED
        if sid >= 1 << self.strtab_size:
            return None, FAULT_STREAM_RANGE
        if sid in self.contexts:
            return self.contexts[sid], FAULT_NONE
        address = (self.strtab_base + 16 * sid) & PA_MASK
        self.walk_reads += 1
        word, error = self.memory.read_beat(address)
        if error:
            return None, FAULT_EXTERNAL
        context = Context.decode(word)
        if not context.valid:
            return None, FAULT_STREAM_DISABLED
        self.contexts[sid] = context

        # a slot given to another VMID must not reach the old VMID's tables
        if self.slot_vmids.get(context.slot, context.vmid) != context.vmid:
            self.walk_cache = [None] * WALK_CACHE_ENTRIES
        self.slot_vmids[context.slot] = context.vmid
        return context, FAULT_NONE

    def walk_cache_lookup(self, context, ipa):
        """A level-2 entry, else a level-1 block, at or below the start level."""
        if self.walk_cache_off:
            return None
        for level in (2, 1):
            if level < context.start_level:
                continue
            region = WalkCacheEntry.region_of(ipa, level)
            entry = self.walk_cache[region % WALK_CACHE_ENTRIES]
            if entry and (entry.level, entry.slot, entry.region) == (level, context.slot, region):
                return entry
        return None

    def walk(self, context, ipa):
        """Returns (fault, pa_page, level)."""
        table = context.table
        hit = self.walk_cache_lookup(context, ipa)
        first_level = hit.level if hit else context.start_level
        fill = None
        for level in range(first_level, 4):
            if hit and level == first_level:
                descriptor = hit.descriptor
            else:
                index = bits(ipa, 47 - 9 * level, 39 - 9 * level)
                descriptor, error = self.read(table + 8 * index)
                if error:
                    return FAULT_EXTERNAL, None, None

                # deepest level-2 entry or level-1 block read
                if level == 2 or (level == 1 and not descriptor & 2):
                    fill = WalkCacheEntry(level, context.slot, WalkCacheEntry.region_of(ipa, level),
                                          descriptor)

            if not descriptor & 1:
                return FAULT_TRANSLATION, None, None
            if bits(descriptor, 51, 48):
                return FAULT_ADDRESS_SIZE, None, None
            is_table = bool(descriptor & 2)
            address = bits(descriptor, 47, 12) << PAGE_BITS
            if level < 3 and is_table:
                table = address
                continue
            if level == 0 or (level == 3 and not is_table):
                return FAULT_TRANSLATION, None, None
            if not descriptor & (1 << 10):
                return FAULT_ACCESS_FLAG, None, None
            if not descriptor & (1 << 7):
                return FAULT_PERMISSION, None, None
            offset_mask = (1 << (12 + 9 * (3 - level))) - 1
            pa = (address & ~offset_mask) | (ipa & offset_mask)
            if fill:
                self.walk_cache[fill.region % WALK_CACHE_ENTRIES] = fill
            return FAULT_NONE, pa >> PAGE_BITS, level
        raise AssertionError("walk ran past level 3")

    @staticmethod
    def tlb_set(vmid, page):
        return (page & 0xFF) ^ (vmid & 0xFF)

    def tlb_lookup(self, vmid, page):
        index = self.tlb_set(vmid, page)
        for way, entry in enumerate(self.tlb[index]):
            if entry is not None and entry.vmid == vmid and entry.page == page:
                self.lru[index] = 1 - way
                return entry
        return None

    def tlb_fill(self, entry):
        index = self.tlb_set(entry.vmid, entry.page)
        ways = self.tlb[index]
        way = ways.index(None) if None in ways else self.lru[index]
        ways[way] = entry
        self.lru[index] = 1 - way

    def translate(self, write):
        context, fault = self.context(write.sid)
        if fault:
            return fault
        write.vmid = context.vmid
        write.slot = context.slot
        if write.addr >> (48 - 9 * context.start_level):
            return FAULT_ADDRESS_SIZE
        page = write.addr >> PAGE_BITS
        entry = self.tlb_lookup(context.vmid, page)
        if entry is None:
            fault, pa_page, level = self.walk(context, write.addr)
            if fault:
                return fault
            # blocks are cached as the 4 KB page that was used
            entry = TlbEntry(context.vmid, page, pa_page, level)
            self.tlb_fill(entry)
        write.pa = (entry.pa_page << PAGE_BITS) | (write.addr & 0xFFF)
        return FAULT_NONE

    # traffic in

    def write(self, sid, id, addr, beats, size=6, burst=1, cache=0, prot=0):
        """One ingress write with its beats, a list of (data, strb). Returns the tracker
        entry, whose fields show the outcome."""
        write = Write(self.writes_seen, sid, id, addr, len(beats) - 1, size, burst, cache, prot,
                      list(beats))
        self.writes_seen += 1

        # injection marks the next beat encoded, whether or not its write faults
        damage = []
        for number in range(len(write.beats)):
            if self.inject_double:
                damage.append((number, True))
            elif self.inject_single:
                damage.append((number, False))
            self.inject_single = False
            self.inject_double = False

        write.fault = self.translate(write)
        self.tracker.append(write)
        if write.fault:
            write.response = RESP_SLVERR
            write.done = True
            fault = Fault(write.fault, id, sid, addr)
            self.faults.append(fault)
            if self.fault_record is None:
                self.fault_record = fault
            self.fault_count = min(self.fault_count + 1, COUNT_MAX)
        else:
            # only beats that are sent are decoded and counted
            for number, double in damage:
                if double:
                    write.poisoned = True
                    write.beats[number] = (write.beats[number][0], 0)
                    self.ecc_uncorrected = min(self.ecc_uncorrected + 1, COUNT_MAX)
                else:
                    self.ecc_corrected = min(self.ecc_corrected + 1, COUNT_MAX)
            write.sent = True
            self.egress.append(EgressWrite(id, write.pa, write.len, size, burst, cache, prot, write.beats))
        return write

    def message(self, op, vmid=0, addr=0, tag=0):
        """One invalidation message. addr is IPA[47:12]."""
        if op == INV_OP_SYNC:
            # This is the earliest allowed acknowledge. The block may send it later, when
            # another VMID's writes share the slot or other acknowledges are due.
            waiting = {write.number for write in self.tracker
                       if write.sent and not write.done and write.vmid == vmid}
            self.syncs.append(Sync(tag, vmid, waiting))
            self.release_syncs()
            return
        self.walk_cache = [None] * WALK_CACHE_ENTRIES
        for index in range(TLB_SETS):
            for way in range(2):
                entry = self.tlb[index][way]
                if entry is None:
                    continue
                if (op == INV_OP_ALL
                        or (op == INV_OP_VMID and entry.vmid == vmid)
                        or (op == INV_OP_VMID_ADDR and entry.matches(vmid, addr))):
                    self.tlb[index][way] = None

    def egress_b(self, id, resp=RESP_OKAY):
        """An egress B. It completes the oldest sent write with that ID still waiting."""
        for write in self.tracker:
            if write.sent and not write.done and write.id == id:
                write.done = True
                write.response = RESP_SLVERR if write.poisoned else resp
                for sync in self.syncs:
                    sync.waiting_for.discard(write.number)
                self.release_syncs()
                return write
        raise AssertionError(f"egress B with ID {id:#x} matches no outstanding write")

    def release_syncs(self):
        for sync in [sync for sync in self.syncs if not sync.waiting_for]:
            self.syncs.remove(sync)
            self.acks.append(sync.tag)

    # traffic out

    def ingress_b(self):
        """Ingress B responses that can leave now, in allocation order: (id, resp)."""
        out = []
        while self.tracker and self.tracker[0].done:
            write = self.tracker.popleft()
            out.append((write.id, write.response))
        return out

    def take_egress(self):
        out, self.egress = self.egress, []
        return out

    def take_acks(self):
        out, self.acks = self.acks, []
        return out

