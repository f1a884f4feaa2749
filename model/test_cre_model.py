import math
import os
import random
import struct
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cre_model as m  # noqa: E402

CASES = 20000


def bits_of(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def float_of(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def random_finite(rng):
    while True:
        bits = rng.getrandbits(64)
        if (bits >> 52) & 0x7FF != 0x7FF:
            return bits


def expected_window(bits, base):
    """Signed window integer of a finite input, from Python's own arithmetic."""
    value = Fraction(float_of(bits))
    magnitude = math.floor(abs(value) / Fraction(2) ** base)
    return -magnitude if value < 0 else magnitude


def reference_round(value, base):
    """Correctly rounded FP64 of value * 2^base through Fraction and float."""
    exact = Fraction(value) * Fraction(2) ** base
    try:
        result = float(exact)
    except OverflowError:
        result = math.inf if exact > 0 else -math.inf
    if result == 0.0:
        result = math.copysign(0.0, -1.0 if exact < 0 else 1.0)
    return bits_of(result)


def configured_core(windows):
    core = m.Core()
    core.load_table(windows)
    return core


def drain_values(core, window_id, op=m.OP_DRAIN_FP64):
    beats, _, _ = core.beat(m.s_user(op, window_id), 0)
    return beats


class ConvertTest(unittest.TestCase):

    def test_random_against_fractions(self):
        rng = random.Random(1)
        for _ in range(CASES):
            bits = random_finite(rng)
            base = rng.randint(-2048, 2047)
            if rng.random() < 0.7:
                exponent = (bits >> 52) & 0x7FF
                base = exponent - 1075 - rng.randint(-60, 200)
                base = max(-2048, min(2047, base))
            lanes, flags = m.convert(bits, base)
            window = expected_window(bits, base)
            if abs(window) >= 1 << m.WINDOW_BITS:
                self.assertEqual((lanes, flags), (m.ZERO_LANES, m.FLAG_RANGE))
                continue
            self.assertEqual(flags, 0)
            self.assertEqual(m.element_value(lanes), window)
            magnitude = abs(window)
            for k in range(3):
                field = (magnitude >> (52 * k)) & m.MASK52
                self.assertEqual(lanes[k], (-field if window < 0 else field) & m.MASK64)

    def test_specials(self):
        self.assertEqual(m.convert(0x7FF8000000000000, 0), (m.ZERO_LANES, m.FLAG_NAN))
        self.assertEqual(m.convert(0xFFF0000000000001, 0), (m.ZERO_LANES, m.FLAG_NAN))
        self.assertEqual(m.convert(0x7FF0000000000000, 0), (m.ZERO_LANES, m.FLAG_POS_INF))
        self.assertEqual(m.convert(0xFFF0000000000000, 0), (m.ZERO_LANES, m.FLAG_NEG_INF))
        self.assertEqual(m.convert(0x0000000000000000, -2048), (m.ZERO_LANES, 0))
        self.assertEqual(m.convert(0x8000000000000000, -2048), (m.ZERO_LANES, 0))

    def test_range_edge(self):
        top_inside = bits_of(2.0 ** 195)
        lanes, flags = m.convert(top_inside, 0)
        self.assertEqual(flags, 0)
        self.assertEqual(lanes, (0, 0, 0, 1 << 39))
        self.assertEqual(m.convert(bits_of(2.0 ** 196), 0), (m.ZERO_LANES, m.FLAG_RANGE))
        # largest value inside: all 53 significand bits end at position 195
        widest = bits_of(float(Fraction(2 ** 53 - 1) * 2 ** 143))
        lanes, flags = m.convert(widest, 0)
        self.assertEqual(flags, 0)
        self.assertEqual(lanes[3], (1 << 40) - 1)
        # one bit above the window, with low bits also set
        self.assertEqual(m.convert(bits_of(float(Fraction(2 ** 53 - 1) * 2 ** 144)), 0)[1], m.FLAG_RANGE)

    def test_bits_below_base_dropped(self):
        lanes, flags = m.convert(bits_of(-1.5), 0)
        self.assertEqual((m.element_value(lanes), flags), (-1, 0))
        lanes, flags = m.convert(bits_of(0.75), 0)
        self.assertEqual((lanes, flags), (m.ZERO_LANES, 0))
        lanes, flags = m.convert(1, -1074)
        self.assertEqual(m.element_value(lanes), 1)


class NormalizeTest(unittest.TestCase):

    def test_random_rounding(self):
        rng = random.Random(2)
        for _ in range(CASES):
            width = rng.randint(1, m.RANGE_BITS - 1)
            value = rng.getrandbits(width)
            if rng.random() < 0.3:
                value |= (1 << (width - 1))
                value &= ~((1 << rng.randint(0, width)) - 1)
                value |= 1 << max(0, width - 55)
            if rng.random() < 0.5:
                value = -value
            base = rng.randint(-2048, 2047)
            if rng.random() < 0.5:
                base = rng.randint(-1300, -1000) - width
            lanes = [0] * 4
            encoded = value & ((1 << m.RANGE_BITS) - 1)
            for k in range(3):
                lanes[k] = (encoded >> (52 * k)) & m.MASK52
            lanes[3] = encoded >> 156
            lanes = tuple(lanes)
            self.assertEqual(m.element_value(lanes), value)
            self.assertEqual(m.normalize(lanes, base, 0), reference_round(value, base),
                             "value %x base %d" % (value, base))

    def test_ties_to_even(self):
        # 2^53 + 1 and 2^53 + 3 sit exactly between two FP64 values
        self.assertEqual(m.round_fp64(2 ** 53 + 1, 0), bits_of(2.0 ** 53))
        self.assertEqual(m.round_fp64(2 ** 53 + 3, 0), bits_of(2.0 ** 53 + 4))
        self.assertEqual(m.round_fp64(-(2 ** 53 + 1), -100), bits_of(-(2.0 ** 53) * 2.0 ** -100))
        self.assertEqual(m.round_fp64(2 ** 54 - 1, -60), bits_of(2.0 ** 54 * 2.0 ** -60))

    def test_subnormal_and_zero(self):
        self.assertEqual(m.round_fp64(1, -1074), 1)
        self.assertEqual(m.round_fp64(3, -1075), 2)
        self.assertEqual(m.round_fp64(1, -1075), 0)
        self.assertEqual(m.round_fp64(3, -1076), 1)
        self.assertEqual(m.round_fp64(-1, -1076), 0x8000000000000000)
        self.assertEqual(m.round_fp64(2 ** 52 - 1, -1074), 0x000FFFFFFFFFFFFF)
        self.assertEqual(m.round_fp64(2 ** 53 - 1, -1075), 0x0010000000000000)

    def test_overflow(self):
        self.assertEqual(m.round_fp64(1, 1024), m.POS_INF)
        self.assertEqual(m.round_fp64(-(2 ** 53 - 1), 971), 0xFFEFFFFFFFFFFFFF)
        self.assertEqual(m.round_fp64(2 ** 54 - 1, 970), m.POS_INF)
        self.assertEqual(m.round_fp64(-(2 ** 200), 1000), m.NEG_INF)

    def test_specials_table(self):
        one = (1, 0, 0, 0)
        self.assertEqual(m.normalize(one, 0, m.FLAG_NAN), m.QUIET_NAN)
        self.assertEqual(m.normalize(one, 0, m.FLAG_RANGE), m.QUIET_NAN)
        self.assertEqual(m.normalize(one, 0, m.FLAG_RANGE | m.FLAG_POS_INF), m.QUIET_NAN)
        self.assertEqual(m.normalize(one, 0, m.FLAG_POS_INF | m.FLAG_NEG_INF), m.QUIET_NAN)
        self.assertEqual(m.normalize(one, 0, m.FLAG_POS_INF), m.POS_INF)
        self.assertEqual(m.normalize(one, 0, m.FLAG_NEG_INF), m.NEG_INF)
        self.assertEqual(m.normalize(m.ZERO_LANES, 0, 0), 0)
        self.assertEqual(m.normalize((m.MASK64, 1, 0, 0), -2048, 0), 0)


class LaneTest(unittest.TestCase):

    def test_fold_keeps_value(self):
        rng = random.Random(3)
        for _ in range(CASES):
            lanes = tuple(rng.getrandbits(64) for _ in range(4))
            folded = m.fold(lanes)
            self.assertEqual(m.element_value(folded), m.element_value(lanes))
            for k in range(3):
                self.assertLess(abs(m.sign_extend(folded[k], 64)), 1 << 53)

    def test_fold_example(self):
        self.assertEqual(m.fold((0xFFF0000000000000, 0, 0, 0)), (0, m.MASK64, 0, 0))
        self.assertEqual(m.fold((0, 0, 0x0010000000000005, 7)), (0, 0, 5, 8))


class CoreTest(unittest.TestCase):

    def test_sum_any_order(self):
        rng = random.Random(4)
        base = -80
        core = configured_core([m.Window(True, 1, 3, base)] + [m.Window()] * 7)
        values = []
        for _ in range(3000):
            magnitude = rng.uniform(0.5, 2.0) * 2.0 ** rng.randint(-40, 80)
            values.append(bits_of(rng.choice((-1, 1)) * magnitude))
        exact = sum(expected_window(v, base) for v in values)
        for order in range(2):
            rng.shuffle(values)
            for index, value in enumerate(values):
                core.beat(m.s_user(m.OP_ACC_FP64, 0, 6, 1), value)
            beats = drain_values(core, 0)
            self.assertEqual(len(beats), 16)
            self.assertEqual(beats[3].data & m.MASK64, reference_round(exact, base))
            self.assertEqual(beats[3].data >> 64, 0)
            self.assertEqual(beats[-1].last, 1)

    def test_sweep_needed_for_lower_lanes(self):
        # 2,500 contributions of a full lane-0 field overflow lane 0 without sweeps
        core = configured_core([m.Window(True, 1, 0, 0)] + [m.Window()] * 7)
        value = bits_of(float(2 ** 52 - 1))
        sweeps = []
        for index in range(2500):
            _, granule, _ = core.beat(m.s_user(m.OP_ACC_FP64, 0, 0, 3), value | (value << 64))
            if granule is not None:
                sweeps.append(index)
        self.assertEqual(sweeps, [1021, 2043])
        beats = drain_values(core, 0)
        self.assertEqual(beats[0].data & m.MASK64, reference_round(2500 * (2 ** 52 - 1), 0))

    def test_peer_counts_two(self):
        core = configured_core([m.Window(True, 1, 0, 0)] + [m.Window()] * 7)
        sweeps = [i for i in range(1100) if core.beat(m.s_user(m.OP_ACC_PEER_LOW, 0, 31), 1)[1] is not None]
        self.assertEqual(sweeps, [510, 1021])

    def test_review_r3_orders(self):
        for exponent in (207, 195):
            core = configured_core([m.Window(True, 1, 0, 0)] + [m.Window()] * 7)
            plus = bits_of(2.0 ** exponent)
            minus = bits_of(-(2.0 ** exponent))
            for index in range(8192):
                first = plus if index < 4096 else minus
                second = plus if index % 2 == 0 else minus
                core.beat(m.s_user(m.OP_ACC_FP64, 0, 0, 3), first | (second << 64))
            self.assertEqual(core.lanes[0], core.lanes[1])
            self.assertEqual(core.flags[0], core.flags[1])
            fp64 = drain_values(core, 0)[0]
            self.assertEqual(fp64.data & m.MASK64, fp64.data >> 64)
            self.assertEqual(fp64.data & m.MASK64, m.QUIET_NAN if exponent == 207 else 0)

    def test_review_r3_peer_top_lane(self):
        core = configured_core([m.Window(True, 1, 0, 0)] + [m.Window()] * 7)
        top = 3 << 61
        orders = [(top, top, (-top) & m.MASK64), (top, (-top) & m.MASK64, top)]
        for element, order in enumerate(orders):
            for lane3 in order:
                core.beat(m.s_user(m.OP_ACC_PEER_HIGH, 0, element), lane3 << 64)
        self.assertEqual(core.lanes[0], core.lanes[1])
        self.assertEqual(core.flags[0] | core.flags[1], 0)
        beats = drain_values(core, 0, m.OP_DRAIN_PEER)
        self.assertEqual(beats[1].data, beats[3].data)
        self.assertEqual(beats[1].data, top << 64)

    def test_window_check(self):
        core = configured_core([m.Window(True, 2, 30, 0), m.Window(True, 2, 31, 0), m.Window(False, 1, 0, 0)]
                               + [m.Window()] * 5)
        self.assertIsNotNone(core.beat(m.s_user(m.OP_ACC_FP64, 0, 63, 3), 0)[2])
        self.assertFalse(core.window_miss)
        core.beat(m.s_user(m.OP_ACC_FP64, 0, 64, 3), 0)
        self.assertTrue(core.window_miss)
        core.window_miss = False
        core.beat(m.s_user(m.OP_ACC_FP64, 1, 32, 3), 0)
        self.assertTrue(core.window_miss)
        core.window_miss = False
        core.beat(m.s_user(m.OP_ACC_PEER_LOW, 2, 0), 1)
        self.assertTrue(core.window_miss)
        core.beat(m.s_user(6), 0)
        self.assertTrue(core.bad_op)

    def test_count_above_32(self):
        core = configured_core([m.Window(True, 40, 0, 0)] + [m.Window()] * 7)
        self.assertEqual(core.beat(m.s_user(m.OP_ACC_FP64, 0, 0, 3), 1)[2], None)
        self.assertEqual(core.beat(m.s_user(m.OP_DRAIN_FP64, 0), 0)[0], [])
        self.assertTrue(core.window_miss)

    def test_drain_layout(self):
        core = configured_core([m.Window()] * 5 + [m.Window(True, 1, 2, -10)] + [m.Window()] * 2)
        core.beat(m.s_user(m.OP_ACC_FP64, 5, 4, 3), bits_of(1.0) | (bits_of(-2.5) << 64))
        core.beat(m.s_user(m.OP_ACC_FP64, 5, 4, 1), 0x7FF0000000000000)
        beats = drain_values(core, 5)
        self.assertEqual(beats[2], m.Egress(m.m_user(0, 5, 4, 0, m.FLAG_POS_INF),
                                            m.POS_INF | (bits_of(-2.5) << 64), 0))
        self.assertEqual(drain_values(core, 5)[2].data, 0)
        core.beat(m.s_user(m.OP_ACC_PEER_HIGH, 5, 7, 0, m.FLAG_NAN), (5 << 64) | 9)
        beats = drain_values(core, 5, m.OP_DRAIN_PEER)
        self.assertEqual(len(beats), 64)
        self.assertEqual(beats[14], m.Egress(m.m_user(1, 5, 7, 0, m.FLAG_NAN), 0, 0))
        self.assertEqual(beats[15], m.Egress(m.m_user(2, 5, 7, 0, m.FLAG_NAN), (5 << 64) | 9, 0))
        self.assertEqual(beats[63].last, 1)


class RingTest(unittest.TestCase):

    def test_registers(self):
        node = m.RingNode()
        reply = node.frame(m.ring_frame(m.RING_WRITE, 0, 0x10, 0xFFFFFFFF))
        self.assertEqual(reply, m.ring_frame(m.RING_REPLY, 0, 0x10, m.RANGE_MASK))
        self.assertEqual(node.frame(m.ring_frame(m.RING_WRITE, 0, 0x00, 5)),
                         m.ring_frame(m.RING_REPLY, 0, 0x00, m.ID_VALUE))
        self.assertEqual(node.frame(m.ring_frame(m.RING_READ, 0, 0x40, 5)),
                         m.ring_frame(m.RING_REPLY, 0, 0x40, 0))
        self.assertEqual(node.frame(m.ring_frame(m.RING_READ, 3, 0x10, 5)),
                         m.ring_frame(m.RING_READ, 2, 0x10, 5))
        passing = m.ring_frame(m.RING_REPLY, 0, 0x10, 5)
        self.assertEqual(node.frame(passing), passing)
        self.assertEqual(node.frame(m.ring_frame(7, 0, 0x02, 1)), m.ring_frame(7, 0, 0x02, 1))

    def test_commit_during_transfer(self):
        node = m.RingNode()
        node.frame(m.ring_frame(m.RING_WRITE, 0, 0x11, 1))
        node.frame(m.ring_frame(m.RING_WRITE, 0, 0x02, 0))
        node.frame(m.ring_frame(m.RING_WRITE, 0, 0x11, 2))
        reply = node.frame(m.ring_frame(m.RING_WRITE, 0, 0x02, 0))
        self.assertEqual(reply & 0xFFFFFFFF, 2)
        self.assertTrue(node.pending)
        self.assertEqual(node.committed[0][1], 1)
        self.assertTrue(node.transfer_done())
        self.assertEqual(node.committed_table()[0].exponent, 2)
        self.assertFalse(node.transfer_done())


if __name__ == "__main__":
    unittest.main()
