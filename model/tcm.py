# Bit-exact reference model of the Oyonnax-TCM transmitter, channel and receiver

import random

STATES = 16
METRIC_MODULUS = 1 << 17
# A branch metric is at most 4 x 63^2; any state is reached from any other in
# three steps, so the state metrics spread by at most three branch metrics.
BRANCH_METRIC_MAX = 4 * 63 * 63
METRIC_SPREAD_MAX = 3 * BRANCH_METRIC_MAX
WINDOW_STEPS = 64
WINDOW_LIMIT = (1 << 20) - 1
SLIP_WINDOWS = 4
SLIP_BAD_WINDOWS = 3
MERGE_DEPTH = 64
BLOCK_STEPS = 96
UPDATE_DELAY = 5
FIRST_TAP = 7
TAP_FRACTION = 6
SYNC_THRESHOLD = 48


class Mode:
    def __init__(self, size):
        if size == 128:
            self.outer, self.corner, self.gain, self.shift, self.index_bits = 11, 7, 16, 2, 5
        elif size == 512:
            self.outer, self.corner, self.gain, self.shift, self.index_bits = 23, 15, 8, 1, 7
        else:
            raise ValueError(f"no {size}-QAM mode")
        self.size = size
        self.step_bits = 3 + 2 * self.index_bits

        # point tables by subset label and index
        self.points = [[None] * (1 << self.index_bits) for _ in range(4)]
        for t in range(4):
            alpha, beta = label_cosets(t)
            for x_q in self.members(beta):
                for x_i in self.members(alpha):
                    if abs(x_i) > self.corner and abs(x_q) > self.corner:
                        continue
                    self.points[t][self.point_index(x_i, x_q)] = (x_i, x_q)

    def members(self, alpha):
        return [x for x in range(-self.outer, self.outer + 1, 2) if coset(x) == alpha]

    def ordinal(self, x):
        return (x + self.outer - 2 * coset(x)) // 4

    def point_index(self, x_i, x_q):
        n_i = self.ordinal(x_i)
        n_q = self.ordinal(x_q)
        if self.size == 128:
            if n_q == 0:
                return n_i - 1
            if n_q <= 4:
                return 4 + 6 * (n_q - 1) + n_i
            return 28 + n_i - 1
        if n_q <= 1:
            return 8 * n_q + n_i - 2
        if n_q <= 9:
            return 16 + 12 * (n_q - 2) + n_i
        return 112 + 8 * (n_q - 10) + n_i - 2


def coset(x):
    return ((x - 1) // 2) % 2


def label_cosets(t):
    beta = t >> 1
    alpha = (t & 1) ^ beta
    return alpha, beta


def pair_labels(k, u):
    first = 2 * u + (k >> 2)
    second = (((k & 3) - (k >> 2)) % 4) ^ (2 * u)
    return first, second


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sign(value):
    return -1 if value < 0 else 1


def sign_or_zero(value):
    return (value > 0) - (value < 0)


# trellis

def encoder_next(state, y1, y2):
    r1 = state & 1
    r2 = (state >> 1) & 1
    r3 = (state >> 2) & 1
    r4 = (state >> 3) & 1
    return (r1 << 3) | ((r4 ^ y2) << 2) | ((r3 ^ y1) << 1) | r2


def predecessor(state, branch):
    y2 = branch >> 1
    y1 = branch & 1
    r4 = ((state >> 2) & 1) ^ y2
    r3 = ((state >> 1) & 1) ^ y1
    return (r4 << 3) | (r3 << 2) | ((state & 1) << 1) | (state >> 3)


def branch_subset(state, branch):
    return 2 * branch + (state >> 3)


def metric_less(a, b):
    return ((a - b) % METRIC_MODULUS) >> 16 == 1


class MetricBoundError(AssertionError):
    pass


def exact_acs(exact_metrics, branch_metrics, state_metrics, decisions):
    """The same step on unbounded metrics, which must take the modular step's decisions and give its
    metrics modulo 2^17, with the spreads within their bounds."""
    new_metrics = []
    for state in range(STATES):
        candidates = [exact_metrics[predecessor(state, b)] + branch_metrics[branch_subset(state, b)]
                      for b in range(4)]
        spread = max(candidates) - min(candidates)
        if spread > METRIC_SPREAD_MAX + BRANCH_METRIC_MAX:
            raise MetricBoundError(f"state {state}: candidates spread by {spread}")
        low = 1 if candidates[1] < candidates[0] else 0
        high = 3 if candidates[3] < candidates[2] else 2
        chosen = high if candidates[high] < candidates[low] else low
        if chosen != (decisions >> (2 * state)) & 3:
            raise MetricBoundError(f"state {state}: modular decision {(decisions >> (2 * state)) & 3}, exact {chosen}")
        new_metrics.append(candidates[chosen])
    if any(exact % METRIC_MODULUS != metric for exact, metric in zip(new_metrics, state_metrics)):
        raise MetricBoundError("modular metrics differ from the exact ones")
    spread = max(new_metrics) - min(new_metrics)
    if spread > METRIC_SPREAD_MAX:
        raise MetricBoundError(f"state metrics spread by {spread}")
    return new_metrics


# transmitter

def random_words(count, mode, generator):
    words = []
    for _ in range(count):
        words.append(int(generator.random() * (1 << mode.step_bits)))
    return words


def transmit(words, mode):
    state = 0
    previous_y = 0
    symbols = []
    for word in words:
        x = word & 3
        u = (word >> 2) & 1
        index_mask = (1 << mode.index_bits) - 1
        index1 = (word >> 3) & index_mask
        index2 = (word >> (3 + mode.index_bits)) & index_mask

        # differential coding and subset
        y = (previous_y + x) % 4
        previous_y = y
        y2 = y >> 1
        y1 = y & 1
        k = 4 * y2 + 2 * y1 + (state & 1)
        first, second = pair_labels(k, u)

        symbols.append(mode.points[first][index1])
        symbols.append(mode.points[second][index2])
        state = encoder_next(state, y1, y2)
    return symbols


# channel

class Channel:
    # Taps are complex postcursor gains in 1/1024, noise sigma is per dimension in 1/16 input unit.
    def __init__(self, mode, taps, sigma, seed):
        self.mode = mode
        self.taps = taps
        self.sigma = sigma
        self.generator = random.Random(seed)

    def normal(self):
        # Irwin-Hall sum of twelve uniforms keeps the noise in integers and the same on every host.
        total = 0
        for _ in range(12):
            total += int(self.generator.random() * 65536)
        return total - 6 * 65536

    def run(self, symbols):
        gain = self.mode.gain
        received = []
        for n, (x_i, x_q) in enumerate(symbols):
            sample_i = 1024 * gain * x_i
            sample_q = 1024 * gain * x_q

            # postcursors
            for delay, (h_re, h_im) in self.taps.items():
                if n - delay < 0:
                    continue
                d_i, d_q = symbols[n - delay]
                sample_i += gain * (h_re * d_i - h_im * d_q)
                sample_q += gain * (h_re * d_q + h_im * d_i)

            # noise and quantizer
            sample_i += (self.sigma * 64 * self.normal()) // 65536
            sample_q += (self.sigma * 64 * self.normal()) // 65536
            received.append((saturate((sample_i + 512) >> 10, 9), saturate((sample_q + 512) >> 10, 9)))
        return received


# receiver units

class Dfe:
    def __init__(self, mode, tap_count, adapt):
        self.mode = mode
        self.adapt = adapt
        self.taps = [(0, 0)] * tap_count
        self.decisions = []
        self.updates = []

    def decision(self, n):
        return self.decisions[n] if n >= 0 else (0, 0)

    def begin_step(self, step):
        if step < UPDATE_DELAY or not self.adapt:
            return
        update = self.updates[step - UPDATE_DELAY]
        self.taps = [(saturate(c_re + d_re, 12 + TAP_FRACTION), saturate(c_im + d_im, 12 + TAP_FRACTION))
                     for (c_re, c_im), (d_re, d_im) in zip(self.taps, update)]

    def equalize(self, n, sample):
        acc_re = 16 * sample[0]
        acc_im = 16 * sample[1]
        for index, (tap_re, tap_im) in enumerate(self.taps):
            c_re = tap_re >> TAP_FRACTION
            c_im = tap_im >> TAP_FRACTION
            d_re, d_im = self.decision(n - FIRST_TAP - index)
            acc_re -= c_re * d_re - c_im * d_im
            acc_im -= c_re * d_im + c_im * d_re
        return saturate(acc_re >> 4, 10), saturate(acc_im >> 4, 10)

    def end_step(self, step, equalized, decided):
        self.decisions.extend(decided)
        gain = self.mode.gain
        update = []
        for index in range(len(self.taps)):
            delta_re = 0
            delta_im = 0
            for offset in range(2):
                n = 2 * step + offset
                error_re = sign(equalized[offset][0] - gain * decided[offset][0])
                error_im = sign(equalized[offset][1] - gain * decided[offset][1])
                d_re, d_im = self.decision(n - FIRST_TAP - index)
                delta_re += error_re * sign_or_zero(d_re) + error_im * sign_or_zero(d_im)
                delta_im += error_im * sign_or_zero(d_re) - error_re * sign_or_zero(d_im)
            update.append((delta_re, delta_im))
        self.updates.append(update)


def slice_dimension(z, alpha, mode):
    c = 2 * alpha + 1
    gain = mode.gain
    x = 4 * ((z - c * gain + 2 * gain) // (4 * gain)) + c
    lowest = -mode.outer if coset(-mode.outer) == alpha else -mode.outer + 2
    highest = mode.outer if coset(mode.outer) == alpha else mode.outer - 2
    return max(lowest, min(highest, x))


def dimension_metric(z, x, mode):
    return min(abs(z - mode.gain * x) >> mode.shift, 63) ** 2


def corner_member(x, alpha, mode):
    limit = mode.corner if coset(mode.corner) == alpha else mode.corner - 2
    if x > 0:
        return limit
    return -mode.corner if coset(-mode.corner) == alpha else -mode.corner + 2


def slice_subset(sample, t, mode):
    alpha, beta = label_cosets(t)
    x_i = slice_dimension(sample[0], alpha, mode)
    x_q = slice_dimension(sample[1], beta, mode)
    metric_i = dimension_metric(sample[0], x_i, mode)
    metric_q = dimension_metric(sample[1], x_q, mode)

    # removed corner
    if abs(x_i) > mode.corner and abs(x_q) > mode.corner:
        other_i = corner_member(x_i, alpha, mode)
        other_q = corner_member(x_q, beta, mode)
        other_metric_i = dimension_metric(sample[0], other_i, mode)
        other_metric_q = dimension_metric(sample[1], other_q, mode)
        if other_metric_i + metric_q <= metric_i + other_metric_q:
            x_i, metric_i = other_i, other_metric_i
        else:
            x_q, metric_q = other_q, other_metric_q
    return metric_i + metric_q, x_i, x_q


def bmu(first, second, mode):
    sliced_first = [slice_subset(first, t, mode) for t in range(4)]
    sliced_second = [slice_subset(second, t, mode) for t in range(4)]
    metrics = []
    points = []
    uncoded = []
    for k in range(8):
        sums = []
        for u in range(2):
            t1, t2 = pair_labels(k, u)
            sums.append(sliced_first[t1][0] + sliced_second[t2][0])
        u = 1 if sums[1] < sums[0] else 0
        t1, t2 = pair_labels(k, u)
        _, x1_i, x1_q = sliced_first[t1]
        _, x2_i, x2_q = sliced_second[t2]
        index1 = mode.point_index(x1_i, x1_q)
        index2 = mode.point_index(x2_i, x2_q)
        metrics.append(sums[u])
        points.append(((x1_i, x1_q), (x2_i, x2_q)))
        uncoded.append((index2 << 8) | (index1 << 1) | u)
    return metrics, points, uncoded


def acs(state_metrics, branch_metrics):
    new_metrics = []
    decisions = 0
    for state in range(STATES):
        candidates = [(state_metrics[predecessor(state, b)] + branch_metrics[branch_subset(state, b)]) % METRIC_MODULUS
                      for b in range(4)]
        low = 1 if metric_less(candidates[1], candidates[0]) else 0
        high = 3 if metric_less(candidates[3], candidates[2]) else 2
        chosen = high if metric_less(candidates[high], candidates[low]) else low
        new_metrics.append(candidates[chosen])
        decisions |= chosen << (2 * state)
    return new_metrics, decisions


def best_state(state_metrics, decisions, points):
    best = 0
    for state in range(1, STATES):
        if metric_less(state_metrics[state], state_metrics[best]):
            best = state
    k = branch_subset(best, (decisions >> (2 * best)) & 3)
    return best, state_metrics[best], k, points[k]


def traceback(decision_words, last_step, start_state, length):
    # Returns the 4D subsets of steps last_step down to last_step - length + 1.
    state = start_state
    subsets = []
    for step in range(last_step, last_step - length, -1):
        branch = (decision_words[step] >> (2 * state)) & 3
        subsets.append(branch_subset(state, branch))
        state = predecessor(state, branch)
    return subsets


def decode_block(decision_words, uncoded_words, last_step, start_state, depth, block, demapper):
    subsets = traceback(decision_words, last_step, start_state, depth + block)
    first_step = last_step - depth - block + 1
    words = []
    for offset in range(block):
        k = subsets[-1 - offset]
        words.append(demapper.map(k, uncoded_words[first_step + offset][k]))
    return words


class Demapper:
    def __init__(self, mode):
        self.mode = mode
        self.previous_y = 0

    def map(self, k, uncoded):
        y = k >> 1
        x = (y - self.previous_y) % 4
        self.previous_y = y
        index1 = (uncoded >> 1) & 0x7F
        index2 = (uncoded >> 8) & 0x7F
        return x | ((uncoded & 1) << 2) | (index1 << 3) | (index2 << (3 + self.mode.index_bits))


class SyncMonitor:
    def __init__(self, threshold, slip_enable):
        self.threshold = threshold
        self.slip_enable = slip_enable
        self.previous_best = 0
        self.total = 0
        self.count = 0
        self.history = []
        self.sync_bad = False
        self.window_sums = []

    def step(self, best_metric):
        self.total = min(self.total + (best_metric - self.previous_best) % METRIC_MODULUS, WINDOW_LIMIT)
        self.previous_best = best_metric
        self.count += 1
        if self.count < WINDOW_STEPS:
            return False

        # window end
        self.window_sums.append(self.total)
        self.sync_bad = self.total > 16 * self.threshold
        self.history = (self.history + [self.sync_bad])[-SLIP_WINDOWS:]
        self.total = 0
        self.count = 0
        if sum(self.history) >= SLIP_BAD_WINDOWS and self.slip_enable:
            self.history = []
            return True
        return False


# receiver

class Receiver:
    def __init__(self, mode, tap_count=5, adapt=True, threshold=SYNC_THRESHOLD, slip_enable=False,
                 depth=MERGE_DEPTH, block=BLOCK_STEPS, record=False):
        self.mode = mode
        self.dfe = Dfe(mode, tap_count, adapt)
        self.monitor = SyncMonitor(threshold, slip_enable)
        self.demapper = Demapper(mode)
        self.depth = depth
        self.block = block
        self.state_metrics = [0] * STATES
        self.exact_metrics = [0] * STATES
        self.decision_words = []
        self.uncoded_words = []
        self.best_states = []
        self.tentative_subsets = []
        self.output = []
        self.slip_steps = []
        self.records = [] if record else None

    def step(self, step, first, second):
        self.dfe.begin_step(step)
        taps = list(self.dfe.taps)
        y_first = self.dfe.equalize(2 * step, first)
        y_second = self.dfe.equalize(2 * step + 1, second)

        branch_metrics, points, uncoded = bmu(y_first, y_second, self.mode)
        self.state_metrics, decisions = acs(self.state_metrics, branch_metrics)
        self.exact_metrics = exact_acs(self.exact_metrics, branch_metrics, self.state_metrics, decisions)
        best, best_metric, k, decided = best_state(self.state_metrics, decisions, points)
        if best != self.exact_metrics.index(min(self.exact_metrics)):
            raise MetricBoundError(f"step {step}: best state {best}, exact {self.exact_metrics.index(min(self.exact_metrics))}")
        self.dfe.end_step(step, (y_first, y_second), decided)

        self.decision_words.append(decisions)
        self.uncoded_words.append(uncoded)
        self.best_states.append(best)
        self.tentative_subsets.append(k)
        slip = self.monitor.step(best_metric)
        if slip:
            self.slip_steps.append(step)

        # block traceback
        if step >= self.depth + self.block - 1 and (step - self.depth + 1) % self.block == 0:
            self.output.extend(decode_block(self.decision_words, self.uncoded_words, step, best,
                                            self.depth, self.block, self.demapper))

        if self.records is not None:
            self.records.append(dict(step=step, received=(first, second), taps=taps,
                                     equalized=(y_first, y_second), branch_metrics=branch_metrics, uncoded=uncoded,
                                     state_metrics=list(self.state_metrics), decisions=decisions,
                                     best=best, best_metric=best_metric, subset=k, tentative=decided,
                                     window_sum=self.monitor.total, sync_bad=self.monitor.sync_bad,
                                     slip=slip))
        return slip

    def run(self, samples):
        # A slip drops the next input symbol, as the chip's FIFO does with its next release.
        position = 0
        step = 0
        while position + 1 < len(samples):
            slip = self.step(step, samples[position], samples[position + 1])
            position += 3 if slip else 2
            step += 1
        return self.output


def emitted_steps(steps, depth=MERGE_DEPTH, block=BLOCK_STEPS):
    return max(0, (steps - depth) // block) * block
