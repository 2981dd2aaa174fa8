"""Bit-exact reference model of the Turriff-MLSE equalizer."""

from dataclasses import dataclass, field

# CONSTANTS

GUARD = 0x474847B7B8B747B7
BLOCK = 512
DATA = 448
GUARD_LENGTH = 64
TAPS = 7
BEATS_PER_BLOCK = 64
SAMPLES_PER_BEAT = 8
DECISION_BEATS = 28
ERROR_LIMIT = 63
METRIC_MASK = 0xFFFF
ENTRIES = 12


def guard_bit(index):
    return (GUARD >> index) & 1


def guard_bits():
    return [guard_bit(i) for i in range(GUARD_LENGTH)]


def memory(states):
    if states not in (4, 8):
        raise ValueError(f"unsupported state count {states}")
    return states.bit_length() - 1


# INTEGER HELPERS

def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def symbol(bit):
    return 2 * bit - 1


# TAP REGISTERS

def tap_register(tap):
    """16-bit register value of a complex tap, I in 7:0 and Q in 15:8."""
    return to_unsigned(tap[0], 8) | (to_unsigned(tap[1], 8) << 8)


def tap_from_register(value):
    return (to_signed(value, 8), to_signed(value >> 8, 8))


# TABLES

def table_entries(taps, states):
    """The 12 complex entries of one stream, T1 then T2, as the table builder computes them."""
    m = memory(states)
    tail_length = 6 - m
    entries = []

    for j in range(1 << m):
        value = [taps[0][0], taps[0][1]]
        for i in range(1, m + 1):
            sign = symbol((j >> (m - i)) & 1)
            value[0] += sign * taps[i][0]
            value[1] += sign * taps[i][1]
        entries.append(tuple(value))

    for j in range(1 << (tail_length - 1)):
        value = [taps[m + 1][0], taps[m + 1][1]]
        for i in range(2, tail_length + 1):
            sign = symbol((j >> (tail_length - i)) & 1)
            value[0] += sign * taps[m + i][0]
            value[1] += sign * taps[m + i][1]
        entries.append(tuple(value))

    assert len(entries) == ENTRIES
    return entries


def table_word(entry):
    """20-bit tbl_data value, I in 9:0 and Q in 19:10."""
    return to_unsigned(entry[0], 10) | (to_unsigned(entry[1], 10) << 10)


def table_data(taps, states):
    return [table_word(entry) for entry in table_entries(taps, states)]


# TRELLIS PIECES

def expected(table, states, state, tail, bit):
    """c1 + c2 of the branch from a state with its tail and a new bit."""
    m = memory(states)
    tail_length = 6 - m
    t1 = table[:1 << m]
    t2 = table[1 << m:]
    state_mask = (1 << m) - 1
    tail_mask = (1 << (tail_length - 1)) - 1

    if bit:
        c1 = t1[state]
    else:
        c1 = tuple(-v for v in t1[~state & state_mask])
    if (tail >> (tail_length - 1)) & 1:
        c2 = t2[tail & tail_mask]
    else:
        c2 = tuple(-v for v in t2[~tail & tail_mask])
    return (c1[0] + c2[0], c1[1] + c2[1])


def branch_metric(sample, expectation):
    error_i = saturate(sample[0] - expectation[0], -ERROR_LIMIT, ERROR_LIMIT)
    error_q = saturate(sample[1] - expectation[1], -ERROR_LIMIT, ERROR_LIMIT)
    return error_i * error_i + error_q * error_q


def wrapped_less(candidate_1, candidate_0):
    """True when candidate 1 wins, from bit 15 of the wrapped difference."""
    return bool(((candidate_1 - candidate_0) & METRIC_MASK) >> 15)


def start_state(states):
    m = memory(states)
    return sum(guard_bit(GUARD_LENGTH - i) << (m - i) for i in range(1, m + 1))


def start_tail(states):
    m = memory(states)
    tail_length = 6 - m
    return sum(guard_bit(GUARD_LENGTH - m - i) << (tail_length - i)
               for i in range(1, tail_length + 1))


def forced_bit(step, states):
    """Guard bit that a forced step stores, or None for a free step."""
    m = memory(states)
    if step < m:
        return guard_bit(GUARD_LENGTH + step - m)
    if step >= DATA + m:
        return guard_bit(step - m - DATA)
    return None


def predecessor(next_state, d, states):
    m = memory(states)
    return ((next_state & ((1 << (m - 1)) - 1)) << 1) | d


# FORWARD PASS AND TRACEBACK

@dataclass
class Trace:
    """Per-step state of the forward pass, index k is the state after step k."""
    metrics: list = field(default_factory=list)        # path metrics, mod 2^16
    exact_metrics: list = field(default_factory=list)  # path metrics without the wrap
    tails: list = field(default_factory=list)
    decisions: list = field(default_factory=list)      # STATES-bit word, bit = state
    branch: list = field(default_factory=list)         # [state][d] metric of the taken candidates
    differences: list = field(default_factory=list)    # signed wrapped c1 - c0 per state
    true_differences: list = field(default_factory=list)  # same from unwrapped metrics


def forward(samples, taps, states, trace=None):
    """Run steps 0 to 511 and return the decision words."""
    if len(samples) != BLOCK:
        raise ValueError("a block is 512 samples")
    m = memory(states)
    tail_length = 6 - m
    table = table_entries(taps, states)

    metrics = [0] * states
    exact = [0] * states
    tails = [start_tail(states)] * states
    decisions = []

    for step in range(BLOCK):
        sample = samples[step]
        forced = forced_bit(step, states)
        new_metrics = [0] * states
        new_exact = [0] * states
        new_tails = [0] * states
        word = 0
        step_branch = []
        step_differences = []
        step_true = []

        for next_state in range(states):
            bit = next_state >> (m - 1)
            candidates = []
            exact_candidates = []
            metrics_taken = []
            for d in (0, 1):
                p = predecessor(next_state, d, states)
                bm = branch_metric(sample, expected(table, states, p, tails[p], bit))
                metrics_taken.append(bm)
                candidates.append((metrics[p] + bm) & METRIC_MASK)
                exact_candidates.append(exact[p] + bm)

            difference = to_signed(candidates[1] - candidates[0], 16)
            step_differences.append(difference)
            step_true.append(exact_candidates[1] - exact_candidates[0])
            step_branch.append(metrics_taken)

            if forced is None:
                d = 1 if wrapped_less(candidates[1], candidates[0]) else 0
            else:
                d = forced
            p = predecessor(next_state, d, states)
            new_metrics[next_state] = candidates[d]
            new_exact[next_state] = exact_candidates[d]
            new_tails[next_state] = (d << (tail_length - 1)) | (tails[p] >> 1)
            word |= d << next_state

        metrics = new_metrics
        exact = new_exact
        tails = new_tails
        decisions.append(word)
        if trace is not None:
            trace.metrics.append(list(metrics))
            trace.exact_metrics.append(list(exact))
            trace.tails.append(list(tails))
            trace.decisions.append(word)
            trace.branch.append(step_branch)
            trace.differences.append(step_differences)
            trace.true_differences.append(step_true)

    return decisions


def traceback(decisions, states):
    """Follow the decision words from the guard's end state, return 448 data bits."""
    m = memory(states)
    state = start_state(states)
    bits = [0] * BLOCK

    for step in range(BLOCK - 1, m - 1, -1):
        d = (decisions[step] >> state) & 1
        bits[step - m] = d
        state = predecessor(state, d, states)

    return bits[:DATA]


def decode_block(samples, taps, states=8, trace=False):
    """448 decisions of one block; with trace=True also the forward pass record."""
    record = Trace() if trace else None
    decisions = forward(samples, taps, states, record)
    bits = traceback(decisions, states)
    if trace:
        return bits, record
    return bits


def compare_margin(record, states):
    """Largest magnitude of a wrapped candidate difference over the free steps."""
    m = memory(states)
    largest = 0
    for step in range(m, DATA + m):
        for wrapped, true in zip(record.differences[step], record.true_differences[step]):
            if wrapped != true:
                raise AssertionError(f"step {step}: wrapped difference {wrapped} is not {true}")
            largest = max(largest, abs(wrapped))
    return largest


# SURVIVOR AND OUTPUT WORDS

def survivor_words(decisions, states):
    """Survivor RAM words of one block, step k in word k / (32/STATES)."""
    per_word = 32 // states
    words = [0] * (BLOCK // per_word)
    for step, word in enumerate(decisions):
        words[step // per_word] |= word << (states * (step % per_word))
    return words


def output_words(bits):
    """14 words of 32 data decisions, bit j of word i is symbol 32i+j."""
    return [sum(bits[32 * i + j] << j for j in range(32)) for i in range(DATA // 32)]


# CHANNEL

def block_symbols(data):
    """The 512 symbol bits of a block, data followed by the guard."""
    if len(data) != DATA:
        raise ValueError("a block carries 448 data bits")
    return list(data) + guard_bits()


def channel_samples(data, taps, noise=None):
    """Received samples of one block, preceded in time by the previous block's guard.

    noise is a list of 512 integer (I, Q) pairs or None.
    """
    history = guard_bits() + block_symbols(data)
    samples = []
    for k in range(BLOCK):
        value = [0, 0]
        for i in range(TAPS):
            s = symbol(history[GUARD_LENGTH + k - i])
            value[0] += taps[i][0] * s
            value[1] += taps[i][1] * s
        if noise is not None:
            value[0] += noise[k][0]
            value[1] += noise[k][1]
        samples.append((saturate(value[0], -128, 127), saturate(value[1], -128, 127)))
    return samples


def gaussian_noise(rng, sigma, count):
    """Integer noise pairs of standard deviation sigma, from integer draws only.

    The sum of twelve uniform draws stands in for a normal variate so that
    the same seed gives the same values on every platform.
    """
    pairs = []
    scale = 1 << 16
    for _ in range(count):
        pair = []
        for _ in range(2):
            total = sum(rng.getrandbits(16) for _ in range(12))
            centred = 2 * total - 12 * (scale - 1)
            pair.append((centred * sigma + scale) // (2 * scale))
        pairs.append(tuple(pair))
    return pairs


# BLOCK LEVEL

def sample_word(sample):
    return to_unsigned(sample[0], 8) | (to_unsigned(sample[1], 8) << 8)


def sample_from_word(value):
    return (to_signed(value, 8), to_signed(value >> 8, 8))


def pack_beats(samples_0, samples_1):
    """64 input beats of a block pair, stream 0 in bits 127:0."""
    beats = []
    for n in range(BEATS_PER_BLOCK):
        beat = 0
        for j in range(SAMPLES_PER_BEAT):
            k = SAMPLES_PER_BEAT * n + j
            beat |= sample_word(samples_0[k]) << (16 * j)
            beat |= sample_word(samples_1[k]) << (128 + 16 * j)
        beats.append(beat)
    return beats


def unpack_beats(beats):
    samples = ([], [])
    for beat in beats:
        for stream in (0, 1):
            for j in range(SAMPLES_PER_BEAT):
                samples[stream].append(sample_from_word(beat >> (128 * stream + 16 * j)))
    return samples


def pack_decisions(bits):
    """28 beats of 16 bits, symbol 16m+j in bit j of beat m."""
    return [sum(bits[16 * m + j] << j for j in range(16)) for m in range(DECISION_BEATS)]


def unpack_decisions(beats):
    return [(beat >> j) & 1 for beat in beats for j in range(16)]


def decode_beats(beats, taps_0, taps_1, states=8):
    """Output beats of a run of whole block pairs, in output order."""
    if len(beats) % BEATS_PER_BLOCK:
        raise ValueError("beats must be whole block pairs")
    output = []
    for first in range(0, len(beats), BEATS_PER_BLOCK):
        samples_0, samples_1 = unpack_beats(beats[first:first + BEATS_PER_BLOCK])
        output += pack_decisions(decode_block(samples_0, taps_0, states))
        output += pack_decisions(decode_block(samples_1, taps_1, states))
    return output
