# ------------------------------------------------------------------
# load.py
# North-port beat stream and correspondence records
# ------------------------------------------------------------------
"""Packing of correspondence records into 80-bit beats.

Records are 96 bits wide and go least significant bit first into one
continuous stream, so bit k of the stream is bit k mod 80 of beat
k // 80 and record j is stream bits 96j + 95 .. 96j. Five records fill
six beats exactly. The beat carrying corr_last ends the problem, and the
bits after the last whole record are padding. N is the number of whole
records received. The load unit keeps the first MAX_RECORDS of them and
reports truncation when more arrive.
"""

import random

BEAT_BITS = 80
RECORD_BITS = 96
MAX_RECORDS = 1024

FIELDS = ("x", "y", "z", "u", "v", "id")

BEAT_MASK = (1 << BEAT_BITS) - 1
RECORD_MASK = (1 << RECORD_BITS) - 1


def pack_record(x, y, z, u, v, feature_id):
    """Record from signed x, y, z, u, v and an unsigned 16-bit id."""
    value = 0
    for position, field in enumerate((x, y, z, u, v, feature_id)):
        value |= (field & 0xFFFF) << (16 * position)
    return value


def unpack_record(value):
    """Dictionary of the six fields, the first five signed."""
    fields = {}
    for position, name in enumerate(FIELDS):
        raw = (value >> (16 * position)) & 0xFFFF
        if name != "id" and raw & 0x8000:
            raw -= 0x10000
        fields[name] = raw
    return fields


def beats_needed(records):
    """Beats that carry this many whole records, at least one."""
    return max(1, -(-records * RECORD_BITS // BEAT_BITS))


def records_in(beats):
    """Whole records carried by this many beats."""
    return beats * BEAT_BITS // RECORD_BITS


def records_to_beats(records, beats=None, padding=0):
    """Beat values for a list of records.

    beats defaults to the fewest that carry every record and may be
    larger, in which case the extra whole records are taken from padding
    as well. padding fills every stream bit after the last record.
    """
    if beats is None:
        beats = beats_needed(len(records))
    total = beats * BEAT_BITS
    used = len(records) * RECORD_BITS
    if used > total:
        raise ValueError("records do not fit in the beats")
    stream = 0
    for index, record in enumerate(records):
        stream |= (record & RECORD_MASK) << (RECORD_BITS * index)
    stream |= (padding & ((1 << (total - used)) - 1)) << used
    return [(stream >> (BEAT_BITS * index)) & BEAT_MASK for index in range(beats)]


def beats_to_problem(beats):
    """(kept records, N kept, truncated) from the beats of one problem."""
    stream = 0
    for index, beat in enumerate(beats):
        stream |= (beat & BEAT_MASK) << (BEAT_BITS * index)
    whole = records_in(len(beats))
    kept = min(whole, MAX_RECORDS)
    records = [(stream >> (RECORD_BITS * index)) & RECORD_MASK for index in range(kept)]
    return records, kept, whole > MAX_RECORDS


def random_records(count, generator=None):
    """Records with random fields, for tests."""
    generator = generator or random.Random(0)
    return [generator.getrandbits(RECORD_BITS) for _ in range(count)]


def self_test():
    generator = random.Random(1)
    for count in (0, 1, 4, 5, 6, 1023, 1024, 1025, 1100):
        records = random_records(count, generator)
        beats = records_to_beats(records, padding=generator.getrandbits(80))
        kept, number, truncated = beats_to_problem(beats)
        assert number == min(count, MAX_RECORDS), (count, number)
        assert truncated == (count > MAX_RECORDS)
        assert kept == records[:MAX_RECORDS]
    assert [beats_needed(count) for count in (1, 5, 1023, 1024, 1025)] == [2, 6, 1228, 1229, 1230]
    assert [records_in(beats) for beats in range(1, 7)] == [0, 1, 2, 3, 4, 5]
    record = pack_record(-1, 2, -30000, 8191, -8192, 0xBEEF)
    assert unpack_record(record) == {"x": -1, "y": 2, "z": -30000, "u": 8191, "v": -8192, "id": 0xBEEF}
    print("load model self-test passed")


if __name__ == "__main__":
    self_test()
