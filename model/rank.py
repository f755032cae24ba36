# ------------------------------------------------------------------
# rank.py
# Preemptive rounds on the folded bitonic network
# ------------------------------------------------------------------
"""Score keys, the folded bitonic network and the preemptive rounds.

Key
    {alive, valid, count[7:0], ~h[HYP_BITS-1:0]}, larger keys win. The keys
    of one batch are distinct, because every key holds its own inverted index.

Network
    Position p holds one key, p = 0 .. 2^k - 1. One pass moves the key at
    position i to position rotl(i) (a perfect shuffle, rotl rotates the k
    address bits left by one) and then runs element m on positions 2m and 2m+1.
    An element either passes both keys, or orders them descending (larger key
    at 2m) or ascending.

Pass schedule (Stone's folded bitonic sort)
    Passes come in k groups of k. In group s = 1 .. k, pass t = 1 .. k
    compares when t > k - s and passes through otherwise. After t shuffles of
    a group the element inputs differ in logical address bit (k - t) mod k,
    which runs k-1, k-2, .., 0, so the compare passes of group s are the merge
    steps on bits s-1 .. 0. After k passes the positions are back in logical
    order. The direction of element m is
        group s = k     descending
        group s < k     descending when bit ((s + t) mod k) - 1 of m is 0
    (logical address bit s of the pair, seen through t rotations). This takes
    k*k passes, 36 for 64 keys and 49 for 128.

Rounds
    Round r = 0 .. k-1 scores the keys at positions 0 .. 2^(k-r) - 1 in
    position order, each on the records (32r + j) mod N for j = 0 .. 31, and
    adds the inliers to its count. Invalid hypotheses are scored like valid
    ones; the valid bit above the count keeps them below every valid key. All
    keys are then sorted and the keys at positions 2^(k-r-1) and above get
    alive = 0. The key at position 0 after round k-1 is the winner. Counts
    never exceed 32 * 7 = 224, so the 8-bit count needs no saturation.
"""

ROUND_LENGTH = 32


# ------------------------------------------------------------------
# Keys
# ------------------------------------------------------------------
def make_key(alive, valid, count, hyp, hyp_bits):
    mask = (1 << hyp_bits) - 1
    assert 0 <= count < 256
    return (int(alive) << (hyp_bits + 9)) | (int(valid) << (hyp_bits + 8)) | (count << hyp_bits) | (~hyp & mask)


def key_fields(key, hyp_bits):
    mask = (1 << hyp_bits) - 1
    return {
        "alive": (key >> (hyp_bits + 9)) & 1,
        "valid": (key >> (hyp_bits + 8)) & 1,
        "count": (key >> hyp_bits) & 0xFF,
        "hyp": ~key & mask,
    }


# ------------------------------------------------------------------
# Network
# ------------------------------------------------------------------
def rotate_left(index, bits):
    return ((index << 1) | (index >> (bits - 1))) & ((1 << bits) - 1)


def pass_schedule(bits):
    """One (compare, all_descending, select) tuple per pass.

    select is the bit of the element number m that chooses the direction,
    or None where every element is descending or the pass only shuffles.
    """
    schedule = []
    for group in range(1, bits + 1):
        for step in range(1, bits + 1):
            compare = step > bits - group
            if not compare:
                schedule.append((False, False, None))
            elif group == bits:
                schedule.append((True, True, None))
            else:
                schedule.append((True, False, (group + step) % bits - 1))
    return schedule


def network_pass(keys, compare, all_descending, select):
    bits = len(keys).bit_length() - 1
    shuffled = [0] * len(keys)
    for i, key in enumerate(keys):
        shuffled[rotate_left(i, bits)] = key
    if not compare:
        return shuffled
    out = list(shuffled)
    for m in range(len(keys) // 2):
        a = shuffled[2 * m]
        b = shuffled[2 * m + 1]
        descending = all_descending or not (m >> select) & 1
        swap = (a < b) if descending else (a > b)
        if swap:
            out[2 * m] = b
            out[2 * m + 1] = a
    return out


def bitonic_sort(keys):
    bits = len(keys).bit_length() - 1
    assert len(keys) == 1 << bits
    for compare, all_descending, select in pass_schedule(bits):
        keys = network_pass(keys, compare, all_descending, select)
    assert keys == sorted(keys, reverse=True)
    return keys


# ------------------------------------------------------------------
# Preemptive rounds
# ------------------------------------------------------------------
def round_indices(round_number, count):
    return [(ROUND_LENGTH * round_number + j) % count for j in range(ROUND_LENGTH)]


def preemptive_rounds(valid, count, inlier):
    """valid: list of NUM_HYP bits; inlier(h, index) -> bool.

    Returns the winner, its valid bit and the key array after each round.
    """
    num_hyp = len(valid)
    bits = num_hyp.bit_length() - 1
    assert num_hyp == 1 << bits and count >= 1
    keys = [make_key(1, valid[h], 0, h, bits) for h in range(num_hyp)]
    history = []
    for round_number in range(bits):
        survivors = num_hyp >> round_number
        indices = round_indices(round_number, count)
        for position in range(survivors):
            fields = key_fields(keys[position], bits)
            gained = sum(1 for index in indices if inlier(fields["hyp"], index))
            keys[position] = make_key(fields["alive"], fields["valid"], fields["count"] + gained, fields["hyp"], bits)
        keys = bitonic_sort(keys)
        keep = num_hyp >> (round_number + 1)
        for position in range(keep, num_hyp):
            keys[position] &= ~(1 << (bits + 9))
        history.append(list(keys))
    top = key_fields(keys[0], bits)
    return {"winner": top["hyp"], "winner_valid": bool(top["valid"]), "history": history}


def rounds(hypotheses, records, thresh, zmin):
    """hypotheses: unpacked records (rot, trans, valid); records: unpacked."""
    from model import score

    def inlier(hyp, index):
        return score.is_inlier(hypotheses[hyp]["rot"], hypotheses[hyp]["trans"], records[index], thresh, zmin)

    return preemptive_rounds([h["valid"] for h in hypotheses], len(records), inlier)
