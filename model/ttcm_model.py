#!/usr/bin/env python3
import argparse
import math
import random
import sys
from fractions import Fraction

MODE_8PSK = 0
MODE_16QAM = 1
MODE_NAMES = {MODE_8PSK: "8psk", MODE_16QAM: "16qam"}

BANK_WORDS = 512
WINDOW = 16
METRIC_MODULO = 2048
METRIC_SPREAD_LIMIT = 512
BRANCH_OFFSET = 64
EXTRINSIC_MASK = 0x001FFFFF
SPARE_MASK = 0xFFE00000
SPARE_SHIFT = 21

FRAME_START = (0, 1792, 1792, 1792, 1792, 1792, 1792, 1792)
EQUAL_METRICS = (0,) * 8

PSK_POINTS = (
    (24, 0), (17, 17), (0, 24), (-17, 17),
    (-24, 0), (-17, -17), (0, -24), (17, -17),
)

# indexed by label, then by uncoded bit
QAM_POINTS = (
    ((-24, -24), (8, 8)),
    ((8, 24), (-24, -8)),
    ((-8, -8), (24, 24)),
    ((24, -24), (-8, 8)),
    ((-24, 8), (8, -24)),
    ((8, -8), (-24, 24)),
    ((-8, 24), (24, -8)),
    ((24, 8), (-8, -24)),
)

COEFFICIENTS = {
    64: (7, 16),
    96: (11, 24),
    128: (15, 32),
    160: (21, 120),
    256: (15, 32),
    512: (31, 64),
    768: (217, 48),
    1024: (31, 64),
}


class RangeError(AssertionError):
    pass


# trellis

def next_state(state, u):
    a, b, c = state >> 2, (state >> 1) & 1, state & 1
    return 4 * (b ^ (u & 1)) + 2 * (c ^ (u >> 1)) + a


NEXT = tuple(tuple(next_state(s, u) for u in range(4)) for s in range(8))
PRED = tuple(
    tuple(next(s for s in range(8) if NEXT[s][u] == target) for u in range(4))
    for target in range(8)
)


def parity_of(state):
    return state >> 2


# interleaver

def permutation(n, f1, f2):
    return [(f1 * x + f2 * x * x) % n for x in range(n)]


def odd_prime_factors(n):
    factors = []
    while n % 2 == 0:
        n //= 2
    p = 3
    while p * p <= n:
        if n % p == 0:
            factors.append(p)
            while n % p == 0:
                n //= p
        p += 2
    if n > 1:
        factors.append(n)
    return factors


def is_valid_pair(n, f1, f2):
    return math.gcd(f1, n) == 1 and all(f2 % p == 0 for p in odd_prime_factors(n))


# iteration clamp

CLOCK_MHZ = Fraction(235, 2)
LINK_MSYMBOLS = 12
PIPELINE_FILL = 12
# cycles from a frame's last symbol to the first symbol written into its freed slot, beyond the
# decode and the copy, as measured on the rtl
RELEASE_DELAY = 14
# four places of input buffer at the link rate
BUFFER_SLACK = 4 * CLOCK_MHZ / LINK_MSYMBOLS
MAX_ITERATIONS = 8

CLAMP_TABLE = (
    (64, 128, 3),
    (160, 1024, 4),
)


def half_iteration_cycles(n):
    return n + WINDOW + PIPELINE_FILL


def symbol_period(n):
    return n * CLOCK_MHZ / LINK_MSYMBOLS


def slot_turnover(n, iterations):
    return 2 * iterations * half_iteration_cycles(n) + n // 2 + RELEASE_DELAY


def slot_budget(n):
    return symbol_period(n) + BUFFER_SLACK


def clamp_formula(n):
    fitting = [count for count in range(1, MAX_ITERATIONS + 1)
               if slot_turnover(n, count) <= slot_budget(n)]
    return max(fitting, default=1)


def iteration_clamp(n):
    for low, high, count in CLAMP_TABLE:
        if low <= n <= high:
            return count
    raise ValueError("frame length %d outside the clamp table" % n)


def step_down_ready_low(n_first, runs_first, n_second):
    # the frame behind the shorter one waits for the slot of the longer one
    excess = slot_turnover(n_first, runs_first) - symbol_period(n_second)
    return max(0, math.ceil(excess))


# configuration

class Config:
    def __init__(self, mode, n, iterations, f1, f2):
        if mode not in MODE_NAMES:
            raise ValueError("mode must be 0 (8psk) or 1 (16qam)")
        if n % 32 or not 64 <= n <= 1024:
            raise ValueError("N must be a multiple of 32 from 64 to 1024")
        if not 1 <= iterations <= MAX_ITERATIONS:
            raise ValueError("iterations must be 1 to 8")
        if f1 % 2 == 0 or f2 % 2 or not 0 < f1 < 1024 or not 0 <= f2 < 1024:
            raise ValueError("f1 must be odd and f2 even, both below 1024")
        self.mode = mode
        self.n = n
        self.iterations = iterations
        self.f1 = f1
        self.f2 = f2

    @property
    def runs(self):
        return min(self.iterations, iteration_clamp(self.n))

    @property
    def valid(self):
        return is_valid_pair(self.n, self.f1, self.f2)

    @property
    def bits_per_symbol(self):
        return 3 if self.mode == MODE_16QAM else 2

    @property
    def byte_count(self):
        return self.n * self.bits_per_symbol // 8

    def ring_word(self):
        return (self.mode
                | (self.n // 32 - 1) << 1
                | (self.iterations - 1) << 6
                | ((self.f1 - 1) // 2) << 9
                | (self.f2 // 2) << 18)

    @classmethod
    def from_ring_word(cls, word):
        length = (word >> 1) & 31
        return cls(word & 1, 32 * (max(length, 1) + 1), ((word >> 6) & 7) + 1,
                   2 * ((word >> 9) & 511) + 1, 2 * ((word >> 18) & 511))

    def describe(self):
        return "%s n %d iterations %d (runs %d) f1 %d f2 %d%s" % (
            MODE_NAMES[self.mode], self.n, self.iterations, self.runs,
            self.f1, self.f2, "" if self.valid else " (not a permutation)")


# encoder and mapping

def point_of(mode, label, c=0):
    if mode == MODE_8PSK:
        return PSK_POINTS[label]
    return QAM_POINTS[label][c]


def encode(config, info_u, info_c=None):
    n = config.n
    if info_c is None:
        info_c = [0] * n
    pi = permutation(n, config.f1, config.f2)

    parity1 = []
    state = 0
    for k in range(n):
        parity1.append(parity_of(state))
        state = NEXT[state][info_u[k]]

    parity2 = []
    state = 0
    for x in range(n):
        parity2.append(parity_of(state))
        state = NEXT[state][info_u[pi[x]]]

    # an invalid pair can map several odd steps onto one symbol: the last step wins
    parity = [parity1[k] if k % 2 == 0 else 0 for k in range(n)]
    for x in range(1, n, 2):
        parity[pi[x]] = parity2[x]

    labels = [2 * info_u[k] + parity[k] for k in range(n)]
    points = [point_of(config.mode, labels[k], info_c[k]) for k in range(n)]
    return labels, points


# channel

def saturate(value, low, high):
    return low if value < low else high if value > high else value


def symbol_energy(mode):
    table = PSK_POINTS if mode == MODE_8PSK else [p for pair in QAM_POINTS for p in pair]
    return sum(i * i + q * q for i, q in table) / len(table)


def sigma_for_ebn0(mode, ebn0_db):
    bits = 3 if mode == MODE_16QAM else 2
    return math.sqrt(symbol_energy(mode) / (2 * bits * 10 ** (ebn0_db / 10)))


def channel(points, sigma, seed):
    rng = random.Random(seed)
    received = []
    for i, q in points:
        noisy_i = round(i + sigma * rng.gauss(0.0, 1.0))
        noisy_q = round(q + sigma * rng.gauss(0.0, 1.0))
        received.append((saturate(noisy_i, -32, 31), saturate(noisy_q, -32, 31)))
    return received


def hard_labels(mode, received):
    decided = []
    for i, q in received:
        best = None
        for label in range(8):
            for c in range(2 if mode == MODE_16QAM else 1):
                x, y = point_of(mode, label, c)
                d2 = (i - x) ** 2 + (q - y) ** 2
                if best is None or d2 < best[0]:
                    best = (d2, label, c)
        decided.append((best[1], best[2]))
    return decided


# channel metrics

def point_metric(i, q, point):
    d2 = (i - point[0]) ** 2 + (q - point[1]) ** 2
    return max(0, 128 - (d2 >> 4))


def channel_metrics(mode, i, q):
    if mode == MODE_8PSK:
        ch = tuple(point_metric(i, q, p) for p in PSK_POINTS)
        cbest = (0,) * 8
    else:
        ch = []
        cbest = []
        for pair in QAM_POINTS:
            m0 = point_metric(i, q, pair[0])
            m1 = point_metric(i, q, pair[1])
            ch.append(max(m0, m1))
            cbest.append(1 if m1 > m0 else 0)
        ch = tuple(ch)
        cbest = tuple(cbest)
    systematic = tuple(max(ch[2 * u], ch[2 * u + 1]) for u in range(4))
    return ch, systematic, cbest


def branch_metrics(ch, systematic, la, own, checked=True):
    if own:
        g0 = [ch[2 * u] + BRANCH_OFFSET + la[u] for u in range(4)]
        g1 = [ch[2 * u + 1] + BRANCH_OFFSET + la[u] for u in range(4)]
    else:
        g0 = [systematic[u] + BRANCH_OFFSET + la[u] for u in range(4)]
        g1 = g0
    if checked:
        for value in g0 + g1:
            if not 0 <= value <= 255:
                raise RangeError("branch metric %d outside 0..255" % value)
    return g0, g1


# a-posteriori unit

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_spread(metrics, where):
    spread = max(metrics) - min(metrics)
    if spread >= METRIC_SPREAD_LIMIT:
        raise RangeError("state-metric spread %d at %s" % (spread, where))


def unwrap(stored):
    base = stored[0]
    return [base + sign_extend(v - base, 11) for v in stored]


def wrap(metrics):
    return tuple(v % METRIC_MODULO for v in metrics)


def a_posteriori(alpha, beta, g0, g1, la, systematic, cbest, checked=True):
    a = [v - alpha[0] for v in alpha]
    b = [v - beta[0] for v in beta]

    sums = []
    for u in range(4):
        row = [a[s] + (g0[u] if s < 4 else g1[u]) + b[NEXT[s][u]] for s in range(8)]
        if checked and (min(row) < -2048 or max(row) > 2047):
            raise RangeError("a-posteriori sum outside 12 bits")
        sums.append(row)

    best = [max(row) for row in sums]
    posterior = [best[u] - best[0] for u in (1, 2, 3)]
    difference = [posterior[u - 1] - la[u] - (systematic[u] - systematic[0]) for u in (1, 2, 3)]
    if checked:
        for value in posterior + difference:
            if not -4096 <= value <= 4095:
                raise RangeError("L or D value %d outside 13 bits" % value)
    extrinsic = [saturate((3 * d) >> 2, -64, 63) for d in difference]

    decision = 0
    for u in (1, 2, 3):
        if best[u] > best[decision]:
            decision = u
    uncoded = []
    for u in range(4):
        winner = 1 if max(sums[u][4:]) > max(sums[u][:4]) else 0
        uncoded.append(cbest[2 * u + winner])
    return posterior, difference, extrinsic, decision, uncoded


def pack_extrinsic(values):
    return (values[0] & 0x7F) | (values[1] & 0x7F) << 7 | (values[2] & 0x7F) << 14


def unpack_extrinsic(word):
    return (0, sign_extend(word, 7), sign_extend(word >> 7, 7), sign_extend(word >> 14, 7))


# decoder

class LastWindowRegister:
    def __init__(self, name):
        self.name = name
        self.value = None
        self.loaded = False

    def new_frame(self):
        self.loaded = False

    def write(self, metrics):
        self.value = wrap(metrics)
        self.loaded = True

    def read(self):
        # the register keeps the previous frame's value, so a read before a write is a schedule error
        if not self.loaded:
            raise RuntimeError("%s read before it was written in this frame" % self.name)
        return self.value


class HalfIterationRecord:
    def __init__(self, decoder, iteration, n):
        self.decoder = decoder
        self.iteration = iteration
        self.symbols = [0] * n
        self.posterior = [None] * n
        self.difference = [None] * n
        self.extrinsic = [None] * n


class DecodeResult:
    pass


class Decoder:
    def __init__(self):
        self.banks = [[0] * BANK_WORDS, [0] * BANK_WORDS]
        self.defined = [[0] * BANK_WORDS, [0] * BANK_WORDS]
        self.last_a = [LastWindowRegister("LAST-A of decoder %d" % number) for number in (1, 2)]

    def begin_frame(self, config, received):
        n = config.n
        if len(received) != n:
            raise ValueError("expected %d symbols, got %d" % (n, len(received)))
        for register in self.last_a:
            register.new_frame()
        return {
            "config": config,
            "received": list(received),
            "metrics": [channel_metrics(config.mode, i, q) for i, q in received],
            "symbol_of": (list(range(n)), permutation(n, config.f1, config.f2)),
        }

    def run_half_iteration(self, frame, decoder, iteration, trace=False):
        if decoder not in (1, 2) or not 1 <= iteration <= frame["config"].runs:
            raise ValueError("no half-iteration %d of decoder %d in this frame" % (iteration, decoder))
        record = HalfIterationRecord(decoder, iteration, frame["config"].n) if trace else None
        self._half_iteration(frame, decoder - 1, iteration, record)
        return record

    def finish_frame(self, frame):
        config = frame["config"]
        decided_u, decided_c, iq_words = self._decision_copy(config, frame["received"])
        return decided_u, decided_c, iq_words, pack_bytes(config.mode, decided_u, decided_c)

    def decode(self, config, received, trace=False):
        frame = self.begin_frame(config, received)
        result = DecodeResult()
        result.config = config
        result.runs = config.runs
        result.banks = []
        result.defined = []
        result.records = []
        for iteration in range(1, config.runs + 1):
            for decoder in (1, 2):
                record = self.run_half_iteration(frame, decoder, iteration, trace)
                if trace:
                    result.records.append(record)
                    result.banks.append([list(bank) for bank in self.banks])
                    result.defined.append([list(bank) for bank in self.defined])
        result.u, result.c, result.iq_words, result.bytes = self.finish_frame(frame)
        return result

    def _half_iteration(self, frame, decoder, iteration, record):
        config = frame["config"]
        metrics = frame["metrics"]
        symbol_of = frame["symbol_of"][decoder]
        # a pair that is not a permutation mixes stored metrics of different windows and
        # breaks the formats, so its decoding runs on exact integers without range checks
        checked = config.valid
        banks = self.banks
        defined = self.defined
        last_a = self.last_a[decoder]
        n = config.n
        half = n // 2
        windows = n // WINDOW
        ascending = iteration % 2 == 1
        first = decoder == 0 and iteration == 1
        last = iteration == config.runs
        write_decision = decoder == 1 and last
        write_uncoded = decoder == 0 and last
        own = decoder

        carry_alpha = None
        carry_beta = None
        stored_alpha = None
        previous_start = None

        for position in range(windows):
            j = position if ascending else windows - 1 - position

            # forward sweep
            if j == 0:
                alpha = list(FRAME_START)
            elif ascending:
                alpha = carry_alpha
            elif j == windows - 1:
                alpha = unwrap(last_a.read())
            else:
                alpha = stored_alpha
            alpha = unwrap(wrap(alpha))
            if checked:
                check_spread(alpha, "decoder %d window %d start" % (decoder + 1, j))
            start = alpha
            if ascending and j == windows - 1:
                last_a.write(alpha)

            steps = []
            spare = [0] * 8
            for t in range(WINDOW):
                x = WINDOW * j + t
                k = symbol_of[x]
                bank = 1 if k >= half else 0
                address = k - bank * half
                own_step = (x & 1) == own
                if first:
                    la = (0, 0, 0, 0)
                else:
                    word = banks[bank][address]
                    la = unpack_extrinsic(word)
                    if own_step:
                        spare[t >> 1] = word >> SPARE_SHIFT
                ch, systematic, cbest = metrics[k]
                g0, g1 = branch_metrics(ch, systematic, la, own_step, checked)
                steps.append((x, k, bank, address, own_step, la, g0, g1, alpha))
                alpha = [max(alpha[p[0]] + g[0], alpha[p[1]] + g[1],
                             alpha[p[2]] + g[2], alpha[p[3]] + g[3])
                         for p, g in zip(PRED, (g0, g1, g0, g1, g0, g1, g0, g1))]
                if checked:
                    check_spread(alpha, "decoder %d step %d forward" % (decoder + 1, x + 1))

            carry_alpha = alpha
            if not ascending:
                stored_alpha = unwrap(spare)

            # backward sweep
            if j == windows - 1:
                beta = list(EQUAL_METRICS)
            elif not ascending:
                beta = carry_beta
            elif iteration == 1:
                beta = list(EQUAL_METRICS)
            else:
                beta = unwrap(spare)
            beta = unwrap(wrap(beta))
            if checked:
                check_spread(beta, "decoder %d window %d end" % (decoder + 1, j))

            # the uncoded bits go into every window, window 0 of an odd iteration included,
            # because the decision copy needs them for every even symbol
            if write_uncoded:
                stored = None
            elif ascending:
                stored = wrap(previous_start) if j > 0 else None
            else:
                stored = wrap(beta)

            for t in range(WINDOW - 1, -1, -1):
                x, k, bank, address, own_step, la, g0, g1, alpha = steps[t]
                ch, systematic, cbest = metrics[k]
                posterior, difference, extrinsic, decision, uncoded = a_posteriori(
                    alpha, beta, g0, g1, la, systematic, cbest, checked)
                if record is not None:
                    record.symbols[x] = k
                    record.posterior[x] = posterior
                    record.difference[x] = difference
                    record.extrinsic[x] = extrinsic

                if write_decision:
                    value = decision | (uncoded[decision] << 2 if own_step else 0)
                else:
                    value = pack_extrinsic(extrinsic)
                mask = EXTRINSIC_MASK
                if own_step and write_uncoded:
                    value |= (uncoded[0] | uncoded[1] << 1 | uncoded[2] << 2
                              | uncoded[3] << 3) << SPARE_SHIFT
                    mask |= SPARE_MASK
                elif own_step and stored is not None:
                    value |= stored[t >> 1] << SPARE_SHIFT
                    mask |= SPARE_MASK
                banks[bank][address] = (banks[bank][address] & ~mask) | value
                defined[bank][address] |= mask

                beta = [max(beta[q[0]] + g[0], beta[q[1]] + g[1],
                            beta[q[2]] + g[2], beta[q[3]] + g[3])
                        for q, g in zip(NEXT, (g0, g0, g0, g0, g1, g1, g1, g1))]
                if checked:
                    check_spread(beta, "decoder %d step %d backward" % (decoder + 1, x))

            carry_beta = beta
            previous_start = start

    def _decision_copy(self, config, received):
        n = config.n
        half = n // 2
        decided_u = []
        decided_c = []
        iq_words = []
        for k in range(n):
            word = self.banks[k // half][k % half]
            u = word & 3
            if k % 2:
                c = (word >> 2) & 1
            else:
                c = (word >> (SPARE_SHIFT + u)) & 1
            decided_u.append(u)
            decided_c.append(c)
            i, q = received[k]
            iq_words.append((i & 63) | (q & 63) << 6 | (u | c << 2) << 12)
        return decided_u, decided_c, iq_words


def pack_bytes(mode, decided_u, decided_c):
    bits = []
    for u, c in zip(decided_u, decided_c):
        bits.append(u & 1)
        bits.append(u >> 1)
        if mode == MODE_16QAM:
            bits.append(c)
    return [sum(bits[i + b] << b for b in range(8)) for i in range(0, len(bits), 8)]


# frames

def random_frame(config, seed):
    rng = random.Random(seed)
    info_u = [rng.randrange(4) for _ in range(config.n)]
    if config.mode == MODE_16QAM:
        info_c = [rng.randrange(2) for _ in range(config.n)]
    else:
        info_c = [0] * config.n
    return info_u, info_c


def transmit(config, seed, sigma):
    info_u, info_c = random_frame(config, seed)
    labels, points = encode(config, info_u, info_c)
    received = channel(points, sigma, seed + 7919)
    return info_u, info_c, labels, received


def count_errors(config, info_u, info_c, decided_u, decided_c):
    symbol_errors = sum(1 for a, b in zip(info_u, decided_u) if a != b)
    uncoded_errors = 0
    if config.mode == MODE_16QAM:
        uncoded_errors = sum(1 for a, b in zip(info_c, decided_c) if a != b)
    bit_errors = sum(bin(a ^ b).count("1") for a, b in zip(info_u, decided_u)) + uncoded_errors
    return symbol_errors, uncoded_errors, bit_errors


def iteration_decisions(record):
    decided = []
    for posterior in record.posterior:
        best = 0
        for u in (1, 2, 3):
            if posterior[u - 1] > (posterior[best - 1] if best else 0):
                best = u
        decided.append(best)
    return decided


# dumps

def format_banks(result):
    lines = []
    half = result.config.n // 2
    for record, banks, defined in zip(result.records, result.banks, result.defined):
        lines.append("// iteration %d decoder %d" % (record.iteration, record.decoder))
        for address in range(half):
            lines.append("%03x %08x %08x %08x %08x" % (
                address, banks[0][address], banks[1][address],
                defined[0][address], defined[1][address]))
    return "\n".join(lines) + "\n"


def format_posteriors(result):
    lines = []
    for record in result.records:
        lines.append("// iteration %d decoder %d" % (record.iteration, record.decoder))
        for x, k in enumerate(record.symbols):
            values = record.posterior[x] + record.difference[x] + record.extrinsic[x]
            lines.append("%4d %4d " % (x, k) + " ".join("%5d" % v for v in values))
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="skara-ttcm bit-exact reference model")
    parser.add_argument("--mode", choices=("8psk", "16qam"), default="8psk")
    parser.add_argument("--n", type=int, default=1024)
    parser.add_argument("--iterations", type=int, default=4)
    parser.add_argument("--f1", type=int)
    parser.add_argument("--f2", type=int)
    parser.add_argument("--seed", type=int, default=1)
    noise = parser.add_mutually_exclusive_group()
    noise.add_argument("--ebn0", type=float, help="Eb/N0 in dB")
    noise.add_argument("--sigma", type=float, help="noise deviation per component in I/Q units")
    parser.add_argument("--dump-banks", metavar="FILE",
                        help="write both extrinsic banks after every half-iteration as hex")
    parser.add_argument("--dump-app", metavar="FILE",
                        help="write L(u), D(u) and Le(u) of every step of every half-iteration")
    args = parser.parse_args(argv)

    mode = MODE_16QAM if args.mode == "16qam" else MODE_8PSK
    f1, f2 = COEFFICIENTS.get(args.n, (None, None))
    f1 = args.f1 if args.f1 is not None else f1
    f2 = args.f2 if args.f2 is not None else f2
    if f1 is None or f2 is None:
        parser.error("no default coefficient pair for N = %d, give --f1 and --f2" % args.n)
    config = Config(mode, args.n, args.iterations, f1, f2)

    if args.sigma is not None:
        sigma = args.sigma
    elif args.ebn0 is not None:
        sigma = sigma_for_ebn0(mode, args.ebn0)
    else:
        sigma = 0.0

    info_u, info_c, labels, received = transmit(config, args.seed, sigma)
    hard = hard_labels(mode, received)
    channel_errors = sum(1 for label, (decided, _) in zip(labels, hard) if decided >> 1 != label >> 1)

    result = Decoder().decode(config, received, trace=True)

    print("config       %s" % config.describe())
    print("ring word    %08x" % config.ring_word())
    print("noise        sigma %.3f" % sigma)
    print("channel      %d of %d symbols with u in error" % (channel_errors, config.n))
    for record in result.records:
        if record.decoder == 2:
            decided = [0] * config.n
            for x, u in enumerate(iteration_decisions(record)):
                decided[record.symbols[x]] = u
            errors = sum(1 for a, b in zip(info_u, decided) if a != b)
            print("iteration %d  %d symbols with u in error" % (record.iteration, errors))
    symbol_errors, uncoded_errors, bit_errors = count_errors(config, info_u, info_c, result.u, result.c)
    print("decoded      %d u errors, %d c errors, %d bit errors" % (symbol_errors, uncoded_errors, bit_errors))
    print("output       %d bytes: %s%s" % (len(result.bytes), " ".join("%02x" % b for b in result.bytes[:16]),
                                           " ..." if len(result.bytes) > 16 else ""))

    if args.dump_banks:
        with open(args.dump_banks, "w") as handle:
            handle.write(format_banks(result))
    if args.dump_app:
        with open(args.dump_app, "w") as handle:
            handle.write(format_posteriors(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
