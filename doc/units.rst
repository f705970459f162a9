Unit interfaces
===============

This page fixes the signals between the units of ``acq_core`` and their
number formats. Every unit is a module of its own file in ``rtl/`` with
exactly the ports listed here. A change of a port goes into this page first.

Conventions
-----------

* Every core unit has ``clk`` and ``rst_n`` (active low, asynchronous assert,
  already synchronized and already combined with the core soft reset).
  ``clk`` is the unit's scan-group clock. In ``func`` all core groups carry
  the same clock, so paths between units are ordinary single-cycle paths.
* Complex samples are packed antenna 0 first, I below Q:
  ``{a1_q, a1_i, a0_q, a0_i}``. Raw samples are 12-bit (48-bit word),
  derotated and transformed samples are 16-bit (64-bit word). All values are
  two's complement.
* Angles are 16-bit signed with π = 2^15. NCO phases and frequencies are
  20-bit with 2π = 2^20, so a 16-bit angle sign-extended to 20 bits is the
  same angle in NCO units.
* A *pulse* is high for exactly one ``clk`` cycle.
* SRAM read data is registered in the wrapper: data is valid two cycles after
  the cycle in which the read is requested.
* Stream ``valid`` pulses from the sample path are at least 12 cycles apart
  (the input FIFO read side paces them), so a unit may take up to 11 cycles
  per sample.

Sample indices
--------------

``acq_control`` keeps ``smp_index[15:0]``, the index of the sample presented
with ``smp_valid``. It increments after every ``smp_valid`` and wraps. Every
later stage carries the index of its sample along with it.

Core units
----------

acq_input_fifo (read side, core)
   ``smp_valid`` (pulse), ``smp_data[47:0]``, ``fifo_overflow`` (sticky,
   write side, synchronized), ``fifo_flush`` from ``acq_control`` is not used:
   the FIFO is cleared only by its resets.

acq_autocorr
   inputs: ``smp_valid``, ``smp_data[47:0]``, ``detect_en`` (level, searching),
   ``det_threshold[15:0]`` (Q0.16), ``det_plateau[7:0]`` (samples),
   ``freeze_clear`` (pulse), CORDIC port 0 results, ``test_mode`` (for the
   clock gate of the sample history).

   outputs: ``det`` (pulse at detection), ``det_index[15:0]`` (index of the
   triggering sample), ``gain_freeze`` (register, set by ``det``, cleared by
   ``freeze_clear`` and reset), ``coarse_valid`` (pulse), ``coarse_freq[19:0]``
   (NCO units per sample), CORDIC port 0 request.

   Metric: ``C(n) = Σa Σk=0..15 ra(n−k)·conj(ra(n−k−16))``,
   ``P(n) = Σa Σk=1..32 |ra(n−k)|²``. ``P(n)`` is the power of the 32
   samples before n, which are both windows of ``C(n−1)``, so it is complete
   when sample n arrives. The sample is above threshold when
   ``|2C(n)|² ≥ (det_threshold/2^16)·P(n)²`` and ``P(n) > 0``, which
   normalizes ``C`` by the mean power of its two windows. Silence or a weak
   signal in either window therefore keeps the metric low, at the start of a
   burst as at its end. Detection is declared when ``det_plateau``
   consecutive samples are above threshold while ``detect_en`` is high
   (``det_plateau`` 0 acts as 1). The threshold test is made on 12-bit
   mantissas with the exponent of ``P`` (``P`` scaled into [2^11, 2^12),
   ``2C`` at the same scale and saturated at ±4095), on
   ``det_threshold[15:4]`` and on the upper 12 bits of the squared ``P``
   mantissa.

   A change of ``det_threshold`` or ``det_plateau`` restarts the plateau
   count. Only samples read (``smp_valid``) in the cycle of the change or
   later are counted, so with a new ``det_plateau`` of N no detection comes
   before the N-th sample read from the change on.

   Coarse offset: ``Csum`` is ``C`` summed over ``det_plateau`` samples
   (at least one) starting 32 samples after the first sample of the plateau.
   Both windows of every summed ``C`` then hold only samples that follow the
   plateau's first sample, so none of them pairs the burst with what came
   before it. The sum ends 32 samples after the triggering sample, whatever
   ``det_plateau`` is, and ``coarse_valid`` follows ``det`` by those 32
   samples and the CORDIC operation. ``coarse_freq`` is the CORDIC angle of
   ``Csum`` divided by 16, sign-extended, so the coarse offset is
   ``angle(Csum)/16``.

   ``gain_freeze`` rises at most 20 cycles after the FIFO read of the
   triggering sample. No ``det`` is reported while ``gain_freeze`` is high,
   while a coarse measurement is in flight, or in a cycle of
   ``freeze_clear``. ``det_index`` counts samples from reset, so it equals
   the ``smp_index`` of the triggering sample.

acq_cordic
   Three ports (0 autocorr, 1 xcorr, 2 equalizer), each with ``req`` (level,
   held until ``done``), ``mode`` (0 vectoring, 1 rotation), ``x[23:0]``,
   ``y[23:0]``, ``z[15:0]``; and ``done`` (pulse), named ``p0_req`` to
   ``p2_done``. A requester drops ``req`` at the clock edge that ends its
   ``done`` cycle, and no grant is made in a ``done`` cycle. Shared results:
   ``x_out[23:0]``, ``y_out[23:0]``, ``z_out[15:0]``, valid with ``done``.
   Fixed priority 0 > 1 > 2, one operation at a time. The chosen request is
   registered before it is granted, so the inputs are taken in the cycle
   before the grant and must be held with ``req``. ``done`` comes 23 cycles
   after the grant, which is 24 cycles after ``req`` rises when the unit is
   idle. Vectoring gives ``z_out = atan2(y, x)`` and
   ``x_out = |x + jy|``; rotation gives ``(x + jy)·e^{jz}``. Both are gain
   compensated. Inputs must keep ``|x|, |y| < 2^22``.

acq_derotator
   inputs: ``smp_valid``, ``smp_data[47:0]``, ``smp_index[15:0]``,
   ``nco_clear`` (pulse: phase, coarse and fine to 0), ``coarse_set`` (pulse)
   with ``coarse_freq[19:0]``, ``fine_set`` (pulse) with ``fine_freq[19:0]``
   and ``fine_ref[15:0]``, replay: ``rep_start`` (pulse) with
   ``rep_index[15:0]``, ``rep_valid`` (pulse), ``rep_data[63:0]``.

   outputs: ``rot_valid`` (pulse), ``rot_data[63:0]``, ``rot_index[15:0]``,
   ``rep_out_valid`` (pulse), ``rep_out_data[63:0]``.

   Live path: ``rot = round(8·r·e^{−jφ(n)})``, where ``φ`` advances by
   ``coarse_freq + fine_freq`` after every sample. On ``fine_set`` the phase
   is also advanced once by ``fine_freq·(smp_index − fine_ref)``, so the live
   phase equals what it would be had the fine offset been applied since
   sample ``fine_ref``. Replay path: samples read back from the capture
   memories were rotated by the coarse offset only. The replay phase starts at
   ``fine_freq·(rep_index − fine_ref)`` on ``rep_start``, each ``rep_valid``
   sample is rotated by ``e^{−jφrep}`` (no scaling), and ``φrep`` then
   advances by ``fine_freq``. Every output part is within 3 LSB of the exact
   value.

   A pulse acts on the live sample presented in its own cycle and on every
   later one. Samples presented earlier keep their phase, also while they
   wait inside the unit.

   * ``coarse_set``: the sample of that cycle is rotated at the phase reached
     so far, and the advance after it uses the new ``coarse_freq``.
   * ``fine_set``: the sample of that cycle, or the next sample if there is
     none, is the first one rotated with the jump. The jump uses
     ``smp_index`` of the ``fine_set`` cycle, which is the index of that
     first sample, and the advance after it uses the new ``fine_freq``.
     ``fine_set`` pulses must be at least 6 cycles apart.
   * ``nco_clear``: the sample of that cycle is rotated at phase 0. It wins
     over a ``coarse_set`` or ``fine_set`` in the same cycle.

   A replay uses the fine offset and reference in force at ``rep_start``
   (a ``fine_set`` in the same cycle counts), and a later ``fine_set`` or
   ``nco_clear`` leaves it unchanged. ``rep_start`` must come when no replay
   sample is inside the unit, and the first ``rep_valid`` at least 10 cycles
   after it.

   Live samples arrive at least 12 cycles apart and replay samples at least
   4 cycles apart, at any offset to each other, the same cycle included.
   One sample of each path can wait while two multipliers rotate another for
   three cycles, live first. Outputs leave in order per path and
   ``rot_valid`` and ``rep_out_valid`` never coincide. ``rot_data`` and
   ``rep_out_data`` are one register, valid only in the cycle of their
   pulse. ``rot_index`` is a register that counts ``rot_valid`` pulses from
   reset. It equals ``smp_index`` less the number of live samples presented
   and not yet out, because both units leave reset together and
   ``smp_index`` counts as this page states.

   =======  ================================================  =======
   path     condition                                         latency
   =======  ================================================  =======
   live     presented 12 or more cycles after ``fine_set``    8
            and ``nco_clear``
   live     presented within 11 cycles after ``fine_set`` or  17
            ``nco_clear`` (waits for its phase)
   replay   any                                               11
   =======  ================================================  =======

   Latency counts cycles from the input pulse to the output pulse.

acq_capture
   inputs: ``rot_valid``, ``rot_data[63:0]``, ``rot_index[15:0]``,
   ``capture_en`` (level), ``rd_req`` (pulse), ``rd_index[15:0]``,
   ``test_mode`` (for the SRAM wrappers).
   outputs: ``rd_valid`` (pulse, two cycles after ``rd_req``),
   ``rd_data[63:0]``.

   Holds cap0 (antenna 0) and cap1 (antenna 1), 256 × 32 (I16 in the low
   half, Q16 in the high half), at address ``rot_index[7:0]``. A sample
   presented with ``rot_valid`` while ``capture_en`` is high is registered
   and written in the next cycle, so the memory pins are driven from
   registers of this unit. Reads happen only while ``capture_en`` is low
   (``acq_control`` ensures this), and ``rd_req`` must not come in the cycle
   after a written ``rot_valid``. If it does, the write wins and no
   ``rd_valid`` follows.

acq_xcorr #(CORR_TAPS = 16)
   inputs: ``rot_valid``, ``rot_data[63:0]``, ``rot_index[15:0]``,
   ``search_en`` (level), ``xc_threshold[15:0]``, CORDIC port 1 results,
   ``test_mode`` (for the clock gate of the sample history).

   outputs: ``ltf_found`` (pulse), ``ltf_end[15:0]`` (index of the last
   sample of the second long-training period), ``fine_valid`` (pulse, after
   ``ltf_found``), ``fine_freq[19:0]``, CORDIC port 1 request.

   Correlates quantized derotated samples of each antenna against the
   conjugated, quantized 64-sample long-training period, ``CORR_TAPS``
   complex taps per cycle, so ``ceil(128 / CORR_TAPS)`` cycles per sample
   (8 at 16, at most 11 within the allowed 12 to 32). The metric is
   ``m(n) = |X0(n)|² + |X1(n)|²`` on the quantized correlations. While
   ``search_en`` is high it finds the largest ``m`` above ``xc_threshold``
   and accepts it as the end of the second period when the largest ``m``
   64 ± 1 samples earlier is at least half of it and its window matches the
   whole period. ``fine_freq`` is
   ``angle(F)/64`` in NCO units (CORDIC angle / 4), with
   ``F = Σa Σn=p1..p1+63 ca(n)·conj(ca(n − 64))`` on the fine levels defined
   below and p1 the first peak. F comes from the same 64 samples also when
   the second peak lies 63 or 65 samples after p1.

   Each 16-bit part is quantized to a 5-bit code c after an arithmetic shift
   by s and saturation to −16 to 15. The shift follows a leaky average L of
   the four ones' complement magnitudes (``L ← L − L/16 + Σ|part|``,
   21 bits) as ``s = max(0, msb(L) − 9)``, taken from the samples before the
   current one. The fine level of sample n on antenna a is
   ``ca(n) = (2ci + 1) + j(2cq + 1)`` from the codes of its I and Q parts,
   so each part lies in ±1 to ±31. The correlator takes the top three bits of each code, q = c >> 2
   (arithmetic), with the level 2q + 1 (±1 to ±7). The reference is the sign
   of each part of the 64-sample L-LTF period (zero counts as positive).
   The unit adds the lag products ``Σa ca(n)·conj(ca(n − 64))`` of every
   sample from the 65th after reset on into two wrapping 19-bit sums, and F
   is the difference of the sums taken before the products of p1 + 64 and
   before those of p1.
   ``Xa`` is kept in half levels (10 bits), so ``m`` is 20 bits and a sample
   is above threshold when ``m ≥ xc_threshold·16``; 0x0600 to 0x0800 suits
   the unit bench at 15 to 40 dB. The first peak is the largest ``m`` above
   threshold, the second the largest in the window 63 to 65 samples later;
   the pair is accepted when the first is at least half of the second, the
   ``m`` 32 samples after the first is below half of the first, which
   rejects the 16-periodic short training, and the first peak's window
   matches the whole period. The window matches the whole period when the
   magnitude of ``X`` over all 64 lags is at least the magnitude N over its
   newest lags alone plus ``floor(N/2)``. Each magnitude is the sum of the
   ones' complement magnitudes of the four 10-bit parts. The newest lags are
   those of the first ``round(64 / CORR_TAPS)`` cycles, 30 at 12 taps and 32
   at 16. A full period gives about twice the magnitude of its newest lags.
   The partial peak at the end of GI2, whose window holds the second half of
   the period behind the end of the short training, gives about the same, so
   the test rejects it as a first peak, also where multipath, the short
   training and the quantization raise it above half of the T1 peak. A first
   peak with no accepted pair is replaced by its window's largest ``m`` or
   dropped. ``ltf_found``
   follows ``ltf_end`` by at most two samples. Each sample is registered
   before the quantizer, and its code enters the history two cycles after
   its ``rot_valid``. CORDIC port 1 ports are
   ``cordic_req``, ``cordic_mode``, ``cordic_x``, ``cordic_y``, ``cordic_z``
   out and ``cordic_done``, ``cordic_z_out`` in.

acq_fft
   Owns fft0 to fft3. Pair 0 is fft0 and fft1, pair 1 is fft2 and fft3.
   Load: ``ld_valid`` (pulse), ``ld_pair``, ``ld_point[5:0]`` (time index),
   ``ld_data[63:0]``. Transform: ``start`` (pulse) with ``start_pair``,
   ``busy``, ``done`` (pulse). Read: ``rd_req`` (pulse) with ``rd_pair``,
   ``rd_bin[5:0]`` (bin k, subcarrier k for k < 32 and k − 64 above),
   ``rd_valid`` (pulse, two cycles later), ``rd_data[63:0]``. Also
   ``test_mode`` (for the SRAM wrappers and the clock gate of the lanes).

   ``X[k] = (1/64)·Σn x[n]·e^{−j2πkn/64}`` on each antenna, with rounding
   at each of the six stages. A transform takes at most 440 cycles. Loads go
   to one pair while the other transforms or is read; ``acq_control`` never
   loads the pair that is busy or being read. Every bank's enable, write
   enable, address and data pins come from flip-flops, so a load is written
   one cycle after ``ld_valid``, and a load in the cycle of ``start`` still
   lands before the first butterfly read. A read goes to its bank in the
   cycle of ``rd_req``, so ``rd_req``, ``rd_pair`` and ``rd_bin`` must come
   straight from flip-flops in the requesting unit.

acq_equalizer
   inputs: ``eq_start`` (pulse) with ``eq_pair``, ``eq_kind[1:0]``
   (0 legacy long training, 1 legacy data, 2 NGV training or midamble,
   3 NGV data), ``eq_header[31:0]``, ``eq_symbol[9:0]`` (pilot polarity
   index, the symbol number from SIGNAL modulo 127, so below 127),
   ``frame_start`` (pulse: clear
   phase, frequency and slope of the phase loop), ``loop_kp[15:0]``,
   ``loop_ki[15:0]``, FFT read port results, CORDIC port 2 results,
   ``out_ready`` (level, the output FIFO has room for a whole record).

   outputs: ``eq_done`` (pulse), FFT read requests, CORDIC port 2 request,
   ``out_valid`` (pulse), ``out_data[31:0]``, ``timing_step[1:0]``
   (``2'b01`` advance the FFT window by a sample, ``2'b11`` retard it,
   valid with ``eq_done``), ``record_dropped`` (pulse).

   Training: ``Ha[k] = Ya[k]·L[k]``, ``D[k] = Σa |Ha[k]|²``,
   ``Wa[k] = conj(Ha[k])/D[k]`` with a pipelined reciprocal, one tone a
   cycle. est0 and est1 hold ``{Wa, Ha}`` (64 bits) per tone. No record is
   written for a training symbol. Data: ``z[k] = Σa Wa[k]·Ya[k]·e^{−j(θ + k·s)}``.
   A record is one header word (``eq_header``) followed by one word per tone
   in ascending subcarrier order, pilots included: 52 tones for kind 1,
   56 for kind 3. A tone word is ``{csi[7:0], z_q[11:0], z_i[11:0]}``, with
   ``z`` in Q2.9 (1.0 = 512) saturated and ``csi`` the saturated
   ``D[k] >> 13``. The loop measures the four pilots (±7, ±21) of symbol n,
   updates ``θ``, ``ω`` and ``s`` and applies them from symbol n + 1. The
   loop does not update on a symbol whose four pilot magnitudes ``|z|`` sum
   below 1.0, as on the NGV-STF, which has no pilot power, nor on one whose
   pilots disagree: the sum of the pilots with their expected signs removed,
   vectored by the CORDIC after the fourth pilot, has less than half the
   summed magnitudes, as on an NGV-LTF taken as legacy data. When a new
   estimate is taken (kind 0 or 2) ``θ`` and ``s`` restart from 0,
   because the estimate holds the phase and slope of its own symbol, while
   the total slope since ``frame_start``, which decides ``timing_step``, is
   kept; ``frame_start`` also clears ``ω``. When ``out_ready`` is low at ``eq_start`` of
   a data symbol, the record is dropped whole and ``record_dropped`` pulses.
   ``eq_done`` comes at most 400 cycles after ``eq_start``.

acq_control
   The frame sequence from detection to ``host_stop`` or abort, the sample
   index, the LTF replay and averaging into the FFT, the FFT windows of every
   symbol, the per-frame midamble schedule, headers and status counters.
   It drives the control inputs listed above and takes the settings block.
   ``coarse_freq`` and ``fine_freq`` go straight from their sources to the
   derotator. Ports that share a name on two units carry a prefix here
   (``cap_`` for the capture memories, ``fft_`` for the FFT).

   host side (synchronized, registered once more before they act):
   ``rx_enable`` (level, CONTROL[0]), ``adc_reset`` (level, ADC domain in
   reset), ``host_stop`` (pulse),
   ``settings_load`` (pulse) with ``settings[95:0]``, ``frame_config_load``
   (pulse) with ``frame_config[15:0]``, ``span_clear`` (pulse, SPAN_MAX
   written). ``settings`` holds the register images of 0x03 to 0x07 and 0x09
   in ascending order, 16 bits each from bit 0, and stays stable from one
   ``settings_load`` to the next.

   status: ``status_state[2:0]``, ``frame_count[15:0]``,
   ``abort_count[15:0]``, ``drop_count[15:0]``, ``span_max[15:0]``.

   sample path: ``smp_valid`` in, ``smp_index[15:0]`` out.

   autocorrelator: ``detect_en``, ``det_threshold[15:0]``,
   ``det_plateau[7:0]``, ``freeze_clear`` out; ``det``, ``det_index[15:0]``,
   ``coarse_valid`` in.

   derotator: ``nco_clear``, ``coarse_set``, ``fine_set``,
   ``fine_ref[15:0]``, ``rep_start``, ``rep_index[15:0]``, ``rep_valid``,
   ``rep_data[63:0]`` out; ``rot_valid``, ``rot_data[63:0]``,
   ``rot_index[15:0]``, ``rep_out_valid``, ``rep_out_data[63:0]`` in. The
   unit counts ``rot_valid`` pulses from reset to get the index of each live
   sample, which equals ``rot_index`` as the derotator defines it, so
   ``rot_index`` is not read and no path runs from ``smp_index`` through the
   derotator back into the load port.

   capture: ``capture_en``, ``cap_rd_req``, ``cap_rd_index[15:0]`` out;
   ``cap_rd_valid``, ``cap_rd_data[63:0]`` in.

   cross-correlator: ``search_en``, ``xc_threshold[15:0]`` out;
   ``ltf_found``, ``ltf_end[15:0]``, ``fine_valid`` in.

   FFT: ``ld_valid``, ``ld_pair``, ``ld_point[5:0]``, ``ld_data[63:0]``,
   ``fft_start``, ``fft_start_pair`` out; ``fft_busy``, ``fft_done`` in.

   equalizer: ``eq_start``, ``eq_pair``, ``eq_kind[1:0]``,
   ``eq_header[31:0]``, ``eq_symbol[9:0]``, ``frame_start``,
   ``loop_kp[15:0]``, ``loop_ki[15:0]`` out; ``eq_done``,
   ``timing_step[1:0]``, ``record_dropped`` in.

   States (``status_state``): 0 disabled, 1 armed, 2 detected, 3 long
   training, 4 symbols, 5 ending. A detection without ``ltf_found`` is
   aborted and counted once the 327th sample after the triggering sample has
   been read. With ``e = ltf_end``, the replay averages T1 and T2 per point
   from sample ``e − 131`` (``(a + b + 1) >> 1`` per part) with ``fine_ref = e`` and
   ``rep_index = e − 131 + 32``, the midpoint of each pair, and the first
   ``rep_valid`` comes 29 cycles after ``rep_start``, the next ones every 4
   cycles. Symbol m (L-SIG is 0)
   has its window at ``e + 13 + 80m`` plus the accumulated timing steps
   (``2'b01`` moves later windows one sample later, ``2'b11`` one sample
   earlier, from the second window after the ``eq_done``). A symbol
   boundary is the cycle in which point 63 of a live window is taken. At a
   boundary the frame settings and loop gains apply, and the frame ends
   there on ``host_stop``, which therefore acts within one symbol (80
   samples); the symbol whose window closes at that boundary is still
   equalized. ``host_stop``, a disable or an ADC reset before the long
   training ends the frame at once, and a disable or ADC reset in a frame
   ends it at once too. ``freeze_clear`` pulses at every frame end and the
   unit re-arms when the FFT and equalizer work of the frame has drained.
   FRAME_CONFIG written outside states 3 and 4 is dropped.

acq_output_fifo
   Write side (core): ``wr_valid`` (pulse), ``wr_data[31:0]``,
   ``wr_space[8:0]`` (free words). Read side (host): ``rd_req`` (pulse),
   ``rd_valid`` (two cycles later), ``rd_data[31:0]``, ``rd_empty``.
   SRAM ``out`` (2P 256 × 32), port A writes on ``clk_core``, port B reads on
   ``clk_host``, Gray pointers through ``acq_sync_bit``.

Host and ADC units
------------------

acq_adc_capture (clk_adc)
   ``adc_data[11:0]``, ``adc_frame`` in; ``cap_valid``, ``cap_antenna``,
   ``cap_i[11:0]``, ``cap_q[11:0]`` out, one antenna sample per ``clk_adc``
   cycle. I is launched on the rising edge and captured on the falling one,
   Q is launched on the falling edge and captured on the next rising one.

acq_halfband (clk_adc)
   Decimates each of the four real streams by 2 to 10 Msps and writes one
   48-bit word every four ``clk_adc`` cycles: ``hb_valid``, ``hb_data[47:0]``.
   With x[m] the newest 20 Msps input of one antenna and part, each output is
   ``(256·x[m−13] + 162·(x[m−12] + x[m−14]) − 52·(x[m−10] + x[m−16])
   + 28·(x[m−8] + x[m−18]) − 19·(x[m−6] + x[m−20]) + 11·(x[m−4] + x[m−22])
   − 8·(x[m−2] + x[m−24]) + 6·(x[m] + x[m−26]) + 256) >> 9``, saturated to
   12 bits (the taps of the specification's Decimator section). The group
   delay is 13 inputs (650 ns), and only every other input is the newest
   input of an output. Which input is the newest input of an output depends
   on the cycle in which the ADC domain leaves reset, and is free. The
   latency D\ :sub:`adc` from the falling ``clk_adc`` edge that launches
   antenna 1's Q of x[m] to the rising edge that writes the word into the
   FIFO is 6.5 cycles.

acq_input_fifo (write side, clk_adc)
   Gray-pointer flip-flop FIFO, 48 bits, 8 deep. ``wr_valid``,
   ``wr_data[47:0]``; a write to a full FIFO is dropped and sets
   ``fifo_overflow``.

acq_spi, acq_regs (clk_host)
   SPI mode 0, oversampled on ``clk_host``, and correct with two samples of
   each ``spi_sck`` level; registers as in the interface document. The
   settings block crosses to the core through ``acq_handshake`` (request and
   acknowledge, data held), the frame settings through a second
   ``acq_handshake`` of their own, and status returns the same way. The host
   copy of the status reads as 0 while the core is in reset and until the
   first transfer after its release has landed.

acq_host_port (clk_host)
   Reads the output FIFO, sends each word as four bytes, least significant
   first, with ``host_valid`` high for each byte and ``host_start`` with the
   first byte of each header.

Wrappers
--------

===================  =========================================================
wrapper              contents
===================  =========================================================
acq_sram_1p_256x32   ``RM_IHPSG13_1P_256x32_c2_bm_bist``, DOUT register
acq_sram_1p_64x64    ``RM_IHPSG13_1P_64x64_c2_bm_bist``, DOUT register
acq_sram_2p_256x32   ``RM_IHPSG13_2P_256x32_c2_bm_bist``, DOUT register (B)
acq_sync_bit         two flip-flops, first stage named ``sync_stage1``
acq_reset_sync       reset synchronizer, bypassed by ``test_mode``
acq_handshake        request/acknowledge bus crossing, data held
acq_clock_gate       ``sg13g2_slgcp_1``, ``SCE`` on ``test_mode``
acq_clock_mux        ``sg13g2_mux2_1``, selects ``clk_core`` in test modes
acq_stagger          delay line of the group's step, selected by ``test_mode``
===================  =========================================================

SRAM wrapper ports: ``clk``, ``test_mode`` (holds ``MEN`` low),
``en``, ``we``, ``addr``, ``wdata``, ``rdata``. The 2P wrapper has an A
(write) and a B (read) port, each with its own clock.

Registers, SPI and records
--------------------------

This section is the draft that the interface document replaces; the
interface document wins where they differ.

SPI is mode 0, most significant bit first, 24 bits a transfer:
bit 23 is 1 for a read, bits 22:16 the address, bits 15:0 the data.
``spi_sck`` runs at most at ``clk_host``/8. On a read, ``spi_miso`` carries
data bits 15:0 during the last 16 bit times, changing after falling edges.
A write takes effect when ``spi_csn`` rises after exactly 24 bits; any other
count is ignored.

=======  ===============  ====  =========  ====================================
address  name             kind  reset      contents
=======  ===============  ====  =========  ====================================
0x00     ID               RO    0xAC01     identification
0x01     CONTROL          RW    0x0000     [0] receiver enable, [1] core soft
                                           reset, [2] ADC soft reset
0x02     STATUS           RO    0x0000     [2:0] frame state, [3] input FIFO
                                           overflow seen, [4] record dropped,
                                           [5] core in reset, [6] ADC in reset
0x03     DET_THRESHOLD    RW    0x4000     autocorrelation threshold, Q0.16
0x04     DET_PLATEAU      RW    0x0020     [7:0] samples above threshold
0x05     XC_THRESHOLD     RW    (unit)     cross-correlation threshold
0x06     LOOP_KP          RW    (unit)     phase loop proportional gain
0x07     LOOP_KI          RW    (unit)     phase loop integral gain
0x08     FRAME_CONFIG     RW    0x0000     [0] midambles on, [2:1] period
                                           (0: 4, 1: 8, 2: 16), [15:8] index
                                           of the first NGV training symbol
0x09     MAX_SYMBOLS      RW    0x0000     [9:0] end a frame after this many
                                           symbols, 0 for no limit
0x0A     FRAME_COUNT      RO    0x0000     frames whose long training was found
0x0B     ABORT_COUNT      RO    0x0000     detections without a long training
0x0C     DROP_COUNT       RO    0x0000     records dropped for lack of room
0x0D     SPAN_MAX         RO    0x0000     largest symbol span in core cycles
                                           since reset (see below); a write of
                                           any value clears it
=======  ===============  ====  =========  ====================================

Registers 0x03 to 0x07 and 0x09 form the settings block, which crosses to
the core after each write to one of them and whenever the core leaves reset.
FRAME_CONFIG crosses only on its own write, applies from the next symbol
boundary of the frame in progress, and is cleared in the core at every frame
end and every reset.

Symbols are numbered from the first symbol after the long training
(L-SIG is 0). With midambles off every symbol is legacy data. With midambles
on, symbols before the first NGV training symbol are legacy data, that
symbol is NGV training, and after it each run of ``period`` NGV data
symbols is followed by one NGV training symbol (the midamble).

``acq_control`` keeps three counts of the symbol. The header index is 10
bits and wraps at 1,024. The polarity index counts modulo 127 and goes to
the equalizer as ``eq_symbol``. The schedule steps on by one at every
boundary and is worked out again only when frame settings apply, by
repeated subtraction from the header index extended by a sticky bit that
is set when the index first wraps. That takes at most 410 cycles and is
exact up to symbol 2,047.

A header word is ``{frame[7:0], symbol[9:0], tones[5:0], kind[1:0], 6'd0}``
with ``tones`` 52 or 56 and ``kind`` 1 (legacy data) or 3 (NGV data).
Training symbols write no record.

The symbol span of symbol n counts core cycles from the last load write of
symbol n into its bank pair to the end of the last write of state that
symbol n + 1 uses (estimate, weight or loop phase). ``acq_control`` measures
it for every kind of symbol and keeps the largest, which the status
transfer carries to SPAN_MAX. It must stay within 1,096.
