"""Sustained workload in the recommended feed order, with four stripes on one feed."""

import random
import sys

from .bothwell_md import (CTRL, CURRENT, J_MAX, LAMBDA, MARK, ROWS, SLICES, SLOTS, STRIPE, THRESH, WEIGHT, WINDOW,
                          Beat, Candidate, Model, aligned_row, best_index, current_address, mark_address,
                          score_candidate, window_address)

STRIPES = 4
BLOCK_ROWS = 2
BLOCKS_PER_ROW = 12
CANDIDATES = 17
SETTINGS = {THRESH: 24, WEIGHT: 40, LAMBDA: 600}


def clamp(value):
    return max(0, min(1023, value))


def block_base(row, column):
    """Absolute first slice of a block. A new block row skips past the four slices still in use."""
    return row * (BLOCKS_PER_ROW + 3) + column


class StripeFeed:
    """Picture data and beat order of one stripe."""

    def __init__(self, stripe, rng):
        self.stripe = stripe
        self.rng = rng
        self.slices = {}
        self.beats = []
        self.current = []
        self.blocks = []
        for number in range(BLOCK_ROWS * BLOCKS_PER_ROW):
            row, column = divmod(number, BLOCKS_PER_ROW)
            base = block_base(row, column)
            self.blocks.append(base)
            new_slices = range(base, base + 4) if column == 0 else [base + 3]
            for slice_number in new_slices:
                self.slices[slice_number] = self._slice()
            window = [self.slices[base + i][0] for i in range(4)]
            motion = (rng.randint(-20, 20), rng.randint(-6, 6))
            source = [tuple(clamp(sample + rng.randint(-5, 5)) for sample in aligned_row(window, r, *motion))
                      for r in range(ROWS)]
            self.current.append(source)
            self._order(number, base, new_slices, source)

    def _slice(self):
        source = [[tuple(self.rng.randint(0, 1023) for i in range(16)) for row in range(ROWS)] for part in range(2)]
        reconstruction = [[tuple(clamp(sample + self.rng.randint(-12, 12)) for sample in word) for word in part]
                          for part in source]
        return source, reconstruction

    def _window_beat(self, slice_number, word):
        part, row = divmod(word, ROWS)
        source, reconstruction = self.slices[slice_number]
        address = window_address(slice_number % SLICES, part, row)
        return Beat(WINDOW, self.stripe, address, source[part][row], reconstruction[part][row])

    def _order(self, number, base, new_slices, source):
        # Each beat waits for the DUT's block that must be finished (or started) first.
        extra = list(new_slices)[:-1]
        for slice_number in extra:
            after = ("complete", self._last_user(number, slice_number))
            for word in range(64):
                self.beats.append((after, self._window_beat(slice_number, word)))
        new_slice = base + 3
        slice_after = ("complete", self._last_user(number, new_slice))
        slot_after = ("complete", number - SLOTS)
        for group in range(16):
            for word in range(4 * group, 4 * group + 4):
                self.beats.append((slice_after, self._window_beat(new_slice, word)))
            address = current_address(number % SLOTS, group)
            self.beats.append((slot_after, Beat(CURRENT, self.stripe, address, source[2 * group],
                                                source[2 * group + 1])))
        self.beats.append((("started", number - 4), Beat(MARK, self.stripe, mark_address(base % SLICES,
                                                                                          number % SLOTS), None, None)))

    def _last_user(self, number, slice_number):
        users = [earlier for earlier in range(number)
                 if (slice_number - self.blocks[earlier]) % SLICES < 4]
        return max(users, default=-1)

    def window(self, number):
        base = self.blocks[number]
        return ([self.slices[base + i][0] for i in range(4)], [self.slices[base + i][1] for i in range(4)])


def make_candidates(feed, rng):
    candidates = []
    expected = []
    for number, source in enumerate(feed.current):
        ps_window, pr_window = feed.window(number)
        costs = []
        block = []
        for index in range(CANDIDATES):
            mvx = rng.randint(-24, 24)
            mvy = rng.randint(-8, 8)
            rows = [tuple(clamp(sample + rng.randint(-20, 20)) for sample in aligned_row(pr_window, r, mvx, mvy))
                    for r in range(ROWS)]
            candidate = Candidate(rows, rng.randint(0, 63), mvx, mvy, rng.randint(0, 3000), index == CANDIDATES - 1)
            block.append(candidate)
            costs.append(score_candidate(source, ps_window, pr_window, candidate, SETTINGS[THRESH],
                                         SETTINGS[WEIGHT], SETTINGS[LAMBDA])[2])
        best = best_index(costs)
        expected.append((number, best, block[best].mode, block[best].mvx, block[best].mvy, costs[best]))
        candidates.extend(block)
    return candidates, expected


def run_workload(seed=1, dut_stripe=0, limit=40000):
    rng = random.Random(seed)
    feeds = [StripeFeed(stripe, random.Random(seed * 10 + stripe)) for stripe in range(STRIPES)]
    candidates, expected = make_candidates(feeds[dut_stripe], rng)
    blocks = len(feeds[dut_stripe].blocks)
    first_rows = [ROWS * CANDIDATES * number for number in range(blocks)]
    last_rows = [first + ROWS * CANDIDATES - 1 for first in first_rows]

    model = Model()
    model.write_reg(0, STRIPE, dut_stripe)
    for address, value in SETTINGS.items():
        model.write_reg(0, address, value)
    model.write_reg(0, CTRL, 1)
    for candidate in candidates:
        model.offer(candidate)

    def released(condition, accepted):
        kind, number = condition
        if number < 0:
            return True
        if kind == "complete":
            return accepted > last_rows[number]
        return accepted > first_rows[number]

    # round-robin feed arbitration
    positions = [0] * STRIPES
    turn = 0
    schedule = []
    result = model.run(1)
    cycle = 1
    while cycle < limit and any(positions[s] < len(feeds[s].beats) for s in range(STRIPES)):
        accepted = len(result.accepted)
        for offset in range(STRIPES):
            stripe = (turn + offset) % STRIPES
            if positions[stripe] < len(feeds[stripe].beats):
                condition, beat = feeds[stripe].beats[positions[stripe]]
                if released(condition, accepted):
                    model.feed(cycle, beat)
                    schedule.append((cycle, beat))
                    positions[stripe] += 1
                    turn = stripe + 1
                    break
        cycle += 1
        result = model.run(cycle)

    while cycle < limit and len(result.dec_taken) < blocks:
        cycle += 100
        result = model.run(cycle)
    return model, result, schedule, candidates, expected


def figures(result):
    rows = len(result.accepted)
    first = result.accepted[0][0]
    last = result.accepted[-1][0]
    accepted = {cycle for cycle, row in result.accepted}
    writes = {cycle for cycle, words in result.write_log}
    idle = [cycle for cycle in range(first, last) if cycle not in accepted]
    last_accepts = {row // (ROWS * CANDIDATES): cycle for cycle, row in result.accepted
                    if row % (ROWS * CANDIDATES) == ROWS * CANDIDATES - 1}
    latencies = [decision.cycle - last_accepts[decision.block] for decision in result.decisions]
    words = {}
    for cycle, count in result.write_log:
        words[count] = words.get(count, 0) + 1
    blocks = rows // (ROWS * CANDIDATES)
    return {
        "candidates": rows // ROWS,
        "first_accept": first,
        "last_accept": last,
        "cand_cycles_x1000": round((last - first + 1) * 1000 / (rows // ROWS)),
        "idle_cycles": len(idle),
        "idle_before_write_cycle": sum(1 for cycle in idle if cycle + 1 in writes),
        "write_cycles": result.write_cycles,
        "write_cycles_per_block": result.write_cycles / blocks,
        "write_cycles_by_words": dict(sorted(words.items())),
        "decision_latency": (min(latencies), max(latencies)),
        "status": result.status,
        "cycles": result.cycles,
    }


def main():
    model, result, schedule, candidates, expected = run_workload()
    got = [tuple(decision[:6]) for decision in result.decisions]
    numbers = figures(result)
    sent = {id(beat): cycle for cycle, beat in schedule}
    numbers["feed_latency"] = sorted({cycle - sent[id(beat)] for cycle, beat in result.fdo})
    for name, value in numbers.items():
        print(f"{name:32} {value}")
    print(f"{'decisions match':32} {got == expected}")
    print(f"{'saturated decisions':32} {sum(1 for decision in got if decision[5] == J_MAX)}")
    return 0 if got == expected else 1


if __name__ == "__main__":
    sys.exit(main())
