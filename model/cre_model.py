#!/usr/bin/env python3
# Bit-exact reference model of the Rosefish-CRE accumulator.
import sys

# ELEMENT FORMAT
LANES = 4
LANE_BITS = 64
LANE_STRIDE = 52
TOP_FIELD_BITS = 40
WINDOW_BITS = LANE_STRIDE * (LANES - 1) + TOP_FIELD_BITS
RANGE_BITS = LANE_STRIDE * (LANES - 1) + LANE_BITS
MASK64 = (1 << 64) - 1
MASK52 = (1 << 52) - 1

# STORE
ELEMENTS = 1024
GRANULES = 32
GRANULE_ELEMENTS = 32
SWEEP_THRESHOLD = 1022
WINDOWS = 8

# FLAGS
FLAG_NAN = 1
FLAG_POS_INF = 2
FLAG_NEG_INF = 4
FLAG_RANGE = 8

# OPERATIONS
OP_ACC_FP64 = 0
OP_ACC_PEER_LOW = 1
OP_ACC_PEER_HIGH = 2
OP_DRAIN_FP64 = 3
OP_DRAIN_PEER = 4
OP_CLEAR = 5

KIND_FP64 = 0
KIND_PEER_LOW = 1
KIND_PEER_HIGH = 2

# RESULTS
QUIET_NAN = 0x7FF8000000000000
POS_INF = 0x7FF0000000000000
NEG_INF = 0xFFF0000000000000

# RING
RING_READ = 1
RING_WRITE = 2
RING_REPLY = 3
REG_ID = 0x00
REG_STATUS = 0x01
REG_COMMIT = 0x02
REG_WINDOW_BASE = 0x10
ID_VALUE = 0x52464352
RANGE_MASK = 0x800007FF
EXP_MASK = 0xFFF

ZERO_LANES = (0,) * LANES


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# CONVERT
def convert(bits, base):
    """FP64 bit pattern to lane contributions and flags at a base exponent."""
    sign = bits >> 63
    exponent = (bits >> 52) & 0x7FF
    fraction = bits & MASK52
    if exponent == 0x7FF:
        if fraction:
            return ZERO_LANES, FLAG_NAN
        return ZERO_LANES, FLAG_NEG_INF if sign else FLAG_POS_INF
    if exponent == 0:
        significand = fraction
        power = -1074
    else:
        significand = fraction | (1 << 52)
        power = exponent - 1075
    position = power - base
    if position >= 0:
        window = significand << position
    else:
        window = significand >> -position
    if window >> WINDOW_BITS:
        return ZERO_LANES, FLAG_RANGE
    lanes = []
    for k in range(LANES):
        width = TOP_FIELD_BITS if k == LANES - 1 else LANE_STRIDE
        field = (window >> (LANE_STRIDE * k)) & ((1 << width) - 1)
        lanes.append((-field) & MASK64 if sign else field)
    return tuple(lanes), 0


# LANE ARITHMETIC
def add_lanes(a, b):
    return tuple((x + y) & MASK64 for x, y in zip(a, b))


def fold(lanes):
    """One carry-save pass, in which bits 63:52 of each lane move into the next lane."""
    folded = [lanes[0] & MASK52]
    for k in range(1, LANES):
        carry = sign_extend(lanes[k - 1] >> LANE_STRIDE, LANE_BITS - LANE_STRIDE)
        own = lanes[k] if k == LANES - 1 else lanes[k] & MASK52
        folded.append((own + carry) & MASK64)
    return tuple(folded)


def element_value(lanes):
    """Exact value above the base as a signed RANGE_BITS integer."""
    total = 0
    for k in range(LANES):
        lane = lanes[k] if k == LANES - 1 else sign_extend(lanes[k], LANE_BITS)
        total += lane << (LANE_STRIDE * k)
    return sign_extend(total, RANGE_BITS)


# ROUNDING
def round_fp64(value, base):
    """value * 2^base rounded to FP64, nearest even, as a bit pattern."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    top = magnitude.bit_length() - 1 + base
    quantum = max(top - 52, -1074)
    shift = quantum - base
    if shift <= 0:
        significand = magnitude << -shift
    else:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
    if significand >> 53:
        significand >>= 1
        quantum += 1
    if significand >> 52:
        biased = quantum + 1075
        if biased >= 0x7FF:
            return NEG_INF if sign else POS_INF
        payload = (biased << 52) | (significand & MASK52)
    else:
        payload = significand
    return (sign << 63) | payload


def normalize(lanes, base, flags):
    """FP64 result of an element from its lanes, base exponent and flags."""
    if flags & (FLAG_NAN | FLAG_RANGE):
        return QUIET_NAN
    if flags & FLAG_POS_INF and flags & FLAG_NEG_INF:
        return QUIET_NAN
    if flags & FLAG_POS_INF:
        return POS_INF
    if flags & FLAG_NEG_INF:
        return NEG_INF
    return round_fp64(element_value(lanes), base)


# FIELD PACKING
def s_user(op, window=0, offset=0, half=0, flags=0):
    return (op << 19) | (window << 16) | (offset << 6) | (half << 4) | flags


def m_user(kind, window, offset, flags_high, flags_low):
    return (kind << 21) | (window << 18) | (offset << 8) | (flags_high << 4) | flags_low


def window_range(enable, count, base_granule):
    return (int(enable) << 31) | (count << 5) | base_granule


class Window:
    def __init__(self, enable=False, count=0, base_granule=0, exponent=0):
        self.enable = enable
        self.count = count
        self.base_granule = base_granule
        self.exponent = exponent

    @classmethod
    def from_registers(cls, range_value, exp_value):
        return cls(bool(range_value >> 31), (range_value >> 5) & 0x3F,
                   range_value & 0x1F, sign_extend(exp_value, 12))

    def range_register(self):
        return window_range(self.enable, self.count, self.base_granule)

    def exp_register(self):
        return self.exponent & EXP_MASK

    def address(self, offset):
        """Element address of an offset, or None when the beat is discarded."""
        granule = offset // GRANULE_ELEMENTS
        if not self.live() or granule >= self.count:
            return None
        if self.base_granule + granule > GRANULES - 1:
            return None
        return GRANULE_ELEMENTS * self.base_granule + offset

    def live(self):
        """Counts above 32 are stored as written and fail the window check."""
        return self.enable and 0 < self.count <= GRANULES

    def granules(self):
        return range(self.base_granule, min(self.base_granule + self.count, GRANULES))


class Egress:
    def __init__(self, user, data, last):
        self.user = user
        self.data = data
        self.last = last

    def __eq__(self, other):
        return (self.user, self.data, self.last) == (other.user, other.data, other.last)

    def __repr__(self):
        return "Egress(%06x, %032x, %d)" % (self.user, self.data, self.last)


# CORE
class Core:
    """Transaction-level core. Beats apply in grant order, which is acceptance order."""

    def __init__(self):
        self.table = [Window() for _ in range(WINDOWS)]
        self.reset()

    def reset(self):
        self.lanes = [ZERO_LANES] * ELEMENTS
        self.flags = [0] * ELEMENTS
        self.counters = [0] * GRANULES
        self.bad_op = False
        self.window_miss = False

    def load_table(self, table):
        self.table = [Window(w.enable, w.count, w.base_granule, w.exponent) for w in table]

    def sweep(self, granule):
        for address in range(granule * GRANULE_ELEMENTS, (granule + 1) * GRANULE_ELEMENTS):
            self.lanes[address] = fold(self.lanes[address])

    def count(self, address, amount):
        granule = address // GRANULE_ELEMENTS
        self.counters[granule] += amount
        if self.counters[granule] >= SWEEP_THRESHOLD:
            self.counters[granule] = 0
            self.sweep(granule)
            return granule
        return None

    def beat(self, user, data):
        """Apply one ingress beat and return its egress beats, the swept granule and the element address."""
        op = (user >> 19) & 7
        window_id = (user >> 16) & 7
        offset = (user >> 6) & 0x3FF
        half = (user >> 4) & 3
        peer_flags = user & 0xF
        window = self.table[window_id]
        low = data & MASK64
        high = data >> 64

        if op > OP_CLEAR:
            self.bad_op = True
            return [], None, None

        if op in (OP_DRAIN_FP64, OP_DRAIN_PEER, OP_CLEAR):
            if not window.live():
                self.window_miss = True
                return [], None, None
            return self.drain(op, window_id, window), None, None

        if op == OP_ACC_FP64:
            offset &= ~1
        address = window.address(offset)
        if address is None:
            self.window_miss = True
            return [], None, None

        if op == OP_ACC_FP64:
            for index, value in ((0, low), (1, high)):
                if half >> index & 1:
                    lanes, flags = convert(value, window.exponent)
                    self.lanes[address + index] = add_lanes(self.lanes[address + index], lanes)
                    self.flags[address + index] |= flags
            return [], self.count(address, 1), address

        if op == OP_ACC_PEER_LOW:
            contribution = (low, high, 0, 0)
        else:
            contribution = (0, 0, low, high)
        self.lanes[address] = add_lanes(self.lanes[address], contribution)
        self.flags[address] |= peer_flags
        return [], self.count(address, 2), address

    def drain(self, op, window_id, window):
        for granule in window.granules():
            self.counters[granule] = 0
        first = GRANULE_ELEMENTS * window.base_granule
        size = GRANULE_ELEMENTS * (len(window.granules()))
        beats = []
        for offset in range(0, size, 2):
            pair = [first + offset, first + offset + 1]
            folded = [fold(self.lanes[a]) for a in pair]
            flags = [self.flags[a] for a in pair]
            if op == OP_DRAIN_FP64:
                results = [normalize(folded[i], window.exponent, flags[i]) for i in range(2)]
                beats.append(Egress(m_user(KIND_FP64, window_id, offset, flags[1], flags[0]),
                                    results[0] | (results[1] << 64), 0))
            elif op == OP_DRAIN_PEER:
                for i in range(2):
                    lanes = folded[i]
                    beats.append(Egress(m_user(KIND_PEER_LOW, window_id, offset + i, 0, flags[i]),
                                        lanes[0] | (lanes[1] << 64), 0))
                    beats.append(Egress(m_user(KIND_PEER_HIGH, window_id, offset + i, 0, flags[i]),
                                        lanes[2] | (lanes[3] << 64), 0))
            for a in pair:
                self.lanes[a] = ZERO_LANES
                self.flags[a] = 0
        if beats:
            beats[-1].last = 1
        return beats


# RING NODE
class RingNode:
    """Register side of the ring node. Transfers complete when transfer_done() is called."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.working = [[0, 0] for _ in range(WINDOWS)]
        self.committed = [[0, 0] for _ in range(WINDOWS)]
        self.commits = 0
        self.busy = False
        self.pending = False

    def committed_table(self):
        return [Window.from_registers(r, e) for r, e in self.committed]

    def read(self, address, status=0):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return status
        if address == REG_COMMIT:
            return self.commits & 0xFFFF
        if REG_WINDOW_BASE <= address < REG_WINDOW_BASE + 2 * WINDOWS:
            index = address - REG_WINDOW_BASE
            return self.working[index >> 1][index & 1]
        return 0

    def write(self, address, data):
        if address == REG_COMMIT:
            self.commits = (self.commits + 1) & 0xFFFF
            if self.busy:
                self.pending = True
            else:
                self.committed = [list(w) for w in self.working]
                self.busy = True
        elif REG_WINDOW_BASE <= address < REG_WINDOW_BASE + 2 * WINDOWS:
            index = address - REG_WINDOW_BASE
            mask = EXP_MASK if index & 1 else RANGE_MASK
            self.working[index >> 1][index & 1] = data & mask

    def transfer_done(self):
        """End of a transfer. A waiting commit takes the working copy and starts the next transfer."""
        self.busy = False
        if self.pending:
            self.pending = False
            self.committed = [list(w) for w in self.working]
            self.busy = True
            return True
        return False

    def frame(self, value, status=0):
        """The frame this node sends on for an incoming frame."""
        command = (value >> 44) & 0xF
        hops = (value >> 40) & 0xF
        address = (value >> 32) & 0xFF
        data = value & 0xFFFFFFFF
        if command not in (RING_READ, RING_WRITE):
            return value
        if hops:
            return value - (1 << 40)
        if command == RING_WRITE:
            self.write(address, data)
        return ring_frame(RING_REPLY, 0, address, self.read(address, status))


def ring_frame(command, hops, address, data):
    return (command << 44) | (hops << 40) | (address << 32) | (data & 0xFFFFFFFF)


# COMMAND LINE
def main(argv):
    usage = ("usage: cre_model.py convert HEX64 BASE\n"
             "       cre_model.py normalize LANE0 LANE1 LANE2 LANE3 BASE FLAGS\n"
             "       cre_model.py fold LANE0 LANE1 LANE2 LANE3\n"
             "lanes and values in hex, BASE and FLAGS as integers (0x allowed)")
    if len(argv) < 2:
        print(usage, file=sys.stderr)
        return 2
    command, args = argv[1], argv[2:]
    if command == "convert" and len(args) == 2:
        lanes, flags = convert(int(args[0], 16) & MASK64, int(args[1], 0))
        print(" ".join("%016x" % lane for lane in lanes), "%x" % flags)
    elif command == "normalize" and len(args) == 6:
        lanes = tuple(int(a, 16) & MASK64 for a in args[:4])
        print("%016x" % normalize(lanes, int(args[4], 0), int(args[5], 0)))
    elif command == "fold" and len(args) == 4:
        lanes = tuple(int(a, 16) & MASK64 for a in args)
        print(" ".join("%016x" % lane for lane in fold(lanes)))
    else:
        print(usage, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
