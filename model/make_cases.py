#!/usr/bin/env python3
"""Bench vectors for every run of the top-level testbench."""

import argparse
import os
import sys
from dataclasses import dataclass, replace

# keep to the machine's share of cores
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model  # noqa: E402
import frames  # noqa: E402
import ofdm  # noqa: E402

COMMAND = "python3 model/make_cases.py"

# EVM allowance for fixed-point arithmetic and phase-loop jitter
IMPLEMENTATION_EVM = 0.06

# A weak frame at high SNR sees no channel noise and almost no clipping, so
# it is held to the datapath's own rounding, which gives about 0.013 in the RTL.
PRECISION_EVM = 0.013
EVM_MARGIN = 1.3

# decision margin in standard deviations of the predicted tone noise
DECISION_SIGMA = 6.0

GAP = 120

@dataclass
class Item:
    settings: frames.FrameSettings
    gap_before: int = GAP          # 10 Msps samples of noise before the frame
    received: bool = True          # records are expected
    residual_hz: float = 0.0       # carrier step after the long training
    implementation_evm: float = IMPLEMENTATION_EVM


def predicted_tone_noise(settings, channel, tones):
    """Standard deviation per axis of each equalized tone, relative to unit tones."""
    response = frames.channel_response(channel, tones)
    gain = frames.tone_gain(settings)
    noise = frames.noise_for(settings)
    # per-bin noise after decimation and the 1/64 transform, over the tone amplitude
    variance_bin = (noise ** 2) / 64.0 / gain ** 2
    combined = (np.abs(response) ** 2).sum(axis=0)
    # the legacy estimate averages two periods, the NGV estimate has one symbol
    share = 2.0 if settings.standard == "bd" else 1.5
    return np.sqrt(share * variance_bin / combined), combined


def choose_channel(settings, rng, fields):
    """Draw channels until every data tone has its decision margin."""
    for _ in range(50):
        channel = frames.make_channel(settings, rng)
        tones = ofdm.NGV_TONES if settings.standard == "bd" else ofdm.LEGACY_TONES
        sigma, _ = predicted_tone_noise(settings, channel, tones)
        half = 1.0 / np.sqrt(10.0) if settings.modulation == ofdm.QAM16 else 1.0 / np.sqrt(2.0)
        if (half / sigma).min() >= DECISION_SIGMA:
            return channel, sigma
    raise RuntimeError("no channel with the decision margin")


def evm_bound(settings, channel, residual_hz=0.0, implementation_evm=IMPLEMENTATION_EVM):
    tones = ofdm.NGV_TONES if settings.standard == "bd" else ofdm.LEGACY_TONES
    sigma, _ = predicted_tone_noise(settings, channel, tones)
    noise_evm = np.sqrt(np.mean(2 * sigma ** 2))
    # a carrier step turns the symbols before the loop catches up by about two symbols of it
    tracking_evm = 2 * 2 * np.pi * abs(residual_hz) * ofdm.SYMBOL / ofdm.SAMPLE_RATE
    return EVM_MARGIN * np.sqrt(noise_evm ** 2 + implementation_evm ** 2 + tracking_evm ** 2)


def layout_of(fields):
    rows = []
    for f in fields:
        if f.symbol < 0:
            continue
        role = "data" if f.kind else "training"
        rows.append((f.symbol, role, list(f.plan) if f.plan is not None else []))
    return rows


def build(items, seed, tail=400, floor=None):
    """Place the frames, make the stream and the expected records.

    floor is the noise rms between frames, by default that of the quietest frame.
    """
    rng = np.random.default_rng(seed)
    placed = []
    position = 0
    info = []
    for item in items:
        s = item.settings
        fields = frames.frame_fields(s, rng)
        channel, _ = choose_channel(s, rng, fields)
        position += 2 * item.gap_before
        frame = frames.PlacedFrame(s, fields, channel, position, frames.tone_gain(s))
        placed.append(frame)
        info.append((item, fields, channel, position))
        position += 2 * frames.frame_length(fields) + 2
    total = position + 2 * tail
    # the quietest frame sets the floor, the others add their own noise
    frame_noise = [frames.noise_for(i.settings) for i in items]
    if floor is None:
        floor = min(frame_noise)
    samples = frames.stream(placed, total, floor, seed + 1000,
                            residual=[i.residual_hz for i in items], frame_noise=frame_noise)
    return samples, info


def frame_records(fields):
    return [f for f in fields if f.symbol >= 0 and f.kind]


def trigger_cycles(samples, position, length, armed_from):
    """ADC cycle carrying antenna 1 of the triggering sample's newest input, per decimator phase."""
    cycles = []
    for phase in (0, 1):
        r = acq_model.decimate(samples[:, :position + 2 * length], phase)
        first = max(armed_from - phase + 1, 0) // 2
        trigger, _ = acq_model.detect(r, acq_model.Settings(), first)
        if trigger is None:
            return None
        newest = 2 * trigger + phase
        cycles.append(2 * newest + 1)
    return cycles


def write_case(directory, name, items, seed, notes="", floor=None, command=COMMAND):
    heading = f"// generated by {command}, do not edit\n"
    samples, info = build(items, seed, floor=floor)
    words = frames.adc_words(samples)
    adc_path = os.path.join(directory, f"{name}_adc.hex")
    with open(adc_path, "w") as out:
        out.write(heading)
        out.write("".join(f"{w:06x}\n" for w in words))

    expected = []
    received = [(item, fields, channel, position) for item, fields, channel, position in info]
    expected.append(len(received))
    expected.append(len(words))
    previous_end = 0
    for item, fields, channel, position in received:
        records = frame_records(fields)
        length = frames.frame_length(fields)
        arm = max(previous_end, position - 2 * item.gap_before // 2)
        triggers = trigger_cycles(samples, position, length, arm) if item.received else None
        previous_end = position + 2 * length
        bound = evm_bound(item.settings, channel, item.residual_hz, item.implementation_evm)
        symbols = max(f.symbol for f in fields if f.symbol >= 0) + 1
        config = 0
        first = frames.first_ngv_training(fields)
        if item.settings.standard == "bd" and first is not None:
            period = {4: 0, 8: 1, 16: 2}[item.settings.midamble_period]
            config = (first << 8) | (period << 1) | 1
        flags = (1 if item.received else 0) | (2 if item.settings.standard == "bd" else 0)
        expected.append(2 * position)
        expected.extend([0xFFFFFFFF] * 2 if triggers is None else triggers)
        expected.append((int(round(bound * 1000)) << 16) | len(records))
        expected.append((config << 16) | symbols)
        expected.append(flags)
        for f in records:
            tones = len(f.plan)
            header = (f.symbol << 14) | (tones << 8) | (f.kind << 6)
            end = 2 * (position + 2 * (f.start + f.length)) - 1
            expected.append(header)
            expected.append(end)
            for modulation, i_index, q_index, point in f.expected:
                code = {0: 0, ofdm.BPSK: 1, ofdm.QPSK: 2, ofdm.QAM16: 3}[modulation]
                i_value = int(round(point.real * 512)) & 0xFFF
                q_value = int(round(point.imag * 512)) & 0xFFF
                expected.append((code << 30) | (q_index << 28) | (i_index << 26)
                                | (q_value << 12) | i_value)
    exp_path = os.path.join(directory, f"{name}_exp.hex")
    with open(exp_path, "w") as out:
        out.write(heading)
        out.write("".join(f"{w & 0xFFFFFFFF:08x}\n" for w in expected))
    print(f"{name}: {len(info)} frames, {len(words)} ADC cycles, "
          f"{len(expected)} expected words")
    return samples, info


def bd(**kw):
    return frames.FrameSettings(standard="bd", **kw)


def p(**kw):
    return frames.FrameSettings(standard="p", **kw)


def cases(size):
    """Runs and their frames. size scales the long runs."""
    rng = np.random.default_rng(11)

    def offset():
        return float(rng.uniform(-60e3, 60e3))

    table = {}

    # sustained workload: NGV frames back to back, midamble every four symbols
    table["frames"] = [Item(bd(data_symbols=12, midamble_period=4, carrier_hz=offset(), seed=i,
                               snr_db=30.0))
                       for i in range(size)]

    # residual offset across eight midambles, then a second transmitter of opposite sign
    table["residual"] = [
        Item(bd(data_symbols=36, midamble_period=4, carrier_hz=offset(), snr_db=30.0), residual_hz=1000.0),
        Item(p(data_symbols=12, carrier_hz=offset(), snr_db=30.0), residual_hz=-1000.0),
    ]

    # 802.11p then 802.11bd with defaults, then 802.11bd with midambles, then 802.11p,
    # then a weak 802.11p frame at high SNR for the datapath's precision
    table["mixed"] = [
        Item(p(data_symbols=8, carrier_hz=offset())),
        Item(bd(data_symbols=8, midamble_period=4, carrier_hz=offset())),
        Item(bd(data_symbols=8, midamble_period=8, carrier_hz=offset(), modulation=ofdm.QPSK)),
        Item(p(data_symbols=10, carrier_hz=offset())),
        Item(p(data_symbols=6, carrier_hz=-35e3, snr_db=60.0, taps=1, amplitude=100.0),
             implementation_evm=PRECISION_EVM),
    ]

    # noise alone, a frame without its long training, good frames after each
    table["abort"] = [
        Item(p(data_symbols=6, carrier_hz=offset()), gap_before=900),
        Item(p(data_symbols=6, carrier_hz=offset(), drop_ltf=True), received=False),
        Item(p(data_symbols=6, carrier_hz=offset()), gap_before=500),
    ]

    # settings through a core soft reset, then a mid-frame loop gain write
    table["settings"] = [
        Item(p(data_symbols=8, carrier_hz=offset()), gap_before=200),
        Item(p(data_symbols=8, carrier_hz=offset())),
    ]

    # resets in traffic
    table["resets"] = [Item(p(data_symbols=6, carrier_hz=offset()), gap_before=200) for _ in range(6)]

    # host_stop early, late, twice, during a midamble and in acquisition, then a disable in a
    # frame's fifth symbol and one in a frame's first symbol, each followed by a whole frame
    table["stop"] = [
        Item(bd(data_symbols=8, midamble_period=4, carrier_hz=offset())),
        Item(bd(data_symbols=8, midamble_period=4, carrier_hz=offset())),
        Item(bd(data_symbols=8, midamble_period=4, carrier_hz=offset())),
        Item(bd(data_symbols=8, midamble_period=4, carrier_hz=offset())),
        Item(p(data_symbols=6, carrier_hz=offset())),
        Item(p(data_symbols=6, carrier_hz=25e3)),
        Item(p(data_symbols=6, carrier_hz=-40e3)),
        Item(p(data_symbols=6, carrier_hz=-15e3)),
        Item(p(data_symbols=6, carrier_hz=45e3)),
    ]

    # sampling-clock drift over a long 802.11p frame, then an 802.11bd frame
    # drifting the other way with a midamble every 16 symbols
    table["drift"] = [
        Item(p(data_symbols=60, carrier_hz=offset(), ppm=120.0, snr_db=33.0)),
        Item(bd(data_symbols=60, midamble_period=16, carrier_hz=offset(), ppm=-120.0, snr_db=33.0)),
    ]

    # register checks, a cross-correlation threshold that no frame reaches, then a good frame
    table["registers"] = [
        Item(p(data_symbols=4, carrier_hz=offset()), gap_before=300, received=False),
        Item(p(data_symbols=6, carrier_hz=offset()), gap_before=400),
    ]
    return table


# The design review's drift case: 40 ppm between the transmitter's and the
# transceiver's reference, which moves the carrier at 5.9 GHz and the sample
# clock alike, over an 802.11p frame of 251 symbols (L-SIG and 250 data).
LONG_PPM = 40.0
LONG_CARRIER_HZ = LONG_PPM * 1e-6 * 5.9e9


def long_cases():
    """Runs kept out of the sign-off bench, too long for its time limit."""
    return {
        "drift_long": [Item(p(data_symbols=250, carrier_hz=LONG_CARRIER_HZ, ppm=LONG_PPM, snr_db=33.0))],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--frames", type=int, default=5, help="frames in the workload run")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--long", action="store_true",
                        help="write the long runs instead, which no sign-off run reads")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.long:
        for index, (name, items) in enumerate(long_cases().items()):
            if args.only and name not in args.only:
                continue
            write_case(args.out, name, items, seed=200 + index)
        return
    for index, (name, items) in enumerate(cases(args.frames).items()):
        if args.only and name not in args.only:
            continue
        write_case(args.out, name, items, seed=100 + index)


if __name__ == "__main__":
    main()
