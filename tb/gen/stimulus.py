"""Stimulus, reference runs and vector files for the bothwell_md testbenches."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.bothwell_md import Beat, Candidate, Model  # noqa: E402


class TracedModel(Model):
    """The reference model, also logging where the host restarts its candidate stream."""

    def __init__(self):
        super().__init__()
        self.restarts = []

    def _abandon(self, u):
        before = self._next_row
        super()._abandon(u)
        self.restarts.append((u, before, self._next_row))

WINDOW = 0
CURRENT = 1
MARK = 2
NONE = 3

CTRL = 0x00
STRIPE = 0x04
THRESH = 0x08
WEIGHT = 0x0C
LAMBDA = 0x10
STATUS = 0x14
REGISTER_MASKS = {CTRL: 0x1, STRIPE: 0x3, THRESH: 0x3FF, WEIGHT: 0xFF, LAMBDA: 0xFFFF, STATUS: 0xF}

STATUS_VECTOR = 1
STATUS_COUNT = 2
STATUS_OVERRUN = 4
STATUS_QUEUE = 8

# Register access kinds, as the bench numbers them
ACCESS_WRITE = 1
ACCESS_READ = 2
ACCESS_READ_EITHER = 3
ACCESS_WRITE_RRST = 4
ACCESS_READ_RRST = 5
ACCESS_WRITE_CORE_RESET = 6
ACCESS_READ_CORE_RESET = 7
ACCESS_WRITE_BOTH_RESETS = 8
ACCESS_READ_BOTH_RESETS = 9
RESET_CASES = (ACCESS_WRITE_CORE_RESET, ACCESS_READ_CORE_RESET, ACCESS_WRITE_BOTH_RESETS, ACCESS_READ_BOTH_RESETS)

EVENT_CORE_RESET = 1
EVENT_BOTH_RESETS = 2
EVENT_REG_RESET = 3

FLAG_CHECK_ACCEPT = 1
FLAG_CHECK_DECISION_CYCLE = 2
FLAG_IDLE_NOISE = 4
FLAG_WORKLOAD_FIGURES = 8
FLAG_SHIFT_FIRST = 16
FLAG_SHORT_POWER_UP = 32
FLAG_ALONE_POWER_UP = 64

# A register write that the bench starts in cycle c reaches the core about eight cycles later: up to
# one rclk cycle until the request is raised at a falling edge, half a cycle until the front end
# samples it, and the two-flop synchronizer. Every test is checked with the landing moved over
# SHIFTS, which covers cycles c + 3 to c + 14.
WRITE_DELAY = 8
SHIFTS = (-5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6)
ACCESS_CYCLES = 80

CLOCK_NS = 0.8888
RCLK_NS = 4.0


def clamp(value, low=0, high=1023):
    return low if value < low else high if value > high else value


def pack_row(samples):
    word = 0
    for i, sample in enumerate(samples):
        word |= (sample & 0x3FF) << (10 * i)
    return word


def signed_bits(value, width):
    return value & ((1 << width) - 1)


# Picture content

class Texture:
    """Smooth random picture content: a coarse value grid, bilinear, plus fine noise."""

    def __init__(self, rng, mean=512, spread=300, grain=12, step=8):
        self.rng = rng
        self.mean = mean
        self.spread = spread
        self.grain = grain
        self.step = step
        self.grid = {}

    def knot(self, gx, gy):
        key = (gx, gy)
        if key not in self.grid:
            self.grid[key] = self.rng.uniform(-1.0, 1.0)
        return self.grid[key]

    def sample(self, x, y):
        gx, fx = divmod(x, self.step)
        gy, fy = divmod(y, self.step)
        fx /= self.step
        fy /= self.step
        top = self.knot(gx, gy) * (1 - fx) + self.knot(gx + 1, gy) * fx
        bottom = self.knot(gx, gy + 1) * (1 - fx) + self.knot(gx + 1, gy + 1) * fx
        value = self.mean + self.spread * (top * (1 - fy) + bottom * fy)
        return clamp(int(round(value + self.rng.gauss(0, self.grain))))


class StripeRow:
    """Prior source and reconstruction of one block row of a stripe, 32 luma and 32 chroma rows.

    Columns count from the first slice of the row, so block n of the row has its window in
    columns 16n to 16n + 63 and new slice n + 3.
    """

    def __init__(self, rng, blocks, flat=None):
        self.blocks = blocks
        self.width = 16 * (blocks + 3)
        self.source = []
        self.recon = []
        for part in range(2):
            if flat is not None:
                plane = [[flat[0]] * self.width for _ in range(32)]
                recon = [[flat[1]] * self.width for _ in range(32)]
            else:
                texture = Texture(rng, mean=512 if part == 0 else 480, spread=320 if part == 0 else 180)
                plane = [[texture.sample(x, y) for x in range(self.width)] for y in range(32)]
                recon = [[clamp(plane[y][x] + rng.randint(-9, 9)) for x in range(self.width)] for y in range(32)]
            self.source.append(plane)
            self.recon.append(recon)

    def slice_rows(self, picture_slice, part, plane):
        rows = self.source[part] if plane == 0 else self.recon[part]
        return [rows[y][16 * picture_slice:16 * picture_slice + 16] for y in range(32)]


def window_column(mvx, row):
    return 24 + mvx if row < 16 else 24 + 2 * (mvx // 2)


def current_block(rng, stripe_row, block, motion, noise, scene_change=False):
    """Current source of a block: the prior source moved by motion, plus noise."""
    mvx, mvy = motion
    rows = []
    fresh = Texture(rng, mean=rng.randint(200, 800), spread=250) if scene_change else None
    for r in range(32):
        part = r // 16
        y = 8 + mvy + (r % 16)
        x0 = 16 * block + window_column(mvx, r)
        if fresh is not None:
            rows.append([fresh.sample(i, r) for i in range(16)])
        else:
            rows.append([clamp(stripe_row.source[part][y][x0 + i] + rng.randint(-noise, noise)) for i in range(16)])
    return rows


def prediction(stripe_row, block, mvx, mvy, r):
    part = r // 16
    mvx = max(-24, min(24, mvx))
    mvy = max(-8, min(8, mvy))
    y = 8 + mvy + (r % 16)
    x0 = 16 * block + window_column(mvx, r)
    return stripe_row.recon[part][y][x0:x0 + 16]


def make_candidate(rng, stripe_row, block, source, mvx, mvy, mode, rate, last, noise, blend=0.0):
    """A candidate reconstruction: a blend of the source and its prediction, plus coding noise."""
    rows = []
    for r in range(32):
        predicted = prediction(stripe_row, block, mvx, mvy, r)
        rows.append([clamp(int(round((1 - blend) * source[r][i] + blend * predicted[i])) + rng.randint(-noise, noise))
                     for i in range(16)])
    return Candidate(rows, mode, mvx, mvy, rate, last)


def random_candidates(rng, stripe_row, block, source, count, motion, out_of_range=False):
    candidates = []
    for index in range(count):
        if index % 5 == 0:
            mvx, mvy = motion
        else:
            mvx = max(-24, min(24, motion[0] + rng.randint(-6, 6)))
            mvy = max(-8, min(8, motion[1] + rng.randint(-3, 3)))
        noise = rng.choice([2, 5, 9, 14, 22, 35])
        blend = rng.choice([0.0, 0.1, 0.3, 0.6])
        rate = rng.randint(0, 4000) if rng.random() < 0.9 else rng.randint(0, 65535)
        mode = rng.randint(0, 63)
        candidates.append(make_candidate(rng, stripe_row, block, source, mvx, mvy, mode, rate,
                                         index == count - 1, noise, blend))
    return candidates


# Feed of one stripe

class StripeFeed:
    """The ordered beats of one stripe, each with the earliest cycle it may go on the bus."""

    def __init__(self, stripe, rng=None, junk_bits=False):
        self.stripe = stripe
        self.items = []
        self.rng = rng or random.Random(stripe)
        self.junk_bits = junk_bits

    def window_beat(self, slot_slice, part, row, source_row, recon_row):
        return Beat(WINDOW, self.stripe, (slot_slice << 6) | (part << 5) | row, source_row, recon_row)

    def current_beat(self, slot, pair, rows):
        junk = (self.rng.randint(0, 1) << 5) | self.rng.randint(0, 1) if self.junk_bits else 0
        return Beat(CURRENT, self.stripe, (slot << 6) | (pair << 1) | junk, rows[2 * pair], rows[2 * pair + 1])

    def mark_beat(self, base, slot):
        junk = self.rng.randint(0, 7) if self.junk_bits else 0
        return Beat(MARK, self.stripe, (base << 6) | (slot << 3) | junk, [0] * 16, [0] * 16)

    def add(self, beat, earliest=0, tag=None, spacing=0):
        self.items.append({"beat": beat, "earliest": earliest, "tag": tag, "spacing": spacing})

    def add_slice(self, stripe_row, picture_slice, store_slice, earliest=0, tag=None):
        for part in range(2):
            source = stripe_row.slice_rows(picture_slice, part, 0)
            recon = stripe_row.slice_rows(picture_slice, part, 1)
            for row in range(32):
                self.add(self.window_beat(store_slice, part, row, source[row], recon[row]), earliest, tag)

    def add_block(self, stripe_row, block, base, slot, current, earliest=0, tag=None, row_start=False,
                  mark=True):
        """The specified order: 16 groups of four WINDOW beats and one CURRENT beat, then MARK."""
        if row_start:
            for extra in range(3):
                self.add_slice(stripe_row, block + extra, (base + extra) % 8, earliest, tag)
        picture_slice = block + 3
        new_slice = (base + 3) % 8
        words = []
        for part in range(2):
            source = stripe_row.slice_rows(picture_slice, part, 0)
            recon = stripe_row.slice_rows(picture_slice, part, 1)
            for row in range(32):
                words.append(self.window_beat(new_slice, part, row, source[row], recon[row]))
        for group in range(16):
            for beat in words[4 * group:4 * group + 4]:
                self.add(beat, earliest, tag)
            self.add(self.current_beat(slot, group, current), earliest, tag)
        if mark:
            self.add(self.mark_beat(base, slot), earliest, tag)


def merge_feeds(feeds, start, own=None, idle=0.0, rng=None, current_spacing=2, mark_spacing=8):
    """Put the beats of several stripes on one bus, one beat a cycle.

    The own stripe goes first whenever one of its beats is due; the others share the rest in turn.
    Returns a dict cycle -> (stripe index, item).
    """
    rng = rng or random.Random(1)
    pointers = [0] * len(feeds)
    last_current = [-100] * len(feeds)
    last_mark = [-100] * len(feeds)
    last_beat = [-100] * len(feeds)
    schedule = {}
    cycle = start
    turn = 0
    remaining = sum(len(feed.items) for feed in feeds)
    while remaining:
        due = []
        for index, feed in enumerate(feeds):
            if pointers[index] >= len(feed.items):
                continue
            item = feed.items[pointers[index]]
            beat = item["beat"]
            if item["earliest"] > cycle:
                continue
            if cycle - last_beat[index] <= item["spacing"]:
                continue
            if beat.kind == CURRENT and cycle - last_current[index] < current_spacing:
                continue
            if beat.kind == MARK and cycle - last_mark[index] < mark_spacing:
                continue
            due.append(index)
        chosen = None
        if due and not (idle and rng.random() < idle):
            if own is not None and own in due:
                chosen = own
            else:
                order = sorted(due, key=lambda index: (index - turn) % len(feeds))
                chosen = order[0]
                turn = chosen + 1
        if chosen is not None:
            item = feeds[chosen].items[pointers[chosen]]
            schedule[cycle] = (chosen, item)
            pointers[chosen] += 1
            remaining -= 1
            last_beat[chosen] = cycle
            if item["beat"].kind == CURRENT:
                last_current[chosen] = cycle
            if item["beat"].kind == MARK:
                last_mark[chosen] = cycle
        cycle += 1
        if cycle > start + 2_000_000:
            raise RuntimeError("feed merge does not finish")
    return schedule


# A test: stimulus, reference runs and the vector file

class Access:
    def __init__(self, start, kind, address, data=0, expect=None, mask=0xFFFFFFFF, alternative=None,
                 edge=0, offset_ps=0, landing=None, performed=True, window=ACCESS_CYCLES):
        self.start = start
        self.kind = kind
        self.address = address
        self.data = data
        self.expect = expect
        self.mask = mask
        self.alternative = alternative
        self.edge = edge
        self.offset_ps = offset_ps
        self.landing = landing if landing is not None else start + WRITE_DELAY
        self.performed = performed
        self.window = window


class Test:
    def __init__(self, name, phase_ps, flags=FLAG_CHECK_ACCEPT | FLAG_CHECK_DECISION_CYCLE | FLAG_IDLE_NOISE,
                 start=40):
        self.name = name
        self.phase_ps = phase_ps
        self.flags = flags
        self.start = start
        self.end = None
        self.beats = {}
        self.own_data = {}
        self.candidates = []
        self.gaps = []
        self.dec_low = []
        self.accesses = []
        self.resets = []
        self.reset_kinds = {}
        self.reg_resets = []
        self.shifts = SHIFTS

    # stimulus
    def put_beat(self, cycle, beat, own=True):
        if cycle in self.beats:
            raise ValueError(f"{self.name}: two beats in cycle {cycle}")
        self.beats[cycle] = beat
        self.own_data[cycle] = own

    def put_schedule(self, schedule, own_index):
        for cycle, (index, item) in schedule.items():
            self.put_beat(cycle, item["beat"], own=(index == own_index))

    def offer(self, candidates, gaps=None):
        for index, candidate in enumerate(candidates):
            self.candidates.append(candidate)
            rows = gaps[index] if gaps is not None else [0] * 32
            self.gaps.extend(rows)

    def write(self, start, address, value, **options):
        self.accesses.append(Access(start, ACCESS_WRITE, address, value, **options))

    def read(self, start, address, expect=None, mask=0xFFFFFFFF, **options):
        self.accesses.append(Access(start, ACCESS_READ, address, expect=expect, mask=mask, **options))

    def configure(self, stripe, thresh, weight, lam, enable=1):
        """Register setup before traffic, in the bench's configuration phase."""
        for offset, (address, value) in enumerate(((STRIPE, stripe), (THRESH, thresh), (WEIGHT, weight),
                                                   (LAMBDA, lam), (CTRL, enable))):
            self.accesses.append(Access(-100 + offset, ACCESS_WRITE, address, value, landing=offset + 1))

    def ready(self, cycle):
        for low, high in self.dec_low:
            if low <= cycle <= high:
                return False
        return True

    # reference runs
    def run_model(self, shift=0, end=None):
        model = TracedModel()
        for access in sorted(self.accesses, key=lambda item: item.landing):
            if access.kind in (ACCESS_WRITE, ACCESS_WRITE_RRST) and access.performed:
                landing = access.landing if access.start < 0 else access.landing + shift
                model.write_reg(landing, access.address, access.data)
        for cycle, length in self.resets:
            model.core_reset(cycle, length)
        for cycle in sorted(self.beats):
            model.feed(cycle, self.beats[cycle])
        for candidate in self.candidates:
            model.offer(candidate)
        model.valid_gaps = list(self.gaps)
        if self.dec_low:
            model.dec_ready = self.ready
        result = model.run((end if end is not None else self.end) + 1)
        result.model = model
        return result

    def reference(self, shifts=None):
        """Run the model over the write shifts and keep what every run agrees on."""
        shifts = shifts if shifts is not None else self.shifts
        results = {shift: self.run_model(shift) for shift in shifts}
        base = results[0]
        for shift, result in results.items():
            if result.accepted != base.accepted:
                raise RuntimeError(f"{self.name}: acceptance depends on the write cycle (shift {shift})")
            if decision_fields(result.decisions) != decision_fields(base.decisions):
                raise RuntimeError(f"{self.name}: decisions depend on the write cycle (shift {shift}):\n"
                                   f"{decision_fields(result.decisions)}\n{decision_fields(base.decisions)}")
        self.results = results
        self.presented = self.presentation(base)
        return base

    def presentation(self, result):
        """Rows in the order that the host presents them, each accepted or withdrawn in a cycle."""
        events = [(cycle, 0, row) for cycle, row in result.accepted]
        events += [(cycle, 1, (before, after)) for cycle, before, after in result.model.restarts]
        events.sort(key=lambda item: (item[0], item[1]))
        total = 32 * len(self.candidates)
        items = []
        pointer = 0
        for cycle, kind, data in events:
            if kind == 0:
                if data != pointer:
                    raise RuntimeError(f"{self.name}: row {data} accepted while row {pointer} was presented")
                items.append((pointer, cycle, False))
                pointer += 1
            else:
                before, after = data
                if before != pointer:
                    raise RuntimeError(f"{self.name}: restart from row {before} while row {pointer} was presented")
                if pointer < total:
                    items.append((pointer, cycle, True))
                pointer = after
        if pointer != total:
            raise RuntimeError(f"{self.name}: {total - pointer} rows never accepted")
        return items

    # STATUS and register shadow
    def status_at(self, result, cycle, shift):
        """STATUS as a read in `cycle` sees it: events and clears at the end of earlier cycles."""
        value = 0
        changes = []
        for event_cycle, bit in result.status_events:
            changes.append((event_cycle, 1, bit))
        for access in self.accesses:
            if access.kind in (ACCESS_WRITE, ACCESS_WRITE_RRST) and access.performed and access.address == STATUS:
                landing = access.landing if access.start < 0 else access.landing + shift
                changes.append((landing, 0, access.data))
        for reset_cycle, length in self.resets:
            changes.append((reset_cycle, -1, 0))
        changes.sort(key=lambda item: (item[0], item[1]))
        for change_cycle, kind, bits in changes:
            if change_cycle >= cycle:
                break
            if kind == -1:
                value = 0
            elif kind == 0:
                value &= ~bits
            else:
                value |= 1 << bits
        return value & 0xF

    def register_at(self, address, cycle, shift):
        value = 0
        changes = []
        for access in self.accesses:
            if access.kind in (ACCESS_WRITE, ACCESS_WRITE_RRST) and access.performed and access.address == address:
                landing = access.landing if access.start < 0 else access.landing + shift
                changes.append((landing, 0, access.data & REGISTER_MASKS[address]))
        for reset_cycle, length in self.resets:
            changes.append((reset_cycle, -1, 0))
        changes.sort(key=lambda item: (item[0], item[1]))
        for change_cycle, kind, data in changes:
            if change_cycle >= cycle:
                break
            value = 0 if kind == -1 else data
        return value

    def settle_reads(self):
        """Fill in the expected value of every read whose value was left to the reference."""
        for access in self.accesses:
            if access.kind not in (ACCESS_READ, ACCESS_READ_RRST) or access.expect is not None:
                continue
            values = set()
            for shift, result in self.results.items():
                for landing in range(access.landing + shift - 1, access.landing + shift + 2):
                    if access.address == STATUS:
                        values.add(self.status_at(result, landing, shift))
                    elif access.address in REGISTER_MASKS:
                        values.add(self.register_at(access.address, landing, shift))
                    else:
                        values.add(0)
            if len(values) != 1:
                raise RuntimeError(f"{self.name}: read of 0x{access.address:02x} at {access.start} sees {sorted(values)}")
            access.expect = values.pop()

    # vector file
    def write_vectors(self, path, generator, with_feed=True):
        base = self.results[0]
        lines = []
        feed = []
        data = []
        for cycle in sorted(self.beats) if with_feed else []:
            beat = self.beats[cycle]
            own = self.own_data[cycle]
            word = (cycle & 0xFFFFFFFF) | (beat.addr << 32) | (beat.kind << 41) | (beat.stripe << 43)
            word |= (1 if beat.valid else 0) << 45
            if own:
                word |= 1 << 46
                data.append(pack_row(beat.data0) | (pack_row(beat.data1) << 160))
            feed.append(word)

        # candidate rows in presentation order
        candidates = []
        for candidate in self.candidates:
            candidates.append((candidate.mode & 0x3F) | (signed_bits(candidate.mvx, 6) << 6)
                              | (signed_bits(candidate.mvy, 5) << 12) | ((candidate.rate & 0xFFFF) << 17)
                              | ((1 if candidate.last else 0) << 33))
        block_ends = set(self.block_last_items(base))
        rows = []
        for item, (stream_row, cycle, withdrawn) in enumerate(self.presented):
            number, r = divmod(stream_row, 32)
            flags = (1 if r == 0 else 0) | (2 if withdrawn else 0) | (4 if item in block_ends else 0)
            gap = self.gaps[stream_row] if stream_row < len(self.gaps) else 0
            if gap > 0xFFFF:
                raise ValueError(f"{self.name}: gap of row {stream_row} does not fit")
            word = pack_row(self.candidates[number].rows[r]) | (number << 160) | (flags << 176)
            word |= gap << 184
            word |= (cycle & 0xFFFFFFFF) << 200
            rows.append(word)

        decisions = []
        cycles_agree = self.decision_cycles_agree()
        taken = {block for _, block in base.dec_taken}
        for number, decision in enumerate(base.decisions):
            word = (decision.cost & ((1 << 42) - 1)) | (signed_bits(decision.mvy, 5) << 42)
            word |= signed_bits(decision.mvx, 6) << 47
            word |= (decision.mode & 0x3F) << 53
            word |= (decision.index & 0x3F) << 59
            word |= (decision.block & 0xFFFF) << 65
            word |= (decision.cycle & 0xFFFFFFFF) << 81
            word |= (1 if cycles_agree[number] else 0) << 113
            word |= (0 if decision.block in taken else 1) << 114
            decisions.append(word)

        ready = [(low & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32) for low, high in self.dec_low]
        segments = self.ready_segments()
        accesses = []
        for access in sorted(self.accesses, key=lambda item: item.start):
            start = access.start if access.start >= 0 else 0
            deadline = access.start + access.window if access.start >= 0 else 0
            expect = access.expect if access.expect is not None else 0
            reads = (ACCESS_READ, ACCESS_READ_EITHER, ACCESS_READ_RRST) + RESET_CASES
            mask = access.mask if access.kind in reads else 0
            alternative = access.alternative if access.alternative is not None else expect
            word = (start & 0xFFFFFFFF) | ((deadline & 0xFFFFFFFF) << 32) | (access.kind << 64)
            word |= access.address << 72
            word |= (access.data & 0xFFFFFFFF) << 80
            word |= (expect & 0xFFFFFFFF) << 112
            word |= (mask & 0xFFFFFFFF) << 144
            word |= (alternative & 0xFFFFFFFF) << 176
            word |= signed_bits(access.edge, 8) << 208
            word |= (access.offset_ps & 0xFFFFFFFF) << 216
            accesses.append(word)
        events = []
        for cycle, length, kind in self.reset_events():
            events.append(cycle | (kind << 32) | (length << 40))

        counts = [len(feed), len(data), len(rows), len(candidates), len(decisions), len(ready), len(segments),
                  len(accesses), len(events)]
        info0 = 0
        for index, count in enumerate(counts):
            info0 |= count << (32 * index)
        info1 = self.start | (self.end << 32) | (self.flags << 64) | (self.phase_ps << 96)
        lines.append(f"// generated by {generator}; test {self.name}")
        for word in [info0, info1] + feed + data + rows + candidates + decisions + ready + segments + accesses + events:
            lines.append(f"{word:x}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return counts

    def reset_events(self):
        events = [(cycle, length, self.reset_kinds.get(cycle, EVENT_CORE_RESET)) for cycle, length in self.resets]
        events += [(cycle, length, EVENT_REG_RESET) for cycle, length in self.reg_resets]
        return sorted(events)

    def block_last_items(self, result):
        """Presented items that end a block with a decision: one per decision, in order."""
        groups = result.model._groups
        ends = []
        for item, (stream_row, cycle, withdrawn) in enumerate(self.presented):
            number, r = divmod(stream_row, 32)
            if withdrawn or r != 31:
                continue
            group, position = groups[number]
            if self.candidates[number].last or position == 63:
                ends.append((cycle, group, item))
        items = []
        for decision in result.decisions:
            found = [item for cycle, group, item in ends if group == decision.block and cycle < decision.cycle]
            if found:
                items.append(found[-1])
        return items

    def decision_cycles_agree(self):
        base = self.results[0].decisions
        agree = [True] * len(base)
        for result in self.results.values():
            for number, decision in enumerate(result.decisions):
                if decision.cycle != base[number].cycle:
                    agree[number] = False
        return agree

    def ready_segments(self):
        """cand_ready per cycle as runs of 0 or 1, and 2 where the write shifts disagree."""
        base = self.results[0].cand_ready
        length = min(len(result.cand_ready) for result in self.results.values())
        values = []
        for cycle in range(self.start, min(self.end + 1, length)):
            seen = {result.cand_ready[cycle] for result in self.results.values()}
            values.append(base[cycle] if len(seen) == 1 else 2)

        # the cycle that asserts rst_n still shows the registers of the cycle before
        for cycle, _ in self.resets:
            if self.start <= cycle < self.start + len(values):
                values[cycle - self.start] = 2
        segments = []
        begin = self.start
        for offset in range(1, len(values) + 1):
            if offset == len(values) or values[offset] != values[offset - 1]:
                segments.append(begin | ((self.start + offset - 1) << 32) | (values[offset - 1] << 64))
                begin = self.start + offset
        return segments


def decision_fields(decisions):
    return [(d.block, d.index, d.mode, d.mvx, d.mvy, d.cost) for d in decisions]


def write_feed(path, generator, name, beats, start, end, phase_ps):
    """The shared feed of the array bench: every beat with its data, one line each."""
    lines = [f"// generated by {generator}; test {name}, feed"]
    records = []
    for cycle in sorted(beats):
        beat = beats[cycle]
        word = (cycle & 0xFFFFFFFF) | (beat.addr << 32) | (beat.kind << 41) | (beat.stripe << 43)
        word |= (1 if beat.valid else 0) << 45
        word |= (pack_row(beat.data0) | (pack_row(beat.data1) << 160)) << 46
        records.append(word)
    lines.append(f"{len(records) | (start << 32) | (end << 64) | (phase_ps << 96):x}")
    lines += [f"{word:x}" for word in records]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
