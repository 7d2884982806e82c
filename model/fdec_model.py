# ----------------------------------------------------------------------------
# fdec_model.py
# Bit-exact transmitter and decoder model
# ----------------------------------------------------------------------------
import itertools
import os
import random
import re

# ----------------------------------------------------------------------------
# Package constants
# ----------------------------------------------------------------------------

PACKAGE_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "fdec_pkg.sv")


def read_package(path=PACKAGE_FILE):
    with open(path) as handle:
        text = handle.read()
    values = {}
    declaration = r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);"
    for name, value in re.findall(declaration, text):
        value = value.strip()
        literal = re.fullmatch(r"(?:\d+)?'([hdb])([0-9a-fA-F_]+)", value)
        if literal:
            base = {"h": 16, "d": 10, "b": 2}[literal.group(1)]
            values[name] = int(literal.group(2).replace("_", ""), base)
        elif value.isdigit():
            values[name] = int(value)
    return values


PACKAGE        = read_package()
CHASE_PATTERNS = PACKAGE["CHASE_PATTERNS"]
SYNC_PATTERN   = PACKAGE["SYNC_PATTERN"]
DEC_ADDRESS    = PACKAGE["DEC_ADDRESS"]
FRAME_WORDS    = PACKAGE["FRAME_WORDS"]
MAX_PKT_WORDS  = PACKAGE["MAX_PKT_WORDS"]
BLOCK_PAIRS    = PACKAGE["BLOCK_PAIRS"]
CODEWORDS      = PACKAGE["CODEWORDS"]
CODE_BITS      = PACKAGE["CODE_BITS"]

TYPE_VIDEO     = PACKAGE["TYPE_VIDEO"]
TYPE_AUDIO     = PACKAGE["TYPE_AUDIO"]
TYPE_ETHERNET  = PACKAGE["TYPE_ETHERNET"]
TYPE_CONTROL   = PACKAGE["TYPE_CONTROL"]
TYPE_STATUS    = PACKAGE["TYPE_STATUS"]
TYPE_IDLE      = PACKAGE["TYPE_IDLE"]

# ----------------------------------------------------------------------------
# Line format
# ----------------------------------------------------------------------------

LANES            = 4
STREAM_WORDS     = FRAME_WORDS - 1
FRAME_BITS       = FRAME_WORDS * 128
MAX_LENGTH       = 2028
PARITY_POSITIONS = (0, 1, 2, 4, 8, 16, 32)
SKEW_WINDOW      = 16
BUFFER_WORDS     = 256
REPLY_QUEUE      = 2
WORD_MASK        = (1 << 128) - 1

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_ID           = 0x00
REG_CONTROL      = 0x01
REG_STATUS       = 0x02
REG_SCRATCH      = 0x03
REG_LOCK_LOSSES  = 0x08
REG_REARMS       = 0x09
REG_PACKETS      = 0x0A
REG_CRC_ERRORS   = 0x0B
REG_DROPS        = 0x0C
REG_REG_ERRORS   = 0x0D
REG_ALIGN_ERRORS = 0x0E
REG_CW_EVENTS    = 0x10

ID_VALUE         = 0x46444543
CONTROL_RESET    = 0x00000001
CONTROL_MASK     = 0x000000F1
OP_WRITE         = 0x01
OP_READ          = 0x02

COUNTERS = tuple(range(REG_LOCK_LOSSES, REG_ALIGN_ERRORS + 1)) + tuple(range(REG_CW_EVENTS, REG_CW_EVENTS + 16))


def event_address(lane, level, double):
    return REG_CW_EVENTS + 4 * lane + 2 * level + (1 if double else 0)


# ----------------------------------------------------------------------------
# CRC-32
# ----------------------------------------------------------------------------

def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ CRC_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def words_to_bytes(words):
    return b"".join(word.to_bytes(16, "little") for word in words)


def packet_crc_ok(words):
    data = words_to_bytes(words)
    return crc32(data[:-4]) == int.from_bytes(data[-4:], "little")


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def packet_words(length):
    return 1 + (length + 4 + 15) // 16


def pad_bytes(length):
    return 16 * (packet_words(length) - 1) - length - 4


class Packet:
    def __init__(self, ptype, destination, sequence, payload, line_length=None, crc_error=False):
        self.ptype       = ptype
        self.destination = destination
        self.sequence    = sequence
        self.payload     = bytes(payload)
        self.length      = len(self.payload)
        count            = packet_words(self.length)
        header           = ptype | (destination << 8) | (self.length << 16) | (sequence << 32)
        body             = self.payload + bytes(16 * (count - 1) - self.length - 4)
        data             = header.to_bytes(16, "little") + body
        crc              = crc32(data)

        # Wrong CRC or length are made after the CRC, as a line error would be
        if crc_error:
            crc ^= 0x00010000
        data += crc.to_bytes(4, "little")
        self.words = [int.from_bytes(data[16 * n:16 * n + 16], "little") for n in range(count)]
        if line_length is not None:
            self.words[0] = (self.words[0] & ~(0xFFFF << 16)) | (line_length << 16)

        if ptype == TYPE_IDLE:
            self.kind = "idle"
        elif ptype == TYPE_CONTROL and destination == DEC_ADDRESS:
            self.kind = "register"
        else:
            self.kind = "data"


def access_payload(op, address, tag, data):
    return (op | (address << 8) | (tag << 16) | (data << 32)).to_bytes(8, "little")


# ----------------------------------------------------------------------------
# Packet stream
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self, sequence=0):
        self.packets  = []
        self.starts   = []
        self.position = 0
        self.sequence = sequence

    def add(self, packet):
        self.packets.append(packet)
        self.starts.append(self.position)
        self.position += len(packet.words)
        return packet

    def next_sequence(self):
        value = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFF
        return value

    def data(self, ptype, destination, payload, **options):
        return self.add(Packet(ptype, destination, self.next_sequence(), payload, **options))

    def idle(self, count):
        return self.add(Packet(TYPE_IDLE, 0, self.next_sequence(), bytes(16 * (count - 1) - 4)))

    def register(self, op, address, tag=0, data=0, length=8, **options):
        payload = access_payload(op, address, tag, data)
        payload = (payload + bytes(max(0, length - 8)))[:length]
        return self.add(Packet(TYPE_CONTROL, DEC_ADDRESS, self.next_sequence(), payload, **options))

    def fill(self, target, largest=60):
        gap = target - self.position
        while gap > 0:
            count = min(gap, largest)
            if gap - count == 1:
                count -= 1
            count = max(count, 2)
            self.idle(count)
            gap -= count

    def fill_to_frame(self, frame, largest=60):
        self.fill(frame * STREAM_WORDS, largest)

    def frame_of(self, position):
        return position // STREAM_WORDS, 1 + position % STREAM_WORDS

    def frames(self, count, syncs=None):
        self.fill_to_frame(count)
        words = []
        for packet in self.packets:
            words.extend(packet.words)
        result = []
        for frame in range(count):
            lower = frame * STREAM_WORDS
            offset = 0
            for start in self.starts:
                if lower <= start < lower + STREAM_WORDS:
                    offset = 1 + start - lower
                    break
            sync = SYNC_PATTERN if syncs is None else syncs.get(frame, SYNC_PATTERN)
            result.append([sync | (offset << 64)] + words[lower:lower + STREAM_WORDS])
        return result

    def roles(self, count):
        # Per frame and word: (packet index, word index in packet), None for word 0
        table = [[None] * FRAME_WORDS for _ in range(count)]
        for index, (packet, start) in enumerate(zip(self.packets, self.starts)):
            for offset in range(len(packet.words)):
                frame, word = divmod(start + offset, STREAM_WORDS)
                if frame < count:
                    table[frame][word + 1] = (index, offset)
        return table


# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------

def _window(value, lower, width):
    mask = (1 << width) - 1
    if lower >= 0:
        return (value >> lower) & mask
    return (value << -lower) & mask


def frame_value(words):
    value = 0
    for index, word in enumerate(words):
        value |= word << (128 * index)
    return value


def frame_words(value):
    return [(value >> (128 * index)) & WORD_MASK for index in range(FRAME_WORDS)]


def scramble(value):
    result = 0
    for lower in range(0, FRAME_BITS, 39):
        width = min(39, FRAME_BITS - lower)
        chunk = _window(value, lower, width)
        chunk ^= _window(result, lower - 39, width)
        chunk ^= _window(result, lower - 58, width)
        result |= chunk << lower
    return result


def descramble(value):
    mask = (1 << FRAME_BITS) - 1
    return (value ^ (value << 39) ^ (value << 58)) & mask


# ----------------------------------------------------------------------------
# Distribution over lanes
# ----------------------------------------------------------------------------

def _layout():
    order = []
    for slot in range(CODEWORDS):
        for group in range(8):
            for lane in range(LANES):
                for position in range(8 * group, 8 * group + 8):
                    for level in range(4):
                        if level < 2 and position in PARITY_POSITIONS:
                            continue
                        order.append((lane, slot, position, level))
    assert len(order) == FRAME_BITS
    return order


LAYOUT = _layout()
FRAME_BIT = {place: index for index, place in enumerate(LAYOUT)}


def frame_bit(lane, slot, position, level):
    return FRAME_BIT.get((lane, slot, position, level))


def damaged_words(bit):
    return sorted({(bit + shift) // 128 for shift in (0, 39, 58) if bit + shift < FRAME_BITS})


# ----------------------------------------------------------------------------
# Extended Hamming (64,57)
# ----------------------------------------------------------------------------

def _syndrome_tables():
    tables = []
    for byte in range(8):
        table = []
        for value in range(256):
            syndrome = 0
            for bit in range(8):
                if value >> bit & 1:
                    syndrome ^= 8 * byte + bit
            table.append(syndrome)
        tables.append(table)
    return tables


SYNDROME_TABLES = _syndrome_tables()


def syndrome(word):
    result = 0
    for byte in range(8):
        result ^= SYNDROME_TABLES[byte][(word >> (8 * byte)) & 0xFF]
    return result


def parity(word):
    return word.bit_count() & 1


def hamming_encode(word):
    for position in PARITY_POSITIONS:
        word &= ~(1 << position)
    check = syndrome(word)
    for bit in range(6):
        if check >> bit & 1:
            word |= 1 << (1 << bit)
    if parity(word):
        word |= 1
    return word


# ----------------------------------------------------------------------------
# Chase decoder
# ----------------------------------------------------------------------------

PATTERNS = [()] + [pattern for weight in range(1, 6) for pattern in itertools.combinations(range(5), weight)]


def chase_decode(hard, reliability, patterns=CHASE_PATTERNS, enabled=True):
    hard_syndrome = syndrome(hard)
    hard_parity = parity(hard)
    double = hard_syndrome != 0 and hard_parity == 0
    if not enabled:
        return hard, False, double

    least = sorted(range(CODE_BITS), key=lambda position: (reliability[position], position))[:5]
    best_metric = None
    best_word = hard
    for pattern in PATTERNS[:patterns]:
        word = hard
        check = hard_syndrome
        for index in pattern:
            word ^= 1 << least[index]
            check ^= least[index]
        if (hard_parity + len(pattern)) & 1:
            word ^= 1 << check
        elif check != 0:
            continue

        difference = word ^ hard
        metric = 0
        while difference:
            low = difference & -difference
            metric += reliability[low.bit_length() - 1]
            difference ^= low
        if best_metric is None or metric < best_metric:
            best_metric = metric
            best_word = word
    return best_word, best_word != hard, double


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

def encode_frame(words):
    # Symbols of one block, indexed [lane][slot][position]
    scrambled = scramble(frame_value(words))
    bits = bin(scrambled)[2:].zfill(FRAME_BITS)[::-1]
    symbols = [[[0] * CODE_BITS for _ in range(CODEWORDS)] for _ in range(LANES)]
    for index, (lane, slot, position, level) in enumerate(LAYOUT):
        if bits[index] == "1":
            symbols[lane][slot][position] |= 1 << level

    for lane in range(LANES):
        for slot in range(CODEWORDS):
            row = symbols[lane][slot]
            for level in range(2):
                word = 0
                for position in range(CODE_BITS):
                    word |= (row[position] >> level & 1) << position
                word = hamming_encode(word)
                for position in PARITY_POSITIONS:
                    row[position] = (row[position] & ~(1 << level)) | ((word >> position & 1) << level)
    return symbols


def sample_of(value, delta=0, inverted=False):
    amplitude = 64 * value - 480 + delta
    if inverted:
        amplitude = -amplitude
    return amplitude & 0x3FF


def hard_error_delta(value, level):
    # One level up or down keeps bit 1, and -128 keeps bit 0 and the folded upper bits
    if level == 0:
        return -64 if value & 1 else 64
    return -128


class Line:
    def __init__(self, frames, skew=(0, 0, 0, 0), first=16, noise=None, inverted=(), missing=(),
                 early=None, tail=16, gaps=None):
        self.frames   = frames
        self.skew     = tuple(skew)
        self.first    = first
        self.noise    = noise or {}
        self.inverted = set(inverted)
        self.missing  = set(missing)
        self.early    = early or {}
        self.gaps     = gaps or {}
        self.symbols  = [encode_frame(words) for words in frames]
        self.cycles   = self.block_start(len(frames), 0) - self.skew[0] + max(self.skew) + tail
        self.rx       = [0] * self.cycles

        for block, symbols in enumerate(self.symbols):
            for lane in range(LANES):
                begin = self.block_start(block, lane)
                deltas = self.noise.get((block, lane), {})
                inverted_lane = (block, lane) in self.inverted
                for pair in range(BLOCK_PAIRS):
                    samples = []
                    for symbol in (2 * pair, 2 * pair + 1):
                        slot, position = symbol % CODEWORDS, symbol // CODEWORDS
                        delta = deltas.get((slot, position), 0)
                        samples.append(sample_of(symbols[lane][slot][position], delta, inverted_lane))
                    start = 1 if pair == 0 and (block, lane) not in self.missing else 0
                    if self.early.get((block, lane)) == pair:
                        start = 1
                    field = (start << 20) | (samples[1] << 10) | samples[0]
                    self.rx[begin + pair] |= field << (24 * lane)

    # Idle cycles without samples or starts go ahead of the blocks in gaps
    def block_start(self, block, lane):
        idle = sum(cycles for later, cycles in self.gaps.items() if later <= block)
        return self.first + BLOCK_PAIRS * block + idle + self.skew[lane]

    def earliest_start(self, block):
        return min(self.block_start(block, lane) for lane in range(LANES))


# ----------------------------------------------------------------------------
# Slicer
# ----------------------------------------------------------------------------

def _clamp(value):
    return max(-15, min(15, value))


def _slicer_table():
    table = []
    for position in range(1024):
        remainder = position % 128
        near = min(remainder, 128 - remainder)
        far = abs(remainder - 64)
        llr0 = _clamp((far - near) // 4)
        remainder = position % 256
        near = min(remainder, abs(remainder - 64), 256 - remainder)
        far = min(abs(remainder - 128), abs(remainder - 192))
        llr1 = _clamp((far - near) // 4)
        table.append((llr0, llr1, position // 16))
    return table


SLICER = _slicer_table()


def slice_sample(sample, inverted=False):
    if inverted:
        sample = -sample & 0x3FF
    return SLICER[(sample + 480) & 0x3FF]


def upper_bits(fold, low):
    return ((fold - 4 * low + 8) % 64) // 16


def decode_codeword_pair(samples, inverted=False, patterns=CHASE_PATTERNS, enabled=True):
    # samples: 64 received samples of one lane and slot, by position
    sliced = [slice_sample(sample, inverted) for sample in samples]
    outputs = []
    events = []
    for level in range(2):
        hard = 0
        reliability = []
        for position, values in enumerate(sliced):
            llr = values[level]
            if llr < 0:
                hard |= 1 << position
            reliability.append(abs(llr))
        word, corrected, double = chase_decode(hard, reliability, patterns, enabled)
        outputs.append(word)
        events.append((corrected, double, hard))
    symbols = []
    for position, values in enumerate(sliced):
        low = (outputs[0] >> position & 1) | ((outputs[1] >> position & 1) << 1)
        symbols.append(4 * upper_bits(values[2], low) + low)
    return symbols, events


def lane_slot_samples(block_samples, slot):
    return [block_samples[16 * position + slot] for position in range(CODE_BITS)]


def truth_word(values, level):
    word = 0
    for position, value in enumerate(values):
        word |= (value >> level & 1) << position
    return word


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class OutputWord:
    __slots__ = ("data", "empty", "ptype", "sop", "eop", "error", "source")

    def __init__(self, data, empty, ptype, sop, eop, error, source):
        self.data   = data
        self.empty  = empty
        self.ptype  = ptype
        self.sop    = sop
        self.eop    = eop
        self.error  = error
        self.source = source

    def value(self):
        return (self.data | (self.empty << 128) | (self.ptype << 132) | (int(self.sop) << 135)
                | (int(self.eop) << 136) | (int(self.error) << 137))


class Decoder:
    def __init__(self, patterns=CHASE_PATTERNS, control=CONTROL_RESET, stalls=()):
        self.patterns      = patterns
        self.control       = control
        self.initial       = control
        self.writes        = []
        self.stalls        = [(a[0] * FRAME_WORDS + a[1], b[0] * FRAME_WORDS + b[1]) for a, b in stalls]
        self.stalled       = False
        self.scratch       = 0
        self.counters      = {address: 0 for address in COUNTERS}
        self.data          = []
        self.replies       = []
        self.queue         = []
        self.status_sent   = 0
        self.buffer_words  = 0
        self.locked        = False
        self.good          = 0
        self.bad           = 0
        self.accepting     = False
        self.waiting       = True
        self.packet        = None
        self.frames        = {}
        self.number        = 0

    # Block extraction and merge

    def lane_blocks(self, rx, lane):
        blocks = []
        current = None
        for cycle, line in enumerate(rx):
            field = (line >> (24 * lane)) & 0xFFFFFF
            if field >> 20 & 1:
                current = (cycle, [])
            if current is not None:
                current[1].append(field & 0x3FF)
                current[1].append((field >> 10) & 0x3FF)
                if len(current[1]) == 2 * BLOCK_PAIRS:
                    blocks.append(current)
                    current = None
        return blocks

    def merge(self, rx):
        blocks = [self.lane_blocks(rx, lane) for lane in range(LANES)]
        heads = [0] * LANES
        events = []
        while True:
            pending = [(blocks[lane][heads[lane]][0], lane) for lane in range(LANES) if heads[lane] < len(blocks[lane])]
            if not pending:
                break
            opening = min(pending)[0]
            inside = [lane for start, lane in pending if start - opening <= SKEW_WINDOW]
            group = {lane: blocks[lane][heads[lane]][1] for lane in inside}
            events.append((opening, len(inside) == LANES, group))
            for lane in inside:
                heads[lane] += 1
        return events

    # Configuration in force for a block

    # A CONTROL write parsed in frame f reaches the decoders from block f + 1
    # and the slicers from block f + 2. Cases keep the blocks in between free
    # of anything that depends on the exact switch-over.
    def setting(self, number, delay, mask):
        value = self.initial
        for written, control in self.writes:
            if written + delay <= number:
                value = control
        return value & mask

    def run(self, rx):
        events = self.merge(rx)
        origin = events[0][0] if events else 0
        for opening, accepted, group in events:
            number = (opening - origin + BLOCK_PAIRS // 2) // BLOCK_PAIRS
            self.number = number
            chase = self.setting(number, 1, 0x01)
            invert = self.setting(number, 2, 0xF0)
            decoded = {}
            for lane, samples in group.items():
                decoded[lane] = self.decode_lane(lane, samples, invert >> (4 + lane) & 1, chase)
            if accepted:
                self.accepting = True
                self.frame(number, self.gear(decoded))
            else:
                self.accepting = False
                self.drop()
        self.advance(None)
        return self

    def decode_lane(self, lane, samples, inverted, chase):
        rows = []
        for slot in range(CODEWORDS):
            symbols, events = decode_codeword_pair(lane_slot_samples(samples, slot), inverted, self.patterns, bool(chase))
            for level, (corrected, double, hard) in enumerate(events):
                if corrected:
                    self.count(event_address(lane, level, False))
                if double:
                    self.count(event_address(lane, level, True))
            rows.append(symbols)
        return rows

    def gear(self, decoded):
        bits = []
        for lane, slot, position, level in LAYOUT:
            bits.append("1" if decoded[lane][slot][position] >> level & 1 else "0")
        value = int("".join(reversed(bits)), 2)
        return frame_words(descramble(value))

    # Framer

    # A merge drop leaves a locked framer locked, and otherwise restarts the
    # count of good frames.
    def drop(self):
        self.cut()
        self.waiting = True
        if not self.locked:
            self.good = 0
        self.count(REG_REARMS)

    def frame(self, number, words):
        self.frames[number] = words
        sync_ok = words[0] & ((1 << 64) - 1) == SYNC_PATTERN
        if self.locked:
            if sync_ok:
                self.bad = 0
            else:
                self.bad += 1
                if self.bad == 3:
                    self.locked = False
                    self.good = 0
                    self.count(REG_LOCK_LOSSES)
                    self.cut()
                    self.waiting = True
                    return
        elif sync_ok:
            self.good += 1
            if self.good < 2:
                return
            self.locked = True
            self.bad = 0
            self.waiting = True
        else:
            self.good = 0
            return
        self.parse(number, words)

    # Packet parser

    def expected_offset(self):
        if self.packet is None:
            return 1
        remaining = self.packet["count"] - len(self.packet["words"])
        return 0 if remaining >= STREAM_WORDS else remaining + 1

    def parse(self, number, words):
        offset = (words[0] >> 64) & 0x7F

        # An offset above 120 names no header
        if offset > STREAM_WORDS:
            offset = 0
        start = 1
        if self.waiting:
            if offset == 0:
                return
            self.waiting = False
            start = offset
        elif offset != self.expected_offset():
            self.cut()
            self.count(REG_ALIGN_ERRORS)
            if offset == 0:
                self.waiting = True
                return
            start = offset

        for index in range(start, FRAME_WORDS):
            self.advance(number * FRAME_WORDS + index)
            if self.packet is None:
                if not self.header(words[index], (number, index)):
                    self.waiting = True
                    return
            else:
                self.body(words[index], (number, index))

    def header(self, word, source):
        length = (word >> 16) & 0xFFFF
        if length > MAX_LENGTH:
            self.count(REG_ALIGN_ERRORS)
            return False
        ptype = word & 0x7
        destination = (word >> 8) & 0xFF
        count = packet_words(length)
        if ptype == TYPE_IDLE:
            kind = "idle"
        elif ptype == TYPE_CONTROL and destination == DEC_ADDRESS:
            kind = "register"
        else:
            kind = "data"
        admitted = False
        if kind == "data":
            if BUFFER_WORDS - self.buffer_words >= count:
                admitted = True
                self.count(REG_PACKETS)
            else:
                self.count(REG_DROPS)
        self.packet = {"words": [word], "count": count, "length": length, "ptype": ptype,
                       "kind": kind, "admitted": admitted}
        if admitted:
            self.emit(OutputWord(word, 0, ptype, True, False, False, source))
        return True

    def body(self, word, source):
        packet = self.packet
        packet["words"].append(word)
        if len(packet["words"]) < packet["count"]:
            if packet["admitted"]:
                self.emit(OutputWord(word, 0, packet["ptype"], False, False, False, source))
            return

        crc_ok = packet_crc_ok(packet["words"])
        if not crc_ok:
            self.count(REG_CRC_ERRORS)
        if packet["admitted"]:
            empty = pad_bytes(packet["length"])
            self.emit(OutputWord(word, empty, packet["ptype"], False, True, not crc_ok, source))
        if packet["kind"] == "register":
            self.access(packet, crc_ok)
        self.packet = None

    def cut(self):
        packet = self.packet
        if packet is not None and packet["admitted"]:
            self.emit(OutputWord(0, 0, packet["ptype"], False, True, True, None))
        self.packet = None

    def emit(self, word):
        self.data.append(word)
        if self.stalled:
            self.buffer_words += 1

    # Output stalls

    # Outside a stall the output drains at once, so the buffer is empty at
    # every header and each reply leaves as soon as it is queued.
    def advance(self, position):
        stalled = position is not None and any(lower <= position < upper for lower, upper in self.stalls)
        if not stalled:
            for address, tag in self.queue:
                self.send_reply(address, tag)
            self.queue = []
            self.buffer_words = 0
        self.stalled = stalled

    # Registers

    def count(self, address):
        self.counters[address] = min(0xFFFF, self.counters[address] + 1)

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return int(self.locked) | (int(self.accepting) << 1)
        if address == REG_SCRATCH:
            return self.scratch
        return self.counters.get(address, 0)

    def access(self, packet, crc_ok):
        fields = packet["words"][1]
        op = fields & 0xFF
        address = (fields >> 8) & 0xFF
        tag = (fields >> 16) & 0xFFFF
        value = (fields >> 32) & 0xFFFFFFFF
        if not crc_ok or packet["length"] != 8 or op not in (OP_WRITE, OP_READ):
            self.count(REG_REG_ERRORS)
            return

        if op == OP_WRITE:
            if address == REG_CONTROL:
                self.control = value & CONTROL_MASK
                self.writes.append((self.number, self.control))
            elif address == REG_SCRATCH:
                self.scratch = value
            elif address in self.counters:
                # An event that the model counts after this access, such as
                # one of the next block, is kept. That is also the outcome of
                # a clear and an event in the same clk_pkt cycle.
                self.counters[address] = 0
            return

        if self.stalled:
            if len(self.queue) >= REPLY_QUEUE:
                self.count(REG_REG_ERRORS)
                return
            self.queue.append((address, tag))
            return
        self.send_reply(address, tag)

    def send_reply(self, address, tag):
        packet = Packet(TYPE_STATUS, 0, self.status_sent, access_payload(OP_READ, address, tag, self.read(address)))
        self.status_sent += 1
        last = len(packet.words) - 1
        for index, word in enumerate(packet.words):
            self.replies.append(OutputWord(word, pad_bytes(packet.length) if index == last else 0,
                                           TYPE_STATUS, index == 0, index == last, False, None))


# ----------------------------------------------------------------------------
# Noise for Chase decoding
# ----------------------------------------------------------------------------

def upper_errors(patterns=CHASE_PATTERNS):
    # Fewest errors that only a pattern from the upper half of the list corrects
    return 1 + len(PATTERNS[patterns // 2])


def soft_noise(values, rng, errors, patterns=CHASE_PATTERNS, background=6, attempts=4000):
    # Perturbations for one lane and slot whose errors Chase decoding corrects.
    # Two or more errors defeat hard decisions and a plain extended Hamming
    # decoder, and upper_errors() also defeat the first half of the patterns.
    truth = [truth_word(values, level) for level in range(2)]
    for _ in range(attempts):
        deltas = {position: rng.randint(-background, background) for position in range(CODE_BITS)}
        chosen = rng.sample(range(CODE_BITS), errors + 3)
        for position in chosen[:errors]:
            deltas[position] = rng.choice((-1, 1)) * rng.randint(33, 38)
        for position in chosen[errors:]:
            deltas[position] = rng.choice((-1, 1)) * rng.randint(22, 31)

        samples = [sample_of(value, deltas[position]) for position, value in enumerate(values)]
        symbols, events = decode_codeword_pair(samples, False, patterns, True)
        if symbols != values:
            continue
        wrong = [(events[level][2] ^ truth[level]).bit_count() for level in range(2)]
        if errors == 1 and sorted(wrong) not in ([0, 1], [1, 1]):
            continue
        if errors >= 2:
            plain, _ = decode_codeword_pair(samples, False, 1, True)
            if max(wrong) < 2 or plain == values:
                continue
        if errors >= upper_errors(patterns):
            half, _ = decode_codeword_pair(samples, False, patterns // 2, True)
            if max(wrong) < errors or half == values:
                continue
        return deltas
    raise RuntimeError("no correctable noise found")


def noisy_block(symbols, rng, upper, doubles, singles, patterns=CHASE_PATTERNS):
    # Noise on one block, keyed by lane and then by (slot, position)
    noise = {}
    for lane in range(LANES):
        deltas = {}
        for slot in range(CODEWORDS):
            for position in range(CODE_BITS):
                deltas[(slot, position)] = rng.randint(-6, 6)
        slots = rng.sample(range(CODEWORDS), upper + doubles + singles)
        for index, slot in enumerate(slots):
            if index < upper:
                errors = upper_errors(patterns)
            else:
                errors = 2 if index < upper + doubles else 1
            for position, delta in soft_noise(symbols[lane][slot], rng, errors, patterns).items():
                deltas[(slot, position)] = delta
        noise[lane] = deltas
    return noise
