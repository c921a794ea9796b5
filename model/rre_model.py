# Reference model of the re-ranking engine
"""Refined distances, survivor order and query lifecycle of the engine.

A record is five 256-bit beats, each given as 32 bytes (byte j is bits 8j+7..8j).
A query table set is 25 rows of 32 bytes, row 5 x beat + table, where byte j of
table t, beat b holds the INT8 value of dimension 160b + 5j + t.
"""

import sys

import numpy as np

import fp32

DIMENSIONS = 768
BEATS = 5
TABLES = 5
BYTES_PER_BEAT = 32
SLOTS = 12
EMPTY_INDEX = 0xFFFFFFF
LARGEST_DIGIT_BYTE = 242

# Digit i of every possible byte, and the dimension of each (beat, byte, digit)
_DIGITS = np.array([[(y // 3 ** i) % 3 - 1 if y <= LARGEST_DIGIT_BYTE else 0 for i in range(TABLES)]
                    for y in range(256)], dtype=np.int64)
_DIMENSION = np.array([[[160 * b + 5 * j + i for i in range(TABLES)] for j in range(BYTES_PER_BEAT)]
                       for b in range(BEATS)])
_SUMMED = _DIMENSION < DIMENSIONS


def encode_digits(digits):
    """Byte of five ternary digits (each -1, 0 or +1), digit 0 least significant."""
    return sum(3 ** i * (t + 1) for i, t in enumerate(digits))


def decode_byte(byte):
    """The five digits of a byte; a byte above 242 holds none (all zero)."""
    return [int(t) for t in _DIGITS[byte]]


def digit_error(record):
    """Whether a summed digit byte of the record is above 242."""
    record = np.asarray(record, dtype=np.int64)
    checked = _SUMMED.any(axis=2)
    return bool(((record > LARGEST_DIGIT_BYTE) & checked).any())


def table_values(table_set):
    """INT8 values of the 25 rows as an array [beat][byte][table]."""
    rows = np.asarray(table_set, dtype=np.int64).reshape(BEATS, TABLES, BYTES_PER_BEAT)
    rows = np.where(rows > 127, rows - 256, rows)
    return rows.transpose(0, 2, 1)


def record_sum(record, table_set):
    """S: exact signed sum over the 768 dimensions of digit x INT8 table value."""
    record = np.asarray(record, dtype=np.int64).reshape(BEATS, BYTES_PER_BEAT)
    digits = _DIGITS[record]
    products = digits * table_values(table_set)
    return int(products[_SUMMED].sum())


def record_scalars(record):
    """(scale, offset) FP16 encodings from bytes 26-27 and 28-29 of beat 4."""
    beat = np.asarray(record, dtype=np.int64).reshape(BEATS, BYTES_PER_BEAT)[4]
    scale = int(beat[26]) | int(beat[27]) << 8
    offset = int(beat[28]) | int(beat[29]) << 8
    return scale, offset


def refine(coarse, record, table_set):
    """r = c + (scale x S + offset), with the FP32 rounding of the engine."""
    total = record_sum(record, table_set)
    scale, offset = record_scalars(record)
    product = fp32.multiply(fp32.from_fp16(scale), fp32.from_integer(total))
    correction = fp32.add(product, fp32.from_fp16(offset))
    return fp32.add(coarse, correction)


def survivor_key(distance, index):
    return (fp32.order(distance), index)


def survivors(read, programmed, depth):
    """Expected survivor words of one query.

    read: (index, refined distance) of every candidate whose record was read.
    programmed: the slot's programmed threshold. depth: QUEUE_DEPTH.
    A record survives the lane when ord(r) <= ord(working threshold); the working
    threshold never falls below the final K-th distance, so the result is the top
    `depth` of the read records that pass the programmed threshold.
    """
    kept = [(index, distance) for index, distance in read
            if fp32.order(distance) <= fp32.order(programmed)]
    kept.sort(key=lambda item: survivor_key(item[1], item[0]))
    return kept[:depth]


def output_words(tag, survivor_list):
    """Survivor port words (data, last) of one query, in order."""
    if not survivor_list:
        return [((fp32.POSITIVE_INFINITY << 32) | (tag << 28) | EMPTY_INDEX, 1)]
    words = []
    for position, (index, distance) in enumerate(survivor_list):
        words.append(((distance << 32) | (tag << 28) | index, int(position == len(survivor_list) - 1)))
    return words


def final_threshold(survivor_list, programmed, depth):
    """The lowest working threshold the query can have reached."""
    if len(survivor_list) == depth:
        return survivor_list[-1][1]
    return programmed


def rejected_against(coarse, bound):
    """Intake rejection against a threshold-plus-margin sum.

    A NaN distance of either sign is always rejected, whatever the sum, even a NaN
    sum. Any other distance, read with a subnormal as a zero of its sign, is
    rejected when ord(c) > ord(sum).
    """
    return fp32.is_nan(coarse) or fp32.order(fp32.flush(coarse)) > fp32.order(bound)


def rejection_justified(coarse, survivor_list, programmed, margin, depth):
    """Whether a candidate that got no read could have been rejected."""
    return rejected_against(coarse, fp32.add(final_threshold(survivor_list, programmed, depth), margin))


def rejected_now(coarse, working_threshold, margin):
    """Intake rejection against the current working threshold."""
    return rejected_against(coarse, fp32.add(working_threshold, margin))


def split_queries(stream):
    """Query boundaries of a candidate stream.

    stream: list of (tag, last) or (tag, last, coarse). Returns (queries, flags) where
    queries is a list of (tag, [positions]) and flags holds the sticky STATUS bits
    cand_tag, query_switch and cand_nan that the stream sets. A tag of 12 to 15 is
    dropped, last included, and sets cand_tag alone whatever its distance. A NaN
    distance with a valid tag sets cand_nan and otherwise opens and ends queries as
    any other candidate does.
    """
    queries = []
    open_query = None
    flags = {"cand_tag": False, "query_switch": False, "cand_nan": False}
    for position, entry in enumerate(stream):
        tag, last = entry[0], entry[1]
        if tag >= SLOTS:
            flags["cand_tag"] = True
            continue
        if len(entry) > 2 and fp32.is_nan(entry[2]):
            flags["cand_nan"] = True
        if open_query is not None and open_query[0] != tag:
            flags["query_switch"] = True
            queries.append(open_query)
            open_query = None
        if open_query is None:
            open_query = (tag, [])
        open_query[1].append(position)
        if last:
            queries.append(open_query)
            open_query = None
    if open_query is not None:
        queries.append(open_query)
    return queries, flags


def reference_run(stream, records, tables, slot_tables, thresholds, margin, depth, batch_length):
    """Whole-stream reference in candidate order, with every return immediate.

    stream: list of (index, tag, coarse, last). records(index) gives a record and
    slot_tables[slot] the table set in use. Returns the output words of every query
    and the indices rejected. With immediate returns each read is refined before
    the next candidate is judged, which is one legal timing of the engine.
    """
    queries, _ = split_queries([(tag, last, coarse) for _, tag, coarse, last in stream])
    words, rejected = [], []
    taken = 0
    for tag, positions in queries:
        working = thresholds[tag]
        queue = []
        for position in positions:
            index, _, coarse, _ = stream[position]
            taken += 1
            if rejected_now(coarse, working, margin):
                rejected.append(index)
            else:
                distance = refine(coarse, records(index), tables[slot_tables[tag]])
                if fp32.order(distance) <= fp32.order(working):
                    queue.append((index, distance))
                    queue.sort(key=lambda item: survivor_key(item[1], item[0]))
                    del queue[depth:]
            if batch_length and taken % batch_length == 0 and len(queue) == depth:
                working = queue[-1][1]
        words.append(output_words(tag, queue))
    return words, rejected


def _self_test():
    checks = [
        (fp32.from_fp16(0x3C00), 0x3F800000),
        (fp32.from_fp16(0x0001), 0x00000000),
        (fp32.from_fp16(0x8001), 0x80000000),
        (fp32.from_fp16(0xFC00), 0xFF800000),
        (fp32.from_fp16(0x7E00), fp32.CANONICAL_NAN),
        (fp32.add(0x80000000, 0x80000000), 0x80000000),
        (fp32.add(0x80000000, 0x00000000), 0x00000000),
        (fp32.add(0x3F800000, 0xBF800000), 0x00000000),
        (fp32.add(0x7F800000, 0xFF800000), fp32.CANONICAL_NAN),
        (fp32.multiply(0x7F800000, 0x00000000), fp32.CANONICAL_NAN),
        (fp32.multiply(0xBF800000, 0x00000000), 0x80000000),
        (fp32.add(0x00000001, 0x80000000), 0x00000000),
        (fp32.add(0x00800000, 0x80000001), 0x00800000),
        (fp32.multiply(0x00800000, 0x3F000000), 0x00000000),
        (fp32.multiply(0x80800000, 0x3F000000), 0x80000000),
        (fp32.multiply(0x00FFFFFF, 0x3F000000), 0x00000000),
        (fp32.multiply(0x7F7FFFFF, 0x40000000), 0x7F800000),
        (fp32.add(0x3F800000, 0x33800000), 0x3F800000),
        (fp32.add(0x3F800001, 0x33800000), 0x3F800002),
        (fp32.order(0x80000000) < fp32.order(0x00000000), True),
        (fp32.order(0x7FC00000) > fp32.order(0x7F800000), True),
        (encode_digits([1, 1, 1, 1, 1]), 242),
        (decode_byte(121), [0, 0, 0, 0, 0]),
        (decode_byte(250), [0, 0, 0, 0, 0]),
        (fp32.is_nan(0x7F800001) and fp32.is_nan(0xFFFFFFFF), True),
        (fp32.is_nan(0x7F800000) or fp32.is_nan(0xFF800000), False),
        (rejected_against(0xFFC00000, fp32.POSITIVE_INFINITY), True),
        (rejected_against(0xFF800001, fp32.NEGATIVE_INFINITY), True),
        (rejected_against(0x7F800001, fp32.CANONICAL_NAN), True),
        (rejected_against(0x7FC00000, fp32.add(fp32.POSITIVE_INFINITY, fp32.NEGATIVE_INFINITY)), True),
        (rejected_against(0x7F800000, fp32.CANONICAL_NAN), False),
        (rejected_against(0x7F800000, fp32.POSITIVE_INFINITY), False),
        (rejected_against(0xFF800000, fp32.NEGATIVE_INFINITY), False),
        (rejected_against(0x80000000, 0x00000000), False),
        (rejected_against(0x00000000, 0x80000000), True),
        (rejected_against(0x00000001, 0x00000000), False),
        (split_queries([(0, 0, 0xFFC00000), (0, 1, 0x3F800000)])[1]["cand_nan"], True),
        (split_queries([(13, 1, 0xFFC00000), (0, 1, 0x3F800000)])[1], {"cand_tag": True, "query_switch": False,
                                                                   "cand_nan": False}),
        (split_queries([(0, 0, 0x3F800000), (1, 1, 0x7FC00000)])[0], [(0, [0]), (1, [1])]),
        (split_queries([(2, 1, 0x7FFFFFFF), (2, 1, 0x3F800000)])[0], [(2, [0]), (2, [1])]),
    ]
    failed = [number for number, (seen, wanted) in enumerate(checks) if seen != wanted]

    # Compare with float32 rounding where no double rounding can occur
    generator = np.random.default_rng(1)
    for _ in range(20000):
        a = int(generator.integers(0x00800000, 0x7F000000)) | int(generator.integers(0, 2)) << 31
        b = int(generator.integers(0x00800000, 0x7F000000)) | int(generator.integers(0, 2)) << 31
        with np.errstate(over="ignore"):
            exact = np.float32(np.float64(fp32.to_float(a)) * np.float64(fp32.to_float(b)))
        wanted = int(exact.view(np.uint32))
        if (wanted >> 23) & 0xFF and (wanted >> 23) & 0xFF != 0xFF and fp32.multiply(a, b) != wanted:
            failed.append(("multiply", hex(a), hex(b)))
        b = (a & 0xFF800000) - (int(generator.integers(0, 20)) << 23) | int(generator.integers(0, 1 << 23))
        b = (b & 0x7FFFFFFF) | int(generator.integers(0, 2)) << 31
        if not (b >> 23) & 0xFF:
            continue
        with np.errstate(over="ignore"):
            exact = np.float32(np.float64(fp32.to_float(a)) + np.float64(fp32.to_float(b)))
        wanted = int(exact.view(np.uint32))
        if (wanted >> 23) & 0xFF and fp32.add(a, b) != wanted:
            failed.append(("add", hex(a), hex(b)))
    if failed:
        print("model self-test FAIL", failed[:10])
        return 1
    print(f"model self-test PASS ({len(checks)} fixed cases, 20000 random)")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(_self_test())
    print("usage: rre_model.py --self-test")
    sys.exit(2)
