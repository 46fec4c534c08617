import filecmp
import math
import sys
import tempfile
import traceback
from pathlib import Path

import gen_cases
import mmoe_model as model
from mmoe_model import EXPERTS, FEATURES, OUTPUTS, TASKS

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("random", "extremes")


# ARITHMETIC

def test_exp_table():
    assert len(model.EXP) == 128
    for k, value in enumerate(model.EXP):
        assert value == math.floor(65535 * math.exp(-k / 16) + 0.5), k
    assert model.EXP[0] == 65535 and model.EXP[16] == 24109 and model.EXP[127] == 23


def test_round_half_even():
    cases = [
        (5, 0, 5), (-7, 0, -7),
        (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),  # ties, positive
        (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),  # ties, negative
        (6, 2, 2), (10, 2, 2), (7, 2, 2), (5, 2, 1), (-6, 2, -2), (-5, 2, -1), (-7, 2, -2),
        (1 << 30, 31, 0), (3 << 30, 31, 2), (5 << 30, 31, 2), (-(1 << 30), 31, 0), (-(3 << 30), 31, -2),
        (384, 8, 2), (640, 8, 2), (128, 8, 0), (896, 8, 4), (32893, 8, 128),
    ]
    for value, shift, expected in cases:
        assert model.round_half_even(value, shift) == expected, (value, shift)


def test_requantize():
    assert model.requantize(200, 1, 0) == 127
    assert model.requantize(-200, 1, 0) == -128
    assert model.requantize(-5, 1, 0, relu=True) == 0
    assert model.requantize(1000, 3, 4) == 127  # 187.5
    assert model.requantize(85, 3, 1) == 127  # 127.5 ties to 128, then saturates
    assert model.requantize(127 * 32, 1, 6) == 64
    assert model.requantize(-127 * 32, 1, 6) == -64
    assert model.requantize(1 << 20, 65535, 31) == 32  # 31.9995
    assert model.requantize(1 << 16, 16384, 31) == 0
    assert model.requantize(3 << 16, 16384, 31) == 2
    assert model.requantize(-1040384, 1, 12) == -128
    assert model.requantize(-1040384, 1, 13) == -127


def test_softmax_equal_logits():
    trace = model.softmax_trace([5] * 8)
    assert trace.total == 524280 and trace.reciprocal == 1048592
    assert trace.gates == [32] * 8
    assert model.softmax([-128] * 8) == [32] * 8


def test_softmax_dominant_logit():
    trace = model.softmax_trace([127] + [-1] * 7)
    assert trace.differences == [0] + [128] * 7
    assert trace.total == 65535 and trace.reciprocal == 8388736
    assert trace.gates == [255] + [0] * 7  # 256 before the clip
    assert model.softmax([-128, -128, 127, -128, -128, -128, -128, -128]) == [0, 0, 255, 0, 0, 0, 0, 0]


def test_softmax_difference_127():
    trace = model.softmax_trace([127] + [0] * 7)
    assert trace.terms == [65535] + [23] * 7
    assert trace.total == 65696 and trace.reciprocal == 8368177
    assert trace.gates == [255] + [0] * 7


def test_softmax_small_differences():
    assert model.softmax([10, 10] + [-118] * 6) == [128, 128] + [0] * 6
    trace = model.softmax_trace([0] + [-5] * 7)
    assert trace.total == 401157 and trace.reciprocal == 1370425
    assert trace.gates == [42] + [31] * 7


def test_combine():
    def experts_with(column):
        return [[column[e]] * OUTPUTS for e in range(EXPERTS)]

    two = [128, 128, 0, 0, 0, 0, 0, 0]
    assert model.combine(two, experts_with([1, 2, 9, 9, 9, 9, 9, 9]))[0] == 2  # 1.5
    assert model.combine(two, experts_with([2, 3, 0, 0, 0, 0, 0, 0]))[0] == 2  # 2.5
    assert model.combine(two, experts_with([1, 0, 0, 0, 0, 0, 0, 0]))[0] == 0  # 0.5
    assert model.combine(two, experts_with([3, 4, 0, 0, 0, 0, 0, 0]))[0] == 4  # 3.5
    assert model.combine([255] + [0] * 7, experts_with([127] * 8))[0] == 127  # 126.504
    assert model.combine([37] * 7 + [0], experts_with([127] * 8))[0] == 127  # 128.49 saturates
    assert model.combine([32] * 8, experts_with([0, 0, 0, 0, 0, 0, 0, 4]))[0] == 0  # 0.5


# PACKING

def test_packing():
    expert_weights = [[[0] * FEATURES for _ in range(OUTPUTS)] for _ in range(EXPERTS)]
    expert_weights[5][14][7] = -2  # slice 3, lane 2
    word = model.expert_word(expert_weights, 64 * 3 + 7)
    assert word == 0xFE << (8 * 22)
    assert model.expert_word(expert_weights, 64 * 2 + 7) == 0

    gate_weights = [[[0] * FEATURES for _ in range(EXPERTS)] for _ in range(TASKS)]
    gate_weights[3][6][9] = 127
    assert model.gate_word(gate_weights, 9) == 0x7F << (8 * 27)

    assert model.scale_register(0xABCD, 31) == 0x001FABCD

    features = list(range(FEATURES))
    features[33] = -1
    beats = model.sample_beats(features)
    assert beats[0] & 0xFF == 0 and beats[0] >> 248 == 31
    assert (beats[1] >> 8) & 0xFF == 0xFF

    rows = [[8 * t + e for e in range(EXPERTS)] for t in range(TASKS)]
    assert model.unpack_bytes(model.task_bytes(rows)) == list(range(32))
    assert model.unpack_bytes(model.pack_bytes([-128, 127]), 2, signed=True) == [-128, 127]


def test_cycles_per_sample():
    assert [model.cycles_per_sample(lanes) for lanes in (4, 3, 2)] == [576, 768, 1088]
    for lanes in (1, 5):
        try:
            model.cycles_per_sample(lanes)
        except ValueError:
            continue
        raise AssertionError(f"no error for {lanes} lanes")


# SAMPLE

def test_run_sample_uniform():
    ones = [[[1] * FEATURES for _ in range(OUTPUTS)] for _ in range(EXPERTS)]
    zero_gates = [[[0] * FEATURES for _ in range(EXPERTS)] for _ in range(TASKS)]
    result = model.run_sample([1] * FEATURES, ones, zero_gates, [1] * 8, [2] * 8, [1] * 4, [0] * 4)
    assert result.expert_acc[0][0] == 64 and result.experts[7][31] == 16
    assert result.gates == [[32] * 8] * 4
    assert result.outputs == [[16] * 32] * 4
    assert result.beats == [int("10" * 32, 16)] * 4


def test_run_sample_ramp():
    # out = y = max(0, rhe(3 * (o - 16) / 2)) with equal gates
    weights = [[[o - 16] + [0] * 63 for o in range(OUTPUTS)] for _ in range(EXPERTS)]
    zero_gates = [[[0] * FEATURES for _ in range(EXPERTS)] for _ in range(TASKS)]
    result = model.run_sample([3] + [0] * 63, weights, zero_gates, [1] * 8, [1] * 8, [1] * 4, [0] * 4)
    assert result.outputs[2][13:22] == [0, 0, 0, 0, 2, 3, 4, 6, 8]
    assert result.outputs[2][31] == 22  # 22.5


# VECTOR FILES

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER, path
    return [int(line, 16) for line in lines[1:]]


def test_committed_cases_match_generator():
    with tempfile.TemporaryDirectory() as folder:
        fresh = Path(folder)
        gen_cases.generate(fresh, verbose=False)
        for name in CASE_NAMES:
            committed = sorted(p.name for p in (CASES / name).iterdir())
            generated = sorted(p.name for p in (fresh / name).iterdir())
            assert committed == generated, name
            match, mismatch, errors = filecmp.cmpfiles(CASES / name, fresh / name, generated, shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)


def test_committed_cases_decode():
    # Decode the files as the testbench sees them and rerun the model on
    # them, so that the packing is checked against the file layout.
    for name in CASE_NAMES:
        folder = CASES / name
        count = read_hex(folder / "count.hex")
        assert len(count) == 1 and 1 <= count[0] <= 8
        count = count[0]

        expert_weights = [[[0] * FEATURES for _ in range(OUTPUTS)] for _ in range(EXPERTS)]
        words = read_hex(folder / "expert_weights.hex")
        assert len(words) == 512
        for index, word in enumerate(words):
            slice_, f = divmod(index, 64)
            for b, value in enumerate(model.unpack_bytes(word, signed=True)):
                expert_weights[b // 4][4 * slice_ + b % 4][f] = value

        gate_weights = [[[0] * FEATURES for _ in range(EXPERTS)] for _ in range(TASKS)]
        words = read_hex(folder / "gate_weights.hex")
        assert len(words) == 64
        for f, word in enumerate(words):
            for b, value in enumerate(model.unpack_bytes(word, signed=True)):
                gate_weights[b % 4][b // 4][f] = value

        registers = read_hex(folder / "scales.hex")
        assert len(registers) == 12 and all(r >> 21 == 0 for r in registers)
        scales = [r & 0xFFFF for r in registers]
        shifts = [r >> 16 for r in registers]

        beats = read_hex(folder / "samples.hex")
        outputs = read_hex(folder / "outputs.hex")
        logits = read_hex(folder / "logits.hex")
        gates = read_hex(folder / "gates.hex")
        experts = read_hex(folder / "experts.hex")
        assert (len(beats), len(outputs), len(logits), len(gates), len(experts)) == \
            (2 * count, 4 * count, count, count, 8 * count), name

        for n in range(count):
            features = (model.unpack_bytes(beats[2 * n], signed=True)
                        + model.unpack_bytes(beats[2 * n + 1], signed=True))
            result = model.run_sample(features, expert_weights, gate_weights,
                                      scales[:8], shifts[:8], scales[8:], shifts[8:])
            assert result.beats == outputs[4 * n:4 * n + 4], (name, n)
            for t in range(TASKS):
                logit_bytes = model.unpack_bytes(logits[n], signed=True)[8 * t:8 * t + 8]
                gate_bytes = model.unpack_bytes(gates[n])[8 * t:8 * t + 8]
                assert logit_bytes == result.logits[t] and gate_bytes == result.gates[t], (name, n, t)
            for e in range(EXPERTS):
                assert model.unpack_bytes(experts[8 * n + e]) == result.experts[e], (name, n, e)


# RUNNER

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
