#!/usr/bin/env python3
"""Malaga-DJE reference model"""

import argparse
import sys

SLICES = 4
BUCKETS = 256
SLOTS = 8
PROBE_CODES = 1024
BUILD_CODES = 2048
VALUE_BYTES = 16

# table numbers in tuser[15:12]
TABLE_TRANSLATION = 0
TABLE_BUILD = 1
TABLE_VALUE_STORE = 2
TABLE_BUCKET = 3
TABLE_CANDIDATE = 4

# translation entry fields
ENTRY_VALID = 1 << 15
ENTRY_ABSENT = 1 << 14
ENTRY_CODE_MASK = 0x7FF

# bucket slot fields
SLOT_VALID = 1 << 31
SLOT_OVERFLOW = 1 << 30

ID_VALUE = 0x444A4501

# CRC-32C, reflected
CRC_POLYNOMIAL = 0x82F63B78


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC_POLYNOMIAL
            else:
                crc >>= 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def value_bytes(value):
    return value.to_bytes(VALUE_BYTES, "little")


def value_hash(value):
    return crc32c(value_bytes(value))


def first_bucket(hash_value):
    return hash_value & 0xFF


def second_bucket(hash_value):
    return (hash_value >> 8) & 0xFF


def hash_tag(hash_value):
    return hash_value >> 13


def value_with_hash(prefix, target):
    """Return a 16-byte value that starts with 12 given bytes and hashes to target.

    CRC-32C is affine in the message bits, so the last four bytes follow from
    a 32 x 32 linear system over GF(2).
    """
    assert len(prefix) == VALUE_BYTES - 4
    base = crc32c(prefix + bytes(4))
    columns = []
    for bit in range(32):
        suffix = (1 << bit).to_bytes(4, "little")
        columns.append(crc32c(prefix + suffix) ^ base)

    # solve columns * x = target ^ base by elimination on (column, unit) pairs
    rows = [(columns[bit], 1 << bit) for bit in range(32)]
    basis = {}
    for column, unit in rows:
        for pivot in sorted(basis, reverse=True):
            if column >> pivot & 1:
                column ^= basis[pivot][0]
                unit ^= basis[pivot][1]
        if column:
            pivot = column.bit_length() - 1
            basis[pivot] = (column, unit)
    assert len(basis) == 32
    want = target ^ base
    solution = 0
    for pivot in sorted(basis, reverse=True):
        if want >> pivot & 1:
            want ^= basis[pivot][0]
            solution ^= basis[pivot][1]
    assert want == 0
    value = int.from_bytes(prefix + solution.to_bytes(4, "little"), "little")
    assert value_hash(value) == target
    return value


class PlacementError(Exception):
    pass


def place(values):
    """Place build values into buckets as the host does.

    values maps build code to its 16-byte value. Returns 256 lists of eight
    slot words, slot 0 carrying the overflow mark.
    """
    slots = [[0] * SLOTS for _ in range(BUCKETS)]
    used = [0] * BUCKETS
    for code in sorted(values):
        hash_value = value_hash(values[code])
        word = SLOT_VALID | (hash_tag(hash_value) << 11) | code
        bucket = first_bucket(hash_value)
        if used[bucket] == SLOTS:
            slots[bucket][0] |= SLOT_OVERFLOW
            bucket = second_bucket(hash_value)
            if used[bucket] == SLOTS:
                raise PlacementError("build code %d: both buckets full" % code)
        slots[bucket][used[bucket]] = word
        used[bucket] += 1
    return slots


def pack_words(words, width):
    packed = 0
    for index, word in enumerate(words):
        packed |= word << (width * index)
    return packed


def unpack_words(packed, width, count):
    mask = (1 << width) - 1
    return [(packed >> (width * index)) & mask for index in range(count)]


def translation_entry(kind, build_code=0):
    if kind == "valid":
        return ENTRY_VALID | build_code
    if kind == "absent":
        return ENTRY_ABSENT | (build_code & ENTRY_CODE_MASK)
    return build_code & ENTRY_CODE_MASK


def build_entry(match, payload):
    return (match << 15) | payload


class Engine:
    """Tables of the block and the slice's miss procedure, one probe at a time."""

    def __init__(self):
        self.translation = [[0] * 64 for _ in range(SLICES)]
        self.build = [0] * 256
        self.value_store = [[0] * 256 for _ in range(SLICES)]
        self.bucket = [0] * BUCKETS
        self.candidate = [[0] * 256 for _ in range(4)]
        self.fills = 0
        self.lookups = 0
        self.dict_beats = 0

    # dictionary beats
    def load_beat(self, tuser, tdata):
        self.dict_beats += 1
        table = tuser >> 12
        select = (tuser >> 10) & 3
        if table == TABLE_TRANSLATION:
            line = tuser & 0xF
            for k in range(4):
                self.translation[select][4 * line + k] = (tdata >> (64 * k)) & ((1 << 64) - 1)
        elif table == TABLE_BUILD:
            line = tuser & 0x7F
            self.build[2 * line] = tdata & ((1 << 128) - 1)
            self.build[2 * line + 1] = tdata >> 128
        elif table == TABLE_VALUE_STORE:
            line = tuser & 0x7F
            self.value_store[select][2 * line] = tdata & ((1 << 128) - 1)
            self.value_store[select][2 * line + 1] = tdata >> 128
        elif table == TABLE_BUCKET:
            self.bucket[tuser & 0xFF] = tdata
        elif table == TABLE_CANDIDATE:
            bank = (tuser >> 8) & 3
            self.candidate[bank][tuser & 0xFF] = tdata

    # table reads
    def entry(self, code):
        slice_index = code & 3
        local = code >> 2
        word = self.translation[slice_index][local >> 2]
        return (word >> (16 * (local & 3))) & 0xFFFF

    def set_entry(self, code, entry):
        slice_index = code & 3
        local = code >> 2
        shift = 16 * (local & 3)
        word = self.translation[slice_index][local >> 2]
        word &= ~(0xFFFF << shift)
        word |= entry << shift
        self.translation[slice_index][local >> 2] = word

    def build_lookup(self, build_code):
        word = self.build[build_code >> 3]
        entry = (word >> (16 * (build_code & 7))) & 0xFFFF
        return entry >> 15, entry & 0x7FFF

    def candidate_value(self, build_code):
        word = self.candidate[build_code >> 9][(build_code >> 1) & 0xFF]
        return (word >> (128 * (build_code & 1))) & ((1 << 128) - 1)

    # lookup unit
    def lookup(self, bucket, tag, first_slot):
        word = self.bucket[bucket]
        slots = unpack_words(word, 32, SLOTS)
        for slot in range(first_slot, SLOTS):
            entry = slots[slot]
            if entry & SLOT_VALID and ((entry >> 11) & 0x7FFFF) == tag:
                return True, slot, word, self.candidate_value(entry & ENTRY_CODE_MASK)
        return False, 0, word, 0

    def resolve(self, code):
        """Run the miss procedure for a code. Returns (entry, lookups)."""
        return self.resolve_value(self.value_store[code & 3][code >> 2])

    def resolve_value(self, value):
        hash_value = value_hash(value)
        tag = hash_tag(hash_value)
        bucket = first_bucket(hash_value)
        in_first = True
        slot = 0
        lookups = 0
        while True:
            lookups += 1
            hit, found, word, candidate = self.lookup(bucket, tag, slot)
            slots = unpack_words(word, 32, SLOTS)
            if hit and candidate == value:
                return translation_entry("valid", slots[found] & ENTRY_CODE_MASK), lookups
            if hit:
                above = [s for s in range(found + 1, SLOTS)
                         if slots[s] & SLOT_VALID and ((slots[s] >> 11) & 0x7FFFF) == tag]
                if above:
                    slot = above[0]
                    continue
            if in_first and slots[0] & SLOT_OVERFLOW:
                bucket = second_bucket(hash_value)
                in_first = False
                slot = 0
                continue
            return translation_entry("absent"), lookups

    def outcome(self, code):
        """Result of a probe of code, without changing any table.

        Returns (known, match, payload, lookups): known is true when the
        entry reads valid or absent, and lookups is what a miss costs.
        """
        entry = self.entry(code)
        lookups = 0
        known = bool(entry & (ENTRY_VALID | ENTRY_ABSENT))
        if not known:
            entry, lookups = self.resolve(code)
        if entry & ENTRY_VALID:
            match, payload = self.build_lookup(entry & ENTRY_CODE_MASK)
            return known, match, payload, lookups
        return known, 0, 0, lookups

    def probe(self, code):
        """Probe a code as the block does, filling an unknown entry."""
        entry = self.entry(code)
        if not entry & (ENTRY_VALID | ENTRY_ABSENT):
            entry, lookups = self.resolve(code)
            self.set_entry(code, entry)
            self.fills += 1
            self.lookups += lookups
        if entry & ENTRY_VALID:
            return self.build_lookup(entry & ENTRY_CODE_MASK)
        return 0, 0


def probe_results(engine, probes):
    """Results of a probe sequence.

    probes is a list of (row, code) in acceptance order. Returns the results
    as a dict from row ID to (match, payload), which is the multiset that the
    block must deliver, and for each slice the rows of probes whose entry was
    valid or absent before the sequence, in the order in which they must leave.
    """
    known_before = {code: engine.outcome(code)[0] for _, code in probes}
    results = {}
    ordered = [[] for _ in range(SLICES)]
    for row, code in probes:
        if row in results:
            raise ValueError("row ID %d used twice" % row)
        results[row] = engine.probe(code)
        if known_before[code]:
            ordered[code & 3].append(row)
    return results, ordered


def self_test():
    failures = 0

    def check(name, condition):
        nonlocal failures
        print("%-52s %s" % (name, "ok" if condition else "FAILED"))
        if not condition:
            failures += 1

    check("CRC-32C of '123456789' is 0xE3069283", crc32c(b"123456789") == 0xE3069283)
    check("CRC-32C of no bytes is 0", crc32c(b"") == 0)

    def hash_of(first, second, upper):
        return first | (second << 8) | (upper << 16)

    # nine values for bucket 0x35, the ninth goes to its second bucket 0x08
    values = {}
    for index in range(9):
        prefix = bytes([index + 1] * 12)
        values[10 + 3 * index] = value_with_hash(prefix, hash_of(0x35, index, index + 1))
    slots = place(values)
    check("eight values fill their first bucket", all(s & SLOT_VALID for s in slots[0x35]))
    check("full first bucket carries the overflow mark", bool(slots[0x35][0] & SLOT_OVERFLOW))
    check("ninth value is placed in its second bucket",
          slots[0x08][0] & ENTRY_CODE_MASK == 34 and slots[0x08][0] & SLOT_VALID)

    engine = Engine()
    for bucket in range(BUCKETS):
        engine.bucket[bucket] = pack_words(slots[bucket], 32)
    for code, value in values.items():
        bank, word, half = code >> 9, (code >> 1) & 0xFF, code & 1
        engine.candidate[bank][word] |= value << (128 * half)
        engine.build[code >> 3] |= build_entry(1, 100 + code) << (16 * (code & 7))

    # probe code 1 (slice 1) carries the ninth value
    engine.value_store[1][0] = values[34]
    known, match, payload, lookups = engine.outcome(1)
    check("second-bucket value is found with two lookups",
          (known, match, payload, lookups) == (False, 1, 134, 2))

    # a value that collides with the first value's tag, placed behind it
    collide = value_with_hash(bytes([0xEE] * 12), value_hash(values[10]))
    values_collide = {4: values[10], 5: collide}
    slots = place(values_collide)
    engine = Engine()
    for bucket in range(BUCKETS):
        engine.bucket[bucket] = pack_words(slots[bucket], 32)
    for code, value in values_collide.items():
        engine.candidate[0][code >> 1] |= value << (128 * (code & 1))
        engine.build[0] |= build_entry(1, 200 + code) << (16 * code)
    engine.value_store[2][3] = collide
    check("tag collision costs a second lookup", engine.outcome(14) == (False, 1, 205, 2))
    engine.value_store[2][3] = values[10]
    check("value ahead of a collision takes one lookup", engine.outcome(14) == (False, 1, 204, 1))
    engine.value_store[2][3] = value_with_hash(bytes([0x77] * 12), value_hash(values[10]) ^ 0x100)
    check("colliding value not in the dictionary is absent", engine.outcome(14) == (False, 0, 0, 2))

    # a fill makes the entry valid
    engine.value_store[2][3] = collide
    engine.probe(14)
    check("fill marks the code valid", engine.entry(14) == ENTRY_VALID | 5)
    check("fill counted once", (engine.fills, engine.lookups) == (1, 2))
    engine.probe(14)
    check("second probe of a filled code is a hit", (engine.fills, engine.lookups) == (1, 2))

    # results of a sequence: every row once, hits of one slice in order
    engine.translation[0][0] = translation_entry("valid", 4)
    engine.value_store[2][3] = collide
    engine.set_entry(14, 0)
    results, ordered = probe_results(engine, [(7, 0), (8, 14), (9, 0), (10, 14), (11, 1)])
    check("sequence gives one result a row", sorted(results) == [7, 8, 9, 10, 11])
    check("miss and its repeat give the fill's result", results[8] == results[10] == (1, 205))
    check("hits of slice 0 keep their order", ordered[0] == [7, 9] and ordered[2] == [])

    # a third value that needs one of two full buckets fails to place
    full = {}
    for index in range(17):
        prefix = bytes([index + 0x40] * 12)
        full[index] = value_with_hash(prefix, hash_of(0x21, 0x09, index + 7))
    try:
        place(full)
        placed = True
    except PlacementError:
        placed = False
    check("dictionary with both buckets full is refused", not placed)

    print("self-test: %d failed" % failures)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Malaga-DJE reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--hash", metavar="HEX", help="print hash, buckets and tag of a 16-byte value")
    args = parser.parse_args()
    if args.hash:
        hash_value = value_hash(int(args.hash, 16))
        print("hash %08x first %02x second %02x tag %05x" % (
            hash_value, first_bucket(hash_value), second_bucket(hash_value), hash_tag(hash_value)))
        return 0
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
