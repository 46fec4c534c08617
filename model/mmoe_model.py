from dataclasses import dataclass

FEATURES = 64
EXPERTS = 8
OUTPUTS = 32
TASKS = 4
SLICES = 8
WORD_BYTES = 32

EXP = (
    65535, 61564, 57834, 54330, 51039, 47946, 45042, 42313, 39749, 37341, 35078, 32953, 30957, 29081, 27319, 25664,
    24109, 22648, 21276, 19987, 18776, 17639, 16570, 15566, 14623, 13737, 12905, 12123, 11388, 10698, 10050, 9441,
    8869, 8332, 7827, 7353, 6907, 6489, 6096, 5726, 5379, 5054, 4747, 4460, 4190, 3936, 3697, 3473,
    3263, 3065, 2879, 2705, 2541, 2387, 2242, 2107, 1979, 1859, 1746, 1641, 1541, 1448, 1360, 1278,
    1200, 1128, 1059, 995, 935, 878, 825, 775, 728, 684, 642, 604, 567, 533, 500, 470,
    442, 415, 390, 366, 344, 323, 303, 285, 268, 252, 236, 222, 209, 196, 184, 173,
    162, 153, 143, 135, 127, 119, 112, 105, 99, 93, 87, 82, 77, 72, 68, 64,
    60, 56, 53, 50, 47, 44, 41, 39, 36, 34, 32, 30, 28, 27, 25, 23,
)


# ARITHMETIC

def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half:
        return quotient + 1
    if remainder == half:
        return quotient + (quotient & 1)
    return quotient


def saturate(value, low, high):
    return max(low, min(high, value))


def requantize(acc, scale, shift, relu=False):
    assert 0 <= scale < 1 << 16 and 0 <= shift < 32
    result = saturate(round_half_even(acc * scale, shift), -128, 127)
    return max(0, result) if relu else result


def dot(features, weights):
    return sum(x * w for x, w in zip(features, weights, strict=True))


@dataclass
class Softmax:
    differences: list
    terms: list
    total: int
    reciprocal: int
    gates: list


def softmax_trace(logits):
    peak = max(logits)
    differences = [peak - logit for logit in logits]
    terms = [EXP[d] if d < 128 else 0 for d in differences]
    total = sum(terms)
    reciprocal = (1 << 39) // total
    gates = [min(255, (term * reciprocal + (1 << 30)) >> 31) for term in terms]
    return Softmax(differences, terms, total, reciprocal, gates)


def softmax(logits):
    return softmax_trace(logits).gates


def combine_sum(gates, expert_outputs, output):
    return sum(gates[e] * expert_outputs[e][output] for e in range(EXPERTS))


def combine(gates, expert_outputs):
    result = []
    for output in range(OUTPUTS):
        total = combine_sum(gates, expert_outputs, output)
        assert total >= 0
        result.append(min(127, round_half_even(total, 8)))
    return result


# SAMPLE

@dataclass
class SampleResult:
    expert_acc: list  # [e][o]
    gate_acc: list  # [t][e]
    experts: list  # y[e][o]
    logits: list  # l[t][e]
    softmax: list  # per task
    gates: list  # g[t][e]
    outputs: list  # out[t][o]
    beats: list  # four 256-bit words


def run_sample(features, expert_weights, gate_weights,
               expert_scales, expert_shifts, task_scales, task_shifts):
    assert len(features) == FEATURES
    assert all(-128 <= x <= 127 for x in features)

    expert_acc = [[dot(features, expert_weights[e][o]) for o in range(OUTPUTS)]
                  for e in range(EXPERTS)]
    experts = [[requantize(acc, expert_scales[e], expert_shifts[e], relu=True)
                for acc in expert_acc[e]] for e in range(EXPERTS)]

    gate_acc = [[dot(features, gate_weights[t][e]) for e in range(EXPERTS)]
                for t in range(TASKS)]
    logits = [[requantize(acc, task_scales[t], task_shifts[t]) for acc in gate_acc[t]]
              for t in range(TASKS)]
    traces = [softmax_trace(logits[t]) for t in range(TASKS)]
    gates = [trace.gates for trace in traces]

    outputs = [combine(gates[t], experts) for t in range(TASKS)]
    beats = [pack_bytes(outputs[t]) for t in range(TASKS)]
    return SampleResult(expert_acc, gate_acc, experts, logits, traces, gates, outputs, beats)


def cycles_per_sample(lanes_per_group):
    if not 2 <= lanes_per_group <= 4:
        raise ValueError(f"LANES_PER_GROUP {lanes_per_group} outside 2..4")
    passes = -(-OUTPUTS // lanes_per_group)
    return 64 + 64 * passes


# PACKING

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        assert -128 <= value <= 255
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count=WORD_BYTES, signed=False):
    values = [(word >> (8 * index)) & 0xFF for index in range(count)]
    if signed:
        values = [v - 256 if v >= 128 else v for v in values]
    return values


def expert_word(expert_weights, index):
    slice_, feature = divmod(index, FEATURES)
    assert 0 <= slice_ < SLICES
    values = [0] * WORD_BYTES
    for e in range(EXPERTS):
        for j in range(4):
            values[4 * e + j] = expert_weights[e][4 * slice_ + j][feature]
    return pack_bytes(values)


def gate_word(gate_weights, feature):
    values = [0] * WORD_BYTES
    for e in range(EXPERTS):
        for j in range(TASKS):
            values[4 * e + j] = gate_weights[j][e][feature]
    return pack_bytes(values)


def scale_register(scale, shift):
    assert 0 <= scale < 1 << 16 and 0 <= shift < 32
    return shift << 16 | scale


def sample_beats(features):
    return [pack_bytes(features[:32]), pack_bytes(features[32:])]


def task_bytes(rows):
    # byte 8t+e of a debug word holds row t, column e
    return pack_bytes([rows[t][e] for t in range(TASKS) for e in range(EXPERTS)])
