"""Generates the testbench case files under tests/cases/ from the reference model."""

import itertools
import random
import shutil
import sys
from pathlib import Path

import wpe_model as wm
import wpe_stats as ws

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

SCENE_WIDTH = 320
SCENE_HEIGHT = 256
WINDOW_ORIGIN = ((40, 30), (64, 50))
CTU_ORIGIN = ((110, 60), (150, 90))
ADDR_STATUS = 0x10C
ADDR_STATS_SLOT = 0x108
ADDR_RATIO = 0x110
ADDR_SOLVE = 0x114
ADDR_DENOM = 0x118
ADDR_WEIGHT0 = 0x120
ADDR_DMAX = 0x13C


def clip(value):
    return min(wm.SAMPLE_MAX, max(0, value))


# Hex files

def write_hex(folder, name, digits, entries):
    assert len(entries) < 16 ** digits
    lines = [f"{len(entries):0{digits}X}"]
    for entry in entries:
        assert 0 <= entry < 16 ** digits
        lines.append(f"{entry:0{digits}X}")
    (folder / name).write_text("\n".join(lines) + "\n")


def register_entries(writes):
    return [(addr << 32) | (data & 0xFFFFFFFF) for addr, data in writes]


def new_case(name):
    folder = CASES / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


# Picture content

def value_noise(rng, width, height, spacing, amplitude):
    columns = width // spacing + 2
    rows = height // spacing + 2
    grid = [[rng.randrange(amplitude + 1) for _ in range(columns)] for _ in range(rows)]
    area = spacing * spacing
    out = []
    for y in range(height):
        gy, fy = divmod(y, spacing)
        top, bottom = grid[gy], grid[gy + 1]
        line = []
        for x in range(width):
            gx, fx = divmod(x, spacing)
            value = (top[gx] * (spacing - fx) * (spacing - fy) + top[gx + 1] * fx * (spacing - fy)
                     + bottom[gx] * (spacing - fx) * fy + bottom[gx + 1] * fx * fy)
            line.append(value // area)
        out.append(line)
    return out


def texture(rng, width, height, base=40, coarse=700, fine=250, noise=16):
    low = value_noise(rng, width, height, 32, coarse)
    high = value_noise(rng, width, height, 6, fine)
    return [[clip(base + low[y][x] + high[y][x] + rng.randint(-noise, noise)) for x in range(width)]
            for y in range(height)]


def crop(picture, left, top, width, height, rng=None, noise=0):
    return [[clip(picture[top + y][left + x] + (rng.randint(-noise, noise) if noise else 0))
             for x in range(width)] for y in range(height)]


class Scene:
    """Two windows and two CTU buffers cut from one texture, so every block has a true vector pair."""

    def __init__(self, rng):
        picture = texture(rng, SCENE_WIDTH, SCENE_HEIGHT)
        self.windows = [crop(picture, left, top, wm.WINDOW_WIDTH, wm.WINDOW_HEIGHT, rng, 6 * lst)
                        for lst, (left, top) in enumerate(WINDOW_ORIGIN)]
        self.ctus = [crop(picture, left, top, wm.CTU_SIZE, wm.CTU_SIZE, rng, 10) for left, top in CTU_ORIGIN]

    @staticmethod
    def truth(block):
        buffer, bx, by = block
        left, top = CTU_ORIGIN[buffer]
        (l0x, l0y), (l1x, l1y) = WINDOW_ORIGIN
        return (left + 16 * bx - l0x, top + 16 * by - l0y, left + 16 * bx - l1x, top + 16 * by - l1y)


def legal(vector):
    x0, y0, x1, y1 = vector
    limit_x = wm.WINDOW_WIDTH - 16
    limit_y = wm.WINDOW_HEIGHT - 16
    return (min(limit_x, max(0, x0)), min(limit_y, max(0, y0)), min(limit_x, max(0, x1)), min(limit_y, max(0, y1)))


def shifted(vector, offset):
    return legal(tuple(v + d for v, d in zip(vector, offset)))


# Candidate streams

def make_round(vectors, ctx, first_block, tag, block=(0, 0, 0), refs=None, gaps=None):
    size = len(vectors)
    stream = []
    for index, (x0, y0, x1, y1) in enumerate(vectors):
        ref0, ref1 = refs[index] if refs else (0, 0)
        cand = wm.Candidate(x0, y0, x1, y1, ref0, ref1, ctu_buf=block[0], bx=block[1], by=block[2],
                            round_size=size, last=int(index == size - 1), first_block=first_block,
                            ctx=ctx, tag=tag & 0xFF)
        stream.append((gaps[index] if gaps else 0, cand))
    return stream


def check_trace(trace):
    for rnd in trace.rounds:
        low, high = rnd.completed_range()
        assert low <= rnd.completed <= high, "completed count outside its range"


def write_expected(folder, trace):
    folder.mkdir(exist_ok=True)
    results = []
    for rnd in sorted(trace.rounds, key=lambda r: r.present):
        low, high = rnd.completed_range()
        results.append((high << 80) | (low << 64) | rnd.result_word())
    write_hex(folder, "res.hex", 24, results)
    write_hex(folder, "timing.hex", 8, [(present << 16) | accept for accept, present in wm.summarize(trace)])


def same_results(trace, other):
    best = [(rnd.ctx, rnd.best[0], rnd.best[2].index) for rnd in trace.rounds]
    return best == [(rnd.ctx, rnd.best[0], rnd.best[2].index) for rnd in other.rounds]


def write_candidate_case(name, beats, weights, stream, revision="base", margins=None, regs=()):
    buffers = wm.Buffers()
    buffers.apply(beats)
    trace = wm.BlockModel(buffers, weights, revision=revision).run(stream, margins=margins)
    check_trace(trace)
    folder = new_case(name)

    write_hex(folder, "ahb.hex", 11, register_entries(weights.register_writes()))
    write_hex(folder, "win.hex", 36, [(dest << 139) | (addr << 128) | data for dest, addr, data in beats])
    write_hex(folder, "cand.hex", 20, [(gap << 64) | cand.pack() for gap, cand in stream])
    final = dict(weights.register_writes())
    final.update(regs)
    write_hex(folder, "regs.hex", 11, register_entries(list(final.items())))
    if margins:
        write_hex(folder, "pause.hex", 15, [(index << 44) | (ADDR_DENOM << 32) | (margin << 8) | weights.denom
                                            for index, margin in sorted(margins.items())])
    write_expected(folder, trace)

    # B0 grants in an order that rotates at every block. The best pairs stay the same, but where the
    # timing or a completed count moves, the case keeps B0's own expectations beside the others.
    if revision != "b0":
        rotated = wm.BlockModel(buffers, weights, revision="b0").run(stream, margins=margins)
        check_trace(rotated)
        assert same_results(trace, rotated), f"{name}: the rotation changes a result"
        if wm.summarize(rotated) != wm.summarize(trace) or [r.completed for r in rotated.rounds] != [
                r.completed for r in trace.rounds]:
            write_expected(folder / "b0", rotated)
            print(f"{name}: B0 timing or completed counts differ, written to {name}/b0")

    report(name, trace)
    return trace, buffers


def report(name, trace):
    latency = [present - accept for accept, present in wm.summarize(trace)]
    bounded = [rnd.present - pair.accept for rnd in trace.rounds if wm.back_to_back(rnd) for pair in rnd.pairs]
    dropped = sum(pair.dropped is not None for pair in trace.pairs)
    print(f"{name}: {len(trace.pairs)} candidates, {len(trace.rounds)} results, "
          f"refused cycles {sum(trace.refusals)} {trace.refusals}, shared reads {len(trace.shared_reads)}, "
          f"dropped {dropped}, last result at {trace.rounds[-1].present - trace.pairs[0].accept}, "
          f"largest latency {max(latency)}, over back-to-back rounds {max(bounded, default=0)}")


# Workload: rounds of four on alternating contexts, no conflicts and no drops

def workload_pattern(rng, center):
    """Four vector pairs and weight entries around a search center."""
    x0, y0, x1, y1 = center
    kind = rng.randrange(3)
    if kind == 0:
        vectors = [center] * 4
        refs = rng.sample([(a, b) for a in range(4) for b in range(4)], 4)
    elif kind == 1:
        step = rng.choice((1, 2))
        vectors = [(x0 - step, y0, x1 + step, y1), (x0 + step, y0, x1 - step, y1),
                   (x0, y0 - step, x1, y1 + step), (x0, y0 + step, x1, y1 - step)]
        ref = (rng.randrange(4), rng.randrange(4))
        refs = [ref] * 4
    else:
        vectors = [shifted(center, tuple(rng.randint(-1, 1) for _ in range(4))) for _ in range(4)]
        refs = [(rng.randrange(4), rng.randrange(4)) for _ in range(4)]
    return [legal(v) for v in vectors], refs


def workload_case():
    rng = random.Random(0x57504501)
    scene = Scene(rng)
    weights = wm.Weights([-2, 3, -5, 1], [1, -2, 0, 3], 6)
    beats = wm.fill_beats(scene.windows, scene.ctus)
    buffers = wm.Buffers()
    buffers.apply(beats)
    model = wm.BlockModel(buffers, weights)

    # Costs never rise within a block, and a round lists its pairs from the highest cost down, so no
    # pair is dropped. A block ends after three rounds or when no round below its best turns up.
    rounds = []
    blocks = [None, None]
    for number in range(60):
        ctx = number % 2
        state = blocks[ctx]
        for attempt in range(1000):
            new_block = state is None or state["rounds"] >= 3 or attempt >= 200
            if new_block:
                block = (rng.randrange(2), rng.randrange(4), rng.randrange(4))
                offset = tuple(rng.randint(-4, 4) for _ in range(4))
                trial = {"block": block, "offset": offset, "rounds": 0, "best": wm.COST_NONE}
            else:
                trial = dict(state)
            scale = 3 - trial["rounds"]
            center = shifted(Scene.truth(trial["block"]), tuple(d * scale // 3 for d in trial["offset"]))
            vectors, refs = workload_pattern(rng, center)
            cands = [wm.Candidate(*v, *r, *trial["block"]) for v, r in zip(vectors, refs)]
            costs = [model.costs(c)[-1] for c in cands]
            if max(costs) > trial["best"]:
                continue
            order = sorted(range(4), key=lambda i: -costs[i])
            candidate_round = make_round([vectors[i] for i in order], ctx, int(new_block), number,
                                         trial["block"], [refs[i] for i in order])
            # Only neighbouring rounds overlap in time, so a pair of them shows every conflict.
            check = (rounds[-1] if rounds else []) + candidate_round
            trial_trace = model.run(check)
            spacing = trial_trace.pairs[-4].accept - trial_trace.pairs[0].accept
            if sum(trial_trace.refusals) or spacing != 32 * (len(check) // 4 - 1):
                continue
            trial["rounds"] += 1
            trial["best"] = min(costs)
            blocks[ctx] = trial
            rounds.append(candidate_round)
            break
        else:
            sys.exit(f"workload: no conflict-free round found for round {number}")

    stream = [entry for rnd in rounds for entry in rnd]
    trace, _ = write_candidate_case("workload", beats, weights, stream)
    assert sum(trace.refusals) == 0 and all(rnd.completed == 4 for rnd in trace.rounds)

    accepts = trace.accept_times()
    start, end = accepts[4 * 10], accepts[4 * 50]
    pairs = sum(start <= a < end for a in accepts)
    latency = max(rnd.present - pair.accept for rnd in trace.rounds for pair in rnd.pairs)
    blocks_started = sum(rnd[0][1].first_block for rnd in rounds)
    print(f"workload: expected FIGURE pairs_per_32_cycles {32 * pairs / (end - start):.3f} "
          f"(rounds 10 to 49), FIGURE latency_cycles {latency}, FIGURE engines {wm.ENGINES}, "
          f"{blocks_started} first_block rounds")


# Conflicts: same-word sharing without refusals, and a real bank conflict

def conflicts_case():
    rng = random.Random(0x57504502)
    scene = Scene(rng)
    weights = wm.Weights()
    beats = wm.fill_beats(scene.windows, scene.ctus)
    buffers = wm.Buffers()
    buffers.apply(beats)
    model = wm.BlockModel(buffers, weights)

    # Four engines one position apart on the same CTU words
    block = (0, 1, 2)
    x0, y0, x1, y1 = Scene.truth(block)
    same_block = [(x0 + i, y0, x1 - i, y1) for i in range(4)]
    first = make_round(same_block, 0, 1, 0x31, block)
    assert sum(model.run(first).refusals) == 0

    # Mirrored round around (88,56)
    mirrored = [(87, 56, 89, 56), (89, 56, 87, 56), (88, 55, 88, 57), (88, 57, 88, 55)]
    second = make_round(mirrored, 1, 1, 0x32, (1, 0, 0), gaps=[64, 0, 0, 0])
    assert sum(model.run(second).refusals) == 0

    # Engines on rows four or eight apart in the same window columns meet in one bank at different
    # addresses. A refused engine then falls in step with the next one and shares its CTU read.
    # The pairs go by falling cost, so none is dropped and the refused cycles of the last one to
    # finish delay the result.
    block = (0, 3, 3)
    found = None
    for _ in range(4000):
        x0, y0 = rng.randrange(20, 150), rng.randrange(0, 80)
        x1, y1 = rng.randrange(20, 150), rng.randrange(0, 80)
        rows0 = [0] + [rng.choice((0, 4, 8)) for _ in range(3)]
        rows1 = [0] + [rng.choice((0, 4, 8)) for _ in range(3)]
        vectors = [(x0, y0 + a, x1, y1 + b) for a, b in zip(rows0, rows1)]
        costs = [model.costs(wm.Candidate(*v, 0, 0, *block))[-1] for v in vectors]
        vectors = [v for _, v in sorted(zip(costs, vectors), key=lambda entry: -entry[0])]
        trial = model.run(make_round(vectors, 0, 1, 0x33, block))
        ctu_shared = [cycle for cycle, macro in trial.shared_reads if macro[0] == "CTU"]
        last = max(trial.pairs, key=lambda pair: pair.ended)
        if (sum(trial.refusals) >= 4 and ctu_shared and trial.rounds[0].completed == 4
                and last.refusals >= 2 and trial.rounds[0].present - trial.pairs[0].accept > 48):
            found = vectors
            break
    assert found, "no conflicting round found"
    third = make_round(found, 0, 1, 0x33, block, gaps=[64, 0, 0, 0])

    # The mirrored round again right behind it, so the refused cycles also delay its acceptance
    fourth = make_round(mirrored, 1, 1, 0x34, (1, 0, 0))

    # A round of three on engines 0 to 2 and a lone pair of the other context on engine 3 read
    # one CTU buffer two block columns apart. Engine 3 starts four positions behind engine 0, so
    # it meets the others on its CTU macro at other rows and is refused. This is done once for
    # each CTU macro. The pair that engine 3 meets holds the best of its round, so a wrong read in
    # that cycle shows in the result. Its block is in the top block row and that of engine 3 in
    # the bottom one, so the two CTU addresses have no bit in common that could hide one behind
    # the other.
    ctu_rounds = []
    for macro in range(2 * wm.CTU_MACROS):
        buffer, column = divmod(macro, wm.CTU_MACROS)
        shared_block = (buffer, (column + 2) % wm.CTU_MACROS, 0)
        lone_block = (buffer, column, 3)
        for _ in range(2000):
            vectors = [shifted(Scene.truth(shared_block), tuple(rng.randint(-3, 3) for _ in range(4)))
                       for _ in range(3)]
            lone = shifted(Scene.truth(lone_block), tuple(rng.randint(-3, 3) for _ in range(4)))
            stream = (make_round(vectors, 0, 1, 0x50 + 2 * macro, shared_block)
                      + make_round([lone], 1, 1, 0x51 + 2 * macro, lone_block))
            trial = model.run(stream)
            best = trial.rounds[0].best[2].engine
            if trial.pairs[3].engine == 3 and (3, macro, best) in {entry[1:] for entry in trial.ctu_clashes}:
                ctu_rounds += stream
                break
        else:
            sys.exit(f"conflicts: no CTU clash of engine 3 on CTU macro {macro}")
        ctu_rounds[-4] = (96, ctu_rounds[-4][1])

    stream = first + second + third + fourth + ctu_rounds
    trace, _ = write_candidate_case("conflicts", beats, weights, stream)
    met = {(index, other) for _, engine, index, other in trace.ctu_clashes if engine == 3}
    for macro, rnd in enumerate(trace.rounds[-4 * wm.CTU_MACROS::2]):
        assert rnd.size == 3 and (macro, rnd.best[2].engine) in met
    base = trace.pairs[0].accept
    for rnd in trace.rounds:
        print(f"conflicts: round tag {rnd.last.cand.tag:#04x} accepted {[pair.accept - base for pair in rnd.pairs]} "
              f"refused cycles per pair {[pair.refusals for pair in rnd.pairs]}, "
              f"latency {rnd.present - rnd.pairs[0].accept}")


# Order: out-of-order finishing and a tie that no arbitration order changes

def rotating(offset):
    order = [(offset + i) % wm.ENGINES for i in range(wm.ENGINES)]
    return lambda cycle: order


def per_cycle_rotation(cycle):
    return [(cycle + i) % wm.ENGINES for i in range(wm.ENGINES)]


def order_case():
    rng = random.Random(0x57504503)
    scene = Scene(rng)
    weights = wm.Weights()

    # Rows 80 and below of both windows are flat, so every pair that stays inside them costs the same.
    # The tie round starts its first pair four rows higher, where it costs more and, reading the same
    # banks at other addresses, delays the tied pairs behind it.
    flat = (400, 600)
    windows = [[row[:] if y < 80 else [flat[lst]] * wm.WINDOW_WIDTH for y, row in enumerate(window)]
               for lst, window in enumerate(scene.windows)]
    ctus = [ctu[:] for ctu in scene.ctus]
    tie_block = (1, 0, 0)
    for y in range(16):
        ctus[1][y][0:16] = [500 + rng.randint(-40, 40) for _ in range(16)]
    beats = wm.fill_beats(windows, ctus)
    buffers = wm.Buffers()
    buffers.apply(beats)
    model = wm.BlockModel(buffers, weights)

    review = [(75, 34, 157, 47), (75, 34, 156, 49), (76, 31, 154, 49), (73, 35, 155, 51)]
    first = make_round(review, 0, 1, 0x41, (0, 3, 0))

    found = None
    for _ in range(20000):
        x = rng.randrange(3, 174)
        vectors = [(x + rng.randint(-3, 3), 76, rng.randrange(177), 80 + rng.randrange(20))]
        vectors += [(x + rng.randint(-3, 3), 80 + rng.randrange(8), rng.randrange(177), 80 + rng.randrange(20))
                    for _ in range(3)]
        stream = make_round(vectors, 1, 1, 0x42, tie_block)
        fixed = model.run(stream)
        pairs = fixed.pairs
        tied = [p for p in pairs if p.cost == min(q.cost for q in pairs)]
        if pairs[0].cost == tied[0].cost or len(tied) < 2:
            continue
        # The earliest tied pair must finish after a later one under fixed priority.
        if not any(p.finished is not None and p.finished < tied[0].finished for p in tied[1:]):
            continue
        outcomes = set()
        finish_orders = set()
        for priority in [rotating(k) for k in range(wm.ENGINES)] + [per_cycle_rotation]:
            other = wm.BlockModel(buffers, weights, priority=priority).run(stream)
            rnd = other.rounds[0]
            outcomes.add((rnd.best[0], rnd.best[1]))
            finish_orders.add(tuple(sorted(range(4), key=lambda i: (other.pairs[i].ended, i))))
        assert len(outcomes) == 1
        if len(finish_orders) > 1:
            found = vectors
            break
    assert found, "no tie round found"
    second = make_round(found, 1, 1, 0x42, tie_block, gaps=[64, 0, 0, 0])

    # A lone pair holds engine 0, so a tied round of three runs on engines 1 to 3. The lone pair
    # refuses the first two tied pairs often enough that the third, on engine 3, finishes first.
    # The best then passes on equal cost to pairs accepted earlier. The two rounds run twice,
    # with the contexts swapped.
    found = None
    for _ in range(20000):
        lone = (rng.randrange(177), rng.randrange(113), rng.randrange(177), rng.randrange(113))
        tied = [(rng.randrange(177), 80 + rng.randrange(33), rng.randrange(177), 80 + rng.randrange(33))
                for _ in range(3)]
        if len(set(tied)) < 3:
            continue
        stream = make_round([lone], 0, 1, 0x43, (0, 2, 1)) + make_round(tied, 1, 1, 0x44, tie_block)
        pairs = model.run(stream).pairs[1:]
        assert len({pair.cost for pair in pairs}) == 1
        if ([pair.engine for pair in pairs] == [1, 2, 3] and all(pair.finished is not None for pair in pairs)
                and pairs[2].finished < min(pairs[0].finished, pairs[1].finished)):
            found = (lone, tied)
            break
    assert found, "no round found that finishes on engine 3 first"
    third = []
    for ctx in (0, 1):
        third += make_round([found[0]], ctx, 1, 0x43 + 2 * ctx, (0, 2, 1), gaps=[64])
        third += make_round(found[1], 1 - ctx, 1, 0x44 + 2 * ctx, tie_block)

    trace, _ = write_candidate_case("order", beats, weights, first + second + third)
    for rnd in trace.rounds[-3::2]:
        tied = rnd.pairs
        assert [pair.engine for pair in tied] == [1, 2, 3] and tied[2].finished < min(p.finished for p in tied[:2])
    for rnd in trace.rounds:
        ends = [pair.ended - rnd.pairs[0].accept for pair in rnd.pairs]
        print(f"order: round tag {rnd.last.cand.tag:#04x} costs {[p.cost for p in rnd.pairs]} "
              f"end cycles {ends}, engines {[p.engine for p in rnd.pairs]}, best candidate {rnd.best[2].index}, "
              f"refused {[p.refusals for p in rnd.pairs]}")


# Contexts: two contexts, early drops, first_block, rounds of one to four

def contexts_case():
    rng = random.Random(0x57504504)
    scene = Scene(rng)
    weights = wm.Weights()
    beats = wm.fill_beats(scene.windows, scene.ctus)
    buffers = wm.Buffers()
    buffers.apply(beats)
    model = wm.BlockModel(buffers, weights)

    block_a = (0, 2, 2)
    block_b = (1, 0, 1)
    truth = {block_a: Scene.truth(block_a), block_b: Scene.truth(block_b)}

    def costs(vector, block):
        return model.costs(wm.Candidate(*vector, 0, 0, *block))

    def drop_position(running, threshold):
        return next((p for p, c in enumerate(running) if c > threshold), None)

    def near(block, spread):
        return lambda best: shifted(truth[block], tuple(rng.randint(-spread, spread) for _ in range(4)))

    def dropping(block, positions, spread=None):
        def make(best):
            for _ in range(5000):
                if spread:
                    vector = near(block, rng.randint(1, spread))(best)
                else:
                    vector = (rng.randrange(177), rng.randrange(113), rng.randrange(177), rng.randrange(113))
                if drop_position(costs(vector, block), best) in positions:
                    return vector
            sys.exit(f"contexts: no pair drops at {positions}")
        return make

    def worse_than(block, margin):
        def make(best):
            while True:
                vector = near(block, 4)(best)
                if costs(vector, block)[-1] > best + margin:
                    return vector
        return make

    stream = []
    best = [wm.COST_NONE, wm.COST_NONE]
    best_vector = [None, None]
    clean = set()

    # Each round is drawn until every pair of a clean round starts three cycles after its acceptance
    # and meets no refused read. Rounds with gaps, or with far-off vectors that drop early, may meet
    # refusals, which the timing file then includes.
    def add(ctx, first_block, block, makers, gaps=None, refusals=False, refs=None):
        tag = len(stream)
        refusals = refusals or bool(gaps)
        for _ in range(2000):
            vectors = [make(best[ctx]) for make in makers]
            trial = stream + make_round(vectors, ctx, first_block, tag, block, refs=refs, gaps=gaps)
            trace = model.run(trial)
            if all(pair.refusals == 0 and pair.grants[0] == pair.accept + wm.GRANT_AFTER_ACCEPT
                   for pair in trace.pairs if pair.index in clean or (pair.index >= tag and not refusals)):
                if not refusals:
                    clean.update(range(tag, len(trial)))
                stream[:] = trial
                latest = next(r for r in reversed(trace.rounds) if r.ctx == ctx)
                best[ctx] = latest.best[0]
                cand = latest.best[2].cand
                best_vector[ctx] = (cand.x0, cand.y0, cand.x1, cand.y1)
                return
        sys.exit(f"contexts: no round without refusals at tag {tag}")

    # Both contexts open a block
    add(0, 1, block_a, [near(block_a, 0)] + [near(block_a, 1)] * 3)
    add(1, 1, block_b, [near(block_b, 1)] * 4)

    # Drops at staggered positions free the engines one at a time
    add(0, 0, block_a, [dropping(block_a, range(p, p + 3), 8 if p > 3 else None) for p in (1, 5, 10)],
        refusals=True)
    add(1, 0, block_b, [dropping(block_b, (1, 2, 3)), near(block_b, 1)])

    # Same context back to back waits for its previous result
    add(1, 0, block_b, [dropping(block_b, range(20, 25), 3)])

    # A later pair with the best cost does not replace the best. All weight entries are equal here,
    # so only the reference fields tell the two apart.
    add(0, 0, block_a, [lambda best: best_vector[0]], refusals=True, refs=[(2, 3)])

    # Drops at positions 0, 4, 9 and 14, then a new block on the other context right behind
    add(1, 0, block_b, [dropping(block_b, range(p, p + 2), 8 if p > 3 else None) for p in (0, 4, 9, 14)],
        refusals=True)
    add(0, 1, block_a, [near(block_a, 1)] * 4)

    # A new block with pairs worse than the old best completes them
    add(0, 1, block_a, [worse_than(block_a, 2000)] * 2)

    # Gaps inside rounds, rounds of one to four
    add(1, 1, block_b, [near(block_b, 1)] * 3, gaps=[40, 5, 0])
    add(0, 0, block_a, [near(block_a, 3)] * 2, gaps=[0, 7])
    add(1, 0, block_b, [near(block_b, 2)], gaps=[11])
    add(0, 0, block_a, [near(block_a, 1)] * 4, gaps=[0, 0, 2, 0])
    add(1, 1, block_b, [near(block_b, 2)] * 4)
    add(0, 1, block_a, [near(block_a, 6)] * 2)
    add(1, 0, block_b, [near(block_b, 1)] * 3)

    trace, _ = write_candidate_case("contexts", beats, weights, stream)
    base = trace.pairs[0].accept
    for rnd in trace.rounds:
        states = ["done" if p.finished is not None else f"drop@{p.drop_position}" for p in rnd.pairs]
        print(f"contexts: ctx {rnd.ctx} tag {rnd.last.cand.tag:2d} size {rnd.size} first_block {rnd.first_block} "
              f"accept {[p.accept - base for p in rnd.pairs]} present {rnd.present - base} "
              f"latency {[rnd.present - p.accept for p in rnd.pairs]} {states} "
              f"completed {rnd.completed} range {rnd.completed_range()}")


# Weights: one case per LOG2_DENOM value

def weights_cases():
    for denom in range(8):
        rng = random.Random(0x57504600 + denom)
        windows = [[[rng.randrange(1024) for _ in range(wm.WINDOW_WIDTH)] for _ in range(wm.WINDOW_HEIGHT)]
                   for _ in range(2)]
        ctus = [[[rng.randrange(1024) for _ in range(wm.CTU_SIZE)] for _ in range(wm.CTU_SIZE)] for _ in range(2)]
        weights = wm.Weights([-(1 << denom) // 4, 127, -128, rng.randint(-128, 127)],
                             [5, 127, -128, rng.randint(-128, 127)], denom)

        stream = []
        for index, (ref0, ref1) in enumerate((a, b) for a in range(4) for b in range(4)):
            vector = (rng.randrange(0, 48), rng.randrange(0, 24), rng.randrange(0, 48), rng.randrange(0, 24))
            block = (rng.randrange(2), rng.randrange(4), rng.randrange(4))
            stream += make_round([vector], index % 2, 1, index, block, refs=[(ref0, ref1)])
        for number in range(2):
            vectors = [(rng.randrange(0, 48), rng.randrange(0, 24), rng.randrange(0, 48), rng.randrange(0, 24))
                       for _ in range(4)]
            refs = [(rng.randrange(4), rng.randrange(4)) for _ in range(4)]
            stream += make_round(vectors, 0, 1 - number, 16 + number, (0, number, 1), refs=refs)

        words = set()
        for _, cand in stream:
            words |= wm.pair_words(cand)
        beats = wm.fill_beats(windows, ctus, words)
        trace, buffers = write_candidate_case(f"weights_d{denom}", beats, weights, stream)
        low = high = 0
        for _, cand in stream:
            clipped = wm.clip_counts(buffers, cand, weights)
            low += clipped[0]
            high += clipped[1]
        assert low and high, "weights case clips at one end only"
        print(f"weights_d{denom}: w {[weights.weight(i) for i in range(4)]} o {[weights.offset(i) for i in range(4)]} "
              f"clipped at 0: {low}, at 1023: {high}")


# Statistics and solver

def write_stats_case(name, geometry, pictures, slots, setup, solve_steps, expected_regs):
    folder = new_case(name)
    write_hex(folder, "ahb.hex", 11, register_entries(geometry.register_writes() + setup))
    write_hex(folder, "picreg.hex", 11, register_entries([(ADDR_STATS_SLOT, slot) for slot in slots]))
    beats = [(sof << 80) | data for picture in pictures for sof, data in ws.pic_beats(picture)]
    write_hex(folder, "pic.hex", 21, beats)
    words = []
    for picture, slot in zip(pictures, slots):
        stats = ws.picture_stats(picture, geometry)
        words += [(macro << 76) | (addr << 64) | word for macro, addr, word in ws.stats_words(slot, stats)]
    write_hex(folder, "stats.hex", 20, words)
    if solve_steps:
        write_hex(folder, "solve.hex", 12, [(read << 44) | (addr << 32) | data for read, addr, data in solve_steps])
    write_hex(folder, "regs.hex", 11, register_entries(expected_regs))


def solver_reads(registers, status):
    weights = [(ADDR_WEIGHT0 + 4 * k, (registers.deltas[k] & 0xFF) | ((registers.offsets[k] & 0xFF) << 8))
               for k in range(4)]
    return [(ADDR_STATUS, status | (int(registers.solve_error) << 2)), (ADDR_DENOM, registers.denom),
            (ADDR_DMAX, registers.dmax)] + weights


def stats_small_case():
    rng = random.Random(0x57504701)
    geometry = ws.Geometry(60, 272, 2, 16)
    assert geometry.all_regions_covered()
    picture = texture(rng, 480, 272, base=0, coarse=760, fine=260, noise=8)
    for x in range(480):
        picture[0][x] = (x * 1024) // 480
    slot = 2
    stats = ws.picture_stats(picture, geometry)
    assert all(stats.histogram), "a histogram bin is empty"
    regs = geometry.register_writes() + [(ADDR_STATS_SLOT, slot), (ADDR_STATUS, 0x8)]
    write_stats_case("stats_small", geometry, [picture], [slot], [], [], regs)
    print(f"stats_small: 480x272 into slot {slot}, {ws.REGIONS} regions, histogram {stats.histogram[:4]}...")


def stats_mid_case():
    rng = random.Random(0x57504702)
    geometry = ws.Geometry(89, 400, 3, 24)
    assert geometry.all_regions_covered()
    width, height = 8 * geometry.pic_w, geometry.pic_h
    reference = texture(rng, width, height, base=20, coarse=800, fine=200, noise=12)

    # Fade to 13/16 plus 40, with a bright and a dark object that the ratio filter must drop
    current = [[clip((13 * s + 8) // 16 + 40 + rng.randint(-3, 3)) for s in line] for line in reference]
    for y in range(48, 120):
        for x in range(100, 190):
            current[y][x] = clip(960 + rng.randint(-40, 40))
    for y in range(250, 330):
        for x in range(500, 620):
            current[y][x] = clip(30 + rng.randint(-20, 20))

    # A second reference at 2/5 of the contrast of the fade, so r is near 2.5 and its Dmax is 6.
    # Only about half of its regions pass the ratio filter.
    flat = [[clip(2 * ((13 * s + 8) // 16 + 40) // 5 + 160 + rng.randint(-2, 2)) for s in line]
            for line in reference]

    current_slot = 1
    pictures = {0: reference, 3: flat, current_slot: current}
    stats = {slot: ws.picture_stats(picture, geometry) for slot, picture in pictures.items()}
    ratio_lo, ratio_hi = 0x2E, 0x56
    preset = ws.SolverRegisters((0, 11, -7, 3), (0, -4, 9, -100))

    # Slots 0 and 3 together (the mask bit of the current slot is ignored), then slot 0 alone. The
    # second SOLVE must clear the DMAX field of slot 3 and leave its entry under the new LOG2_DENOM.
    both_mask, alone_mask = 0b1011, 0b0001
    both, solved = ws.solve(stats, current_slot, both_mask, geometry, ratio_lo, ratio_hi, preset)
    alone, _ = ws.solve(stats, current_slot, alone_mask, geometry, ratio_lo, ratio_hi, both)
    assert sorted(solved) == [0, 3] and solved[0]["dmax"] != solved[3]["dmax"]
    assert both.dmax >> 12 and not alone.dmax >> 12 and alone.denom != both.denom
    assert not both.solve_error and both.deltas[0] != 0 and solved[0]["w"] != 1 << both.denom

    setup = [(ADDR_WEIGHT0 + 4 * k, (preset.deltas[k] & 0xFF) | ((preset.offsets[k] & 0xFF) << 8))
             for k in range(1, 4)]
    solve_steps = [(0, ADDR_RATIO, ratio_lo | (ratio_hi << 8)), (0, ADDR_SOLVE, both_mask)]
    solve_steps += [(1, addr, data) for addr, data in solver_reads(both, 0x8)]
    solve_steps += [(0, ADDR_SOLVE, alone_mask)]
    regs = geometry.register_writes() + [
        (ADDR_STATS_SLOT, current_slot),
        (ADDR_RATIO, ratio_lo | (ratio_hi << 8)),
        (ADDR_SOLVE, 0),
    ] + solver_reads(alone, 0x8)
    write_stats_case("stats_mid", geometry, list(pictures.values()), list(pictures), setup, solve_steps, regs)

    for slot, moments in solved.items():
        kept = sum(ratio_lo <= ws.ratio_key(stats[current_slot].sums[k], stats[slot].sums[k]) <= ratio_hi
                   for k in range(ws.REGIONS))
        print(f"stats_mid: slot {slot}, {kept} of {ws.REGIONS} regions kept, q {moments['q']} r {moments['r']} "
              f"Dmax {moments['dmax']}, w {moments['w']} at LOG2_DENOM {both.denom}")
    for label, registers in (("slots 0 and 3", both), ("slot 0 alone", alone)):
        print(f"stats_mid: after {label}, LOG2_DENOM {registers.denom} DMAX {registers.dmax:#06x} "
              f"deltas {list(registers.deltas)} offsets {list(registers.offsets)}")
    return geometry, stats, current_slot, ratio_lo, ratio_hi


def solve_overlap_case(mid):
    geometry, stats, current_slot, ratio_lo, ratio_hi = mid
    rng = random.Random(0x57504703)
    width, height = 8 * geometry.pic_w, geometry.pic_h

    # Run in the stats_mid run after that case, so slots 0, 1 and 3 hold its pictures. A SOLVE of slot 3
    # alone, then STATS_SLOT moves to slot 2 and a picture fills it while the solver runs. The solver
    # took slot 1 as its current picture at the start and must keep it.
    reference_slot, free_slot = 3, 2
    assert reference_slot in stats and free_slot not in stats and current_slot not in (reference_slot, free_slot)
    picture = texture(rng, width, height, base=60, coarse=700, fine=220, noise=10)
    mask = 1 << reference_slot
    preset = ws.SolverRegisters((-3, 4, 5, -6), (7, -8, 9, -10), 2)
    after, solved = ws.solve(stats, current_slot, mask, geometry, ratio_lo, ratio_hi, preset)
    late, _ = ws.solve({**stats, free_slot: ws.picture_stats(picture, geometry)}, free_slot, mask, geometry,
                       ratio_lo, ratio_hi, preset)
    assert not after.solve_error and after.denom != preset.denom and after.dmax
    assert late != after, "the picture's slot as the current one gives the same registers"

    setup = [(ADDR_STATUS, 0x8), (ADDR_STATS_SLOT, current_slot), (ADDR_RATIO, ratio_lo | (ratio_hi << 8)),
             (ADDR_DENOM, preset.denom)]
    setup += [(ADDR_WEIGHT0 + 4 * k, (preset.deltas[k] & 0xFF) | ((preset.offsets[k] & 0xFF) << 8))
              for k in range(4)]
    regs = [(ADDR_STATS_SLOT, free_slot)] + solver_reads(after, 0x8)
    write_stats_case("solve_overlap", geometry, [picture], [free_slot], setup, [(0, ADDR_SOLVE, mask)], regs)
    print(f"solve_overlap: SOLVE of slot {reference_slot} with slot {current_slot} current, picture into slot "
          f"{free_slot}: Dmax {solved[reference_slot]['dmax']}, LOG2_DENOM {after.denom} DMAX {after.dmax:#06x} "
          f"deltas {list(after.deltas)} offsets {list(after.offsets)}")


# Cost margin: MARGIN writes in mid-block, drops at the edge of the margin, saturation

MARGIN_GREY = 512
MARGIN_SPLIT = 96


def cost_profile(total, positions=wm.POSITIONS):
    """Per-sample costs of a 16x16 block that add up to `total` over its first `positions` positions."""
    samples = 8 * positions
    block = [[0] * 16 for _ in range(16)]
    for k in range(samples):
        position, j = divmod(k, 8)
        block[position >> 1][8 * (position & 1) + j] = total // samples + (k < total % samples)
    return block


def margin_scene(slots):
    """Windows and CTU buffers in which every designed pair has the cost it was designed for.

    Left of column 96 both windows and CTU buffer 0 are mid-grey, and an L0 sample raised by 2v adds v to
    the cost of the pair that covers it. Right of it both windows are white and CTU buffer 1 is black, so
    a pair there costs up to 261,888, and an L0 sample lowered by 2d takes d off.
    """
    windows = [[[MARGIN_GREY if x < MARGIN_SPLIT else wm.SAMPLE_MAX for x in range(wm.WINDOW_WIDTH)]
                for _ in range(wm.WINDOW_HEIGHT)] for _ in range(2)]
    for (bright, total, positions, _), (x0, y0) in slots.items():
        if bright:
            block, background, step = cost_profile(256 * wm.SAMPLE_MAX - total, positions), wm.SAMPLE_MAX, -2
        else:
            block, background, step = cost_profile(total, positions), MARGIN_GREY, 2
        for i in range(16):
            for j in range(16):
                windows[0][y0 + i][x0 + j] = background + step * block[i][j]
    ctus = [[[level] * wm.CTU_SIZE for _ in range(wm.CTU_SIZE)] for level in (MARGIN_GREY, 0)]
    return windows, ctus


def design_costs(design):
    """Running costs of a designed pair, position by position."""
    bright, total, positions, _ = design
    block = cost_profile(256 * wm.SAMPLE_MAX - total if bright else total, positions)
    costs = []
    running = 0
    for position in range(wm.POSITIONS):
        row, half = position >> 1, position & 1
        for value in block[row][8 * half:8 * half + 8]:
            running += wm.SAMPLE_MAX - value if bright else value
        costs.append(running)
    return costs


class DesignedModel(wm.BlockModel):
    """The model with running costs taken from the designs, so that a placement is judged without its scene."""

    def __init__(self, weights, slots, **settings):
        super().__init__(None, weights, **settings)
        self.profiles = {slot: design_costs(design) for design, slot in slots.items()}

    def costs(self, cand):
        return self.profiles[(cand.x0, cand.y0)]


def place_margin_rounds(rng, weights, plan, grids):
    slots, stream, margins, outcomes = {}, [], {}, []
    for tag, (margin, ctx, first_block, round_block, pairs) in enumerate(plan):
        for _ in range(1000):
            trial_slots = dict(slots)
            free = [[slot for slot in grid if slot not in trial_slots.values()] for grid in grids]
            for design, _ in pairs:
                if design not in trial_slots:
                    trial_slots[design] = free[design[0]].pop(rng.randrange(len(free[design[0]])))
            x1 = rng.randrange(MARGIN_SPLIT, 177) if pairs[0][0][0] else rng.randrange(MARGIN_SPLIT - 15)
            reference = (x1, rng.randrange(113))
            vectors = [trial_slots[design] + reference for design, _ in pairs]
            trial = stream + make_round(vectors, ctx, first_block, 0x60 + tag, round_block)
            trial_margins = dict(margins)
            if margin is not None:
                trial_margins[len(stream)] = margin
            trace = DesignedModel(weights, trial_slots, revision="margin").run(trial, margins=trial_margins)
            want = outcomes + [position for _, position in pairs]
            if not sum(trace.refusals) and [pair.drop_position for pair in trace.pairs] == want:
                slots, stream, margins, outcomes = trial_slots, trial, trial_margins, want
                break
        else:
            return None
    return slots, stream, margins, outcomes


def margin_case():
    rng = random.Random(0x57504507)
    weights = wm.Weights()
    best, later = 2048, 2028
    serial = itertools.count()
    grey = lambda total, positions=wm.POSITIONS: (0, total, positions, next(serial))
    bright = lambda total: (1, total, wm.POSITIONS, next(serial))
    largest = 256 * wm.SAMPLE_MAX
    done = None
    block, observer, bright_block = (0, 0, 0), (1, 0, 0), (1, 1, 1)

    # Each round: the MARGIN written before it (None for no write), context, first_block, block, and its
    # pairs, each with the position at which it must be dropped or None where it completes. Every pair has
    # a block of the window to itself, and one designed over 12 positions reaches its cost at position 11.
    # The lone rounds of context 1 are taken as soon as a drop frees an engine, so their timing shows the
    # cycle of that drop.
    plan = [
        (None, 0, 1, block, [(grey(best), done), (grey(best + 52), done)]),
        (None, 0, 0, block, [(grey(best), done), (grey(best + 1, 12), 11), (grey(best + 40), 31),
                             (grey(best), done)]),
        (None, 1, 1, observer, [(bright(259000), done)]),
        (5, 0, 0, block, [(grey(best + 40), done), (grey(best + 80, 12), done), (grey(best + 81, 12), 11),
                          (grey(best), done)]),
        (None, 1, 1, observer, [(bright(259100), done)]),
        (None, 0, 0, block, [(grey(later), done), (grey(later, 4), done), (grey(later + 50), done)]),
        (255, 1, 1, bright_block, [(bright(261000), done), (bright(261500), done), (bright(260800), done),
                                   (bright(largest), done)]),
        (None, 1, 0, bright_block, [(bright(largest), done), (bright(260000), done)]),
        (None, 0, 0, block, [(grey(later + 4080), done), (grey(later + 4081, 12), 11)]),
        (0, 0, 0, block, [(grey(later + 1), 31), (grey(later), done)]),
        (1, 0, 0, block, [(grey(later + 40), 31), (grey(later + 16, 12), done), (grey(later + 17, 12), 11)]),
        (None, 1, 1, observer, [(bright(259200), done)]),
    ]

    # Rounds are placed one at a time, each on free block positions and with one L1 vector for the round,
    # drawn until the stream so far meets no refused read. Where a round finds none, the placement starts
    # again.
    grids = ([(x, y) for x in range(0, MARGIN_SPLIT - 15, 16) for y in range(0, 113, 16)],
             [(x, y) for x in range(MARGIN_SPLIT, 177, 16) for y in range(0, 113, 16)])
    for _ in range(20):
        placed = place_margin_rounds(rng, weights, plan, grids)
        if placed:
            break
    else:
        sys.exit("margin: no placement without refused reads")
    slots, stream, margins, outcomes = placed

    windows, ctus = margin_scene(slots)
    words = set()
    for _, cand in stream:
        words |= wm.pair_words(cand)
    beats = wm.fill_beats(windows, ctus, words)
    last_margin = margins[max(margins)]
    trace, buffers = write_candidate_case("margin", beats, weights, stream, revision="margin", margins=margins,
                                          regs=[(ADDR_DENOM, last_margin << 8)])
    assert [pair.drop_position for pair in trace.pairs] == outcomes

    # The base design takes no MARGIN, so the same stream with the margin left at 0 must come out otherwise.
    unchanged = wm.BlockModel(buffers, weights, revision="margin").run(stream)
    assert [r.completed for r in unchanged.rounds] != [r.completed for r in trace.rounds]
    for rnd, other in zip(trace.rounds, unchanged.rounds):
        states = ["done" if p.finished is not None else f"drop@{p.drop_position}" for p in rnd.pairs]
        print(f"margin: ctx {rnd.ctx} tag {rnd.last.cand.tag:#04x} MARGIN {rnd.margin} costs "
              f"{[p.cost for p in rnd.pairs]} {states} best {rnd.best[0]} completed {rnd.completed} "
              f"range {rnd.completed_range()}, {other.completed} with MARGIN 0")


# Rotating grant: one conflict under every lead, and the cost of every pair

def rotate_case():
    rng = random.Random(0x57504505)
    scene = Scene(rng)
    weights = wm.Weights()
    beats = wm.fill_beats(scene.windows, scene.ctus)
    buffers = wm.Buffers()
    buffers.apply(beats)
    model = wm.BlockModel(buffers, weights)

    # A round of four on rows four or eight apart, in which every engine meets others in a bank. With
    # engine k first in line, engine k is never refused, and under the fixed order engines 1 to 3 all are.
    # Each lead gives the round its own latency or completed count, so the ports show which one was in force.
    block = (1, 2, 1)
    found = None
    for _ in range(20000):
        x0, y0, x1, y1 = rng.randrange(20, 150), rng.randrange(0, 80), rng.randrange(20, 150), rng.randrange(0, 80)
        rows = [[0] + [rng.choice((0, 4, 8)) for _ in range(3)] for _ in range(2)]
        vectors = [(x0 + rng.randint(-1, 1), y0 + a, x1 + rng.randint(-1, 1), y1 + b) for a, b in zip(*rows)]
        if len(set(vectors)) < wm.ENGINES:
            continue
        stream = make_round(vectors, 0, 1, 0x70, block)
        runs = [wm.BlockModel(buffers, weights, priority=rotating(k)).run(stream) for k in range(wm.ENGINES)]
        if any(run.pairs[k].refusals for k, run in enumerate(runs)):
            continue
        if not all(runs[0].pairs[k].refusals for k in range(1, wm.ENGINES)):
            continue
        seen = {(run.rounds[0].present - run.pairs[0].accept, run.rounds[0].completed) for run in runs}
        if len(seen) == wm.ENGINES:
            found = vectors
            break
    assert found, "rotate: no round that each lead ends otherwise"
    turns = []
    for number in range(2 * wm.ENGINES):
        turns += make_round(found, 0, 1, 0x70 + number, block)

    # Lone pairs of the two contexts in turn, each a new block, so the cost of every pair leaves on res_.
    # Under the rotation both engines lose some of their conflicts.
    lone = None
    for _ in range(5000):
        center = (rng.randrange(30, 140), rng.randrange(10, 90), rng.randrange(30, 140), rng.randrange(10, 90))
        stream = []
        for number in range(8):
            vector = legal(tuple(v + rng.choice((-24, -12, 0, 12, 24)) + rng.randint(-2, 2) if i % 2 == 0
                                 else v + rng.randint(-6, 6) for i, v in enumerate(center)))
            stream += make_round([vector], number % 2, 1, 0x80 + number,
                                 (number % 2, rng.randrange(4), rng.randrange(4)))
        trial = wm.BlockModel(buffers, weights, revision="b0").run(stream)
        losers = [pair.engine for pair in trial.pairs if pair.refusals]
        if {0, 1} <= set(losers) and min(losers.count(0), losers.count(1)) >= 2:
            lone = stream
            break
    assert lone, "rotate: no lone pairs that both engines hold up"
    lone[0] = (96, lone[0][1])

    stream = turns + lone
    words = set()
    for _, cand in stream:
        words |= wm.pair_words(cand)
    trace, _ = write_candidate_case("rotate", wm.fill_beats(scene.windows, scene.ctus, words), weights, stream,
                                    revision="b0")
    fixed = model.run(stream)
    assert same_results(trace, fixed)
    assert wm.summarize(trace) != wm.summarize(fixed)
    for number, rnd in enumerate(trace.rounds[:2 * wm.ENGINES]):
        lead = number % wm.ENGINES
        assert [pair.engine for pair in rnd.pairs] == list(range(wm.ENGINES)) and not rnd.pairs[lead].refusals
    for number, (rnd, other) in enumerate(zip(trace.rounds, fixed.rounds)):
        print(f"rotate: round {number} ctx {rnd.ctx} engines {[p.engine for p in rnd.pairs]} lead "
              f"{trace.leads[rnd.pairs[0].grants[0]]}, refused {[p.refusals for p in rnd.pairs]} "
              f"(fixed order {[p.refusals for p in other.pairs]}), latency {rnd.present - rnd.pairs[0].accept} "
              f"({other.present - other.pairs[0].accept}), completed {rnd.completed} ({other.completed}), "
              f"cost {rnd.best[0]}")


# Refusals: rounds whose last pair alone is refused on window banks

def refusals_case():
    rng = random.Random(0x57504508)
    scene = Scene(rng)
    weights = wm.Weights()
    beats = wm.fill_beats(scene.windows, scene.ctus)
    buffers = wm.Buffers()
    buffers.apply(beats)
    model = wm.BlockModel(buffers, weights)

    # A round on the lower engines and, two cycles after its last candidate, a lone pair of the other
    # context on the next engine. The lone pair reads the same window columns four or eight rows away,
    # so it meets the round in one bank at different addresses and is refused. Its block lies in the
    # other CTU buffer, so no CTU read clashes and every refusal is a window one. With `lone` false
    # the round stands alone, its pairs rows four apart, and its own last pair is refused. Either way
    # only the last pair of each round is refused, the pairs come by falling cost so all complete and
    # the refused one holds the best, and a wrong word in a repeated read shows in the result.
    def refused_rounds(size, lone, least, tag):
        for _ in range(20000):
            block = (0, rng.randrange(4), rng.randrange(4))
            x0, x1 = rng.randrange(20, 150), rng.randrange(20, 150)
            y0, y1 = rng.randrange(8, 90), rng.randrange(8, 90)
            if lone:
                vectors = [legal((x0 + rng.randint(-1, 1), y0 + rng.randint(-1, 1), x1 + rng.randint(-1, 1),
                                  y1 + rng.randint(-1, 1))) for _ in range(size)]
            else:
                vectors = [legal((x0, y0 + rng.choice((0, 4, 8)), x1, y1 + rng.choice((0, 4, 8))))
                           for _ in range(size)]
            costs = [model.costs(wm.Candidate(*v, 0, 0, *block))[-1] for v in vectors]
            if len(set(vectors)) < size or len(set(costs)) < size:
                continue
            vectors = [v for _, v in sorted(zip(costs, vectors), key=lambda entry: -entry[0])]
            stream = make_round(vectors, 0, 1, tag, block, gaps=[96] + [0] * (size - 1))
            if lone:
                other = legal((x0 + rng.choice((0, 12, -12)), y0 + rng.choice((-8, -4, 4, 8)),
                               x1 + rng.choice((0, 12, -12)), y1 + rng.choice((-8, -4, 4, 8))))
                stream += make_round([other], 1, 1, tag + 1, (1, rng.randrange(4), rng.randrange(4)))
            trial = model.run(stream)
            if trial.ctu_clashes or any(rnd.completed != rnd.size for rnd in trial.rounds):
                continue
            refused = [[pair.refusals for pair in rnd.pairs] for rnd in trial.rounds]
            if all(sum(counts[:-1]) == 0 for counts in refused) and refused[-1][-1] >= least:
                return stream
        sys.exit(f"refusals: no round of {size} with {least} refused cycles on its last pair alone")

    stream = refused_rounds(3, True, 20, 0x60) + refused_rounds(1, True, 4, 0x62) + refused_rounds(2, False, 1, 0x64)

    trace, _ = write_candidate_case("refusals", beats, weights, stream)
    write_hex(CASES / "refusals", "refused.hex", 4,
              [pair.refusals for pair in sorted(trace.pairs, key=lambda pair: pair.index)])
    assert not trace.ctu_clashes
    for rnd in trace.rounds:
        refused = [pair.refusals for pair in rnd.pairs]
        assert wm.back_to_back(rnd) and rnd.completed == rnd.size and rnd.best[2] is rnd.last
        assert sum(refused[:-1]) == 0 and rnd.present - rnd.pairs[0].accept == 44 + rnd.size + refused[-1]
        print(f"refusals: ctx {rnd.ctx} round tag {rnd.last.cand.tag:#04x} of {rnd.size} on engines "
              f"{[pair.engine for pair in rnd.pairs]}, refused cycles per pair {refused}, "
              f"latency {rnd.present - rnd.pairs[0].accept}")


# Handover: a pair dropped while the next pair waits on its engine

def handover_case():
    rng = random.Random(0x57504509)
    scene = Scene(rng)
    weights = wm.Weights()
    beats = wm.fill_beats(scene.windows, scene.ctus)
    buffers = wm.Buffers()
    buffers.apply(beats)
    model = wm.BlockModel(buffers, weights)

    def costs(vector, block):
        return model.costs(wm.Candidate(*vector, 0, 0, *block))

    def near(block, spread):
        return shifted(Scene.truth(block), tuple(rng.randint(-spread, spread) for _ in range(4)))

    # A round of four on engines 0 to 3 keeps all engines busy, and the pair on engine 0 crosses the
    # block's best at position 22. A lone pair of the other context waits at the port until engine 0
    # is free within no cycle, so it sits in that engine's next-pair register when the drop arrives
    # in the cycle of the last position, and it starts from the drop and not from the last grant. Its
    # L1 run needs a second word at position 0, and its cost is the round's result.
    block = (0, 2, 1)
    lone_block = (1, 1, 2)
    found = None
    for _ in range(20000):
        opening = near(block, 1)
        best = costs(opening, block)[-1]
        dropping = near(block, rng.randint(2, 8))
        running = costs(dropping, block)
        if not running[21] <= best < running[22]:
            continue
        others = {near(block, 2) for _ in range(40)} - {opening, dropping}
        others = [vector for vector in sorted(others) if costs(vector, block)[-1] <= best][:3]
        lone = near(lone_block, 3)
        if len(others) < 3 or lone[2] % wm.WORD_SAMPLES <= 4:
            continue
        stream = (make_round([opening], 1, 1, 0x70, block) + make_round([dropping] + others, 1, 0, 0x71, block)
                  + make_round([lone], 0, 1, 0x72, lone_block))
        trace = model.run(stream)
        held, waiting = trace.pairs[1], trace.pairs[5]
        cycle = held.dropped
        if (held.engine == 0 and waiting.engine == 0 and cycle is not None and held.drop_position == 22
                and waiting.accept + 2 <= cycle and sum(grant < cycle for grant in held.grants) < wm.POSITIONS
                and waiting.grants[0] == cycle + 1):
            found = stream
            break
    assert found, "no pair dropped while the next pair waits on its engine"
    trace, _ = write_candidate_case("handover", beats, weights, found)
    held, waiting = trace.pairs[1], trace.pairs[5]
    base = trace.pairs[0].accept
    print(f"handover: pair 1 dropped at position {held.drop_position} in cycle {held.dropped - base}, pair 5 "
          f"accepted in {waiting.accept - base} and granted from {waiting.grants[0] - base}, both on engine 0")


# Push tie: results of both contexts pushed in one cycle

def push_tie_case():
    rng = random.Random(0x5750450A)
    scene = Scene(rng)
    weights = wm.Weights()

    # Both windows alike, row 1 a copy of row 0 and row 2 unlike row 1 in samples 0 to 7. Block (0, 0) of
    # CTU buffer 0 is rows 0 to 15 of the window at x = 0, so the pair ((0,0),(0,0)) costs 0 and the pair
    # ((0,1),(0,1)) costs 0 up to position 1 and more from position 2.
    window = [row[:] for row in scene.windows[0]]
    window[1] = window[0][:]
    window[2][0:8] = [s + 64 if s < 512 else s - 64 for s in window[1][0:8]]
    windows = [window, [row[:] for row in window]]
    ctus = [[row[:] for row in ctu] for ctu in scene.ctus]
    for i in range(16):
        ctus[0][i][0:16] = window[i][0:16]

    # Rounds A and B open a block on each context, and C on context 0 follows B at once. With A's best of 0
    # as its threshold, C is dropped at position 2 and pushes its result in the cycle in which B pushes.
    block = (0, 0, 0)
    stream = (make_round([(0, 0, 0, 0)] * 4, 0, 1, 0xA0, block) + make_round([(0, 0, 0, 0)] * 4, 1, 1, 0xA1, block)
              + make_round([(0, 1, 0, 1)], 0, 0, 0xA2, block))
    words = set()
    for _, cand in stream:
        words |= wm.pair_words(cand)
    trace, _ = write_candidate_case("push_tie", wm.fill_beats(windows, ctus, words), weights, stream)

    first, second, late = trace.rounds
    base = trace.pairs[0].accept
    assert [pair.accept - base for pair in first.pairs] == [0, 1, 2, 3]
    assert [pair.accept - base for pair in second.pairs] == [32, 33, 34, 35]
    assert not sum(trace.refusals) and late.pairs[0].drop_position == 2 and first.best[0] == 0
    assert late.ready == second.ready and late.present == second.present + 1
    assert second.present - second.pairs[0].accept == 48
    print(f"push_tie: C accepted in cycle {late.pairs[0].accept - base} and dropped at position 2, B and C ready "
          f"in cycle {second.ready - base}, B presented in {second.present - base} and C in {late.present - base}")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    workload_case()
    conflicts_case()
    order_case()
    contexts_case()
    weights_cases()
    stats_small_case()
    mid = stats_mid_case()
    margin_case()
    rotate_case()
    refusals_case()
    handover_case()
    push_tie_case()
    solve_overlap_case(mid)
    total = sum(path.stat().st_size for path in CASES.rglob("*.hex"))
    print(f"case files: {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
