# Reference model checks

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rengo_model as regs
import rengo_vectors as vectors
from rengo_arith import (cordic_angle, echo_term, fit_line, neg16, saturate, sine_table,
                         truncating_divide, wrap)
from rengo_model import RengoModel

CASES = os.path.join(ROOT, "tests", "cases")
SCENARIOS = ("workload", "pmcw", "echo_delays", "estimator", "capture", "apply")
SETS = {"ch3": CASES, "ch4": os.path.join(CASES, "ch4")}


# arithmetic

def test_cordic_zero_vector_sums_every_angle():
    # y stays 0, so every step adds its angle: 8192 + 4836 + ... + 5
    assert cordic_angle(0, 0) == 18177


def test_cordic_negative_real_adds_half_turn():
    assert cordic_angle(-1000, 0) == wrap(cordic_angle(1000, 0) + 0x8000, 16)
    assert cordic_angle(-1000, -1000) == wrap(cordic_angle(1000, 1000) + 0x8000, 16)


@pytest.mark.parametrize("real, imag, turns", [
    (1 << 20, 0, 0.0), (0, 1 << 20, 0.25), (0, -(1 << 20), -0.25), (1 << 20, 1 << 20, 0.125),
    (-(1 << 20), 1 << 20, 0.375), (3 << 20, -(4 << 20), -0.147584),
])
def test_cordic_known_angles(real, imag, turns):
    assert abs(cordic_angle(real, imag) - turns * 65536) <= 8


def test_truncating_divide_rounds_toward_zero():
    assert truncating_divide(-4, 6) == 0
    assert truncating_divide(-7, 2) == -3
    assert truncating_divide(7, -2) == -3


def test_fit_exact_line():
    points = [(n, 100 + 7 * n) for n in range(1, 11)]
    assert fit_line(*sums(points)) == (True, 100, 7 << 16)


def test_fit_truncates_start_toward_zero():
    # S0 3, S1 6, S2 14, Sf 1, Snf 3, den 6: slope 3 * 2^16 / 6, start -4 / 6
    assert fit_line(*sums([(1, 0), (2, 0), (3, 1)])) == (True, 0, 32768)


def test_fit_needs_two_products_and_a_denominator():
    assert fit_line(*sums([(5, 1000)]))[0] is False
    assert fit_line(0, 0, 0, 0, 0)[0] is False
    assert fit_line(2, 2, 2, 10, 10)[0] is False


def test_fit_slope_saturates():
    assert fit_line(*sums([(1, 32767), (2, -32768)])) == (True, 98302, -(1 << 31))
    assert fit_line(*sums([(1, -32768), (2, 32767)]))[2] == (1 << 31) - 1


def sums(points):
    return (len(points), sum(n for n, _ in points), sum(n * n for n, _ in points),
            sum(f for _, f in points), sum(n * f for n, f in points))


def test_saturation_and_negation():
    assert saturate(40000, 16) == 32767
    assert saturate(-40000, 16) == -32768
    assert saturate(-32768, 16) == -32768
    assert neg16(-32768) == 32767
    assert neg16(5) == -5


def test_echo_term_unit_gain_zero_phase():
    # ROM[0] is (2047, 25) and gain 0x800 is 1.0
    assert echo_term(2048, 0, 0, 0x800) == (2047, 25)


# model timing

def load_tables(model):
    for index, word in enumerate(sine_table()):
        host(model, regs.SINE_BASE + 4 * index, word)
    host(model, regs.ENVELOPE_BASE, 0xFFFF)


def programmed(settings, ctrl=regs.CTRL_SYN_EN):
    model = RengoModel()
    load_tables(model)
    for address, value in settings:
        host(model, address, value)
    host(model, regs.APPLY, 2)
    host(model, regs.CTRL, ctrl)
    return model


def host(model, address, data=None):
    ok, value = model.host_access(data is not None, address, data or 0)
    model.step()
    return ok, value


def stream(model, samples):
    return [model.step(*sample) for sample in samples]


def test_restart_and_output_latency():
    delay = 5
    model = programmed([(regs.NCO_FREQ, 0x01000000), (regs.START_DELAY, delay),
                        (regs.DIRECT_GAIN, 0x8000)])
    t = model.edge + 1
    outputs = stream(model, [(1, 1, 0)] + [(0, 0, 0)] * 40)
    assert not model.running_history[t + 9 + delay]
    assert model.running_history[t + 10 + delay]
    first_valid = next(index for index, (valid, _) in enumerate(outputs) if valid)
    assert first_valid == 10 + delay + 11


def test_start_delay_drift_clamps_at_zero():
    model = programmed([(regs.START_DELAY, 3), (regs.DRIFT, 0xFFFE)])
    for _ in range(5):
        stream(model, [(1, 1, 0)] + [(0, 0, 0)] * 29)
    delays = []
    start = None
    for edge, (sync, restart) in enumerate(zip(model.sync_history, model.restart_history)):
        start = edge if sync else start
        if restart:
            delays.append(edge - start - 10)
    assert delays == [3, 1, 0, 0, 0]


def test_loop_correction_reaches_output_after_24_edges():
    samples = [(1, 1, sample_at(0))] + [(0, 1, sample_at(n)) for n in range(1, 200)]
    # probe the sample with the largest error, so that its correction moves the table index at once
    scout = loop_model()
    stream(scout, samples)
    begin = scout.edge + 1 - len(samples)
    probe = max((abs(error), edge) for edge, error in scout.error if begin + 40 <= edge <= begin + 100)[1]
    reference = loop_model()
    suppressed = loop_model(suppress_error_at=probe)
    first = stream(reference, samples)
    second = stream(suppressed, samples)
    start = reference.edge + 1 - len(samples)
    moved = next(index for index, (a, b) in enumerate(zip(first, second)) if a != b)
    assert start + moved - probe + 1 == 24


def loop_model(suppress_error_at=None):
    model = RengoModel(suppress_error_at=suppress_error_at)
    load_tables(model)
    host(model, regs.NCO_FREQ, 0x02000000)
    host(model, regs.DIRECT_GAIN, 0x8000)
    host(model, regs.APPLY, 2)
    host(model, regs.LOOP_GAIN, 0x204080)
    host(model, regs.CTRL, regs.CTRL_SYN_EN | regs.CTRL_EST_EN | regs.CTRL_LOOP_EN)
    return model


def sample_at(n):
    # victim at a quarter turn per sample
    i, q = ((400, 0), (0, 400), (-400, 0), (0, -400))[n % 4]
    return (q & 0xFFF) << 12 | (i & 0xFFF)


def test_echo_fill_mask_and_delay():
    delay = 7
    model = programmed([(regs.NCO_FREQ, 0x01000000), (regs.DIRECT_GAIN, 0),
                        (regs.channel_delay(0), delay), (regs.channel_gain(0), 0x800)])
    stream(model, [(1, 1, 0)] + [(0, 0, 0)] * 40)
    host(model, regs.CH_ENABLE, 1)
    apply_edge = model.edge + 2
    host(model, regs.APPLY, 2)
    outputs = stream(model, [(0, 0, 0)] * 40)
    first = model.edge + 1 - len(outputs)
    for index, (_, iq) in enumerate(outputs):
        c = first + index - 11
        expected_i, expected_q = 0, 0
        if c >= apply_edge + delay + regs.K_FILL:
            expected_i, expected_q = echo_term(*model.aggressor(c - delay), 0, 0x800)
        assert (wrap(iq, 16), wrap(iq >> 16, 16)) == (expected_i, expected_q), c


def test_arm_applies_at_the_next_sync_only():
    model = programmed([(regs.DIRECT_GAIN, 0x1000)])
    host(model, regs.DIRECT_GAIN, 0x2000)
    host(model, regs.APPLY, 1)
    assert host(model, regs.APPLY) == (True, 1)
    stream(model, [(0, 1, 0)] * 5)
    assert model.active[regs.DIRECT_GAIN] == 0x1000
    t = model.edge + 1
    stream(model, [(1, 1, 0), (0, 1, 0)])
    assert model.direct_gain_history[t] == 0x1000
    assert model.direct_gain_history[t + 1] == 0x2000
    assert host(model, regs.APPLY) == (True, 0)


def test_arm_written_with_commit_stays_pending():
    model = programmed([(regs.DIRECT_GAIN, 0x1000)])
    host(model, regs.DIRECT_GAIN, 0x2000)
    host(model, regs.APPLY, 3)
    model.step()
    assert model.active[regs.DIRECT_GAIN] == 0x2000
    assert host(model, regs.APPLY) == (True, 1)
    host(model, regs.DIRECT_GAIN, 0x3000)
    stream(model, [(0, 1, 0)] * 5)
    assert model.active[regs.DIRECT_GAIN] == 0x2000
    t = model.edge + 1
    stream(model, [(1, 1, 0), (0, 1, 0)])
    assert model.direct_gain_history[t] == 0x2000
    assert model.direct_gain_history[t + 1] == 0x3000
    assert host(model, regs.APPLY) == (True, 0)


def test_snapshot_freeze_and_overrun():
    model = RengoModel(fit_latency=20)
    host(model, regs.CTRL, regs.CTRL_EST_EN)
    chirp = [(1, 1, sample_at(0))] + [(0, 1, sample_at(n)) for n in range(1, 50)]
    stream(model, chirp + chirp + [(0, 0, 0)] * 30)
    assert host(model, regs.RES_INFO) == (True, 49)
    host(model, regs.RES_START_TIME)
    stream(model, chirp + [(0, 0, 0)] * 30)
    ok, info = host(model, regs.RES_INFO)
    assert info == 49 | 1 << 30
    assert host(model, regs.STATUS)[1] & regs.STATUS_SNAP_OVERRUN


def test_start_time_follows_valid_chirps_only():
    model = RengoModel(fit_latency=20)
    host(model, regs.CTRL, regs.CTRL_EST_EN)
    chirp = [(1, 1, sample_at(0))] + [(0, 1, sample_at(n)) for n in range(1, 50)]
    lone = [(1, 1, sample_at(0))] + [(0, 0, 0)] * 49
    stream(model, chirp + chirp + lone + [(0, 0, 0)] * 30)
    first = host(model, regs.RES_START_TIME)[1]
    host(model, regs.RES_INFO)

    # the lone sample has no product, so its chirp keeps the start time
    stream(model, chirp + [(0, 0, 0)] * 30)
    assert host(model, regs.RES_START_TIME)[1] == first
    assert host(model, regs.RES_INFO)[1] == 1 << 31

    # the next chirp started 50 + 30 stream cycles and 2 host edges after the lone sample
    stream(model, lone + [(0, 0, 0)] * 30)
    assert host(model, regs.RES_START_TIME)[1] == (first + 50 + 80 + 2) & 0xFFFFFFFF
    assert host(model, regs.RES_INFO)[1] == 49


def test_table_access_rules():
    model = RengoModel()
    assert host(model, regs.SINE_BASE, 1) == (True, None)
    host(model, regs.CTRL, regs.CTRL_SYN_EN)
    assert host(model, regs.SINE_BASE, 2) == (False, None)
    assert host(model, regs.CODE_BASE) == (False, None)
    host(model, regs.CTRL, 0)
    assert host(model, regs.SINE_BASE) == (True, 1)
    assert host(model, regs.CAPTURE_BASE, 0) == (False, None)


# vectors

@pytest.mark.parametrize("name", SCENARIOS)
@pytest.mark.parametrize("channel_set", sorted(SETS))
def test_committed_cases_load(channel_set, name):
    case = vectors.load_case(os.path.join(SETS[channel_set], name))
    assert len(case["stream"]) == len(case["expect"])


def test_sets_read_their_channel_count():
    for channel_set, config, enable in (("ch3", 3, 0x7), ("ch4", 4, 0xF)):
        ops = vectors.load_case(os.path.join(SETS[channel_set], "apply"))["ops"]
        reads = {address: data for op, address, data, _ in ops if op == vectors.OP_READ}
        assert reads[regs.CONFIG] == config
        assert reads[regs.CH_ENABLE] == enable


def test_vector_check_rejects_edited_word(tmp_path):
    with open(os.path.join(CASES, "vector_word_edited.txt")) as handle:
        path, line, word = next(line for line in handle if not line.startswith("#")).split()
    channel_set, scenario, name = path.split("/")
    copy = tmp_path / scenario
    shutil.copytree(os.path.join(SETS[channel_set], scenario), copy)
    lines = (copy / name).read_text().splitlines()
    assert lines[int(line) - 1] != word
    lines[int(line) - 1] = word
    (copy / name).write_text("\n".join(lines) + "\n")

    # the edited copy still loads, so only the model comparison can catch it
    vectors.load_case(str(copy))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--check",
                             "--channels", channel_set[2:], "--only", scenario, "--cases", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "%s %s: %s differs" % (channel_set, scenario, name) in result.stdout
    assert "gen_cases: FAIL, 1 scenarios differ" in result.stdout


def test_loader_rejects_broken_case(tmp_path):
    broken = tmp_path / "echo_delays"
    shutil.copytree(os.path.join(CASES, "echo_delays"), broken)
    vectors.load_case(str(broken))
    lines = (broken / "expect.hex").read_text().splitlines()
    (broken / "expect.hex").write_text("\n".join(lines[:-1]) + "\n")
    with pytest.raises(vectors.VectorError, match="differ in length"):
        vectors.load_case(str(broken))


def test_loader_rejects_delta_without_reference(tmp_path):
    broken = tmp_path / "estimator"
    shutil.copytree(os.path.join(CASES, "estimator"), broken)
    lines = (broken / "host.hex").read_text().splitlines()
    first = next(index for index, line in enumerate(lines) if line.startswith("02000080"))
    (broken / "host.hex").write_text("\n".join(lines[:first] + lines[first + 1:]) + "\n")
    with pytest.raises(vectors.VectorError, match="READ_DELTA without an earlier read"):
        vectors.load_case(str(broken))


def test_loader_rejects_missing_header(tmp_path):
    broken = tmp_path / "capture"
    shutil.copytree(os.path.join(CASES, "capture"), broken)
    lines = (broken / "host.hex").read_text().splitlines()
    (broken / "host.hex").write_text("\n".join(lines[1:]) + "\n")
    with pytest.raises(vectors.VectorError, match="header"):
        vectors.load_case(str(broken))
