# ============================================================================
# atu_model.py : reference model and test vector generator
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, replace
from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

MASK52         = (1 << 52) - 1
MASK57         = (1 << 57) - 1
TABLE_ENTRIES  = 1024
WINDOWS        = 16
SHARED_ENTRIES = 15
WB_RESERVED    = 2
HOSTS          = 4
FILTER_WAYS    = 4

OP_RD_SHARED = 0
OP_RD_OWN    = 1
OP_EVICT     = 2
OP_WRITEBACK = 3

STATUS_DECODE_MISS   = 1
STATUS_UNCORRECTABLE = 2
STATUS_INVALID_ENTRY = 3
STATUS_PERMISSION    = 4
STATUS_BAD_OPCODE    = 5
STATUS_RETRY         = 6

RING_OK          = 0
RING_CORE_RESET  = 1
RING_BAD_ADDRESS = 2
RING_REFUSED     = 3

STATE_I = 0
STATE_S = 1
STATE_E = 2

SNOOP_INV  = 0
SNOOP_DATA = 1

# Interleave code: (ways, k, m3)
WAYS = {
    0: (1, 0, 0),
    1: (2, 1, 0),
    2: (4, 2, 0),
    3: (8, 3, 0),
    4: (16, 4, 0),
    5: (3, 0, 1),
    6: (6, 1, 1),
    7: (12, 2, 1),
}

# Register map
REG_DECODER = 0x0000
REG_WINDOW  = 0x0100
REG_COUNTER = 0x0200
REG_ENTRY   = 0x0400
REG_RAW     = 0x0800

COUNTER_CORRECTED     = 0
COUNTER_UNCORRECTABLE = 1
COUNTER_ERRORS        = 2
COUNTER_LOCAL_SNOOPS  = 3
COUNTER_RETRIES       = 4

# Shared segment of the top-level testbench
BENCH_SHARED_DEV      = 0x0A7
BENCH_SHARED_DEV_BASE = 0x5B_0012_3400

# ----------------------------------------------------------------------------
# SEC-DED code
# ----------------------------------------------------------------------------

ECC_OK            = 0
ECC_CORRECTED     = 1
ECC_UNCORRECTABLE = 2


def _data_codes():
    codes = []
    value = 3
    while len(codes) < 57:
        if value & (value - 1):
            codes.append(value)
        value += 1
    return codes


DATA_CODES  = _data_codes()
CODE_TO_BIT = {code: bit for bit, code in enumerate(DATA_CODES)}


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    checks = 0
    for bit in range(57):
        if data >> bit & 1:
            checks ^= DATA_CODES[bit]
    return checks


def secded_encode(data):
    data &= MASK57
    body = data | check_bits(data) << 57
    return body | parity(body) << 63


def secded_decode(word):
    """Return (data, outcome) of a 64-bit codeword as read."""
    data = word & MASK57
    syndrome = (word >> 57 & 0x3F) ^ check_bits(data)
    odd = parity(word)
    if syndrome == 0:
        return data, ECC_CORRECTED if odd else ECC_OK
    if not odd:
        return data, ECC_UNCORRECTABLE
    if syndrome & (syndrome - 1) == 0:
        return data, ECC_CORRECTED
    if syndrome in CODE_TO_BIT:
        return data ^ 1 << CODE_TO_BIT[syndrome], ECC_CORRECTED
    return data, ECC_UNCORRECTABLE

# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------


def request_header(hpa, op, tag, attr=0, ignored=0):
    return ((hpa & MASK52) | (op & 0xF) << 52 | (tag & 0xFFFF) << 56
            | (ignored & 0x1FFF) << 72 | (attr & (1 << 43) - 1) << 85)


def split_request(header):
    return (header & MASK52, header >> 52 & 0xF, header >> 56 & 0xFFFF,
            header >> 85 & (1 << 43) - 1)


def xbar_header(dpa, op, tag, dev, ld, attr):
    return ((dpa & MASK52) | op << 52 | tag << 56 | dev << 72 | ld << 81
            | attr << 85)


def completion(tag, op, status, hpa):
    return tag | op << 16 | status << 20 | (hpa >> 12) << 24


def shared_request(cls, tag, dev, dla):
    return cls | tag << 2 | dev << 6 | dla << 15


def snoop_message(kind, entry, check, dev, dla):
    return kind | entry << 2 | check << 7 | dev << 15 | dla << 24


def split_snoop(message):
    return (message & 3, message >> 2 & 0x1F, message >> 7 & 0xFF,
            message >> 15 & 0x1FF, message >> 24 & (1 << 46) - 1)


def bisnp_message(kind, entry, check, hpa):
    message = kind | entry << 2 | check << 7 | (hpa >> 6) << 16
    message |= parity(message & 0x7FFF) << 15
    message |= parity(message >> 16 & (1 << 23) - 1) << 62
    return message | parity(message >> 39 & (1 << 23) - 1) << 63


def snoop_response(state, entry, check):
    return state | entry << 2 | check << 7

# ----------------------------------------------------------------------------
# Filter functions
# ----------------------------------------------------------------------------


def line_set(dev, dla):
    return (dla & 0x1FF) ^ dev


def line_lane(dev, dla):
    index = line_set(dev, dla)
    return 2 * (index >> 8 & 1) + (index & 1)


def line_row(dev, dla):
    return line_set(dev, dla) >> 1 & 0x7F


def line_key(dev, dla):
    return dla << 9 | dev


def line_check(dev, dla):
    key = line_key(dev, dla)
    check = 0
    for byte in range(7):
        check ^= key >> 8 * byte & 0xFF
    return check


def line_tag(dev, dla):
    return (dla >> 9) << 9 | dev


def filter_entry(dev, dla, presence, state):
    return line_tag(dev, dla) | presence << 46 | state << 50

# ----------------------------------------------------------------------------
# Descriptors and decoders
# ----------------------------------------------------------------------------


@dataclass
class Descriptor:
    valid: int = 1
    shared: int = 0
    perm_read: int = 1
    perm_write: int = 1
    dev: int = 0
    ld: int = 0
    dev_base: int = 0

    def pack(self):
        return (self.valid | self.shared << 1 | self.perm_read << 2
                | self.perm_write << 3 | self.dev << 4 | self.ld << 13
                | self.dev_base << 17)

    @classmethod
    def unpack(cls, data):
        return cls(data & 1, data >> 1 & 1, data >> 2 & 1, data >> 3 & 1,
                   data >> 4 & 0x1FF, data >> 13 & 0xF,
                   data >> 17 & (1 << 40) - 1)


@dataclass
class Decoder:
    base: int = 0
    size: int = 0
    ways: int = 0
    gran: int = 0
    table_base: int = 0
    committed: int = 0

    def geometry(self):
        _, k, m3 = WAYS[self.ways]
        return 8 + self.gran, k, m3

    def targets(self):
        return WAYS[self.ways][0]

    def hits(self, hpa):
        top = hpa >> 28 & 0xFFFFFF
        limit = (self.base + self.size) & 0x1FFFFFF
        return bool(self.committed) and self.base <= top < limit

    def interleave(self, hpa):
        """Return (target, dpa within the target) of an address that hits."""
        g, k, m3 = self.geometry()
        offset = (hpa - (self.base << 28)) & MASK52
        low = offset & (1 << g) - 1
        select = offset >> g & (1 << k) - 1
        upper = offset >> (g + k)
        if m3:
            target = (upper % 3) * (1 << k) + select
            quotient = upper // 3
        else:
            target = select
            quotient = upper
        return target, quotient << g | low

    def invert(self, target, dpa):
        g, k, m3 = self.geometry()
        quotient = dpa >> g
        low = dpa & (1 << g) - 1
        select = target % (1 << k)
        upper = 3 * quotient + target // (1 << k) if m3 else quotient
        return ((self.base << 28) + (upper << (g + k) | select << g | low)) & MASK52


@dataclass
class Window:
    valid: int = 0
    dev: int = 0
    dev_base: int = 0
    segment: int = 0
    target: int = 0
    decoder: int = 0


@dataclass
class Outcome:
    kind: str
    word: int
    shared: int = 0
    index: int = -1
    ecc: int = ECC_OK
    request: int = 0

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------


class Partition:
    def __init__(self, decoders=8):
        self.decoder_count = decoders
        self.staging = [Decoder() for _ in range(decoders)]
        self.active = [Decoder() for _ in range(decoders)]
        self.table = {}
        self.windows = [Window() for _ in range(WINDOWS)]
        self.counters = [0] * 5

    def reset_core(self):
        for decoder in self.active:
            decoder.committed = 0
        self.windows = [Window() for _ in range(WINDOWS)]
        self.counters = [0] * 5

    # Registers

    def ring_write(self, address, data):
        if address < REG_WINDOW:
            number, field = address >> 4, address & 0xF
            if number >= self.decoder_count or field > 4:
                return RING_BAD_ADDRESS
            staging = self.staging[number]
            if field == 0:
                staging.base = data & 0xFFFFFF
            elif field == 1:
                staging.size = data & 0xFFFFFF
            elif field == 2:
                staging.gran = data >> 3 & 7
                staging.ways = data & 7
            elif field == 3:
                staging.table_base = data & 0x3FF
            elif data & 1:
                if staging.gran == 7:
                    return RING_REFUSED
                self.active[number] = replace(staging, committed=1)
            else:
                self.active[number].committed = 0
            return RING_OK
        if address < REG_WINDOW + 4 * WINDOWS:
            number, field = (address - REG_WINDOW) >> 2, address & 3
            window = self.windows[number]
            if field == 0:
                window.valid = data >> 9 & 1
                window.dev = data & 0x1FF
            elif field == 1:
                window.dev_base = data & (1 << 40) - 1
            elif field == 2:
                window.segment = data >> 8 & 0x3F
                window.target = data >> 4 & 0xF
                window.decoder = data & 0xF
            else:
                return RING_BAD_ADDRESS
            return RING_OK
        if REG_ENTRY <= address < REG_ENTRY + TABLE_ENTRIES:
            self.table[address - REG_ENTRY] = secded_encode(data)
            return RING_OK
        if REG_RAW <= address < REG_RAW + TABLE_ENTRIES:
            self.table[address - REG_RAW] = data & (1 << 64) - 1
            return RING_OK
        return RING_BAD_ADDRESS

    def ring_read(self, address):
        if address < REG_WINDOW:
            number, field = address >> 4, address & 0xF
            if number >= self.decoder_count or field > 4:
                return RING_BAD_ADDRESS, 0
            staging = self.staging[number]
            value = [staging.base, staging.size,
                     staging.gran << 3 | staging.ways, staging.table_base,
                     self.active[number].committed][field]
            return RING_OK, value
        if address < REG_WINDOW + 4 * WINDOWS:
            window = self.windows[(address - REG_WINDOW) >> 2]
            field = address & 3
            if field == 3:
                return RING_BAD_ADDRESS, 0
            value = [window.valid << 9 | window.dev, window.dev_base,
                     window.segment << 8 | window.target << 4 | window.decoder][field]
            return RING_OK, value
        if REG_COUNTER <= address < REG_COUNTER + 5:
            return RING_OK, self.counters[address - REG_COUNTER] & 0xFFFFFFFF
        if REG_ENTRY <= address < REG_ENTRY + TABLE_ENTRIES:
            return RING_OK, self.table[address - REG_ENTRY]
        return RING_BAD_ADDRESS, 0

    # Translation

    def hit_decoder(self, hpa):
        for decoder in self.active:
            if decoder.hits(hpa):
                return decoder
        return None

    def entry_index(self, decoder, hpa):
        target, dpa = decoder.interleave(hpa)
        segment = dpa >> 28 & 0x3F
        return (decoder.table_base + 16 * segment + target) % TABLE_ENTRIES, dpa & (1 << 28) - 1

    def _complete(self, header, status):
        hpa, op, tag, _ = split_request(header)
        self.counters[COUNTER_ERRORS] += 1
        return Outcome("cpl", completion(tag, op, status, hpa))

    def translate(self, header):
        hpa, op, tag, attr = split_request(header)
        if op >= 4:
            return self._complete(header, STATUS_BAD_OPCODE)
        decoder = self.hit_decoder(hpa)
        if decoder is None:
            return self._complete(header, STATUS_DECODE_MISS)
        index, offset = self.entry_index(decoder, hpa)
        data, ecc = secded_decode(self.table[index])
        if ecc == ECC_UNCORRECTABLE:
            self.counters[COUNTER_UNCORRECTABLE] += 1
            outcome = self._complete(header, STATUS_UNCORRECTABLE)
            outcome.index, outcome.ecc = index, ecc
            return outcome
        if ecc == ECC_CORRECTED:
            self.counters[COUNTER_CORRECTED] += 1
        descriptor = Descriptor.unpack(data)
        need_read = op in (OP_RD_SHARED, OP_RD_OWN, OP_EVICT)
        need_write = op in (OP_RD_OWN, OP_WRITEBACK)
        status = 0
        if not descriptor.valid:
            status = STATUS_INVALID_ENTRY
        elif (need_read and not descriptor.perm_read) or (need_write and not descriptor.perm_write):
            status = STATUS_PERMISSION
        if status:
            outcome = self._complete(header, status)
            outcome.index, outcome.ecc = index, ecc
            return outcome
        dpa = ((descriptor.dev_base << 12) + offset) & MASK52
        word = xbar_header(dpa, op, tag, descriptor.dev, descriptor.ld, attr)
        request = shared_request(op, 0, descriptor.dev, dpa >> 6) if descriptor.shared else 0
        return Outcome("xbar", word, descriptor.shared, index, ecc, request)

    # Reverse map

    def reverse(self, dev, dla):
        for window in self.windows:
            if not window.valid or window.dev != dev:
                continue
            offset = dla * 64 - window.dev_base * 4096
            if 0 <= offset < 1 << 28:
                decoder = self.active[window.decoder]
                return decoder.invert(window.target, window.segment << 28 | offset)
        return None

    def snoop(self, message):
        kind, entry, check, dev, dla = split_snoop(message)
        hpa = self.reverse(dev, dla)
        if hpa is None:
            self.counters[COUNTER_LOCAL_SNOOPS] += 1
            return "local", snoop_response(STATE_I, entry, check)
        return "bisnp", bisnp_message(kind, entry, check, hpa)

# ----------------------------------------------------------------------------
# Transaction-level snoop filter
# ----------------------------------------------------------------------------


@dataclass
class FilterEntry:
    dev: int
    dla: int
    presence: int
    state: int


class Filter:
    """Requests taken one at a time; snoops are answered before the next."""

    def __init__(self):
        self.sets = {}
        self.pointer = [0] * 4

    def find(self, dev, dla):
        for entry in self.sets.get(line_set(dev, dla), []):
            if entry.dev == dev and entry.dla == dla:
                return entry
        return None

    def _drop_if_empty(self, entry):
        if entry.presence == 0:
            self.sets[line_set(entry.dev, entry.dla)].remove(entry)

    def request(self, host, cls, dev, dla, busy=()):
        """Return (snoops, granted): snoops as (host, kind, line)."""
        mine = 1 << host
        entry = self.find(dev, dla)
        if cls == OP_WRITEBACK:
            return [], True
        if entry is None:
            if cls == OP_EVICT:
                return [], True
            ways = self.sets.setdefault(line_set(dev, dla), [])
            snoops = []
            if len(ways) == FILTER_WAYS:
                lane = line_lane(dev, dla)
                order = [(self.pointer[lane] + n) % FILTER_WAYS for n in range(FILTER_WAYS)]
                free = [n for n in order if (ways[n].dev, ways[n].dla) not in busy]
                if not free:
                    return [], False
                victim = ways.pop(free[0])
                self.pointer[lane] = (free[0] + 1) % FILTER_WAYS
                snoops = [(h, SNOOP_INV, (victim.dev, victim.dla))
                          for h in range(HOSTS) if victim.presence >> h & 1]
            ways.append(FilterEntry(dev, dla, mine, STATE_S if cls == OP_RD_SHARED else STATE_E))
            return snoops, True
        others = entry.presence & ~mine
        if cls == OP_EVICT:
            entry.presence &= ~mine
            self._drop_if_empty(entry)
            return [], True
        if cls == OP_RD_SHARED:
            if others and entry.state == STATE_E:
                return [(h, SNOOP_DATA, (dev, dla)) for h in range(HOSTS) if others >> h & 1], False
            entry.presence |= mine
            entry.state = STATE_S
            return [], True
        if others:
            return [(h, SNOOP_INV, (dev, dla)) for h in range(HOSTS) if others >> h & 1], False
        entry.presence = mine
        entry.state = STATE_E
        return [], True

    def answer(self, host, dev, dla, state):
        entry = self.find(dev, dla)
        if entry is None:
            return
        if state == STATE_S:
            entry.state = STATE_S
        else:
            entry.presence &= ~(1 << host)
            self._drop_if_empty(entry)

# ----------------------------------------------------------------------------
# Host model for serial sequences
# ----------------------------------------------------------------------------

HOST_I = 0
HOST_S = 1
HOST_E = 2
HOST_M = 3

STEP_WRITE = 4


def snoop_answer(states, host, line, kind):
    """Apply a host's answer to a BISnp; return the state that it reports."""
    if states[host].get(line, HOST_I) == HOST_I:
        return STATE_I
    if kind == SNOOP_INV:
        states[host][line] = HOST_I
        return STATE_I
    states[host][line] = HOST_S
    return STATE_S


def serial_step(filt, states, host, op, line):
    """Run one request of a legal host to completion; return the snoops seen."""
    dev, dla = line
    if op == STEP_WRITE:
        states[host][line] = HOST_M
        return []
    if op == OP_EVICT:
        states[host][line] = HOST_I
    seen = []
    snoops, granted = filt.request(host, op, dev, dla)
    while True:
        for target, kind, snooped in snoops:
            seen.append((target, kind))
            filt.answer(target, *snooped, snoop_answer(states, target, snooped, kind))
        if granted:
            break
        snoops, granted = filt.request(host, op, dev, dla)
    if op == OP_RD_SHARED:
        states[host][line] = HOST_S
    elif op == OP_RD_OWN:
        states[host][line] = HOST_E
    elif op == OP_WRITEBACK:
        states[host][line] = HOST_E
    return seen


def legal_steps(states, host, line):
    state = states[host].get(line, HOST_I)
    if state == HOST_I:
        return [OP_RD_SHARED, OP_RD_OWN]
    if state == HOST_S:
        return [OP_EVICT]
    if state == HOST_E:
        return [OP_EVICT, STEP_WRITE]
    return [OP_WRITEBACK]


def owners_ok(states, line):
    holders = [states[h].get(line, HOST_I) for h in range(HOSTS)]
    owners = sum(1 for s in holders if s in (HOST_E, HOST_M))
    sharers = sum(1 for s in holders if s == HOST_S)
    return owners == 0 or (owners == 1 and sharers == 0)

# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

KIND_WRITE  = 0x01
KIND_READ   = 0x02
KIND_HEADER = 0x03
KIND_SNOOP  = 0x04
KIND_CHECK  = 0x05
KIND_SECDED = 0x10
KIND_LINE   = 0x11
KIND_STEP   = 0x20
KIND_SEGMENT = 0x21
KIND_END    = 0xEE

RESULT_XBAR   = 0
RESULT_SHARED = 1
RESULT_CPL    = 2

RESULT_BISNP = 0
RESULT_LOCAL = 1

LAYOUT = """\
// Records of four 128-bit words. Word 0: kind [127:120], port [119:116],
// flags [115:112], ring address [111:96], ring status [95:88], data [63:0].
// 01 ring write, 02 ring read (word 1 data, word 2 mask), 03 header (word 1
// request, word 2 expected, word 3 shared request; flags 0 xbar, 1 shared,
// 2 completion), 04 snoop (word 1 sf_snp_msg, word 2 bisnp_msg or sf_rsp_msg;
// flags 0 relayed, 1 local), 05 ring read after the headers, 10 SEC-DED
// (word 1 data, word 2 codeword, word 3 word read, flags outcome, data
// corrected), 11 line (word 1 {dla, dev}, word 2 {set, lane, row, check},
// word 3 tag), 20 serial step (port host, flags op, word 1 {dla, dev}, word 2
// snooped hosts [3:0] and type [5:4]), 21 shared segment (word 1 dev, word 2
// dev_base), EE end."""


class VectorFile:
    def __init__(self, name, command):
        self.name = name
        self.command = command
        self.words = []

    def record(self, kind, port=0, flags=0, address=0, status=0, data=0, w1=0, w2=0, w3=0):
        w0 = (kind << 120 | port << 116 | flags << 112 | address << 96
              | status << 88 | (data & (1 << 64) - 1))
        self.words.extend([w0, w1, w2, w3])

    def write(self, folder):
        self.record(KIND_END)
        path = Path(folder) / self.name
        lines = [
            "// Generated by model/atu_model.py; do not edit.",
            f"// Command: {self.command}",
            LAYOUT,
        ]
        lines += [f"{word:032x}" for word in self.words]
        path.write_text("\n".join(lines) + "\n")
        return path


class Generator:
    def __init__(self, seed, command):
        self.random = random.Random(seed)
        self.command = command

    def file(self, name):
        return VectorFile(name, self.command)

    # Configuration helpers

    def write(self, out, part, port, address, data):
        status = part.ring_write(address, data)
        out.record(KIND_WRITE, port, 0, address, status, data)
        return status

    def read(self, out, part, port, address, mask=(1 << 64) - 1, kind=KIND_READ):
        status, value = part.ring_read(address)
        out.record(kind, port, 0, address, status, 0, value & mask, mask)

    def stage(self, out, part, port, number, decoder):
        base = REG_DECODER + 16 * number
        self.write(out, part, port, base + 0, decoder.base)
        self.write(out, part, port, base + 1, decoder.size)
        self.write(out, part, port, base + 2, decoder.gran << 3 | decoder.ways)
        self.write(out, part, port, base + 3, decoder.table_base)

    def commit(self, out, part, port, number, on=1):
        return self.write(out, part, port, REG_DECODER + 16 * number + 4, on)

    def window(self, out, part, port, number, window):
        base = REG_WINDOW + 4 * number
        self.write(out, part, port, base + 0, window.valid << 9 | window.dev)
        self.write(out, part, port, base + 1, window.dev_base)
        self.write(out, part, port, base + 2, window.segment << 8 | window.target << 4 | window.decoder)

    def descriptor(self, **fields):
        values = dict(valid=1, shared=0, perm_read=1, perm_write=1,
                      dev=self.random.randrange(512), ld=self.random.randrange(16),
                      dev_base=self.random.randrange(1 << 40))
        values.update(fields)
        return Descriptor(**values)

    def header(self, hpa, op):
        return request_header(hpa, op, self.random.randrange(1 << 16),
                              self.random.randrange(1 << 43), self.random.randrange(1 << 13))

    def emit_headers(self, out, part, port, headers):
        for header in headers:
            outcome = part.translate(header)
            if outcome.kind == "cpl":
                flags = RESULT_CPL
            else:
                flags = RESULT_SHARED if outcome.shared else RESULT_XBAR
            out.record(KIND_HEADER, port, flags, w1=header, w2=outcome.word, w3=outcome.request)

    def offsets(self, decoder, segments):
        """(target, dpa) pairs that cover every target and both ends."""
        g, _, _ = decoder.geometry()
        pairs = []
        for target in range(decoder.targets()):
            pairs.append((target, self.random.randrange(1 << 28)))
        for target in (0, decoder.targets() - 1):
            pairs.append((target, (segments - 1) << 28 | self.random.randrange(1 << 28)))
        pairs.append((0, 0))
        pairs.append((0, (1 << g) - 1))
        pairs.append((0, 1 << g))
        pairs.append((decoder.targets() - 1, (segments << 28) - 1))
        return pairs

    # Interleave and granularity

    def interleave(self):
        out = self.file("interleave.hex")
        modes = [[0, 1, 2, 3], [4, 5, 6, 7], [3, 2, 1, 0], [7, 6, 5, 4]]
        grans = [0, 0, 6, 6]
        for port in range(HOSTS):
            part = Partition()
            decoders = []
            for number, ways in enumerate(modes[port]):
                count = WAYS[ways][0]
                base = 0x100 * (number + 1) + 0x40 * port + self.random.randrange(8)
                table_base = 1016 if number == 0 else 0
                decoders.append(Decoder(base, 2 * count, ways, grans[port], table_base, 1))
            # Decoder 3 overlaps the top of decoder 2, which wins there.
            decoders[3].base = decoders[2].base + decoders[2].size - 1
            headers = []
            for number, decoder in enumerate(decoders):
                for target, dpa in self.offsets(decoder, 2):
                    op = self.random.choice([OP_RD_SHARED, OP_RD_OWN, OP_EVICT, OP_WRITEBACK])
                    headers.append(self.header(decoder.invert(target, dpa), op))
                headers.append(self.header((decoder.base << 28) - 1, OP_RD_SHARED))
                headers.append(self.header((decoder.base + decoder.size) << 28, OP_RD_OWN))
            self.random.shuffle(headers)
            for number, decoder in enumerate(decoders):
                part.active[number] = replace(decoder)
            indices = sorted({part.entry_index(part.hit_decoder(split_request(h)[0]), split_request(h)[0])[0]
                              for h in headers if part.hit_decoder(split_request(h)[0])})
            part.active = [Decoder() for _ in range(part.decoder_count)]
            shared = set(self.random.sample(indices, 2))
            for index in indices:
                fields = {}
                if index in shared:
                    fields["shared"] = 1
                if index == indices[1]:
                    fields["dev_base"] = (1 << 40) - 1
                self.write(out, part, port, REG_ENTRY + index, self.descriptor(**fields).pack())
            for index in indices[:2]:
                self.read(out, part, port, REG_ENTRY + index)
            for number, decoder in enumerate(decoders):
                self.stage(out, part, port, number, decoder)
                self.commit(out, part, port, number)
                self.read(out, part, port, REG_DECODER + 16 * number + 2, 0x3F)
                self.read(out, part, port, REG_DECODER + 16 * number + 4, 1)
            # Shared entries take only reads and writebacks here.
            legal = []
            for header in headers:
                hpa, op, tag, attr = split_request(header)
                decoder = part.hit_decoder(hpa)
                if decoder and part.entry_index(decoder, hpa)[0] in shared and op in (OP_RD_OWN, OP_EVICT):
                    header = request_header(hpa, OP_RD_SHARED, tag, attr)
                legal.append(header)
            self.emit_headers(out, part, port, legal)
        return out

    # Error completions

    def errors(self):
        out = self.file("errors.hex")
        for port in range(HOSTS):
            part = Partition()
            rnd = self.random
            table_base = 100 + 200 * port
            decoder = Decoder(0x200 + 0x20 * port, 16, 4, rnd.randrange(7), table_base, 1)
            plain = lambda **f: secded_encode(self.descriptor(**f).pack())
            one = lambda word, bits: word ^ sum(1 << b for b in bits)
            data_bits = rnd.sample(range(57), 4)
            check = rnd.sample(range(57, 63), 3)
            words = [
                plain(),
                plain(perm_write=0),
                plain(perm_read=0),
                plain(perm_read=0, perm_write=0),
                plain(valid=0),
                plain(valid=0, perm_read=0, perm_write=0),
                one(plain(), [data_bits[0]]),
                one(plain(), [check[0]]),
                one(plain(), [63]),
                one(plain(), data_bits[1:3]),
                one(plain(), check[1:3]),
                one(plain(), [data_bits[3], check[0]]),
                one(plain(), [63, data_bits[0]]),
                one(plain(valid=0), data_bits[1:3]),
                one(plain(), [0]),
                one(plain(), [3]),
            ]
            for target, word in enumerate(words):
                index = table_base + target
                if target in (0, 1, 2):
                    self.write(out, part, port, REG_ENTRY + index, Descriptor.unpack(secded_decode(word)[0]).pack())
                else:
                    self.write(out, part, port, REG_RAW + index, word)
                self.read(out, part, port, REG_ENTRY + index)
            self.stage(out, part, port, 0, decoder)
            self.commit(out, part, port, 0)

            # Decoders that never hit
            idle = Decoder(0x300 + 0x20 * port, 4, 0, 0, 0, 0)
            self.stage(out, part, port, 1, idle)
            dropped = Decoder(0x380 + 0x20 * port, 4, 1, 2, 0, 0)
            self.stage(out, part, port, 2, dropped)
            self.commit(out, part, port, 2)
            self.commit(out, part, port, 2, 0)
            refused = Decoder(0x400 + 0x20 * port, 4, 5, 7, 0, 0)
            self.stage(out, part, port, 3, refused)
            self.commit(out, part, port, 3)
            for number in range(4):
                self.read(out, part, port, REG_DECODER + 16 * number + 4, 1)
            self.read(out, part, port, REG_DECODER + 16 * 3 + 2, 0x3F)

            # Decoder whose end passes the top of the address space
            top = Decoder(0xFFFFF8, 0x10, 0, rnd.randrange(7), 512, 1)
            for segment in (0, 7):
                self.write(out, part, port, REG_ENTRY + 512 + 16 * segment,
                           self.descriptor(dev_base=(1 << 40) - 1 - segment).pack())
            self.stage(out, part, port, 3, top)
            self.commit(out, part, port, 3)

            # Addresses that do not exist
            for address in (0x0005, 0x000F, 0x0103, 0x013F, 0x0205, 0x0300, 0x0C00, 0x1000, 0xFFFF):
                self.write(out, part, port, address, rnd.randrange(1 << 16))
                self.read(out, part, port, address)

            # Window and staging read-back
            window = Window(1, rnd.randrange(512), rnd.randrange(1 << 40), rnd.randrange(64),
                            rnd.randrange(16), rnd.randrange(4))
            self.window(out, part, port, 9, window)
            for field in range(3):
                self.read(out, part, port, REG_WINDOW + 4 * 9 + field)
            for field in range(4):
                self.read(out, part, port, REG_DECODER + 16 * 1 + field)

            headers = []
            for target in range(16):
                hpa = decoder.invert(target, rnd.randrange(1 << 28))
                for op in range(4):
                    headers.append(self.header(hpa, op))
            for op in range(4, 16):
                headers.append(self.header(decoder.invert(0, rnd.randrange(1 << 28)), op))
                headers.append(self.header(rnd.randrange(1 << 40), op))
            for decoder_miss in (idle, dropped, refused):
                headers.append(self.header((decoder_miss.base << 28) + rnd.randrange(1 << 30), OP_RD_SHARED))
            headers.append(self.header((decoder.base << 28) - 1, OP_WRITEBACK))
            headers.append(self.header((decoder.base + decoder.size) << 28, OP_WRITEBACK))
            headers.append(self.header(MASK52, OP_RD_OWN))
            headers.append(self.header(0xFFFFF8 << 28, OP_RD_SHARED))
            headers.append(self.header((0xFFFFFF << 28) + rnd.randrange(1 << 28), OP_EVICT))
            rnd.shuffle(headers)
            self.emit_headers(out, part, port, headers)
            for counter in range(5):
                self.read(out, part, port, REG_COUNTER + counter, 0xFFFFFFFF, KIND_CHECK)
        return out

    # Reverse map

    def revmap(self):
        out = self.file("revmap.hex")
        rnd = self.random
        for port in range(HOSTS):
            part = Partition()
            modes = [[0, 5, 4, 7], [1, 6, 2, 3], [2, 7, 0, 5], [3, 4, 6, 1]][port]
            decoders = []
            for number, ways in enumerate(modes):
                count = WAYS[ways][0]
                decoder = Decoder(0x500 + 0x100 * number + 0x10 * port, 4 * count, ways,
                                  rnd.choice([0, 6, rnd.randrange(7)]), 0, 1)
                decoders.append(decoder)
                self.stage(out, part, port, number, decoder)
                self.commit(out, part, port, number)
            windows = []
            for number in range(WINDOWS):
                decoder = rnd.randrange(4)
                window = Window(1, rnd.randrange(512), rnd.randrange(1 << 40), rnd.randrange(4),
                                rnd.randrange(decoders[decoder].targets()), decoder)
                windows.append(window)
            windows[7].valid = 0
            windows[5] = replace(windows[5], dev=windows[3].dev, dev_base=windows[3].dev_base,
                                 segment=(windows[3].segment + 1) % 4)
            windows[11] = replace(windows[11], dev=windows[10].dev,
                                  dev_base=windows[10].dev_base + (1 << 16))
            windows[12] = replace(windows[12], dev_base=(1 << 40) - (1 << 16))
            for number, window in enumerate(windows):
                self.window(out, part, port, number, window)
            for field in range(3):
                self.read(out, part, port, REG_WINDOW + 4 * 5 + field)
            snoops = []
            for number, window in enumerate(windows):
                first = window.dev_base * 64
                for offset in (0, (1 << 22) - 1, rnd.randrange(1 << 22), rnd.randrange(1 << 22)):
                    snoops.append((window.dev, first + offset))
                snoops.append((window.dev, first + (1 << 22)))
                if first:
                    snoops.append((window.dev, first - 1))
                snoops.append((window.dev ^ 1 << rnd.randrange(9), first + rnd.randrange(1 << 22)))
            rnd.shuffle(snoops)
            for dev, dla in snoops:
                dla &= (1 << 46) - 1
                check = line_check(dev, dla)
                if rnd.random() < 0.1:
                    check ^= 1 << rnd.randrange(8)
                message = snoop_message(rnd.randrange(2), rnd.randrange(32), check, dev, dla)
                kind, result = part.snoop(message)
                out.record(KIND_SNOOP, port, RESULT_LOCAL if kind == "local" else RESULT_BISNP,
                           w1=message, w2=result)
            self.read(out, part, port, REG_COUNTER + COUNTER_LOCAL_SNOOPS, 0xFFFFFFFF, KIND_CHECK)
        return out

    # SEC-DED and line functions

    def secded(self):
        out = self.file("secded.hex")
        rnd = self.random
        datas = [0, MASK57, 1, 1 << 56] + [rnd.randrange(1 << 57) for _ in range(12)]
        for data in datas:
            code = secded_encode(data)
            flips = [[], [rnd.randrange(57)], [57 + rnd.randrange(6)], [63],
                     rnd.sample(range(57), 2), rnd.sample(range(57, 63), 2),
                     [rnd.randrange(57), 57 + rnd.randrange(6)], [63, rnd.randrange(63)],
                     rnd.sample(range(64), 3)]
            for bits in flips:
                word = code
                for bit in bits:
                    word ^= 1 << bit
                fixed, outcome = secded_decode(word)
                out.record(KIND_SECDED, 0, outcome, 0, 0, fixed, data, code, word)
        for bit in range(64):
            word = secded_encode(datas[5]) ^ 1 << bit
            fixed, outcome = secded_decode(word)
            out.record(KIND_SECDED, 0, outcome, 0, 0, fixed, datas[5], secded_encode(datas[5]), word)
        return out

    def lines(self):
        out = self.file("filter.hex")
        rnd = self.random
        cases = [(0, 0), (0x1FF, (1 << 46) - 1), (BENCH_SHARED_DEV, BENCH_SHARED_DEV_BASE * 64)]
        cases += [(rnd.randrange(512), rnd.randrange(1 << 46)) for _ in range(60)]
        for dev, dla in cases:
            summary = (line_set(dev, dla) << 17 | line_lane(dev, dla) << 15
                       | line_row(dev, dla) << 8 | line_check(dev, dla))
            out.record(KIND_LINE, w1=line_key(dev, dla), w2=summary, w3=line_tag(dev, dla))
        return out

    # Serial filter sequence for the top level

    def sequence(self):
        out = self.file("filter_seq.hex")
        rnd = self.random
        first = BENCH_SHARED_DEV_BASE * 64
        out.record(KIND_SEGMENT, w1=BENCH_SHARED_DEV, w2=BENCH_SHARED_DEV_BASE)
        # Three lines of one set, one of another set in the same lane, and
        # lines of the other three lanes.
        offsets = [0x40, 0x40 + 512, 0x40 + 1024, 0x42, 0x41, 0x141, 0x140]
        lines = [(BENCH_SHARED_DEV, first + offset) for offset in offsets]
        filt = Filter()
        states = [dict() for _ in range(HOSTS)]
        steps = 0
        while steps < 80:
            host = rnd.randrange(HOSTS)
            line = rnd.choice(lines)
            op = rnd.choice(legal_steps(states, host, line))
            seen = serial_step(filt, states, host, op, line)
            assert owners_ok(states, line)
            mask = sum(1 << target for target, _ in seen)
            kinds = {kind for _, kind in seen}
            assert len(kinds) <= 1 and len(seen) == bin(mask).count("1")
            kind = kinds.pop() if kinds else 0
            entry = filt.find(*line)
            summary = (entry.presence | entry.state << 4) if entry else 0
            out.record(KIND_STEP, host, op, w1=line_key(*line), w2=mask | kind << 4, w3=summary)
            steps += 1
        return out


def generate(folder, seed):
    command = f"python3 -m model.atu_model generate --out {folder} --seed {seed}"
    generator = Generator(seed, command)
    Path(folder).mkdir(parents=True, exist_ok=True)
    files = [generator.interleave(), generator.errors(), generator.revmap(),
             generator.secded(), generator.lines(), generator.sequence()]
    for vectors in files:
        path = vectors.write(folder)
        print(f"{path}: {len(vectors.words) // 4} records")

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


def selftest():
    rnd = random.Random(7)
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    # Code
    expect(DATA_CODES[:5] == [3, 5, 6, 7, 9] and DATA_CODES[-1] == 63, "data codes")
    expect(secded_encode(0) == 0, "all-zero codeword")
    expect(secded_encode(1) == 0x8600000000000001, "codeword of data bit 0")
    for _ in range(20):
        data = rnd.randrange(1 << 57)
        code = secded_encode(data)
        expect(secded_decode(code) == (data, ECC_OK), "clean decode")
        for bit in range(64):
            expect(secded_decode(code ^ 1 << bit) == (data, ECC_CORRECTED), f"single flip {bit}")
        for _ in range(40):
            a, b = rnd.sample(range(64), 2)
            expect(secded_decode(code ^ 1 << a ^ 1 << b)[1] == ECC_UNCORRECTABLE, f"double flip {a} {b}")

    # Interleave round trip and the decoder update case
    for ways in range(8):
        for gran in range(7):
            decoder = Decoder(rnd.randrange(1 << 20), 4 * WAYS[ways][0], ways, gran, 0, 1)
            for _ in range(30):
                target = rnd.randrange(decoder.targets())
                dpa = rnd.randrange(4 << 28)
                hpa = decoder.invert(target, dpa)
                expect(decoder.hits(hpa), f"inverted address outside decoder {ways} {gran}")
                expect(decoder.interleave(hpa) == (target, dpa), f"round trip {ways} {gran}")
    old = Decoder(0, 4, 1, 2, 0, 1)
    new = Decoder(0, 4, 5, 0, 0, 1)
    expect(old.interleave(0x400) == (1, 0), "two ways at 1 KB")
    expect(new.interleave(0x400) == (1, 0x100), "three ways at 256 B")
    expect(Decoder(0xFFFFF8, 0x10, 0, 0, 0, 1).hits(MASK52), "25-bit range sum")

    # Error priority
    part = Partition()
    part.ring_write(REG_ENTRY + 0, Descriptor(valid=0, perm_read=0, perm_write=0).pack())
    part.ring_write(REG_RAW + 1, secded_encode(Descriptor(valid=0).pack()) ^ 3)
    part.ring_write(REG_ENTRY + 2, Descriptor(perm_write=0, dev=5, ld=2, dev_base=(1 << 40) - 1).pack())
    for field, value in enumerate([0x10, 1, 2, 0]):
        part.ring_write(REG_DECODER + field, value)
    expect(part.ring_write(REG_DECODER + 4, 1) == RING_OK, "commit")
    part.ring_write(REG_DECODER + 16 + 2, 7 << 3)
    expect(part.ring_write(REG_DECODER + 16 + 4, 1) == RING_REFUSED, "gran 7 refused")
    expect(part.ring_read(REG_DECODER + 16 + 4) == (RING_OK, 0), "refused commit left decoder idle")
    base = 0x10 << 28
    status = lambda header: part.translate(header).word >> 20 & 0xF
    expect(status(request_header(0, 7, 1)) == STATUS_BAD_OPCODE, "bad opcode before miss")
    expect(status(request_header(0, 0, 1)) == STATUS_DECODE_MISS, "miss")
    expect(status(request_header(base + 0x000, 1, 1)) == STATUS_INVALID_ENTRY, "invalid before permission")
    expect(status(request_header(base + 0x100, 0, 1)) == STATUS_UNCORRECTABLE, "uncorrectable before invalid")
    expect(status(request_header(base + 0x200, 3, 1)) == STATUS_PERMISSION, "writeback needs write")
    outcome = part.translate(request_header(base + 0x204, 0, 0x1234, 0x55))
    expect(outcome.kind == "xbar" and outcome.word & MASK52 == (MASK52 - 4095 + 4) & MASK52, "dpa wrap")
    expect(outcome.word >> 72 & 0x1FF == 5 and outcome.word >> 81 & 0xF == 2, "device and ld")

    # Reverse map round trip
    for ways in range(8):
        part = Partition()
        decoder = Decoder(0x300 + ways, 8 * WAYS[ways][0], ways, rnd.randrange(7), 0, 1)
        part.active[2] = decoder
        window = Window(1, 0x12, 0x4000, 3, decoder.targets() - 1, 2)
        part.windows[4] = window
        for segment in range(8):
            part.table[(16 * segment + window.target) % 1024] = secded_encode(
                Descriptor(dev=0x12, dev_base=0x4000 if segment == 3 else 0x9000).pack())
        for _ in range(20):
            dla = 0x4000 * 64 + rnd.randrange(1 << 22)
            hpa = part.reverse(0x12, dla)
            outcome = part.translate(request_header(hpa, 0, 0))
            expect(outcome.kind == "xbar" and outcome.word & MASK52 == dla << 6, f"reverse map {ways}")
        expect(part.reverse(0x12, 0x4000 * 64 + (1 << 22)) is None, "window end")
        expect(part.reverse(0x12, 0x4000 * 64 - 1) is None, "window start")

    # Filter functions and transactions
    expect(line_check(0x1FF, 0) == 0xFE and line_check(0x100, 0) == 1, "line check")
    expect(line_lane(0, 0x101) == 3 and line_row(0, 0x0FE) == 0x7F, "lane and row")
    expect(bisnp_message(1, 0, 0, 1 << 6) == 1 | 1 << 15 | 1 << 16 | 1 << 62, "BISnp parity bits")
    expect(bisnp_message(0, 0, 0, 1 << 51) == 1 << 61 | 1 << 63, "BISnp parity of the upper half")
    filt = Filter()
    states = [dict() for _ in range(HOSTS)]
    line = (3, 0x1000)
    expect(serial_step(filt, states, 0, OP_RD_OWN, line) == [], "RdX miss")
    expect(serial_step(filt, states, 1, OP_RD_SHARED, line) == [(0, SNOOP_DATA)], "RdS to E holder")
    expect(serial_step(filt, states, 2, OP_RD_SHARED, line) == [], "RdS to S line")
    expect(sorted(serial_step(filt, states, 3, OP_RD_OWN, line)) == [(0, SNOOP_INV), (1, SNOOP_INV), (2, SNOOP_INV)],
           "RdX to sharers")
    for _ in range(3000):
        host = rnd.randrange(HOSTS)
        line = (3, 0x1000 + 512 * rnd.randrange(6))
        serial_step(filt, states, host, rnd.choice(legal_steps(states, host, line)), line)
        expect(owners_ok(states, line), "two owners in serial sequence")
        entry = filt.find(*line)
        held = sum(1 << h for h in range(HOSTS) if states[h].get(line, HOST_I) != HOST_I)
        expect(entry is None or entry.presence & held == held, "holder missing from presence")

    for text in sorted(set(failures)):
        print(f"FAIL {text}")
    print(f"selftest: {len(set(failures))} failures")
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.atu_model")
    parser.add_argument("--selftest", action="store_true")
    commands = parser.add_subparsers(dest="command")
    make = commands.add_parser("generate")
    make.add_argument("--out", default="tests/cases")
    make.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    if args.selftest:
        return selftest()
    if args.command == "generate":
        generate(args.out, args.seed)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
