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
    hold_on_disagreement: bool = False  # and on one whose pilots do not agree in phase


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


# samples from the plateau's first sample to the first one in the coarse sum
COARSE_GAP = 32


def autocorr_metric(r):
    """C(n) and P(n) summed over both antennas, as integers in float.

    P(n) is the power of the 32 samples before n, both windows of C(n - 1),
    so that it is complete when sample n arrives.
    """
    lag = np.zeros_like(r)
    lag[:, 16:] = r[:, :-16]
    product = (r * np.conj(lag)).sum(axis=0)
    power = (np.abs(r) ** 2).sum(axis=0)
    c = np.convolve(product, np.ones(16))[:r.shape[1]]
    p = np.zeros(r.shape[1])
    p[1:] = np.convolve(power, np.ones(32))[:r.shape[1] - 1]
    return c, p


def mantissa(value, lead):
    """value * 2^11 >> lead, rounded down and saturated at +-4095."""
    shifted = np.where(lead >= 11, np.floor_divide(value, 2.0 ** np.maximum(lead - 11, 0)),
                       value * 2.0 ** np.maximum(11 - lead, 0))
    return np.clip(shifted, -4095, 4095)


def above_threshold(c, p, det_threshold):
    """|2C|^2 against T * P^2 on 12-bit mantissas scaled by the exponent of P."""
    lead = np.frexp(np.maximum(p, 1))[1] - 1
    p_mantissa = mantissa(p, lead)
    c_i = mantissa(2 * c.real, lead)
    c_q = mantissa(2 * c.imag, lead)
    limit = (det_threshold >> 4) * np.floor_divide(p_mantissa ** 2, 4096)
    return (c_i ** 2 + c_q ** 2 >= limit) & (p > 0)


def detect(r, settings, armed_from=0):
    """Index of the triggering sample and the coarse offset in rad per sample.

    The coarse offset comes from C summed over det_plateau samples from the
    32nd after the plateau's first sample on, so that both windows of every
    summed C hold only samples of the plateau and after it.
    """
    c, p = autocorr_metric(r)
    above = above_threshold(c, p, settings.det_threshold)
    plateau = max(settings.det_plateau, 1)
    run = 0
    for n in range(armed_from, len(above)):
        run = run + 1 if above[n] else 0
        if run >= plateau:
            first = n - plateau + 1 + COARSE_GAP
            csum = c[first:first + plateau].sum()
            return n, np.angle(csum) / 16.0
    return None, 0.0


# cross-correlator quantizer: 5-bit codes, of which the correlator takes the top 3
CODE_BITS = 5
LEVEL_SHIFT = 9
ROT_SCALE = 8


def derotator_samples(rot):
    """Parts as the derotator delivers them, round(8 r) saturated to 16 bits."""
    parts = [np.clip(np.round(ROT_SCALE * rot.real), -32768, 32767),
             np.clip(np.round(ROT_SCALE * rot.imag), -32768, 32767)]
    return parts[0].astype(np.int64), parts[1].astype(np.int64)


def quantize(rot):
    """Codes of each part, as the cross-correlator's quantizer gives them.

    The shift follows a leaky average L of the four parts' ones' complement
    magnitudes (L <- L - L/16 + sum), taken from the samples before the
    current one, as max(0, msb(L) - 9). Returns the 5-bit codes as an integer
    array (2 antennas, 2 parts I and Q, samples).
    """
    real, imag = derotator_samples(rot)
    parts = np.stack([real[0], imag[0], real[1], imag[1]], axis=1).tolist()
    top = (1 << (CODE_BITS - 1)) - 1
    codes = np.zeros((len(parts), 4), dtype=np.int64)
    level = 0
    shift = 0
    for n, sample in enumerate(parts):
        codes[n] = [min(max(v >> shift, -top - 1), top) for v in sample]
        level = level - (level >> 4) + sum((v if v >= 0 else ~v) & 0x7FFF for v in sample)
        shift = max(0, level.bit_length() - 1 - LEVEL_SHIFT)
    return codes.T.reshape(2, 2, -1)


def levels(codes, bits=CODE_BITS):
    """Complex level 2q + 1 of each part's code, or of its top bits."""
    q = codes >> (CODE_BITS - bits)
    return (2 * q[:, 0] + 1) + 1j * (2 * q[:, 1] + 1)


# lags of the window's newest part, the first five cycles of the chip's 12 taps
NEWEST_LAGS = 30


def ltf_period():
    """One 64-sample period of the L-LTF in the time domain."""
    return np.fft.ifft(ofdm.tone_map_to_bins(ofdm.ltf_values())) * ofdm.FFT_SIZE


def ltf_signs():
    """Sign of each part of the L-LTF period, zero as positive."""
    period = ltf_period()
    return np.where(period.real < -1e-9, -1, 1) + 1j * np.where(period.imag < -1e-9, -1, 1)


def cross_correlate(rot, start, stop):
    """m(n), X_a(n), X_a over the newest lags alone and the codes over [start, stop), X_a on the 3-bit codes."""
    reference = np.conj(ltf_signs())
    newest_reference = reference.copy()
    newest_reference[:64 - NEWEST_LAGS] = 0
    codes = quantize(rot)
    q = levels(codes, 3)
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
    return m, x, newest, perfect, codes


def lag_sum(codes, first):
    """Sum over both antennas of each 5-bit level times the conjugate of the
    level 64 samples earlier, over the 64 samples from first."""
    q = levels(codes)
    span = np.arange(first, first + 64)
    return (q[:, span] * np.conj(q[:, span - 64])).sum()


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
    m, x, newest, perfect, codes = cross_correlate(rot, trigger, stop)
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
    # fine offset from the codes of the first peak and the 63 samples after it
    first = ltf_end - 65 + int(np.argmax(m[ltf_end - 65:ltf_end - 62]))
    fine = np.angle(lag_sum(codes, first)) / 64.0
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
        if settings.hold_on_disagreement and 2 * np.abs(error.sum()) < np.abs(error).sum():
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
