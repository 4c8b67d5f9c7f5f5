#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors
import ttcm_model as model

PSK = model.MODE_8PSK
QAM = model.MODE_16QAM


def configure(mode, n, iterations):
    f1, f2 = model.COEFFICIENTS[n]
    return model.Config(mode, n, iterations, f1, f2)


def clipped_extrinsic(alpha, beta, ch, systematic, la):
    a = [v - alpha[0] for v in alpha]
    b = [v - beta[0] for v in beta]
    best = [max(a[s] + max(0, ch[2 * u + (s >> 2)] + la[u]) + b[model.NEXT[s][u]] for s in range(8))
            for u in range(4)]
    return [best[u] - best[0] - la[u] - (systematic[u] - systematic[0]) for u in (1, 2, 3)]


class UncodedBitTest(unittest.TestCase):
    def test_even_symbol_uses_known_parity(self):
        config = configure(QAM, 64, 4)
        for seed in range(100):
            info_u, info_c = model.random_frame(config, seed)
            labels, _ = model.encode(config, info_u, info_c)
            candidates = [k for k in range(16, 48, 2) if labels[k] == 2]
            if candidates:
                break
        self.assertTrue(candidates, "no even symbol with label 2 found")
        k = candidates[0]
        info_c[k] = 0
        labels, points = model.encode(config, info_u, info_c)
        self.assertEqual(points[k], (-8, -8))
        received = list(points)
        received[k] = (-16, 10)

        ch, systematic, cbest = model.channel_metrics(QAM, -16, 10)
        nearest_label = max((2, 3), key=lambda label: ch[label])
        four_point_choice = cbest[nearest_label]
        self.assertEqual(four_point_choice, 1, "the four points of u = 1 should favour c = 1")

        result = model.Decoder().decode(config, received)
        self.assertEqual(result.u[k], 1)
        self.assertEqual(result.c[k], 0, "decision with the parity known gave c = %d, four-point choice c = %d"
                         % (result.c[k], four_point_choice))


class SaturationTest(unittest.TestCase):
    def test_all_zero_path_with_saturated_metrics(self):
        for mode in (PSK, QAM):
            config = configure(mode, 128, 8)
            received = [model.point_of(mode, 0, 0)] * config.n
            ch, _, _ = model.channel_metrics(mode, *received[0])
            self.assertEqual(ch[0], 128)
            result = model.Decoder().decode(config, received, trace=True)
            self.assertEqual(result.u, [0] * config.n)
            self.assertEqual(result.c, [0] * config.n)
            floor = min(min(values) for record in result.records[:-1] for values in record.extrinsic)
            self.assertEqual(floor, -64, "a-priori values never reached their limit")

    def test_extreme_a_priori_on_saturated_frame(self):
        for mode in (PSK, QAM):
            config = configure(mode, 128, 2)
            received = [model.point_of(mode, 0, 0)] * config.n
            for value in (-64, 63):
                decoder = model.Decoder()
                frame = decoder.begin_frame(config, received)
                word = model.pack_extrinsic((value, value, value))
                records = []
                decoder.run_half_iteration(frame, 1, 1)
                for number, iteration in ((2, 1), (1, 2)):
                    for bank in decoder.banks:
                        bank[:] = [(old & model.SPARE_MASK) | word for old in bank]
                    records.append(decoder.run_half_iteration(frame, number, iteration, trace=True))
                if value < 0:
                    largest = max(max(values) for record in records for values in record.extrinsic)
                    self.assertLessEqual(largest, 0, "extrinsic turned against the sent symbol")

    def test_range_check_fires(self):
        with self.assertRaises(model.RangeError):
            model.check_spread([0, 512, 0, 0, 0, 0, 0, 0], "test")
        with self.assertRaises(model.RangeError):
            model.branch_metrics((128,) * 8, (128,) * 4, (0, 64, 0, 0), True)


class OffsetTest(unittest.TestCase):
    def test_negative_a_priori_keeps_extrinsic_sign(self):
        ch = (60, 30, 60, 30, 0, 0, 0, 0)
        systematic = tuple(max(ch[2 * u], ch[2 * u + 1]) for u in range(4))
        la = (0, -64, 0, 0)
        alpha = [0, 0, -32, 0, 0, 0, 0, 0]
        beta = [0, 0, -32, 0, -32, 0, -32, 0]

        g0, g1 = model.branch_metrics(ch, systematic, la, True)
        self.assertTrue(all(0 <= g <= 255 for g in g0 + g1))
        self.assertEqual((g0[1], g1[1]), (60, 30))

        _, difference, extrinsic, _, _ = model.a_posteriori(alpha, beta, g0, g1, la, systematic, (0,) * 8)
        clipped = clipped_extrinsic(alpha, beta, ch, systematic, la)
        self.assertEqual(difference[0], -30)
        self.assertLess(extrinsic[0], 0)
        self.assertGreater(clipped[0], 0, "the clipped branch metric should have flipped the sign")


class TrellisTest(unittest.TestCase):
    def test_parity_recursion(self):
        config = configure(PSK, 256, 1)
        info_u, _ = model.random_frame(config, 5)
        state = 0
        parity = []
        for u in info_u:
            parity.append(model.parity_of(state))
            state = model.NEXT[state][u]
        for k in range(3, config.n):
            expected = parity[k - 3] ^ (info_u[k - 1] & 1) ^ (info_u[k - 2] >> 1)
            self.assertEqual(parity[k], expected, "step %d" % k)

    def test_one_predecessor_per_input(self):
        for state in range(8):
            self.assertEqual(len(set(model.NEXT[state])), 4)
            self.assertEqual(len(set(model.PRED[state])), 4)
            for u in range(4):
                self.assertEqual(model.NEXT[model.PRED[state][u]][u], state)


class CleanFrameTest(unittest.TestCase):
    def test_noiseless_frames(self):
        for mode in (PSK, QAM):
            for iterations in (1, 3):
                config = configure(mode, 128, iterations)
                info_u, info_c = model.random_frame(config, 11 + mode)
                _, points = model.encode(config, info_u, info_c)
                result = model.Decoder().decode(config, points)
                self.assertEqual(result.u, info_u)
                if mode == QAM:
                    self.assertEqual(result.c, info_c)
                self.assertEqual(result.bytes, model.pack_bytes(mode, info_u, info_c))
                self.assertEqual(len(result.bytes), config.byte_count)

    def test_byte_packing_order(self):
        self.assertEqual(model.pack_bytes(PSK, [1, 2, 3, 0], [0] * 4), [0x39])
        self.assertEqual(model.pack_bytes(QAM, [1, 0, 0, 0, 0, 0, 0, 0], [0, 1] + [0] * 6), [0x21, 0, 0])


class ClampTest(unittest.TestCase):
    def test_table(self):
        expected = {64: 3, 96: 3, 128: 3, 160: 4, 192: 4, 256: 4, 384: 4, 1024: 4}
        for n, count in expected.items():
            self.assertEqual(model.iteration_clamp(n), count, "N = %d" % n)

    def test_formula_reproduces_table(self):
        for n in range(64, 1025, 32):
            self.assertEqual(model.clamp_formula(n), model.iteration_clamp(n), "N = %d" % n)

    def test_slot_turnover_margins(self):
        spare = model.slot_budget(160) - model.slot_turnover(160, 4)
        self.assertGreater(spare, 0, "N = 160 at 4 iterations does not fit")
        self.assertGreater(model.slot_turnover(128, 4), model.slot_budget(128), "N = 128 at 4 iterations fits")
        self.assertEqual(model.slot_turnover(1024, 4) - 512 - model.RELEASE_DELAY, 8416)

    def test_runs(self):
        self.assertEqual(configure(PSK, 64, 6).runs, 3)
        self.assertEqual(configure(PSK, 160, 6).runs, 4)
        self.assertEqual(configure(PSK, 1024, 6).runs, 4)
        self.assertEqual(configure(PSK, 1024, 2).runs, 2)


class StepDownTest(unittest.TestCase):
    def test_ready_low_after_step_down(self):
        self.assertAlmostEqual(model.step_down_ready_low(1024, 4, 768), 1400, delta=50)
        self.assertAlmostEqual(model.step_down_ready_low(1024, 4, 512), 3900, delta=50)

    def test_equal_lengths_wait_within_buffer(self):
        for n in range(64, 1025, 32):
            wait = model.step_down_ready_low(n, model.iteration_clamp(n), n)
            self.assertLessEqual(wait, model.BUFFER_SLACK, "N = %d" % n)


class RecordingRegister(model.LastWindowRegister):
    def __init__(self, name, events):
        super().__init__(name)
        self.events = events

    def write(self, metrics):
        self.events.append((self.name, "write"))
        super().write(metrics)

    def read(self):
        self.events.append((self.name, "read"))
        return super().read()


class SharedLastWindowDecoder(model.Decoder):
    def __init__(self):
        super().__init__()
        self.last_a[1] = self.last_a[0]


class LastWindowRegisterTest(unittest.TestCase):
    def test_every_read_follows_its_write(self):
        events = []
        decoder = model.Decoder()
        decoder.last_a = [RecordingRegister(register.name, events) for register in decoder.last_a]
        for number, (mode, n) in enumerate(((PSK, 64), (QAM, 96), (PSK, 160), (QAM, 256), (PSK, 768))):
            for iterations in (2, 3, 4):
                config = configure(mode, n, iterations)
                _, _, _, received = model.transmit(config, 40 + number, 5.0)
                del events[:]
                decoder.decode(config, received)
                for register in decoder.last_a:
                    mine = [kind for name, kind in events if name == register.name]
                    reads = config.runs // 2
                    self.assertEqual(mine.count("read"), reads, (n, iterations, register.name))
                    self.assertEqual(mine[0], "write")

    def test_read_before_write_raises(self):
        config = configure(PSK, 128, 2)
        decoder = model.Decoder()
        _, _, _, received = model.transmit(config, 1, 5.0)
        decoder.decode(config, received)
        frame = decoder.begin_frame(config, received)
        with self.assertRaises(RuntimeError):
            decoder.run_half_iteration(frame, 1, 2)

    def test_shared_register_changes_decoded_bytes(self):
        config = configure(QAM, 128, 2)
        changed = []
        for seed in range(5):
            _, _, _, received = model.transmit(config, seed, 6.0)
            own = model.Decoder().decode(config, received).bytes
            shared = SharedLastWindowDecoder().decode(config, received).bytes
            if own != shared:
                changed.append(seed)
        self.assertTrue(changed, "one LAST-A for both decoders decodes like one each")


class PermutationTest(unittest.TestCase):
    def test_pairs_of_the_tests(self):
        for n, (f1, f2) in model.COEFFICIENTS.items():
            pi = model.permutation(n, f1, f2)
            self.assertTrue(model.is_valid_pair(n, f1, f2), "N = %d" % n)
            self.assertEqual(sorted(pi), list(range(n)))
            self.assertTrue(all(pi[x] % 2 == x % 2 for x in range(n)))
            self.assertTrue(all(pi[x + n // 2] == (pi[x] + n // 2) % n for x in range(n // 2)))

    def test_invalid_pair(self):
        self.assertFalse(model.is_valid_pair(96, 11, 2))
        self.assertNotEqual(sorted(model.permutation(96, 11, 2)), list(range(96)))

    def test_validity_rule(self):
        for n in (96, 160, 192, 384):
            for f1 in range(1, 64, 2):
                for f2 in range(0, 64, 2):
                    bijective = len(set(model.permutation(n, f1, f2))) == n
                    self.assertEqual(model.is_valid_pair(n, f1, f2), bijective, (n, f1, f2))


class FormatTest(unittest.TestCase):
    def test_ring_word_round_trip(self):
        config = model.Config(QAM, 768, 3, 217, 48)
        self.assertEqual(config.ring_word() & 0x3F, 1 | 23 << 1)
        again = model.Config.from_ring_word(config.ring_word())
        self.assertEqual((again.mode, again.n, again.iterations, again.f1, again.f2), (QAM, 768, 3, 217, 48))

    def test_qam_partition(self):
        def distance(p, q):
            return (p[0] - q[0]) ** 2 + (p[1] - q[1]) ** 2

        def smallest(points):
            return min(distance(p, q) for i, p in enumerate(points) for q in points[i + 1:])

        points = model.QAM_POINTS
        self.assertEqual(len({p for pair in points for p in pair}), 16)
        self.assertEqual(min(distance(*pair) for pair in points), 2048)
        for parity in (0, 1):
            self.assertEqual(smallest([p for label in range(parity, 8, 2) for p in points[label]]), 512)
            for u0 in (0, 1):
                subset = [p for label in (2 * u0 + parity, 4 + 2 * u0 + parity) for p in points[label]]
                self.assertEqual(smallest(subset), 1024)


class VectorTest(unittest.TestCase):
    def test_files_are_current(self):
        texts = gen_vectors.generate_all()
        self.assertEqual(len(texts), len(gen_vectors.CASES))
        for name, text in sorted(texts.items()):
            path = os.path.join(gen_vectors.CASES_DIR, name + ".hex")
            self.assertTrue(os.path.exists(path), "%s is missing" % path)
            with open(path) as handle:
                self.assertTrue(handle.read() == text, "%s.hex is stale, run model/gen_vectors.py" % name)

    def test_structure(self):
        drops = {}
        for name in gen_vectors.CASES:
            with open(os.path.join(gen_vectors.CASES_DIR, name + ".hex")) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(lines[0], gen_vectors.HEADER)
            words = [int(line, 16) for line in lines if not line.startswith("//")]
            frames = words[0]
            position = 1
            drops[name] = 0
            for _ in range(frames):
                word = words[position]
                self.assertEqual((word >> 27) & 7, 0)
                config = model.Config.from_ring_word(word & 0x7FFFFFF)
                count = words[position + 1]
                symbols = words[position + 2:position + 2 + count]
                position += 2 + count
                output = words[position + 1:position + 1 + words[position]]
                position += 1 + len(output)
                self.assertTrue(all(symbol >> 14 == 0 for symbol in symbols) and all(b < 256 for b in output))
                if word >> 31:
                    drops[name] += 1
                    self.assertEqual(output, [])
                    continue
                starts = [index for index, symbol in enumerate(symbols) if symbol >> 12 & 1]
                ends = [index for index, symbol in enumerate(symbols) if symbol >> 13 & 1]
                self.assertEqual((count, starts, ends), (config.n, [0], [config.n - 1]), name)
                self.assertEqual(len(output), config.byte_count, name)
                self.assertEqual(bool(word >> 30 & 1), not config.valid, name)
            self.assertEqual(position, len(words), "%s has words after its last frame" % name)
        self.assertEqual(drops["drops"], 7)
        self.assertEqual(sum(drops.values()), 7)

    def test_size(self):
        total = sum(os.path.getsize(os.path.join(gen_vectors.CASES_DIR, name + ".hex"))
                    for name in gen_vectors.CASES)
        self.assertLess(total, 1 << 20)


def reencoded_uncoded_bits(config, received, decided_u):
    state = 0
    bits = []
    for k, u in enumerate(decided_u):
        label = 2 * u + model.parity_of(state)
        state = model.NEXT[state][u]
        i, q = received[k]
        distances = [(i - x) ** 2 + (q - y) ** 2 for x, y in model.QAM_POINTS[label]]
        bits.append(0 if distances[0] <= distances[1] else 1)
    return bits


class UncodedBitLocalityTest(unittest.TestCase):
    def test_one_wrong_decision_changes_one_uncoded_bit(self):
        config = configure(QAM, 256, 2)
        info_u, info_c = model.random_frame(config, 3)
        _, points = model.encode(config, info_u, info_c)
        decoder = model.Decoder()
        result = decoder.decode(config, points)
        self.assertEqual((result.u, result.c), (info_u, info_c))

        # one residual error in the u of symbol 100, as decoder 2 could leave it
        half = config.n // 2
        k = 100
        decoder.banks[k // half][k % half] ^= 1
        wrong_u, wrong_c, _ = decoder._decision_copy(config, points)
        changed = [j for j in range(config.n) if wrong_c[j] != result.c[j]]
        self.assertLessEqual(set(changed), {k})

        # the re-encoding output unit of the plan spreads the same error
        before = reencoded_uncoded_bits(config, points, result.u)
        after = reencoded_uncoded_bits(config, points, wrong_u)
        spread = [j for j in range(0, config.n, 2) if before[j] != after[j]]
        self.assertGreater(len(spread), 10)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.skipped) + len(result.unexpectedSuccesses)
    passed = result.testsRun - failed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or result.testsRun == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
