import filecmp
import pathlib
import subprocess
import sys
from dataclasses import replace

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases
from pnt_model import (Commit, Config, Model, SINE_TABLE, Stimulus, error_power_falls, simulate, sin_cos,
                       slicer_error_power)

REPO = pathlib.Path(__file__).resolve().parent.parent


# TABLES AND REGISTERS
def test_sine_table():
    assert len(SINE_TABLE) == 256
    assert SINE_TABLE[0] == 6 and SINE_TABLE[255] == 2047
    assert all(a <= b for a, b in zip(SINE_TABLE, SINE_TABLE[1:]))
    assert sin_cos(0) == (2047, 6)
    assert sin_cos(256 << 14) == (-6, 2047)


def test_register_round_trip():
    case = gen_cases.commit_case()
    config = case.running[1]
    assert Config.from_registers(dict(config.registers())) == config


def test_bad_inputs_rejected():
    with pytest.raises(ValueError):
        Config(qam=(5, 0))
    model = Model(Config())
    with pytest.raises(ValueError):
        model.step(1, 0, 512, 0, 0, 0)


# DR-1: ERROR POWER FROM A PERTURBED START
@pytest.mark.parametrize("engines", [1, 2])
def test_error_power_falls(engines):
    case = gen_cases.workload()
    result = simulate(case.stim, case.config, lms_engines=engines)
    for i in range(2):
        words = [w for _, _, w in result.words[i]]
        assert slicer_error_power(words, 4, 0, 250) > 0.15
        assert error_power_falls(words, 4, window=250, ratio=0.6, level=0.12)


def test_error_power_check_fails_without_adaptation():
    case = gen_cases.workload()
    result = simulate(case.stim, replace(case.config, lms_en=0))
    words = [w for _, _, w in result.words[0]]
    assert not error_power_falls(words, 4, window=250, ratio=0.6, level=0.12)


# LOOP LATENCY
def test_loop_gaps():
    loop, loop_ref = gen_cases.loop_cases()
    disturbed = simulate(loop.stim, loop.config, loop.holds)
    reference = simulate(loop_ref.stim, loop_ref.config, loop_ref.holds)
    assert gen_cases.loop_gaps(disturbed, reference, loop.marks) == [13, 13, 9, 9]


def test_loop_gap_check_fails_on_identical_runs():
    _, loop_ref = gen_cases.loop_cases()
    reference = simulate(loop_ref.stim, loop_ref.config, loop_ref.holds)
    with pytest.raises(AssertionError):
        gen_cases.loop_gaps(reference, reference, [120])


# COMMIT TIMING
def continuous(count):
    case = gen_cases.workload()
    return Stimulus(*(f[:count] for f in case.stim.fields())), case.config


def test_switch_off_and_on_edges():
    stim, config = continuous(300)
    off = replace(config, stream_en=0b01)
    result = simulate(stim, config, [Commit(100, off), Commit(200, config)])
    assert result.stamps == [101, 201]
    lines = [line for _, line, _ in result.words[1]]
    assert max(line for line in lines if line < 150) == 100 - 8
    assert min(line for line in lines if line > 150) == 200 - 2


def test_restart_wins_at_next_edge():
    stim, config = continuous(400)
    config = replace(config, lock_thr=16383)
    result = simulate(stim, config, [Commit(350, config, restart=True)])
    for i in range(2):
        lock = {edge: word >> 30 & 1 for edge, _, word in result.words[i]}
        assert lock[350] == 1 and lock[351] == 0
    for k in range(4):
        phase = dict(result.phases[k])
        assert phase[350] != 0 and phase[351] == 0


def test_state_frozen_while_idle():
    stim, config = continuous(100)
    model = Model(config)
    for n in range(len(stim)):
        model.step(*stim.line(n))
    for _ in range(16):
        model.step(0)
    before = model.registers()
    for _ in range(50):
        model.step(0)
    after = model.registers()
    before.pop("edge")
    after.pop("edge")
    assert before == after


# GENERATED CASES
def test_cases_current(tmp_path):
    subprocess.run([sys.executable, str(REPO / "model" / "gen_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    committed = REPO / "tests" / "cases"
    names = sorted(p.name for p in tmp_path.glob("*.hex"))
    assert names == sorted(p.name for p in committed.glob("*.hex"))
    mismatch = [n for n in names if not filecmp.cmp(tmp_path / n, committed / n, shallow=False)]
    assert not mismatch
