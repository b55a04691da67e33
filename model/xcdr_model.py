#!/usr/bin/env python3
# Reference model

import argparse
import os
import random
import sys

# Sync headers and block types
HEADER_DATA = 0b01
HEADER_CONTROL = 0b10

TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_OS_DATA = 0x2D
TYPE_DATA_OS = 0x33
TYPE_OS_OS = 0x55
TYPES_END = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
TYPES_ORDERED_SET = (0x2D, 0x33, 0x4B, 0x55)
TYPES_KNOWN = (TYPE_IDLE, TYPE_START) + TYPES_END + TYPES_ORDERED_SET

CHARACTER_IDLE = 0x00
CHARACTER_ERROR = 0x1E

MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1

# Flag bits beside each buffer entry
FLAG_CTRL = 1 << 0
FLAG_IDLE = 1 << 1
FLAG_MARKER_FOLLOWS = 1 << 2

# Marker bytes M0, M1, M2 by logical lane
MARKER_BYTES = (
    (0xC1, 0x68, 0x21),
    (0x9D, 0x71, 0x8E),
    (0x59, 0x4B, 0xE8),
    (0x4D, 0x95, 0x7B),
)

# Speeds and registers
SPEED_OFF = 0
SPEED_8G = 1
SPEED_16G = 2
SPEED_32G = 3
SPEED_128G = 4

OPCODE_WRITE = 0x1
OPCODE_READ = 0x2
RESPONSE_WRITE = 0x9
RESPONSE_READ = 0xA
RESPONSE_ERROR = 0xF
STATUS_DONE = 0
STATUS_UNKNOWN_ADDRESS = 1
STATUS_READ_ONLY = 2
STATUS_UNKNOWN_OPCODE = 3
STATUS_OUT_OF_RANGE = 4

ADDRESS_ID = 0x0000
ADDRESS_SPEED = 0x0001
ADDRESS_RATE_STATUS = 0x0002
ADDRESS_MARKS = 0x0003
ADDRESS_EVENTS = 0x0004
ADDRESS_LANE_MAP = 0x0005
ADDRESS_IDLE_INSERTED = 0x0006
ADDRESS_IDLE_DELETED = 0x0007
ADDRESS_LANE_CTRL = 0x0010
ADDRESS_LANE_STATUS = 0x0014
ADDRESS_LANE_COUNTERS = 0x0018
IDENTIFIER = 0x58434452


# Block helpers
def make_block(header, payload):
    return (payload & MASK64) << 2 | header


def header_of(block):
    return block & 0b11


def payload_of(block):
    return block >> 2 & MASK64


def payload_byte(block, index):
    return block >> (8 * index + 2) & 0xFF


def payload_from_bytes(values):
    payload = 0
    for index, value in enumerate(values):
        payload |= (value & 0xFF) << (8 * index)
    return payload


def control_block(block_type, characters):
    payload = block_type
    for index, character in enumerate(characters):
        payload |= (character & 0x7F) << (7 * index + 8)
    return make_block(HEADER_CONTROL, payload)


IDLE_BLOCK = control_block(TYPE_IDLE, [CHARACTER_IDLE] * 8)
ERROR_BLOCK = control_block(TYPE_IDLE, [CHARACTER_ERROR] * 8)


def data_block(values):
    return make_block(HEADER_DATA, payload_from_bytes(values))


def is_control(block):
    return header_of(block) == HEADER_CONTROL


def is_idle(block):
    return block == IDLE_BLOCK


def block_flags(block, marker_follows=False):
    flags = 0
    if is_control(block):
        flags |= FLAG_CTRL
    if is_idle(block):
        flags |= FLAG_IDLE
    if marker_follows:
        flags |= FLAG_MARKER_FOLLOWS
    return flags


# Self-synchronizing scrambler, 1 + x^39 + x^58, payload bit 2 of the block first
class Scrambler:
    def __init__(self, state=0):
        self.state = state & MASK58

    def scramble(self, payload):
        result = 0
        for index in range(64):
            bit = payload >> index & 1
            bit ^= (self.state >> 38 & 1) ^ (self.state >> 57 & 1)
            self.state = (self.state << 1 | bit) & MASK58
            result |= bit << index
        return result


class Descrambler:
    def __init__(self, state=0):
        self.state = state & MASK58

    def descramble(self, payload):
        result = 0
        for index in range(64):
            received = payload >> index & 1
            bit = received ^ (self.state >> 38 & 1) ^ (self.state >> 57 & 1)
            self.state = (self.state << 1 | received) & MASK58
            result |= bit << index
        return result


# 8b/10b code tables, characters written a first; RD- code first, then RD+
CODES_5B6B = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"),
    3: ("110001", "110001"), 4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"), 8: ("111001", "000110"),
    9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"),
    15: ("010111", "101000"), 16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"), 20: ("001011", "001011"),
    21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"),
    27: ("110110", "001001"), 28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
CODE_K28_6B = ("001111", "110000")
CODES_3B4B_DATA = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"), 6: ("0110", "0110"), 7: ("1110", "0001"),
}
CODE_3B4B_ALTERNATE = ("0111", "1000")
CODES_3B4B_CONTROL = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"), 6: ("1001", "0110"), 7: ("0111", "1000"),
}
CONTROL_CHARACTERS = [28 | y << 5 for y in range(8)] + [0xF7, 0xFB, 0xFD, 0xFE]
K28_5 = 0xBC
D21_4 = 0x95
D21_5 = 0xB5
IDLE_ORDERED_SET = (K28_5, D21_4, D21_5, D21_5)
COMMAS = ("0011111", "1100000")


def code_value(text):
    return sum(1 << index for index, bit in enumerate(text) if bit == "1")


def code_text(value, width=10):
    return "".join("1" if value >> index & 1 else "0" for index in range(width))


def disparity_after(text, negative):
    ones = text.count("1")
    if ones * 2 > len(text) or text in ("000111", "0011"):
        return False
    if ones * 2 < len(text) or text in ("111000", "1100"):
        return True
    return negative


def encode_character(value, control, negative):
    low = value & 0x1F
    high = value >> 5
    if control:
        if value not in CONTROL_CHARACTERS:
            raise ValueError("no control character %02X" % value)
        six = (CODE_K28_6B if low == 28 else CODES_5B6B[low])[0 if negative else 1]
        negative = disparity_after(six, negative)
        four = CODES_3B4B_CONTROL[high][0 if negative else 1]
    else:
        six = CODES_5B6B[low][0 if negative else 1]
        negative = disparity_after(six, negative)
        alternate = high == 7 and ((negative and low in (17, 18, 20)) or (not negative and low in (11, 13, 14)))
        four = (CODE_3B4B_ALTERNATE if alternate else CODES_3B4B_DATA[high])[0 if negative else 1]
    negative = disparity_after(four, negative)
    return code_value(six + four), negative


# Decoding table: code and disparity in, character out
DECODE_TABLE = {}
for start_negative in (True, False):
    for character in range(256):
        for control in (False, True):
            if control and character not in CONTROL_CHARACTERS:
                continue
            code, _ = encode_character(character, control, start_negative)
            DECODE_TABLE[(code, start_negative)] = (character, control)


def decode_character(code, negative):
    """Return character, control, code error, disparity error and the new disparity."""
    text = code_text(code)
    after = disparity_after(text[6:], disparity_after(text[:6], negative))
    if (code, negative) in DECODE_TABLE:
        character, control = DECODE_TABLE[(code, negative)]
        return character, control, False, False, after
    if (code, not negative) in DECODE_TABLE:
        character, control = DECODE_TABLE[(code, not negative)]
        return character, control, False, True, after
    return 0, False, True, False, after


# 8GFC words and blocks
WORD_DATA = "data"
WORD_ORDERED_SET = "ordered set"
WORD_ERROR = "error"


def encode_word(characters, negative):
    word = 0
    for index, (value, control) in enumerate(characters):
        code, negative = encode_character(value, control, negative)
        word |= code << (10 * index)
    return word, negative


def decode_word(word, negative):
    """Return the kind, the four characters and the new disparity."""
    characters = []
    controls = []
    failed = False
    for index in range(4):
        value, control, code_error, disparity_error, negative = decode_character(word >> (10 * index) & 0x3FF, negative)
        characters.append(value)
        controls.append(control)
        failed = failed or code_error or disparity_error
    if failed:
        kind = WORD_ERROR
    elif not any(controls):
        kind = WORD_DATA
    elif controls == [True, False, False, False] and characters[0] == K28_5:
        kind = WORD_ORDERED_SET
    else:
        kind = WORD_ERROR
    return kind, characters, negative


def pair_to_block(first, second):
    """Map two decoded words, each (kind, characters), to a block."""
    first_kind, first_characters = first
    second_kind, second_characters = second
    if WORD_ERROR in (first_kind, second_kind):
        return ERROR_BLOCK
    if first_kind == WORD_DATA and second_kind == WORD_DATA:
        return data_block(first_characters + second_characters)
    if first_kind == WORD_ORDERED_SET and second_kind == WORD_ORDERED_SET:
        if tuple(first_characters) == IDLE_ORDERED_SET and tuple(second_characters) == IDLE_ORDERED_SET:
            return IDLE_BLOCK
        values = [TYPE_OS_OS] + first_characters[1:] + [0] + second_characters[1:]
        return make_block(HEADER_CONTROL, payload_from_bytes(values))
    if first_kind == WORD_ORDERED_SET:
        values = [TYPE_OS_DATA] + first_characters[1:] + second_characters
        return make_block(HEADER_CONTROL, payload_from_bytes(values))
    values = [TYPE_DATA_OS] + first_characters + second_characters[1:]
    return make_block(HEADER_CONTROL, payload_from_bytes(values))


class WordAligner:
    """Comma alignment of 40-bit words; three commas in a row at one offset give word sync."""

    def __init__(self):
        self.previous = 0
        self.offset = None
        self.count = 0
        self.in_sync = False

    def push(self, word):
        window = self.previous | word << 40
        self.previous = word
        offsets = [offset for offset in range(40)
                   if code_text(window >> offset & 0x7F, 7) in COMMAS]
        if offsets:
            offset = offsets[0]
            if offset == self.offset:
                self.count = min(self.count + 1, 3)
            else:
                self.offset = offset
                self.count = 1
                self.in_sync = False
            if self.count == 3:
                self.in_sync = True
        if self.in_sync:
            return window >> self.offset & ((1 << 40) - 1)
        return None


def decode_fc8(words):
    """Decode raw 40-bit words into blocks; pairing starts with the word after the one that gave word sync."""
    aligner = WordAligner()
    negative = True
    pending = None
    blocks = []
    was_in_sync = False
    for word in words:
        aligned = aligner.push(word)
        if aligned is None:
            pending = None
            was_in_sync = False
            continue
        kind, characters, negative = decode_word(aligned, negative)
        if not was_in_sync:
            was_in_sync = True
            continue
        if pending is None:
            pending = (kind, characters)
            continue
        block = pair_to_block(pending, (kind, characters))
        blocks.append((block, block_flags(block)))
        pending = None
    return blocks


# Lane markers
def marker_block(lane, bip3=0):
    m0, m1, m2 = MARKER_BYTES[lane]
    values = (m0, m1, m2, bip3, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip3 ^ 0xFF)
    return make_block(HEADER_CONTROL, payload_from_bytes(values))


def marker_lane(block):
    """Return the lane number of a marker, 'error' for a half match, None otherwise."""
    if not is_control(block):
        return None
    values = [payload_byte(block, index) for index in range(8)]
    for lane, pattern in enumerate(MARKER_BYTES):
        if tuple(values[0:3]) == pattern:
            if tuple(values[4:7]) == tuple(value ^ 0xFF for value in pattern):
                return lane
            return "error"
    return None


def bip3_update(parity, block):
    """Bit-interleaved parity over the 66 bits of one block."""
    for bit in range(66):
        if block >> bit & 1:
            if bit < 2:
                position = bit + 3
            else:
                position = (bit - 2) % 8
            parity ^= 1 << position
    return parity


# 128GFC transmitter and receiver
def transmit_128g(stream, marker_period, lane_of_physical=(0, 1, 2, 3), seeds=(0, 0, 0, 0)):
    """Stripe the stream over four lanes, scramble each lane, insert markers every marker_period blocks."""
    if len(stream) % 4:
        raise ValueError("stream length must be a multiple of four")
    scramblers = [Scrambler(seed) for seed in seeds]
    parities = [0, 0, 0, 0]
    logical_lanes = [[] for _ in range(4)]
    for position, block in enumerate(stream):
        logical = position % 4
        column = position // 4
        if column % (marker_period - 1) == 0:
            marker = marker_block(logical, parities[logical])
            logical_lanes[logical].append(marker)
            parities[logical] = bip3_update(0, marker)
        scrambled = make_block(header_of(block), scramblers[logical].scramble(payload_of(block)))
        logical_lanes[logical].append(scrambled)
        parities[logical] = bip3_update(parities[logical], scrambled)
    return [logical_lanes[lane_of_physical[physical]] for physical in range(4)]


class LaneReceiver:
    """Block lock, descrambler, marker detection and flags of one lane."""

    def __init__(self, markers=True, bypass=False, invert=False):
        self.descrambler = Descrambler()
        self.markers = markers
        self.bypass = bypass
        self.invert = invert
        self.good_headers = 0
        self.window_blocks = 0
        self.window_errors = 0
        self.lock = False
        self.lane_number = None
        self.marker_seen = False
        self.marker_follows = False
        self.header_errors = 0
        self.marker_errors = 0

    def push(self, block):
        """Return (block, flags) for a block written to the buffer, or None."""
        if self.invert:
            block ^= (1 << 66) - 1
        header = header_of(block)
        valid = header in (HEADER_DATA, HEADER_CONTROL)

        # Lock after 64 valid headers in a row, lost at 16 invalid ones in a window of 64 blocks
        # Writing, counting and markers follow the lock before this block, so the 64th valid
        # header is not written and the 16th invalid one still is.
        locked = self.lock
        if not locked:
            self.good_headers = self.good_headers + 1 if valid else 0
            if self.good_headers == 64:
                self.lock = True
                self.window_blocks = 0
                self.window_errors = 0
        else:
            if not valid:
                self.header_errors = (self.header_errors + 1) & 0xFFFF
            self.window_blocks += 1
            self.window_errors += 0 if valid else 1
            if self.window_errors == 16:
                self.lock = False
                self.good_headers = 0
                self.marker_seen = False
            if self.window_blocks == 64 or not self.lock:
                self.window_blocks = 0
                self.window_errors = 0

        # Markers are neither descrambled nor shifted into the descrambler
        if valid and self.markers and locked:
            lane = marker_lane(block)
            if lane == "error":
                self.marker_errors = (self.marker_errors + 1) & 0xFFFF
            elif lane is not None:
                if self.marker_seen and lane != self.lane_number:
                    self.marker_errors = (self.marker_errors + 1) & 0xFFFF
                self.lane_number = lane
                self.marker_seen = True
                self.marker_follows = True
                return None

        # Only the block right after a marker carries marker_follows, written or not
        payload = payload_of(block) if self.bypass else self.descrambler.descramble(payload_of(block))
        marker_follows = self.marker_follows
        self.marker_follows = False
        if not locked:
            return None
        if not valid:
            return ERROR_BLOCK, block_flags(ERROR_BLOCK, marker_follows)
        rebuilt = make_block(header, payload)
        return rebuilt, block_flags(rebuilt, marker_follows)


def receive_128g(physical_lanes):
    """Receive four lanes, align on marker_follows and return the stream in logical order."""
    receivers = [LaneReceiver() for _ in range(4)]
    written = [[] for _ in range(4)]
    for physical, lane_blocks in enumerate(physical_lanes):
        for block in lane_blocks:
            entry = receivers[physical].push(block)
            if entry is not None:
                written[physical].append(entry)
    starts = []
    for entries in written:
        index = 0
        while index < len(entries) and not entries[index][1] & FLAG_MARKER_FOLLOWS:
            index += 1
        starts.append(index)
    lane_of_physical = [receiver.lane_number for receiver in receivers]
    stream = []
    column = 0
    while all(start + column < len(entries) for start, entries in zip(starts, written)):
        read = [entries[start + column] for start, entries in zip(starts, written)]
        markers = [flags & FLAG_MARKER_FOLLOWS != 0 for _, flags in read]
        if any(markers) and not all(markers):
            raise ValueError("alignment error in column %d" % column)
        ordered = [None] * 4
        for physical, (block, _) in enumerate(read):
            ordered[lane_of_physical[physical]] = block
        stream.extend(ordered)
        column += 1
    return stream


# 256b/257b transcoder
TYPE_BY_NIBBLE = {block_type >> 4: block_type for block_type in TYPES_KNOWN + (0x4B, 0x66)}


def transcode(blocks):
    if len(blocks) != 4:
        raise ValueError("four blocks are transcoded at a time")
    if all(header_of(block) == HEADER_DATA for block in blocks):
        result = 1
        for index, block in enumerate(blocks):
            result |= payload_of(block) << (64 * index + 1)
        return result
    result = 0
    first = None
    for index, block in enumerate(blocks):
        if header_of(block) == HEADER_DATA:
            result |= 1 << (1 + index)
        elif first is None:
            first = index
    result |= (payload_byte(blocks[first], 0) >> 4) << 5
    payloads = 0
    width = 0
    for index, block in enumerate(blocks):
        if index == first:
            payloads |= (payload_of(block) >> 8) << width
            width += 56
        else:
            payloads |= payload_of(block) << width
            width += 64
    return result | payloads << 9


def untranscode(value):
    if value & 1:
        return [make_block(HEADER_DATA, value >> (64 * index + 1)) for index in range(4)]
    data = [value >> (1 + index) & 1 == 1 for index in range(4)]
    if all(data):
        raise ValueError("control form with four data blocks")
    first = data.index(False)
    nibble = value >> 5 & 0xF
    if nibble not in TYPE_BY_NIBBLE:
        raise ValueError("unknown block type nibble %X" % nibble)
    payloads = value >> 9
    blocks = []
    for index in range(4):
        if index == first:
            payload = (payloads & ((1 << 56) - 1)) << 8 | TYPE_BY_NIBBLE[nibble]
            payloads >>= 56
        else:
            payload = payloads & MASK64
            payloads >>= 64
        blocks.append(make_block(HEADER_DATA if data[index] else HEADER_CONTROL, payload))
    return blocks


IDLE_257 = transcode([IDLE_BLOCK] * 4)


# Idle deletion, insertion and packing
class Merge:
    """The lane merge cycle by cycle: deletion, insertion and packing into entries of four."""

    def __init__(self):
        self.partial = []
        self.last_idle = False
        self.inserted_last_cycle = False
        self.deleted = 0
        self.inserted = 0

    def step(self, read=None, delete=False, insert=False):
        """Take one read (blocks in stream order) or nothing; return the entries formed."""
        inserted = False
        if read is not None:
            done = False
            for block in read:
                if delete and not done and is_idle(block) and self.last_idle:
                    done = True
                    self.deleted += 1
                else:
                    self.partial.append(block)
                self.last_idle = is_idle(block)
        elif insert and self.last_idle and not self.inserted_last_cycle:
            count = 4 - len(self.partial) % 4
            self.partial.extend([IDLE_BLOCK] * count)
            self.inserted += count
            inserted = True
        self.inserted_last_cycle = inserted
        entries = []
        while len(self.partial) >= 4:
            entries.append(self.partial[:4])
            self.partial = self.partial[4:]
        return entries

    def close(self):
        """End the stream: an error block after a non-idle block, then idles to a whole entry."""
        if self.partial and not is_idle(self.partial[-1]) or not self.partial and not self.last_idle:
            self.partial.append(ERROR_BLOCK)
        while len(self.partial) % 4:
            self.partial.append(IDLE_BLOCK)
        entries = [self.partial[index:index + 4] for index in range(0, len(self.partial), 4)]
        self.partial = []
        self.last_idle = True
        return entries


def gaps(stream):
    """Split a stream into (idles before, non-idle block) pairs and the trailing idles."""
    pieces = []
    count = 0
    for block in stream:
        if is_idle(block):
            count += 1
        else:
            pieces.append((count, block))
            count = 0
    return pieces, count


def check_adaptation(sent, received):
    """Return None if received is sent with idles deleted or inserted by the rules, else a message."""
    sent_pieces, sent_tail = gaps(sent)
    received_pieces, received_tail = gaps(received)
    if len(sent_pieces) != len(received_pieces):
        return "%d non-idle blocks sent, %d received" % (len(sent_pieces), len(received_pieces))
    for index, ((sent_idles, sent_block), (received_idles, received_block)) in enumerate(zip(sent_pieces, received_pieces)):
        if sent_block != received_block:
            return "non-idle block %d differs" % index
        if index == 0:
            continue
        if sent_idles > 0 and received_idles == 0:
            return "every idle removed before non-idle block %d" % index
        if sent_idles == 0 and received_idles > 0:
            return "idle inserted between adjacent non-idle blocks before block %d" % index
    if sent_tail > 0 and sent_pieces and received_tail == 0:
        return "every idle removed from the last gap"
    return None


# Management packets and registers
def request_header(opcode, tag, address):
    return (opcode & 0xF) << 28 | (tag & 0xFF) << 16 | (address & 0xFFFF)


def response_header(kind, status, tag, address):
    return kind << 28 | status << 24 | tag << 16 | address


class Management:
    """Register map behind the management stream, as seen at the ports."""

    def __init__(self):
        self.speed = SPEED_OFF
        self.low_mark = 8
        self.high_mark = 200
        self.events = 0
        self.lane_control = [0, 0, 0, 0]
        self.config_pending = [False] * 4
        self.rate_state = 0
        self.run_speed = 0
        self.aligned = False
        self.lane_map = 0
        self.idle_inserted = 0
        self.idle_deleted = 0
        self.lane_status = [0, 0, 0, 0]
        self.lane_counters = [0, 0, 0, 0]
        self.header = None

    def raise_events(self, bits):
        self.events |= bits & 0x7

    def acknowledge(self, lane):
        self.config_pending[lane] = False

    def read(self, address):
        if address == ADDRESS_ID:
            return STATUS_DONE, IDENTIFIER
        if address == ADDRESS_SPEED:
            return STATUS_DONE, self.speed
        if address == ADDRESS_RATE_STATUS:
            return STATUS_DONE, self.run_speed | self.rate_state << 4 | int(self.aligned) << 8
        if address == ADDRESS_MARKS:
            return STATUS_DONE, self.low_mark | self.high_mark << 16
        if address == ADDRESS_EVENTS:
            return STATUS_DONE, self.events
        if address == ADDRESS_LANE_MAP:
            return STATUS_DONE, self.lane_map
        if address == ADDRESS_IDLE_INSERTED:
            return STATUS_DONE, self.idle_inserted & 0xFFFFFFFF
        if address == ADDRESS_IDLE_DELETED:
            return STATUS_DONE, self.idle_deleted & 0xFFFFFFFF
        if ADDRESS_LANE_CTRL <= address < ADDRESS_LANE_CTRL + 4:
            return STATUS_DONE, self.lane_control[address - ADDRESS_LANE_CTRL]
        if ADDRESS_LANE_STATUS <= address < ADDRESS_LANE_STATUS + 4:
            lane = address - ADDRESS_LANE_STATUS
            return STATUS_DONE, self.lane_status[lane] & ~0x40 | int(self.config_pending[lane]) << 6
        if ADDRESS_LANE_COUNTERS <= address < ADDRESS_LANE_COUNTERS + 4:
            return STATUS_DONE, self.lane_counters[address - ADDRESS_LANE_COUNTERS]
        return STATUS_UNKNOWN_ADDRESS, 0

    def write(self, address, value):
        if address == ADDRESS_SPEED:
            if value & 0x7 > SPEED_128G:
                return STATUS_OUT_OF_RANGE
            self.speed = value & 0x7
            return STATUS_DONE
        if address == ADDRESS_MARKS:
            self.low_mark = value & 0x1FF
            self.high_mark = value >> 16 & 0x1FF
            return STATUS_DONE
        if address == ADDRESS_EVENTS:
            self.events &= ~value & 0x7
            return STATUS_DONE
        if ADDRESS_LANE_CTRL <= address < ADDRESS_LANE_CTRL + 4:
            lane = address - ADDRESS_LANE_CTRL
            self.lane_control[lane] = value & 0x3
            self.config_pending[lane] = True
            return STATUS_DONE
        if self.read(address)[0] == STATUS_DONE:
            return STATUS_READ_ONLY
        return STATUS_UNKNOWN_ADDRESS

    def push(self, word):
        """Take one request word; return the response words it completes."""
        if self.header is None:
            opcode = word >> 28 & 0xF
            tag = word >> 16 & 0xFF
            address = word & 0xFFFF
            if word >> 24 & 0xF:
                opcode = 0
            if opcode == OPCODE_READ:
                status, value = self.read(address)
                if status != STATUS_DONE:
                    value = 0
                return [response_header(RESPONSE_READ, status, tag, address), value]
            if opcode == OPCODE_WRITE:
                self.header = word
                return []
            return [response_header(RESPONSE_ERROR, STATUS_UNKNOWN_OPCODE, tag, address)]
        header = self.header
        self.header = None
        tag = header >> 16 & 0xFF
        address = header & 0xFFFF
        status = self.write(address, word)
        return [response_header(RESPONSE_WRITE, status, tag, address)]


# Test vectors
def random_client_stream(generator, columns, minimum_gap=3):
    """Frames of random length with at least minimum_gap idles between them, a multiple of four long."""
    stream = []
    while len(stream) < 4 * columns:
        stream.extend([IDLE_BLOCK] * generator.randint(minimum_gap, minimum_gap + 4))
        length = generator.randint(2, 12)
        stream.append(control_block(TYPE_START, []) | generator.getrandbits(56) << 10)
        for _ in range(length - 2):
            stream.append(data_block([generator.getrandbits(8) for _ in range(8)]))
        end_type = generator.choice(TYPES_END)
        stream.append(make_block(HEADER_CONTROL, end_type | generator.getrandbits(56) << 8))
    stream = stream[:4 * columns]
    while not is_idle(stream[-1]):
        stream[-1] = IDLE_BLOCK
    return stream


def random_block(generator):
    choice = generator.randrange(5)
    if choice == 0:
        return IDLE_BLOCK
    if choice == 1:
        return ERROR_BLOCK
    if choice == 2:
        return make_block(HEADER_CONTROL, generator.choice(TYPES_KNOWN) | generator.getrandbits(56) << 8)
    return data_block([generator.getrandbits(8) for _ in range(8)])


def hex66(block):
    return "%017X" % block


def write_file(directory, name, command, columns, lines):
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("// Generated by %s; do not edit\n" % command)
        handle.write("// %s\n" % columns)
        for line in lines:
            handle.write(line + "\n")
    print("wrote %s (%d lines)" % (path, len(lines)))


def write_cases(directory, seed):
    command = "python3 model/xcdr_model.py --write-cases %s --seed %d" % (directory, seed)
    generator = random.Random(seed)
    os.makedirs(directory, exist_ok=True)

    # 8b/10b code table
    lines = []
    for control in (False, True):
        for character in (CONTROL_CHARACTERS if control else range(256)):
            negative_code, _ = encode_character(character, control, True)
            positive_code, _ = encode_character(character, control, False)
            lines.append("%s %02X %03X %03X" % ("K" if control else "D", character, negative_code, positive_code))
    write_file(directory, "code_8b10b.txt", command,
               "kind character code_at_rd_minus code_at_rd_plus (10-bit codes, bit 0 is a)", lines)

    # Transcoder
    lines = ["%s %s %s %s %065X" % tuple([hex66(block) for block in [IDLE_BLOCK] * 4] + [IDLE_257])]
    for _ in range(255):
        blocks = [random_block(generator) for _ in range(4)]
        if generator.random() < 0.2:
            blocks = [data_block([generator.getrandbits(8) for _ in range(8)]) for _ in range(4)]
        lines.append("%s %s %s %s %065X" % tuple([hex66(block) for block in blocks] + [transcode(blocks)]))
    write_file(directory, "transcode.txt", command,
               "block0 block1 block2 block3 (66-bit, header in bits 1:0) block257", lines)

    # 128GFC lanes with markers
    marker_period = 32
    stream = random_client_stream(generator, 4 * (marker_period - 1))
    lane_of_physical = (2, 0, 3, 1)
    seeds = [generator.getrandbits(58) for _ in range(4)]
    lanes = transmit_128g(stream, marker_period, lane_of_physical, seeds)
    lines = ["%s %s %s %s" % tuple(hex66(lanes[physical][index]) for physical in range(4))
             for index in range(len(lanes[0]))]
    write_file(directory, "fc128_lanes.txt", command,
               "physical lanes 0 1 2 3, one 66-bit block each per line, markers every %d blocks, "
               "logical lanes %s, scrambler seeds differ per lane" % (marker_period, " ".join(map(str, lane_of_physical))),
               lines)
    received = receive_128g(lanes)
    lines = [hex66(block) for block in received]
    write_file(directory, "fc128_stream.txt", command,
               "client blocks in stream order after descrambling, marker removal and deskew "
               "(the first %d blocks are lost to block lock and the wait for the next marker)" % (len(stream) - len(received)),
               lines)

    # Single-lane 16GFC and 32GFC
    single = random_client_stream(generator, 64)
    scrambler = Scrambler(generator.getrandbits(58))
    lines = []
    for block in single:
        lines.append("%s %s" % (hex66(make_block(header_of(block), scrambler.scramble(payload_of(block)))), hex66(block)))
    write_file(directory, "single_lane.txt", command,
               "scrambled block at the pin, client block after descrambling (the first block is "
               "wrong until the descrambler holds 58 received bits)", lines)

    # 8GFC words at a bit offset
    pairs = []
    for _ in range(64):
        choice = generator.randrange(4)
        if choice == 0:
            pairs.append(([(value, index == 0) for index, value in enumerate(IDLE_ORDERED_SET)],) * 2)
        else:
            first = [(generator.getrandbits(8), False) for _ in range(4)]
            second = [(generator.getrandbits(8), False) for _ in range(4)]
            if choice == 2:
                first = [(K28_5, True)] + first[1:]
            if choice == 3:
                second = [(K28_5, True)] + second[1:]
            pairs.append((first, second))
    preamble = [([(value, index == 0) for index, value in enumerate(IDLE_ORDERED_SET)],) * 2] * 3
    negative = True
    bits = []
    for first, second in preamble + pairs:
        for characters in (first, second):
            word, negative = encode_word(characters, negative)
            bits.extend(word >> index & 1 for index in range(40))
    offset = 13
    bits = [generator.getrandbits(1) for _ in range(offset)] + bits
    bits.extend([0] * ((-len(bits)) % 40))
    words = [sum(bits[40 * index + bit] << bit for bit in range(40)) for index in range(len(bits) // 40)]
    blocks = decode_fc8(words)
    lines = ["W %010X" % word for word in words] + ["B %s %X" % (hex66(block), flags) for block, flags in blocks]
    write_file(directory, "fc8_words.txt", command,
               "W: 40-bit word at rx0_w40 (character 0 in bits 9:0, stream shifted by %d bits); "
               "B: block written after word sync and its flags (ctrl, idle, marker_follows in bits 0 to 2)" % offset,
               lines)

    # Management requests and responses
    management = Management()
    requests = [
        [request_header(OPCODE_READ, 0x01, ADDRESS_ID)],
        [request_header(OPCODE_WRITE, 0x02, ADDRESS_SPEED), SPEED_128G],
        [request_header(OPCODE_READ, 0x03, ADDRESS_SPEED)],
        [request_header(OPCODE_WRITE, 0x04, ADDRESS_SPEED), 5],
        [request_header(OPCODE_READ, 0x05, ADDRESS_SPEED)],
        [request_header(OPCODE_WRITE, 0x06, ADDRESS_MARKS), 0x00C00010],
        [request_header(OPCODE_READ, 0x07, ADDRESS_MARKS)],
        [request_header(OPCODE_WRITE, 0x08, ADDRESS_ID), 0],
        [request_header(OPCODE_READ, 0x09, 0x0008)],
        [request_header(OPCODE_WRITE, 0x0A, 0x00FF), 1],
        [request_header(0x7, 0x0B, ADDRESS_SPEED)],
        [request_header(OPCODE_WRITE, 0x0C, ADDRESS_LANE_CTRL + 2), 0xFFFFFFFF],
        [request_header(OPCODE_READ, 0x0D, ADDRESS_LANE_CTRL + 2)],
        [request_header(OPCODE_READ, 0x0E, ADDRESS_MARKS)],
        [request_header(OPCODE_WRITE, 0x0F, ADDRESS_EVENTS), 0x7],
        [request_header(OPCODE_READ, 0x10, ADDRESS_EVENTS)],
    ]
    lines = []
    for request in requests:
        responses = []
        for word in request:
            responses.extend(management.push(word))
        lines.append("%s > %s" % (" ".join("%08X" % word for word in request), " ".join("%08X" % word for word in responses)))
    write_file(directory, "management.txt", command,
               "request words > response words, one request per line, after a core reset, lanes without clocks", lines)

    # Rate adaptation on a single-lane stream
    merge = Merge()
    stream = random_client_stream(generator, 64, minimum_gap=1)
    lines = []
    position = 0
    while position < len(stream):
        delete = generator.random() < 0.3
        insert = generator.random() < 0.3
        if generator.random() < 0.3:
            read = None
            shown = "-"
        else:
            read = [stream[position]]
            shown = hex66(stream[position])
            position += 1
        entries = merge.step(read, delete, insert)
        formed = " ".join(hex66(block) for block in entries[0]) if entries else "-"
        lines.append("%s %d %d > %s" % (shown, int(delete), int(insert), formed))
    write_file(directory, "merge_single_lane.txt", command,
               "one core cycle a line: block read (- for none), delete and insert requests > "
               "window entry formed (four blocks in stream order, - for none)", lines)


# Self-test
class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def test_scrambler(generator):
    for _ in range(200):
        seed = generator.getrandbits(58)
        scrambler = Scrambler(seed)
        descrambler = Descrambler(generator.getrandbits(58))
        payloads = [generator.getrandbits(64) for _ in range(4)]
        received = [descrambler.descramble(scrambler.scramble(payload)) for payload in payloads]
        expect(received[1:] == payloads[1:], "descrambled payload differs after start-up")

    # Compare with a bit list kept in time order
    history = [0] * 58
    scrambler = Scrambler(0)
    for _ in range(20):
        payload = generator.getrandbits(64)
        result = scrambler.scramble(payload)
        for index in range(64):
            bit = (payload >> index & 1) ^ history[-39] ^ history[-58]
            history.append(bit)
            expect(result >> index & 1 == bit, "scrambler differs from the polynomial")


def test_8b10b(generator):
    expect(code_text(encode_character(K28_5, True, True)[0]) == "0011111010", "K28.5 RD- code")
    expect(code_text(encode_character(K28_5, True, False)[0]) == "1100000101", "K28.5 RD+ code")
    expect(code_text(encode_character(0x00, False, True)[0]) == "1001110100", "D0.0 RD- code")
    expect(code_text(encode_character(D21_5, False, True)[0]) == "1010101010", "D21.5 code")
    expect(code_text(encode_character(0xF1, False, True)[0]) == "1000110111", "D17.7 RD- uses A7")
    expect(code_text(encode_character(0xEB, False, False)[0]) == "1101001000", "D11.7 RD+ uses A7")

    # Disparity, decoding and commas for every code
    codes = set()
    for negative in (True, False):
        for character in range(256):
            for control in (False, True):
                if control and character not in CONTROL_CHARACTERS:
                    continue
                code, after = encode_character(character, control, negative)
                ones = code_text(code).count("1")
                expect(ones in (4, 5, 6), "code %03X unbalanced" % code)
                expect((ones == 5) == (after == negative), "running disparity after %03X" % code)
                decoded = decode_character(code, negative)
                expect(decoded[:4] == (character, control, False, False), "decode of %03X" % code)
                expect(decoded[4] == after, "running disparity after %03X" % code)
                text = code_text(code)
                if text[:7] in COMMAS:
                    expect(control and character in (0x3C, 0xBC, 0xFC), "comma inside %03X" % code)
                codes.add((code, control))
    expect(len(codes) == len(set(code for code, _ in codes)), "one code decodes to two characters")

    # Stream round trip
    negative = True
    decode_negative = True
    for _ in range(2000):
        control = generator.random() < 0.1
        character = generator.choice(CONTROL_CHARACTERS) if control else generator.getrandbits(8)
        code, negative = encode_character(character, control, negative)
        value, is_control_character, code_error, disparity_error, decode_negative = decode_character(code, decode_negative)
        expect((value, is_control_character, code_error, disparity_error) == (character, control, False, False),
               "8b/10b stream round trip")

    # Errors
    _, _, code_error, _, _ = decode_character(code_value("1111111111"), True)
    expect(code_error, "code violation not found")
    code, _ = encode_character(0x00, False, True)
    _, _, code_error, disparity_error, _ = decode_character(code, False)
    expect(disparity_error and not code_error, "disparity error not found")


def test_fc8(generator):
    idle = [(value, index == 0) for index, value in enumerate(IDLE_ORDERED_SET)]
    for offset in (0, 1, 7, 20, 39):
        sent = [idle] * 8
        for _ in range(60):
            if generator.random() < 0.3:
                sent.append([(K28_5, True)] + [(generator.getrandbits(8), False) for _ in range(3)])
            else:
                sent.append([(generator.getrandbits(8), False) for _ in range(4)])
        negative = True
        bits = [0] * offset
        sent_words = []
        for characters in sent:
            word, negative = encode_word(characters, negative)
            sent_words.append(word)
            bits.extend(word >> index & 1 for index in range(40))
        bits.extend([0] * ((-len(bits)) % 40 + 40))
        words = [sum(bits[40 * index + bit] << bit for bit in range(40)) for index in range(len(bits) // 40)]
        blocks = [block for block, _ in decode_fc8(words)]

        # Sync comes with the third comma, the third word sent; pairs start at the fourth
        negative = True
        decoded = []
        for word in sent_words:
            kind, characters, negative = decode_word(word, negative)
            decoded.append((kind, characters))
        expected = [pair_to_block(decoded[index], decoded[index + 1]) for index in range(3, len(decoded) - 1, 2)]
        expect(blocks[:len(expected)] == expected, "8GFC blocks at offset %d" % offset)

    # Mixed pairs
    data = [0x11, 0x22, 0x33, 0x44]
    ordered = [K28_5, 0x55, 0x66, 0x77]
    expect(pair_to_block((WORD_ORDERED_SET, ordered), (WORD_DATA, data))
           == make_block(HEADER_CONTROL, payload_from_bytes([TYPE_OS_DATA, 0x55, 0x66, 0x77, 0x11, 0x22, 0x33, 0x44])),
           "ordered set then data")
    expect(pair_to_block((WORD_DATA, data), (WORD_ORDERED_SET, ordered))
           == make_block(HEADER_CONTROL, payload_from_bytes([TYPE_DATA_OS, 0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77])),
           "data then ordered set")
    expect(pair_to_block((WORD_ORDERED_SET, ordered), (WORD_ORDERED_SET, ordered))
           == make_block(HEADER_CONTROL, payload_from_bytes([TYPE_OS_OS, 0x55, 0x66, 0x77, 0, 0x55, 0x66, 0x77])),
           "two ordered sets")
    expect(pair_to_block((WORD_ERROR, data), (WORD_DATA, data)) == ERROR_BLOCK, "error word")


def test_transcoder(generator):
    expected_idle = 1 << 5
    for index in range(1, 4):
        expected_idle |= TYPE_IDLE << (64 * index + 1)
    expect(IDLE_257 == expected_idle, "idle 257-bit block")
    expect(untranscode(IDLE_257) == [IDLE_BLOCK] * 4, "idle 257-bit block inverse")
    for _ in range(5000):
        blocks = [random_block(generator) for _ in range(4)]
        if generator.random() < 0.2:
            blocks = [data_block([generator.getrandbits(8) for _ in range(8)]) for _ in range(4)]
        value = transcode(blocks)
        expect(value < 1 << 257, "transcoded block wider than 257 bits")
        expect(untranscode(value) == blocks, "transcoder round trip")


def test_markers(generator):
    for lane in range(4):
        expect(marker_lane(marker_block(lane, generator.getrandbits(8))) == lane, "marker of lane %d" % lane)
    broken = marker_block(1) ^ (1 << (8 * 5 + 2))
    expect(marker_lane(broken) == "error", "half-matching marker")
    expect(marker_lane(IDLE_BLOCK) is None, "idle taken for a marker")

    # Block lock
    receiver = LaneReceiver(markers=False, bypass=True)
    written = [receiver.push(IDLE_BLOCK) for _ in range(64)]
    expect(receiver.lock and written.count(None) == 64, "block lock after 64 valid headers")
    expect(receiver.push(IDLE_BLOCK) == (IDLE_BLOCK, FLAG_CTRL | FLAG_IDLE), "first block after lock not written")
    for _ in range(15):
        receiver.push(IDLE_BLOCK & ~0b11)
    expect(receiver.lock and receiver.header_errors == 15, "block lock lost before 16 invalid headers")
    expect(receiver.push(IDLE_BLOCK & ~0b11) == (ERROR_BLOCK, FLAG_CTRL) and not receiver.lock,
           "block lock kept, or the block of the 16th invalid header not written")
    expect(receiver.push(IDLE_BLOCK & ~0b11) is None and receiver.header_errors == 16, "error counted without lock")

    # Lanes through the receiver
    stream = random_client_stream(generator, 400)
    lanes = transmit_128g(stream, 32, (1, 3, 0, 2), [generator.getrandbits(58) for _ in range(4)])
    received = receive_128g(lanes)
    expect(len(received) > 0 and len(received) % 4 == 0, "no stream received")
    expect(received == stream[len(stream) - len(received):], "128GFC stream after deskew")


def test_merge(generator):
    for _ in range(300):
        stream = random_client_stream(generator, 40, minimum_gap=generator.randint(1, 3))
        merge = Merge()
        received = []
        position = 0
        while position < len(stream):
            if generator.random() < 0.3:
                read = None
            else:
                read = stream[position:position + 4]
                position += 4
            for entry in merge.step(read, generator.random() < 0.5, generator.random() < 0.5):
                received.extend(entry)
        for entry in merge.close():
            received.extend(entry)
        message = check_adaptation(stream, received)
        expect(message is None, "merge breaks the adaptation rules: %s" % message)
        expect(len(received) % 4 == 0, "partial entry left")

    # The checker itself
    sent = [data_block([1] * 8), IDLE_BLOCK, data_block([2] * 8)]
    expect(check_adaptation(sent, [sent[0], sent[2]]) is not None, "lost gap not found")
    expect(check_adaptation(sent, [sent[0], IDLE_BLOCK, IDLE_BLOCK, sent[2]]) is None, "insertion refused")
    expect(check_adaptation([sent[0], sent[2]], [sent[0], IDLE_BLOCK, sent[2]]) is not None, "insertion after data not found")


def test_management():
    management = Management()
    expect(management.push(request_header(OPCODE_READ, 0x12, ADDRESS_ID)) == [0xA0120000, IDENTIFIER], "ID read")
    expect(management.push(request_header(OPCODE_WRITE, 0x13, ADDRESS_SPEED)) == [], "write header answered early")
    expect(management.push(SPEED_32G) == [0x90130001], "SPEED write")
    expect(management.push(request_header(OPCODE_WRITE, 0x14, ADDRESS_SPEED)) == [], "write header answered early")
    expect(management.push(6) == [0x94140001], "SPEED out of range")
    expect(management.read(ADDRESS_SPEED) == (STATUS_DONE, SPEED_32G), "refused write changed SPEED")
    management.push(request_header(OPCODE_WRITE, 0x15, ADDRESS_RATE_STATUS))
    expect(management.push(1) == [0x92150002], "read-only write")
    expect(management.push(request_header(OPCODE_READ, 0x16, 0x0123)) == [0xA1160123, 0], "unknown address")
    expect(management.push(request_header(0x3, 0x17, ADDRESS_ID)) == [0xF3170000], "unknown opcode")
    management.raise_events(0x5)
    management.push(request_header(OPCODE_WRITE, 0x18, ADDRESS_EVENTS))
    management.push(0x1)
    expect(management.read(ADDRESS_EVENTS)[1] == 0x4, "EVENTS write of 1 clears")
    management.push(request_header(OPCODE_WRITE, 0x19, ADDRESS_LANE_CTRL + 1))
    management.push(0xFFFFFFFF)
    expect(management.read(ADDRESS_LANE_CTRL + 1)[1] == 0x3, "LANE_CTRL fields")
    expect(management.read(ADDRESS_LANE_STATUS + 1)[1] >> 6 & 1 == 1, "config_pending after a write")
    management.acknowledge(1)
    expect(management.read(ADDRESS_LANE_STATUS + 1)[1] >> 6 & 1 == 0, "config_pending after the acknowledge")


def self_test(seed):
    generator = random.Random(seed)
    tests = [
        ("scrambler and descrambler", test_scrambler),
        ("8b/10b encoder and decoder", test_8b10b),
        ("8GFC comma alignment and word pairs", test_fc8),
        ("256b/257b transcoder and inverse", test_transcoder),
        ("lane markers and 128GFC deskew", test_markers),
        ("idle deletion, insertion and packing", test_merge),
    ]
    failed = 0
    for name, test in tests:
        try:
            test(generator)
            print("self-test: %s ... ok" % name)
        except Failure as failure:
            print("self-test: %s ... FAILED: %s" % (name, failure))
            failed += 1
    try:
        test_management()
        print("self-test: management packets and registers ... ok")
    except Failure as failure:
        print("self-test: management packets and registers ... FAILED: %s" % failure)
        failed += 1
    total = len(tests) + 1
    print("%d passed, %d failed" % (total - failed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Zapateado-XCDR reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model's round trips and known values")
    parser.add_argument("--write-cases", metavar="DIRECTORY", help="write test vectors into DIRECTORY")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    arguments = parser.parse_args()
    if not arguments.self_test and not arguments.write_cases:
        parser.error("give --self-test or --write-cases")
    if arguments.self_test and not self_test(arguments.seed):
        return 1
    if arguments.write_cases:
        write_cases(arguments.write_cases, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
