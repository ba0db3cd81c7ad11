#!/usr/bin/env python3
"""Bucket placement check"""

import argparse
import multiprocessing
import random
import sys

import dje_model

SIZES = (512, 768, 1024, 1536, 2048)
SUPPORTED = 512


def _chunk_tables():
    # CRC-32C of a 16-byte value is affine in its bits, so it is the XOR of
    # one table entry for each 16-bit chunk and a constant
    zero = dje_model.crc32c(bytes(16))
    tables = []
    for chunk in range(8):
        table = []
        for pattern in range(1 << 16):
            data = bytearray(16)
            data[2 * chunk] = pattern & 0xFF
            data[2 * chunk + 1] = pattern >> 8
            table.append(dje_model.crc32c(bytes(data)) ^ zero)
        tables.append(table)
    return zero, tables


ZERO = None
TABLES = None


def _init_worker():
    global ZERO, TABLES
    ZERO, TABLES = _chunk_tables()


def fast_hash(value):
    hash_value = ZERO
    for chunk in range(8):
        hash_value ^= TABLES[chunk][(value >> (16 * chunk)) & 0xFFFF]
    return hash_value


def places(hashes):
    used = [0] * dje_model.BUCKETS
    for hash_value in hashes:
        bucket = hash_value & 0xFF
        if used[bucket] == dje_model.SLOTS:
            bucket = (hash_value >> 8) & 0xFF
            if used[bucket] == dje_model.SLOTS:
                return False
        used[bucket] += 1
    return True


def run_batch(job):
    size, seed, count = job
    rng = random.Random(seed)
    failed = 0
    for _ in range(count):
        values = set()
        while len(values) < size:
            values.add(rng.getrandbits(128))
        # codes in ascending order take the values in drawn order
        if not places([fast_hash(value) for value in values]):
            failed += 1
    return size, failed


def main():
    parser = argparse.ArgumentParser(description="place random build dictionaries")
    parser.add_argument("--count", type=int, default=2000, help="dictionaries of each size")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()

    # check the fast hash against the model before trusting it
    _init_worker()
    rng = random.Random(args.seed)
    for _ in range(200):
        value = rng.getrandbits(128)
        if fast_hash(value) != dje_model.value_hash(value):
            print("fast hash disagrees with the model for %032x" % value)
            print("PLACEMENT CHECK FAILED")
            return 1

    batches = 20
    jobs = []
    for size in SIZES:
        for batch in range(batches):
            share = args.count // batches + (1 if batch < args.count % batches else 0)
            jobs.append((size, args.seed * 1000003 + size * 101 + batch, share))

    failed = {size: 0 for size in SIZES}
    with multiprocessing.Pool(args.jobs, initializer=_init_worker) as pool:
        for size, count in pool.imap_unordered(run_batch, jobs):
            failed[size] += count

    print("%8s %12s %8s" % ("values", "dictionaries", "failed"))
    for size in SIZES:
        print("%8d %12d %8d" % (size, args.count, failed[size]))

    if failed[SUPPORTED] == 0:
        print("every dictionary of %d values placed" % SUPPORTED)
        print("PLACEMENT CHECK PASSED")
        return 0
    print("%d dictionaries of %d values did not place" % (failed[SUPPORTED], SUPPORTED))
    print("PLACEMENT CHECK FAILED")
    return 1


if __name__ == "__main__":
    sys.exit(main())
