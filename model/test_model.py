import os
import subprocess
import sys
import tempfile
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import make_cases
from ranging_model import banked, code, layout, packets, sequencer, tracking, transform
from ranging_model.fixed import PHASOR_COS, PHASOR_SIN, TWIDDLE_IMAG, TWIDDLE_REAL
from ranging_model.loader import load_capture, nco_phases
from ranging_model.peak import metrics
from ranging_model.schedule import (check_schedule, code_cycles, code_schedule, search_cycles,
                                    search_schedule)


def case_named(name):
    return next(case for case in make_cases.CASES if case.name == name)


# TABLES AND CODE
def test_tables():
    assert (PHASOR_COS[0], PHASOR_SIN[0]) == (127, 0)
    assert (PHASOR_COS[64], PHASOR_SIN[64]) == (0, -127)
    assert (TWIDDLE_REAL[512], TWIDDLE_IMAG[512]) == (0, -127)
    assert max(map(abs, TWIDDLE_REAL + TWIDDLE_IMAG)) == 127


def test_gold_code():
    chips = code.gold_code(0x155)
    assert len(chips) == 1023
    again = code.CodeGenerator(0x155)
    assert again.chips(2046)[1023:] == chips
    other = np.array(code.gold_code(0x2AA))
    cross = np.abs(np.correlate(1 - 2 * np.array(chips), np.tile(1 - 2 * other, 2), "valid"))
    assert cross.max() <= 65
    real, imag = code.code_points(0x155)
    assert len(real) == 2048 and real[2046:] == [0, 0] and not any(imag)
    assert real[0] == real[1] == (1024 if chips[0] == 0 else -1024)


def test_nco_phase():
    doppler, rate = 0xFFFC2F70, (-30000) & 0xFFFFFFFF
    phases = nco_phases(doppler, rate, 5000)
    step = (doppler - (1 << 32)) * 65536
    expected = 0
    for cycle in range(5001):
        assert phases[cycle] == expected % (1 << 32)
        expected += step >> 16
        step -= 30000


# TRANSFORM
def test_forward_matches_fft():
    index = np.arange(2048)
    positions = np.array([layout.digit_reversed(k) for k in range(2048)])
    for tone in (0, 5, 700, 1500):
        signal = 1500 * np.exp(2j * np.pi * tone * index / 2048)
        real, imag = transform.forward(np.round(signal.real), np.round(signal.imag))
        spectrum = (real + 1j * imag)[positions]
        assert np.argmax(np.abs(spectrum)) == tone
        assert abs(spectrum[tone] - 1500) < 10


def test_banked_transform_is_bit_exact():
    rng = np.random.default_rng(3)
    real = rng.integers(-2048, 2048, 2048)
    imag = rng.integers(-2048, 2048, 2048)
    code_real, code_imag = code.code_points(0x155)
    spectrum = banked.code_spectrum_banked(layout.tbank_images(code_real, code_imag))
    images = layout.tbank_images(real, imag)
    banked.search_banked(images, spectrum)
    model_spectrum = transform.code_spectrum(code_real, code_imag)
    assert layout.sbank_images(*model_spectrum) == spectrum
    result = transform.correlate(real, imag, *model_spectrum)
    assert layout.points_from_tbanks(images) == (list(result[0]), list(result[1]))


def test_fixed_point_lag_matches_float_correlation():
    for lag, phase in ((300, 0.7), (1, 2.0), (1000, -0.4), (-200, 1.1), (-700, 3.0)):
        case = make_cases.Case("probe", 0x1A5, 161464, 20000, 128, [(lag, 32.0, phase)],
                               noise=3.0, seed=5)
        words = make_cases.synthesize(case, case.seed)
        result = make_cases.search(case, words)
        real, imag = load_capture(words, case.doppler & 0xFFFFFFFF,
                                  case.doppler_rate & 0xFFFFFFFF)
        samples = real + 1j * imag
        code_samples = np.array(code.code_points(case.code_state)[0], dtype=float)
        floating = np.fft.ifft(np.fft.fft(samples) * np.conj(np.fft.fft(code_samples)))
        expected_index = int(np.argmax(np.abs(floating)))
        assert expected_index == lag % 2048
        assert result.peak_index == expected_index
        fixed = result.correlation[0] + 1j * result.correlation[1]
        scaled = floating / (8 * 1024 * 2048)
        assert abs(abs(fixed[expected_index]) / abs(scaled[expected_index]) - 1) < 0.2
        assert np.corrcoef(np.abs(fixed), np.abs(scaled))[0, 1] > 0.9


def weak_margins(count, amplitude, noise):
    margins = []
    for seed in range(count):
        case = make_cases.Case("probe", 0x2C7, -250000, -30000, 128, [(150, amplitude, seed * 0.7)],
                               noise=noise, residual_step=-5000, seed=1000 + seed)
        result = make_cases.search(case, make_cases.synthesize(case, case.seed))
        margin = result.peak_metric * 32768 / (case.threshold * result.metric_sum)
        margins.append((margin, result.peak_index == 150))
    return margins


def test_weak_bursts_detected_and_noise_rejected():
    weak = weak_margins(30, 8.0, 10.0)
    assert all(found and margin >= 1 for margin, found in weak)
    noise = weak_margins(30, 0.0, 30.0)
    assert all(margin < 1 for margin, _ in noise)


def test_cases_behave():
    expected = {"strong": (300, True), "weak": (150, True), "negative": (1448, True),
                "noise": (None, False), "saturate": (700, True), "saturate_loader": (700, True),
                "tie": (300, True), "tie_early": (100, True)}
    for case in make_cases.CASES:
        _, _, result = make_cases.generate(case)
        index, found = expected[case.name]
        assert result.detected == found, case.name
        if index is not None:
            assert result.peak_index == index, case.name
    _, _, result = make_cases.generate(case_named("saturate"))
    assert "forward d0" in result.saturations and "multiply" in result.saturations
    _, _, result = make_cases.generate(case_named("saturate_loader"))
    assert "loader" in result.saturations


def test_ties_are_exact_and_in_different_beats():
    for name, lower_later in (("tie", True), ("tie_early", False)):
        _, _, result = make_cases.generate(case_named(name))
        lower, higher = case_named(name).tie
        values = metrics(*result.correlation)
        top = np.sort(values)[::-1]
        assert top[0] == top[1] > top[2]
        assert values[lower] == values[higher] == top[0]
        assert result.peak_index == lower
        assert layout.digit(lower, 0) == 0 and layout.digit(higher, 0) != 0
        beat_lower, beat_higher = (lower >> 1) & 0xFF, (higher >> 1) & 0xFF
        assert (beat_lower > beat_higher) == lower_later


def test_committed_cases_are_current():
    files, _ = make_cases.all_files()
    for name, text in files.items():
        path = make_cases.CASE_DIRECTORY / name
        assert path.exists(), name
        assert path.read_text() == text, name
    samples = (make_cases.CASE_DIRECTORY / "strong_samples.hex").read_text().splitlines()
    assert samples[0].startswith("//") and len(samples) == 2047


# SCHEDULE
def test_schedules_pass_and_cycle_counts():
    for multipliers, search, code_count in ((3, 6560, 3388), (2, 9366, 4663)):
        passes = search_schedule(multipliers)
        errors, conflicts, delays = check_schedule(passes)
        assert errors == [] and conflicts == 0 and delays == {11}
        assert search_cycles(passes) == search
        passes = code_schedule(multipliers)
        errors, conflicts, delays = check_schedule(passes)
        assert errors == [] and delays == {11}
        assert code_cycles(passes) == code_count


def test_bad_schedules_fail():
    errors, conflicts, _ = check_schedule(search_schedule(3, latency=12))
    assert conflicts > 0 and any("more than 11 cycles" in error for error in errors)
    errors, conflicts, _ = check_schedule(search_schedule(2, latency=9))
    assert errors and conflicts == 10 * 253 * 4
    run = subprocess.run([sys.executable, str(HERE / "check_schedule.py"), "--latency", "12"],
                         capture_output=True, text=True)
    assert run.returncode != 0 and "FAILED" in run.stdout
    run = subprocess.run([sys.executable, str(HERE / "check_schedule.py")],
                         capture_output=True, text=True)
    assert run.returncode == 0


# PACKETS, LOOPS AND SLOTS
def test_packets_round_trip():
    record = packets.link_record(1234, 0x1A5, 161464, -30000, -77, 55)
    words = packets.link_write(9, record)
    assert len(words) == 9 and packets.record_from_words(words[1:]) == record
    fields = packets.decode_link_record(record)
    assert fields["code_state"] == 0x1A5 and fields["doppler_rate"] == (-30000) & 0xFFFFFFFF
    result = packets.search_result(17, 9, packets.FLAG_DETECTED, 1448, 59, 3471)
    assert packets.decode_search_result(result) == {
        "type": 8, "slot": 17, "link": 9, "flags": 1, "peak_index": 1448, "peak_metric": 59,
        "metric_sum": 3471}
    skipped = packets.decode_search_result(packets.search_result(3, 2, packets.FLAG_SHORT_GUARD, 5, 6, 7))
    assert skipped["peak_index"] == skipped["metric_sum"] == 0
    tag = packets.time_tag(5, True, 1, 0xBEEF, 1022, 0x12345678, 0x9ABCDEF0)
    assert packets.decode_time_tag(tag)["code_chips"] == 1022 and tag[0] == 0x90580001
    reply = packets.read_data(packets.LINK_READ, 9, False, [])
    assert len(reply) == 9 and not any(reply[1:])


def test_parser_handles_malformed_streams():
    stream = [(1, packets.config_write(1, 0x40)[0]), (1, packets.config_read(2)[0]),
              (0, 0x1234), (1, 0x7 << 28)] + [(index == 0, word) for index, word in
                                              enumerate(packets.link_write(3, [1, 2, 3, 4]))]
    found, errors = packets.parse_inbound(stream)
    assert found == [packets.config_read(2), packets.link_write(3, [1, 2, 3, 4])]
    assert errors == 3


def test_loop_update_and_alignment():
    shifts = tracking.LoopShifts.from_register(0x4A64)
    assert (shifts.carrier, shifts.integrator, shifts.code, shifts.lock_threshold) == (4, 6, 10, 4)
    state = tracking.loop_update(tracking.LoopState(), (100, 0, 4000, -640, 60, 0), 161464, shifts)
    assert state.carrier_integrator == -640 >> 5
    assert state.carrier_step == 161464 + (-640 >> 5) + (-640 >> 3)
    assert state.code_correction == 40 >> 10
    assert state.code_step == tracking.CODE_STEP + (state.carrier_step >> 11)
    assert state.lock_count == 1
    assert tracking.alignment_sample(300) == 300 and tracking.alignment_sample(1448) == 1446


def test_slot_decisions():
    assert sequencer.plan_slot(False, True, 9000).keeps_time is False
    assert sequencer.plan_slot(True, False, 100).flags == packets.FLAG_INVALID_ENTRY | packets.FLAG_SHORT_GUARD
    assert sequencer.plan_slot(True, False, 9000).flags == packets.FLAG_INVALID_ENTRY
    assert sequencer.plan_slot(True, True, 3499).flags == packets.FLAG_SHORT_GUARD
    assert sequencer.plan_slot(True, True, 3500).search
    assert not sequencer.plan_slot(True, True, 4799, multipliers=2).search
    assert sequencer.write_back(True, 4, 100, 900, [(5, 500), (4, 99)])
    assert not sequencer.write_back(True, 4, 100, 900, [(4, 101)])
    assert not sequencer.write_back(True, 4, 100, 900, [(4, 899)])
    assert not sequencer.write_back(False, 4, 100, 900, [])


if __name__ == "__main__":
    failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except Exception as error:
                failed += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failed else 0)
