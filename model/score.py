# ------------------------------------------------------------------
# score.py
# Fixed-point inlier test of one pose and one record
# ------------------------------------------------------------------
"""Fixed-point inlier test of the scoring pipeline, bit for bit.

Operands
    r[i][j]  signed 16-bit, Q1.14 (value = raw / 16384)
    t[i]     signed 18-bit, map units
    x, y, z  signed 16-bit, map units
    u, v     signed 16-bit, Q2.13 (value = raw / 8192)
    thresh   unsigned 16-bit, Q0.16 of the normalized image plane
    zmin     unsigned 18-bit, map units; 0 is read as 1

Camera point, for each row i
    acc[i] = r[i][0]*x + r[i][1]*y + r[i][2]*z + t[i]*2^14 + 2^13
             (exact, fits 35-bit signed)
    c[i]   = acc[i] >> 14 (arithmetic, so the rounding is half up)
    c[i]   saturated to [-2^17, 2^17 - 1]
This equals round_half_up(R*p / 2^14) + t before saturation, because t*2^14
has no fraction bits. Only the sum is saturated; there is no intermediate
clamp of R*p.

Inlier test, with (x', y', z') = c
    depth   z' >= max(zmin, 1)          (so z' <= 0 is never an inlier)
    bound   b  = (thresh * z') >> 3     (unsigned, z' >= 1 here, 33-bit product)
    error   dx = x'*2^13 - u*z'         (35-bit signed)
            dy = y'*2^13 - v*z'
    inlier  depth and |dx| <= b and |dy| <= b
The hardware evaluates |d| <= b as b + u*z' >= x'*2^13 and
b + x'*2^13 >= u*z' in 36-bit signed arithmetic, which is the same
predicate because b >= 0.
"""

S16_MIN = -(1 << 15)
S16_MAX = (1 << 15) - 1
S18_MIN = -(1 << 17)
S18_MAX = (1 << 17) - 1
U16_MAX = (1 << 16) - 1
U18_MAX = (1 << 18) - 1

ROT_FRAC = 14
UV_FRAC = 13


def signed(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return min(max(value, low), high)


# ------------------------------------------------------------------
# Camera point
# ------------------------------------------------------------------
def camera_point(rot, trans, point):
    """rot: 3x3 raw Q1.14, trans: 3 raw int18, point: (x, y, z) int16."""
    result = []
    for i in range(3):
        acc = sum(rot[i][j] * point[j] for j in range(3))
        acc += trans[i] * (1 << ROT_FRAC) + (1 << (ROT_FRAC - 1))
        assert -(1 << 34) <= acc < (1 << 34)
        result.append(saturate(acc >> ROT_FRAC, S18_MIN, S18_MAX))
    return tuple(result)


# ------------------------------------------------------------------
# Inlier test
# ------------------------------------------------------------------
def effective_zmin(zmin):
    return max(zmin & U18_MAX, 1)


def is_inlier(rot, trans, record, thresh, zmin):
    """record: dict or tuple with x, y, z, u, v (raw)."""
    x, y, z, u, v = record_fields(record)
    cx, cy, cz = camera_point(rot, trans, (x, y, z))
    if cz < effective_zmin(zmin):
        return False
    bound = (thresh * cz) >> 3
    dx = cx * (1 << UV_FRAC) - u * cz
    dy = cy * (1 << UV_FRAC) - v * cz
    return abs(dx) <= bound and abs(dy) <= bound


# ------------------------------------------------------------------
# Record formats
# ------------------------------------------------------------------
def record_fields(record):
    if isinstance(record, dict):
        return (record["x"], record["y"], record["z"], record["u"], record["v"])
    return tuple(record[:5])


def pack_record(x, y, z, u, v, ident):
    """96-bit correspondence record: x, y, z, u, v, id from bit 0 up."""
    word = 0
    for k, value in enumerate((x, y, z, u, v, ident)):
        word |= (value & 0xFFFF) << (16 * k)
    return word


def unpack_record(word):
    fields = [(word >> (16 * k)) & 0xFFFF for k in range(6)]
    return {
        "x": signed(fields[0], 16),
        "y": signed(fields[1], 16),
        "z": signed(fields[2], 16),
        "u": signed(fields[3], 16),
        "v": signed(fields[4], 16),
        "id": fields[5],
    }


def pack_hypothesis(rot, trans, samples=(0, 0, 0, 0), residual=0, valid=True):
    """256-bit hypothesis record: R row major, t, samples, residual, valid."""
    word = 0
    for k in range(9):
        word |= (rot[k // 3][k % 3] & 0xFFFF) << (16 * k)
    for k in range(3):
        word |= (trans[k] & 0x3FFFF) << (144 + 18 * k)
    for k in range(4):
        word |= (samples[k] & 0x3FF) << (198 + 10 * k)
    word |= (residual & 0xFFFF) << 238
    word |= int(bool(valid)) << 255
    return word


def unpack_hypothesis(word):
    rot = [[signed(word >> (16 * (3 * i + j)), 16) for j in range(3)] for i in range(3)]
    trans = [signed(word >> (144 + 18 * k), 18) for k in range(3)]
    return {"rot": rot, "trans": trans, "valid": bool((word >> 255) & 1)}
