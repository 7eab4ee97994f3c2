"""Bit-exact reference model of the Invermere-ME refinement.

The performance fields of result beat 1 (step_cycles, loop_cycles and
tail_cycles) depend on the pipeline and are left at zero.
"""

from dataclasses import dataclass, field

WINDOW_WIDTH = 128
WINDOW_HEIGHT = 64
NOT_REFINED_COST = 0xFFFFFF

# neighbour offsets in raster order
NEIGHBOURS = [(-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def size_of_code(code):
    return 8 << min(code, 2)


@dataclass
class Window:
    samples: list = field(default_factory=lambda: [
        [[0] * WINDOW_WIDTH for _ in range(WINDOW_HEIGHT)] for _ in range(2)])

    def fill_beats(self):
        """Yield (win_addr, win_data) for the 512 beats of the window."""
        for lst in range(2):
            for row in range(WINDOW_HEIGHT):
                for segment in range(4):
                    data = 0
                    for k in range(32):
                        data |= self.samples[lst][row][32 * segment + k] << (8 * k)
                    yield (lst << 8) | (row << 2) | segment, data


@dataclass
class Job:
    wcode: int
    hcode: int
    prec: int
    qp: int
    wlast: int
    bx: int
    by: int
    tag: int
    mv: list
    mvp: list
    current: list
    limit: int = 0

    @property
    def width(self):
        return size_of_code(self.wcode)

    @property
    def height(self):
        return size_of_code(self.hcode)

    @property
    def step_index(self):
        return min(self.prec, 4)

    @property
    def iteration_limit(self):
        """Header bits 42:40, with 0 and 5 to 7 taken as 4."""
        return self.limit if 1 <= self.limit <= 4 else 4

    def beats(self):
        """The job as 128-bit beats: two header beats, then the samples."""
        header = (self.wcode & 3) | (self.hcode & 3) << 2 | (self.prec & 7) << 4
        header |= (self.qp & 63) << 7 | (self.wlast & 1) << 13
        header |= (self.bx & 127) << 16 | (self.by & 63) << 24 | (self.tag & 255) << 32
        header |= (self.limit & 7) << 40
        vectors = [self.mv[0][0], self.mv[0][1], self.mv[1][0], self.mv[1][1]]
        for n, value in enumerate(vectors):
            header |= (value & 0xFFFF) << (64 + 16 * n)
        predictors = [self.mvp[0][0], self.mvp[0][1], self.mvp[1][0], self.mvp[1][1]]
        header1 = 0
        for n, value in enumerate(predictors):
            header1 |= (value & 0xFFFF) << (16 * n)
        samples = [s for row in self.current for s in row]
        beats = [header, header1]
        for start in range(0, len(samples), 16):
            data = 0
            for n in range(16):
                data |= samples[start + n] << (8 * n)
            beats.append(data)
        return beats


@dataclass
class Result:
    mv: list
    cost: int
    tag: int
    iterations: int
    converged: int
    outside: int

    def beats(self):
        beat0 = 0
        for n, value in enumerate([self.mv[0][0], self.mv[0][1], self.mv[1][0], self.mv[1][1]]):
            beat0 |= (value & 0xFFFF) << (16 * n)
        beat1 = (self.cost & 0xFFFFFF) | (self.tag & 255) << 24
        beat1 |= (self.iterations & 7) << 32 | (self.converged & 1) << 35 | (self.outside & 1) << 36
        return beat0, beat1


def position(job, vector):
    return 4 * job.bx + vector[0], 4 * job.by + vector[1]


def inside(qx, qy, width, height):
    ix = qx >> 2
    iy = qy >> 2
    return ix >= 0 and ix + width <= WINDOW_WIDTH - 1 and iy >= 0 and iy + height <= WINDOW_HEIGHT - 1


def predict(window, lst, qx, qy, width, height):
    ix, fx = qx >> 2, qx & 3
    iy, fy = qy >> 2, qy & 3
    rows = window.samples[lst]
    prediction = []
    for r in range(height):
        line = []
        upper = rows[iy + r]
        lower = rows[iy + r + 1]
        for c in range(width):
            h0 = (4 - fx) * upper[ix + c] + fx * upper[ix + c + 1]
            h1 = (4 - fx) * lower[ix + c] + fx * lower[ix + c + 1]
            line.append(((4 - fy) * h0 + fy * h1 + 8) >> 4)
        prediction.append(line)
    return prediction


def target(current, fixed_prediction):
    return [[2 * c - p for c, p in zip(crow, prow)] for crow, prow in zip(current, fixed_prediction)]


def sad(target_block, prediction):
    return sum(abs(t - p) for trow, prow in zip(target_block, prediction) for t, p in zip(trow, prow))


def bins(difference):
    magnitude = abs(difference)
    if magnitude == 0:
        return 1
    if magnitude == 1:
        return 3
    if magnitude == 2:
        return 4
    return 4 + 2 * ((magnitude - 2).bit_length() - 1) + 1


def rate_bits(vectors, predictors, step_index):
    total = 0
    for lst in range(2):
        for axis in range(2):
            total += bins((vectors[lst][axis] - predictors[lst][axis]) >> step_index)
    return total


def rate_cost(lam, vectors, predictors, step_index):
    return (lam * rate_bits(vectors, predictors, step_index)) >> 4


def refine(job, window, lambdas):
    """Run one job and return its Result (performance fields excluded)."""
    width, height = job.width, job.height
    k = job.step_index
    step = 1 << k
    lam = lambdas[job.qp & 63] & 0xFFFF
    vectors = [list(job.mv[0]), list(job.mv[1])]
    predictors = job.mvp

    # initial pair
    for lst in range(2):
        if not inside(*position(job, vectors[lst]), width, height):
            return Result([list(v) for v in job.mv], NOT_REFINED_COST, job.tag, 0, 0, 1)

    fixed = predict(window, 0, *position(job, vectors[0]), width, height)
    searched = predict(window, 1, *position(job, vectors[1]), width, height)
    cost = sad(target(job.current, fixed), searched) + rate_cost(lam, vectors, predictors, k)

    kept_before = False
    converged = 0
    iterations = 0
    for iteration in range(1, job.iteration_limit + 1):
        iterations = iteration
        searched_list = iteration % 2
        fixed_list = 1 - searched_list
        fixed = predict(window, fixed_list, *position(job, vectors[fixed_list]), width, height)
        target_block = target(job.current, fixed)

        best_cost = None
        best_vector = None
        for dx, dy in NEIGHBOURS:
            candidate = [vectors[searched_list][0] + dx * step, vectors[searched_list][1] + dy * step]
            qx, qy = position(job, candidate)
            if not inside(qx, qy, width, height):
                continue
            pair = [None, None]
            pair[searched_list] = candidate
            pair[fixed_list] = vectors[fixed_list]
            prediction = predict(window, searched_list, qx, qy, width, height)
            candidate_cost = sad(target_block, prediction) + rate_cost(lam, pair, predictors, k)
            if best_cost is None or candidate_cost < best_cost:
                best_cost = candidate_cost
                best_vector = candidate

        kept = best_cost is None or best_cost >= cost
        if not kept:
            vectors[searched_list] = best_vector
            cost = best_cost
        if kept and kept_before:
            converged = 1
            break
        kept_before = kept

    return Result(vectors, cost, job.tag, iterations, converged, 0)
