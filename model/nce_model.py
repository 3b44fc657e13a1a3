# ------------------------------------------------------------------------------
# nce_model.py : reference model of the transform engine
# ------------------------------------------------------------------------------

MASK64   = (1 << 64) - 1
MASK34   = (1 << 34) - 1
GOLDEN   = 0x9E3779B97F4A7C15
MAP_MULT = 0x2545F4914F6CDD1D

FILL      = 0
COPY      = 1
CRC32C    = 2
COMPARE   = 3
DELTA_ENC = 4
DELTA_DEC = 5

OK           = 0
INVALID      = 1
XLAT_FAULT   = 2
WRITE_FAULT  = 3
REPLAY_LIMIT = 4

PAGE_NORMAL    = 0
PAGE_FAULT     = 1
PAGE_READ_ONLY = 2

WRITING_OPS = (FILL, COPY, DELTA_ENC, DELTA_DEC)


# ------------------------------------------------------------------------------
# Hashes shared with the testbench
# ------------------------------------------------------------------------------

def mix64(value):
    value &= MASK64
    value ^= value >> 33
    value = (value * 0xFF51AFD7ED558CCD) & MASK64
    value ^= value >> 33
    value = (value * 0xC4CEB9FE1A85EC53) & MASK64
    value ^= value >> 33
    return value


def pattern_word(seed, line, word):
    return mix64((seed * GOLDEN + ((line << 3) | word)) & MASK64)


def pattern_line(seed, line):
    data = bytearray()
    for word in range(8):
        data += pattern_word(seed, line, word).to_bytes(8, "little")
    return data


def line_digest(data):
    digest = 0
    for word in range(8):
        value = int.from_bytes(data[8 * word:8 * word + 8], "little")
        digest = mix64(digest ^ value)
    return digest


def map_vpn(key, vpn):
    return ((((vpn ^ key) & MASK34) * MAP_MULT) + (key >> 20)) & MASK34


# ------------------------------------------------------------------------------
# CRC32C
# ------------------------------------------------------------------------------

def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(seed, data):
    state = ~seed & 0xFFFFFFFF
    for byte in data:
        state = (state >> 8) ^ CRC_TABLE[(state ^ byte) & 0xFF]
    return ~state & 0xFFFFFFFF


# ------------------------------------------------------------------------------
# Descriptor
# ------------------------------------------------------------------------------

class Descriptor:
    def __init__(self, opcode, addr_a, addr_b=0, length=1, fence=0, tag=0, reserved=0):
        self.opcode = opcode
        self.addr_a = addr_a
        self.addr_b = addr_b
        self.length = length
        self.fence = fence
        self.tag = tag
        self.reserved = reserved

    @classmethod
    def fill(cls, addr, length, pattern, **kw):
        return cls(FILL, addr, pattern & 0xFFFFFFFF, length, **kw)

    @classmethod
    def crc(cls, addr, length, seed, **kw):
        return cls(CRC32C, addr, seed & 0xFFFFFFFF, length, **kw)

    def words(self):
        value = self.addr_a & ((1 << 48) - 1)
        value |= (self.addr_b & ((1 << 48) - 1)) << 48
        value |= ((self.length - 1) & 0xFFFF) << 96
        value |= (self.opcode & 7) << 112
        value |= (self.fence & 1) << 115
        value |= (self.reserved & 0xF) << 116
        value |= (self.tag & 0xFF) << 120
        return value & MASK64, value >> 64

    def invalid(self):
        if self.opcode > DELTA_DEC:
            return True
        if self.reserved:
            return True
        if self.opcode in (FILL, CRC32C) and (self.addr_b >> 32) & 0xFFFF:
            return True
        if self.opcode in (DELTA_ENC, DELTA_DEC):
            if self.addr_a & 3 or self.length % 4:
                return True
        if self.overlaps():
            return True
        return False

    def overlaps(self):
        # written range against the second operand, compared as virtual addresses
        if self.opcode not in (COPY, DELTA_ENC, DELTA_DEC):
            return False
        written = self.addr_a & ((1 << 48) - 1)
        read = self.addr_b & ((1 << 48) - 1)
        return written < read + self.length and read < written + self.length

    def streams(self):
        # read streams, leading stream first
        if self.opcode == COPY:
            return [self.addr_b]
        if self.opcode == CRC32C:
            return [self.addr_a]
        if self.opcode in (COMPARE, DELTA_ENC, DELTA_DEC):
            return [self.addr_a, self.addr_b]
        return []

    def writes(self):
        return self.opcode in WRITING_OPS

    def line_count(self):
        return (self.addr_a % 64 + self.length + 63) // 64

    def head_tail(self, line):
        offset = self.addr_a % 64
        count = self.line_count()
        head = offset if line == 0 else 0
        tail = (offset + self.length - 1 - 64 * line) if line == count - 1 else 63
        return head, tail


def make_record(tag, status, equal=0, mismatch=0, crc=0):
    return (tag & 0xFF) | (status << 8) | (equal << 11) | ((mismatch & 0xFFFF) << 16) | ((crc & 0xFFFFFFFF) << 32)


# ------------------------------------------------------------------------------
# Slice memory and page table
# ------------------------------------------------------------------------------

class Memory:
    def __init__(self, seed):
        self.seed = seed
        self.lines = {}

    def line(self, address):
        if address not in self.lines:
            self.lines[address] = pattern_line(self.seed, address)
        return self.lines[address]

    def initial(self, address):
        return pattern_line(self.seed, address)

    def set_line(self, address, data):
        self.lines[address] = bytearray(data)


class PageTable:
    def __init__(self, key):
        self.key = key
        self.attrs = {}

    def translate(self, vpn):
        attr = self.attrs.get(vpn, PAGE_NORMAL)
        if attr == PAGE_FAULT:
            return None, False
        return map_vpn(self.key, vpn), attr != PAGE_READ_ONLY

    def physical_line(self, va):
        ppn, _ = self.translate(va >> 12)
        if ppn is None:
            return None
        return (ppn << 6) | ((va >> 6) & 63)


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.record = 0
        self.status = OK
        self.fail_line = None
        self.writes = []
        self.read_lines = []
        self.write_lines = []


class Engine:
    def __init__(self, memory, pages, replay_limit=8):
        self.memory = memory
        self.pages = pages
        self.replay_limit = replay_limit
        # physical line -> replays its next read will see
        self.replays = {}

    def read_byte(self, va):
        line = self.pages.physical_line(va)
        return self.memory.line(line)[va & 63]

    def read_bytes(self, va, length):
        return bytes(self.read_byte(va + i) for i in range(length))

    def stream_lines(self, start, length):
        return list(range(start >> 6, ((start + length - 1) >> 6) + 1))

    def line_needs(self, desc, line):
        """Pages and slice lines needed by leading line j."""
        head, tail = desc.head_tail(line)
        offset = desc.addr_a % 64
        pages = []
        slices = []
        for stream in desc.streams():
            window = stream - offset + 64 * line
            first = window + head
            last = window + tail
            for half in range(first >> 5, (last >> 5) + 1):
                pages.append(((half << 5) >> 12, False))
                slices.append((half << 5) >> 6)
        dest = None
        if desc.writes():
            dest = (desc.addr_a - offset + 64 * line) >> 12
        return pages, slices, dest

    def failing_line(self, desc):
        for line in range(desc.line_count()):
            pages, slices, dest = self.line_needs(desc, line)
            causes = set()
            for vpn, _ in pages:
                if self.pages.translate(vpn)[0] is None:
                    causes.add(XLAT_FAULT)
            if dest is not None:
                ppn, writable = self.pages.translate(dest)
                if ppn is None:
                    causes.add(XLAT_FAULT)
                elif not writable:
                    causes.add(WRITE_FAULT)
            if XLAT_FAULT not in causes:
                for va_line in slices:
                    physical = self.pages.physical_line(va_line << 6)
                    if self.replays.get(physical, 0) > self.replay_limit:
                        causes.add(REPLAY_LIMIT)
            if causes:
                if len(causes) > 1:
                    raise ValueError("ambiguous fault on line %d: %s" % (line, sorted(causes)))
                return line, causes.pop()
        return None, OK

    def run(self, desc):
        result = Result()
        if desc.invalid():
            result.status = INVALID
            result.record = make_record(desc.tag, INVALID)
            return result

        fail, status = self.failing_line(desc)
        result.fail_line = fail
        result.status = status
        done = desc.line_count() if fail is None else fail

        for stream in desc.streams():
            for va_line in self.stream_lines(stream, desc.length):
                physical = self.pages.physical_line(va_line << 6)
                if physical is not None:
                    result.read_lines.append(physical)
                    self.replays.pop(physical, None)

        # snapshot of operands before any write
        operands = []
        if status == OK:
            for stream in desc.streams():
                operands.append(self.read_bytes(stream, desc.length))
        else:
            for stream in desc.streams():
                usable = min(desc.length, max(0, 64 * done - desc.addr_a % 64))
                operands.append(self.read_bytes(stream, usable))

        equal = 0
        mismatch = 0
        crc = 0
        if status == OK and desc.opcode == CRC32C:
            crc = crc32c(desc.addr_b & 0xFFFFFFFF, operands[0])
        if status == OK and desc.opcode == COMPARE:
            equal = 1
            for index in range(desc.length):
                if operands[0][index] != operands[1][index]:
                    equal = 0
                    mismatch = index
                    break
        result.record = make_record(desc.tag, status, equal, mismatch, crc)

        if desc.writes():
            self.apply_writes(desc, done, operands, result)
        return result

    def apply_writes(self, desc, done, operands, result):
        offset = desc.addr_a % 64
        base = desc.addr_a - offset
        pattern = (desc.addr_b & 0xFFFFFFFF).to_bytes(4, "little")
        for line in range(done):
            head, tail = desc.head_tail(line)
            va = base + 64 * line
            physical = self.pages.physical_line(va)
            data = bytearray(self.memory.line(physical))
            enables = 0
            for q in range(head, tail + 1):
                index = 64 * line + q - offset
                if desc.opcode == FILL:
                    data[q] = pattern[index % 4]
                elif desc.opcode == COPY:
                    data[q] = operands[0][index]
                enables |= 1 << q
            if desc.opcode in (DELTA_ENC, DELTA_DEC):
                for q in range(head, tail + 1, 4):
                    index = 64 * line + q - offset
                    word = int.from_bytes(operands[0][index:index + 4], "little")
                    ref = int.from_bytes(operands[1][index:index + 4], "little")
                    if desc.opcode == DELTA_ENC:
                        word = (word - ref) & 0xFFFFFFFF
                    else:
                        word = (word + ref) & 0xFFFFFFFF
                    data[q:q + 4] = word.to_bytes(4, "little")
            self.memory.set_line(physical, data)
            result.writes.append((physical, enables))
            result.write_lines.append(physical)


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test():
    assert crc32c(0, b"123456789") == 0xE3069283
    assert crc32c(0, b"ab") == 0xE2A22936
    assert crc32c(0, b"") == 0
    assert crc32c(crc32c(0x1234, b"hello "), b"world") == crc32c(0x1234, b"hello world")
    memory = Memory(7)
    pages = PageTable(0x55)
    engine = Engine(memory, pages)
    text = b"123456789"
    va = 0x40_0000 + 61
    for index, byte in enumerate(text):
        line = pages.physical_line(va + index)
        memory.line(line)[(va + index) & 63] = byte
    result = engine.run(Descriptor.crc(va, len(text), 0))
    assert result.record >> 32 == 0xE3069283, hex(result.record)
    delta = Descriptor(DELTA_ENC, 0x80_0000 + 60, 0x90_0000 + 3, 8)
    result = engine.run(delta)
    assert result.status == OK and len(result.writes) == 2
    assert Descriptor(DELTA_ENC, 0x80_0001, 0, 8).invalid()
    assert Descriptor.fill(0, 4, 0, reserved=1).invalid()
    assert Descriptor(COPY, 0x1000, 0x1000 + 99, 100).invalid()
    assert not Descriptor(COPY, 0x1000, 0x1000 + 100, 100).invalid()
    assert Descriptor(DELTA_DEC, 0x2000 + 96, 0x2000, 100).invalid()
    assert not Descriptor(COMPARE, 0x3000, 0x3000, 64).invalid()
    return True


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
