import numpy as np

from model.codec import CODED_BITS, INFO_BITS, PERMUTATION, SYMBOLS

INNER_WINDOW = 9
OUTER_WINDOW = 16
METRIC_INF = 1024
EXTRINSIC_MAX = 127

VALUES = np.arange(16)
A = [(VALUES >> (3 - k)) & 1 for k in range(4)]
X = [None] + [A[k] ^ A[k - 1] for k in range(1, 4)]
END_STATE = VALUES & 1


def saturate(value):
    return np.clip(value, -EXTRINSIC_MAX, EXTRINSIC_MAX)


def flag_bits(flag_words):
    words = np.asarray(flag_words, dtype=np.int64)
    return (words[:, None] >> VALUES[None, :]) & 1


def windowed_backward(step, count, window, last_init, engines, states):
    """Backward state metrics of every window.

    step(beta_next, index) gives the metrics before step index from those after it.
    Each window starts from the acquisition over the next window, which starts from
    uniform metrics, except that the last window of an engine starts from last_init.
    Returns beta[e, index] = metrics before step index (after step index - 1).
    """
    windows = -(-count // window)
    beta = np.zeros((engines, count + 1, states), dtype=np.int64)
    for e in range(engines):
        acquired = np.zeros((windows, states), dtype=np.int64)
        acquired[-1] = last_init[e]
        metric = np.zeros((windows, states), dtype=np.int64)
        metric[-1] = last_init[e]
        for position in range(window - 1, -1, -1):
            index = np.arange(windows) * window + position
            valid = index < count
            safe = np.minimum(index, count - 1)
            updated = step(e, metric, safe)
            metric = np.where(valid[:, None], updated, metric)
        acquired[:-1] = metric[1:]
        end_init = np.concatenate([acquired[:-1], [np.asarray(last_init[e])]])
        metric = end_init.copy()
        for position in range(window - 1, -1, -1):
            index = np.arange(windows) * window + position
            valid = index < count
            safe = np.minimum(index, count - 1)
            beta[e, safe[valid] + 1] = metric[valid]
            updated = step(e, metric, safe)
            metric = np.where(valid[:, None], updated, metric)
        beta[e, 0] = metric[0]
        for m in range(windows):
            end = min(count, (m + 1) * window)
            beta[e, end] = end_init[m]
    return beta


class InnerPass:
    def __init__(self, flags, weight, engines):
        self.engines = engines
        self.count = SYMBOLS // engines
        bits = flag_bits(flags).reshape(engines, self.count, 16)
        self.channel = bits * weight

    def run(self, apriori, alpha_init, beta_init):
        e_count, count = self.engines, self.count
        lam = apriori.reshape(e_count, count, 4)
        gamma = self.channel.copy()
        for k in range(1, 4):
            gamma = gamma + lam[:, :, k, None] * X[k][None, None, :]
        branch = np.empty((e_count, count, 2, 2), dtype=np.int64)
        for p in range(2):
            x0 = A[0] ^ p
            full = gamma + lam[:, :, 0, None] * x0[None, None, :]
            for q in range(2):
                branch[:, :, p, q] = full[:, :, END_STATE == q].max(axis=2)

        alpha = np.empty((e_count, count + 1, 2), dtype=np.int64)
        alpha[:, 0] = alpha_init
        for s in range(count):
            prev = alpha[:, s]
            for q in range(2):
                alpha[:, s + 1, q] = np.maximum(prev[:, 0] + branch[:, s, 0, q],
                                                prev[:, 1] + branch[:, s, 1, q])

        def step(e, beta_next, index):
            b = branch[e, index]
            return np.stack([np.maximum(b[:, p, 0] + beta_next[:, 0], b[:, p, 1] + beta_next[:, 1])
                             for p in range(2)], axis=1)

        beta = windowed_backward(step, count, INNER_WINDOW, beta_init, e_count, 2)

        a0 = alpha[:, :count, 0, None]
        a1 = alpha[:, :count, 1, None]
        beta_end = beta[:, 1:, :][:, :, END_STATE]
        tail = gamma + beta_end
        g0 = tail[:, :, A[0] == 0].max(axis=2)
        g1 = tail[:, :, A[0] == 1].max(axis=2)
        ext = np.empty((e_count, count, 4), dtype=np.int64)
        ext[:, :, 0] = (np.maximum(a0[..., 0] + g1, a1[..., 0] + g0)
                        - np.maximum(a0[..., 0] + g0, a1[..., 0] + g1))
        lam0 = lam[:, :, 0, None]
        head0 = np.maximum(a0, a1 + lam0)
        head1 = np.maximum(a0 + lam0, a1)
        total = np.where(A[0][None, None, :] == 1, head1, head0) + tail
        for k in range(1, 4):
            ext[:, :, k] = (total[:, :, X[k] == 1].max(axis=2) - total[:, :, X[k] == 0].max(axis=2)
                            - lam[:, :, k])
        ext = saturate(ext)
        return ext.reshape(-1), alpha[:, count], beta[:, 0]


OUTER_U = np.array([0, 0, 0, 0, 1, 1, 1, 1])
OUTER_A = np.array([0, 0, 1, 1, 0, 0, 1, 1])
OUTER_B = np.array([0, 1, 0, 1, 0, 1, 0, 1])
OUTER_FROM = 2 * OUTER_A + OUTER_B
OUTER_TO = 2 * OUTER_U + OUTER_A
OUTER_C0 = OUTER_U ^ OUTER_B
OUTER_C1 = OUTER_U ^ OUTER_A ^ OUTER_B


class OuterPass:
    def __init__(self, engines):
        self.engines = engines
        self.count = INFO_BITS // engines

    def run(self, apriori, alpha_init, beta_init):
        e_count, count = self.engines, self.count
        lam = apriori.reshape(e_count, count, 2)
        g = lam[:, :, 0, None] * OUTER_C0 + lam[:, :, 1, None] * OUTER_C1

        alpha = np.empty((e_count, count + 1, 4), dtype=np.int64)
        alpha[:, 0] = alpha_init
        for t in range(count):
            cand = alpha[:, t][:, OUTER_FROM] + g[:, t]
            nxt = np.empty((e_count, 4), dtype=np.int64)
            for s in range(4):
                nxt[:, s] = cand[:, OUTER_TO == s].max(axis=1)
            alpha[:, t + 1] = nxt

        def step(e, beta_next, index):
            cand = beta_next[:, OUTER_TO] + g[e, index]
            return np.stack([cand[:, OUTER_FROM == s].max(axis=1) for s in range(4)], axis=1)

        beta = windowed_backward(step, count, OUTER_WINDOW, beta_init, e_count, 4)

        total = alpha[:, :count][:, :, OUTER_FROM] + g + beta[:, 1:][:, :, OUTER_TO]

        def llr(mask):
            return total[:, :, mask == 1].max(axis=2) - total[:, :, mask == 0].max(axis=2)

        ext = np.empty((e_count, count, 2), dtype=np.int64)
        ext[:, :, 0] = saturate(llr(OUTER_C0) - lam[:, :, 0])
        ext[:, :, 1] = saturate(llr(OUTER_C1) - lam[:, :, 1])
        decisions = (llr(OUTER_U) > 0).astype(np.int64)
        return ext.reshape(-1), decisions.reshape(-1), alpha[:, count], beta[:, 0]


def decode(flag_words, slot_weight=24, iterations=6, engines=2, outer_passes=None, trace=False, boundaries=None):
    """Fixed-point decode of one codeword as the decoder computes it.

    flag_words: 3,780 detection-flag words, bit v set when data slot v had a detection.
    outer_passes: the number of iterations that the deadline allows (None: no limit).
    Returns (decisions, trace) where trace lists the extrinsic store after each pass.
    boundaries: a list that receives, for each pass, its kind and the metrics that each engine hands on,
    (kind, alpha_end, beta_start), with alpha_end and beta_start of shape (engines, states).
    """
    if engines not in (1, 2):
        raise ValueError("ENGINES must be 1 or 2")
    iterations = max(1, int(iterations) & 15)
    passes = iterations if outer_passes is None else max(1, min(iterations, outer_passes))
    flags = np.asarray(flag_words, dtype=np.int64) & 0xFFFF
    inner = InnerPass(flags, int(slot_weight) & 0xFF, engines)
    outer = OuterPass(engines)

    uniform2 = np.zeros((engines, 2), dtype=np.int64)
    uniform4 = np.zeros((engines, 4), dtype=np.int64)
    inner_alpha_end = uniform2.copy()
    inner_beta_start = uniform2.copy()
    outer_alpha_end = uniform4.copy()
    outer_beta_start = uniform4.copy()

    store = np.zeros(CODED_BITS, dtype=np.int64)
    history = []
    decisions = None
    for iteration in range(passes):
        alpha_init = np.zeros((engines, 2), dtype=np.int64)
        beta_init = np.zeros((engines, 2), dtype=np.int64)
        alpha_init[0] = [0, -METRIC_INF]
        for e in range(1, engines):
            alpha_init[e] = inner_alpha_end[e - 1]
        for e in range(engines - 1):
            beta_init[e] = inner_beta_start[e + 1]
        apriori = store[PERMUTATION] if iteration else np.zeros(CODED_BITS, dtype=np.int64)
        ext, inner_alpha_end, inner_beta_start = inner.run(apriori, alpha_init, beta_init)
        store[PERMUTATION] = ext
        if trace:
            history.append(("inner", store.copy()))
        if boundaries is not None:
            boundaries.append(("inner", inner_alpha_end.copy(), inner_beta_start.copy()))

        alpha_init = np.zeros((engines, 4), dtype=np.int64)
        beta_init = np.zeros((engines, 4), dtype=np.int64)
        alpha_init[0] = [0, -METRIC_INF, -METRIC_INF, -METRIC_INF]
        beta_init[-1] = [0, -METRIC_INF, -METRIC_INF, -METRIC_INF]
        for e in range(1, engines):
            alpha_init[e] = outer_alpha_end[e - 1]
        for e in range(engines - 1):
            beta_init[e] = outer_beta_start[e + 1]
        ext, decisions, outer_alpha_end, outer_beta_start = outer.run(store.copy(), alpha_init, beta_init)
        store = ext.copy()
        if trace:
            history.append(("outer", store.copy()))
        if boundaries is not None:
            boundaries.append(("outer", outer_alpha_end.copy(), outer_beta_start.copy()))
    return decisions, history


def decision_words(decisions):
    bits = np.zeros(237 * 32, dtype=np.int64)
    bits[:INFO_BITS] = decisions
    words = []
    for k in range(237):
        value = 0
        for i in range(32):
            value = (value << 1) | int(bits[32 * k + i])
        words.append(value)
    return words
