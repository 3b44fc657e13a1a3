#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py : testbench case files from the reference model
# ------------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nce_model as m

# ------------------------------------------------------------------------------
# Case file items
# ------------------------------------------------------------------------------

# Every item starts with a header word whose bits [63:56] give its kind; the
# testbench reads the words with $readmemh and runs the items in order.

ITEM_CFG        = 0x01
ITEM_PAGE       = 0x02
ITEM_DESC       = 0x03
ITEM_REGW       = 0x04
ITEM_REGR       = 0x05
ITEM_WAIT_IDLE  = 0x06
ITEM_WAIT       = 0x07
ITEM_CWR        = 0x08
ITEM_TRIG       = 0x09
ITEM_EXPECT     = 0x0A
ITEM_WALKS      = 0x0B
ITEM_RESET      = 0x0C
ITEM_MEASURE    = 0x0D
ITEM_WAIT_WALK  = 0x0E
ITEM_WALK_DELAY = 0x0F
ITEM_WRITE_HOLD = 0x10
ITEM_CPL        = 0x11
ITEM_BLOCKED    = 0x12
ITEM_PHASE      = 0x13
ITEM_TRIG_LATE  = 0x14
ITEM_READS      = 0x15
ITEM_READ_GATE  = 0x16
ITEM_READ_ORDER = 0x17
ITEM_END        = 0xFF

CFG_RD_LAT_MIN     = 1
CFG_RD_LAT_MAX     = 2
CFG_WR_DELAY_MIN   = 3
CFG_WR_DELAY_MAX   = 4
CFG_RD_CREDIT_HOLD = 5
CFG_WR_CREDIT_HOLD = 6
CFG_PTW_LAT_MIN    = 7
CFG_PTW_LAT_MAX    = 8
CFG_PTW_READY      = 9
CFG_CPL_READY      = 10
CFG_NOISE          = 11
CFG_WATCHDOG       = 12
CFG_MEM_SEED       = 13
CFG_MAP_KEY        = 14
CFG_GRANT_DELAY    = 15

REG_DESC_LO      = 0x00
REG_DESC_HI      = 0x08
REG_STATUS       = 0x10
REG_CONTROL      = 0x18
REG_REPLAY_LIMIT = 0x20

UNKNOWN_READS = 0xFFFF
PAGE          = 4096


def header(kind, value=0):
    return (kind << 56) | value


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.mem_seed = self.rng.getrandbits(32) | 1
        self.map_key = self.rng.getrandbits(48)
        self.memory = m.Memory(self.mem_seed)
        self.pages = m.PageTable(self.map_key)
        self.engine = m.Engine(self.memory, self.pages)
        self.words = []
        self.tag = 0
        self.descriptors = 0
        self.region = 0
        # lines whose final content is checked, and lines in doubt after a reset
        self.touched = set()
        self.maybe = {}
        self.pending = {}
        # byte masks since the last fence, for automatic fences
        self.read_masks = {}
        self.write_masks = {}
        self.used_pages = set()
        self.cfg(CFG_MEM_SEED, self.mem_seed)
        self.cfg(CFG_MAP_KEY, self.map_key)

    # raw items
    def emit(self, *words):
        for word in words:
            assert 0 <= word < (1 << 64)
            self.words.append(word)

    def cfg(self, key, value):
        self.emit(header(ITEM_CFG, (key << 48) | (value & ((1 << 48) - 1))))
        if key == CFG_MAP_KEY:
            self.map_key = value
            self.pages.key = value

    def phase(self, number):
        self.emit(header(ITEM_PHASE, number))

    def page(self, vpn, attr):
        assert vpn not in self.used_pages, "page %x already in use" % vpn
        self.pages.attrs[vpn] = attr
        self.emit(header(ITEM_PAGE, (attr << 48) | vpn))

    def wait(self, cycles):
        self.emit(header(ITEM_WAIT, cycles))

    def wait_idle(self):
        self.emit(header(ITEM_WAIT_IDLE))
        self.pending = {}
        self.read_masks = {}
        self.write_masks = {}

    def regw(self, address, data):
        self.emit(header(ITEM_REGW, address), data)
        if address == REG_REPLAY_LIMIT:
            self.engine.replay_limit = data & 0xFF

    def regr(self, address, expect, mask=(1 << 64) - 1):
        self.emit(header(ITEM_REGR, address), expect, mask)

    def status_idle(self):
        self.regr(REG_STATUS, 1 << 16)

    def walks(self, vpn, low, high):
        self.emit(header(ITEM_WALKS, (high << 48) | (low << 40) | vpn))

    def reads(self, line, low, high):
        self.emit(header(ITEM_READS, (high << 48) | (low << 40) | line))

    def walk_delay(self, vpn, cycles):
        self.emit(header(ITEM_WALK_DELAY, (cycles << 40) | vpn))

    def wait_walk(self):
        self.emit(header(ITEM_WAIT_WALK))

    def write_hold(self, cycles, at_next_write=False):
        self.emit(header(ITEM_WRITE_HOLD, (int(at_next_write) << 32) | cycles))

    def cpl(self, ready, release_after=0):
        self.emit(header(ITEM_CPL, (release_after << 24) | ready))

    def blocked(self, low, high):
        self.emit(header(ITEM_BLOCKED, (high << 16) | low))

    def measure(self, figure, warmup, window=0):
        self.emit(header(ITEM_MEASURE, (window << 32) | (warmup << 8) | figure))

    def read_gate(self, budget):
        self.emit(header(ITEM_READ_GATE, (1 << 16) | budget))

    def open_gate(self, quiet):
        self.emit(header(ITEM_READ_GATE, quiet << 32))

    def read_order(self, earlier, later):
        self.emit(header(ITEM_READ_ORDER, earlier), later)

    def reset(self, hold, condition=False, register_first=False):
        value = (int(register_first) << 24) | (hold << 8) | int(condition)
        self.emit(header(ITEM_RESET, value))
        for line, old in self.pending.items():
            self.maybe.setdefault(line, old)
        self.pending = {}
        self.read_masks = {}
        self.write_masks = {}
        self.engine.replay_limit = 8

    # coherent writes
    def snapshot(self, line):
        if line not in self.pending:
            self.pending[line] = m.line_digest(self.memory.line(line))
        self.touched.add(line)

    def cwr(self, line, generation, delay=0):
        self.emit(header(ITEM_CWR, (delay << 40) | line), generation)
        self.touched.add(line)
        self.memory.set_line(line, m.pattern_line(generation, line))

    def trigger(self, line, occurrences, delay, generation):
        """Coherent writes at the first `occurrences` reads of a line."""
        for occurrence in range(1, occurrences + 1):
            self.emit(header(ITEM_TRIG, (delay << 48) | (occurrence << 40) | line), generation + occurrence)
        self.touched.add(line)
        self.memory.set_line(line, m.pattern_line(generation + occurrences, line))
        self.engine.replays[line] = occurrences

    def report_plan(self, line, plan, generation, extra=()):
        """One coherent write per read of a line, given as (delay, after the data).

        The writes in extra follow, in time order, at the last read."""
        items = [(occurrence, delay, after) for occurrence, (delay, after) in enumerate(plan, 1)]
        items += [(len(plan), delay, after) for delay, after in extra]
        for number, (occurrence, delay, after_data) in enumerate(items, 1):
            assert not after_data or delay <= 4
            kind = ITEM_TRIG_LATE if after_data else ITEM_TRIG
            self.emit(header(kind, (delay << 48) | (occurrence << 40) | line), generation + number)
        self.touched.add(line)
        self.memory.set_line(line, m.pattern_line(generation + len(items), line))
        self.engine.replays[line] = len(plan)

    def double_trigger(self, line, late_delay, generation):
        """R1: a write in the cycle of the read request and one before the data."""
        self.emit(header(ITEM_TRIG, (0 << 48) | (1 << 40) | line), generation + 1)
        self.emit(header(ITEM_TRIG, (late_delay << 48) | (1 << 40) | line), generation + 2)
        self.touched.add(line)
        self.memory.set_line(line, m.pattern_line(generation + 2, line))
        self.engine.replays[line] = 2

    # addresses
    def new_region(self, pages=64, high=False):
        self.region += 1
        base_vpn = (self.region * 0x1357 + self.rng.randrange(1 << 10)) << 8
        if high:
            base_vpn |= 3 << 34
            base_vpn ^= self.region << 20
        return base_vpn * PAGE

    def physical(self, va):
        return self.pages.physical_line(va)

    def masks(self, start, length):
        masks = {}
        position = start
        end = start + length
        while position < end:
            line_end = min(end, (position | 63) + 1)
            line = self.physical(position)
            if line is not None:
                bits = ((1 << (line_end - position)) - 1) << (position & 63)
                masks[line] = masks.get(line, 0) | bits
            position = line_end
        return masks

    def needs_fence(self, desc):
        reads = {}
        for stream in desc.streams():
            for line, bits in self.masks(stream, desc.length).items():
                reads[line] = reads.get(line, 0) | bits
        writes = self.masks(desc.addr_a, desc.length) if desc.writes() else {}
        for line, bits in writes.items():
            if bits & (self.read_masks.get(line, 0) | self.write_masks.get(line, 0)):
                return True, reads, writes
        for line, bits in reads.items():
            if bits & self.write_masks.get(line, 0):
                return True, reads, writes
        return False, reads, writes

    # descriptors
    def desc(self, desc, tag=None, auto_fence=True, reads_known=True):
        if tag is None:
            tag = self.tag
            self.tag = (self.tag + 1) & 0xFF
        desc.tag = tag
        if not desc.invalid():
            fence, reads, writes = self.needs_fence(desc)
            if fence and auto_fence:
                desc.fence = 1
            if desc.fence:
                self.read_masks = {}
                self.write_masks = {}
            for line, bits in reads.items():
                self.read_masks[line] = self.read_masks.get(line, 0) | bits
            for line, bits in writes.items():
                self.write_masks[line] = self.write_masks.get(line, 0) | bits
        if not desc.invalid():
            for stream in set(desc.streams() + ([desc.addr_a] if desc.writes() else [])):
                for vpn in range(stream >> 12, ((stream + desc.length - 1) >> 12) + 1):
                    self.used_pages.add(vpn)
        if desc.writes() and not desc.invalid():
            for line in range(desc.line_count()):
                physical = self.physical((desc.addr_a & ~63) + 64 * line)
                if physical is not None:
                    self.snapshot(physical)
        replayed = any(self.engine.replays.get(line) for line in self.read_lines(desc))
        result = self.engine.run(desc)
        read_count = UNKNOWN_READS
        if reads_known and result.status == m.OK and not replayed:
            read_count = len(result.read_lines)
        if result.status == m.INVALID:
            read_count = 0
        value = (read_count << 16) | len(result.writes)
        low, high = desc.words()
        self.emit(header(ITEM_DESC, value), low, high, result.record)
        self.descriptors += 1
        return result

    def interior_lines(self, desc):
        """Read lines that no other buffer shares."""
        lines = []
        for stream in desc.streams():
            for va_line in range((stream >> 6) + 1, (stream + desc.length - 1) >> 6):
                physical = self.physical(va_line << 6)
                if physical is not None:
                    lines.append(physical)
        return lines

    def read_lines(self, desc):
        if desc.invalid():
            return []
        lines = []
        for stream in desc.streams():
            for va_line in range(stream >> 6, ((stream + desc.length - 1) >> 6) + 1):
                physical = self.physical(va_line << 6)
                if physical is not None:
                    lines.append(physical)
        return lines

    # memory set-up through the engine itself
    def place_bytes(self, va, data):
        """Writes data at va with FILL descriptors of one to four bytes."""
        index = 0
        while index < len(data):
            chunk = data[index:index + 4]
            pattern = int.from_bytes(bytes(chunk) + bytes(4 - len(chunk)), "little")
            self.desc(m.Descriptor.fill(va + index, len(chunk), pattern))
            index += len(chunk)

    def bytes_at(self, va, length):
        return self.engine.read_bytes(va, length)

    def finish(self, directory):
        self.wait_idle()
        self.status_idle()
        for line in sorted(self.touched | set(self.maybe)):
            new = m.line_digest(self.memory.line(line))
            if line in self.maybe:
                self.emit(header(ITEM_EXPECT, (1 << 48) | line), new, self.maybe[line])
            else:
                self.emit(header(ITEM_EXPECT, line), new, new)
        self.emit(header(ITEM_END))
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// %s.hex : generated by model/gen_cases.py, do not edit\n" % self.name)
            handle.write("// %d descriptors, %d words\n" % (self.descriptors, len(self.words)))
            for word in self.words:
                handle.write("%016x\n" % word)
        return path


# ------------------------------------------------------------------------------
# Buffer placement
# ------------------------------------------------------------------------------

class Cursor:
    def __init__(self, case, pages=256, high=False):
        self.case = case
        self.base = case.new_region(pages, high)
        self.position = self.base
        self.limit = self.base + pages * PAGE

    def take(self, length, offset=None, gap=True, align=1):
        if offset is None:
            offset = self.case.rng.randrange(64) & ~(align - 1)
        if gap:
            self.position += self.case.rng.randrange(256)
        start = ((self.position + 63) & ~63) + offset
        self.position = start + length
        assert self.position < self.limit, "region full"
        return start

    def skip_to_page(self):
        self.position = (self.position + PAGE - 1) & ~(PAGE - 1)


def random_pattern(rng):
    return rng.getrandbits(32)


def common_setup(case, rd_lat=(2, 20), wr_delay=(1, 12), ptw_lat=(2, 30), cpl_ready=256,
                 rd_hold=0, wr_hold=0, ptw_ready=200, noise=0, watchdog=200000):
    case.cfg(CFG_RD_LAT_MIN, rd_lat[0])
    case.cfg(CFG_RD_LAT_MAX, rd_lat[1])
    case.cfg(CFG_WR_DELAY_MIN, wr_delay[0])
    case.cfg(CFG_WR_DELAY_MAX, wr_delay[1])
    case.cfg(CFG_PTW_LAT_MIN, ptw_lat[0])
    case.cfg(CFG_PTW_LAT_MAX, ptw_lat[1])
    case.cfg(CFG_PTW_READY, ptw_ready)
    case.cfg(CFG_CPL_READY, cpl_ready)
    case.cfg(CFG_RD_CREDIT_HOLD, rd_hold)
    case.cfg(CFG_WR_CREDIT_HOLD, wr_hold)
    case.cfg(CFG_NOISE, noise)
    case.cfg(CFG_WATCHDOG, watchdog)


def random_desc(case, opcode, length, offset, src, dst, ref_offset=None):
    rng = case.rng
    if ref_offset is None:
        ref_offset = rng.randrange(64)
    if opcode == m.FILL:
        return m.Descriptor.fill(dst.take(length, offset), length, random_pattern(rng))
    if opcode == m.COPY:
        return m.Descriptor(m.COPY, dst.take(length, offset), src.take(length, ref_offset), length)
    if opcode == m.CRC32C:
        return m.Descriptor.crc(src.take(length, offset), length, rng.getrandbits(32))
    if opcode == m.COMPARE:
        return m.Descriptor(m.COMPARE, src.take(length, offset), dst.take(length, ref_offset), length)
    return m.Descriptor(opcode, dst.take(length, offset), src.take(length, ref_offset), length)


def compare_pair(case, length, offset, ref_offset, src, dst, kind):
    """COMPARE whose reference equals the source, or differs at one byte."""
    rng = case.rng
    addr_a = src.take(length, offset)
    addr_b = dst.take(length, ref_offset)
    if kind != "random":
        case.desc(m.Descriptor(m.COPY, addr_b, addr_a, length))
    if kind == "mismatch":
        index = rng.randrange(length)
        byte = case.bytes_at(addr_a + index, 1)[0] ^ (1 << rng.randrange(8))
        case.desc(m.Descriptor.fill(addr_b + index, 1, byte))
    return case.desc(m.Descriptor(m.COMPARE, addr_a, addr_b, length))


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def register_checks(case):
    rng = case.rng
    case.status_idle()
    case.regr(REG_REPLAY_LIMIT, 8)
    case.regr(REG_REPLAY_LIMIT | 5, 8)
    case.regr(REG_CONTROL, 0)
    for address in (0x28, 0x30, 0x38, 0x100, 0x8000, 0xFFF8):
        case.regw(address, rng.getrandbits(64))
        case.regr(address, 0)
    staged = rng.getrandbits(64)
    case.regw(REG_DESC_LO, staged)
    case.regr(REG_DESC_LO, staged)
    case.regr(REG_DESC_LO | 3, staged)
    case.regw(REG_REPLAY_LIMIT | 7, 0x1234_5678_9ABC_DE05)
    case.regr(REG_REPLAY_LIMIT, 5, 0xFF)
    case.regw(REG_REPLAY_LIMIT, 8)
    case.status_idle()


def gen_ops(case):
    common_setup(case, noise=0)
    src = Cursor(case, 2048)
    dst = Cursor(case, 2048, high=True)
    kinds = ["equal", "mismatch", "random"]
    case.phase(0x1F0)
    register_checks(case)
    desc = m.Descriptor.fill(dst.take(10), 10, 0x0BADCAFE)
    case.desc(desc)
    case.wait_idle()
    low, high = desc.words()
    case.regr(REG_DESC_LO, low)
    case.regr(REG_DESC_HI, high)
    for opcode in (m.FILL, m.COPY, m.CRC32C, m.COMPARE):
        case.phase(0x100 + opcode)
        for index in range(200):
            length = index + 1
            offset = (index * 37 + opcode * 11) % 64
            if opcode == m.COMPARE:
                compare_pair(case, length, offset, case.rng.randrange(64), src, dst, kinds[index % 3])
            else:
                case.desc(random_desc(case, opcode, length, offset, src, dst))
    for opcode in (m.DELTA_ENC, m.DELTA_DEC):
        case.phase(0x100 + opcode)
        for index in range(64):
            length = 4 * (index % 50 + 1)
            offset = 4 * (index % 16)
            case.desc(random_desc(case, opcode, length, offset, src, dst))
    case.phase(0x1F8)
    # every start offset against the line-boundary lengths
    for opcode in (m.FILL, m.COPY, m.CRC32C, m.COMPARE):
        for offset in range(64):
            for length in (1, 2, 4, 63, 64, 65, 127, 128, 129, 191, 200):
                case.desc(random_desc(case, opcode, length, offset, src, dst))
    for opcode in (m.DELTA_ENC, m.DELTA_DEC):
        for offset in range(0, 64, 4):
            for length in (4, 8, 60, 64, 68, 124, 128, 132, 200):
                case.desc(random_desc(case, opcode, length, offset, src, dst))
    case.phase(0x1F9)
    # first mismatch in every lane and at every byte position
    for index in range(96):
        compare_pair(case, case.rng.randrange(256, 700), case.rng.randrange(64), case.rng.randrange(64), src, dst,
                     "mismatch")
    case.phase(0x1FA)
    # written range overlapping the second operand
    for opcode in (m.COPY, m.DELTA_ENC, m.DELTA_DEC, m.COMPARE):
        for shift in (-100, -99, -64, -37, -4, -1, 0, 1, 3, 4, 63, 64, 99, 100, 101, 4096):
            base = dst.take(400, 0)
            addr_a = base + 160
            desc = m.Descriptor(opcode, addr_a, addr_a + shift, 100)
            expect = m.INVALID if abs(shift) < 100 and opcode != m.COMPARE else m.OK
            assert case.desc(desc).status == expect
        length = 4 * case.rng.randrange(1, 100)
        addr_a = dst.take(2 * length, 8)
        case.desc(m.Descriptor(opcode, addr_a, addr_a + length - 1, length))
    case.phase(0x1FF)
    for opcode in range(6):
        for offset in range(0, 64, 7):
            length = case.rng.randrange(1, 201)
            if opcode >= m.DELTA_ENC:
                length = 4 * case.rng.randrange(1, 51)
                offset &= ~3
            case.desc(random_desc(case, opcode, length, offset, src, dst))
    case.phase(0x1FB)
    # written and read ranges 2^16 to 2^47 bytes apart
    for bit in range(16, 48):
        for opcode in (m.COPY, m.DELTA_ENC, m.DELTA_DEC):
            length = 4 * case.rng.randrange(1, 50)
            low = src.take(length, 4 * case.rng.randrange(16))
            for extra in (0, case.rng.randrange(length) & ~3):
                high = low + (1 << bit) + extra
                assert case.desc(m.Descriptor(opcode, high, low, length)).status == m.OK
                assert case.desc(m.Descriptor(opcode, low, high, length)).status == m.OK


def gen_long(case):
    common_setup(case, ptw_lat=(5, 40))
    src = Cursor(case, 4096)
    dst = Cursor(case, 4096, high=True)
    rng = case.rng
    case.phase(0x200)
    case.desc(m.Descriptor(m.COPY, dst.take(65536, 5), src.take(65536, 37), 65536))
    case.desc(m.Descriptor.fill(dst.take(65536, 0), 65536, 0xA5C3_0F1E))
    case.desc(m.Descriptor.crc(src.take(65536, 13), 65536, 0xFFFF_FFFF))
    case.phase(0x201)
    for length in (4095, 4096, 4097, 8191, 12345):
        case.desc(random_desc(case, m.COPY, length, rng.randrange(64), src, dst))
        case.desc(random_desc(case, m.CRC32C, length, rng.randrange(64), src, dst))
    case.phase(0x202)
    addr_a = src.take(20000, 9)
    addr_b = dst.take(20000, 50)
    case.desc(m.Descriptor(m.COPY, addr_b, addr_a, 20000))
    case.desc(m.Descriptor(m.COMPARE, addr_a, addr_b, 20000))
    byte = case.bytes_at(addr_a + 17001, 1)[0] ^ 0x80
    case.desc(m.Descriptor.fill(addr_b + 17001, 1, byte))
    result = case.desc(m.Descriptor(m.COMPARE, addr_a, addr_b, 20000))
    assert (result.record >> 16) & 0xFFFF == 17001
    case.phase(0x203)
    buffer = dst.take(16384, 0)
    reference = src.take(16384, 21)
    original = case.bytes_at(buffer, 16384)
    case.desc(m.Descriptor(m.DELTA_ENC, buffer, reference, 16384))
    case.desc(m.Descriptor(m.DELTA_DEC, buffer, reference, 16384))
    assert case.bytes_at(buffer, 16384) == original
    case.desc(m.Descriptor(m.DELTA_ENC, dst.take(8192, 44), src.take(8192, 3), 8192))
    case.phase(0x204)
    case.wait_idle()
    for _ in range(6):
        length = rng.randrange(1, 65537)
        opcode = rng.choice([m.FILL, m.COPY, m.CRC32C])
        src.skip_to_page()
        dst.skip_to_page()
        case.desc(random_desc(case, opcode, length, rng.randrange(64), src, dst))


def gen_crc(case):
    common_setup(case)
    src = Cursor(case, 1024)
    rng = case.rng
    case.phase(0x300)
    text = b"123456789"
    for offset in (0, 61, 62, 63, 30):
        va = src.take(len(text), offset)
        case.place_bytes(va, text)
        result = case.desc(m.Descriptor.crc(va, len(text), 0))
        assert result.record >> 32 == 0xE3069283
        result = case.desc(m.Descriptor.crc(va, 2, 0))
        assert result.record >> 32 == m.crc32c(0, b"12")
    for offset in (63, 62, 0):
        va = src.take(2, offset)
        case.place_bytes(va, b"ab")
        result = case.desc(m.Descriptor.crc(va, 2, 0))
        assert result.record >> 32 == 0xE2A22936
    case.phase(0x301)
    for length in range(1, 201):
        offset = (length * 29) % 64
        seed = [0, 0xFFFFFFFF, rng.getrandbits(32)][length % 3]
        case.desc(m.Descriptor.crc(src.take(length, offset), length, seed))
    case.phase(0x302)
    for offset in range(64):
        for length in (1, 2, 3, 4, 5, 63, 64, 65, 128 - offset, 129):
            case.desc(m.Descriptor.crc(src.take(length, offset), length, rng.getrandbits(32)))
    case.phase(0x303)
    for _ in range(40):
        length = rng.randrange(2, 400)
        split = rng.randrange(1, length)
        va = src.take(length, rng.randrange(64))
        seed = rng.getrandbits(32)
        first = case.desc(m.Descriptor.crc(va, split, seed))
        middle = first.record >> 32
        second = case.desc(m.Descriptor.crc(va + split, length - split, middle))
        whole = case.desc(m.Descriptor.crc(va, length, seed))
        assert second.record >> 32 == whole.record >> 32


def gen_delta(case):
    common_setup(case)
    src = Cursor(case, 512)
    dst = Cursor(case, 512, high=True)
    rng = case.rng
    case.phase(0x400)
    # borrow and carry at the line boundary
    for offset in (0, 4, 32, 48, 56, 60):
        for opcode, word, ref in ((m.DELTA_ENC, 0x00000000, 0x00000001),
                                  (m.DELTA_ENC, 0x01000000, 0x00000001),
                                  (m.DELTA_DEC, 0xFFFFFFFF, 0x00000001),
                                  (m.DELTA_DEC, 0x00FFFFFF, 0x00000001),
                                  (m.DELTA_ENC, 0x00000000, 0xFFFFFFFF)):
            length = 128
            buffer = dst.take(length, offset)
            reference = src.take(length, rng.randrange(64))
            case.desc(m.Descriptor.fill(buffer, length, word))
            case.desc(m.Descriptor.fill(reference, length, ref))
            case.desc(m.Descriptor(opcode, buffer, reference, length))
            if opcode == m.DELTA_ENC and word == 0 and ref == 1:
                boundary = 64 - offset
                assert case.bytes_at(buffer + boundary - 4, 8) == bytes([0xFF] * 4 + [0xFF] * 4)
    case.phase(0x401)
    # misaligned buffers and lengths
    for offset in (1, 2, 3, 62, 17, 61):
        case.desc(m.Descriptor(m.DELTA_ENC, dst.take(64, offset), src.take(64), 64))
        case.desc(m.Descriptor(m.DELTA_DEC, dst.take(8, offset), src.take(8), 8))
    for length in (1, 2, 3, 5, 63, 66, 127):
        case.desc(m.Descriptor(m.DELTA_ENC, dst.take(length, 0), src.take(length), length))
    case.phase(0x402)
    for ref_offset in range(64):
        length = 4 * rng.randrange(1, 60)
        opcode = m.DELTA_ENC if ref_offset % 2 else m.DELTA_DEC
        case.desc(m.Descriptor(opcode, dst.take(length, 4 * rng.randrange(16)),
                               src.take(length, ref_offset), length))
    case.phase(0x403)
    # encode then decode restores the buffer
    for _ in range(10):
        length = 4 * rng.randrange(1, 300)
        buffer = dst.take(length, 4 * rng.randrange(16))
        reference = src.take(length)
        original = case.bytes_at(buffer, length)
        case.desc(m.Descriptor(m.DELTA_ENC, buffer, reference, length))
        case.desc(m.Descriptor(m.DELTA_DEC, buffer, reference, length))
        assert case.bytes_at(buffer, length) == original


def gen_replay(case):
    common_setup(case, rd_lat=(4, 20))
    src = Cursor(case, 512)
    dst = Cursor(case, 512, high=True)
    rng = case.rng
    generation = 1000
    case.regr(REG_REPLAY_LIMIT, 8, 0xFF)

    def source_line(desc, index):
        stream = desc.streams()[-1]
        return case.physical(((stream >> 6) + index) << 6)

    def replayed(opcode, limit, plan, extra, generation):
        desc = random_desc(case, opcode, 64 * 5, rng.randrange(16) * 4, src, dst)
        line = source_line(desc, rng.randrange(1, 4))
        case.report_plan(line, plan, generation, extra)
        result = case.desc(desc)
        count = len(plan)
        assert result.status == (m.REPLAY_LIMIT if count > limit else m.OK)
        case.wait_idle()
        case.reads(line, min(count, limit) + 1, min(count, limit) + 1)
        return generation + 20

    case.phase(0x500)
    # R1: write in the request cycle and again before the data
    for late in (1, 2, 3):
        for opcode in (m.COPY, m.CRC32C, m.COMPARE, m.DELTA_ENC):
            length = 64 * 6
            desc = random_desc(case, opcode, length, rng.randrange(64) & ~3, src, dst)
            line = source_line(desc, 2)
            case.double_trigger(line, late, generation)
            generation += 10
            case.desc(desc)
    case.phase(0x501)
    # write before the read
    for opcode in (m.COPY, m.CRC32C):
        desc = random_desc(case, opcode, 300, rng.randrange(64), src, dst)
        case.cwr(source_line(desc, 1), generation)
        generation += 10
        case.desc(desc)
    case.wait_idle()
    case.phase(0x502)
    # replay once, then repeatedly, then past the limit
    for limit, counts in ((1, (1, 2)), (8, (1, 8, 9)), (0, (1,)), (3, (3, 4)), (255, (12,))):
        case.regw(REG_REPLAY_LIMIT, limit)
        case.regr(REG_REPLAY_LIMIT, limit, 0xFF)
        for count in counts:
            for opcode in (m.COPY, m.COMPARE, m.DELTA_DEC, m.CRC32C):
                length = 64 * 5
                desc = random_desc(case, opcode, length, rng.randrange(16) * 4, src, dst)
                line = source_line(desc, rng.randrange(1, 4))
                case.trigger(line, count, rng.choice([0, 1, 2]), generation)
                generation += 20
                result = case.desc(desc)
                expect = m.REPLAY_LIMIT if count > limit else m.OK
                assert result.status == expect, (limit, count, result.status)
        case.wait_idle()
    case.regw(REG_REPLAY_LIMIT, 8)
    case.phase(0x504)
    # report in the request cycle only, then at t + 4, t + 3 and t + 0 after the data
    for plan in ([(0, False)], [(4, True)], [(3, True)], [(0, True)]):
        for opcode in (m.COPY, m.CRC32C, m.COMPARE, m.DELTA_ENC):
            desc = random_desc(case, opcode, 64 * 5, rng.randrange(16) * 4, src, dst)
            line = source_line(desc, rng.randrange(1, 4))
            case.report_plan(line, plan, generation)
            generation += 10
            case.desc(desc)
            case.wait_idle()
            case.reads(line, 2, 2)
    lines = []
    for opcode in (m.COPY, m.DELTA_DEC, m.COMPARE, m.CRC32C, m.COPY, m.DELTA_ENC):
        desc = random_desc(case, opcode, 64 * 7, rng.randrange(16) * 4, src, dst)
        line = source_line(desc, rng.randrange(1, 6))
        case.report_plan(line, [(4, True)], generation)
        generation += 10
        case.desc(desc)
        lines.append(line)
    case.wait_idle()
    for line in lines:
        case.reads(line, 2, 2)
    case.phase(0x505)
    # the report at t + 4 takes the line past REPLAY_LIMIT, or just to it
    for limit in (0, 1, 3):
        case.regw(REG_REPLAY_LIMIT, limit)
        for count in (limit + 1, limit):
            for opcode in (m.COPY, m.CRC32C, m.COMPARE, m.DELTA_DEC):
                if count > 0:
                    plan = [(rng.choice([0, 1, 2]), False)] * (count - 1) + [(4, True)]
                    generation = replayed(opcode, limit, plan, (), generation)
    case.regw(REG_REPLAY_LIMIT, 8)
    case.phase(0x506)
    # several reads of one line outstanding, each hit again before its data
    case.cfg(CFG_RD_LAT_MIN, 18)
    case.cfg(CFG_RD_LAT_MAX, 20)
    for limit, count in ((3, 3), (3, 4), (8, 8), (8, 9), (20, 14)):
        case.regw(REG_REPLAY_LIMIT, limit)
        for opcode in (m.COPY, m.COMPARE, m.CRC32C):
            # more writes to a line that has already failed
            extra = [(5, False), (2, True)] if count > limit else []
            generation = replayed(opcode, limit, [(1, False)] * count, extra, generation)
    case.regw(REG_REPLAY_LIMIT, 8)
    case.cfg(CFG_RD_LAT_MIN, 4)
    case.cfg(CFG_RD_LAT_MAX, 20)
    case.phase(0x507)
    # several failing descriptors in flight at once
    case.regw(REG_REPLAY_LIMIT, 0)
    for _ in range(12):
        opcode = rng.choice([m.COPY, m.CRC32C, m.COMPARE, m.DELTA_ENC, m.DELTA_DEC])
        lines = rng.randrange(3, 11)
        desc = random_desc(case, opcode, 64 * lines, rng.randrange(16) * 4, src, dst)
        case.trigger(source_line(desc, rng.randrange(1, lines - 1)), 1, rng.choice([0, 1, 2]), generation)
        generation += 10
        assert case.desc(desc).status == m.REPLAY_LIMIT
    case.wait_idle()
    case.regw(REG_REPLAY_LIMIT, 8)
    case.phase(0x503)
    # random coherent traffic on lines in flight
    case.cfg(CFG_NOISE, 24)
    for _ in range(60):
        opcode = rng.choice([m.COPY, m.CRC32C, m.COMPARE, m.DELTA_ENC, m.FILL])
        length = rng.randrange(1, 600)
        if opcode in (m.DELTA_ENC,):
            length = 4 * rng.randrange(1, 150)
        desc = random_desc(case, opcode, length, rng.randrange(16) * 4, src, dst)
        lines = case.interior_lines(desc)
        if lines and rng.random() < 0.5:
            line = rng.choice(lines)
            if line not in case.engine.replays and line not in case.touched:
                case.trigger(line, rng.randrange(1, 4), rng.randrange(0, 3), generation)
                generation += 10
        case.desc(desc)
    case.cfg(CFG_NOISE, 0)
    case.phase(0x508)
    # failed lines wait behind records whose writes are not yet ordered
    case.wait_idle()
    case.regw(REG_REPLAY_LIMIT, 0)
    case.cfg(CFG_WR_DELAY_MIN, 250)
    case.cfg(CFG_WR_DELAY_MAX, 300)
    for lines in range(1, 9):
        case.desc(random_desc(case, m.COPY, 64 * lines, None, src, dst))
        for index in range(30):
            desc = m.Descriptor.crc(src.take(64, rng.randrange(8, 56)), 64, rng.getrandbits(32))
            if index % 3:
                case.trigger(source_line(desc, rng.randrange(2)), 1, rng.choice([0, 1, 2]), generation)
                generation += 10
            case.desc(desc)
        case.wait_idle()
    case.cfg(CFG_WR_DELAY_MIN, 1)
    case.cfg(CFG_WR_DELAY_MAX, 12)
    case.regw(REG_REPLAY_LIMIT, 8)


def gen_reset(case):
    common_setup(case, rd_lat=(20, 20), wr_delay=(1, 4), ptw_lat=(2, 10))
    src = Cursor(case, 512)
    dst = Cursor(case, 512, high=True)
    rng = case.rng
    case.phase(0x600)
    case.desc(m.Descriptor(m.COPY, dst.take(256, 3), src.take(256, 40), 256))
    case.wait_idle()
    # R2: long copy across a page whose walk is held, write credits withheld
    case.phase(0x601)
    dst.skip_to_page()
    src.skip_to_page()
    source = src.take(3 * PAGE, 0, gap=False)
    target = dst.take(3 * PAGE, 0, gap=False)
    case.cfg(CFG_WR_DELAY_MIN, 10)
    case.cfg(CFG_WR_DELAY_MAX, 14)
    case.walk_delay((source >> 12) + 1, 400)
    case.walk_delay((target >> 12) + 1, 400)
    case.desc(m.Descriptor(m.COPY, target, source, 3 * PAGE))
    case.reset(4, condition=True, register_first=True)
    case.walk_delay((source >> 12) + 1, 0)
    case.walk_delay((target >> 12) + 1, 0)
    case.cfg(CFG_WR_DELAY_MIN, 1)
    case.cfg(CFG_WR_DELAY_MAX, 4)
    after = m.Descriptor(m.COPY, dst.take(200, 7), src.take(200, 33), 200)
    case.desc(after)
    case.wait_idle()
    case.status_idle()
    case.regr(REG_REPLAY_LIMIT, 8, 0xFF)
    # reset at idle, with a descriptor in the first cycle after it
    case.phase(0x602)
    case.reset(6, register_first=True)
    case.desc(m.Descriptor.fill(dst.take(100, 20), 100, 0x01020304))
    case.wait_idle()
    # reset with records held behind a stalled completion port
    case.phase(0x603)
    case.cpl(0)
    for _ in range(10):
        case.desc(random_desc(case, m.FILL, rng.randrange(1, 300), None, src, dst))
    case.wait(300)
    case.regr(REG_STATUS, 10 << 8, 0x7F00)
    case.reset(5)
    case.cpl(256)
    case.status_idle()
    case.desc(random_desc(case, m.CRC32C, 500, 9, src, dst))
    case.wait_idle()
    # reset in the middle of a replay-heavy two-source stream
    case.phase(0x604)
    case.regw(REG_REPLAY_LIMIT, 2)
    for _ in range(6):
        case.desc(random_desc(case, m.DELTA_ENC, 4 * rng.randrange(50, 200), rng.randrange(16) * 4, src, dst))
    case.wait(150)
    case.reset(3)
    case.regr(REG_REPLAY_LIMIT, 8, 0xFF)
    case.desc(random_desc(case, m.COMPARE, 700, 1, src, dst))
    case.desc(random_desc(case, m.COPY, 700, 2, src, dst))
    case.wait_idle()
    # reset with a walk request and a record waiting for ready, for one to three cycles
    case.phase(0x605)
    for hold in (1, 2, 3):
        case.cpl(0)
        case.desc(random_desc(case, m.FILL, 64, 0, src, dst))
        case.wait(100)
        case.cfg(CFG_PTW_READY, 0)
        dst.skip_to_page()
        case.desc(random_desc(case, m.FILL, 64, 0, src, dst))
        case.wait(40)
        case.reset(hold)
        case.cfg(CFG_PTW_READY, 200)
        case.cpl(256)
        case.desc(random_desc(case, m.COPY, 200, 5, src, dst))
        case.wait_idle()
    # a write whose report the reset drops is in every read after the reset
    case.phase(0x606)
    case.cfg(CFG_GRANT_DELAY, 2)
    generation = 7000
    for in_flight in (False, True):
        source = src.take(64 * 8, 0)
        line = case.physical(source + 64 * 3)
        if in_flight:
            case.desc(m.Descriptor(m.COPY, dst.take(64 * 8, 0), source, 64 * 8))
            case.wait(10)
        case.cwr(line, generation, delay=2)
        generation += 10
        case.reset(3, register_first=True)
        case.desc(m.Descriptor(m.COPY, dst.take(64 * 8, 0), source, 64 * 8))
        case.desc(m.Descriptor.crc(source, 64 * 8, 0))
        case.wait_idle()
    case.cfg(CFG_GRANT_DELAY, 4)
    # resets at varied points of two-source and copy streams
    case.phase(0x607)
    for delay in (23, 41, 58, 77, 96, 130):
        case.desc(random_desc(case, m.DELTA_ENC, 4 * rng.randrange(100, 300), 4 * rng.randrange(16), src, dst))
        case.desc(random_desc(case, m.COPY, rng.randrange(500, 1500), None, src, dst))
        case.wait(delay)
        case.reset(rng.choice([1, 2, 4]))
        case.desc(random_desc(case, m.DELTA_DEC, 4 * rng.randrange(20, 80), 4 * rng.randrange(16), src, dst))
        case.desc(random_desc(case, m.COMPARE, rng.randrange(100, 600), None, src, dst))
        case.desc(random_desc(case, m.CRC32C, rng.randrange(100, 600), None, src, dst))
        case.wait_idle()


def gen_queue(case):
    common_setup(case, wr_delay=(1, 3))
    src = Cursor(case, 512)
    dst = Cursor(case, 512, high=True)
    rng = case.rng
    case.phase(0x700)
    case.status_idle()
    case.cpl(0, release_after=300)
    for _ in range(128):
        length = rng.randrange(1, 64)
        case.desc(m.Descriptor.fill(dst.take(length), length, rng.getrandbits(32)))
    case.wait(400)
    case.regr(REG_STATUS, 64 << 8, 0x17F00)
    for _ in range(128):
        length = 4 * rng.randrange(1, 16)
        case.desc(m.Descriptor(m.DELTA_ENC, dst.take(length, 4 * rng.randrange(16)), src.take(length), length))
    case.blocked(192, 208)
    case.wait_idle()
    case.phase(0x702)
    # 65 one-line descriptors behind a stalled port: 64 records held, the last one waits
    for opcode in (m.CRC32C, m.COMPARE):
        case.cpl(0)
        for index in range(65):
            length = rng.randrange(1, 65)
            offset = rng.randrange(65 - length)
            if opcode == m.CRC32C:
                desc = m.Descriptor.crc(src.take(length, offset), length, rng.getrandbits(32))
            else:
                desc = m.Descriptor(m.COMPARE, src.take(length, offset), dst.take(length, offset), length)
            case.desc(desc)
        last = case.physical(desc.addr_a)
        case.wait(400)
        case.regr(REG_STATUS, 64 << 8, 0x7F00)
        case.reads(last, 0, 0)
        case.cpl(256)
        case.wait_idle()
        case.reads(last, 1, 1)
    case.phase(0x701)
    # full queue of long work behind a slow completion port
    case.cpl(40)
    for index in range(160):
        opcode = [m.FILL, m.CRC32C, m.COPY, m.COMPARE][index % 4]
        case.desc(random_desc(case, opcode, rng.randrange(1, 130), None, src, dst))
    case.wait_idle()
    case.cpl(256)


def gen_stall(case):
    common_setup(case, rd_lat=(2, 10), wr_delay=(1, 2))
    src = Cursor(case, 2048)
    dst = Cursor(case, 2048, high=True)
    case.phase(0x800)
    # R8: 8-cycle write-credit stall in a sustained copy
    for stall in (8, 8, 16):
        case.write_hold(stall, at_next_write=True)
        case.desc(m.Descriptor(m.COPY, dst.take(8192, 0), src.take(8192, 17), 8192))
        case.wait_idle()
    case.phase(0x801)
    # A1: long FILL with writes withheld for 200 cycles
    case.write_hold(200, at_next_write=True)
    case.desc(m.Descriptor.fill(dst.take(65536, 0), 65536, 0xDEADBEEF))
    case.wait_idle()
    case.write_hold(200, at_next_write=True)
    case.desc(m.Descriptor(m.DELTA_DEC, dst.take(8192, 8), src.take(8192, 5), 8192))
    case.wait_idle()
    case.phase(0x802)
    # random credit withholding on both ports
    case.cfg(CFG_RD_CREDIT_HOLD, 120)
    case.cfg(CFG_WR_CREDIT_HOLD, 160)
    for opcode in (m.COPY, m.FILL, m.DELTA_ENC, m.COMPARE):
        case.desc(random_desc(case, opcode, 4096, None, src, dst))
    case.wait_idle()


def gen_order(case):
    common_setup(case, wr_delay=(8, 40))
    src = Cursor(case, 512)
    dst = Cursor(case, 512, high=True)
    rng = case.rng
    case.phase(0x900)
    # A2: fenced FILL after a COPY to the same line
    for offset in (0, 17, 63):
        target = dst.take(64, offset)
        case.desc(m.Descriptor(m.COPY, target, src.take(64), 64))
        case.desc(m.Descriptor.fill(target, 64, rng.getrandbits(32), fence=1), auto_fence=False)
    case.phase(0x901)
    # chains through one buffer
    first = src.take(1000, 5)
    second = dst.take(1000, 44)
    third = src.take(1000, 12)
    reference = dst.take(1000, 7)
    case.desc(m.Descriptor(m.COPY, second, first, 1000))
    case.desc(m.Descriptor(m.COPY, third, second, 1000))
    case.desc(m.Descriptor(m.COMPARE, first, third, 1000))
    case.desc(m.Descriptor.crc(third, 1000, 0x1234))
    buffer = (second + 3) & ~3
    case.desc(m.Descriptor(m.DELTA_ENC, buffer, reference, 400))
    case.desc(m.Descriptor(m.DELTA_ENC, buffer, reference, 400))
    case.desc(m.Descriptor(m.DELTA_DEC, buffer, reference, 800))
    case.desc(m.Descriptor(m.COPY, first, buffer + 1, 500))
    case.desc(m.Descriptor.fill(first + 100, 3, 0x00ABCDEF))
    case.desc(m.Descriptor.crc(first, 600, 0))
    case.phase(0x902)
    # overlapping random descriptors in a small window
    window_a = src.take(2048, 0)
    window_b = dst.take(2048, 0)
    for _ in range(120):
        opcode = rng.choice([m.FILL, m.COPY, m.CRC32C, m.COMPARE, m.DELTA_ENC, m.DELTA_DEC])
        length = rng.randrange(1, 300)
        addr_a = rng.choice([window_a, window_b]) + rng.randrange(2048 - length)
        addr_b = rng.choice([window_a, window_b]) + rng.randrange(2048 - length)
        if opcode in (m.DELTA_ENC, m.DELTA_DEC):
            length &= ~3
            length = max(length, 4)
            addr_a &= ~3
        if opcode in (m.COPY, m.DELTA_ENC, m.DELTA_DEC) and abs(addr_a - addr_b) < length:
            continue
        if opcode == m.FILL:
            desc = m.Descriptor.fill(addr_a, length, rng.getrandbits(32))
        elif opcode == m.CRC32C:
            desc = m.Descriptor.crc(addr_a, length, rng.getrandbits(32))
        else:
            desc = m.Descriptor(opcode, addr_a, addr_b, length)
        case.desc(desc)
    case.wait_idle()
    case.phase(0x903)
    # two-source descriptors whose last reference read has no later step
    for opcode in (m.COMPARE, m.DELTA_ENC, m.DELTA_DEC):
        for length, offset, ref_offset in ((4, 4, 9), (8, 0, 60), (60, 4, 0), (64, 0, 0), (64, 0, 32), (100, 8, 3)):
            desc = m.Descriptor(opcode, dst.take(length, offset), src.take(length, ref_offset), length)
            case.desc(desc)
            case.wait_idle()
            desc = m.Descriptor(opcode, dst.take(length, offset), src.take(length, ref_offset), length)
            case.desc(desc)
            case.desc(m.Descriptor.fill(dst.take(16), 16, rng.getrandbits(32), fence=1), auto_fence=False)
            case.wait_idle()
            case.desc(m.Descriptor(opcode, dst.take(length, offset), src.take(length, ref_offset), length))
            case.desc(m.Descriptor(m.COPY, dst.take(length), src.take(length), length, reserved=2))
            case.wait_idle()
    case.phase(0x904)
    # CLOSE-mode read behind a parked read
    close_behind_parked(case, src, dst)


def close_behind_parked(case, src, dst):
    """Read credits are held back once the copy with the parked read has made its own reads.

    The first copy reads four source lines for four destination lines and parks
    the fourth with its last step. The second copy issues its first line without
    a read and meets a read-only page at its second, so its read of source line 0
    is made in CLOSE mode and must follow the parked read."""
    src.skip_to_page()
    dst.skip_to_page()
    lead = m.Descriptor.crc(src.take(64 * 40, 0), 64 * 40, case.rng.getrandbits(32))
    parked = m.Descriptor(m.COPY, dst.take(200, 33), src.take(200, 1), 200)
    dst.skip_to_page()
    target = dst.position + PAGE - 64 + 33
    dst.position += 2 * PAGE
    closing = m.Descriptor(m.COPY, target, src.take(200, 1), 200)
    case.page((target >> 12) + 1, m.PAGE_READ_ONLY)
    parked_third = case.physical((parked.addr_b & ~63) + 128)
    parked_extra = case.physical((parked.addr_b & ~63) + 192)
    close_read = case.physical(closing.addr_b & ~63)

    case.wait_idle()
    case.read_gate(len(case.read_lines(lead)) + 3)
    case.desc(lead)
    assert len(case.desc(parked).read_lines) == 4
    result = case.desc(closing)
    assert result.status == m.WRITE_FAULT and result.fail_line == 1
    case.wait(400)
    case.reads(parked_third, 1, 1)
    case.reads(parked_extra, 0, 0)
    case.reads(close_read, 0, 0)
    case.open_gate(100)
    case.wait_idle()
    case.read_order(parked_extra, close_read)
    case.reads(parked_extra, 1, 1)
    case.reads(close_read, 1, 1)


def gen_tlb(case):
    common_setup(case, ptw_lat=(3, 60), ptw_ready=128)
    src = Cursor(case, 2048)
    dst = Cursor(case, 2048, high=True)
    rng = case.rng
    case.phase(0xA00)
    # misses, then hits on installed pages
    va = src.take(100, 10)
    case.desc(m.Descriptor.crc(va, 100, 0))
    case.wait_idle()
    case.desc(m.Descriptor.crc(va, 100, 7))
    case.wait_idle()
    case.walks(va >> 12, 1, 1)
    # five pages of one set
    base = src.take(64, 0) & ~(PAGE - 1)
    for way in range(6):
        case.desc(m.Descriptor.crc(base + way * 64 * PAGE + 128, 64, way))
    case.wait_idle()
    case.phase(0xA01)
    # translation faults with partial writes
    for opcode in (m.COPY, m.FILL, m.DELTA_ENC, m.CRC32C, m.COMPARE):
        dst.skip_to_page()
        src.skip_to_page()
        length = 3 * PAGE
        target = dst.take(length, 8, gap=False)
        source = src.take(length, 40, gap=False)
        if opcode == m.FILL:
            desc = m.Descriptor.fill(target, length, 0x5A5A5A5A)
        elif opcode == m.CRC32C:
            desc = m.Descriptor.crc(source, length, 3)
        elif opcode == m.COMPARE:
            desc = m.Descriptor(m.COMPARE, source, target, length)
        else:
            desc = m.Descriptor(opcode, target, source, length)
        faulty = ((target if opcode in (m.FILL, m.DELTA_ENC) else source) >> 12) + 1
        case.page(faulty, m.PAGE_FAULT)
        result = case.desc(desc)
        assert result.status == m.XLAT_FAULT, result.status
        case.wait_idle()
    # fault on the source's second page only
    dst.skip_to_page()
    src.skip_to_page()
    source = src.take(2 * PAGE, 30, gap=False)
    target = dst.take(2 * PAGE, 0, gap=False)
    case.page((source >> 12) + 1, m.PAGE_FAULT)
    result = case.desc(m.Descriptor(m.COPY, target, source, 2 * PAGE - 100))
    assert result.status == m.XLAT_FAULT and result.fail_line == 63, result.fail_line
    case.wait_idle()
    case.phase(0xA02)
    # read-only destination
    for opcode in (m.COPY, m.FILL, m.DELTA_DEC):
        dst.skip_to_page()
        target = dst.take(2 * PAGE, 4, gap=False)
        case.page((target >> 12) + 1, m.PAGE_READ_ONLY)
        desc = random_desc(case, opcode, 2 * PAGE, 4, src, dst)
        desc.addr_a = target
        result = case.desc(desc)
        assert result.status == m.WRITE_FAULT
        case.wait_idle()
    source = (target >> 12 << 12) + PAGE + 100
    result = case.desc(m.Descriptor.crc(source, 200, 0))
    assert result.status == m.OK
    case.wait_idle()
    case.phase(0xA03)
    # invalidate during a walk
    page_va = src.take(64, 0)
    page_va = (page_va + PAGE) & ~(PAGE - 1)
    src.position = page_va + PAGE
    case.walk_delay(page_va >> 12, 200)
    case.desc(m.Descriptor.crc(page_va + 64, 500, 1))
    case.wait_walk()
    case.regr(REG_STATUS, 1 << 17, 1 << 17)
    case.regw(REG_CONTROL, 1)
    case.wait_idle()
    case.walk_delay(page_va >> 12, 0)
    case.desc(m.Descriptor.crc(page_va + 64, 500, 2))
    case.wait_idle()
    case.walks(page_va >> 12, 2, 2)
    case.regr(REG_CONTROL, 0)
    case.phase(0xA04)
    # new address space after an invalidate
    shared = dst.take(300, 9)
    other = src.take(300, 50)
    case.desc(m.Descriptor(m.COPY, shared, other, 300))
    case.desc(m.Descriptor.crc(shared, 300, 0))
    case.wait_idle()
    case.cfg(CFG_MAP_KEY, case.map_key ^ 0x3C3C_0000_1111)
    case.regw(REG_CONTROL, 1)
    case.desc(m.Descriptor(m.COPY, shared, other, 300))
    case.desc(m.Descriptor.crc(shared, 300, 0))
    case.desc(m.Descriptor.fill(other, 300, 0x77777777))
    case.wait_idle()
    case.phase(0xA06)
    # every way of every set, written twice, some pages read-only
    case.regw(REG_CONTROL, 1)
    dst.skip_to_page()
    base = dst.position
    dst.position += 256 * PAGE
    for page in range(256):
        if page % 7 == 3:
            case.page((base >> 12) + page, m.PAGE_READ_ONLY)
    for sweep in range(2):
        for page in range(256):
            va = base + page * PAGE + 64 * rng.randrange(64)
            case.desc(m.Descriptor.fill(va, 64, rng.getrandbits(32)))
    case.wait_idle()
    for page in range(0, 256, 5):
        case.walks((base >> 12) + page, 1, 1)
    # no entry of the full TLB outlives an invalidate
    case.regw(REG_CONTROL, 1)
    for page in range(256):
        case.desc(m.Descriptor.crc(base + page * PAGE + 320, 64, page))
    case.wait_idle()
    for page in range(256):
        case.walks((base >> 12) + page, 2, 2)
    case.phase(0xA07)
    # the entry used just before a miss is never its victim
    src.skip_to_page()
    start = src.position >> 12
    src.position = (start + 64 * 8) << 12
    for group in range(2):
        pages = [start + group + 64 * way for way in range(8)]
        order = [pages[0]]
        for way in range(1, 8):
            order += [pages[way], pages[way - 1], pages[way]]
        for vpn in order:
            case.desc(m.Descriptor.crc((vpn << 12) + 128, 64, vpn & 0xFFFF))
            case.wait_idle()
        for vpn in pages:
            case.walks(vpn, 1, 1)
    case.phase(0xA08)
    # a hit protects its entry, and the use of another set does not
    case.regw(REG_CONTROL, 1)
    src.skip_to_page()
    start = src.position >> 12
    src.position = (start + 64 * 5) << 12
    for trial in range(16):
        kept, spared = trial // 4, trial % 4
        first = [start + 2 * trial + 64 * way for way in range(5)]
        second = [start + 2 * trial + 1 + 64 * way for way in range(4)]
        order = first[:4] + [first[kept]] + second + [vpn for way, vpn in enumerate(second) if way != spared]
        order += [first[4], first[kept]]
        look_up(case, order, 192, trial)
        case.walks(first[kept], 1, 1)
    case.phase(0xA05)
    # random pages faulting or read-only
    for _ in range(40):
        opcode = rng.choice([m.COPY, m.FILL, m.CRC32C, m.COMPARE, m.DELTA_ENC])
        length = rng.randrange(64, 3 * PAGE)
        if opcode == m.DELTA_ENC:
            length &= ~3
        src.skip_to_page()
        dst.skip_to_page()
        desc = random_desc(case, opcode, length, rng.randrange(16) * 4, src, dst)
        if add_fault(case, desc):
            case.desc(desc)
            case.wait_idle()
    case.phase(0xA09)
    # each set keeps its own replacement order
    start = Cursor(case, 64 * 19).take(0, 0, gap=False) >> 12
    for parity in range(2):
        case.regw(REG_CONTROL, 1)
        for pair in range(32):
            kept = (pair + parity) % 4
            own_set = start + 2 * pair + parity
            other_set = start + 2 * pair + 1 - parity
            own = [own_set + 64 * (9 * parity + way) for way in range(5)]
            other = [other_set + 64 * (9 * parity + 5 + way) for way in range(4)]
            order = own[:4] + [own[kept]] + other + [other[kept ^ 1], other[kept ^ 2], other[kept ^ 3]]
            order += [own[4], own[kept]]
            look_up(case, order, 448, pair)
            case.walks(own[kept], 1, 1)
    case.phase(0xA0A)
    # faults where both operands have the same offset in the line
    src = Cursor(case, 1024)
    dst = Cursor(case, 1024, high=True)
    for opcode in (m.COPY, m.COMPARE, m.DELTA_ENC, m.DELTA_DEC):
        for offset in (0, 24, 60):
            for kind in (m.PAGE_FAULT, m.PAGE_READ_ONLY):
                for faulty_stream in range(2):
                    if kind == m.PAGE_READ_ONLY and (faulty_stream == 1 or opcode == m.COMPARE):
                        continue
                    src.skip_to_page()
                    dst.skip_to_page()
                    length = 2 * PAGE - 4 * rng.randrange(1, 200)
                    addr_a = dst.take(length, offset, gap=False)
                    addr_b = src.take(length, offset, gap=False)
                    case.page(([addr_a, addr_b][faulty_stream] >> 12) + 1, kind)
                    result = case.desc(m.Descriptor(opcode, addr_a, addr_b, length))
                    assert result.status in (m.XLAT_FAULT, m.WRITE_FAULT) and result.fail_line > 0
                    case.wait_idle()


def look_up(case, pages, offset, seed):
    """Reads 32 bytes of each page, one descriptor at a time."""
    for vpn in pages:
        case.desc(m.Descriptor.crc((vpn << 12) + offset, 32, seed))
        case.wait_idle()


def add_fault(case, desc):
    """Makes one page of the descriptor fault or read-only, unless ambiguous."""
    rng = case.rng
    end = desc.addr_a + desc.length - 1
    vpn = rng.choice(sorted({desc.addr_a >> 12, end >> 12}))
    if vpn in case.used_pages:
        return False
    attr = rng.choice([m.PAGE_FAULT, m.PAGE_READ_ONLY])
    saved = dict(case.pages.attrs)
    case.pages.attrs[vpn] = attr
    try:
        case.engine.failing_line(desc)
    except ValueError:
        case.pages.attrs = saved
        return False
    case.pages.attrs = saved
    case.page(vpn, attr)
    return True


def gen_workload(case):
    common_setup(case, rd_lat=(2, 20), wr_delay=(1, 8), ptw_lat=(2, 10))
    src = Cursor(case, 2048)
    dst = Cursor(case, 2048, high=True)
    case.phase(0xB00)
    case.measure(0, 512)
    for _ in range(90):
        case.desc(m.Descriptor(m.COPY, dst.take(4096, 0, gap=False), src.take(4096, 0, gap=False), 4096))
    case.wait_idle()
    case.phase(0xB01)
    case.measure(1, 256)
    for _ in range(40):
        case.desc(m.Descriptor(m.DELTA_ENC, dst.take(4096, 0, gap=False), src.take(4096, 0, gap=False), 4096))
    case.wait_idle()

    # Copies at different line offsets, 65 lines read and written each
    case.phase(0xB02)
    case.measure(2, 512)
    for _ in range(76):
        case.desc(m.Descriptor(m.COPY, dst.take(4096, 3, gap=False), src.take(4096, 40, gap=False), 4096))
    case.wait_idle()

    # Copies whose first step reads nothing and whose last step reads two lines
    case.phase(0xB03)
    case.measure(2, 512)
    for _ in range(76):
        case.desc(m.Descriptor(m.COPY, dst.take(4096, 33, gap=False), src.take(4096, 1, gap=False), 4096))
    case.wait_idle()

    # CRC32C behind a long FILL, one read per cycle within the descriptor
    for number, offset in enumerate((13, 21)):
        case.phase(0xB04 + number)
        case.measure(3, 100, 900)
        case.desc(m.Descriptor.fill(dst.take(65536, 0), 65536, case.rng.getrandbits(32)))
        case.desc(m.Descriptor.crc(src.take(65536, offset), 65536, case.rng.getrandbits(32)))
        case.wait_idle()


def gen_random(case):
    rng = case.rng
    common_setup(case, rd_lat=(2, 20), wr_delay=(1, 30), ptw_lat=(2, 50), cpl_ready=rng.choice([100, 200, 256]),
                 rd_hold=rng.randrange(0, 100), wr_hold=rng.randrange(0, 100), ptw_ready=150, noise=16)
    src = Cursor(case, 4096)
    dst = Cursor(case, 4096, high=True)
    generation = 5000
    for batch in range(6):
        case.phase(0xC00 + batch)
        for _ in range(60):
            opcode = rng.choice([m.FILL, m.COPY, m.CRC32C, m.COMPARE, m.DELTA_ENC, m.DELTA_DEC])
            length = rng.choice([rng.randrange(1, 130), rng.randrange(1, 1500), rng.randrange(1, 9000)])
            if opcode in (m.DELTA_ENC, m.DELTA_DEC):
                length = max(4, length & ~3)
            offset = rng.randrange(64)
            if opcode in (m.DELTA_ENC, m.DELTA_DEC):
                offset &= ~3
            if rng.random() < 0.03:
                desc = random_desc(case, opcode, length, offset, src, dst)
                desc.reserved = 1
                case.desc(desc)
                continue
            if opcode in (m.COPY, m.DELTA_ENC, m.DELTA_DEC) and rng.random() < 0.03:
                desc = random_desc(case, opcode, length, offset, src, dst)
                desc.addr_b = desc.addr_a + rng.randrange(1 - length, length)
                assert case.desc(desc).status == m.INVALID
                continue
            if rng.random() < 0.05:
                src.skip_to_page()
                dst.skip_to_page()
                desc = random_desc(case, opcode, length, offset, src, dst)
                if add_fault(case, desc):
                    case.desc(desc)
                    src.skip_to_page()
                    dst.skip_to_page()
                    continue
            else:
                desc = random_desc(case, opcode, length, offset, src, dst)
            lines = case.interior_lines(desc)
            if lines and rng.random() < 0.3:
                line = rng.choice(lines)
                if line not in case.engine.replays and line not in case.touched:
                    case.trigger(line, rng.randrange(1, 3), rng.randrange(0, 2), generation)
                    generation += 10
            case.desc(desc)
        if batch == 3:
            case.wait_idle()
            case.regw(REG_CONTROL, 1)


GENERATORS = {
    "ops": gen_ops,
    "long": gen_long,
    "crc": gen_crc,
    "delta": gen_delta,
    "replay": gen_replay,
    "reset": gen_reset,
    "queue": gen_queue,
    "stall": gen_stall,
    "order": gen_order,
    "tlb": gen_tlb,
    "workload": gen_workload,
    "random": gen_random,
}


def main():
    parser = argparse.ArgumentParser(description="Generates the testbench case files.")
    parser.add_argument("tests", nargs="*", default=sorted(GENERATORS))
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--seeds", default="1", help="seeds of the random run, comma separated")
    args = parser.parse_args()
    m.self_test()
    os.makedirs(args.out, exist_ok=True)
    for test in args.tests:
        seeds = [int(s) for s in args.seeds.split(",")] if test == "random" else [0]
        for seed in seeds:
            name = "%s_%d" % (test, seed) if test == "random" else test
            case = Case(name, hash_name(name))
            GENERATORS[test](case)
            path = case.finish(args.out)
            print("%-10s %5d descriptors %7d words  %s" % (name, case.descriptors, len(case.words), os.path.relpath(path)))


def hash_name(name):
    value = 0
    for char in name:
        value = (value * 131 + ord(char)) & 0xFFFFFFFF
    return value


if __name__ == "__main__":
    main()
