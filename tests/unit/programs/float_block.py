# ------------------------------------------------------------------
# float_block.py
# Double-precision stand-in of the block builder
# ------------------------------------------------------------------
import math

from model.solver.builder import HYP_FIELDS, RECORD_FIELDS


class FloatBlock:
    """Runs a program at once in float64, with exact seeds.

    The same program text then shows how far the FP32 block departs from
    the algorithm itself.
    """

    def __init__(self, fields, state=None):
        self.fields = fields
        self.state_in = dict(state or {})
        self.new_state = dict(self.state_in)
        self.outputs = {}

    def field(self, slot, name):
        return math.ldexp(float(self.fields[slot][name]), -RECORD_FIELDS[name][0])

    def field_hyp(self, name):
        return math.ldexp(float(self.fields["hyp"][name]), -HYP_FIELDS[name][0])

    def state(self, name):
        return self.state_in[name]

    def const(self, value):
        return float(value)

    def fma(self, a, b, c):
        try:
            return a * b + c
        except OverflowError:
            return math.nan

    def mul(self, a, b):
        return self.fma(a, b, 0.0)

    def add(self, a, c):
        return a + c

    def sub(self, a, c):
        return a - c

    def neg(self, a):
        return -a

    def abs(self, a):
        return abs(a)

    def rcp_seed(self, a):
        if a == 0:
            return math.copysign(math.inf, a)
        return 1.0 / a

    def rsq_seed(self, a):
        if a == 0:
            return math.inf
        if a < 0 or math.isnan(a):
            return math.nan
        return 1.0 / math.sqrt(a)

    def select_lt(self, a, c, t, f):
        return t if a < c else f

    def select_finite(self, a, t, f):
        return t if math.isfinite(a) else f

    def set_state(self, name, value):
        self.new_state[name] = value

    def out_fixed(self, name, value, frac, width, signed=True):
        self.outputs[name] = value

    def out_flag(self, name, value):
        self.outputs[name] = int(value != 0)

    def out_fp(self, name, value):
        self.outputs[name] = value

    def prune(self):
        return self
