"""Reference model of the acquisition receiver."""

from dataclasses import dataclass, field

import numpy as np

import ofdm

# half-band decimator, coefficient of x[m - k] in units of 1/512, as
# model/halfband_design.py gives them
DECIMATOR_BITS = 9
DECIMATOR = np.array([6, 0, -8, 0, 11, 0, -19, 0, 28, 0, -52, 0, 162, 256, 162,
                      0, -52, 0, 28, 0, -19, 0, 11, 0, -8, 0, 6])


@dataclass
class Settings:
    """Register values as the host writes them."""
    det_threshold: int = 0x4000
    det_plateau: int = 0x20
    window_backoff: int = 4        # samples the FFT window starts ahead of the guard end
    xc_fraction: float = 0.125     # threshold as a share of a perfect match's metric
    loop_kp: float = 0x8000 / 65536
    loop_ki: float = 0x199A / 65536
    slope_gain: float = 0.5
    timeout: int = 400
    hold_without_pilots: bool = False   # leave the loop alone on a symbol with no pilot power


def decimate(samples20, phase=0):
    """Both antennas from 20 Msps to 10 Msps; output n has newest input 2n + phase.

    Integer arithmetic as the decimator: each part is rounded with
    (sum + 256) >> 9 and saturated to 12 bits. Inputs before the first are 0.
    """
    half = 1 << (DECIMATOR_BITS - 1)
    out = []
    for antenna in range(2):
        parts = []
        for part in (samples20[antenna].real, samples20[antenna].imag):
            x = np.round(part).astype(np.int64)
            y = np.convolve(x, DECIMATOR)[:len(x)]
            y = np.floor_divide(y + half, 1 << DECIMATOR_BITS)
            parts.append(np.clip(y, -2048, 2047)[phase::2])
        out.append(parts[0] + 1j * parts[1])
    return np.array(out)


def autocorr_metric(r):
    """C(n) and P(n) summed over both antennas, as integers in float."""
    lag = np.zeros_like(r)
    lag[:, 16:] = r[:, :-16]
    product = (r * np.conj(lag)).sum(axis=0)
    power = (np.abs(lag) ** 2).sum(axis=0)
    kernel = np.ones(16)
    c = np.convolve(product, kernel)[:r.shape[1]]
    p = np.convolve(power, kernel)[:r.shape[1]]
    return c, p


def mantissa(value, lead):
    """value * 2^11 >> lead, rounded down and saturated at +-4095."""
    shifted = np.where(lead >= 11, np.floor_divide(value, 2.0 ** np.maximum(lead - 11, 0)),
                       value * 2.0 ** np.maximum(11 - lead, 0))
    return np.clip(shifted, -4095, 4095)


def above_threshold(c, p, det_threshold):
    """Threshold test on 12-bit mantissas scaled by the exponent of P."""
    lead = np.frexp(np.maximum(p, 1))[1] - 1
    p_mantissa = mantissa(p, lead)
    c_i = mantissa(c.real, lead)
    c_q = mantissa(c.imag, lead)
    limit = (det_threshold >> 4) * np.floor_divide(p_mantissa ** 2, 4096)
    return (c_i ** 2 + c_q ** 2 >= limit) & (p > 0)


def detect(r, settings, armed_from=0):
    """Index of the triggering sample and the coarse offset in rad per sample.

    The coarse offset comes from C summed over the det_plateau samples after
    the triggering sample, because the plateau's own first samples still hold
    noise in the lagged window.
    """
    c, p = autocorr_metric(r)
    above = above_threshold(c, p, settings.det_threshold)
    plateau = max(settings.det_plateau, 1)
    run = 0
    for n in range(armed_from, len(above)):
        run = run + 1 if above[n] else 0
        if run >= plateau:
            csum = c[n + 1:n + 1 + plateau].sum()
            return n, np.angle(csum) / 16.0
    return None, 0.0


QUANT_LEVELS = 2


def quantize(x, levels=None):
    """I and Q rounded to a few levels of their rms, the cross-correlator's input."""
    levels = QUANT_LEVELS if levels is None else levels
    if levels == 1:
        return np.sign(x.real) + 1j * np.sign(x.imag)
    scale = np.sqrt(np.mean(np.abs(x) ** 2) / 2) / levels + 1e-12
    return (np.clip(np.round(x.real / scale), -2 * levels, 2 * levels)
            + 1j * np.clip(np.round(x.imag / scale), -2 * levels, 2 * levels))


# lags of the window's newest part, the first five cycles of the chip's 12 taps
NEWEST_LAGS = 30


def ltf_period():
    """One 64-sample period of the L-LTF in the time domain."""
    return np.fft.ifft(ofdm.tone_map_to_bins(ofdm.ltf_values())) * ofdm.FFT_SIZE


def cross_correlate(rot, start, stop):
    """m(n), X_a(n) and X_a over the newest lags alone, over [start, stop) on quantized samples."""
    reference = np.conj(quantize(ltf_period()))
    newest_reference = reference.copy()
    newest_reference[:64 - NEWEST_LAGS] = 0
    q = quantize(rot)
    x = np.zeros((2, rot.shape[1]), dtype=complex)
    newest = np.zeros((2, rot.shape[1]), dtype=complex)
    for antenna in range(2):
        # index n is the last sample of the 64-sample window
        x[antenna, 63:] = np.convolve(q[antenna], reference[::-1])[63:rot.shape[1]]
        newest[antenna, 63:] = np.convolve(q[antenna], newest_reference[::-1])[63:rot.shape[1]]
    m = (np.abs(x) ** 2).sum(axis=0)
    energy = np.zeros(rot.shape[1])
    energy[63:] = np.convolve((np.abs(q) ** 2).sum(axis=0), np.ones(64))[63:rot.shape[1]]
    perfect = energy * (np.abs(reference) ** 2).sum()
    m[:start] = 0
    m[stop:] = 0
    return m, x, newest, perfect


def full_period(x, newest, n):
    """Whether the window ending at n matches in its older part as well as its newest.

    A full period gives about twice the magnitude of its newest lags. The
    partial peak at the end of GI2 gives about the same. The magnitude is
    the sum of |re| + |im| over both antennas.
    """
    def magnitude(z):
        return (np.abs(z.real) + np.abs(z.imag)).sum()
    return magnitude(x[:, n]) >= 1.5 * magnitude(newest[:, n])


@dataclass
class Result:
    trigger: int = None
    coarse: float = 0.0
    ltf_end: int = None
    fine: float = 0.0
    symbols: list = field(default_factory=list)   # (symbol, kind, tones, z)
    window_steps: int = 0


def receive(samples20, layout, settings=Settings(), phase=0, armed_from=0, midambles=None):
    """Run one frame through the model.

    layout: list of (symbol index, role, tones) in air order after the long
    training, where role is "data" or "training". Returns a Result.
    """
    r = decimate(samples20, phase)
    result = Result()
    trigger, coarse = detect(r, settings, armed_from)
    result.trigger = trigger
    result.coarse = coarse
    if trigger is None:
        return result

    # derotate by the coarse offset from the trigger on
    n = np.arange(r.shape[1])
    rot = r * np.exp(-1j * coarse * (n - trigger))

    # find the end of the second long-training period
    stop = min(trigger + settings.timeout, r.shape[1])
    m, x, newest, perfect = cross_correlate(rot, trigger, stop)
    order = np.argsort(m)[::-1]
    ltf_end = None
    for peak in order[:8]:
        if m[peak] < settings.xc_fraction * perfect[peak]:
            break
        first = peak - 65 + int(np.argmax(m[peak - 65:peak - 62]))
        if m[first] >= m[peak] / 2 and full_period(x, newest, first):
            ltf_end = int(peak)
            break
    if ltf_end is None:
        return result
    result.ltf_end = ltf_end
    # fine offset from X exactly 64 samples after the first peak
    fine = np.angle((x[:, first + 64] * np.conj(x[:, first])).sum()) / 64.0
    result.fine = fine
    rot = rot * np.exp(-1j * fine * (n - ltf_end))

    # long-training estimate from both periods averaged
    backoff = settings.window_backoff
    base = ltf_end - 127 - backoff
    average = 0.5 * (rot[:, base:base + 64] + rot[:, base + 64:base + 128])
    spectrum = np.fft.fft(average, axis=1) / ofdm.FFT_SIZE
    ltf = ofdm.tone_map_to_bins(ofdm.ngv_ltf_values())
    estimate = spectrum * ltf
    theta = omega = slope = 0.0
    offset = 0
    start = ltf_end + 1
    for symbol, role, tones in layout:
        begin = start + ofdm.GUARD - backoff + offset
        start += ofdm.SYMBOL
        if begin + 64 > rot.shape[1]:
            break
        y = np.fft.fft(rot[:, begin:begin + 64], axis=1) / ofdm.FFT_SIZE
        if role == "training":
            estimate = y * ltf
            theta = 0.0
            slope = 0.0
            continue
        bins = np.array(tones) % ofdm.FFT_SIZE
        h = estimate[:, bins]
        power = (np.abs(h) ** 2).sum(axis=0)
        z = (np.conj(h) * y[:, bins]).sum(axis=0) / power
        z = z * np.exp(-1j * (theta + np.array(tones) * slope))
        result.symbols.append((symbol, tones, z))

        # pilot phase and slope, applied from the next symbol
        pilots = ofdm.pilot_values(symbol)
        where = [list(tones).index(k) for k in ofdm.PILOT_TONES]
        error = z[where] * pilots
        if settings.hold_without_pilots and np.abs(error).sum() < 0.25 * len(where):
            continue
        common = np.angle(error.sum())
        residual = np.angle(error * np.exp(-1j * common))
        tilt = np.dot(residual, ofdm.PILOT_TONES) / np.dot(ofdm.PILOT_TONES, ofdm.PILOT_TONES)
        omega += settings.loop_ki * common
        theta += omega + settings.loop_kp * common
        slope += settings.slope_gain * tilt
        half = np.pi / ofdm.FFT_SIZE
        if abs(slope) >= half:
            step = int(np.sign(slope))
            offset -= step
            slope -= step * 2 * half
            result.window_steps += 1
    return result


def evm(z, points):
    """RMS error vector over the rms of the ideal points."""
    points = np.asarray(points)
    return np.sqrt(np.mean(np.abs(z - points) ** 2) / np.mean(np.abs(points) ** 2))
