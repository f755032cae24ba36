# ------------------------------------------------------------------
# test_builder.py
# Block builder semantics against the FP32 model
# ------------------------------------------------------------------
import random
import unittest

from model import fp32
from model.solver.builder import Block, fixed_from_fp32, from_float, to_float


def random_bits(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice([0, 0x80000000, fp32.POS_INF, fp32.NEG_INF, fp32.QNAN])
    exponent = rng.randint(100, 154)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


class BuilderTest(unittest.TestCase):

    def test_operations_match_the_fp32_model(self):
        b = Block("ops")
        a, c, d = (b.state(n) for n in "acd")
        b.out_fp("fma", b.fma(a, c, d))
        b.out_fp("mul", b.mul(a, c))
        b.out_fp("add", b.add(a, c))
        b.out_fp("sub", b.sub(a, c))
        b.out_fp("neg", b.neg(a))
        b.out_fp("abs", b.abs(a))
        b.out_fp("rcp", b.rcp_seed(a))
        b.out_fp("rsq", b.rsq_seed(a))
        b.out_fp("lt", b.select_lt(a, c, d, c))
        b.out_fp("finite", b.select_finite(a, c, d))
        rng = random.Random(7)
        for _ in range(3000):
            state = {n: random_bits(rng) for n in "acd"}
            x, y, z = state["a"], state["c"], state["d"]
            _, out = b.evaluate({}, state)
            self.assertEqual(out["fma"], fp32.fma(x, y, z))
            self.assertEqual(out["mul"], fp32.mul(x, y))
            self.assertEqual(out["add"], fp32.add(x, y))
            self.assertEqual(out["sub"], fp32.sub(x, y))
            self.assertEqual(out["neg"], x ^ 0x80000000)
            self.assertEqual(out["abs"], x & 0x7FFFFFFF)
            self.assertEqual(out["rcp"], fp32.rcp_seed(x))
            self.assertEqual(out["rsq"], fp32.rsq_seed(x))
            self.assertEqual(out["lt"], z if fp32.lt(x, y) else y)
            self.assertEqual(out["finite"], y if fp32.is_finite(x) else z)

    def test_fields_are_exact(self):
        b = Block("fields")
        for name in "xyzuv":
            b.out_fp(name, b.field(1, name))
        b.out_fp("r00", b.field_hyp("r00"))
        b.out_fp("tz", b.field_hyp("tz"))
        record = {"x": -32768, "y": 32767, "z": 1, "u": 8192, "v": -12345}
        _, out = b.evaluate({1: record, "hyp": {"r00": -16384, "tz": -131072}}, {})
        self.assertEqual(to_float(out["x"]), -32768.0)
        self.assertEqual(to_float(out["y"]), 32767.0)
        self.assertEqual(to_float(out["u"]), 1.0)
        self.assertEqual(to_float(out["v"]), -12345 / 8192)
        self.assertEqual(to_float(out["r00"]), -1.0)
        self.assertEqual(to_float(out["tz"]), -131072.0)

    def test_fixed_rounding_and_saturation(self):
        cases = [
            (2.5, 0, 18, True, 2),
            (3.5, 0, 18, True, 4),
            (-2.5, 0, 18, True, -2),
            (0.99999, 14, 16, True, 16384),
            (2.5, 14, 16, True, 32767),
            (-7.0, 14, 16, True, -32768),
            (1e9, 0, 18, True, 131071),
            (-1e9, 0, 18, True, -131072),
            (-0.25, 16, 16, False, 0),
            (1.5, 16, 16, False, 65535),
            (float("inf"), 16, 16, False, 65535),
            (float("nan"), 14, 16, True, 0),
        ]
        for value, frac, width, signed, expected in cases:
            with self.subTest(value=value, frac=frac):
                self.assertEqual(fixed_from_fp32(from_float(value), frac, width, signed), expected)

    def test_state_writes_land_at_block_end(self):
        b = Block("state")
        s = b.state("s")
        b.set_state("s", b.add(s, b.const(1.0)))
        b.out_fp("seen", b.state("s"))
        new_state, out = b.evaluate({}, {"s": from_float(2.0)})
        self.assertEqual(to_float(new_state["s"]), 3.0)
        self.assertEqual(to_float(out["seen"]), 2.0)

    def test_prune_and_figures(self):
        b = Block("figures")
        x = b.state("x")
        unused = b.mul(x, x)
        y = b.fma(x, x, x)
        z = b.fma(y, y, b.neg(b.neg(x)))
        b.out_fp("z", z)
        b.prune()
        self.assertNotIn(unused, [op[1] for op in b.ops])
        self.assertEqual([op[0] for op in b.ops].count("neg"), 0)
        counts = b.counts()
        self.assertEqual(counts["fma_unit"], 2)
        self.assertEqual(b.critical_path(), 2.0)
        self.assertEqual(b.critical_path(6, 1), 12.0)


if __name__ == "__main__":
    unittest.main()
