"""Reference model of the WPE evaluation path: memories, engines, grant and dispatch."""

from dataclasses import dataclass, field

ENGINES = 4
SAMPLE_MAX = 1023
COST_NONE = (1 << 18) - 1
POSITIONS = 32

WINDOW_WIDTH = 192
WINDOW_HEIGHT = 128
WORD_SAMPLES = 12
WINDOW_COLUMNS = 16
BANKS = 8
CTU_SIZE = 64
CTU_MACROS = 4

# Pipeline distances in cycles
GRANT_AFTER_ACCEPT = 3
COMPARE_AFTER_GRANT = 9
FREE_MARGIN = 3
RESULT_AFTER_END = 2
ROTATE_AFTER_ACCEPT = 2
DRAIN_IDLE = 4

# Revisions: the frozen design, the cost-margin ECO on it, and B0 with both ECOs
REVISIONS = ("base", "margin", "b0")
MARGIN_UNIT = 16
MARGIN_MAX = 255

DEST_L0 = 0
DEST_L1 = 1
DEST_CTU0 = 2


def mask(width):
    return (1 << width) - 1


def threshold(best, margin=0):
    """Drop threshold: the best cost plus 16 x MARGIN, held at the all-ones cost."""
    return min(COST_NONE, best + MARGIN_UNIT * margin)


# Link fields

@dataclass
class Candidate:
    x0: int
    y0: int
    x1: int
    y1: int
    ref0: int = 0
    ref1: int = 0
    ctu_buf: int = 0
    bx: int = 0
    by: int = 0
    round_size: int = 1
    last: int = 1
    first_block: int = 0
    ctx: int = 0
    tag: int = 0

    def check(self):
        assert 0 <= self.x0 <= WINDOW_WIDTH - 16 and 0 <= self.x1 <= WINDOW_WIDTH - 16
        assert 0 <= self.y0 <= WINDOW_HEIGHT - 16 and 0 <= self.y1 <= WINDOW_HEIGHT - 16
        assert 0 <= self.ref0 <= 3 and 0 <= self.ref1 <= 3
        assert 0 <= self.bx <= 3 and 0 <= self.by <= 3 and self.ctu_buf in (0, 1)
        assert self.ctx in (0, 1) and 0 <= self.tag <= 255

    def pack(self):
        self.check()
        word = self.x0
        word |= self.y0 << 8
        word |= self.x1 << 15
        word |= self.y1 << 23
        word |= self.ref0 << 30
        word |= self.ref1 << 32
        word |= self.ctu_buf << 34
        word |= self.bx << 35
        word |= self.by << 37
        word |= (self.round_size & 7) << 39
        word |= self.last << 42
        word |= self.first_block << 43
        word |= self.ctx << 55
        word |= self.tag << 56
        return word

    @classmethod
    def unpack(cls, word):
        return cls(x0=word & 0xFF, y0=(word >> 8) & 0x7F, x1=(word >> 15) & 0xFF, y1=(word >> 23) & 0x7F,
                   ref0=(word >> 30) & 3, ref1=(word >> 32) & 3, ctu_buf=(word >> 34) & 1,
                   bx=(word >> 35) & 3, by=(word >> 37) & 3, round_size=(word >> 39) & 7,
                   last=(word >> 42) & 1, first_block=(word >> 43) & 1, ctx=(word >> 55) & 1,
                   tag=(word >> 56) & 0xFF)


def pack_result(cand, cost, completed, ctx, tag):
    word = cand.pack() & mask(34)
    word |= cost << 34
    word |= completed << 52
    word |= ctx << 55
    word |= tag << 56
    return word


# Weight table

@dataclass
class Weights:
    deltas: list = field(default_factory=lambda: [0, 0, 0, 0])
    offsets: list = field(default_factory=lambda: [0, 0, 0, 0])
    denom: int = 0

    def weight(self, index):
        return (1 << self.denom) + self.deltas[index]

    def offset(self, index):
        return self.offsets[index] * 4

    def register_writes(self):
        writes = [(0x118, self.denom)]
        for index in range(4):
            data = (self.deltas[index] & 0xFF) | ((self.offsets[index] & 0xFF) << 8)
            writes.append((0x120 + 4 * index, data))
        return writes


def weighted_sample(s0, s1, w0, o0, w1, o1, denom):
    value = (s0 * w0 + s1 * w1 + ((o0 + o1 + 1) << denom)) >> (denom + 1)
    return min(SAMPLE_MAX, max(0, value))


# Window and CTU memories

def window_bank(row, column):
    return (column + 2 * row) % BANKS


def window_address(row, column):
    return 2 * row + column // 8


def ctu_macro(buffer, row, group):
    return buffer * CTU_MACROS + (group + row) % CTU_MACROS


class Buffers:
    """Sample arrays as the DMA beats leave them; None marks a word never written."""

    def __init__(self):
        self.window = [[[None] * WINDOW_WIDTH for _ in range(WINDOW_HEIGHT)] for _ in range(2)]
        self.ctu = [[[None] * CTU_SIZE for _ in range(CTU_SIZE)] for _ in range(2)]
        self.ctu_half = [None, None]

    def write_beat(self, dest, addr, data):
        if dest in (DEST_L0, DEST_L1):
            row, column = addr >> 4, addr & 15
            samples = [(data >> (10 * j)) & 0x3FF for j in range(WORD_SAMPLES)]
            self.window[dest][row][12 * column:12 * column + 12] = samples
            return
        buffer = dest - DEST_CTU0
        half = addr & 1
        samples = [(data >> (16 * j)) & 0x3FF for j in range(8)]
        if half == 0:
            self.ctu_half[buffer] = (addr >> 1, samples)
            return
        pending = self.ctu_half[buffer]
        assert pending is not None and pending[0] == addr >> 1, "CTU half h=1 without its h=0"
        self.ctu_half[buffer] = None
        row, group = (addr >> 3) & 63, (addr >> 1) & 3
        self.ctu[buffer][row][16 * group:16 * group + 16] = pending[1] + samples

    def apply(self, beats):
        for dest, addr, data in beats:
            self.write_beat(dest, addr, data)


def window_beat(dest, samples, row, column):
    data = 0
    for j in range(WORD_SAMPLES):
        data |= (samples[row][12 * column + j] & 0x3FF) << (10 * j)
    return dest, (row << 4) | column, data


def ctu_beats(buffer, samples, row, group):
    beats = []
    for half in (0, 1):
        data = 0
        for j in range(8):
            data |= (samples[row][16 * group + 8 * half + j] & 0x3FF) << (16 * j)
        beats.append((DEST_CTU0 + buffer, (row << 3) | (group << 1) | half, data))
    return beats


def fill_beats(windows, ctus, words=None):
    """DMA beats for both windows and CTU buffers; `words` limits them to a set of words."""
    beats = []
    for dest in (DEST_L0, DEST_L1):
        for row in range(WINDOW_HEIGHT):
            for column in range(WINDOW_COLUMNS):
                if words is None or (dest, row, column) in words:
                    beats.append(window_beat(dest, windows[dest], row, column))
    for buffer in (0, 1):
        for row in range(CTU_SIZE):
            for group in range(4):
                if words is None or (DEST_CTU0 + buffer, row, group) in words:
                    beats.extend(ctu_beats(buffer, ctus[buffer], row, group))
    return beats


# Engine arithmetic

def position_samples(buffers, cand, weights, position):
    row, half = position >> 1, position & 1
    w0, o0 = weights.weight(cand.ref0), weights.offset(cand.ref0)
    w1, o1 = weights.weight(cand.ref1), weights.offset(cand.ref1)
    line0 = buffers.window[0][cand.y0 + row]
    line1 = buffers.window[1][cand.y1 + row]
    current = buffers.ctu[cand.ctu_buf][16 * cand.by + row]
    out = []
    for j in range(8 * half, 8 * half + 8):
        s0, s1, cur = line0[cand.x0 + j], line1[cand.x1 + j], current[16 * cand.bx + j]
        if s0 is None or s1 is None or cur is None:
            raise ValueError(f"pair {cand} reads a word that was never filled")
        pred = weighted_sample(s0, s1, w0, o0, w1, o1, weights.denom)
        out.append((pred, cur))
    return out


def running_costs(buffers, cand, weights):
    costs = []
    total = 0
    for position in range(POSITIONS):
        total += sum(abs(pred - cur) for pred, cur in position_samples(buffers, cand, weights, position))
        costs.append(total)
    return costs


def clip_counts(buffers, cand, weights):
    """Samples whose weighted value was clipped at 0 and at 1023."""
    w0, o0 = weights.weight(cand.ref0), weights.offset(cand.ref0)
    w1, o1 = weights.weight(cand.ref1), weights.offset(cand.ref1)
    low = high = 0
    for i in range(16):
        for j in range(16):
            s0 = buffers.window[0][cand.y0 + i][cand.x0 + j]
            s1 = buffers.window[1][cand.y1 + i][cand.x1 + j]
            value = (s0 * w0 + s1 * w1 + ((o0 + o1 + 1) << weights.denom)) >> (weights.denom + 1)
            low += value < 0
            high += value > SAMPLE_MAX
    return low, high


# Reads of one position

def position_reads(cand, position):
    """(macro, address) pairs; macros are ('L0', bank), ('L1', bank) or ('CTU', index)."""
    row, half = position >> 1, position & 1
    reads = []
    for name, x, y in (("L0", cand.x0, cand.y0), ("L1", cand.x1, cand.y1)):
        window_row = y + row
        start = x + 8 * half
        column = start // WORD_SAMPLES
        columns = [column, column + 1] if start % WORD_SAMPLES > 4 else [column]
        for col in columns:
            reads.append(((name, window_bank(window_row, col)), window_address(window_row, col)))
    if half == 0:
        ctu_row = 16 * cand.by + row
        reads.append((("CTU", ctu_macro(cand.ctu_buf, ctu_row, cand.bx)), ctu_row))
    return reads


def pair_words(cand):
    """Every memory word a pair reads, as (dest, row, column or group)."""
    words = set()
    for position in range(POSITIONS):
        row, half = position >> 1, position & 1
        for dest, x, y in ((DEST_L0, cand.x0, cand.y0), (DEST_L1, cand.x1, cand.y1)):
            start = x + 8 * half
            column = start // WORD_SAMPLES
            words.add((dest, y + row, column))
            if start % WORD_SAMPLES > 4:
                words.add((dest, y + row, column + 1))
        words.add((DEST_CTU0 + cand.ctu_buf, 16 * cand.by + row, cand.bx))
    return words


def grant(requests, order, written=()):
    """Engines granted this cycle, and the macros whose read a granted engine shared."""
    claims = {}
    granted = set()
    shared = []
    for engine in order:
        reads = requests.get(engine)
        if reads is None:
            continue
        if all(macro not in written and claims.get(macro, addr) == addr for macro, addr in reads):
            granted.add(engine)
            for macro, addr in reads:
                if macro in claims:
                    shared.append(macro)
                claims[macro] = addr
    return granted, shared


# Cycle model of dispatch, engines and contexts

class Pair:
    def __init__(self, index, cand, seq, accept, engine, costs):
        self.index = index
        self.cand = cand
        self.seq = seq
        self.accept = accept
        self.engine = engine
        self.costs = costs
        self.position = 0
        self.grants = []
        self.refusals = 0
        self.dropped = None
        self.drop_position = None
        self.finished = None
        self.ended = None

    @property
    def cost(self):
        return self.costs[-1]

    def requesting(self):
        return self.dropped is None and self.position < POSITIONS


class Round:
    def __init__(self, ctx, size, first_block, best_before, margin=0):
        self.ctx = ctx
        self.size = size
        self.first_block = first_block
        self.best_before = best_before
        self.margin = margin
        self.pairs = []
        self.best = None
        self.completed = 0
        self.ready = None
        self.present = None

    @property
    def last(self):
        return self.pairs[-1]

    def completed_range(self):
        low_limit = threshold(self.best[0], self.margin)
        high_limit = threshold(self.best_before, self.margin)
        low = sum(pair.cost <= low_limit for pair in self.pairs)
        high = sum(pair.cost <= high_limit for pair in self.pairs)
        return low, high

    def result_word(self):
        cost, _, pair = self.best
        return pack_result(pair.cand, cost, self.completed, self.ctx, self.last.cand.tag)


class Context:
    def __init__(self):
        self.best = (COST_NONE, -1, None)
        self.threshold = COST_NONE
        self.in_flight = 0
        self.round = None
        self.result_ready = 0


class Engine:
    def __init__(self):
        self.current = None
        self.waiting = None

    def remaining(self):
        """Positions still to be granted, or None while reserved (a pair given, position 0 not granted).

        A dropped pair counts as finished from the cycle after its compare, although the positions
        already requested until then were granted and read.
        """
        if self.waiting is not None:
            return None
        pair = self.current
        if pair is None or not pair.requesting():
            return 0
        if pair.position == 0:
            return None
        return POSITIONS - pair.position


def fixed_priority(engines):
    order = list(range(engines))
    return lambda cycle: order


def rotated_order(lead, engines=ENGINES):
    return [(lead + k) % engines for k in range(engines)]


class Trace:
    def __init__(self):
        self.pairs = []
        self.rounds = []
        self.refusals = []
        self.shared_reads = []
        self.ctu_clashes = []
        self.segments = [0]
        self.leads = {}

    def accept_times(self):
        return [pair.accept for pair in self.pairs]


class BlockModel:
    """Cycle model of dispatch and evaluation for one candidate stream, with res_ready held high.

    The stream is a list of (gap, Candidate). Candidate i is offered `gap` cycles after the
    cycle in which candidate i-1 was accepted, plus one.

    `revision` is one of REVISIONS. From "margin" on, the threshold adds 16 x `margin`. In "b0"
    the grant order rotates by one engine at every block unless `priority` is given.
    """

    def __init__(self, buffers, weights, engines=ENGINES, priority=None, writes=None, queue_depth=4,
                 revision="base", margin=0):
        assert revision in REVISIONS, f"revision {revision}"
        assert revision != "base" or margin == 0, "the base revision has no cost margin"
        assert 0 <= margin <= MARGIN_MAX
        self.buffers = buffers
        self.weights = weights
        self.engine_count = engines
        self.revision = revision
        self.margin = margin
        self.rotate = revision == "b0" and priority is None
        self.priority = priority or fixed_priority(engines)
        self.writes = writes or {}
        self.queue_depth = queue_depth
        self.cost_cache = {}

    def costs(self, cand):
        key = (cand.x0, cand.y0, cand.x1, cand.y1, cand.ref0, cand.ref1, cand.ctu_buf, cand.bx, cand.by)
        if key not in self.cost_cache:
            self.cost_cache[key] = running_costs(self.buffers, cand, self.weights)
        return self.cost_cache[key]

    def check_rounds(self, stream):
        remaining = 0
        for _, cand in stream:
            cand.check()
            if remaining == 0:
                assert 1 <= cand.round_size <= self.engine_count, f"round size {cand.round_size}"
                remaining = cand.round_size
                ctx, first_block = cand.ctx, cand.first_block
            assert cand.ctx == ctx and cand.first_block == first_block, "round mixes contexts or flags"
            remaining -= 1
            assert cand.last == (remaining == 0), "last flag does not match the round size"
        assert remaining == 0, "stream ends inside a round"

    def decide(self, remaining, accepted, in_round, offered, contexts, owed):
        """cand_ready and the engine choice for the next cycle, from the state of this one.

        Each engine is expected to be granted once in this cycle, so drops and refusals of this
        cycle are seen one cycle late. After a round's last candidate ready is low for a cycle.
        """
        allowed = [e for e, rem in enumerate(remaining) if rem is not None and e != accepted]
        predicted = {e: max(remaining[e] - 1, 0) for e in allowed}
        choice = min(allowed, key=lambda e: (predicted[e], e)) if allowed else None
        if accepted is not None:
            return not offered.last and bool(allowed), choice
        if in_round:
            return bool(allowed), choice
        if offered is not None:
            size, idle = offered.round_size, contexts[offered.ctx].round is None
        else:
            size, idle = self.engine_count, all(ctx.round is None for ctx in contexts)
        fits = all(sum(predicted[e] <= FREE_MARGIN + k for e in allowed) >= k + 1 for k in range(size))
        return fits and idle and owed < self.queue_depth, choice

    def run(self, stream, limit=200000, margins=None):
        """Runs the stream. `margins` maps a candidate index to a MARGIN write made before that
        candidate is offered, once every earlier result has left; its gap then counts from the write.
        """
        self.check_rounds(stream)
        margins = dict(margins or {})
        assert self.revision != "base" or not margins, "the base revision has no cost margin"
        assert all(0 <= value <= MARGIN_MAX for value in margins.values())
        margin = self.margin
        lead = self.engine_count - 1
        rotations = []
        trace = Trace()
        trace.refusals = [0] * self.engine_count
        engines = [Engine() for _ in range(self.engine_count)]
        contexts = [Context(), Context()]
        compares = {}
        queue = []
        next_index = 0
        offer = stream[0][0] if stream else 0
        opens_round = True
        ready = True
        choice = 0
        popped = 0
        seq = 0
        cycle = 0

        while cycle < limit:
            resets = set()
            remaining = [engine.remaining() for engine in engines]

            # MARGIN write once the stream has drained
            if next_index in margins and not queue and all(ctx.round is None for ctx in contexts):
                margin = margins.pop(next_index)
                offer = cycle + DRAIN_IDLE + stream[next_index][0]
                if next_index:
                    trace.segments.append(next_index)

            # Acceptance
            accepted = None
            offered = None
            if next_index < len(stream) and cycle >= offer and next_index not in margins:
                offered = stream[next_index][1]
            if offered is not None and ready:
                cand = offered
                context = contexts[cand.ctx]
                if opens_round:
                    assert context.round is None and cycle >= context.result_ready
                    if cand.first_block:
                        resets.add(cand.ctx)
                        rotations.append(cycle + ROTATE_AFTER_ACCEPT)
                    best_before = COST_NONE if cand.first_block else context.best[0]
                    context.round = Round(cand.ctx, cand.round_size, cand.first_block, best_before, margin)
                    trace.rounds.append(context.round)
                assert remaining[choice] is not None
                pair = Pair(next_index, cand, seq, cycle, choice, self.costs(cand))
                seq += 1
                engines[choice].waiting = pair
                context.round.pairs.append(pair)
                context.in_flight += 1
                trace.pairs.append(pair)
                opens_round = bool(cand.last)
                accepted = choice
                next_index += 1
                if next_index < len(stream):
                    offer = cycle + 1 + stream[next_index][0]

            # cand_ready is a register, so the next cycle's acceptance is decided now
            owed = sum(rnd.pairs[0].accept < cycle for rnd in trace.rounds) - popped
            ready, choice = self.decide(remaining, accepted, not opens_round and accepted is None, offered,
                                        contexts, owed)

            # Requests and grant
            requests = {}
            for index, engine in enumerate(engines):
                if engine.current is not None and not engine.current.requesting():
                    engine.current = None
                waiting = engine.waiting
                if engine.current is None and waiting is not None and cycle >= waiting.accept + GRANT_AFTER_ACCEPT:
                    engine.current, engine.waiting = waiting, None
                if engine.current is not None:
                    requests[index] = position_reads(engine.current.cand, engine.current.position)
            while rotations and rotations[0] <= cycle:
                rotations.pop(0)
                lead = (lead + 1) % self.engine_count
            if self.rotate:
                order = rotated_order(lead, self.engine_count)
                trace.leads[cycle] = lead
            else:
                order = self.priority(cycle)
            granted, shared = grant(requests, order, self.writes.get(cycle, ()))
            trace.shared_reads.extend((cycle, macro) for macro in shared)
            for index in set(requests) - granted:
                for macro, addr in requests[index]:
                    for engine in granted:
                        if macro[0] == "CTU" and any(other == macro and other_addr != addr
                                                     for other, other_addr in requests[engine]):
                            trace.ctu_clashes.append((cycle, index, macro[1], engine))
            for index in requests:
                pair = engines[index].current
                if index in granted:
                    pair.grants.append(cycle)
                    compares.setdefault(cycle + COMPARE_AFTER_GRANT, []).append((pair, pair.position))
                    pair.position += 1
                else:
                    trace.refusals[index] += 1
                    pair.refusals += 1

            # Drop compare and select
            finishing = ([], [])
            for pair, position in compares.pop(cycle, []):
                if pair.ended is not None:
                    continue
                context = contexts[pair.cand.ctx]
                if pair.costs[position] > context.threshold:
                    pair.dropped = pair.ended = cycle
                    pair.drop_position = position
                    context.in_flight -= 1
                elif position == POSITIONS - 1:
                    pair.finished = pair.ended = cycle
                    context.in_flight -= 1
                    finishing[pair.cand.ctx].append(pair)

            # Register updates at the end of the cycle. The threshold copies the best one cycle after
            # the select writes it, so drop compares see a new best two cycles after its select.
            done = []
            for ctx, context in enumerate(contexts):
                best = min([context.best] + [(pair.cost, pair.seq, pair) for pair in finishing[ctx]],
                           key=lambda entry: entry[:2])
                context.threshold = threshold(context.best[0], margin)
                context.best = best
                if ctx in resets:
                    assert not finishing[ctx]
                    context.best = (COST_NONE, -1, None)
                current_round = context.round
                if finishing[ctx]:
                    current_round.completed += len(finishing[ctx])
                if current_round is not None and current_round.last.cand.last and context.in_flight == 0:
                    current_round.best = context.best
                    current_round.ready = cycle + RESULT_AFTER_END
                    context.result_ready = current_round.ready
                    context.round = None
                    done.append(current_round)

            # When both contexts push in one cycle, the round that started first goes first
            queue.extend(sorted(done, key=lambda rnd: rnd.pairs[0].accept))

            # Result port
            if queue and queue[0].ready <= cycle:
                queue.pop(0).present = cycle
                popped += 1

            cycle += 1
            if next_index == len(stream) and not queue and all(ctx.round is None for ctx in contexts):
                break
        else:
            raise RuntimeError("stream did not drain")

        return trace


def summarize(trace):
    """(accept, present) per candidate in stream order, counted from the first acceptance of its
    segment (the whole stream unless MARGIN writes split it)."""
    pairs = sorted(trace.pairs, key=lambda p: p.index)
    round_of = {}
    for rnd in trace.rounds:
        for pair in rnd.pairs:
            round_of[pair.index] = rnd
    rows = []
    base = None
    for pair in pairs:
        if pair.index in trace.segments:
            base = pair.accept
        rnd = round_of[pair.index]
        rows.append((pair.accept - base, rnd.present - base))
    return rows


def back_to_back(rnd):
    accepts = [pair.accept for pair in rnd.pairs]
    return all(b == a + 1 for a, b in zip(accepts, accepts[1:]))
