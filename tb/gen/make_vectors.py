#!/usr/bin/env python3
"""Write the bothwell_md and bothwell_array testbench vectors into tests/cases/vectors/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stimulus import (  # noqa: E402
    ACCESS_CYCLES, ACCESS_READ, ACCESS_READ_BOTH_RESETS, ACCESS_READ_CORE_RESET, ACCESS_READ_EITHER, ACCESS_READ_RRST,
    ACCESS_WRITE, ACCESS_WRITE_BOTH_RESETS, ACCESS_WRITE_CORE_RESET, ACCESS_WRITE_RRST, CTRL, CURRENT,
    EVENT_BOTH_RESETS, FLAG_ALONE_POWER_UP, FLAG_CHECK_ACCEPT, FLAG_CHECK_DECISION_CYCLE, FLAG_IDLE_NOISE,
    FLAG_SHIFT_FIRST, FLAG_SHORT_POWER_UP, FLAG_WORKLOAD_FIGURES, LAMBDA, MARK, NONE, ROOT, STATUS, STRIPE, THRESH,
    WEIGHT, WINDOW, Access, Beat, Candidate, StripeFeed, StripeRow, Test, current_block, make_candidate, merge_feeds,
    random_candidates, write_feed,
)

GENERATOR = "tb/gen/make_vectors.py"
VECTORS = os.path.join(ROOT, "tests", "cases", "vectors")
BLOCK_CANDIDATES = 17
ZERO_ROW = [0] * 16


def block_first_rows(test, result, blocks):
    """Cycle in which row 0 of each block's first candidate was first accepted."""
    firsts = {}
    groups = result.model._groups
    for cycle, row in result.accepted:
        number, r = divmod(row, 32)
        group, position = groups[number]
        if r == 0 and position == 0 and group not in firsts:
            firsts[group] = cycle
    return [firsts.get(block) for block in range(blocks)]


def foreign_copy(feed, stripe):
    """The same beat order on another stripe, with data left to the bench."""
    copy = StripeFeed(stripe)
    for item in feed.items:
        beat = item["beat"]
        copy.add(Beat(beat.kind, stripe, beat.addr, ZERO_ROW, ZERO_ROW, beat.valid), item["earliest"], item["tag"])
    return copy


class Stripe:
    """Picture, feed and candidates of one stripe over some block rows."""

    def __init__(self, rng, stripe, rows, blocks, candidates=BLOCK_CANDIDATES, first_base=0, row_bases=None,
                 first_slot=0):
        self.rng = rng
        self.stripe = stripe
        self.rows = rows
        self.blocks = blocks
        self.pictures = [StripeRow(rng, blocks) for _ in range(rows)]
        self.row_bases = row_bases or [(first_base + 7 * row) % 8 for row in range(rows)]
        self.first_slot = first_slot
        self.sources = []
        self.candidates = []
        for row in range(rows):
            for block in range(blocks):
                motion = (rng.randint(-12, 12), rng.randint(-5, 5))
                source = current_block(rng, self.pictures[row], block, motion, noise=rng.choice([4, 8, 16]),
                                       scene_change=rng.random() < 0.08)
                self.sources.append(source)
                count = candidates(row * blocks + block) if callable(candidates) else candidates
                chosen = random_candidates(rng, self.pictures[row], block, source, count, motion)
                if rng.random() < 0.3 and count > 3:
                    # an exact tie, which the lower index wins
                    twin = rng.randrange(1, count - 1)
                    original = chosen[twin - 1]
                    chosen[twin] = Candidate(original.rows, rng.randint(0, 63), original.mvx, original.mvy,
                                             original.rate, chosen[twin].last)
                self.candidates.append(chosen)

    def base(self, number):
        row, block = divmod(number, self.blocks)
        return (self.row_bases[row] + block) % 8

    def slot(self, number):
        return (self.first_slot + number) % 8

    def feed(self, earliest, junk_bits=False, numbers=None):
        feed = StripeFeed(self.stripe, self.rng, junk_bits)
        for number in numbers if numbers is not None else range(self.rows * self.blocks):
            row, block = divmod(number, self.blocks)
            feed.add_block(self.pictures[row], block, self.base(number), self.slot(number), self.sources[number],
                           earliest[number], tag=number, row_start=(block == 0))
        return feed

    def stream(self, numbers=None):
        result = []
        for number in numbers if numbers is not None else range(self.rows * self.blocks):
            result.extend(self.candidates[number])
        return result


def paced_feed(test, stripe, foreign, start, total, lead=1, iterations=8, own_index=0):
    """Feed each block once block `number - lead` has started, found by iterating with the model."""
    # start from a late guess: a late feed only stalls candidates, an early one runs into busy blocks
    estimate = [start + 400]
    for number in range(1, total):
        estimate.append(estimate[-1] + 32 * len(stripe.candidates[number - 1]) + 80
                        + (300 if number % stripe.blocks == 0 else 0))
    for _ in range(iterations):
        earliest = [start] + [estimate[max(0, number - lead)] for number in range(1, total)]
        earliest = [start if number < lead else value for number, value in enumerate(earliest)]
        own = stripe.feed(earliest)
        feeds = [own] + [foreign_copy(own, other) for other in foreign]
        test.beats = {}
        test.own_data = {}
        test.put_schedule(merge_feeds(feeds, start, own=0), own_index)
        result = test.run_model(0, end=start + 700 * total + 3000)
        firsts = block_first_rows(test, result, total)
        if None in firsts:
            raise RuntimeError(f"{test.name}: block {firsts.index(None)} never started")
        if result.drops:
            raise RuntimeError(f"{test.name}: beat dropped in the paced feed: {result.drops[0]}")
        if firsts == estimate:
            break
        estimate = firsts
    return result


def block_beats(stripe, number, order="specified", rng=None, mark=True):
    """Beats of one block in the specified order or in one of the legal but unfavourable ones."""
    feed = StripeFeed(stripe.stripe, stripe.rng, junk_bits=True)
    row, block = divmod(number, stripe.blocks)
    feed.add_block(stripe.pictures[row], block, stripe.base(number), stripe.slot(number), stripe.sources[number],
                   row_start=(block == 0), mark=False)
    beats = [item["beat"] for item in feed.items]
    windows = [beat for beat in beats if beat.kind == WINDOW]
    currents = [beat for beat in beats if beat.kind == CURRENT]
    if order == "windows_first":
        beats = windows + currents
    elif order == "currents_first":
        beats = currents + windows[::-1]
    elif order == "shuffled":
        rng.shuffle(beats)
    elif order == "rewritten":
        # the same words sent twice, wrong data first: the later beat must win
        junk = [beat._replace(data0=[777] * 16, data1=[55] * 16) for beat in windows[:6] + currents[:2]]
        beats = junk + beats
    if mark:
        beats.append(feed.mark_beat(stripe.base(number), stripe.slot(number)))
    return beats


def place(test, beats, at, step=1, current_step=2, mark_step=8):
    """Put own beats on the bus from cycle `at`, keeping the spacing rules unless told otherwise."""
    cycle = at
    last_current = -100
    last_mark = -100
    placed = []
    for beat in beats:
        while (cycle in test.beats or (beat.kind == CURRENT and cycle - last_current < current_step)
               or (beat.kind == MARK and cycle - last_mark < mark_step)):
            cycle += 1
        test.put_beat(cycle, beat)
        placed.append(cycle)
        if beat.kind == CURRENT:
            last_current = cycle
        if beat.kind == MARK:
            last_mark = cycle
        cycle += step
    return placed


def fill_foreign(test, own, start, end, density, rng, own_noise=0.05, others=None):
    """Other stripes' beats, and own-stripe beats that must never be captured, in the free cycles."""
    others = others or [stripe for stripe in range(4) if stripe != own]
    for cycle in range(start, end):
        if cycle in test.beats or rng.random() >= density:
            continue
        if rng.random() < own_noise:
            if rng.random() < 0.5:
                beat = Beat(NONE, own, rng.randrange(512), ZERO_ROW, ZERO_ROW)
            else:
                beat = Beat(rng.choice([WINDOW, CURRENT, MARK]), own, rng.randrange(512), ZERO_ROW, ZERO_ROW,
                            valid=False)
        else:
            beat = Beat(rng.choice([WINDOW, WINDOW, WINDOW, CURRENT, MARK, NONE]), rng.choice(others),
                        rng.randrange(512), ZERO_ROW, ZERO_ROW, valid=rng.random() < 0.9)
        test.put_beat(cycle, beat, own=False)


def queue_entry(result, base, slot, after=0):
    for cycle, entry_base, entry_slot in result.queue_entries:
        if cycle >= after and (entry_base, entry_slot) == (base, slot):
            return cycle
    return None


def block_start(result, test, number):
    groups = result.model._groups
    for cycle, row in result.accepted:
        candidate, r = divmod(row, 32)
        if r == 0 and groups[candidate] == (number, 0):
            return cycle
    return None


def block_end(result, test, number):
    groups = result.model._groups
    end = None
    for cycle, row in result.accepted:
        candidate, r = divmod(row, 32)
        if groups[candidate][0] == number:
            end = cycle
    return end


def hold_block(test, stripe, number, start_at, result):
    """Set the gap before a block's first row so that it is raised in cycle start_at."""
    first_row = 32 * sum(len(stripe.candidates[n]) for n in range(number))
    previous = result.accepted[-1][0] if result.accepted else 0
    for cycle, row in result.accepted:
        if row == first_row - 1:
            previous = cycle
    test.gaps[first_row] = max(0, start_at - previous - 1)


def staged(test, until):
    test.end = until
    result = test.run_model(0, end=until)
    if result.drops and not getattr(test, "drops_expected", False):
        raise RuntimeError(f"{test.name}: unexpected drop {result.drops[0]}")
    return result


def restripe(beats, number):
    return [beat._replace(stripe=number) for beat in beats]


def normal_blocks(test, stripe, numbers, result, horizon, step=2, not_before=0, stripe_number=None, orders=None,
                  offer=True, first_gap=0):
    """Feed each block once the previous one has started, and offer its candidates."""
    for number in numbers:
        previous = block_start(result, test, number - 1) if number > 0 else None
        at = max(not_before, previous if previous is not None else test.start, test.start)
        beats = block_beats(stripe, number, (orders or {}).get(number, "specified"), stripe.rng)
        if stripe_number is not None:
            beats = restripe(beats, stripe_number)
        placed = place(test, beats, at, step=step)
        not_before = placed[-1] + 9
        if offer:
            test.offer(stripe.candidates[number])
            test.gaps[row_number(stripe, number)] = first_gap
        result = staged(test, horizon)
    return result


def reload_block(test, stripe, number, at, step=2, stripe_number=None, mark_only=False):
    """Send a block again after its descriptor was lost: its whole window, its current source and MARK."""
    feed = StripeFeed(stripe.stripe, stripe.rng, junk_bits=True)
    row, block = divmod(number, stripe.blocks)
    if mark_only:
        beats = [feed.mark_beat(stripe.base(number), stripe.slot(number))]
    else:
        feed.add_block(stripe.pictures[row], block, stripe.base(number), stripe.slot(number), stripe.sources[number],
                       row_start=True)
        beats = [item["beat"] for item in feed.items]
    if stripe_number is not None:
        beats = restripe(beats, stripe_number)
    return place(test, beats, at, step=step)


def random_gaps(rng, count):
    gaps = []
    for _ in range(count):
        rows = []
        for _ in range(32):
            draw = rng.random()
            rows.append(0 if draw < 0.7 else rng.randint(1, 3) if draw < 0.9 else rng.randint(4, 12)
                        if draw < 0.98 else rng.randint(30, 60))
        gaps.append(rows)
    return gaps


def row_number(stripe, number, candidate=0, row=0):
    return 32 * (sum(len(stripe.candidates[n]) for n in range(number)) + candidate) + row


def accept_cycle(result, stream_row):
    cycles = [cycle for cycle, row in result.accepted if row == stream_row]
    return cycles[-1] if cycles else None


def status_checkpoints(test, result, clear=True, after=20, spacing=ACCESS_CYCLES, quiet=280, until=None):
    """Read STATUS after each burst of status events, clear what was set, and read it again."""
    events = sorted(result.status_events)
    bursts = []
    for cycle, bit in events:
        if bursts and cycle - bursts[-1][1] < quiet:
            bursts[-1][1] = cycle
            bursts[-1][2] |= 1 << bit
        else:
            bursts.append([cycle, cycle, 1 << bit])
    busy = [(access.start, access.start + access.window) for access in test.accesses if access.start >= 0]
    placed = 0
    for number, (first, last, bits) in enumerate(bursts):
        start = last + after
        following = bursts[number + 1][0] if number + 1 < len(bursts) else None
        need = 3 * spacing if clear else spacing
        while any(low < start + need and start < high for low, high in busy):
            start += 8
        if following is not None and start + need + 20 > following:
            continue
        if until is not None and start + need > until:
            continue
        test.read(start, STATUS)
        if clear:
            test.write(start + spacing, STATUS, bits)
            test.read(start + 2 * spacing, STATUS)
        busy.append((start, start + need))
        placed += 1
    return placed


def free_cycle(test, start, length=ACCESS_CYCLES):
    """First cycle at or after start where a register access of the given length fits."""
    busy = [(access.start, access.start + access.window) for access in test.accesses if access.start >= 0]
    while any(low < start + length and start < high for low, high in busy):
        start += 4
    return start


def finish(test, result, margin=60):
    """End the run after the last event, with a STATUS read once everything has settled."""
    last = max([d.cycle for d in result.decisions] + [c for c, _ in result.accepted]
               + [a.start + a.window for a in test.accesses] + [max(test.beats) + 4])
    test.read(last + 20, STATUS)
    test.end = last + 20 + ACCESS_CYCLES + margin


# bit 1 of a square is always 0
SQUARE_BITS = (1 << 20) - 1 - 2
FLICKER_SQUARE_BITS = (1 << 22) - 1 - 2


def extreme_sample(rng, thresh, masked):
    """One sample (src, rec, ps, pr), mostly at the range ends, with abs(src - ps) <= thresh when masked."""
    def pick():
        draw = rng.random()
        return 0 if draw < 0.3 else 1023 if draw < 0.6 else rng.randint(0, 1023)

    src = pick()
    rec = 1023 - src if rng.random() < 0.3 else pick()
    pr = pick()
    if masked is None:
        ps = pick()
    else:
        allowed = [value for value in range(1024) if (abs(src - value) <= thresh) == masked]
        ends = [value for value in (0, 1023, src - thresh, src + thresh, src - thresh - 1, src + thresh + 1)
                if value in allowed]
        ps = rng.choice(ends) if ends and rng.random() < 0.6 else rng.choice(allowed)
    return src, rec, ps, pr


def extreme_lane(rng, thresh, full):
    """32 samples of one lane: every bit of d squared and f squared set somewhere, or the mask on and off."""
    for _ in range(200):
        samples = []
        squares = 0
        flicker_squares = 0
        for r in range(32):
            masked = None if thresh >= 1023 else (r % 2 == 0)

            # greedy: of a few draws, keep the one that sets the most bits not yet seen
            best = None
            for _ in range(40 if full else 1):
                sample = extreme_sample(rng, thresh, masked)
                src, rec, ps, pr = sample
                flicker = (rec - pr) - (src - ps)
                gain = bin((src - rec) ** 2 & ~squares).count("1")
                if abs(src - ps) <= thresh:
                    gain += bin(flicker ** 2 & ~flicker_squares).count("1")
                if best is None or gain > best[0]:
                    best = (gain, sample)
            samples.append(best[1])
            src, rec, ps, pr = best[1]
            squares |= (src - rec) ** 2
            if abs(src - ps) <= thresh:
                flicker_squares |= ((rec - pr) - (src - ps)) ** 2
        if thresh < 1023:
            src = samples[0][0]
            if 0 <= src - thresh <= 1023:
                samples[0] = (src, samples[0][1], src - thresh, samples[0][3])
            elif src + thresh <= 1023:
                samples[0] = (src, samples[0][1], src + thresh, samples[0][3])
            src = samples[1][0]
            if src - thresh - 1 >= 0:
                samples[1] = (src, samples[1][1], src - thresh - 1, samples[1][3])
            elif src + thresh + 1 <= 1023:
                samples[1] = (src, samples[1][1], src + thresh + 1, samples[1][3])
        on = off = 0
        for src, rec, ps, pr in samples:
            flicker = (rec - pr) - (src - ps)
            if abs(src - ps) <= thresh:
                on += abs(flicker) >= 512
            else:
                off += abs(flicker) >= 512
        if full and (squares, flicker_squares) == (SQUARE_BITS, FLICKER_SQUARE_BITS):
            return samples
        if not full and on >= 4 and off >= 4:
            return samples
    raise RuntimeError(f"no extreme samples for T = {thresh}")


def extreme_block(rng, stripe, number, thresh):
    """One candidate at mv (0, 0) whose samples reach the range ends in every lane, written into the picture."""
    picture = stripe.pictures[0]
    lanes = [extreme_lane(rng, thresh, full=(thresh >= 1023)) for _ in range(16)]
    source = [[lanes[i][r][0] for i in range(16)] for r in range(32)]
    recon = [[lanes[i][r][1] for i in range(16)] for r in range(32)]
    for r in range(32):
        for i in range(16):
            picture.source[r // 16][8 + r % 16][16 * number + 24 + i] = lanes[i][r][2]
            picture.recon[r // 16][8 + r % 16][16 * number + 24 + i] = lanes[i][r][3]
    stripe.sources.append(source)
    stripe.candidates.append([Candidate(recon, rng.randint(0, 63), 0, 0, rng.randint(0, 65535), True)])


# Tests

def workload():
    rng = random.Random(101)
    test = Test("workload", phase_ps=137, flags=FLAG_CHECK_ACCEPT | FLAG_CHECK_DECISION_CYCLE | FLAG_WORKLOAD_FIGURES)
    stripe = Stripe(rng, 1, rows=2, blocks=12)
    test.configure(stripe=1, thresh=40, weight=24, lam=700)
    test.offer(stripe.stream())
    result = paced_feed(test, stripe, [0, 2, 3], test.start, 24)
    test.end = result.decisions[-1].cycle + 40
    return test


def limits():
    rng = random.Random(202)
    test = Test("limits", phase_ps=1013)
    counts = [65, 4, 70, 64, 1, 1, 20, 6, 3, 17, 2, 1]
    stripe = Stripe(rng, 2, rows=1, blocks=12, candidates=lambda number: counts[number])
    picture = stripe.pictures[0]

    # discarded candidates carry vectors out of range, which must not set VECTOR
    for number, first in ((0, 64), (2, 64)):
        for index in range(first, counts[number], 2):
            original = stripe.candidates[number][index]
            stripe.candidates[number][index] = original._replace(mvx=-30, mvy=12)

    # vectors at the range ends and just outside
    vectors = [(-24, -8), (24, 8), (-24, 8), (24, -8), (-23, 7), (23, -7), (-1, 0), (1, 0), (-25, 0), (25, 0),
               (0, -9), (0, 9), (-32, -16), (31, 15), (0, 0), (24, 0), (-24, 0), (12, -8), (-12, 8), (-1, 8)]
    stripe.candidates[6] = [
        make_candidate(rng, picture, 6, stripe.sources[6], mvx, mvy, rng.randint(0, 63), rng.randint(0, 3000),
                       index == len(vectors) - 1, rng.choice([3, 10, 30]), rng.choice([0.0, 0.5]))
        for index, (mvx, mvy) in enumerate(vectors)]
    outside = [(-25, 0), (25, 3), (0, -9), (2, 9), (-32, -16), (31, 15)]
    stripe.candidates[7] = [
        make_candidate(rng, picture, 7, stripe.sources[7], mvx, mvy, index + 1, 100 * index, index == 5, 5)
        for index, (mvx, mvy) in enumerate(outside)]

    # samples at their range ends: prior source 0, prior reconstruction 1023, current source 1023
    for part in range(2):
        for y in range(32):
            for x in range(16 * 8, 16 * 12):
                picture.source[part][y][x] = 0
                picture.recon[part][y][x] = 1023
    stripe.sources[8] = [[1023] * 16 for _ in range(32)]
    stripe.candidates[8] = [
        Candidate([[0] * 16 for _ in range(32)], 5, -24, 8, 65535, False),
        Candidate([[1023] * 16 for _ in range(32)], 6, 24, -8, 65535, False),
        Candidate([[0] * 16 for _ in range(32)], 7, 0, 0, 0, True)]

    # an exact tie
    twin = stripe.candidates[10][0]
    stripe.candidates[10] = [twin._replace(last=False), twin._replace(mode=(twin.mode + 1) % 64, last=True)]

    # three one-candidate blocks at the sample range ends, scored with T at 1023, 0 and 300
    extra = random.Random(2021)
    for part in range(2):
        for y in range(32):
            picture.source[part][y] += [extra.randint(0, 1023) for _ in range(48)]
            picture.recon[part][y] += [extra.randint(0, 1023) for _ in range(48)]
    picture.width += 48
    stripe.blocks += 3
    thresholds = (1023, 0, 300)
    for offset, thresh in enumerate(thresholds):
        extreme_block(extra, stripe, 12 + offset, thresh)

    test.configure(stripe=2, thresh=1023, weight=255, lam=300)
    test.offer(stripe.stream())

    # hold row 0 of blocks 13 and 14 until their THRESH write is done
    for number in (13, 14):
        test.gaps[row_number(stripe, number)] = ACCESS_CYCLES + 40
    result = paced_feed(test, stripe, [0, 1, 3], test.start, 15, own_index=0)
    for number in (13, 14):
        test.write(block_end(result, test, number - 1) + 1, THRESH, thresholds[number - 12])
    status_checkpoints(test, result)
    finish(test, result)
    return test


def errors():
    rng = random.Random(303)
    test = Test("errors", phase_ps=2290)
    test.drops_expected = True
    stripe = Stripe(rng, 3, rows=1, blocks=17, candidates=2)
    test.configure(stripe=3, thresh=60, weight=40, lam=500)
    horizon = 40000

    # blocks 0 to 7 fill every slot, so that a dropped CURRENT beat leaves known rows behind
    cycle = test.start
    for number in range(8):
        cycle = place(test, block_beats(stripe, number), cycle, step=2)[-1] + 2
        test.offer(stripe.candidates[number])
    result = staged(test, horizon)

    # three CURRENT beats in consecutive cycles into empty staging: the third is dropped
    drained = queue_entry(result, stripe.base(7), stripe.slot(7))
    beats = block_beats(stripe, 8)
    currents = [beat for beat in beats if beat.kind == CURRENT]
    rest = [beat for beat in beats if beat not in currents[:3]]
    placed = place(test, currents[:3], drained + 12, step=1, current_step=1)
    place(test, rest, placed[-1] + 2, step=2)
    test.offer(stripe.candidates[8])
    result = staged(test, horizon)
    overrun = [cycle for cycle, bit in result.status_events if bit == 2]
    if len(overrun) != 1 or overrun[0] != placed[2] + 2:
        raise RuntimeError(f"errors: back-to-back CURRENT beats gave OVERRUN at {overrun}, beats at {placed}")

    # writes to a queued block's slice and slot, and to the active block's slice
    quiet = overrun[-1] + 300
    test.offer(stripe.candidates[9])
    place(test, block_beats(stripe, 9), quiet, step=2)
    result = staged(test, horizon)
    queued = queue_entry(result, stripe.base(9), stripe.slot(9), after=quiet)
    bright = [1023] * 16
    busy_window = Beat(WINDOW, 3, (((stripe.base(9) + 1) % 8) << 6) | 9, bright, bright)
    busy_current = Beat(CURRENT, 3, (stripe.slot(9) << 6) | (3 << 1), bright, bright)
    place(test, [busy_window, busy_current], queued + 6, step=3)
    hold_block(test, stripe, 9, queued + 320, result)
    result = staged(test, horizon)
    started = block_start(result, test, 9)
    active_window = Beat(WINDOW, 3, ((stripe.base(9) + 2) % 8) << 6 | 20, bright, bright)
    place(test, [active_window], started + 4)
    result = staged(test, horizon)

    # a fifth MARK with four blocks queued is dropped, and sent again once a place is free
    quiet = block_end(result, test, 9) + 300
    cycle = quiet
    marks = []
    for number in range(10, 15):
        placed = place(test, block_beats(stripe, number), cycle, step=2)
        marks.append(placed[-1])
        cycle = placed[-1] + 12
        test.offer(stripe.candidates[number])
    hold_block(test, stripe, 10, cycle + 2000, result)
    result = staged(test, horizon)
    dropped = [cycle for cycle, bit in result.status_events if bit == 3]
    if not dropped:
        raise RuntimeError("errors: the fifth MARK was not dropped")
    hold_block(test, stripe, 10, dropped[-1] + 300, result)
    result = staged(test, horizon)
    started = block_start(result, test, 10)
    feed = StripeFeed(3, rng, junk_bits=True)
    place(test, [feed.mark_beat(stripe.base(14), stripe.slot(14))], started + 20)
    result = staged(test, horizon)

    # a MARK while another waits is dropped
    started = block_start(result, test, 12)
    beats = block_beats(stripe, 15)
    placed = place(test, beats[:-1], max(started + 10, block_end(result, test, 14) + 300), step=2)
    mark = place(test, [beats[-1], beats[-1]], placed[-1] + 1, step=1, mark_step=1)
    test.offer(stripe.candidates[15])
    result = staged(test, horizon)
    marks = [cycle for cycle, bit in result.status_events if bit == 3]
    if marks[-1] != mark[1] + 2:
        raise RuntimeError(f"errors: second MARK not dropped while the first waits ({marks}, {mark})")
    place(test, block_beats(stripe, 16), marks[-1] + 300, step=2)
    test.offer(stripe.candidates[16])
    result = staged(test, horizon)

    fill_foreign(test, 3, test.start, max(test.beats) + 100, 0.5, rng)
    result = staged(test, horizon)
    status_checkpoints(test, result)
    finish(test, result)
    return test


def order():
    rng = random.Random(404)
    test = Test("order", phase_ps=3710)
    stripe = Stripe(rng, 0, rows=1, blocks=10, candidates=6)
    test.configure(stripe=0, thresh=25, weight=64, lam=1200)
    horizon = 30000
    result = staged(test, horizon)
    orders = {1: "windows_first", 2: "currents_first", 3: "shuffled", 6: "rewritten", 7: "shuffled", 8: "rewritten"}
    result = normal_blocks(test, stripe, range(1), result, horizon)

    # a MARK in the cycle right after the block's last beat
    marks = []
    for number in (1, 2):
        beats = block_beats(stripe, number, orders[number], rng)
        at = max(block_start(result, test, number - 1), max(test.beats) + 9)
        placed = place(test, beats[:-1], at, step=2)
        marks.append(place(test, beats[-1:], placed[-1] + 1, mark_step=1)[0])
        if marks[-1] != placed[-1] + 1:
            raise RuntimeError("order: MARK not right after the last beat")
        test.offer(stripe.candidates[number])
        result = staged(test, horizon)
    result = normal_blocks(test, stripe, [3], result, horizon, not_before=marks[-1] + 9, orders=orders)

    # two blocks of one stripe back to back, every cycle a beat
    at = block_start(result, test, 3)
    placed = place(test, block_beats(stripe, 4) + block_beats(stripe, 5), at, step=1)
    if placed[-1] - placed[0] != len(placed) - 1:
        raise RuntimeError("order: back-to-back blocks have a gap")
    test.offer(stripe.candidates[4] + stripe.candidates[5])
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(6, 10), result, horizon, not_before=placed[-1] + 9, orders=orders)

    fill_foreign(test, 0, test.start, max(test.beats) + 100, 0.6, rng)
    result = staged(test, horizon)
    if result.status_events:
        raise RuntimeError(f"order: legal orders set STATUS {result.status_events[:4]}")
    finish(test, result)
    return test


def backpressure():
    rng = random.Random(505)
    test = Test("backpressure", phase_ps=610)
    counts = [5, 5, 5, 5, 5, 5, 1, 1, 1, 1, 1, 1, 4, 4]
    stripe = Stripe(rng, 1, rows=1, blocks=len(counts), candidates=lambda number: counts[number])
    test.configure(stripe=1, thresh=80, weight=16, lam=2000)
    horizon = 40000
    result = staged(test, horizon)

    # random cand_valid gaps and random dec_ready
    for number in range(6):
        previous = block_start(result, test, number - 1) if number > 0 else test.start
        place(test, block_beats(stripe, number), max(previous, test.start), step=2)
        test.offer(stripe.candidates[number], gaps=random_gaps(rng, counts[number]))
        result = staged(test, horizon)
    cycle = test.start + 100
    limit = block_end(result, test, 5) + 20
    while cycle < limit:
        low = rng.randint(1, 40)
        test.dec_low.append((cycle, cycle + low - 1))
        cycle += low + rng.randint(1, 60)
    result = staged(test, horizon)

    # dec_ready held low while more than four one-candidate blocks complete
    held_from = block_end(result, test, 5) + 20
    test.dec_low.append((held_from, held_from + 1500))
    result = normal_blocks(test, stripe, range(6, 14), result, horizon)
    waiting = block_start(result, test, 10)
    if waiting is None or waiting < held_from + 1500:
        raise RuntimeError(f"backpressure: the fifth block started in {waiting}, before dec_ready rose")
    fill_foreign(test, 1, test.start, max(test.beats) + 100, 0.4, rng)
    result = staged(test, horizon)
    finish(test, result)
    return test


def regs():
    rng = random.Random(606)
    test = Test("regs", phase_ps=1770)
    counts = [17, 17, 17, 17, 17, 17, 17, 17, 17, 12]
    stripe = Stripe(rng, 2, rows=1, blocks=len(counts), candidates=lambda number: counts[number])
    configs = [(100, 32, 900), (0, 255, 65535), (1023, 0, 0), (37, 200, 12345), (512, 17, 300), (5, 90, 40000),
               (800, 128, 1), (64, 64, 640), (300, 3, 7000), (1023, 255, 65535)]
    stripe.candidates[1][4] = stripe.candidates[1][4]._replace(rate=65535)
    stripe.candidates[3][6] = stripe.candidates[3][6]._replace(mvx=27)
    test.configure(stripe=2, thresh=configs[0][0], weight=configs[0][1], lam=configs[0][2])
    horizon = 60000

    # every register read and written, unused bits, unmapped and misaligned addresses
    cycle = test.start
    script = []
    for address in (CTRL, STRIPE, THRESH, WEIGHT, LAMBDA, STATUS):
        script.append(("read", address, None))
    for value in (0xFFFFFFFF, 0x55555555, 0xAAAAAAAA):
        for address in (THRESH, WEIGHT, LAMBDA, STRIPE):
            script.append(("write", address, value))
            script.append(("read", address, None))
    script += [("write", CTRL, 0xFFFFFFFE), ("read", CTRL, None), ("write", CTRL, 0xFFFFFFFF), ("read", CTRL, None),
               ("write", STATUS, 0xFFFFFFFF), ("read", STATUS, None)]
    unmapped = [0x18, 0x1C, 0x20, 0x3C, 0x40, 0x80, 0xFC, 0xFF, 0x01, 0x02, 0x03, 0x05, 0x0A, 0x0F, 0x11, 0x16]
    for address in unmapped:
        script.append(("read", address, None))
    for address in (0x01, 0x05, 0x09, 0x0D, 0x11, 0x15, 0x18, 0xFC):
        script.append(("write", address, 0))
    for address in (CTRL, STRIPE, THRESH, WEIGHT, LAMBDA, STATUS):
        script.append(("read", address, None))
    script += [("write", STRIPE, 2), ("write", THRESH, configs[0][0]), ("write", WEIGHT, configs[0][1]),
               ("write", LAMBDA, configs[0][2])]
    for address in (STRIPE, THRESH, WEIGHT, LAMBDA):
        script.append(("read", address, None))
    for kind, address, value in script:
        if kind == "write":
            test.write(cycle, address, value)
        else:
            test.read(cycle, address)
        cycle += ACCESS_CYCLES
    traffic = cycle + 40

    # traffic, with block 7 onwards on stripe 3
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(7), result, horizon, not_before=traffic)
    stripe_write = free_cycle(test, block_start(result, test, 6) + 40)
    test.write(stripe_write, STRIPE, 3)
    result = normal_blocks(test, stripe, range(7, 10), result, horizon, not_before=stripe_write + ACCESS_CYCLES + 10,
                           stripe_number=3)

    # boundary kinds: 0 lands inside the block, 1 lands while its last candidate is in the pipeline,
    # 2 holds the next block's row 0 until the access is done
    kinds = [0, 1, 2, 1, 0, 2, 1, 0, 1]
    for boundary, kind in enumerate(kinds):
        if kind == 1:
            test.gaps[row_number(stripe, boundary + 1)] = 24
        elif kind == 2:
            test.gaps[row_number(stripe, boundary + 1)] = ACCESS_CYCLES + 40
    result = staged(test, horizon)

    # an overrun in block 5: a beat to the active block's window
    started = block_start(result, test, 5)
    bright = [1023] * 16
    place(test, [Beat(WINDOW, 2, (((stripe.base(5) + 1) % 8) << 6) | 3, bright, bright)], started + 30)
    test.drops_expected = True
    result = staged(test, horizon)

    late_writes = {}
    for boundary, kind in enumerate(kinds):
        if kind != 0:
            thresh, weight, lam = configs[boundary + 1]
            address, value = [(THRESH, thresh), (WEIGHT, weight), (LAMBDA, lam)][boundary % 3]
            last = block_end(result, test, boundary)
            late_writes[boundary] = address
            test.write(last - 1 if kind == 1 else last + 1, address, value)
    for boundary, kind in enumerate(kinds):
        following = boundary + 1
        thresh, weight, lam = configs[following]
        # odd boundaries write as early as possible: just after row 0 of the block before
        cycle = block_start(result, test, boundary) + (2 if boundary % 2 else 30)
        for address, value in [(THRESH, thresh), (WEIGHT, weight), (LAMBDA, lam)]:
            if late_writes.get(boundary) == address:
                continue
            cycle = free_cycle(test, cycle)
            if cycle + 30 > block_start(result, test, following):
                raise RuntimeError(f"regs: no room for the writes of block {following}")
            test.write(cycle, address, value)
            cycle += ACCESS_CYCLES
        for address in (THRESH, WEIGHT, LAMBDA):
            read_at = free_cycle(test, block_start(result, test, following) + 20)
            if read_at + ACCESS_CYCLES < block_end(result, test, following) - 40:
                test.read(read_at, address)

    # STATUS write-1-to-clear, bit by bit
    result = staged(test, horizon)
    cycle = free_cycle(test, block_start(result, test, 7) + 60)
    for kind, value in (("read", None), ("write", 0x1), ("read", None), ("write", 0xA), ("read", None),
                        ("write", 0x4), ("read", None)):
        cycle = free_cycle(test, cycle)
        if kind == "write":
            test.write(cycle, STATUS, value)
        else:
            test.read(cycle, STATUS)
        cycle += ACCESS_CYCLES

    # An OVERRUN set while a STATUS clear is still requested must stay set. The clear lands 3 to 14
    # cycles after the write starts over the shifts (7 in this run), and the third of three
    # back-to-back CURRENT beats is dropped 15 cycles after the start, so the bit is set after every
    # landing. The synchronized request only falls about 17 cycles after the start, so a core that
    # repeated the access while it is up would clear the bit again. Moving the beats later loses that.
    result = staged(test, horizon)
    cycle = free_cycle(test, max(cycle, block_end(result, test, len(counts) - 1) + 20), 2 * ACCESS_CYCLES)
    while any(cycle + offset in test.beats for offset in (11, 12, 13)):
        cycle = free_cycle(test, cycle + 1, 2 * ACCESS_CYCLES)
    test.write(cycle, STATUS, 0xFFFFFFFF)
    feed = StripeFeed(3)
    rows = [[1023 - 60 * pair] * 16 for pair in range(6)]
    currents = [feed.current_beat(stripe.slot(len(counts) - 1), pair, rows) for pair in range(3)]
    place(test, currents, cycle + 11, step=1, current_step=1)
    test.read(cycle + ACCESS_CYCLES, STATUS)
    result = staged(test, horizon)
    if [event for event in result.status_events if event[0] > cycle] != [(cycle + 15, 2)]:
        raise RuntimeError(f"regs: no OVERRUN in cycle {cycle + 15}: {result.status_events[-2:]}")
    test.write(cycle + 2 * ACCESS_CYCLES, STATUS, 0x4)
    test.read(cycle + 3 * ACCESS_CYCLES, STATUS)

    fill_foreign(test, 2, test.start, traffic, 0.3, rng, own_noise=0.0, others=[0])
    fill_foreign(test, 2, traffic, stripe_write, 0.5, rng)
    fill_foreign(test, 2, stripe_write, stripe_write + ACCESS_CYCLES + 10, 0.5, rng, own_noise=0.0, others=[0, 1])
    fill_foreign(test, 3, stripe_write + ACCESS_CYCLES + 10, max(test.beats) + 100, 0.5, rng)
    result = staged(test, horizon)
    finish(test, result)
    return test


def reprogram(test, cycle, stripe_number, config, enable=True, skip=()):
    """Register setup after a reset, one access after another from `cycle`."""
    thresh, weight, lam = config
    for address, value in ((STRIPE, stripe_number), (THRESH, thresh), (WEIGHT, weight), (LAMBDA, lam),
                           (CTRL, 1 if enable else 0)):
        if address in skip:
            continue
        cycle = free_cycle(test, cycle)
        test.write(cycle, address, value)
        cycle += ACCESS_CYCLES
    return cycle


def quiet_row(test, stripe, result, number, candidate, row, hold):
    """Stop the stream for `hold` cycles before a row; return the cycle after its predecessor."""
    stream_row = row_number(stripe, number, candidate, row)
    test.gaps[stream_row] = hold
    result = staged(test, test.end)
    return accept_cycle(result, stream_row - 1) + 1, result


# A register transfer runs about 20 clk cycles from the rise of reg_req to the fall of reg_ack, and a
# held one about 8 more
TRANSFER_FALLS = 28
CASE_CYCLES = 160
SETUP_CYCLES = 60


def transfer_resets(test, cycle, both, rng):
    """A reset in every clk cycle of a write and of a read, each followed by a read-back.

    The bench asserts the reset at the given falling clk edge after the request rises and decides
    the outcome from what reg_ack showed then. The reference model is not told of these resets, so
    they run with the stream idle and end with a reset that it does know of.
    """
    write_kind = ACCESS_WRITE_BOTH_RESETS if both else ACCESS_WRITE_CORE_RESET
    read_kind = ACCESS_READ_BOTH_RESETS if both else ACCESS_READ_CORE_RESET
    masks = {THRESH: 0x3FF, WEIGHT: 0xFF, LAMBDA: 0xFFFF}
    for falls in range(TRANSFER_FALLS):
        for number, kind in enumerate((write_kind, read_kind)):
            address = (THRESH, WEIGHT, LAMBDA)[(falls + number) % 3]
            value = rng.randrange(1, masks[address] + 1)
            if kind == read_kind:
                test.accesses.append(Access(cycle, ACCESS_WRITE, address, value, performed=False,
                                            window=SETUP_CYCLES))
                cycle += SETUP_CYCLES
                test.accesses.append(Access(cycle, kind, address, expect=value, mask=masks[address], edge=falls,
                                            performed=False, window=CASE_CYCLES))
            else:
                test.accesses.append(Access(cycle, kind, address, value, mask=masks[address], edge=falls,
                                            performed=False, window=CASE_CYCLES))
            cycle += CASE_CYCLES
    return cycle


def rst_core():
    rng = random.Random(707)
    test = Test("rst_core", phase_ps=2930)
    test.drops_expected = True
    stripe = Stripe(rng, 1, rows=1, blocks=10, candidates=6)
    config = (50, 48, 800)
    test.configure(stripe=1, thresh=config[0], weight=config[1], lam=config[2])
    stripe.candidates[1][2] = stripe.candidates[1][2]._replace(mvy=-12)
    horizon = 40000
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(3), result, horizon)
    result = normal_blocks(test, stripe, [3], result, horizon, offer=False)

    # reset 1 in block 2, with a LAMBDA write raised just after the release, which the later blocks use
    first, result = quiet_row(test, stripe, result, 2, 3, 5, 4)
    reset = first + 1
    test.resets.append((reset, 4))
    lam = 0x1234
    test.accesses.append(Access(reset + 1, ACCESS_WRITE, LAMBDA, lam, landing=reset + 4 + 4))
    config = (config[0], config[1], lam)
    cycle = reprogram(test, reset + ACCESS_CYCLES + 20, 1, config, skip=(LAMBDA,))
    test.read(cycle, LAMBDA)
    test.read(cycle + ACCESS_CYCLES, STATUS)
    cycle += 2 * ACCESS_CYCLES
    result = staged(test, horizon)
    reload_block(test, stripe, 2, cycle + 20)
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(3, 5), result, horizon, not_before=max(test.beats) + 9)
    result = normal_blocks(test, stripe, [5], result, horizon, offer=False)

    # reset 2 in block 4, with a read raised just after the release, and only the MARK sent again since the
    # store keeps the window
    first, result = quiet_row(test, stripe, result, 4, 2, 17, 4)
    reset = first + 1
    test.resets.append((reset, 4))
    test.accesses.append(Access(reset + 1, ACCESS_READ, THRESH, expect=0))
    cycle = reprogram(test, reset + ACCESS_CYCLES + 20, 1, config)
    result = staged(test, horizon)
    reload_block(test, stripe, 4, cycle + 20, mark_only=True)
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(5, 7), result, horizon, not_before=max(test.beats) + 9)
    result = normal_blocks(test, stripe, [7], result, horizon, offer=False)

    # reset 3 in block 6, and an access in the first rclk cycle after it
    first, result = quiet_row(test, stripe, result, 6, 4, 30, 4)
    reset = first + 1
    test.resets.append((reset, 4))
    test.accesses.append(Access(reset + 4, ACCESS_WRITE, STRIPE, 1, landing=reset + 4 + 4))
    cycle = reprogram(test, reset + 4 + ACCESS_CYCLES, 1, config, skip=(STRIPE,))
    result = staged(test, horizon)
    reload_block(test, stripe, 6, cycle + 20)
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(7, 10), result, horizon, not_before=max(test.beats) + 9)

    # own beats while the core is in reset are neither captured nor passed on, and those of its
    # first two cycles out of reset are passed on
    for reset, length in test.resets:
        for cycle in range(reset, reset + length + 4):
            if cycle not in test.beats:
                test.put_beat(cycle, Beat(CURRENT, 1, rng.randrange(512), [1023] * 16, [0] * 16), own=False)
    fill_foreign(test, 1, test.start, max(test.beats) + 100, 0.4, rng)
    result = staged(test, horizon)
    status_checkpoints(test, result, clear=False)

    # rst_n alone in every cycle of a register transfer, once the last decision has left
    quiet = max([d.cycle for d in result.decisions] + [a.start + a.window for a in test.accesses]
                + [max(test.beats)]) + 40
    cycle = transfer_resets(test, quiet, False, rng)
    test.resets.append((cycle + 40, 4))
    test.read(cycle + 60, CTRL)
    result = staged(test, horizon)
    finish(test, result)
    return test


def rst_both():
    rng = random.Random(808)
    test = Test("rst_both", phase_ps=3310,
                flags=FLAG_CHECK_ACCEPT | FLAG_CHECK_DECISION_CYCLE | FLAG_IDLE_NOISE | FLAG_SHORT_POWER_UP)
    test.drops_expected = True
    stripe = Stripe(rng, 2, rows=1, blocks=8, candidates=5)
    config = (70, 20, 1500)
    test.configure(stripe=2, thresh=config[0], weight=config[1], lam=config[2])
    horizon = 40000
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(3), result, horizon)
    result = normal_blocks(test, stripe, [3], result, horizon, offer=False)

    # a random cycle inside block 2, with decisions waiting on dec_ready and a write in flight
    candidate = rng.randrange(1, 4)
    row = rng.randrange(1, 31)
    first, result = quiet_row(test, stripe, result, 2, candidate, row, 3)
    reset = first + 1
    test.dec_low.append((block_start(result, test, 1) + 40, reset + 40))
    result = staged(test, horizon)
    length = 19
    test.resets.append((reset, length))
    test.reset_kinds[reset] = EVENT_BOTH_RESETS
    test.accesses.append(Access(reset - 8, ACCESS_WRITE, WEIGHT, 77, performed=False))

    # the first access starts in the first rclk cycle after the release
    cycle = reset + length
    for address in (CTRL, STRIPE, THRESH, WEIGHT, LAMBDA, STATUS):
        test.read(cycle, address, expect=0)
        cycle += ACCESS_CYCLES
    cycle = reprogram(test, cycle, 2, config)
    result = staged(test, horizon)
    reload_block(test, stripe, 2, cycle + 20)
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(3, 8), result, horizon, not_before=max(test.beats) + 9)
    fill_foreign(test, 2, test.start, max(test.beats) + 100, 0.4, rng)
    result = staged(test, horizon)

    # both resets in every cycle of a register transfer, once the last decision has left
    quiet = max([d.cycle for d in result.decisions] + [a.start + a.window for a in test.accesses]
                + [max(test.beats)]) + 40
    cycle = transfer_resets(test, quiet, True, rng)
    test.resets.append((cycle + 40, length))
    test.reset_kinds[cycle + 40] = EVENT_BOTH_RESETS
    test.read(cycle + 40 + length, CTRL)
    result = staged(test, horizon)
    finish(test, result)
    return test


def rst_reg():
    rng = random.Random(909)
    test = Test("rst_reg", phase_ps=350,
                flags=FLAG_CHECK_ACCEPT | FLAG_CHECK_DECISION_CYCLE | FLAG_IDLE_NOISE | FLAG_ALONE_POWER_UP)
    stripe = Stripe(rng, 0, rows=1, blocks=4, candidates=5)
    config = (90, 60, 2200)
    test.configure(stripe=0, thresh=config[0], weight=config[1], lam=config[2])
    horizon = 40000
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(3), result, horizon)

    # hold block 2, queued, while rrst_n hits every cycle of a write and of a read
    end = block_end(result, test, 1)
    test.gaps[row_number(stripe, 2)] = 9000
    result = staged(test, horizon)
    cycle = free_cycle(test, end + 40)
    cases = [("write", -1, 700), ("write", 0, 300), ("write", 0, 1200), ("write", 0, 2000), ("write", 0, 3000),
             ("write", 0, 3700)] + [("write", edge, 1500) for edge in range(1, 9)]
    cases += [("read", -1, 700), ("read", 0, 500), ("read", 0, 3200)] + [("read", edge, 2500) for edge in range(1, 9)]
    values = {THRESH: config[0], WEIGHT: config[1], LAMBDA: config[2]}
    masks = {THRESH: 0x3FF, WEIGHT: 0xFF, LAMBDA: 0xFFFF}
    window = 3 * ACCESS_CYCLES
    for number, (kind, edge, offset) in enumerate(cases):
        address = (THRESH, WEIGHT, LAMBDA)[number % 3]
        old = values[address]
        if kind == "write":
            new = (old * 7 + 0x155 + number) & masks[address]
            if edge < 0:
                expect, alternative = old, old
            else:
                expect, alternative = new, new
            test.accesses.append(Access(cycle, ACCESS_WRITE_RRST, address, new, edge=edge, offset_ps=offset,
                                        performed=False, window=window))
            values[address] = expect if expect == alternative else None
        else:
            test.accesses.append(Access(cycle, ACCESS_READ_RRST, address, expect=0, mask=0, edge=edge,
                                        offset_ps=offset, window=window))
            expect = alternative = old
        # read back in the first rclk cycle after the reset
        read = Access(cycle, ACCESS_READ_EITHER, address, expect=expect, alternative=alternative, window=window)
        test.accesses.append(read)
        cycle += window
        if values[address] is None:
            test.accesses.append(Access(cycle, ACCESS_WRITE, address, old, performed=False))
            values[address] = old
            cycle += ACCESS_CYCLES

    # put the block's configuration back, check it, and let block 2 go
    for address, value in ((THRESH, config[0]), (WEIGHT, config[1]), (LAMBDA, config[2])):
        test.write(cycle, address, value)
        cycle += ACCESS_CYCLES
    for address, value in ((CTRL, 1), (STRIPE, 0), (THRESH, config[0]), (WEIGHT, config[1]), (LAMBDA, config[2]),
                           (STATUS, 0)):
        test.read(cycle, address, expect=value)
        cycle += ACCESS_CYCLES
    test.gaps[row_number(stripe, 2)] = 0
    result = staged(test, horizon)
    test.gaps[row_number(stripe, 2)] = cycle + 20 - block_end(result, test, 1)
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(3, 4), result, horizon)

    # rrst_n alone while blocks 2 and 3 are scored, with a read in flight: acceptance and decisions
    # stay exact, so the core is not reset
    cycle = block_start(result, test, 2) + 20
    for edge, offset in ((1, 1500), (3, 700), (0, 2600)):
        cycle = free_cycle(test, cycle, 100)
        test.accesses.append(Access(cycle, ACCESS_READ_RRST, THRESH, expect=0, mask=0, edge=edge, offset_ps=offset,
                                    window=100))
        test.accesses.append(Access(cycle, ACCESS_READ_EITHER, THRESH, expect=config[0], alternative=config[0],
                                    window=100))
        cycle += 100
    if cycle > block_end(result, test, 3):
        raise RuntimeError(f"rst_reg: the register resets run past block 3 ({cycle})")
    fill_foreign(test, 0, test.start, max(test.beats) + 100, 0.4, rng)
    result = staged(test, horizon)
    finish(test, result)
    return test


def enable():
    rng = random.Random(1010)
    test = Test("enable", phase_ps=2050)
    test.drops_expected = True
    stripe = Stripe(rng, 3, rows=1, blocks=7, candidates=5)
    config = (33, 70, 950)
    test.configure(stripe=3, thresh=config[0], weight=config[1], lam=config[2])
    horizon = 40000
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(4), result, horizon, first_gap=30)
    result = normal_blocks(test, stripe, [4], result, horizon, offer=False)

    # ENABLE cleared in the middle of block 3, while block 2's decision waits on dec_ready
    first, result = quiet_row(test, stripe, result, 3, 2, 10, 80)
    test.dec_low.append((block_end(result, test, 2) + 5, first + 150))
    clear = first + 4
    test.write(clear, CTRL, 0)
    test.read(clear + ACCESS_CYCLES, CTRL)
    result = staged(test, horizon)
    if not result.abandoned:
        raise RuntimeError("enable: block 3 was not abandoned")

    # beats while ENABLE is low are not captured
    for offset in range(40):
        cycle = clear + 30 + 2 * offset
        if cycle not in test.beats:
            test.put_beat(cycle, Beat(WINDOW, 3, rng.randrange(512), [1023] * 16, [1023] * 16))

    # restart at block 3: its whole window, its current source and MARK, then the stream from its first row
    restart = free_cycle(test, clear + 2 * ACCESS_CYCLES + 20)
    test.write(restart, CTRL, 1)
    result = staged(test, horizon)
    reload_block(test, stripe, 3, restart + ACCESS_CYCLES + 10)
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(4, 7), result, horizon, not_before=max(test.beats) + 9, first_gap=30)
    test.read(free_cycle(test, block_start(result, test, 4) + 10), CTRL)
    fill_foreign(test, 3, test.start, max(test.beats) + 100, 0.4, rng)
    result = staged(test, horizon)
    finish(test, result)
    return test


def shift():
    rng = random.Random(1313)
    test = Test("shift", phase_ps=1450,
                flags=FLAG_SHIFT_FIRST | FLAG_CHECK_ACCEPT | FLAG_CHECK_DECISION_CYCLE | FLAG_IDLE_NOISE)
    stripe = Stripe(rng, 1, rows=1, blocks=3, candidates=4)

    # after scan shift and both resets, every register reads its reset value, starting in the
    # first rclk cycle after the release
    for offset, address in enumerate((CTRL, STRIPE, THRESH, WEIGHT, LAMBDA, STATUS)):
        test.read(-200 + offset, address, expect=0)
    test.configure(stripe=1, thresh=45, weight=30, lam=600)

    # the tile store holds no data from the shift, so the first block loads its whole window
    horizon = 20000
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(3), result, horizon)
    fill_foreign(test, 1, test.start, max(test.beats) + 100, 0.4, rng)
    result = staged(test, horizon)
    finish(test, result)
    return test


def array_run(name, seed, phase_ps, counts, gaps=False, backpressure=False, idle=0.0):
    """Four stripes through the array: one reference per instance, all fed from the array's input."""
    rng = random.Random(seed)
    blocks = len(counts)
    stripes = [Stripe(rng, number, rows=1, blocks=blocks, candidates=lambda block: counts[block],
                      first_base=2 * number, first_slot=3 * number) for number in range(4)]
    tests = []
    for number, stripe in enumerate(stripes):
        test = Test(f"{name}_s{number}", phase_ps,
                    flags=FLAG_CHECK_ACCEPT | FLAG_CHECK_DECISION_CYCLE | (0 if backpressure else FLAG_WORKLOAD_FIGURES))
        test.configure(stripe=number, thresh=20 + 30 * number, weight=8 + 40 * number, lam=400 + 700 * number)
        test.offer(stripe.stream(), gaps=[gap for gap in random_gaps(rng, sum(counts))] if gaps else None)
        if backpressure:
            cycle = test.start + 200
            while cycle < test.start + 40 * sum(counts) * 32:
                low = rng.randint(1, 30)
                test.dec_low.append((cycle, cycle + low - 1))
                cycle += low + rng.randint(5, 80)
        tests.append(test)

    # feed each stripe's block once its block before has started, by iterating with the references
    estimates = [[tests[0].start + 600 + 32 * sum(counts[:block]) * 2 + 200 * block for block in range(blocks)]
                 for _ in range(4)]
    for _ in range(10):
        feeds = []
        for number, stripe in enumerate(stripes):
            earliest = [tests[0].start] + [estimates[number][block - 1] for block in range(1, blocks)]
            feeds.append(stripe.feed(earliest))
        schedule = merge_feeds(feeds, tests[0].start, idle=idle, rng=rng)
        results = []
        for test in tests:
            test.beats = {}
            test.own_data = {}
            test.put_schedule(schedule, None)
            results.append(test.run_model(0, end=tests[0].start + 60 * sum(counts) * 32))
        firsts = [block_first_rows(test, result, blocks) for test, result in zip(tests, results)]
        for number, result in enumerate(results):
            if result.drops or None in firsts[number]:
                raise RuntimeError(f"{name}: stripe {number} dropped a beat or never started a block")
        if firsts == estimates:
            break
        estimates = firsts
    end = max(max(result.decisions[-1].cycle for result in results), max(schedule)) + 60
    for test, result in zip(tests, results):
        test.read(end, STATUS)
    for test in tests:
        test.end = end + ACCESS_CYCLES + 40
    return tests, schedule


def write_array(name, seed, phase_ps, counts, **options):
    tests, schedule = array_run(name, seed, phase_ps, counts, **options)
    beats = {cycle: item["beat"] for cycle, (index, item) in schedule.items()}
    write_feed(os.path.join(VECTORS, f"array_{name}_feed.hex"), GENERATOR, name, beats, tests[0].start, tests[0].end,
               phase_ps)
    for number, test in enumerate(tests):
        base = test.reference(shifts=(0,))
        test.settle_reads()
        test.write_vectors(os.path.join(VECTORS, f"array_{name}_s{number}.hex"), GENERATOR, with_feed=False)
        print(f"array {name} stripe {number}: rows {len(test.presented)}, decisions {len(base.decisions)}, "
              f"status 0x{base.status:x}")


def last_own_beat(test, stripe_number):
    return max(cycle for cycle, beat in test.beats.items() if beat.stripe == stripe_number and beat.kind != NONE)


def control_enable(test, rng, horizon):
    """ENABLE cleared in the middle of block 2, while block 1's decision waits on dec_ready."""
    test.drops_expected = True
    stripe = Stripe(rng, 0, rows=1, blocks=5, candidates=4, first_base=0, first_slot=6)
    test.configure(stripe=0, thresh=33, weight=70, lam=950)
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, range(3), result, horizon, first_gap=30)
    result = normal_blocks(test, stripe, [3], result, horizon, offer=False)
    first, result = quiet_row(test, stripe, result, 2, 2, 10, 80)
    test.dec_low.append((block_end(result, test, 1) + 5, first + 150))
    clear = first + 4
    test.write(clear, CTRL, 0)
    test.read(clear + ACCESS_CYCLES, CTRL)
    result = staged(test, horizon)
    if not result.abandoned:
        raise RuntimeError(f"{test.name}: block 2 was not abandoned")

    # beats while ENABLE is low are not captured
    bright = [1023] * 16
    for offset in range(40):
        cycle = clear + 30 + 2 * offset
        if cycle not in test.beats:
            test.put_beat(cycle, Beat(WINDOW, 0, rng.randrange(512), bright, bright))

    # restart at block 2 with its whole window, then blocks 3 and 4
    restart = free_cycle(test, clear + 2 * ACCESS_CYCLES + 20)
    test.write(restart, CTRL, 1)
    result = staged(test, horizon)
    reload_block(test, stripe, 2, restart + ACCESS_CYCLES + 10)
    result = staged(test, horizon)
    return normal_blocks(test, stripe, range(3, 5), result, horizon, not_before=last_own_beat(test, 0) + 9,
                         first_gap=30)


def control_decisions(test, rng, horizon):
    """dec_ready low while four one-candidate blocks fill the decision queue and four more are queued."""
    stripe = Stripe(rng, 1, rows=1, blocks=8, candidates=1, first_base=2, first_slot=4)
    test.configure(stripe=1, thresh=80, weight=16, lam=2000)
    cycle = test.start
    for number in range(8):
        cycle = place(test, block_beats(stripe, number), cycle, step=2)[-1] + 9
        test.offer(stripe.candidates[number])
    result = staged(test, horizon)
    release = queue_entry(result, stripe.base(7), stripe.slot(7)) + 60
    test.dec_low.append((test.start, release))
    result = staged(test, horizon)
    started = block_start(result, test, 4)
    if started is None or started <= release:
        raise RuntimeError(f"{test.name}: the fifth block started in cycle {started}, before dec_ready rose")
    return result


def control_queue(test, rng, horizon):
    """Four blocks queued behind a long active block, and a fifth MARK dropped."""
    test.drops_expected = True
    counts = [30, 2, 2, 2, 3]
    stripe = Stripe(rng, 2, rows=1, blocks=len(counts), candidates=lambda number: counts[number], first_base=4,
                    first_slot=2)
    test.configure(stripe=2, thresh=120, weight=100, lam=3000)
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, [0], result, horizon)
    cycle = block_start(result, test, 0) + 2
    for number in range(1, len(counts)):
        cycle = place(test, block_beats(stripe, number), cycle, step=1)[-1] + 9
        test.offer(stripe.candidates[number])
    feed = StripeFeed(2, rng, junk_bits=True)
    extra = place(test, [feed.mark_beat(stripe.base(4), stripe.slot(4))], cycle)[0]
    result = staged(test, horizon)
    dropped = [cycle for cycle, bit in result.status_events if bit == 3]
    if dropped != [extra + 2] or block_end(result, test, 0) <= extra + 2:
        raise RuntimeError(f"{test.name}: fifth MARK in cycle {extra} gave QUEUE at {dropped}")

    # unmapped and misaligned addresses read as 0
    cycle = free_cycle(test, block_start(result, test, 1) + 10)
    for address in (0x18, 0x03, 0xFC):
        test.read(cycle, address)
        cycle += ACCESS_CYCLES
    return result


def control_mark_wait(test, rng, horizon):
    """A MARK in the cycle after its block's last beat, and a second one while the first waits."""
    test.drops_expected = True
    stripe = Stripe(rng, 3, rows=1, blocks=4, candidates=3, first_base=6, first_slot=1)
    test.configure(stripe=3, thresh=45, weight=200, lam=150)
    result = staged(test, horizon)
    result = normal_blocks(test, stripe, [0], result, horizon)
    beats = block_beats(stripe, 1)
    placed = place(test, beats[:-1], block_start(result, test, 0), step=2)
    marks = place(test, [beats[-1], beats[-1]], placed[-1] + 1, step=1, mark_step=1)
    if marks != [placed[-1] + 1, placed[-1] + 2]:
        raise RuntimeError(f"{test.name}: MARK not right after the last beat")
    test.offer(stripe.candidates[1])
    result = staged(test, horizon)
    dropped = [cycle for cycle, bit in result.status_events if bit == 3]
    if dropped != [marks[1] + 2]:
        raise RuntimeError(f"{test.name}: second MARK not dropped while the first waits ({dropped}, {marks})")
    return normal_blocks(test, stripe, range(2, 4), result, horizon, not_before=marks[1] + 9)


def array_control():
    """Each stripe through rarer paths of its instance, after scan shift, on one feed bus."""
    rng = random.Random(1414)
    name = "control"
    flags = FLAG_SHIFT_FIRST | FLAG_CHECK_ACCEPT | FLAG_CHECK_DECISION_CYCLE
    tests = [Test(f"{name}_s{number}", 3130, flags=flags) for number in range(4)]
    for test in tests[1:]:
        test.beats = tests[0].beats
        test.own_data = tests[0].own_data

    # the stripes with exact beat cycles go first, while the bus is still free
    horizon = 20000
    results = [None] * 4
    for number, scenario in ((3, control_mark_wait), (2, control_queue), (1, control_decisions),
                             (0, control_enable)):
        results[number] = scenario(tests[number], rng, horizon)
    for number in (2, 3):
        status_checkpoints(tests[number], results[number])

    # only beats that no instance captures in the free cycles
    beats = tests[0].beats
    for cycle in range(tests[0].start, max(beats) + 100):
        if cycle not in beats and rng.random() < 0.3:
            beat = Beat(NONE, rng.randrange(4), rng.randrange(512), ZERO_ROW, ZERO_ROW, valid=rng.random() < 0.5)
            if rng.random() < 0.5:
                beat = Beat(rng.choice([WINDOW, CURRENT, MARK]), rng.randrange(4), rng.randrange(512), ZERO_ROW,
                            ZERO_ROW, valid=False)
            tests[0].put_beat(cycle, beat, own=False)

    results = [staged(test, horizon) for test in tests]
    last = max(max([d.cycle for d in result.decisions] + [c for c, _ in result.accepted]
                   + [a.start + a.window for a in test.accesses]) for test, result in zip(tests, results))
    last = max(last, max(beats) + 4)
    for test in tests:
        test.read(last + 20, STATUS)
        test.end = last + 20 + ACCESS_CYCLES + 60
    write_feed(os.path.join(VECTORS, f"array_{name}_feed.hex"), GENERATOR, name, beats, tests[0].start, tests[0].end,
               tests[0].phase_ps)
    for number, test in enumerate(tests):
        base = test.reference()
        test.settle_reads()
        test.write_vectors(os.path.join(VECTORS, f"array_{name}_s{number}.hex"), GENERATOR, with_feed=False)
        print(f"array {name} stripe {number}: rows {len(test.presented)}, decisions {len(base.decisions)}, "
              f"status 0x{base.status:x}, abandoned {len(base.abandoned)}")


# Array runs that take every stripe through the same scenario on one bus. Each stripe's reference
# counts cycles as the feed enters the array. Instance k sees the bus 2k cycles later, so a shared
# pin event in array cycle c falls in cycle c - 2k of stripe k's reference.

ARRAY_FLAGS = FLAG_CHECK_ACCEPT | FLAG_CHECK_DECISION_CYCLE

# rrst_n held for 4 rclk cycles, counted in clk cycles
RRST_CYCLES = 19


def array_tests(name, phase_ps, flags=ARRAY_FLAGS):
    tests = [Test(f"{name}_s{number}", phase_ps, flags=flags) for number in range(4)]
    for test in tests[1:]:
        test.beats = tests[0].beats
        test.own_data = tests[0].own_data
    return tests


def feed_paced(test, stripe, numbers, horizon, not_before=0):
    """Feed each block once the block before has started, on the shared bus."""
    result = staged(test, horizon)
    for number in numbers:
        previous = block_start(result, test, number - 1) if number > 0 else None
        at = max(not_before, previous if previous is not None else test.start)
        placed = place(test, block_beats(stripe, number), at, step=2)
        not_before = placed[-1] + 9
        result = staged(test, horizon)
    return result


def align_block(tests, stripes, number, horizon):
    """Hold each stripe's block until the latest of them can start, at one array cycle."""
    results = [staged(test, horizon) for test in tests]
    starts = [block_start(result, test, number) for test, result in zip(tests, results)]
    if None in starts:
        raise RuntimeError(f"{tests[0].name}: block {number} never starts in stripe {starts.index(None)}")
    common = max(start + 2 * index for index, start in enumerate(starts))
    for index, (test, stripe, result) in enumerate(zip(tests, stripes, results)):
        hold_block(test, stripe, number, common - 2 * index, result)
    results = [staged(test, horizon) for test in tests]
    for index, (test, result) in enumerate(zip(tests, results)):
        if block_start(result, test, number) != common - 2 * index:
            raise RuntimeError(f"{test.name}: block {number} starts in {block_start(result, test, number)}, "
                               f"not {common - 2 * index}")
    return common


def mid_block(tests, results, number, reset, margin=60):
    """Check that the reset falls inside `number` in every stripe, with no own beat just before it."""
    for index, (test, result) in enumerate(zip(tests, results)):
        cycle = reset - 2 * index
        start = block_start(result, test, number)
        end = block_end(result, test, number)
        if start is None or end is None or not start + margin <= cycle <= end - margin:
            raise RuntimeError(f"{test.name}: cycle {cycle} is not inside block {number} ({start} to {end})")
        own = [beat_cycle for beat_cycle, beat in test.beats.items()
               if beat.stripe == index and beat.kind != NONE and beat.valid and cycle - margin <= beat_cycle <= cycle + 4]
        if own:
            raise RuntimeError(f"{test.name}: own beat in cycle {own[0]}, next to the reset in {cycle}")


def reset_recovery(test, stripe, number, cycle, config, horizon):
    """Program the registers again and send the MARKs of the block in progress and the queued one,
    whose data the tile store kept."""
    cycle = reprogram(test, cycle, stripe.stripe, config)
    feed = StripeFeed(stripe.stripe, stripe.rng, junk_bits=True)
    marks = [feed.mark_beat(stripe.base(n), stripe.slot(n)) for n in (number, number + 1)]
    placed = place(test, marks, cycle + 20)
    result = staged(test, horizon)
    for n in (number, number + 1):
        if queue_entry(result, stripe.base(n), stripe.slot(n), after=placed[0]) is None:
            raise RuntimeError(f"{test.name}: block {n} not queued again after the reset")
    return result


def write_array_tests(name, tests, rng, noise=0.3):
    """Beats that no instance captures in the free cycles, a STATUS read at the end, the vectors."""
    beats = tests[0].beats
    for cycle in range(tests[0].start, max(beats) + 100):
        if cycle not in beats and rng.random() < noise:
            beat = Beat(NONE, rng.randrange(4), rng.randrange(512), ZERO_ROW, ZERO_ROW, valid=rng.random() < 0.5)
            if rng.random() < 0.5:
                beat = Beat(rng.choice([WINDOW, CURRENT, MARK]), rng.randrange(4), rng.randrange(512), ZERO_ROW,
                            ZERO_ROW, valid=False)
            tests[0].put_beat(cycle, beat, own=False)
    horizon = max(test.end for test in tests)
    results = [staged(test, horizon) for test in tests]
    last = max(max([d.cycle for d in result.decisions] + [c for c, _ in result.accepted]
                   + [a.start + a.window for a in test.accesses]) for test, result in zip(tests, results))
    last = max(last, max(beats) + 4)
    for test in tests:
        test.read(last + 20, STATUS)
        test.end = last + 20 + ACCESS_CYCLES + 60
    write_feed(os.path.join(VECTORS, f"array_{name}_feed.hex"), GENERATOR, name, beats, tests[0].start, tests[0].end,
               tests[0].phase_ps)
    for number, test in enumerate(tests):
        base = test.reference()
        test.settle_reads()
        test.write_vectors(os.path.join(VECTORS, f"array_{name}_s{number}.hex"), GENERATOR, with_feed=False)
        print(f"array {name} stripe {number}: rows {len(test.presented)}, decisions {len(base.decisions)}, "
              f"accesses {len(test.accesses)}, resets {len(test.reset_events())}, status 0x{base.status:x}, "
              f"abandoned {len(base.abandoned)}")


def array_resets():
    """rst_n alone, rrst_n alone and both, each in mid-traffic of every stripe, with register
    transfers in flight and accesses in the first cycle after the release."""
    rng = random.Random(1515)
    name = "resets"
    tests = array_tests(name, 1890)
    counts = [3, 3, 16, 3, 10, 16, 3, 16, 3, 3]
    configs = [(40 + 25 * number, 16 + 50 * number, 300 + 900 * number) for number in range(4)]
    stripes = []
    for number, test in enumerate(tests):
        stripe = Stripe(rng, number, rows=1, blocks=len(counts), candidates=lambda block: counts[block],
                        first_base=2 * number, first_slot=3 * number)
        stripes.append(stripe)
        test.configure(stripe=number, thresh=configs[number][0], weight=configs[number][1], lam=configs[number][2])
        test.offer(stripe.stream())
    horizon = 40000
    fed = 0

    def feed_to(number):
        """Every stripe's blocks up to `number`, each fed once the block before has started."""
        nonlocal fed
        for test, stripe in zip(tests, stripes):
            feed_paced(test, stripe, range(fed, number + 1), horizon)
        fed = max(fed, number + 1)

    def core_reset(number, length, lag, access, both=False):
        """A core reset inside `number` in every stripe, with the next block queued, then the recovery."""
        feed_to(number)
        common = align_block(tests, stripes, number, horizon)
        feed_to(number + 1)
        reset = common + lag
        results = [staged(test, horizon) for test in tests]
        mid_block(tests, results, number, reset)
        for index, (test, stripe, result) in enumerate(zip(tests, stripes, results)):
            local = reset - 2 * index
            queued = queue_entry(result, stripe.base(number + 1), stripe.slot(number + 1))
            if queued is None or queued > local - 10:
                raise RuntimeError(f"{test.name}: block {number + 1} queued in {queued}, reset in {local}")
            test.resets.append((local, length))
            if both:
                test.reset_kinds[local] = EVENT_BOTH_RESETS
            cycle = access(test, local)
            reset_recovery(test, stripe, number, cycle, configs[index], horizon)

    # rst_n alone at its minimum length, with a THRESH read whose acknowledge is crossing when the
    # reset asserts: the core performs it again after the reset and returns the reset value
    def read_in_flight(test, local):
        test.accesses.append(Access(local - 13, ACCESS_READ, THRESH, expect=0, window=2 * ACCESS_CYCLES))
        return local + 200

    core_reset(2, 4, 400, read_in_flight)

    # rrst_n alone inside block 4, once with a LAMBDA write and once with a WEIGHT read in flight
    # after E0: the write is performed exactly once, and a read in the first rclk cycle after the
    # release sees it
    feed_to(4)
    common = align_block(tests, stripes, 4, horizon)
    for pulse, kind in enumerate(("write", "read")):
        reset = common + 60 + 140 * pulse
        for index, test in enumerate(tests):
            local = reset - 2 * index
            if any(access.start >= 0 and local - 15 < access.start + access.window and access.start < local + 100
                   for access in test.accesses):
                raise RuntimeError(f"{test.name}: register port busy at the rrst_n pulse in {local}")
            test.reg_resets.append((local, RRST_CYCLES))
            if kind == "write":
                value = (configs[index][2] * 3 + 0x2A5) & 0xFFFF
                test.write(local - 12, LAMBDA, value)
                configs[index] = (configs[index][0], configs[index][1], value)
                test.read(local + RRST_CYCLES, LAMBDA)
            else:
                test.read(local - 12, WEIGHT)
                test.read(local + RRST_CYCLES, WEIGHT)
    results = [staged(test, horizon) for test in tests]
    for index, (test, result) in enumerate(zip(tests, results)):
        if block_end(result, test, 4) < common - 2 * index + 140 + 60 + 40:
            raise RuntimeError(f"{test.name}: block 4 ends before the second rrst_n pulse")

    # both resets at the minimum length of rrst_n, then every register read from the first rclk
    # cycle after the release
    def read_all(test, local):
        cycle = local + RRST_CYCLES
        for address in (CTRL, STRIPE, THRESH, WEIGHT, LAMBDA, STATUS):
            test.read(cycle, address, expect=0)
            cycle += ACCESS_CYCLES
        return cycle

    core_reset(5, RRST_CYCLES, 400, read_all, both=True)

    # rst_n alone again, with a CTRL read that starts in the first rclk cycle after the release
    def read_after(test, local):
        test.read(local + 4, CTRL, expect=0)
        return local + 4 + ACCESS_CYCLES

    core_reset(7, 4, 440, read_after)
    feed_to(len(counts) - 1)
    for test in tests:
        result = staged(test, horizon)
        if len(result.decisions) != len(counts):
            raise RuntimeError(f"{test.name}: {len(result.decisions)} decisions of {len(counts)}")
        test.end = horizon
    write_array_tests(name, tests, rng)
    write_resets_bad(tests[2], configs[2])


def write_resets_bad(test, config):
    """Stripe 2 of the resets run with wrong expectations, for the bench's bad case: the first
    reset one cycle late, the read in flight at it returning the value from before the reset, the
    LAMBDA write abandoned by rrst_n not performed, and one decision's cost one higher."""
    first = test.resets[0]
    test.resets[0] = (first[0] + 1, first[1])
    thresh = [access for access in test.accesses if access.address == THRESH and access.kind == ACCESS_READ]
    thresh[0].expect = 40 + 25 * 2
    lam = [access for access in test.accesses if access.address == LAMBDA and access.kind == ACCESS_READ
           and access.expect == config[2]]
    lam[0].expect = 300 + 900 * 2
    decisions = test.results[0].decisions
    decisions[4] = decisions[4]._replace(cost=decisions[4].cost + 1)
    test.write_vectors(os.path.join(VECTORS, "array_resets_bad_s2.hex"),
                       f"{GENERATOR} with wrong expectations on purpose", with_feed=False)


def feed_lead(test, stripe, numbers, horizon, lead=4, not_before=0):
    """Feed block n once block n - lead has started, which keeps up to four blocks queued."""
    result = staged(test, horizon)
    for number in numbers:
        at = max(not_before, test.start)
        if number >= lead:
            started = block_start(result, test, number - lead)
            if started is None:
                raise RuntimeError(f"{test.name}: block {number - lead} never starts")
            at = max(at, started)
        placed = place(test, block_beats(stripe, number), at, step=2)
        not_before = placed[-1] + 9
        result = staged(test, horizon)
    return result, not_before


def new_events(result, bit, after):
    return [cycle for cycle, event in result.status_events if event == bit and cycle >= after]


def queues_scenario(test, stripe, rng, horizon, config):
    """One stripe's part of the queues run, the same for every stripe."""
    test.drops_expected = True
    test.configure(stripe=stripe.stripe, thresh=config[0], weight=config[1], lam=config[2])
    test.offer(stripe.stream())

    # the feed up to four blocks ahead, with short random dec_ready lows
    cycle = test.start + 100
    while cycle < test.start + 12000:
        low = rng.randint(1, 30)
        test.dec_low.append((cycle, cycle + low - 1))
        cycle += low + rng.randint(5, 80)
    result, not_before = feed_lead(test, stripe, range(14), horizon)
    taken = [cycle for cycle, block in result.dec_taken if block == 9]
    if not taken:
        raise RuntimeError(f"{test.name}: block 9's decision is never taken")
    test.dec_low = [(low, high) for low, high in test.dec_low if high < taken[0]]

    # dec_ready low until blocks 10 to 13 hold every decision-queue place, with block 14 queued
    # when the last row of block 13 is taken; four blocks then fill the block queue and a fifth
    # MARK is dropped, which is sent again once a place is free
    test.dec_low.append((taken[0] + 1, taken[0] + 20000))
    result, not_before = feed_lead(test, stripe, [14], horizon, not_before=not_before)
    queued = queue_entry(result, stripe.base(14), stripe.slot(14), after=block_start(result, test, 10))
    ended = block_end(result, test, 13)
    if queued is not None and ended is not None and queued + 20 > ended:
        hold_block(test, stripe, 13, block_start(result, test, 13) + queued + 20 - ended, result)
        result = staged(test, horizon)
    ended = block_end(result, test, 13)
    held = block_start(result, test, 14)
    if ended is None or (held is not None and held <= taken[0] + 20000):
        raise RuntimeError(f"{test.name}: block 13 does not end, or block 14 starts, with dec_ready low")
    writes = [cycle for cycle, words in result.write_log if ended - 2 <= cycle <= ended + 3]
    if queued is None or queued >= ended - 4 or writes:
        raise RuntimeError(f"{test.name}: block 14 queued in {queued}, block 13 ended in {ended}, writes {writes}")

    # Row 0 of block 14 waits from the cycle after block 13's last row. No write cycle falls
    # there, so only the full decision queue keeps cand_ready low.
    result, not_before = feed_lead(test, stripe, range(15, 18), horizon, not_before=max(not_before, ended + 5))
    beats = block_beats(stripe, 18)
    placed = place(test, beats, max(not_before, ended + 10), step=2)
    result = staged(test, horizon)
    dropped = new_events(result, 3, placed[-1])
    if not dropped:
        raise RuntimeError(f"{test.name}: the MARK of block 18 was not dropped")
    test.dec_low[-1] = (taken[0] + 1, dropped[0] + 100)
    result = staged(test, horizon)
    started = block_start(result, test, 14)
    if started is None or started <= dropped[0] + 100:
        raise RuntimeError(f"{test.name}: block 14 started in {started}, before dec_ready rose")
    again = place(test, [beats[-1]], max(started + 20, placed[-1] + 9))[0]

    # a MARK in the cycle after its block's last beat, and a second one while the first waits
    result = staged(test, horizon)
    beats = block_beats(stripe, 19)
    placed = place(test, beats[:-2], max(block_start(result, test, 15), again + 9), step=2)
    last = placed[-1] + 2
    while any(last + offset in test.beats for offset in range(3)):
        last += 1
    test.put_beat(last, beats[-2])
    marks = [last + 1, last + 2]
    for cycle in marks:
        test.put_beat(cycle, beats[-1])
    result = staged(test, horizon)
    if new_events(result, 3, marks[0]) != [marks[1] + 2]:
        raise RuntimeError(f"{test.name}: second MARK not dropped while the first waits")

    # beats to a queued block's slice and slot, and to the active block's window, are dropped
    result, not_before = feed_lead(test, stripe, [20], horizon, not_before=marks[1] + 9)
    queued = queue_entry(result, stripe.base(20), stripe.slot(20), after=marks[1])
    bright = [1023] * 16
    busy = [Beat(WINDOW, stripe.stripe, (((stripe.base(20) + 1) % 8) << 6) | 9, bright, bright),
            Beat(CURRENT, stripe.stripe, (stripe.slot(20) << 6) | (3 << 1), bright, bright)]
    busy_at = place(test, busy, queued + 6, step=3)
    result = staged(test, horizon)
    started = block_start(result, test, 20)
    active = place(test, [Beat(WINDOW, stripe.stripe, ((stripe.base(20) + 2) % 8) << 6 | 20, bright, bright)],
                   started + 4)
    result = staged(test, horizon)
    if len(new_events(result, 2, busy_at[0])) != 3:
        raise RuntimeError(f"{test.name}: busy-block beats gave OVERRUN at {new_events(result, 2, busy_at[0])}")

    # three CURRENT beats of block 22 back to back into empty staging: the third is dropped, and
    # the block's own feed sends them all again later
    result, not_before = feed_lead(test, stripe, [21], horizon, not_before=max(active[0], busy_at[-1]) + 9)
    currents = [beat for beat in block_beats(stripe, 22) if beat.kind == CURRENT][:3]
    at = not_before + 20
    while any(at + offset in test.beats for offset in range(3)):
        at += 1
    triple = place(test, currents, at, step=1, current_step=1)
    result = staged(test, horizon)
    if new_events(result, 2, triple[0]) != [triple[2] + 2]:
        raise RuntimeError(f"{test.name}: back-to-back CURRENT beats gave OVERRUN at {new_events(result, 2, triple[0])}")
    result, not_before = feed_lead(test, stripe, [22, 23], horizon, not_before=triple[2] + 9)

    # ENABLE cleared in the middle of block 23, with block 22's decision waiting on dec_ready
    first, result = quiet_row(test, stripe, result, 23, 2, 10, 80)
    test.dec_low.append((block_end(result, test, 22) + 5, first + 150))
    clear = free_cycle(test, first + 4)
    if clear != first + 4:
        raise RuntimeError(f"{test.name}: register port busy when ENABLE is cleared")
    test.write(clear, CTRL, 0)
    test.read(clear + ACCESS_CYCLES, CTRL)
    result = staged(test, horizon)
    if not result.abandoned:
        raise RuntimeError(f"{test.name}: block 23 was not abandoned")
    for offset in range(40):
        cycle = clear + 30 + 2 * offset
        if cycle not in test.beats:
            test.put_beat(cycle, Beat(WINDOW, stripe.stripe, rng.randrange(512), bright, bright))
    restart = free_cycle(test, clear + 2 * ACCESS_CYCLES + 20)
    test.write(restart, CTRL, 1)
    result = staged(test, horizon)
    reload_block(test, stripe, 23, restart + ACCESS_CYCLES + 10)
    result = staged(test, horizon)
    result, _ = feed_lead(test, stripe, [24], horizon, lead=1, not_before=last_own_beat(test, stripe.stripe) + 9)
    if len(result.drops) != 6:
        raise RuntimeError(f"{test.name}: {len(result.drops)} beats dropped, 6 planned: {result.drops}")
    status_checkpoints(test, result)
    return result


def array_queues():
    """Every stripe with its block queue and decision queue full, MARKs dropped, busy-block and
    overflowing beats, and ENABLE cleared in mid-block, on one bus."""
    rng = random.Random(1616)
    name = "queues"
    tests = array_tests(name, 2470)
    counts = [3, 4, 65, 6, 8, 10, 4, 6, 8, 4] + [4] * 4 + [1] * 6 + [3, 3, 3, 4, 3]
    horizon = 40000
    results = []
    for number, test in enumerate(tests):
        stripe = Stripe(rng, number, rows=1, blocks=len(counts), candidates=lambda block: counts[block],
                        first_base=(5 * number + 1) % 8, first_slot=(3 * number + 2) % 8)
        for block, index, mvx, mvy in ((5, 3, 27, 0), (7, 1, 0, -12), (15, 0, -30, 9)):
            stripe.candidates[block][index] = stripe.candidates[block][index]._replace(mvx=mvx, mvy=mvy)
        config = (30 + 70 * number, 200 - 45 * number, 2500 - 500 * number)
        results.append(queues_scenario(test, stripe, rng, horizon, config))
        if len(results[-1].decisions) != len(counts):
            raise RuntimeError(f"{test.name}: {len(results[-1].decisions)} decisions of {len(counts)}")
        test.end = horizon
    write_array_tests(name, tests, rng)



def registers_scenario(test, stripe, rng, horizon, configs):
    """One stripe's part of the registers run, the same for every stripe."""
    number = stripe.stripe
    blocks = len(configs)
    test.configure(stripe=number, thresh=configs[0][0], weight=configs[0][1], lam=configs[0][2])
    test.offer(stripe.stream())

    # every register, unused bits, unmapped and misaligned addresses, before the traffic
    cycle = test.start
    script = [("read", address, None) for address in (CTRL, STRIPE, THRESH, WEIGHT, LAMBDA, STATUS)]
    script += [("write", STRIPE, 0xFFFFFFFC | number), ("read", STRIPE, None), ("write", CTRL, 0xFFFFFFFF),
               ("read", CTRL, None), ("write", THRESH, 0xFFFFFC00 | configs[0][0]), ("read", THRESH, None)]
    script += [("read", address, None) for address in (0x18, 0x1C, 0x40, 0xFC, 0x01, 0x02, 0x03, 0x0A, 0x13)]
    for kind, address, value in script:
        if kind == "write":
            test.write(cycle, address, value)
        else:
            test.read(cycle, address)
        cycle += ACCESS_CYCLES

    # each block's configuration written during the block before, the rows of the next block held
    # back where the block is too short for the three writes, and one register read back per block
    result = feed_paced(test, stripe, range(blocks), horizon, not_before=cycle + 20)
    for block in range(1, blocks):
        start = block_start(result, test, block - 1)
        cycle = free_cycle(test, start + 30)
        if block > 1:
            test.read(cycle, (THRESH, WEIGHT, LAMBDA)[block % 3])
            cycle += ACCESS_CYCLES
        for address, value in zip((THRESH, WEIGHT, LAMBDA), configs[block]):
            cycle = free_cycle(test, cycle)
            test.write(cycle, address, value)
            cycle += ACCESS_CYCLES
        if block_start(result, test, block) < cycle - ACCESS_CYCLES + 40:
            hold_block(test, stripe, block, cycle - ACCESS_CYCLES + 40, result)
            result = staged(test, horizon)
    result = staged(test, horizon)

    # writes to misaligned addresses of registers in mid-traffic must change nothing
    middle = block_start(result, test, 2) + 10
    for address in (0x01, 0x05, 0x0A, 0x0F, 0x11, 0x16):
        middle = free_cycle(test, middle)
        test.write(middle, address, 0)
        middle += ACCESS_CYCLES
    for address in (CTRL, STRIPE):
        middle = free_cycle(test, middle)
        test.read(middle, address)
        middle += ACCESS_CYCLES

    # STATUS read and cleared after the vector errors
    status_checkpoints(test, result)

    # An OVERRUN set while a STATUS clear is still requested must stay set. The clear lands 3 to 14
    # cycles after the write starts, and the third of three back-to-back CURRENT beats is dropped
    # 15 cycles after the start, while the core still sees the request.
    result = staged(test, horizon)
    cycle = free_cycle(test, block_end(result, test, blocks - 1) + 40, 3 * ACCESS_CYCLES)
    while any(cycle + offset in test.beats for offset in (11, 12, 13)):
        cycle = free_cycle(test, cycle + 1, 3 * ACCESS_CYCLES)
    test.write(cycle, STATUS, 0xFFFFFFFF)
    feed = StripeFeed(number)
    rows = [[1023 - 60 * pair] * 16 for pair in range(6)]
    currents = [feed.current_beat(stripe.slot(blocks - 1), pair, rows) for pair in range(3)]
    place(test, currents, cycle + 11, step=1, current_step=1)
    test.read(cycle + ACCESS_CYCLES, STATUS)
    result = staged(test, horizon)
    if [event for event in result.status_events if event[0] > cycle] != [(cycle + 15, 2)]:
        raise RuntimeError(f"{test.name}: no OVERRUN in cycle {cycle + 15}: {result.status_events[-2:]}")
    test.write(cycle + 2 * ACCESS_CYCLES, STATUS, 0x4)
    test.read(cycle + 3 * ACCESS_CYCLES, STATUS)
    result = staged(test, horizon)
    if len(result.drops) != 1:
        raise RuntimeError(f"{test.name}: {len(result.drops)} beats dropped, 1 planned: {result.drops}")
    return result


def array_registers():
    """Register traffic in every stripe during its blocks, with read-back, configurations at their
    range ends and samples that reach the ends of every lane's arithmetic."""
    rng = random.Random(1717)
    name = "registers"
    tests = array_tests(name, 3350)
    counts = [10, 12, 10, 12, 10, 12]
    horizon = 40000
    for number, test in enumerate(tests):
        test.drops_expected = True
        stripe = Stripe(rng, number, rows=1, blocks=len(counts), candidates=lambda block: counts[block],
                        first_base=(3 * number + 2) % 8, first_slot=(5 * number + 1) % 8)
        for block, index, mvx, mvy in ((1, 4, 25, 0), (3, 7, -3, -9), (4, 2, -31, 14)):
            stripe.candidates[block][index] = stripe.candidates[block][index]._replace(mvx=mvx, mvy=mvy)
        stripe.candidates[2][5] = stripe.candidates[2][5]._replace(rate=65535)

        # three one-candidate blocks at the sample range ends, scored with T at 1023, 0 and 300
        picture = stripe.pictures[0]
        for part in range(2):
            for y in range(32):
                picture.source[part][y] += [rng.randint(0, 1023) for _ in range(48)]
                picture.recon[part][y] += [rng.randint(0, 1023) for _ in range(48)]
        picture.width += 48
        stripe.blocks += 3
        for offset, thresh in enumerate((1023, 0, 300)):
            extreme_block(rng, stripe, len(counts) + offset, thresh)
        configs = [(60 + 20 * number, 24 + 8 * number, 700 + 100 * number), (0, 255, 65535), (1023, 0, 0),
                   (512, 128, 12345), (37, 200, 640), (800, 17, 40000), (1023, 255, 65535), (0, 255, 65534),
                   (300, 254, 1)]
        registers_scenario(test, stripe, rng, horizon, configs)
        test.end = horizon
    write_array_tests(name, tests, rng)


ARRAY_RUNS = {
    "feed": lambda: write_array("feed", 1111, 420, [6, 6, 6, 6]),
    "traffic": lambda: write_array("traffic", 1212, 2870, [3, 7, 1, 5, 4], gaps=True, backpressure=True, idle=0.3),
    "control": array_control,
    "resets": array_resets,
    "queues": array_queues,
    "registers": array_registers,
}


TESTS = {
    "workload": workload,
    "limits": limits,
    "errors": errors,
    "order": order,
    "backpressure": backpressure,
    "regs": regs,
    "rst_core": rst_core,
    "rst_reg": rst_reg,
    "rst_both": rst_both,
    "enable": enable,
    "shift": shift,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to write (default: all)")
    arguments = parser.parse_args()
    os.makedirs(VECTORS, exist_ok=True)
    for name in arguments.tests or list(TESTS) + [f"array_{run}" for run in ARRAY_RUNS]:
        if name.startswith("array_"):
            ARRAY_RUNS[name[len("array_"):]]()
            continue
        test = TESTS[name]()
        base = test.reference()
        test.settle_reads()
        path = os.path.join(VECTORS, f"md_{name}.hex")
        counts = test.write_vectors(path, GENERATOR)
        print(f"{name}: cycles {test.start}..{test.end}, beats {counts[0]}, rows {counts[2]}, decisions {counts[4]}, "
              f"accesses {counts[7]}, status 0x{base.status:x}, write cycles {base.write_cycles}, "
              f"{os.path.getsize(path) // 1024} KiB")


if __name__ == "__main__":
    main()
