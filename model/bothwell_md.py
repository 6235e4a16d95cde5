"""Cycle-based reference model of bothwell_md."""

from collections import deque, namedtuple

J_MAX = 2**42 - 1
ROWS = 32
SAMPLES = 16
SLICES = 8
SLOTS = 8
FIFO_DEPTH = 4
BLOCK_QUEUE_DEPTH = 4
DECISION_QUEUE_DEPTH = 4
MAX_CANDIDATES = 64
DECISION_LATENCY = 13
FEED_LATENCY = 2
MVX_LIMIT = 24
MVY_LIMIT = 8

# The core leaves reset at the second clk edge after rst_n rises.
RESET_RELEASE = 2

# beat kinds
WINDOW, CURRENT, MARK, NONE = range(4)

# register addresses
CTRL, STRIPE, THRESH, WEIGHT, LAMBDA, STATUS = 0x00, 0x04, 0x08, 0x0C, 0x10, 0x14
REGISTER_MASKS = {CTRL: 0x1, STRIPE: 0x3, THRESH: 0x3FF, WEIGHT: 0xFF, LAMBDA: 0xFFFF, STATUS: 0xF}

# STATUS bits
VECTOR, COUNT, OVERRUN, QUEUE = range(4)

# staging banks
CUR, PSE, PSO, PRE, PRO = range(5)
BANKS = ("CUR", "PSE", "PSO", "PRE", "PRO")

# sequencer states
IDLE, ACTIVE, DISCARD = range(3)

Beat = namedtuple("Beat", "kind stripe addr data0 data1 valid", defaults=(True,))
Candidate = namedtuple("Candidate", "rows mode mvx mvy rate last")
Decision = namedtuple("Decision", "block index mode mvx mvy cost cycle")
Score = namedtuple("Score", "block index sse f j scored")


# beat addresses

def window_address(slice_number, part, row):
    return slice_number << 6 | part << 5 | row


def current_address(slot, pair):
    return slot << 6 | pair << 1


def mark_address(base, slot):
    return base << 6 | slot << 3


# fetch geometry

def vector_in_range(mvx, mvy):
    return -MVX_LIMIT <= mvx <= MVX_LIMIT and -MVY_LIMIT <= mvy <= MVY_LIMIT


def fetch_position(r, mvx, mvy):
    """Part, window row, window word and shift of candidate row r."""
    part = r // 16
    row = 8 + mvy + r % 16
    if part == 0:
        column = 24 + mvx
    else:
        column = 24 + 2 * (mvx // 2)
    word, shift = divmod(column, SAMPLES)
    return part, row, word, shift


def join_words(low, high, shift):
    if shift == 0:
        return tuple(low)
    return (tuple(low) + tuple(high))[shift:shift + SAMPLES]


def aligned_row(window, r, mvx, mvy):
    part, row, word, shift = fetch_position(r, mvx, mvy)
    high = window[word + 1][part][row] if shift else None
    return join_words(window[word][part][row], high, shift)


# lane arithmetic and cost

def row_sse(src, rec):
    return sum((s - c) * (s - c) for s, c in zip(src, rec))


def score_row(src, rec, ps, pr, thresh):
    sse = 0
    flicker = 0
    for s, c, p, q in zip(src, rec, ps, pr):
        d = s - c
        sse += d * d
        if abs(s - p) <= thresh:
            e = (c - q) - (s - p)
            flicker += e * e
    return sse, flicker


def cost(sse, flicker, weight, lam, rate):
    return min(sse + ((weight * flicker) >> 4) + ((lam * rate) >> 8), J_MAX)


def score_candidate(src_rows, ps_window, pr_window, cand, thresh, weight, lam):
    """(SSE, F, J) of one candidate. F is None for a vector out of range."""
    if not vector_in_range(cand.mvx, cand.mvy):
        return sum(row_sse(src_rows[r], cand.rows[r]) for r in range(ROWS)), None, J_MAX
    sse = 0
    flicker = 0
    for r in range(ROWS):
        ps = aligned_row(ps_window, r, cand.mvx, cand.mvy)
        pr = aligned_row(pr_window, r, cand.mvx, cand.mvy)
        row_error, row_flicker = score_row(src_rows[r], cand.rows[r], ps, pr, thresh)
        sse += row_error
        flicker += row_flicker
    return sse, flicker, cost(sse, flicker, weight, lam, cand.rate)


def best_index(costs):
    """Lowest cost, lower index on a tie."""
    best = 0
    for index, value in enumerate(costs):
        if value < costs[best]:
            best = index
    return best


def always_ready(cycle):
    return True


# internal records

class _Mark:
    __slots__ = ("base", "slot", "owed")

    def __init__(self, base, slot, owed):
        self.base = base
        self.slot = slot
        self.owed = owed


class _Block:
    __slots__ = ("number", "base", "slot", "thresh", "weight", "lam", "first_row", "count", "best", "scores")

    def __init__(self, number, base, slot, thresh, weight, lam, first_row):
        self.number = number
        self.base = base
        self.slot = slot
        self.thresh = thresh
        self.weight = weight
        self.lam = lam
        self.first_row = first_row
        self.count = 0
        self.best = None
        self.scores = []


class _Progress:
    __slots__ = ("block", "group", "position", "index", "candidate", "discarded", "in_range", "forced", "sse",
                 "flicker")

    def __init__(self, block, group, position, index, candidate, discarded, in_range, forced):
        self.block = block
        self.group = group
        self.position = position
        self.index = index
        self.candidate = candidate
        self.discarded = discarded
        self.in_range = in_range
        self.forced = forced
        self.sse = 0
        self.flicker = 0


class Result:
    """Logs of a run. The lists are the model's own, so a resumed run extends them."""

    def __init__(self, model):
        self.cycles = model.cycle
        self.decisions = model._decision_log
        self.scores = model._scores
        self.accepted = model._accepted
        self.status = model.status
        self.status_events = model._status_events
        self.fdo = model._fdo
        self.write_cycles = len(model._write_log)
        self.write_log = model._write_log
        self.cand_ready = model._cand_ready
        self.dec_valid = model._dec_valid
        self.dec_taken = model._dec_taken
        self.queue_entries = model._queue_entries
        self.drops = model._drops
        self.abandoned = model._abandoned
        self.unwritten_reads = model._unwritten_reads
        self.registers = {CTRL: model.enable, STRIPE: model.stripe, THRESH: model.thresh, WEIGHT: model.weight,
                          LAMBDA: model.lam, STATUS: model.status}


class Model:
    def __init__(self):
        self.valid_gaps = []
        self.dec_ready = always_ready
        self.cycle = 0
        self._beats = {}
        self._register_writes = {}
        self._held_writes = []
        self._resets = []
        self._in_reset_now = False
        self._stream = []
        self._groups = []
        self._group_count = 0
        self._group_position = 0

        # tile store, None until written
        self.prior_source = [[[None] * ROWS for part in range(2)] for slice_number in range(SLICES)]
        self.prior_reconstruction = [[[None] * ROWS for part in range(2)] for slice_number in range(SLICES)]
        self.current_source = [[None] * ROWS for slot in range(SLOTS)]

        # host side of the candidate stream
        self._next_row = 0
        self._valid_from = None

        # logs
        self._decision_log = []
        self._scores = []
        self._accepted = []
        self._status_events = []
        self._fdo = []
        self._write_log = []
        self._cand_ready = []
        self._dec_valid = []
        self._dec_taken = []
        self._queue_entries = []
        self._drops = []
        self._abandoned = []
        self._unwritten_reads = []
        self._events = []

        self._reset_core()

    # stimulus

    def write_reg(self, cycle, addr, value):
        self._check_future(cycle)
        self._register_writes.setdefault(cycle, []).append((addr, value))

    def feed(self, cycle, beat):
        self._check_future(cycle)
        if cycle in self._beats:
            raise ValueError(f"second beat in cycle {cycle}")
        if not (0 <= beat.kind <= 3 and 0 <= beat.stripe <= 3 and 0 <= beat.addr <= 511):
            raise ValueError(f"beat field out of range: {beat}")
        if beat.valid and beat.kind in (WINDOW, CURRENT):
            _check_row(beat.data0)
            _check_row(beat.data1)
        self._beats[cycle] = beat

    def offer(self, candidate):
        if len(candidate.rows) != ROWS:
            raise ValueError("a candidate has 32 rows")
        for row in candidate.rows:
            _check_row(row)
        if not (-32 <= candidate.mvx <= 31 and -16 <= candidate.mvy <= 15 and 0 <= candidate.mode <= 63
                and 0 <= candidate.rate <= 0xFFFF):
            raise ValueError("candidate sideband does not fit its port")
        rows = tuple(tuple(row) for row in candidate.rows)
        self._stream.append(candidate._replace(rows=rows, last=bool(candidate.last)))
        self._groups.append((self._group_count, self._group_position))
        if candidate.last:
            self._group_count += 1
            self._group_position = 0
        else:
            self._group_position += 1

    def core_reset(self, cycle, length):
        self._check_future(cycle)
        self._resets.append((cycle, cycle + length + RESET_RELEASE - 1))

    def staged(self):
        """Words waiting in each staging FIFO, in the order of BANKS."""
        return [len(fifo) for fifo in self._fifos]

    def windows(self, base):
        """The prior source and reconstruction windows of a block, as the store holds them."""
        ps = [self.prior_source[(base + i) % SLICES] for i in range(4)]
        pr = [self.prior_reconstruction[(base + i) % SLICES] for i in range(4)]
        return ps, pr

    def run(self, cycles):
        if self._valid_from is None:
            self._valid_from = self._gap(0)
        while self.cycle < cycles:
            self._step(self.cycle)
            self.cycle += 1
        return Result(self)

    def _check_future(self, cycle):
        if cycle < self.cycle:
            raise ValueError(f"cycle {cycle} has already run")

    def _gap(self, row):
        return self.valid_gaps[row] if row < len(self.valid_gaps) else 0

    def _ready_callback(self, cycle):
        if callable(self.dec_ready):
            return bool(self.dec_ready(cycle))
        return bool(self.dec_ready)

    def _event(self, cycle, bit):
        self._events.append(bit)
        self._status_events.append((cycle, bit))

    # resets

    def _reset_core(self):
        self.enable = 0
        self.stripe = 0
        self.thresh = 0
        self.weight = 0
        self.lam = 0
        self.status = 0
        self._early = None
        self._input = None
        self._pass = [None, None]
        self._fifos = [deque() for bank in BANKS]
        self._busy_push = [0] * len(BANKS)
        self._write_now = False
        self._mark = None
        self._queue = deque()
        self._mode = IDLE
        self._block = None
        self._progress = None
        self._reserved = 0
        self._decisions = deque()
        self._events = []

    def _in_reset(self, cycle):
        for first, last in self._resets:
            if first <= cycle <= last:
                return True
        return False

    def _enter_reset(self, cycle):
        self._abandon(cycle)
        for entry in self._decisions:
            self._abandoned.append((cycle, entry[1]))
        self._reset_core()

    # one core cycle

    def _step(self, u):
        fdi = self._beats.get(u)

        if self._in_reset(u):
            if not self._in_reset_now:
                self._enter_reset(u)
                self._in_reset_now = True
            self._held_writes.extend(self._register_writes.pop(u, []))
            self._cand_ready.append(0)
            self._dec_valid.append(0)
            return
        self._in_reset_now = False

        # feed pass-through
        if self._pass[1] is not None:
            self._fdo.append((u, self._pass[1]))

        # staging and write cycles
        pops = self._write_step(u)
        self._capture_step(u, pops)
        write_next = self._write_next()

        # candidate stream
        ready = self._cand_ready_now(write_next)
        self._cand_ready.append(int(ready))
        if ready and self._next_row < ROWS * len(self._stream) and u >= self._valid_from:
            self._accept(u)

        # MARK into the block queue
        self._mark_step(u)

        # decisions
        self._decision_step(u)

        self._write_now = write_next
        self._end_of_cycle(u, fdi)

    # staging and write cycles

    def _write_step(self, u):
        pops = [0] * len(BANKS)
        if not self._write_now:
            return pops
        words = 0
        for bank, fifo in enumerate(self._fifos):
            if fifo:
                rows, row, data = fifo.popleft()
                rows[row] = data
                pops[bank] = 1
                words += 1
        self._write_log.append((u, words))
        return pops

    def _capture_step(self, u, pops):
        mark = self._mark
        if mark is not None:
            for bank in range(len(BANKS)):
                if mark.owed[bank] and pops[bank]:
                    mark.owed[bank] -= 1

        beat = self._input
        if beat is None:
            return
        address = beat.addr

        if beat.kind == MARK:
            if mark is not None:
                self._drop(u, beat, "MARK waiting", QUEUE)
                return
            owed = [len(fifo) for fifo in self._fifos]
            self._mark = _Mark(address >> 6 & 7, address >> 3 & 7, owed)
            return

        words = []
        if beat.kind == WINDOW:
            slice_number = address >> 6 & 7
            part = address >> 5 & 1
            row = address & 31
            parity = (slice_number + row) & 1
            words.append((PSE + parity, self.prior_source[slice_number][part], row, tuple(beat.data0)))
            words.append((PRE + parity, self.prior_reconstruction[slice_number][part], row, tuple(beat.data1)))
        else:
            slot = address >> 6 & 7
            pair = address >> 1 & 15
            rows = self.current_source[slot]
            words.append((CUR, rows, 2 * pair, tuple(beat.data0)))
            words.append((CUR, rows, 2 * pair + 1, tuple(beat.data1)))

        push = [0] * len(BANKS)
        for bank, rows, row, data in words:
            push[bank] += 1
        if any(len(fifo) + push[bank] > FIFO_DEPTH for bank, fifo in enumerate(self._fifos)):
            self._drop(u, beat, "staging full", OVERRUN)
            return
        if self._hits_busy_block(beat):
            self._drop(u, beat, "busy block", OVERRUN)
            self._busy_push = push
            return
        for bank, rows, row, data in words:
            self._fifos[bank].append((rows, row, data))

    def _drop(self, u, beat, reason, bit):
        self._drops.append((u, beat, reason))
        self._event(u, bit)

    def _busy_descriptors(self):
        busy = [(base, slot) for base, slot in self._queue]
        if self._mark is not None:
            busy.append((self._mark.base, self._mark.slot))
        if self._block is not None:
            busy.append((self._block.base, self._block.slot))
        return busy

    def _hits_busy_block(self, beat):
        busy = self._busy_descriptors()
        if beat.kind == WINDOW:
            slice_number = beat.addr >> 6 & 7
            return any((slice_number - base) % SLICES < 4 for base, slot in busy)
        slot_number = beat.addr >> 6 & 7
        return any(slot == slot_number for base, slot in busy)

    def _write_next(self):
        # a beat dropped for a busy block still counts towards the decision
        extra = self._busy_push
        self._busy_push = [0] * len(BANKS)
        counts = [len(fifo) + extra[bank] for bank, fifo in enumerate(self._fifos)]
        if min(counts) >= 1 or max(counts) >= 3:
            return True
        return self._mark is not None and any(self._mark.owed)

    # MARK and the block queue

    def _mark_step(self, u):
        mark = self._mark
        if mark is None or any(mark.owed):
            return
        self._mark = None
        if len(self._queue) >= BLOCK_QUEUE_DEPTH:
            self._drops.append((u, Beat(MARK, self.stripe, mark_address(mark.base, mark.slot), None, None),
                                "block queue full"))
            self._event(u, QUEUE)
            return
        self._queue.append((mark.base, mark.slot))
        self._queue_entries.append((u, mark.base, mark.slot))

    # candidate stream

    def _cand_ready_now(self, write_next):
        if not self.enable or write_next:
            return False
        if self._mode != IDLE:
            return True
        return bool(self._queue) and self._reserved < DECISION_QUEUE_DEPTH

    def _accept(self, u):
        row_number = self._next_row
        number, r = divmod(row_number, ROWS)
        candidate = self._stream[number]
        self._accepted.append((u, row_number))
        self._next_row = row_number + 1
        self._valid_from = u + 1 + self._gap(row_number + 1)

        if self._mode == IDLE:
            base, slot = self._queue.popleft()
            self._reserved += 1
            group = self._groups[number][0]
            self._block = _Block(group, base, slot, self.thresh, self.weight, self.lam, row_number)
            self._mode = ACTIVE

        if r == 0:
            self._progress = self._start_candidate(u, number, candidate)
        progress = self._progress
        if not progress.discarded:
            self._score_row(u, progress, r)
        if r == ROWS - 1:
            self._finish_candidate(u, progress)

    def _start_candidate(self, u, number, candidate):
        group, position = self._groups[number]
        if self._mode == DISCARD:
            return _Progress(None, group, position, position, candidate, True, False, False)
        block = self._block
        index = block.count
        block.count += 1
        forced = index == MAX_CANDIDATES - 1 and not candidate.last
        if forced:
            self._event(u, COUNT)
        in_range = vector_in_range(candidate.mvx, candidate.mvy)
        if not in_range:
            self._event(u, VECTOR)
        return _Progress(block, group, position, index, candidate, False, in_range, forced)

    # scoring

    def _read_word(self, u, name, rows, row):
        data = rows[row]
        if data is None:
            self._unwritten_reads.append((u, name, row))
            return (0,) * SAMPLES
        return data

    def _prior_row(self, u, name, plane, base, part, row, word, shift):
        low = self._read_word(u, name, plane[(base + word) % SLICES][part], row)
        high = None
        if shift:
            high = self._read_word(u, name, plane[(base + word + 1) % SLICES][part], row)
        return join_words(low, high, shift)

    def _score_row(self, u, progress, r):
        # The store is read as of stage A (u + 1), which is never a write cycle, so the
        # contents after this cycle's writes are the ones that stage A sees.
        block = progress.block
        candidate = progress.candidate
        rec = candidate.rows[r]
        src = self._read_word(u, "CUR", self.current_source[block.slot], r)
        if not progress.in_range:
            progress.sse += row_sse(src, rec)
            return
        part, row, word, shift = fetch_position(r, candidate.mvx, candidate.mvy)
        ps = self._prior_row(u, "PS", self.prior_source, block.base, part, row, word, shift)
        pr = self._prior_row(u, "PR", self.prior_reconstruction, block.base, part, row, word, shift)
        row_error, row_flicker = score_row(src, rec, ps, pr, block.thresh)
        progress.sse += row_error
        progress.flicker += row_flicker

    def _finish_candidate(self, u, progress):
        self._progress = None
        candidate = progress.candidate
        if progress.discarded:
            self._scores.append(Score(progress.group, progress.position, None, None, None, False))
            if candidate.last:
                self._mode = IDLE
            return

        block = progress.block
        if progress.in_range:
            j = cost(progress.sse, progress.flicker, block.weight, block.lam, candidate.rate)
            score = Score(block.number, progress.index, progress.sse, progress.flicker, j, True)
        else:
            j = J_MAX
            score = Score(block.number, progress.index, progress.sse, None, J_MAX, True)
        block.scores.append(len(self._scores))
        self._scores.append(score)

        # running best, strictly lower replaces
        if block.best is None or j < block.best[0]:
            block.best = (j, progress.index, candidate.mode, candidate.mvx, candidate.mvy)

        if candidate.last or progress.forced:
            j, index, mode, mvx, mvy = block.best
            self._decisions.append([u + DECISION_LATENCY, block.number, index, mode, mvx, mvy, j, None])
            self._block = None
            self._mode = DISCARD if progress.forced else IDLE

    # decisions

    def _decision_step(self, u):
        valid = bool(self._decisions) and self._decisions[0][0] <= u
        self._dec_valid.append(int(valid))
        ready = self._ready_callback(u)
        if not valid:
            return
        entry = self._decisions[0]
        if entry[7] is None:
            entry[7] = u
            self._decision_log.append(Decision(*entry[1:7], u))
        if ready:
            self._decisions.popleft()
            self._reserved -= 1
            self._dec_taken.append((u, entry[1]))

    # ENABLE cleared, or core reset

    def _abandon(self, u):
        if self._mode == ACTIVE:
            block = self._block
            for position in block.scores:
                score = self._scores[position]
                self._scores[position] = Score(score.block, score.index, None, None, None, False)
            if self._progress is not None:
                self._scores.append(Score(block.number, self._progress.index, None, None, None, False))
            self._reserved -= 1
            self._abandoned.append((u, block.number))
            self._next_row = block.first_row
        elif self._mode == DISCARD:
            if self._progress is not None:
                self._scores.append(Score(self._progress.group, self._progress.position, None, None, None, False))
            number = self._next_row // ROWS
            while number < len(self._stream) and not self._stream[number].last:
                number += 1
            self._next_row = min(ROWS * (number + 1), ROWS * len(self._stream))
        self._mode = IDLE
        self._block = None
        self._progress = None
        self._valid_from = u + 1 + self._gap(self._next_row)

    def _flush(self, u):
        for fifo in self._fifos:
            fifo.clear()
        self._write_now = False
        self._mark = None
        self._queue.clear()
        self._abandon(u)

    # end of cycle: registers, STATUS, input register, pass-through

    def _end_of_cycle(self, u, fdi):
        capture = (fdi is not None and fdi.valid and fdi.kind != NONE and self.enable
                   and fdi.stripe == self.stripe)

        writes = self._held_writes + self._register_writes.pop(u, [])
        self._held_writes = []
        flush = False
        clear = 0
        for address, value in writes:
            if address not in REGISTER_MASKS:
                continue
            value &= REGISTER_MASKS[address]
            if address == CTRL:
                if self.enable and not value:
                    flush = True
                self.enable = value
            elif address == STRIPE:
                self.stripe = value
            elif address == THRESH:
                self.thresh = value
            elif address == WEIGHT:
                self.weight = value
            elif address == LAMBDA:
                self.lam = value
            else:
                clear |= value

        # set wins over write-1-to-clear
        setting = 0
        for bit in self._events:
            setting |= 1 << bit
        self._events = []
        self.status = (self.status & ~clear) | setting

        if flush:
            self._flush(u)
        # capture is decided at the pins and takes effect two cycles later
        self._input = self._early if not flush else None
        self._early = fdi if capture and not flush else None
        self._pass = [fdi, self._pass[0]]


def _check_row(row):
    if row is None or len(row) != SAMPLES or any(not 0 <= sample <= 1023 for sample in row):
        raise ValueError("a row is 16 samples of 0..1023")
