# ------------------------------------------------------------------
# builder.py
# Straight-line solver blocks and their exact evaluation
# ------------------------------------------------------------------
import math
import struct

from model import fp32

# ------------------------------------------------------------------
# Operation classes
# ------------------------------------------------------------------
FMA_OPS = ("fma", "rcp_seed", "rsq_seed")
SIDE_OPS = ("neg", "abs", "select_lt", "select_finite")
SOURCE_OPS = ("field", "field_hyp", "state", "const")
SINK_OPS = ("set_state", "out_fixed", "out_flag", "out_fp")

# ------------------------------------------------------------------
# Record and hypothesis field formats (fraction bits, width)
# ------------------------------------------------------------------
RECORD_FIELDS = {
    "x": (0, 16),
    "y": (0, 16),
    "z": (0, 16),
    "u": (13, 16),
    "v": (13, 16),
}

HYP_FIELDS = {name: (14, 16) for name in (
    "r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22")}
HYP_FIELDS.update({"tx": (0, 18), "ty": (0, 18), "tz": (0, 18)})

SIGN = 0x80000000


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def from_float(value):
    return fp32.f32_from_float(value)


def fp32_from_fixed(raw, frac):
    # exact: every field is at most 18 bits wide
    return fp32.f32_from_float(math.ldexp(float(raw), -frac))


def fixed_from_fp32(bits, frac, width, signed=True):
    """Round to nearest even at 2^-frac and saturate; NaN gives 0."""
    if signed:
        low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    else:
        low, high = 0, (1 << width) - 1
    if (bits >> 23) & 0xFF == 0xFF:
        if bits & 0x7FFFFF:
            return 0
        return low if bits & SIGN else high
    value = to_float(bits)
    if (bits >> 23) & 0xFF == 0:
        value = 0.0
    scaled = round(math.ldexp(value, frac))
    return max(low, min(high, scaled))


class Block:
    """One straight-line solver block in SSA form."""

    def __init__(self, name):
        self.name = name
        self.ops = []
        self._count = 0
        self._consts = {}
        self._negs = {}

    # --------------------------------------------------------------
    # Emission
    # --------------------------------------------------------------
    def _value(self, opname, srcs=(), **attrs):
        dst = self._count
        self._count += 1
        self.ops.append((opname, dst, tuple(srcs), attrs))
        return dst

    def _sink(self, opname, srcs, **attrs):
        self.ops.append((opname, None, tuple(srcs), attrs))

    # --------------------------------------------------------------
    # Sources
    # --------------------------------------------------------------
    def field(self, slot, name):
        frac, width = RECORD_FIELDS[name]
        return self._value("field", slot=slot, name=name, frac=frac, width=width)

    def field_hyp(self, name):
        frac, width = HYP_FIELDS[name]
        return self._value("field_hyp", name=name, frac=frac, width=width)

    def state(self, name):
        return self._value("state", name=name)

    def const(self, value):
        bits = fp32.f32_from_float(float(value))
        if bits not in self._consts:
            self._consts[bits] = self._value("const", value=bits)
        return self._consts[bits]

    # --------------------------------------------------------------
    # Arithmetic
    # --------------------------------------------------------------
    def fma(self, a, b, c):
        return self._value("fma", (a, b, c))

    def mul(self, a, b):
        return self.fma(a, b, self.const(0.0))

    def add(self, a, c):
        return self.fma(a, self.const(1.0), c)

    def sub(self, a, c):
        return self.fma(a, self.const(1.0), self.neg(c))

    def neg(self, a):
        if a not in self._negs:
            result = self._value("neg", (a,))
            self._negs[a] = result
            self._negs[result] = a
        return self._negs[a]

    def abs(self, a):
        return self._value("abs", (a,))

    def rcp_seed(self, a):
        return self._value("rcp_seed", (a,))

    def rsq_seed(self, a):
        return self._value("rsq_seed", (a,))

    def select_lt(self, a, c, t, f):
        return self._value("select_lt", (a, c, t, f))

    def select_finite(self, a, t, f):
        return self._value("select_finite", (a, t, f))

    # --------------------------------------------------------------
    # Sinks
    # --------------------------------------------------------------
    def set_state(self, name, value):
        self._sink("set_state", (value,), name=name)

    def out_fixed(self, name, value, frac, width, signed=True):
        self._sink("out_fixed", (value,), name=name, frac=frac, width=width,
                   signed=signed)

    def out_flag(self, name, value):
        self._sink("out_flag", (value,), name=name)

    def out_fp(self, name, value):
        self._sink("out_fp", (value,), name=name)

    def prune(self):
        """Drop values that no sink uses, such as a neg that was undone."""
        used = set()
        kept = []
        for op in reversed(self.ops):
            opname, dst, srcs, _ = op
            if opname in SINK_OPS or dst in used:
                kept.append(op)
                used.update(srcs)
        self.ops = kept[::-1]
        live = {op[1] for op in self.ops}
        self._consts = {k: v for k, v in self._consts.items() if v in live}
        self._negs = {k: v for k, v in self._negs.items() if k in live and v in live}
        return self

    # --------------------------------------------------------------
    # Exact evaluation
    # --------------------------------------------------------------
    def evaluate(self, fields, state, trace=None):
        """Run the block on raw record fields and FP32 state bits.

        fields maps a record slot to its raw signed fields (x, y, z, u, v),
        and the key "hyp" to the raw hypothesis fields (r00 ... tz). state
        maps names to FP32 bit patterns. State writes take effect at the
        block end, so every state read sees the value before the block.
        A dict passed as trace receives every SSA value.
        """
        values = {}
        new_state = dict(state)
        outputs = {}
        fma = fp32.fma
        for opname, dst, srcs, attrs in self.ops:
            if opname == "fma":
                values[dst] = fma(values[srcs[0]], values[srcs[1]], values[srcs[2]])
            elif opname == "neg":
                values[dst] = values[srcs[0]] ^ SIGN
            elif opname == "abs":
                values[dst] = values[srcs[0]] & ~SIGN & 0xFFFFFFFF
            elif opname == "select_lt":
                a, c, t, f = (values[s] for s in srcs)
                values[dst] = t if fp32.lt(a, c) else f
            elif opname == "select_finite":
                a, t, f = (values[s] for s in srcs)
                values[dst] = t if fp32.is_finite(a) else f
            elif opname == "const":
                values[dst] = attrs["value"]
            elif opname == "rcp_seed":
                values[dst] = fp32.rcp_seed(values[srcs[0]])
            elif opname == "rsq_seed":
                values[dst] = fp32.rsq_seed(values[srcs[0]])
            elif opname == "field":
                raw = fields[attrs["slot"]][attrs["name"]]
                values[dst] = fp32_from_fixed(raw, attrs["frac"])
            elif opname == "field_hyp":
                raw = fields["hyp"][attrs["name"]]
                values[dst] = fp32_from_fixed(raw, attrs["frac"])
            elif opname == "state":
                values[dst] = state[attrs["name"]]
            elif opname == "set_state":
                new_state[attrs["name"]] = values[srcs[0]]
            elif opname == "out_fixed":
                outputs[attrs["name"]] = fixed_from_fp32(
                    values[srcs[0]], attrs["frac"], attrs["width"], attrs["signed"])
            elif opname == "out_flag":
                outputs[attrs["name"]] = int(values[srcs[0]] & ~SIGN & 0xFFFFFFFF != 0)
            elif opname == "out_fp":
                outputs[attrs["name"]] = values[srcs[0]]
            else:
                raise ValueError(f"{self.name}: unknown operation {opname}")
        if trace is not None:
            trace.update(values)
        return new_state, outputs

    # --------------------------------------------------------------
    # Figures
    # --------------------------------------------------------------
    def counts(self):
        table = {}
        for opname, _, _, _ in self.ops:
            table[opname] = table.get(opname, 0) + 1
        table["fma_unit"] = sum(table.get(name, 0) for name in FMA_OPS)
        table["select"] = table.get("select_lt", 0) + table.get("select_finite", 0)
        table["issued"] = table["fma_unit"] + table["select"]
        return table

    def critical_path(self, fma_cycles=1.0, side_cycles=0.0):
        """Longest dependency chain; neg and abs fold into their consumer."""
        depth = {}
        longest = 0.0
        for opname, dst, srcs, _ in self.ops:
            start = max((depth[s] for s in srcs), default=0.0)
            if opname in FMA_OPS:
                start += fma_cycles
            elif opname in ("select_lt", "select_finite"):
                start += side_cycles
            if dst is not None:
                depth[dst] = start
            longest = max(longest, start)
        return longest
