"""Unit tests of the reference model."""

import json
import unittest
from pathlib import Path

from model.bothwell_md import (BANKS, CTRL, CURRENT, J_MAX, LAMBDA, MARK, NONE, OVERRUN, STATUS, STRIPE, THRESH,
                               WEIGHT, WINDOW, Beat, Candidate, Model, aligned_row, cost, current_address,
                               fetch_position, mark_address, score_candidate, window_address)
from model.workload import figures, run_workload

CASES = Path(__file__).parent / "cases" / "model"
REGISTERS = {"CTRL": CTRL, "STRIPE": STRIPE, "THRESH": THRESH, "WEIGHT": WEIGHT, "LAMBDA": LAMBDA, "STATUS": STATUS}


def uniform(value):
    return (value,) * 16


# scenario builder

def window_beat(cycle, slice_number, word, ps, pr, stripe=0):
    part, row = divmod(word, 32)
    return cycle, Beat(WINDOW, stripe, window_address(slice_number, part, row), uniform(ps), uniform(pr))


def group_beats(spec):
    """Groups in the recommended order: four WINDOW beats, then one CURRENT beat."""
    order = []
    for group in range(spec["count"]):
        for word in range(4 * group, 4 * group + 4):
            order.append((WINDOW, spec["slice"], word))
        order.append((CURRENT, spec["slot"], group))
    if "mark" in spec:
        order.append((MARK, spec["mark"]["base"], spec["mark"]["slot"]))
    value = spec["value"]
    beats = []
    for index, (kind, first, second) in enumerate(order):
        cycle = spec["cycle"] + spec["spacing"] * index
        stripes = range(4) if spec.get("interleave") else [0]
        for stripe in stripes:
            if kind == WINDOW:
                beats.append(window_beat(cycle + stripe, first, second, value, value + 1, stripe))
            elif kind == CURRENT:
                beat = Beat(CURRENT, stripe, current_address(first, second), uniform(value + 2), uniform(value + 3))
                beats.append((cycle + stripe, beat))
            else:
                beats.append((cycle + stripe, Beat(MARK, stripe, mark_address(first, second), None, None)))
    return beats


def fill_beats(spec):
    """A whole window and slot in the recommended order: three slices, then sixteen groups."""
    base = spec["base"]
    beats = []
    cycle = spec["cycle"]
    for offset in range(3):
        for word in range(64):
            beats.append(window_beat(cycle, (base + offset) % 8, word, spec["ps"], spec["pr"]))
            cycle += 1
    new_slice = (base + 3) % 8
    for group in range(16):
        for word in range(4 * group, 4 * group + 4):
            beats.append(window_beat(cycle, new_slice, word, spec["ps"], spec["pr"]))
            cycle += 1
        beat = Beat(CURRENT, 0, current_address(spec["slot"], group), uniform(spec["src"]), uniform(spec["src"]))
        beats.append((cycle, beat))
        cycle += 1
    return beats


def spec_beat(spec):
    kind = spec["kind"]
    if kind == "WINDOW":
        address = window_address(spec["slice"], spec["part"], spec["row"])
        return Beat(WINDOW, spec.get("stripe", 0), address, uniform(spec["data0"]), uniform(spec["data1"]))
    if kind == "CURRENT":
        address = current_address(spec["slot"], spec["pair"])
        return Beat(CURRENT, spec.get("stripe", 0), address, uniform(spec["data0"]), uniform(spec["data1"]))
    return Beat(MARK, spec.get("stripe", 0), mark_address(spec["base"], spec["slot"]), None, None)


def block_candidates(spec):
    count = spec["count"]
    last = spec.get("last", count - 1)
    candidates = []
    for index in range(count):
        if "rates" in spec:
            rate = spec["rates"][index]
        else:
            rate = spec["rate_start"] + spec["rate_step"] * index
        mode = spec["modes"][index] if "modes" in spec else index % 64
        mvx, mvy = spec["vectors"][index] if "vectors" in spec else (0, 0)
        rec = spec["recs"][index] if "recs" in spec else spec["rec"]
        candidates.append(Candidate([uniform(rec)] * 32, mode, mvx, mvy, rate, index == last))
    return candidates


def build(case):
    model = Model()
    for write in case.get("registers", []):
        model.write_reg(write["cycle"], REGISTERS[write["name"]], write["value"])
    beats = []
    for spec in case.get("groups", []):
        beats += group_beats(spec)
    if "fill" in case:
        beats += fill_beats(case["fill"])
    beats += [(spec["cycle"], spec_beat(spec)) for spec in case.get("beats", [])]
    for cycle, beat in sorted(beats, key=lambda item: item[0]):
        model.feed(cycle, beat)
    for spec in case.get("blocks", []):
        for candidate in block_candidates(spec):
            model.offer(candidate)
    gaps = case.get("valid_gaps", {})
    model.valid_gaps = [gaps.get(str(row), 0) for row in range(1 + max(map(int, gaps), default=-1))]
    if "dec_ready_from" in case:
        start = case["dec_ready_from"]
        model.dec_ready = lambda cycle: cycle >= start
    for write in case.get("reset", []):
        model.core_reset(write["cycle"], write["length"])
    return model, beats


EXPECTATIONS = {"write_log", "status", "status_events", "drops", "staged", "current_rows", "queue_entries",
                "first_accept", "accepted_first", "accepted_count", "accepted_at", "cand_ready", "dec_valid",
                "decisions", "dec_taken", "abandoned", "scores", "scores_at", "fdo_count"}


class HandCases(unittest.TestCase):
    def check_score(self, case):
        background = case["background"]
        src = [[background["src"]] * 16 for row in range(32)]
        rec = [[background["rec"]] * 16 for row in range(32)]
        ps = [[[[background["ps"]] * 16 for row in range(32)] for part in range(2)] for word in range(4)]
        pr = [[[[background["pr"]] * 16 for row in range(32)] for part in range(2)] for word in range(4)]
        sample = case["candidate_sample"]
        src[sample["row"]][sample["sample"]] = sample["src"]
        rec[sample["row"]][sample["sample"]] = sample["rec"]
        place = case["window_sample"]
        ps[place["slice"]][place["part"]][place["row"]][place["sample"]] = place["ps"]
        pr[place["slice"]][place["part"]][place["row"]][place["sample"]] = place["pr"]
        candidate = Candidate(rec, 0, case["mvx"], case["mvy"], case["rate"], True)
        for expect in case["expect"]:
            with self.subTest(thresh=expect["thresh"]):
                got = score_candidate(src, ps, pr, candidate, expect["thresh"], case["weight"], case["lambda"])
                self.assertEqual(got, (expect["sse"], expect["f"], expect["j"]))

    def check_fetch(self, case):
        column_pattern = [[[tuple(64 * part + 16 * word + i for i in range(16)) for row in range(32)]
                           for part in range(2)] for word in range(4)]
        row_pattern = [[[uniform(32 * part + row) for row in range(32)] for part in range(2)] for word in range(4)]
        for spec in case["rows"]:
            with self.subTest(r=spec["r"], mvx=spec["mvx"]):
                column = spec["column"]
                part = spec["part"]
                position = fetch_position(spec["r"], spec["mvx"], spec["mvy"])
                self.assertEqual(position, (part, spec["row"], column // 16, column % 16))
                got = aligned_row(column_pattern, spec["r"], spec["mvx"], spec["mvy"])
                self.assertEqual(got, tuple(64 * part + column + i for i in range(16)))
                got = aligned_row(row_pattern, spec["r"], spec["mvx"], spec["mvy"])
                self.assertEqual(got, uniform(32 * part + spec["row"]))

    def check_scenario(self, case):
        expect = case["expect"]
        self.assertLessEqual(set(expect), EXPECTATIONS, "expectation that no check reads")
        model, beats = build(case)
        result = model.run(case["run"])

        if "write_log" in expect:
            self.assertEqual([list(entry) for entry in result.write_log], expect["write_log"])
        if "status" in expect:
            self.assertEqual(result.status, expect["status"])
        if "status_events" in expect:
            self.assertEqual([list(event) for event in result.status_events], expect["status_events"])
        if "drops" in expect:
            self.assertEqual([[cycle, reason] for cycle, beat, reason in result.drops], expect["drops"])
        if "staged" in expect:
            self.assertEqual(model.staged(), expect["staged"])
        if "current_rows" in expect:
            rows = model.current_source[expect["current_rows"]["slot"]]
            for row, value in expect["current_rows"]["written"].items():
                self.assertEqual(rows[int(row)], uniform(value))
            for row in expect["current_rows"]["unwritten"]:
                self.assertIsNone(rows[row])
        if "queue_entries" in expect:
            self.assertEqual([list(entry) for entry in result.queue_entries], expect["queue_entries"])
        if "first_accept" in expect:
            self.assertEqual(result.accepted[0][0], expect["first_accept"])
        if "accepted_first" in expect:
            got = [list(entry) for entry in result.accepted[:len(expect["accepted_first"])]]
            self.assertEqual(got, expect["accepted_first"])
        if "accepted_count" in expect:
            self.assertEqual(len(result.accepted), expect["accepted_count"])
        if "accepted_at" in expect:
            accepted = dict(result.accepted)
            for cycle, row in expect["accepted_at"]:
                self.assertEqual(accepted.get(cycle), row, f"row accepted in cycle {cycle}")
        if "cand_ready" in expect:
            window = expect["cand_ready"]
            low = [cycle for cycle in range(window["from"], window["to"] + 1) if not result.cand_ready[cycle]]
            self.assertEqual(low, [cycle for first, last in window["low"] for cycle in range(first, last + 1)])
        if "dec_valid" in expect:
            window = expect["dec_valid"]
            high = [cycle for cycle in range(window["from"], window["to"] + 1) if result.dec_valid[cycle]]
            self.assertEqual(high, [cycle for first, last in window["high"] for cycle in range(first, last + 1)])
        if "decisions" in expect:
            self.assertEqual([list(decision) for decision in result.decisions], expect["decisions"])
        if "dec_taken" in expect:
            self.assertEqual([list(entry) for entry in result.dec_taken], expect["dec_taken"])
        if "abandoned" in expect:
            self.assertEqual([list(entry) for entry in result.abandoned], expect["abandoned"])
        if "scores" in expect:
            got = [[score.block, score.index, score.j, score.scored] for score in result.scores]
            self.assertEqual(got, expect["scores"])
        if "scores_at" in expect:
            for position, entry in expect["scores_at"].items():
                score = result.scores[int(position)]
                self.assertEqual([score.block, score.index, score.j, score.scored], entry)
        if "fdo_count" in expect:
            self.assertEqual(len(result.fdo), expect["fdo_count"])
            self.assertEqual(sorted((cycle + 2, beat) for cycle, beat in beats), result.fdo)


def case_test(path):
    def test(self):
        case = json.loads(path.read_text())
        getattr(self, "check_" + case["kind"])(case)
    return test


for case_path in sorted(CASES.glob("*.json")):
    setattr(HandCases, "test_" + case_path.stem, case_test(case_path))


class Arithmetic(unittest.TestCase):
    def test_cost_floors_and_saturates(self):
        self.assertEqual(cost(0, 15, 1, 0, 0), 0)
        self.assertEqual(cost(0, 16, 1, 0, 0), 1)
        self.assertEqual(cost(0, 0, 0, 1, 255), 0)
        self.assertEqual(cost(0, 0, 0, 1, 256), 1)
        self.assertEqual(cost(J_MAX, 16, 16, 0, 0), J_MAX)

    def test_largest_in_range_cost_does_not_saturate(self):
        largest = cost(512 * 1023 ** 2, 512 * 2046 ** 2, 255, 0xFFFF, 0xFFFF)
        self.assertLess(largest, 2 ** 36)

    def test_mask_uses_source_difference(self):
        src = [uniform(100)] * 32
        candidate = Candidate([uniform(90)] * 32, 0, 0, 0, 0, True)
        pr = [[[uniform(95)] * 32] * 2] * 4
        # f = (90 - 95) - (100 - ps) is -5 with ps = 100, and the sample is kept for T = 0
        ps = [[[uniform(100)] * 32] * 2] * 4
        self.assertEqual(score_candidate(src, ps, pr, candidate, 0, 16, 0), (51200, 12800, 64000))
        # abs(src - ps) = 1 > T masks every sample
        ps = [[[uniform(101)] * 32] * 2] * 4
        self.assertEqual(score_candidate(src, ps, pr, candidate, 0, 16, 0), (51200, 0, 51200))
        self.assertEqual(score_candidate(src, ps, pr, candidate, 1, 16, 0), (51200, 512 * 16, 51200 + 512 * 16))


class Timing(unittest.TestCase):
    def setUp(self):
        self.model = Model()
        self.model.write_reg(0, CTRL, 1)

    def test_feed_passes_every_beat_two_cycles_later(self):
        beats = [Beat(kind, stripe, 5, None, None, valid) for kind in (MARK, NONE) for stripe in range(4)
                 for valid in (True, False)]
        for cycle, beat in enumerate(beats):
            self.model.feed(cycle, beat)
        result = self.model.run(40)
        self.assertEqual(result.fdo, [(cycle + 2, beat) for cycle, beat in enumerate(beats)])

    def test_stripe_write_applies_to_later_beats(self):
        # The beat in 9 takes effect in 11, after the write, but its capture is decided at the pins with
        # the old STRIPE.
        self.model.write_reg(9, STRIPE, 2)
        self.model.feed(9, Beat(MARK, 2, mark_address(1, 1), None, None))
        self.model.feed(20, Beat(MARK, 2, mark_address(2, 2), None, None))
        self.model.feed(30, Beat(MARK, 0, mark_address(3, 3), None, None))
        result = self.model.run(40)
        self.assertEqual(result.queue_entries, [(22, 2, 2)])

    def test_disabled_core_captures_nothing(self):
        model = Model()
        model.feed(5, Beat(MARK, 0, 0, None, None))
        result = model.run(20)
        self.assertEqual(result.queue_entries, [])
        self.assertEqual(len(result.fdo), 1)

    def test_status_set_wins_over_clear(self):
        for cycle in (9, 10, 11):
            self.model.feed(cycle, Beat(CURRENT, 0, current_address(0, cycle - 9), uniform(1), uniform(2)))
        # OVERRUN is set in cycle 13, the cycle that also clears it
        self.model.write_reg(13, STATUS, 1 << OVERRUN)
        self.assertEqual(self.model.run(14).status, 1 << OVERRUN)
        self.model.write_reg(20, STATUS, 0xF)
        self.assertEqual(self.model.run(20).status, 1 << OVERRUN)
        self.assertEqual(self.model.run(21).status, 0)

    def test_reset_clears_core_and_keeps_store(self):
        model = self.model
        model.write_reg(1, THRESH, 9)
        model.feed(5, Beat(CURRENT, 0, current_address(3, 0), uniform(7), uniform(8)))
        model.feed(6, Beat(CURRENT, 0, current_address(3, 1), uniform(7), uniform(8)))
        for cycle in range(20, 40):
            model.feed(cycle, Beat(NONE, 1, cycle, None, None))
        # rst_n low in cycles 25 to 28, the core in reset in 25 to 30
        model.core_reset(25, 4)
        model.write_reg(27, LAMBDA, 77)
        result = model.run(45)
        self.assertEqual([cycle for cycle, beat in result.fdo], [7, 8, 22, 23, 24] + list(range(33, 42)))
        self.assertEqual(result.registers[CTRL], 0)
        self.assertEqual(result.registers[THRESH], 0)
        self.assertEqual(result.registers[LAMBDA], 77)
        # write cycles 9 and 10 store rows 0 and 1, and the reset empties CUR of rows 2 and 3
        self.assertEqual(model.current_source[3][1], uniform(8))
        self.assertIsNone(model.current_source[3][2])
        self.assertEqual(model.staged(), [0] * len(BANKS))
        self.assertEqual(result.cand_ready[25:31], [0] * 6)


class Workload(unittest.TestCase):
    def test_recommended_order_with_four_stripes(self):
        model, result, schedule, candidates, expected = run_workload()
        numbers = figures(result)
        self.assertEqual([tuple(decision[:6]) for decision in result.decisions], expected)
        self.assertEqual(result.status, 0)
        self.assertEqual(numbers["decision_latency"], (13, 13))
        self.assertEqual(result.write_cycles, 32 * 24 + 2 * 3 * 32)
        self.assertEqual(len(result.fdo), len(schedule))
        self.assertEqual(numbers["idle_cycles"], numbers["idle_before_write_cycle"])
        self.assertEqual(numbers["write_cycles_by_words"], {4: 2 * 96, 5: 24 * 32})

    def test_scores_match_score_candidate(self):
        model, result, schedule, candidates, expected = run_workload(seed=3)
        lowest = {}
        for score in result.scores:
            lowest[score.block] = min(score.j, lowest.get(score.block, J_MAX))
        self.assertEqual([lowest[block] for block in sorted(lowest)], [entry[5] for entry in expected])
        self.assertEqual([tuple(decision[:6]) for decision in result.decisions], expected)

    def test_results_do_not_depend_on_register_write_cycle(self):
        model, result, schedule, candidates, expected = run_workload()
        for register_cycle in (2, 10):
            moved = Model()
            for address, value in ((STRIPE, 0), (THRESH, 24), (WEIGHT, 40), (LAMBDA, 600), (CTRL, 1)):
                moved.write_reg(register_cycle, address, value)
            for cycle, beat in schedule:
                moved.feed(cycle + 14, beat)
            for candidate in candidates:
                moved.offer(candidate)
            other = moved.run(result.cycles + 20)
            self.assertEqual([decision[:6] for decision in other.decisions],
                             [decision[:6] for decision in result.decisions])


if __name__ == "__main__":
    unittest.main()
