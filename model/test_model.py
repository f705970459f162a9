"""Reference model against the generator's ground truth."""

import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np  # noqa: E402
import pytest  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model  # noqa: E402
import frames  # noqa: E402
import halfband_design  # noqa: E402
import make_cases  # noqa: E402
import ofdm  # noqa: E402

LEAD = 300


def run_frame(settings, model_settings=acq_model.Settings(), residual=0.0, seed=5):
    rng = np.random.default_rng(seed)
    fields = frames.frame_fields(settings, rng)
    channel, _ = make_cases.choose_channel(settings, rng, fields)
    placed = frames.PlacedFrame(settings, fields, channel, 2 * LEAD, frames.tone_gain(settings))
    total = 2 * LEAD + 2 * frames.frame_length(fields) + 400
    samples = frames.stream([placed], total, frames.noise_for(settings), seed + 1,
                            residual=[residual])
    result = acq_model.receive(samples, make_cases.layout_of(fields), model_settings)
    return fields, channel, result


def check_decisions(fields, result):
    by_symbol = {f.symbol: f for f in fields if f.symbol >= 0}
    checked = 0
    worst = 0.0
    for symbol, tones, z in result.symbols:
        expected = by_symbol[symbol].expected
        used = [n for n, e in enumerate(expected) if e[0]]
        for n in used:
            modulation, i_index, q_index, _ = expected[n]
            assert ofdm.decide(modulation, z[n]) == (i_index, q_index), (symbol, tones[n])
            checked += 1
        if used:
            points = [expected[n][3] for n in used]
            worst = max(worst, acq_model.evm(z[used], points))
    return checked, worst


# The NGV-STF is symbol 4 and has no power on the pilot tones, so a loop that
# updates on it corrupts the frequency term that the NGV-LTF keeps. The model
# holds the loop on such a symbol, and on one whose pilots disagree, as the
# specification states.
HOLD = acq_model.Settings(hold_without_pilots=True, hold_on_disagreement=True)


@pytest.mark.parametrize("standard", ["p", "bd"])
def test_decisions_at_good_snr(standard):
    settings = frames.FrameSettings(standard=standard, data_symbols=9, carrier_hz=45e3,
                                    snr_db=30.0)
    fields, channel, result = run_frame(settings, HOLD)
    checked, worst = check_decisions(fields, result)
    assert checked > 400
    assert worst <= make_cases.evm_bound(settings, channel)
    print(f"{standard}: {checked} tones correct, worst EVM {worst:.3f}")


def test_detection_within_bounds():
    settings = frames.FrameSettings(standard="p", data_symbols=2, carrier_hz=-30e3)
    _, _, result = run_frame(settings)
    plateau = acq_model.Settings().det_plateau
    assert LEAD - 10 + plateau - 1 <= result.trigger <= LEAD + 160
    # second period ends 319 samples in, plus the decimator delay
    delay = (len(acq_model.DECIMATOR) - 1) / 4
    assert abs(result.ltf_end - (LEAD + 319 + delay)) <= 2
    assert result.ltf_end - result.trigger <= acq_model.Settings().timeout
    assert abs(result.coarse + result.fine - 2 * np.pi * -30e3 / ofdm.SAMPLE_RATE) < 2 * np.pi * 2500 / 10e6


def silent_frame(plateau, threshold=0x4000, carrier_hz=-40e3, seed=7):
    """A legacy frame at 45 dB after exact zeros, noise only over the frame."""
    settings = frames.FrameSettings(standard="p", data_symbols=2, carrier_hz=carrier_hz,
                                    snr_db=45.0)
    rng = np.random.default_rng(seed)
    fields = frames.frame_fields(settings, rng)
    channel, _ = make_cases.choose_channel(settings, rng, fields)
    placed = frames.PlacedFrame(settings, fields, channel, 2 * LEAD, frames.tone_gain(settings))
    total = 2 * LEAD + 2 * frames.frame_length(fields) + 400
    samples = frames.stream([placed], total, 0.0, seed + 1,
                            frame_noise=[frames.noise_for(settings)])
    model_settings = acq_model.Settings(det_plateau=plateau, det_threshold=threshold, timeout=328)
    return fields, acq_model.receive(samples, make_cases.layout_of(fields), model_settings)


# first L-STF sample after the decimator's delay
STF_START = LEAD + (len(acq_model.DECIMATOR) - 1) / 4


@pytest.mark.parametrize("plateau", [0, 1, 2, 3, 5, 9, 72])
def test_detection_after_silence(plateau):
    carrier_hz = -40e3
    fields, result = silent_frame(plateau, carrier_hz=carrier_hz)
    print(f"DET_PLATEAU {plateau}: trigger at s + {result.trigger - STF_START}, coarse error "
          f"{(result.coarse / (2 * np.pi) * ofdm.SAMPLE_RATE - carrier_hz):.0f} Hz")
    assert result.trigger - STF_START >= 16
    assert abs(result.coarse - 2 * np.pi * carrier_hz / ofdm.SAMPLE_RATE) < 2 * np.pi * 2500 / 10e6
    assert result.ltf_end is not None
    checked, _ = check_decisions(fields, result)
    assert checked > 0


@pytest.mark.parametrize("threshold", [0x0200, 0x1000, 0x4000, 0xC000])
def test_earliest_trigger_after_silence(threshold):
    _, result = silent_frame(1, threshold=threshold)
    print(f"DET_THRESHOLD 0x{threshold:04x}: trigger at s + {result.trigger - STF_START}")
    assert result.trigger - STF_START >= 16


def test_missing_long_training_is_not_found():
    settings = frames.FrameSettings(standard="p", data_symbols=2, drop_ltf=True)
    _, _, result = run_frame(settings)
    assert result.trigger is not None
    assert result.ltf_end is None


def test_loop_update_on_the_ngv_stf_breaks_ngv_data():
    settings = frames.FrameSettings(standard="bd", data_symbols=8, carrier_hz=45e3)
    failed = 0
    for seed in range(6):
        fields, _, result = run_frame(settings, acq_model.Settings(), seed=seed)
        try:
            check_decisions(fields, result)
        except AssertionError:
            failed += 1
    print(f"{failed} of 6 frames decided wrongly when the loop updates on the NGV-STF")
    assert failed > 0


def late_config_layout(fields):
    """Layout of an NGV frame whose FRAME_CONFIG applies after the NGV-LTF.

    The NGV-LTF and the NGV data up to the first midamble are taken as
    legacy data with the long-training estimate.
    """
    rows = []
    midamble_seen = False
    for symbol, role, tones in make_cases.layout_of(fields):
        name = next(f.name for f in fields if f.symbol == symbol)
        midamble_seen = midamble_seen or name == "MIDAMBLE"
        if not midamble_seen and symbol >= first_ngv_training(fields):
            role, tones = "data", list(ofdm.LEGACY_TONES)
        rows.append((symbol, role, tones))
    return rows


def first_ngv_training(fields):
    return next(f.symbol for f in fields if f.name == "NGV-LTF")


def wrong_after_ngv_ltf(settings, model_settings, seed):
    """Wrong decisions on tones 1 to 26 after the NGV-LTF, and the worst EVM."""
    rng = np.random.default_rng(seed)
    fields = frames.frame_fields(settings, rng)
    channel, _ = make_cases.choose_channel(settings, rng, fields)
    placed = frames.PlacedFrame(settings, fields, channel, 2 * LEAD, frames.tone_gain(settings))
    total = 2 * LEAD + 2 * frames.frame_length(fields) + 400
    samples = frames.stream([placed], total, frames.noise_for(settings), seed + 1)
    result = acq_model.receive(samples, late_config_layout(fields), model_settings)
    by_symbol = {f.symbol: f for f in fields if f.symbol >= 0}
    wrong = 0
    worst = 0.0
    for symbol, tones, z in result.symbols:
        field = by_symbol[symbol]
        if symbol <= first_ngv_training(fields) or field.expected is None:
            continue
        expected = dict(zip(field.plan, field.expected))
        used = [n for n, k in enumerate(tones) if k in expected and expected[k][0]]
        for n in used:
            modulation, i_index, q_index, _ = expected[tones[n]]
            wrong += ofdm.decide(modulation, z[n]) != (i_index, q_index)
        points = [expected[tones[n]][3] for n in used]
        worst = max(worst, acq_model.evm(z[used], points))
    return wrong, worst


def test_loop_holds_on_an_ngv_ltf_taken_as_data():
    settings = frames.FrameSettings(standard="bd", data_symbols=12, midamble_period=4,
                                    carrier_hz=45e3)
    power_only = acq_model.Settings(hold_without_pilots=True)
    broken = 0
    for seed in range(4):
        wrong, worst = wrong_after_ngv_ltf(settings, HOLD, seed)
        print(f"seed {seed}: NGV-LTF taken as data, {wrong} wrong decisions, worst EVM {worst:.3f}")
        assert wrong == 0
        wrong, worst = wrong_after_ngv_ltf(settings, power_only, seed)
        print(f"seed {seed}: the same without the agreement hold, {wrong} wrong, worst EVM {worst:.3f}")
        broken += wrong > 0
    assert broken > 0


def test_residual_offset_across_midambles():
    settings = frames.FrameSettings(standard="bd", data_symbols=32, midamble_period=4,
                                    carrier_hz=20e3)
    fields, channel, result = run_frame(settings, HOLD, residual=1000.0)
    _, worst = check_decisions(fields, result)
    assert worst <= make_cases.evm_bound(settings, channel, 1000.0)


def test_sampling_clock_drift_moves_the_window():
    settings = frames.FrameSettings(standard="p", data_symbols=60, ppm=120.0, snr_db=33.0)
    fields, _, result = run_frame(settings, HOLD)
    check_decisions(fields, result)
    assert result.window_steps >= 1


def test_decimator_impulse_response():
    unit = 1 << acq_model.DECIMATOR_BITS
    last = len(acq_model.DECIMATOR) - 1
    impulse = np.zeros((2, 60), dtype=complex)
    impulse[:, 10] = unit + 1j * unit
    for phase in (0, 1):
        r = acq_model.decimate(impulse, phase)
        newest = 2 * np.arange(r.shape[1]) + phase
        expected = np.where((newest >= 10) & (newest - 10 <= last),
                            acq_model.DECIMATOR[np.clip(newest - 10, 0, last)], 0)
        assert np.array_equal(r[0].real, expected)
        assert np.array_equal(r[1].imag, expected)
    # the centre tap comes half the filter length after the impulse
    newest = 10 + last // 2
    assert acq_model.decimate(impulse, newest % 2)[0].real[newest // 2] == unit // 2


# the 15-tap filter of RTL freeze, in units of 1/256
FREEZE_DECIMATOR = np.array([-17, 0, 16, 0, -26, 0, 81, 128, 81, 0, -26, 0, 16, 0, -17])

def edge_figures():
    """Gain at the passband edge and rejection at the stopband edge through decimate()."""
    r = acq_model.decimate(halfband_design.edge_tones(4000))

    # both tones leave at 4.375 MHz, the stopband one folded about 5 MHz
    words = np.arange(200, 1800)
    probe = np.exp(-2j * np.pi * halfband_design.PASSBAND_EDGE * words / 10e6)
    figures = []
    for antenna in range(2):
        for part in (r[antenna].real, r[antenna].imag):
            amplitude = 2 * np.abs(part[words] @ probe) / len(words)
            figures.append(20 * np.log10(amplitude / halfband_design.EDGE_AMPLITUDE))
    return figures[:2], [-value for value in figures[2:]]


def decimator_misses():
    """Figures of the specification that the model's DECIMATOR misses."""
    taps = acq_model.DECIMATOR
    bits = acq_model.DECIMATOR_BITS
    misses = []
    centre = len(taps) // 2
    if taps[centre] != 1 << (bits - 1) or taps.sum() != 1 << bits:
        misses.append("DC gain")
    if halfband_design.ripple_db(taps, bits) > halfband_design.RIPPLE_DB:
        misses.append("ripple")
    if halfband_design.rejection_db(taps, bits) < halfband_design.REJECTION_DB:
        misses.append("rejection")
    gains, rejections = edge_figures()
    if max(abs(value) for value in gains) > halfband_design.RIPPLE_DB:
        misses.append("passband edge tone")
    if min(rejections) < halfband_design.REJECTION_DB:
        misses.append("stopband edge tone")
    print(f"edge gains {gains} dB, edge rejections {rejections} dB, misses {misses}")
    return misses


def test_decimator_taps_are_the_design():
    assert list(acq_model.DECIMATOR) == list(halfband_design.design())
    assert acq_model.DECIMATOR_BITS == halfband_design.BITS


def test_decimator_meets_the_specification():
    assert decimator_misses() == []


def test_freeze_decimator_misses_the_specification(monkeypatch):
    monkeypatch.setattr(acq_model, "DECIMATOR", FREEZE_DECIMATOR)
    monkeypatch.setattr(acq_model, "DECIMATOR_BITS", 8)
    misses = decimator_misses()
    assert {"DC gain", "ripple", "rejection", "stopband edge tone"} <= set(misses)
