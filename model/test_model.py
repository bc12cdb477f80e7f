# =============================================================================
# test_model.py : self-tests of the reference model
# =============================================================================

import filecmp
import json
import os
import random
import tempfile
import unittest

import gen_cases
import mklu_model as model
from mklu_model import Beat, Mklu, LANES

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def rotl_by_string(x, n):
    bits = format(x, "064b")
    return int(bits[n:] + bits[:n], 2)


def hash_by_string(key, seed):
    def mix(x, a, b):
        return x ^ rotl_by_string(x, a) ^ rotl_by_string(x, b)
    s0 = key ^ seed
    x1 = mix((s0 + rotl_by_string(s0, 13)) % 2**64, 29, 47)
    x2 = mix((x1 + rotl_by_string(x1, 31)) % 2**64, 11, 37)
    return mix(x2, 19, 53)


def beats_of(keys, start_line=0):
    """Packs keys (None for an absent lane) into beats, tlast on the last."""
    beats = []
    for first in range(0, len(keys), LANES):
        lanes = keys[first:first + LANES]
        lanes += [None] * (LANES - len(lanes))
        line = start_line + len(beats)
        values = [model.value_of(line, lane) for lane in range(LANES)]
        beats.append(Beat(lanes, values, line=line))
    beats[-1].last = True
    return beats


def with_late_tlast(beats):
    """Moves the tlast to an empty beat that arrives late."""
    beats[-1].last = False
    line = beats[-1].line + 1
    values = [model.value_of(line, lane) for lane in range(LANES)]
    beats.append(Beat([None] * LANES, values, last=True, line=line, late=True))
    return beats


def keys_in_bank(unit, bank, count, bucket=None, skip=()):
    found = []
    key_id = 1
    while len(found) < count:
        key = model.key_of(key_id)
        b, c = model.bank_bucket(key, unit.seed)
        if b == bank and (bucket is None or c == bucket) and key not in skip:
            found.append(key)
        key_id += 1
    return found


class HashTest(unittest.TestCase):
    def test_against_string_rotation(self):
        rng = random.Random(5)
        for _ in range(200):
            key, seed = rng.getrandbits(64), rng.getrandbits(64)
            self.assertEqual(model.hash_key(key, seed), hash_by_string(key, seed))

    def test_zero_key_and_seed(self):
        self.assertEqual(model.hash_key(0, 0), 0)
        self.assertEqual(model.bank_bucket(0, 0), (0, 0))

    def test_ranges_and_spread(self):
        rng = random.Random(6)
        counts = [0] * model.BANKS
        for _ in range(12000):
            bank, bucket = model.bank_bucket(rng.getrandbits(64), 0x1234)
            self.assertTrue(0 <= bank < 12 and 0 <= bucket < 256)
            counts[bank] += 1
        self.assertTrue(all(800 < count < 1200 for count in counts))

    def test_mix64_known_values(self):
        # splitmix64 from state 0 gives 0xe220a8397b1dcdaf as its first output
        self.assertEqual(model.mix64(0x9E3779B97F4A7C15), 0xE220A8397B1DCDAF)
        self.assertEqual(model.key_of(0), 0)


class LoadTest(unittest.TestCase):
    def test_rejection_rates(self):
        for count, low, high in ((4096, 0.14, 0.18), (6144, 0.25, 0.29)):
            rng = random.Random(count)
            unit = Mklu()
            unit.seed = rng.getrandbits(64)
            for _ in range(count):
                unit.load_key(rng.getrandbits(64))
            self.assertTrue(low < unit.rejected / count < high)
            self.assertEqual(unit.inserted + unit.rejected, count)

    def test_bucket_fill_order(self):
        unit = Mklu()
        a, b, c = keys_in_bank(unit, 5, 3, bucket=17)
        self.assertEqual(unit.load_key(a), (model.LOAD_INSERTED, 5 * 512 + 34))
        self.assertEqual(unit.load_key(a), (model.LOAD_DUPLICATE, 5 * 512 + 34))
        self.assertEqual(unit.load_key(b), (model.LOAD_INSERTED, 5 * 512 + 35))
        self.assertEqual(unit.load_key(c), (model.LOAD_REJECTED, None))
        self.assertEqual(unit.load_key(b), (model.LOAD_DUPLICATE, 5 * 512 + 35))
        self.assertEqual((unit.inserted, unit.duplicates, unit.rejected), (2, 2, 1))
        self.assertTrue(unit.status_rejected)
        unit.clear()
        self.assertFalse(unit.status_rejected)
        self.assertIsNone(unit.lookup(a))

    def test_zero_key_misses_empty_table(self):
        unit = Mklu()
        self.assertIsNone(unit.lookup(0))
        unit.load_key(0)
        self.assertEqual(unit.lookup(0), 0)


class RowTest(unittest.TestCase):
    def test_empty_rows_keep_their_end(self):
        rows, error = model.split_rows(9, [3, 3, 7])
        self.assertEqual(rows, [(0, 3, False), (3, 3, False), (3, 7, False), (7, 9, True)])
        self.assertFalse(error)

    def test_leading_and_trailing_empty_rows(self):
        rows, error = model.split_rows(4, [0, 0, 4, 4])
        self.assertEqual(rows, [(0, 0, False), (0, 0, False), (0, 4, False), (4, 4, False)])
        self.assertFalse(error)

    def test_clamping(self):
        rows, error = model.split_rows(10, [6, 2, 12])
        self.assertEqual(rows, [(0, 6, False), (6, 6, False), (6, 10, False)])
        self.assertTrue(error)

    def test_row_limit(self):
        rows, error = model.split_rows(5, [0] * 17 + [5] * 16)
        self.assertEqual(len(rows), 30)
        self.assertTrue(error)
        rows, error = model.split_rows(5, [0] * 15 + [2] * 15)
        self.assertEqual(len(rows), 31)
        self.assertFalse(error)

    def test_no_offsets(self):
        self.assertEqual(model.split_rows(7, []), ([(0, 7, True)], False))
        self.assertEqual(model.split_rows(0, []), ([], False))


class ProbeTest(unittest.TestCase):
    def setUp(self):
        self.unit = Mklu()
        self.unit.seed = 0x0123456789ABCDEF
        self.k, self.j, self.l = keys_in_bank(self.unit, 3, 3)
        self.miss = keys_in_bank(self.unit, 3, 1, skip=(self.k, self.j, self.l))[0]
        self.unit.load(beats_of([self.k, self.j, self.l]))

    def test_last_wins_within_row(self):
        beats = beats_of([self.k, self.j, self.k, self.l, self.miss, self.j])
        rows = self.unit.probe(beats, [6])
        self.assertEqual(len(rows), 1)
        self.assertEqual([(p.beat, p.lane) for p in rows[0].pairs], [(0, 2), (0, 3), (0, 5)])

    def test_rows_do_not_cancel_each_other(self):
        beats = beats_of([self.k, self.k, self.j])
        rows = self.unit.probe(beats, [1])
        self.assertEqual([[p.lane for p in row.pairs] for row in rows], [[0], [1, 2]])
        self.assertTrue(rows[1].pairs[0].slot == rows[0].pairs[0].slot)

    def test_absent_lanes_and_split_flag(self):
        keys = ([self.k, None] * 6) * 40
        rows = self.unit.probe(beats_of(keys), [])
        self.assertEqual(len(rows), 1)
        self.assertEqual(rows[0].span, 40)
        self.assertTrue(rows[0].may_split)
        self.assertEqual(len(rows[0].pairs), 1)
        self.assertEqual(rows[0].pairs[0].index, 239)

    def test_positions(self):
        beats = beats_of([self.miss, self.k, self.j, self.miss])
        rows = self.unit.probe(beats, [0, 1, 3])
        words = Mklu.positions(rows)
        self.assertEqual([word >> 77 for word, _ in words], [2, 2, 1, 3, 2])
        self.assertEqual([last for _, last in words], [False, False, False, False, True])
        self.assertEqual(words[2][0] & (2**64 - 1), beats[0].values[1])

    def test_counters(self):
        beats = beats_of([self.k, self.miss, self.j])
        self.unit.probe(beats, [0, 2])
        self.assertEqual((self.unit.probe_entries, self.unit.probe_rows, self.unit.probe_pairs),
                         (3, 3, 2))


class LateTlastTest(unittest.TestCase):
    def setUp(self):
        self.unit = Mklu()
        self.keys = keys_in_bank(self.unit, 6, 20)
        self.unit.load(beats_of(self.keys))

    def probe(self, count, offsets, late=True):
        beats = beats_of(self.keys[:count])
        if late:
            beats = with_late_tlast(beats)
        return self.unit.probe(beats, offsets)

    def test_closed_rows_end_with_idle_beat(self):
        rows = self.probe(20, [12, 20])
        self.assertTrue(self.unit.idle_close)
        words = Mklu.positions(rows, self.unit.idle_close)
        self.assertEqual(words[-1], (0, True))
        self.assertEqual([last for _, last in words].count(True), 1)
        self.assertEqual(words[-2][0] >> 78 & 1, 1)
        self.assertEqual(len(words), 21)

    def test_empty_rows_at_the_end_are_counted_before(self):
        self.probe(20, [7, 20, 20])
        self.assertTrue(self.unit.idle_close)

    def test_open_row_waits_for_tlast(self):
        for offsets in ([7], [], [5, 30]):
            rows = self.probe(20, offsets)
            self.assertFalse(self.unit.idle_close, offsets)
            self.assertEqual(Mklu.positions(rows, self.unit.idle_close)[-1][0] >> 78 & 1, 1)

    def test_early_or_full_tlast_beat(self):
        self.probe(20, [12, 20], late=False)
        self.assertFalse(self.unit.idle_close)
        beats = with_late_tlast(beats_of(self.keys[:20]))
        beats[-1].keys[0] = self.keys[0]
        self.unit.probe(beats, [12, 21])
        self.assertFalse(self.unit.idle_close)

    def test_probe_without_entries(self):
        beats = with_late_tlast(beats_of([None]))
        rows = self.unit.probe(beats, [0, 0])
        self.assertFalse(self.unit.idle_close)
        self.assertEqual(len(rows), 2)

    def test_counters_ignore_idle_beat(self):
        self.probe(20, [12, 20])
        self.assertEqual((self.unit.probe_entries, self.unit.probe_rows, self.unit.probe_pairs),
                         (20, 2, 20))


class CaseTest(unittest.TestCase):
    def test_offsets_case_closes_late_probes(self):
        case = gen_cases.build_offsets()
        closes = [index for index, word in enumerate(case.expect)
                  if word >> 60 == gen_cases.EXPECT_CLOSE]
        self.assertGreaterEqual(len(closes), 5)
        for index in closes:
            row = case.expect[index - 1]
            self.assertEqual(row >> 60, gen_cases.EXPECT_ROW)
            self.assertEqual(row >> 59 & 1, 0)
        delays = [line >> 398 & 0xFF for line in case.key_lines]
        self.assertTrue(all(delay in (0, gen_cases.LATE_GAP) for delay in delays))
        self.assertGreaterEqual(delays.count(gen_cases.LATE_GAP), len(closes))

    def test_register_reset_keeps_core_state(self):
        case = gen_cases.Case("check", 1)
        case.unit.inserted = 5
        case.unit.off_error = True
        case.ctrl_mode = 1
        case.seed_register = 77
        case.unit.load_mode = True
        case.traffic(0, 1, load=True)
        case.reset(gen_cases.CFG)
        self.assertTrue(case.load_counters_known and case.off_error_known)
        self.assertEqual((case.ctrl_mode, case.seed_register), (0, 0))
        self.assertTrue(case.unit.load_mode)
        opcodes = [word >> 120 for word in case.script]
        self.assertNotIn(gen_cases.OP_MODE_OPEN, opcodes)
        case.wait()
        self.assertEqual(case.script[-1] >> 120, gen_cases.OP_MODE_OPEN)
        case.idle_point()
        self.assertFalse(case.unit.load_mode)
        self.assertEqual(case.unit.inserted, 5)

    def test_clear_runs_ahead_of_mode(self):
        case = gen_cases.Case("check", 1)
        case.unit.inserted = 5
        case.unit.load_mode = True
        case.ctrl_mode = 1
        case.write(gen_cases.ADDR_CTRL, 0x2)
        case.clear_first()
        word = case.script[-1]
        self.assertEqual(word >> 120, gen_cases.OP_CLEAR_MODE)
        self.assertEqual((word & 1, word >> 1 & 1), (1, 0))
        self.assertFalse(case.unit.load_mode)
        self.assertEqual(case.unit.inserted, 0)


class EmissionTest(unittest.TestCase):
    def setUp(self):
        self.unit = Mklu()
        self.unit.seed = 0x0F1E2D3C4B5A6978
        self.keys = [model.key_of(key_id) for key_id in range(1, 1400)]
        self.unit.load(beats_of(self.keys))
        self.hits = [key for key in self.keys if self.unit.lookup(key) is not None]

    def continued_beats(self, row):
        return sorted({entry.beat for entry, continued, _ in row.emitted if continued})

    def test_one_beat_in_part_for_each_beat_past_32(self):
        for beats, parts in ((31, 0), (32, 0), (33, 1), (34, 2), (40, 8), (60, 28)):
            rows = self.unit.probe(beats_of(self.hits[:beats * LANES]), [beats * LANES])
            self.assertTrue(rows[0].split_known)
            self.assertEqual(self.continued_beats(rows[0]), list(range(parts)), beats)
            self.assertEqual(len(rows[0].emitted), beats * LANES)

    def test_cancel_reaches_only_beats_in_the_buffer(self):
        for distance, emitted in ((31, 479), (32, 480), (33, 480)):
            keys = list(self.hits[:40 * LANES])
            keys[distance * LANES + 4] = keys[4]
            rows = self.unit.probe(beats_of(keys), [40 * LANES])
            self.assertEqual(len(rows[0].emitted), emitted, distance)
            self.assertEqual(len(rows[0].pairs), 479)
            superseded = [entry.index for entry, _, gone in rows[0].emitted if gone]
            self.assertEqual(superseded, [] if distance == 31 else [4])

    def test_tlast_beat_that_may_merge(self):
        beats = beats_of(self.hits[:32 * LANES])
        beats[-1].last = False
        beats.append(Beat([None] * LANES, [0] * LANES, last=True))
        self.assertFalse(self.unit.probe(beats, [])[0].split_known)
        beats[-1].late = True
        row = self.unit.probe(beats, [])[0]
        self.assertTrue(row.split_known)
        self.assertEqual(self.continued_beats(row), [0])
        self.assertTrue(self.unit.probe(beats, [32 * LANES])[0].split_known)

    def test_repaired_offsets_at_an_empty_tlast_beat(self):
        for offsets in ([7, 7, 6], [7, 6, 6], [7, 7, 6, 6], [6, 6, 5], [7, 7, 7]):
            rows, error = model.split_rows(6, offsets)
            self.assertTrue(error, offsets)
            self.assertEqual([end for _, end, _ in rows], [6] * len(offsets))
        rows, error = model.split_rows(6, [1, 7, 7, 6])
        self.assertEqual([end for _, end, _ in rows], [1, 6, 6, 6])


class RaceTest(unittest.TestCase):
    def race(self, offset):
        case = gen_cases.Case("check", 1)
        case.unit.load(beats_of([model.key_of(1)]))
        keys = [[1, 2] + [None] * 10]
        gen_cases.race(case, offset, gen_cases.race_either(keys, [2]), gen_cases.ADDR_CTRL, 1)
        return case

    def test_first_key_beat_up_to_e_plus_1_keeps_the_old_mode(self):
        for offset in gen_cases.RACE_OFFSETS:
            case = self.race(offset)
            word = [word for word in case.script if word >> 120 == gen_cases.OP_RACE][0]
            self.assertEqual(word >> 61 & 0xFF, offset & 0xFF)
            loads = [word >> 104 & 1 for word in case.script if word >> 120 == gen_cases.OP_TRAFFIC]
            self.assertEqual(loads, [int(offset > gen_cases.RACE_LAST_OLD)], offset)
            self.assertTrue(case.unit.load_mode)
            self.assertEqual(case.unit.inserted, 1 if offset <= 1 else 2)


class PartTest(unittest.TestCase):
    CHECKS = ["workload", "load_full", "cancel", "load_bucket", "long_rows", "partial_emit",
              "contention", "offsets", "empty_tlast", "resets", "resets_random", "registers",
              "latency", "test_mode", "mode_clear", "change_race"]

    @staticmethod
    def parts_of(case):
        """Splits the script of a case at its part words into (name, key base,
        script) triples."""
        parts = []
        for word in case.script:
            if word >> 120 == gen_cases.OP_PART:
                text = bytes(word >> shift & 0xFF for shift in range(112, 8, -8))
                parts.append((text.strip(b"\0").decode(), word & 0xFFFF, []))
            else:
                parts[-1][2].append(word)
        return parts

    def test_parts_are_their_own_cases(self):
        names = []
        for builder in gen_cases.BUILDERS:
            case = builder()
            if case.script[0] >> 120 != gen_cases.OP_PART:
                names.append(case.name)
                continue
            bases = [0, 0, 0]
            for name, key_base, script in self.parts_of(case):
                names.append(name)
                alone = getattr(gen_cases, "build_" + name)()
                self.assertEqual(key_base, bases[0], name)
                moved = []
                for word in script:
                    if word >> 120 == gen_cases.OP_TRAFFIC:
                        for (lsb, width), base in zip(gen_cases.TRAFFIC_STARTS, bases):
                            self.assertGreaterEqual(word >> lsb & ((1 << width) - 1), base)
                            word -= base << lsb
                    moved.append(word)
                self.assertEqual(moved, alone.script, name)
                memories = ((case.key_lines, alone.key_lines), (case.offset_lines, alone.offset_lines),
                            (case.expect, alone.expect))
                for index, (joined, own) in enumerate(memories):
                    self.assertEqual(joined[bases[index]:bases[index] + len(own)], own, name)
                    bases[index] += len(own)
            self.assertEqual(bases, [len(case.key_lines), len(case.offset_lines), len(case.expect)],
                             case.name)
        self.assertEqual(sorted(names), sorted(self.CHECKS))


class CaseFileTest(unittest.TestCase):
    def test_cases_are_the_bench_runs(self):
        with open(os.path.join(CASES, "..", "..", "design.json")) as handle:
            runs = [entry.split()[0] for entry in json.load(handle)["bench"]["plusargs"]]
        files = sorted(name[:-len("_script.hex")] for name in os.listdir(CASES)
                       if name.endswith("_script.hex"))
        built = sorted(builder().name for builder in gen_cases.BUILDERS)
        self.assertEqual(sorted(run[len("+test="):] for run in runs), built)
        self.assertEqual(files, built)

    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            for builder in gen_cases.BUILDERS:
                case = builder()
                case.write_files(folder)
                for suffix in ("script", "keys", "offsets", "expect"):
                    name = "%s_%s.hex" % (case.name, suffix)
                    self.assertTrue(filecmp.cmp(os.path.join(folder, name),
                                                os.path.join(CASES, name), shallow=False), name)


if __name__ == "__main__":
    unittest.main()
