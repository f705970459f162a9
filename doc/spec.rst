acq_chip specification
======================

acq_chip is a two-antenna acquisition and carrier-tracking receiver for
802.11p and 802.11bd frames in 10 MHz channels, built in the IHP SG13G2 PDK.
It sits between a V2X transceiver and the host baseband. The transceiver
sends both antennas' 12-bit I/Q samples on a 40 MHz DDR bus. The chip
decimates each antenna to 10 Msps, detects a frame on its short training,
freezes the transceiver gain and measures the coarse carrier offset. It sets
symbol timing and the fine offset from the long training, transforms every
symbol, equalizes it with least-squares channel estimates and a pilot phase
loop, and combines the two antennas by maximum ratio. Every equalized symbol
leaves as one record on an 8-bit, 50 MHz host port.

The chip does not decode the signal fields. The host reads them from the
records, tells the chip over SPI where the NGV training symbols of an
802.11bd frame are, and ends each frame with ``host_stop``. What you see at
the pins and registers is specified in the Chip interface page. The signals
between units are fixed in the Unit interfaces page.

Levels and names
----------------

The chip is implemented flat, as one level with nine SRAM macros and 53
pads. Its size as built is given under Sizes and margins. There is no
hardened partition, so the IR-drop limit is not shared between levels and no
flat-timing step across levels is needed.

==========================  ===============================================
item                        name
==========================  ===============================================
top module, sign-off level  ``acq_chip`` (``signoff/acq_chip.toml``)
core below the pads         ``acq_core`` (a module, not a partition)
clocks (pad names)          ``clk_core`` 7.30 ns, ``clk_adc`` 25.0 ns,
                            ``clk_host`` 20.0 ns
modes                       ``func``, ``shift``, ``capture``
sizing parameter            ``CORR_TAPS``, cross-correlator taps per cycle,
                            16 planned, 12 to 32 allowed, built at 12
==========================  ===============================================

Clocks and modes
----------------

The three clocks are asynchronous to each other. The ADC domain holds the
DDR capture, the decimator and the write side of the input FIFO. The host
domain holds the SPI slave, the registers, the read side of the output FIFO
and the host port. Everything else runs on ``clk_core``. Every crossing is a
two-flop synchronizer (``acq_sync_bit``), a Gray-pointer FIFO or a
request/acknowledge handshake with held data (``acq_handshake``).

=======  =============  ===========  =======================================
mode     ``test_mode``  ``scan_en``  clocks
=======  =============  ===========  =======================================
func     0              0            each domain on its own pad
shift    1              1            every domain on the ``clk_core`` pad at
                                     25 MHz (40 ns), four staggered groups
capture  1              0            as shift, with the stagger still on
=======  =============  ===========  =======================================

In both test modes a clock mux (``acq_clock_mux``) at the root of the ADC
and host domains selects ``clk_core``, ahead of the group's stagger delay.
The stagger is selected by ``test_mode`` alone, so it never switches while
``scan_en`` toggles between shift and capture. The reset synchronizers are
bypassed, so ``rst_n`` acts directly, and every clock gate's test enable is
tied to ``test_mode``, so all gates are open. ``test_mode`` may change only
while ``rst_n`` is low, because the synchronizers hold shifted data when a
test mode ends. ``scan_en`` must be 0 in ``func``.

Resets
------

There are three resets. ``rst_n`` is the chip reset and reaches every
domain. The CONTROL register holds two soft resets, one for the ADC domain
and one for the core. The host domain holds the registers and is reset only
by ``rst_n``. Any reset ends the frame in progress, as ``host_stop`` does but
at once, and drops ``gain_freeze``.

``rst_n`` is asserted asynchronously and released in each domain through its
own ``acq_reset_sync``. Each soft reset is a level in the host domain. Every
receiving domain takes it through ``acq_sync_bit`` and a domain reset
register (``acq_reset_ctrl``), so both its assertion and its release are
synchronized to the receiving clock and change only on that clock's edges. A soft reset reaches both sides of every FIFO that its
domain shares, each side through its own synchronizer, so both pointers of a
crossing clear together and no stale word crosses. In the core the ADC soft
reset first stops FIFO reads and aborts the frame, and only then clears the
read pointer.

====================  =====================  =====================  =======================
effect                ``rst_n``              ADC soft reset         core soft reset
====================  =====================  =====================  =======================
source                pad, active low        CONTROL[2] = 1         CONTROL[1] = 1
ADC domain            reset                  reset                  input FIFO write side
                                                                    only
core domain           reset                  input FIFO read side,  reset, settings to
                                             frame aborted          defaults, counters to 0
host domain           reset, registers to    not reset              output FIFO read side,
                      their reset values                            STATUS[4:0], the
                                                                    counters and SPAN_MAX
                                                                    read 0
settings in the core  defaults, then resent  kept                   defaults, then resent
                                                                    at release
====================  =====================  =====================  =======================

The core arms as soon as the enable bit reaches it and its own reset and
the ADC soft reset are released (``acq_control`` takes ``rx_enable`` and
``adc_reset`` only). After ``rst_n`` or the core soft reset the settings
block is sent again when the core leaves reset, and until it arrives the
core uses the reset values of the settings. The ADC soft reset leaves the
core's settings as they are, so after it the core re-arms without a
settings transfer.

Port behaviour during each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ================  =====================  ======================
port             ``rst_n``         ADC soft reset         core soft reset
===============  ================  =====================  ======================
``adc_data``,    ignored           ignored, no word       ignored, no word
``adc_frame``                      enters the FIFO        enters the FIFO
``gain_freeze``  low               falls within 250 ns    falls within 250 ns
``host_data``,   low               records already in     the record in progress
``host_valid``,                    the output FIFO still  may be cut after any
``host_start``                     leave                  byte, then idle      
SPI              ignored,          works, STATUS[6] = 1   works, STATUS[5] = 1
                 ``spi_miso`` low
``host_stop``    ignored           ignored (no frame)     ignored (no frame)
===============  ================  =====================  ======================

Minimum lengths
~~~~~~~~~~~~~~~

You must hold ``rst_n`` low for at least 100 ns (four ``clk_adc`` cycles)
with every clock running. Assertion is asynchronous, so every register with
a reset clears within the reset tree's delay of a few nanoseconds. The rest
of the length covers the elements that need a clock edge to become known:
the enable latches of the clock gates, which resolve on the low phase of
their clock, and the read registers of the SRAM wrappers, which have no
reset. One cycle of the slowest clock (25 ns) is enough for both. The
minimum is four cycles so that a reset applied at any phase of ``clk_adc``
still spans three full cycles of every clock. Release takes up to four
edges of each domain's clock after ``rst_n`` rises (one to sample, two
synchronizer stages, the domain reset register), so the ADC domain is out of
reset at most 100 ns and the host domain at most 80 ns after the rising
edge.

Each soft reset must stay asserted until every receiving domain has held it
for at least four of its own cycles at the same time. Synchronization takes
up to four cycles of the receiving clock (one to sample, two stages, the
domain reset register), so the bound is eight cycles of the slowest
receiving clock, which is ``clk_adc`` for both soft resets: 8 × 25 ns =
200 ns. The four cycles cover
the core's abort sequence for the ADC soft reset (stop reads, abort the
frame, clear the pointer) and the settings handshake's return to idle. The
soft resets are set and cleared by separate SPI writes, and two writes are
at least one 24-bit transfer apart (24 × 160 ns = 3.84 µs), so the minimum
is always met. The shortest soft reset you can apply is therefore a write of
1 followed at once by a write of 0.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ============================================
access                          accepted when
==============================  ============================================
SPI transfer after ``rst_n``    ``spi_csn`` stays high until at least 160 ns
                                (eight ``clk_host`` cycles) after ``rst_n``
                                rises, and falls after that
ADC words after ``rst_n``       words launched from 100 ns after ``rst_n``
                                rises enter the decimator, and the first
                                word reaches the FIFO after the decimator's
                                warm-up of 15 words (1.5 µs)
ADC words after a soft reset    as after ``rst_n``, counted from 250 ns after
                                ``spi_csn`` rises on the write that clears
                                the bit
frames after any reset          detection is armed once the enable bit is
                                set and the core has left reset, and after
                                ``rst_n`` or the core soft reset the written
                                settings arrive at most 1 µs after the core
                                leaves reset
==============================  ============================================

Registers without a reset are allowed only where new data overwrites them
before any valid bit can expose them. A running sum and the history it
subtracts are both reset, because a wrong value in a running sum never
leaves it.

Data flow and units
-------------------

Data flows west to east across the die. The ADC domain delivers one 48-bit
word (both antennas, I and Q, 12 bits each) per 10 Msps sample into the
input FIFO. The core has 13.7 cycles per sample and 1,096 cycles per
80-sample symbol.

===================  =====  ===================================================  ============
unit                 clock  function                                             memory
===================  =====  ===================================================  ============
``acq_adc_capture``  adc    DDR capture on the opposite edge, antenna
                            de-interleave
``acq_halfband``     adc    half-band decimation by 2 of four real streams,
                            shared arithmetic
``acq_input_fifo``   adc,   flip-flop Gray-pointer FIFO, 48 bits, 8 deep
                     core
``acq_autocorr``     core   16-lag autocorrelation and power over both
                            antennas, plateau detection, gain freeze, coarse
                            offset
``acq_derotator``    core   NCO and rotation of both antennas, replay path for
                            the long training
``acq_capture``      core   circular capture of the derotated training fields    cap0, cap1
``acq_xcorr``        core   long-training cross-correlation on quantized
                            samples, ``CORR_TAPS`` taps per cycle, fine offset
``acq_cordic``       core   shared vectoring and rotation CORDIC
``acq_fft``          core   shared radix-2 64-point FFT, one butterfly lane per  fft0 to fft3
                            antenna, in place in one bank pair
``acq_equalizer``    core   LS estimates, pipelined reciprocal, maximum-ratio    est0, est1
                            combining, pilot phase and slope loop, records
``acq_control``      core   frame sequence, FFT windows, symbol kinds,
                            headers, status counters
``acq_output_fifo``  core,  two-port SRAM FIFO with Gray pointers                out
                     host
``acq_host_port``    host   byte serializer, ``host_valid``, ``host_start``
``acq_spi``,         host   SPI slave oversampled on ``clk_host``, registers,
``acq_regs``                settings, frame settings and status handshakes
===================  =====  ===================================================  ============

Decimator
~~~~~~~~~

``acq_halfband`` decimates each antenna's I and Q from 20 Msps to 10 Msps
with one half-band filter. Its arithmetic is shared by the four real
streams and gives one output per ``clk_adc`` cycle, so a 48-bit word leaves
every four cycles.

The band edges follow from the tone plans. An 802.11bd frame uses tones up
to ±28 (4.375 MHz) and an 802.11p frame up to ±26 (4.0625 MHz). Decimation
folds an input at f between 5 and 10 MHz onto 10 MHz − f, so everything from
5.625 MHz up lands on used tones, while 5.0 to 5.625 MHz lands on the unused
tones 29 to 32. The transition band is therefore 4.375 to 5.625 MHz,
symmetric about 5 MHz as a half-band filter needs. The upper adjacent
channel's tones −28 to −1 lie between 5.625 and 10 MHz and fold exactly onto
the wanted tones −28 to −1 (the lower neighbour onto 1 to 28 in the same
way).

The passband needs only a loose bound. The decimator's response is part of
every channel estimate, so the equalizer removes it with the channel. The
ripple bound keeps the edge tones at their level. In a half-band filter the
passband deviation at f equals the stopband response at 10 MHz − f, so the
rejection sets the ripple as well.

The rejection is chosen from what folds in band. The transceiver's own
channel filter is not given at the chip interface, so no rejection is
credited to it. Half of an adjacent channel's tones fold in band, which
takes 3 dB off its level. The adjacent channel rejection, sensitivity and
constellation error figures are those of the OFDM PHY, IEEE Std
802.11-2020, clause 17, for 10 MHz channels. The signal-to-noise ratio at
sensitivity is taken over the −94 dBm noise of a 10 dB noise figure in
10 MHz.

===============================  =====================  ==============================  =========
what folds in band               level                  bound on the folded part        rejection
===============================  =====================  ==============================  =========
adjacent channel, BPSK 1/2       16 dB over the wanted  the noise at sensitivity (SNR   25 dB
(−85 dBm sensitivity)            signal, which is 3 dB  9 dB), so 12 dB under the
                                 over sensitivity       wanted signal
adjacent channel, 64-QAM 3/4     1 dB under the wanted  the noise at sensitivity (SNR   25 dB
(−68 dBm sensitivity)            signal, 3 dB over      26 dB), so 29 dB under the
                                 sensitivity            wanted signal
adjacent channel at a strong     equal to the wanted    35 dB under the wanted signal,  32 dB
64-QAM 3/4 signal                signal                 10 dB under the −25 dB
                                                        constellation error allowed
12-bit quantization noise        74 dB under full       under the in-band quantization  any
                                 scale                  noise                           
===============================  =====================  ==============================  =========

The strong 64-QAM case governs, so the stopband must reject at least 32 dB,
which costs 0.4 dB of that link's error vector. Rejection beyond about
60 dB would fall under the quantization floor of a signal 12 dB under full
scale and buys nothing, which also bounds the coefficient word length.

========================================  =====================  ===========
figure                                    required               built
========================================  =====================  ===========
passband edge                             4.375 MHz
passband ripple, 0 to 4.375 MHz           within ±0.25 dB        0.165 dB
stopband edge                             5.625 MHz
stopband rejection, 5.625 to 10 MHz       at least 32 dB         34.51 dB
DC gain                                   exactly 1              exactly 1
========================================  =====================  ===========

The taps come from an equiripple half-band design computed by
``model/halfband_design.py``. It fits the odd-tap cosines to the centre tap
of 1/2 over the passband by Lawson's reweighted least squares, rounds the
taps to units of 1/512 and then searches two steps round each tap for the
best worst-case rejection, with the odd taps summing to exactly 256/512.
The centre tap is exactly 256/512, so the DC gain is exactly 1 and the gain
at 10 MHz is exactly 0. Run ``python3 model/halfband_design.py --check`` to
see the figures and compare the design with the model's taps. The taps are
typed into the model (``DECIMATOR``) and the RTL. The unit bench measures
−0.167 dB at 4.375 MHz and 34.48 dB of rejection at 5.625 MHz on the RTL,
whose outputs equal the model's bit for bit (commit 780bc5e).

======================  ===  ===  ===  ===  ===  ===  ===  ===
offset from the centre  0    ±1   ±3   ±5   ±7   ±9   ±11  ±13
tap, units of 1/512     256  162  −52  28   −19  11   −8   6
======================  ===  ===  ===  ===  ===  ===  ===  ===

Seven tap pairs are the fewest that meet 32 dB. Six pairs give 31.5 dB
before rounding and 30.6 dB at 1/512, and the 15 taps of RTL freeze (four
pairs in units of 1/256) gave 19.9 dB, 0.88 dB of ripple and a DC gain of
0.92. Each pair costs one 13-bit pre-add and one constant product of one to
three partial products, shared by the four streams, and two 12-bit
delay-line entries per stream with their stream select. The unit alone
synthesizes to the figures below (the flow's synthesis script on the unit,
at commit 780bc5e, against the 15-tap unit of commit ed14c2f).

=====================  =============  =============
figure                 15 taps        27 taps
=====================  =============  =============
logic cells            2,556          4,457
flip-flops             659            1,091
standard-cell area     0.055 mm²      0.093 mm²
=====================  =============  =============

The whole filter is evaluated in one ``clk_adc`` cycle: stream select,
pre-adds, constant products and a balanced tree of seven additions into the
sum register. Rounding and saturation follow in the next cycle, so
D\ :sub:`adc` stays 6.5 cycles. The unit's synthesized netlist has 17.9 ns
of setup slack at 25 ns at the slow corner (ideal clock, no wires).

The filter spans 26 inputs, 13 samples at 10 Msps, with its centre 6.5
samples from each end, and symbol timing locks onto the centre. A window
that starts 4 samples into the guard interval therefore reaches into the
next symbol only through the taps at ±11 and ±13 on its last two samples,
about 48 dB under the window's power. Behind the window the filter takes
6.5 of the 12 guard samples, which leaves 5.5 samples (550 ns) for the
channel's delay spread, against 8.5 with the 15 taps.

The decimator holds back its first 15 words after reset (1.5 µs), until its
delay lines hold only inputs that arrived after the reset.

Frame sequence
~~~~~~~~~~~~~~

After reset the receiver is disabled. Once you set the enable bit, detection
is armed. The autocorrelator declares a detection after ``DET_PLATEAU``
consecutive samples above the normalized threshold, sets ``gain_freeze`` and
measures the coarse offset, as the next section describes. The core then
captures the derotated samples and searches the long training. The cross-correlator looks for two peaks of its
metric 64 samples apart, the ends of T1 and T2, and the window of the first
peak must match the whole long-training period. The guard interval GI2
repeats the second half of the period, so its end gives a partial peak 64
samples before the end of T1. Its window matches only in its newest half,
and the whole-period test keeps the pair of GI2 and T1 out. When the
cross-correlator finds the end of the second long-training period, the core
applies the fine offset, replays both periods from the capture memories
through the derotator's replay path, averages them and transforms the result
as the kind-0 training symbol.

From then on the core takes one 64-sample FFT window per symbol from the
live sample stream. Symbol m (L-SIG is m = 0) has its window starting at
sample e + 17 + 80m − 4 plus the accumulated window steps, where e is the
index of the last sample of the second long-training period. The backoff of
4 samples into the guard interval leaves room for the channel's delay spread
and for timing drift. The same backoff applies to the replayed long
training.

The *symbol boundary* after symbol m is the core cycle in which the
derotator delivers the last sample of symbol m's window. Settings that apply
at a symbol boundary are used from symbol m + 1 on.

A frame ends at a symbol boundary when a stop request has arrived or when
the frame has reached ``MAX_SYMBOLS`` symbols. It ends at once when the
enable bit is cleared or an ADC soft reset is written, and it is aborted at
once by ``rst_n`` or the core soft reset, and in acquisition by the
long-training timeout. At the end ``gain_freeze`` falls and detection
re-arms. Except after ``rst_n`` and the core soft reset, the transform and
equalization already started are drained, so their records are completed
and sent. A record is never cut by a frame end.

Detection and coarse offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The autocorrelator correlates each sample with the one 16 samples earlier
over a 16-sample window, summed over both antennas (C), and normalizes C by
the mean power of the two windows that it pairs. The power is taken over the
32 samples before the newest one, so that it is ready when that sample
arrives and the gain freeze budget holds. A sample is above the threshold
when ``4·|C|²`` is at least ``DET_THRESHOLD``/2^16 times the square of that
32-sample power, which at the reset value 0x4000 means that ``|C|`` reaches half
the mean window power. The Unit interfaces page gives the exact arithmetic
under ``acq_autocorr``.

Because both windows count, silence or a weak signal in either of them keeps
the metric low. A burst that follows silence therefore crosses the threshold
only once the lagged window holds the short training, not at the burst's
onset, and the same holds at a burst's end.

Detection is declared after ``DET_PLATEAU`` consecutive samples above the
threshold (0 acts as 1). The coarse offset is the angle of C summed over
``DET_PLATEAU`` samples from the 32nd after the plateau's first sample on,
divided by 16. Both windows of every summed C then follow the plateau's
first sample, so no summed C pairs the short training with the silence or
the decimator's onset before it, whatever ``DET_PLATEAU`` is. The sum ends
32 samples after the triggering sample.

A write of ``DET_THRESHOLD`` or ``DET_PLATEAU`` while detection is armed
applies at once, and a write that changes the value restarts the plateau
count. Only the samples that the
autocorrelator reads in or after the cycle in which the new value reaches it
are counted, so detection comes no earlier than the ``DET_PLATEAU``-th of
them.

Symbol kinds
~~~~~~~~~~~~

With the frame settings off (the default), every symbol after the long
training is legacy data (kind 1, 52 tones). With midambles on, the symbols
before the first NGV training index are legacy data, the symbol at that
index is NGV training (kind 2), and after it each run of ``period`` NGV data
symbols (kind 3, 56 tones) is followed by one NGV training symbol, the
midamble. With FRAME_CONFIG[0] clear the index is ignored and every symbol is
legacy data. Training symbols give a new estimate and write no record.

The symbol index in a record header has 10 bits and wraps at 1,024. The
pilot polarity and the midamble schedule do not wrap. Symbol n carries the
pilots of p\ :sub:`n mod 127` with n counted from L-SIG over the whole frame,
and the schedule steps on from symbol to symbol for as long as the frame
lasts. When frame settings apply, the schedule is worked out again from the
symbol number, which the core holds exactly up to symbol 2,047. The longest
PPDU that L-SIG allows, 4,095 octets at 3 Mb/s, ends with symbol 1,366.

The host writes FRAME_CONFIG after it has decoded NGV-SIG. For a frame with
one spatial stream the NGV-LTF is symbol 5 (L-SIG, RL-SIG, NGV-SIG, RNGV-SIG
and NGV-STF are symbols 0 to 4), so the write must reach the core before the
boundary after symbol 4. That boundary comes 16 µs after the one that ends
NGV-SIG. The NGV-SIG record reaches the host at most 10.7 µs after its
boundary (6.1 µs for the transform and equalization, 4.6 µs for 57 words at
one byte per ``clk_host`` cycle), and the SPI write takes 3.84 µs plus the
0.25 µs crossing. About 1.3 µs is left for the host to decode NGV-SIG. The
exact rule is given with FRAME_CONFIG in the Chip interface page.

Phase loop and timing drift
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equalizer measures the four pilots of symbol n, updates the common phase
θ, the frequency term ω and the phase slope s across the pilots, and applies
them from symbol n + 1. Each data tone k is rotated by θ + k·s.

When a new estimate is applied, θ and s restart from zero at the
estimate's own symbol, because the estimate already holds that symbol's
common phase and timing slope. ω is kept for the midambles of the same
frame. When a frame's long-training estimate is applied (``frame_start``),
θ, ω and s are all cleared, because the next frame can come from another
transmitter. The total slope since ``frame_start`` is kept across estimates
for the window steps.

The loop does not update on a symbol whose four equalized pilots have a
summed magnitude below 1.0, a quarter of what four unit pilots give. The
NGV-STF (symbol 4 of an NGV frame) has no power on the pilot tones, and an
update on it corrupts the frequency term that the NGV-LTF keeps, so NGV data
is then decided wrongly. The reference model shows this failure with the
hold removed.

The loop does not update either when the pilots disagree, that is when the
magnitude of their sum, each taken with its expected sign removed, is below
half the sum of their magnitudes. Pilots that agree give a ratio near 1, and
still above 0.7 with the half-sample timing slope that the window steps
allow. An NGV-LTF that is taken as legacy data, because FRAME_CONFIG applied
after it, carries L-LTF values on the pilot tones, two of which have the
wrong sign, and gives a ratio near 0. An update on it would turn θ and ω
away, and ω would carry the error past the next midamble. The reference
model decides the data tones ±1 to ±26 of such a frame wrongly with this
check removed (``test_loop_holds_on_an_ngv_ltf_taken_as_data``). The equalizer
takes the magnitude of the sum with one more CORDIC vectoring. A data symbol
then takes 328 cycles in the equalizer unit bench
(``tests/unit/acq_equalizer.sh``), 26 more than without the check.

The sampling clocks of the transmitter and the transceiver can differ by up
to 40 ppm. Over 251 symbols this moves the window by 0.8 samples, which
turns tone 26 by 2.0 rad. The slope s corrects this per tone. When the
magnitude of the total slope exceeds half a sample (π/64 per subcarrier,
512 in angle units), the equalizer asks for a window step with
``timing_step`` at ``eq_done`` of symbol n. The window of symbol n + 2 moves
by one sample in the direction that reduces the slope, because the window of
symbol n + 1 starts loading before ``eq_done`` of symbol n. The equalizer
takes one sample of slope (2π/64 per subcarrier) out while it processes
symbol n + 1, so the smaller slope applies from symbol n + 2 on, the same
symbol whose window moved. At 40 ppm the first step comes after about 156
symbols.

Cycle budgets
-------------

===============================  ============================  ==================
budget                           derivation                    bound
===============================  ============================  ==================
cycles per sample                137 MHz / 10 Msps             13.7
cycles per symbol                80 × 13.7                     1,096
sample spacing at the FIFO read  the read side paces reads     at least 12 cycles
cross-correlation per sample     128 / ``CORR_TAPS``           8 at 16, 11 at 12,
                                                               4 at 32
FFT per symbol                   6 stages × (64 + 8)           432, at most 440
equalizer per symbol             56 tones, pilot CORDIC        at most 400
                                 operations, loop update
work per symbol                  FFT + equalizer               840 of 1,096
symbol after a window advance    79 × 13.7                     1,082
gain freeze                      FIFO read of the triggering   at most 24 cycles
                                 sample to ``gain_freeze`` at
                                 its pad
long-training timeout            303 + 2 samples after the     327 samples
                                 triggering sample, and
                                 margin
===============================  ============================  ==================

All of symbol n's work, including the phase update and any new estimate,
finishes before symbol n + 1's transform starts, because the estimate and
phase from symbol n apply to symbol n + 1. ``acq_control`` starts a
transform only while neither the FFT nor the equalizer is busy, so the
transform of L-SIG waits for the estimate of the long training. The symbol
span (SPAN_MAX) is measured for every kind of symbol, training and midamble
included, and must stay within 1,096 cycles. The symbol after a window step
to an earlier sample has only 1,082 cycles, which the 1,096-cycle check does
not cover. A training symbol replaces the data equalization
with the LS estimate and a pipelined reciprocal at one tone per cycle, so it
fits the same 400-cycle bound.

The gain freeze budget is 20 cycles in the autocorrelator from the FIFO read
to the ``gain_freeze`` register, plus at most 10 ns (1.4 cycles) from the
register to the pad. The transceiver gain then settles within the short
training.

The long-training timeout counts samples from the triggering sample. With
s the first L-STF sample, the metric stays low until the lagged window
reaches the short training at s + 16, so the earliest trigger is s + 16
(DET_PLATEAU of 1 at high SNR). The reference model, with a frame at 45 dB
after exact zeros and DET_PLATEAU 1, puts the trigger at s + 17.5 for
DET_THRESHOLD 0x0200 and at s + 20.5 for the reset value (``python3 -m pytest
-q -s model/test_model.py -k silence``, s counted from the decimator's
delay). The second long-training period ends at e = s + 319, which is 303
samples after the earliest trigger. The cross-correlator reports
``ltf_found`` at most two samples after e, so the search ends at most 305
samples after the trigger. If no ``ltf_found`` has come, ``acq_control``
aborts once the 327th sample after the triggering sample has been read,
which leaves 22 samples of margin. At an abort ``gain_freeze`` falls,
detection re-arms and ABORT_COUNT counts it.

The measured figures below come from the unit benches and the chip bench on
the RTL.

========================================  ===================  =======
figure                                    measured             commit
========================================  ===================  =======
FFT, ``start`` to ``done``                422 cycles           56dba5a
equalizer, ``eq_start`` to ``eq_done``,   177 to 178 cycles    504274b
training symbol
equalizer, ``eq_start`` to ``eq_done``,   328 cycles           51c6c86
data symbol
``symbol_cycles`` in ``test=frames``      753                  4a8922c
``freeze_cycles`` in ``test=frames``      18                   a4e4f32
========================================  ===================  =======

A training symbol therefore takes about 422 + 178 = 600 cycles of transform
and estimate.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The design as built is about twice the size that the requirement names. The
requirement asks for about 32,000 placed standard cells, and the design
misses this. The placement runs of the run record give these figures:

=============================================  ====================  ======
figure                                         value                 run
=============================================  ====================  ======
logic cells at synthesis, buffers excluded     51,092                5
flip-flops at synthesis                        9,128                 5
standard cell area at synthesis                0.920 mm², of which   5
                                               0.447 mm² flip-flops
placed standard cells, no fill, no clock tree  74,082 in 1.168 mm²   6
scan flip-flops                                9,190                 6
placed utilization                             49.4%                 6
core side                                      1,874.88 µm           5, 6
die side                                       2,585.52 µm           5, 6
=============================================  ====================  ======

Run 6 is the clean build of commit a5b04fa. A later change to synthesis
(commit bb1d7cc) raises the chip netlist from 51,254 to 55,736 logic cells,
and no placed run has that netlist yet.

No function was cut to save area. The runs above were built at
``CORR_TAPS`` = 16. The chip is far above 32,000 cells at every allowed
setting, so ``CORR_TAPS`` is now 12, the setting nearest the plan (commit
3b990ab). The cross-correlator alone synthesized to 6,105, 6,356, 7,403 and
7,910 cells at 12, 16, 24 and 32 taps before its timing changes. The size
comes from the following:

* Flip-flops. The 9,128 flip-flops take almost half of the synthesized area,
  and each grows from 49.0 µm² to 63.5 µm² as a scan flop. The plan's
  figure allowed about 3,800. The autocorrelator's sample history alone is
  33 words of 48 bits, 1,584 flip-flops, and the cross-correlator holds
  1,521 to 1,620 (commit 5640ceb).
* Multipliers. In this library a pipelined multiplier costs about 1,000 to
  1,500 cells. A scratch synthesis of each multiplier module alone (Yosys
  with ABC on the slow Liberty, outside the flow) gave 1,111 cells for the
  autocorrelator's 13 × 13 multiplier, 972 for the derotator's 17 × 15
  multiplier and 3,019 for the equalizer's two 16 × 16 products summed in
  one carry-save tree.
* Pipelining for 7.30 ns at the slow corner. The timing changes of each unit
  added register stages and kept copies of select decodes.

The units' own syntheses, as their latest commits give them, are listed
below. They are counted on each unit alone and do not add up to the chip
figure.

=================  ================  ===========  =======
unit               cells             flip-flops   commit
=================  ================  ===========  =======
``acq_equalizer``  17,024                         504274b
``acq_fft``        9,699                          c6cb2ea
``acq_autocorr``   9,220             2,103        8e5309e
``acq_xcorr``      8,270             1,620        5640ceb
``acq_derotator``  8,191                          3ea3d78
``acq_control``    4,075             667          f1f35c2
``acq_cordic``     3,374             169          cbcba63
``acq_capture``    174               139          7a75ac2
=================  ================  ===========  =======

The floorplan step sizes the core from the synthesized area, with the scan
flop growth on the flip-flop area, a growth of 1.20 for repair, the macros
and the usable core at 53%. With the figures of run 5:

========================  ===============================================  ==============
item                      derivation                                       result
========================  ===============================================  ==============
scan flop growth          0.447 mm² × (63.5 / 49.0 − 1)                    0.132 mm²
standard cells projected  (0.920 + 0.132) mm² × 1.20                       1.263 mm²
macros                    2 × 416.64 × 118.78 (cap) + 6 × 784.48 × 64.36   0.498 mm²
                          (fft, est) + 702.83 × 136.97 (out)
usable core               core² less the keep-out of (core / 5)²           0.96 × core²
core side at 53%          √((1.263 + 0.498) / (0.53 × 0.96))               1,860.4 µm
core side chosen          up to 62 × 30.24 µm (site and row grid)          1,874.88 µm
die side                  core + 2 × 355.32 µm (70 seal ring, 70 bond      2,585.52 µm
                          pad, 180 pad, 35 core ring, on the row grid)
pad limit                 17 east pads × 80 µm + 18 gaps × 10 µm +         2,180 µm die,
                          2 × 320 µm corners                               1,470 µm core
========================  ===============================================  ==============

The die is core-limited, since the core needs 1,874.88 µm and the east pads
only 1,470 µm. With the netlist of commit bb1d7cc and later (runs 14 to
18) the same derivation gives 1,907.3 µm, so the core is 1,935.36 µm, the
die 2,646.00 µm and the keep-out starts 1,548.3 µm from the core's south
and west edges (run 18 floorplan log).

The outline was then fixed from measured area at RTL freeze, as the
specification's outline goal (a die of 7.17 to 7.47 mm²). Run 21's routed
standard cells took 1.527 mm² without fill and the nine macros 0.498 mm², so
53% of the core less the keep-out gives the following. The floorplan stage
now takes this core and only checks that the synthesized area fits in it.

=========================  ==============================================  ===========
item                       derivation                                      result
=========================  ==============================================  ===========
core at 53%                √((1.527 + 0.498) / (0.53 × 0.96))              1,994.9 µm
core side                  66 × 30.24 µm (site and row grid)               1,995.84 µm
die side                   core + 2 × 355.32 µm                            2,706.48 µm
die area                   2,706.48²                                       7.325 mm²
keep-out                   a fifth of the core each way, from 1,596.7 µm   399.2 µm
=========================  ==============================================  ===========

The margins of run 6's core (1,874.88 µm) followed from its placed area:

======================================  ==========================================  ===========
item                                    derivation                                  result
======================================  ==========================================  ===========
usable core                             0.96 × 1.87488²                             3.375 mm²
placed utilization                      (1.168 + 0.498) / 3.375                     49.4%
core that the placed area needs at 53%  √((1.168 + 0.498) / (0.53 × 0.96))          1,810 µm
room up to 53%                          0.53 × 3.375 − (1.168 + 0.498)              0.122 mm²
clock tree, estimate                    9,240 sinks / 7 × 23.6 µm²                  0.031 mm²
utilization with the clock tree         (1.666 + 0.031) / 3.375                     50.3%
room left for hold repair               0.122 − 0.031                               0.091 mm²,
                                                                                    about 5,500
                                                                                    ``sg13g2_dlygate4sd3_1``
======================================  ==========================================  ===========

The clock tree estimate uses the projection rule of commit 9e74225, one
``sg13g2_buf_8`` for every seven clock sinks. No clock tree or hold repair
has been run, so the utilization after them is not measured. Run 6 failed
the projected utilization check at 56.3% because the earlier projection
multiplied the placed area, which already holds the repair buffers, by the
repair growth once more.

SRAM read path
~~~~~~~~~~~~~~

The FFT reads a bank pair and the equalizer reads an estimate every cycle,
so every SRAM read is a single-cycle path. The access time at the slow
corner is 5.15 to 5.46 ns (kit Liberty, over clock slew and load). Every
``DOUT`` bit goes straight into a register within about 100 µm of its pin.

=========================================  ======
term                                       ns
=========================================  ======
period                                     7.30
SRAM clock early against the register      + 0.50
setup uncertainty                          − 0.22
register setup at slow (sg13g2_sdfrbpq_1)  − 0.30
access time, worst macro                   − 5.46
5% late derate on the access               − 0.27
left for wire and slew at ``DOUT``         1.55
=========================================  ======

The early SRAM clock gives the SRAM inputs 0.5 ns more hold margin and
takes 0.5 ns of their setup margin. Their hold times are largest at the slow
corner, about 1.1 ns on ``A_DIN`` and 1.0 ns on ``A_ADDR`` at a 0.19 ns clock
slew, so SRAM input hold is still repaired at both corners. Setup is
negative on the address, data and bit-mask pins, so a delay cell there costs
no setup, but positive on ``A_MEN``, ``A_WEN`` and ``A_REN`` (up to
0.97 ns), where a delay cell does.

I/O budgets
~~~~~~~~~~~

The estimates below use the kit's slow-corner Liberty for the pads
(``sg13g2_IOPadIn`` 0.13 to 0.37 ns, ``sg13g2_IOPadOut16mA`` about 3.4 ns
into the 5 pF board load) and assume 1.5 ns of clock insertion. They are
budgets, not results of a timing run.

===============  ===================================  ============================
interface        budget                               estimate at slow
===============  ===================================  ============================
ADC bus          data valid 5.6 ns after each edge,   captured on the opposite
                 held 1.0 ns after the next one       edge, 12.5 ns half period,
                                                      about 7.5 ns window, delay
                                                      cells centre it (about
                                                      3.8 ns each side)
host port        12 ns clock-to-out at 20 ns          about 6.8 ns with derate and
                 (output delay 8.0 ns, 0 ns min)      uncertainty, 5 ns margin
``gain_freeze``  registered on ``clk_core``, 10 ns    about 6.5 ns, 3.5 ns margin
                 to pad (output delay −2.7 ns)
``spi_miso``     registered on ``clk_host``, output   as the host port
                 delay 10 ns
asynchronous     bound of one core period (7.30 ns),  met with the synchronizers
inputs           no hold check                        beside their pads
===============  ===================================  ============================

Setup uses 0.22 ns of uncertainty and hold 0.05 ns, with 5% early and late
derates. The output pads drive 5 pF, which is above the pad's characterized
maximum (2.1 pF at slow) but inside its delay tables (1 to 15 pF), so each
output pad's ``PAD`` pin is listed as a macro pin with that reason in the
sign-off configuration.

Floorplan
---------

The die is square. Core utilization is 53%, counted as standard cells (no
fill) plus macros over the core area less the keep-out. Metal1 to TopMetal2
are used for routing.

The macros are placed from the data flow. Samples enter on the west edge,
the FFT banks lie along the south edge, the equalizer sits between the FFT
and its estimate banks, and records leave through the output FIFO to the
east pads. A macro's pins are all on one edge and only TopMetal1 crosses a
macro north to south, so every bank faces the logic that uses it and no
unit is split by a row of macros. Coordinates below are core offsets on the
1,995.84 µm core (run 25).

=================================  ==============================================
region                             contents
=================================  ==============================================
northeast, a fifth of the core     keep-out for a process monitor from 1,596.7 µm:
each way                           placement blockage and routing blockage on
                                   Metal1 to Metal5, crossed only by TopMetal1
                                   and TopMetal2 straps
FFT channel, south edge, 406 to    fft0 (west) and fft2 (east) flush with the
1,996 µm across, 0 to 431 µm up    south edge and turned MX, fft1 and fft3 above
                                   them in R0, so each bank pair faces itself
                                   across a 300 µm channel that holds the
                                   butterfly lanes, the address generator and
                                   the banks' pin registers
equalizer channel, 406 to          est0 (MX) back to back on fft1 and est1 (R0)
1,191 µm across, 454 to 1,104 µm   facing it across a 522 µm channel that holds
up                                 most of the equalizer; the combiner lies east
                                   of the channel's mouth, north of the output
                                   FIFO
output FIFO, east edge at          ``out`` back to back on fft3 and turned MX, its
1,293 µm, 454 µm up                pins facing north, reached by the equalizer
                                   from the channel's east mouth and by the host
                                   port from the east pads
capture memories, west edge,       cap0 (MX) and cap1 (R0) facing each other
620 to 940 µm up                   across an 80 µm channel, beside the mouth of
                                   the equalizer channel and below most of the
                                   derotator;
                                   each overlaps the bank rows' x range by
                                   10.6 µm, so 100 µm lie between est0's top and
                                   cap0 and between cap1 and est1's bottom
west and north                     ADC capture above the ADC pads, decimator,
                                   input FIFO, autocorrelator, cross-correlator,
                                   derotator, control and the CORDIC, the last
                                   two north of the output FIFO
east band                          host port near the east pads, SPI and
                                   registers below the north pads and west of
                                   the keep-out
=================================  ==============================================

Three arrangements were probed at placement and global route on the same
netlist (runs 22a to 22c). The centre column of run 21 was the worst at
global route (−2.46 ns after slew repair, on the FFT-to-estimate paths round
the column). Estimate banks side by side above the FFT rows gave −1.96 ns
but stretched the combiner between banks 800 µm apart. With the estimate
banks facing each other (−2.21 ns, TNS as the side-by-side rows) the worst
paths are the FFT's own control into its pin registers, which slew repair
and setup repair reach, and fewer nets cross a macro on TopMetal1 (144
against 191). That arrangement is built.

Run 23 built it with a 420 µm equalizer channel and the capture memories
41.5 µm above est0 and 60 µm apart. Every routing violation, the five LVS
shorts and the antenna miss lay round the 21.5 µm slot between est0's and
cap0's halos, which every net from the west strip into the equalizer
channel passes, and cap1's pin diodes were legalized out of the full
capture channel (design review D4 and D8). From run 25 the capture
memories stand 100 µm clear of both estimate banks and 80 µm apart, which
widens the equalizer channel to 522 µm. The wider channel does not hold the
whole equalizer (design review D1 and D10).

Every SRAM input is driven by a register or a single gate placed at its
pin. The RTL already registers the write data, the write enables and the
estimate and FIFO addresses, so no RTL change was made for this. The FFT
and capture addresses pass one gate (the read and write address select) and
the enables one gate of test-mode gating, and those gates are placed at the
pins with the registers. Every long wire to a macro then runs between
registers.

=====  ================================================================  =====
side   pads                                                              count
=====  ================================================================  =====
west   ``adc_data[11:0]``, ``adc_frame``, ``gain_freeze``, VDD, VSS      16
north  ``clk_core``, ``clk_adc``, ``clk_host``, ``rst_n``, ``spi_sck``,  14
       ``spi_csn``, ``spi_mosi``, ``scan_en``, ``test_mode``,
       ``spi_miso``, VDD, VSS, IOVDD, IOVSS
east   ``host_data[7:0]``, ``host_valid``, ``host_start``,               17
       ``host_stop``, VDD, VSS, 2 IOVDD, 2 IOVSS
south  2 VDD, 2 VSS, IOVDD, IOVSS                                        6
=====  ================================================================  =====

The floorplan spreads each side's pads evenly between the corner cells, in
the order that the Integration notes give. The pad row of a side is the die
less two corners of 320 µm (140 µm seal ring and bond pad, 180 µm pad), so
on the 2,706.48 µm die it is 2,066.48 µm long. The 17 east pads are then
121.6 µm apart and the 14 north pads 147.6 µm. The floorplan stage fails if
a signal pad on the north or east side reaches into the span of the
keep-out.

All macro pins are on the bottom edge in Metal2, so macros are placed in R0
or MX only, on the manufacturing grid, flush with the core edge where they
touch it, with at least 40 µm between a macro's pin edge and the next macro
and soft blockages in the channels. The scripts find macros, pads and
blockages by query and derive every coordinate from the core size.

Fill
~~~~

The GDS stage fills every layer up to the kit's density rules with floating
shapes on the fill datatype. On Metal1 to Metal5 the fill keeps 0.44 µm
from drawn metal and from other fill (0.42 µm in the kit's rules), and every
fill shape is a box between 1 and 5 µm wide.

=====================  =======================================================
layer                  fill
=====================  =======================================================
Activ, GatPoly         4.6 µm tiles off the cells, rows, macros and pad ring
Metal1                 boxes between the rails of the filler cells, then as
                       Metal2
Metal2, Metal3         squares at a 3.5 µm pitch (2.9 µm on Metal2, 2.5 µm on
                       Metal3), then the largest box of each 5 µm piece of
                       what is left, then 1 µm squares
Metal4, Metal5         2.5 µm squares at a 3.5 µm pitch, then 1 µm squares
TopMetal1, TopMetal2   6 µm squares at a 9 µm pitch, 3 µm from drawn metal,
                       off the pad ring and macros
=====================  =======================================================

Metal1 to Metal5 fill is placed over the pad cells, because their own
layout leaves Metal2 almost empty along 180 µm of every edge. It never
enters the SRAM macros, whose own metal sets the density there. Metal4 and
Metal5 get the smaller squares and no pieces, to stay well under the 60%
global maximum.

Fill enters the process monitor keep-out on every layer. The keep-out's
blockages keep cells out and wires off Metal1 to Metal5, and fill is
neither a cell nor a wire. The density rules count every 800 µm window over
the keep-out, which covers nearly a quarter of such a window, so an empty
keep-out would pull the northeast windows down. The monitor's layout will be placed in the
keep-out as a cell, and the fill script then treats it as a macro and fills
round it, so the monitor's own layout sets the density inside its outline.

Power grid and IR drop
----------------------

The grid has Metal1 follow-pin rails, Metal5 straps across each SRAM's
Metal4 supply pins, TopMetal1 vertical and TopMetal2 horizontal straps over
the whole core, and a TopMetal1/TopMetal2 core ring joined to the VDD and
VSS pads. The keep-out has no supply on Metal1 to Metal5. There are five VDD
and five VSS core pads, at least one of each on every side.

The requirement is a static drop within 2% per rail at 1.25 times the power
of each workload. Static drop scales with current, so the limit at the
workload's own power is 2% / 1.25 = 1.6%. Two workloads are analysed on the
final netlist with switching activity from its own simulation:

* ``frames`` in ``func``, back-to-back frames on both antennas with a
  midamble every four symbols (bench run ``test=frames``),
* ``shift`` in ``shift`` at 25 MHz, random data through every chain (bench
  run ``test=shift``).

The grid is set in the power grid group of the flow settings, and the grid
stage builds it by query from the core, pads and macros, so it follows the
outline when the core or the macros move. The stage fails if a ring overlaps
a pad cell, if a supply shape below TopMetal1 enters the keep-out or if
``check_power_grid`` finds an unconnected shape.

=================================  ===================================  =========
item                               setting                              value
=================================  ===================================  =========
core ring, both nets               ``ring_width_um``,                   14.0 µm,
                                   ``ring_spacing_um``,                 2.0 µm,
                                   ``ring_core_offset_um``              2.0 µm
pad straps                         ``pad_strap_layers``                 TopMetal2
Metal1 rails                       ``rail_width_um``                    0.44 µm
TopMetal1 and TopMetal2 straps     ``top1_strap_width_um``,             4.4 µm,
                                   ``top2_strap_width_um``,             4.4 µm,
                                   ``strap_pitch_um`` per net           75.6 µm
SRAM straps on Metal5              ``sram_strap_width_um``,             2.0 µm,
                                   ``sram_strap_pitch_um``              12.0 µm
=================================  ===================================  =========

Sizing
~~~~~~

The grid is sized from the ``frames`` workload, which draws the most
current. Its power in run 21's sign-off is 120.9 mW, so each rail carries
100.8 mA, or 20.2 mA per pad on average. The limit is 19.2 mV, and the
grid is sized for 1.2% (14.4 mV) to leave room for growth. Resistances are
the tech LEF's (sheet resistance 0.135 Ω on Metal1, 0.103 Ω on Metal2 to
Metal5, 0.021 Ω on TopMetal1 and 0.0145 Ω on TopMetal2, 20 Ω per cut of
Via1 to Via4, 4 Ω per TopVia1 cut, 2.2 Ω per TopVia2 cut).

=========================  ===============================================  ===============
part of the path           derivation                                       drop (VDD)
=========================  ===============================================  ===============
Metal1 rail between        one VDD rail per 7.56 µm, 0.23 µA/µm at the      0.05 mV
straps                     mean load of 31 nA/µm², 0.307 Ω/µm, fed from
                           both ends 75.6 µm apart (w L² r / 8)
via stack, Metal1 to       4 × 20 Ω / 5 cuts + 4 Ω / 2 cuts = 18 Ω,         0.3 mV (about
TopMetal1                  17.7 µA per stack at the mean load               1 mV at hot
                                                                            spots)
top straps                 sheet of 0.021 × 75.6 / 4.4 = 0.36 Ω (vertical)  2.2 mV for an
                           and 0.0145 × 75.6 / 4.4 = 0.25 Ω (horizontal),   even load, 5.6
                           0.30 Ω combined, 0.074 × 100.8 mA × 0.30 Ω       mV measured
                           at the centre of a square fed at its edge
core ring                  1.04 mΩ/µm on TopMetal2, 1.5 mΩ/µm on            included in
                           TopMetal1, against 2.9 and 4.2 mΩ/µm for a       the pad part
                           5 µm ring
bond pad, pad cell, pad    least drop of any core cell                      5.7 mV measured
ring and pad straps
=========================  ===============================================  ===============

The Metal1 rails and via stacks take little of the budget, so the rails stay
at 0.44 µm with the default via arrays and no intermediate stripes. The
drop sits in the top straps and in the path from the pads into the ring.
With a 5 µm ring the least drop of any core cell was 13.3 mV, because the
current of each pad has to run along the ring and the pad ring to reach the
straps. The strap generator makes pad straps only on TopMetal2 in its
preferred direction, so only the west and east pads have straps to the
ring. The north and south pads reach it through the pad ring, and in the
probe of run 21's grid the west and east VDD pads carried 22 to 23 mA and
the two south pads 9 to 14 mA.

Electromigration limits (DC, tech LEF) are far from the grid's currents.
The largest branch current in the probe is 23 mA, in the pads' own metal.
A pad's 23 mA needs 1.4 µm of TopMetal2 (16 mA/µm), and a 4.4 µm TopMetal1
strap carries 66 mA (15 mA/µm). A Via1 to Via4 level of a stack carries
2 mA (0.4 mA per cut, 5 cuts) against 18 µA on average, and a 0.44 µm Metal1
rail carries 0.44 mA. The probe's currents were not checked segment by
segment against these limits.

Only TopMetal1 crosses a macro from north to south, so signals need at
least 60% of the TopMetal1 tracks (3.28 µm pitch) over the macros. A strap
blocks the tracks within its half width plus 2.46 µm (spacing and half a
wire) of its centre line. Over the nine macros of run 21, 1,436 of 1,902
tracks are free (75%) with 4.4 µm straps, and 81% with 2.2 µm straps.

Drop with run 21's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table compares run 21's grid (5 µm ring, 2.2 µm straps) with this grid
on the same placement. Each figure comes from ``scripts/ir_probe.sh`` at
commit 01ef3ff, given run 21's final layout and the instance power table of
the workload from run 21's sign-off, the new grid rebuilt on that layout. The
probe removes the grid and the routing, runs the grid stage, and solves
each net with ``analyze_power_grid`` from the bond pads of its supply pads.
It reproduces the sign-off to 0.01%. It sizes the grid only, and the
figures that count are those of a full sign-off.

========  ======  ==================  ==================  ===============
workload  net     sign-off, run 21    probe, run 21 grid  probe, new grid
========  ======  ==================  ==================  ===============
frames    VDD     1.80% (21.6 mV)     1.81% (21.7 mV)     0.94% (11.3 mV)
frames    VSS     1.59% (19.1 mV)     1.60% (19.2 mV)     0.85% (10.2 mV)
shift     VDD     0.66% (8.0 mV)      0.67% (8.1 mV)      0.34% (4.1 mV)
shift     VSS     0.61% (7.4 mV)      0.62% (7.5 mV)      0.32% (3.9 mV)
========  ======  ==================  ==================  ===============

The worst VDD cell of ``frames`` is the same with both grids, a cell at
(1207, 1311) µm near the core's centre. With the new grid no pdngen warning
is given and ``check_power_grid`` passes for VDD and VSS. No DRC has been
run on the new grid.

Scan and test
-------------

Every flip-flop except the first stage of a synchronizer (``sync_stage1``)
is a scan flop (``sg13g2_sdfrbpq_1``). There are eight chains, within 2% of
each other in length, in four groups of two chains. Scan data enters on
``adc_data[7:0]`` and leaves on ``host_data[7:0]``. Each scan input is gated
by ``test_mode`` before its chain head, so in ``func`` no path runs from an
ADC pin to a scan input of another domain. Each scan output reaches its pad
through a mux selected by ``test_mode``. In test modes ``gain_freeze``,
``host_valid``, ``host_start`` and ``spi_miso`` are held low.

Each group is one subtree of the clock, rooted at an ``acq_stagger`` wrapper
that adds the group's index times one step of delay in test modes. A step is
three ``sg13g2_dlygate4sd3_1`` cells (``STAGGER_STEP`` = 3 in ``acq_core``).
Run 33 measured 0.26 ns a cell at the fast corner and 0.60 ns at the slow
corner, so a step is about 0.8 ns (fast) to 1.8 ns (slow), and group 3
clocks about 2.4 ns to 5.4 ns after group 0. Each shift edge therefore
clocks one group, never more than 30% of the scan flops. A group's window
runs from its earliest clock arrival with the 5% early derate to its latest
with the 5% late derate, so the step must exceed one group's own clock
spread plus a tenth of its arrival time. With the trees of run 31, one cell
a step leaves the windows overlapping by up to 0.24 ns at the fast corner,
and two cells leave groups 1 and 2 about 0.02 ns short. The stagger check
measures each group's clock window on the routed layout, and the Test note
gives the figures. No chain crosses a group. Where a chain passes from one
clock tree to another inside a group, a lockup latch (``sg13g2_dllrq_1``)
is inserted.

The scan flop's D and scan-data hold arcs hold whatever ``scan_en`` is, so in
both test modes every functional path between groups is a hold check, not
only the chains. A path launched in group a and captured in group b clocks
b − a steps late at the capture flop when b > a, and it must be repaired for
hold by that many steps, about 2.5 ns a step at the slow corner once the
groups' own spread is added. The delay cells that give it stay in the path
in ``func``, where most of these paths are single-cycle paths at 7.30 ns.
Paths from a later group to an earlier one have their hold check relaxed by
the stagger and lose only test-mode setup, of which the 40 ns period leaves
plenty. The groups are therefore numbered against the data flow, so that
the ADC end clocks last and most paths run from a later group to an earlier
one.

The group of each unit is set by its clock connection in ``acq_core``:

=====  ==================  ==========================================================
group  stagger             contents
=====  ==================  ==========================================================
0      none, clocks first  ``acq_fft``, ``acq_equalizer``, the output FIFO write
                           side, the core side of ``acq_regs``
1      one step            ``acq_autocorr``, ``acq_cordic``, the host domain
                           (``acq_spi``, the host side of ``acq_regs``, the
                           ``host_stop`` synchronizer, ``acq_host_port``, the
                           output FIFO read side), the ADC input registers
                           of ``acq_adc_capture``
2      two steps           ``acq_xcorr``
3      three steps, last   the rest of the ADC domain (``acq_adc_capture`` after
                           its input registers, ``acq_halfband``, the ADC reset
                           control, the input FIFO write side), the input FIFO
                           read side, ``acq_derotator``, ``acq_capture``,
                           ``acq_control``, the core reset control, the core
                           side of the ``host_stop`` pulse synchronizer
=====  ==================  ==========================================================

Whole units leave the groups unequal (group 3 holds about 31% of the scan
flops), and two chains in each group need equal groups for chains within 2%.
``acq_control`` exchanges wide buses with ``acq_derotator`` in both
directions and drives ``acq_fft``, ``acq_equalizer`` and ``acq_autocorr``,
so no order of whole units keeps all of its paths forward. The group
balance step of the flow therefore chooses core flip-flops to move between
group clock nets with ``group_assign.py``. It traces every data input of
every clocked cell back through the logic to the flip-flops and SRAM ports
that launch it, and finds for each endpoint the steps by which its
capturing group follows the earliest of its launching groups. The cost of
an endpoint is the square of those steps, so that a climb split over
flip-flops costs less than one hop, and three steps cost 1,000, because a
single-cycle ``func`` path can take the delay of one or two steps but
hardly of three (it needs at least 6.4 ns of path for hold at slow against
at most 6.5 ns for ``func`` setup). The step moves one flip-flop at a time while that lowers the sum and
keeps each group within 3% of the scan flops of its target, levels the
groups exactly with the moves that add least to the sum, and then swaps
pairs between groups while a pair lowers it. It never moves ADC or host
flip-flops, synchronizer stages, the reset controls, the pulse
synchronizer, SRAM pin registers or flip-flops behind a clock gate,
inverter or delay cell. In ``func`` every
core group clock is ``clk_core`` through one mux, so the function and the
``func`` timing do not change. The flow log gives the endpoints and steps
before and after, and the run record lists the paths that stay backward.

Sign-off holds the registers on port paths of each mode within 3% of the
period (1.2 ns in the test modes) of the mean clock arrival of all registers
of that clock. With four equal groups the mean lies about one and a half
steps after group 0, so a pin register in group 0 or group 3 would be about
2.7 ns off at the slow corner. The registers on test-mode pin paths are the
ADC input registers (``i_fall``, ``frame_fall`` and ``cap_q``), the
synchronizer first stages of the SPI and ``host_stop`` pins, and the chain
heads and tails. They are placed near the mean:

* The ADC input registers run on their own wrapper with one step
  (``clk_port`` of ``acq_adc_capture``, ``u_stagger_g1_adc``), which is
  ``clk_adc`` in ``func``. The falling-edge registers clock about 0.85 ns
  after the rising ones at the slow corner (run 33), so one step puts both
  kinds within about 0.9 ns of the mean. In ``func`` the clock balance step
  levels this wrapper's registers with the rest of the ADC domain, so the
  two kinds lie on either side of the ``clk_adc`` mean. ``cap_q`` then reaches
  ``acq_halfband`` two steps forward, on 12 nets, each a 25 ns path in
  ``func``. The falling-edge registers reach ``cap_i`` and ``cap_antenna``
  half a period before those capture, so they need no hold delay.
* The host domain's wrapper has one step (``u_stagger_g1_host``). Its paths
  from group 0 are the output FIFO's Gray pointer and the register
  handshake's data, which are crossings bounded by 7.30 ns in ``func``, so
  delay cells on them cost no ``func`` setup.
* Each chain starts and ends at a latch (``scan_lockup_head_N`` and
  ``scan_lockup_tail_N``) on a port clock with four delay cells (one and a
  half steps rounded down). Each domain has a port clock
  (``u_stagger_port_core``, ``u_stagger_port_adc`` and
  ``u_stagger_port_host``), and a latch takes the one of the flop beside
  it, so that no latch adds a crossing in ``func``. The head latch
  (``sg13g2_dllrq_1``) is placed beside the scan-in gate and is open while
  its clock is low, like a lockup latch. The tail latch (``sg13g2_dlhrq_1``)
  is open while its clock is high, so that the tail's new bit reaches its
  pin in the first half of the cycle, before the strobe at 32 ns. It is
  placed beside the tail flop, because in ``func`` its setup falls on the
  falling edge, half a cycle after the tail launches. Neither latch adds a
  shift cycle. A chain that starts or ends on a falling-edge ADC input
  register, which is one step in already, has no latch at that end, since
  a latch there would open on the register's capturing edge. The hold
  stage repairs every head and tail path at both corners.

The tester drives ``adc_data[11:0]`` and ``adc_frame`` 10.0 to 17.0 ns
after the rising ``clk_core`` edge at the pins, while the clock is high. The
head latches and the rising-edge ADC input registers, one and a half steps
and one step from group 0, have clocked by then at every corner, so the ADC
data paths, which carry the ``func`` capture, need no hold delay for the
test modes. The falling-edge ADC input registers take the new value at the
falling edge of the same cycle, 19 to 21 ns after the rising edge at the
pin, and the test-mode constraints time that edge at 20 ns. A change at 1.0 ns
would need about 7 ns of delay cells on them at the slow corner, which the
``func`` half period of 12.5 ns cannot take after the input delay of 5.6 ns.

The port clocks are trimmed like the group trees. The registers on
test-mode pin paths are the head and tail latches and the ADC input
registers, and the port skew limit of 1.2 ns holds each of them to the mean
arrival of all of them. The falling-edge ADC input registers clock about
1.3 ns after the rising-edge ones at the slow corner (6.43 and 7.74 ns in
the flow's timing of run 35's final database), mostly because the clock pad
passes a falling edge more slowly. The shift hold stage therefore delays
each port clock until the mean arrival of its latches lies midway between
the earliest and the latest ADC input register at the slow corner.

The tester changes ``scan_en`` 1.0 to 8.0 ns after a rising edge of the
test clock. Its new value must not reach a scan enable pin before the edge
that the old value still controls has clocked that flip-flop, and the
latest group clocks about 10 ns after the pad edge at the slow corner
with three delay cells a step (run 32's probe). A chain of ``sg13g2_dlygate4sd3_1`` cells right after the
``scan_en`` pad, ahead of its fanout tree, gives that delay. The shift hold
stage sizes it from the worst hold slack over every scan enable pin at the
slow and the fast corner, to 1.20 ns of margin at both. Setup is far from
binding, since the latest change plus the tree stays well inside the 40 ns
period. The own scan enable check measures both on the routed layout, and
the Test note gives the figures.

In test modes ``rst_n`` reaches every flip-flop directly through the reset
controls, so the reset nets carry no path between groups. The crossings
(soft reset bits, ``host_stop``, the host domain's inputs from the core)
are bounded by 7.30 ns in ``func`` and not timed for setup to a capture
edge, so delay cells on them cost no ``func`` setup. The others are
single-cycle paths in ``func`` and must keep their ``func`` setup slack
after the repair. The repair must not reduce ``func`` setup slack or IR
margin, and the run records show both before and after.

SRAM enables are held off in test modes by the wrappers. The shift timing
at the pins is given in the Chip interface page, and the Test note lists the
chains, groups and shift timing of the latest run.

Timing plan
-----------

Setup is closed at ``slow_1p08V_125C`` with maximum RC and hold at
``fast_1p32V_m40C`` with minimum RC, in every mode. Hold is also repaired at
the slow corner, where the SRAM input hold times are largest. The kit's SRAM
fast view is characterized at −55 °C and the cells' at −40 °C, and the corner
set-up records this. SRAM clocks may arrive up to 0.5 ns before the
registers that capture their data.

Sign-off extracts the routed wires with the flow's nominal rules and scales
their capacitance to each corner: 1.12 times at the slow corner and 0.88
times at the fast one, with the same resistances (its parasitics of run 26).
The flow's own timing takes the same factors for placed, globally routed
and extracted wires (``corner_capacitance_scale`` in the flow settings),
from run 27 on. Run 25's ECO, timed with nominal wires at both corners, read
-0.055 ns of setup where sign-off read -0.438 ns on the same routing.

Over an SRAM only TopMetal1 runs north to south, so a net whose driver and
load lie on opposite sides of a macro row, both within its east-west
extent, is routed over it on TopMetal1 or round it. The load side of such a
net is driven by an ``sg13g2_buf_8`` placed at the driver, from run 27 on;
in run 26 an ``sg13g2_a221oi_1`` drove 177 fF round fft1 and est0 at 3.5 ns
of slew.

Logic is pipelined for about 4.5 ns per stage at the slow corner. A 16 × 16
multiplier takes at least two stages, and a 24-bit adder with a mux before
it is about one stage. Placed timing at the slow corner, with scan flops,
clock gates, derates and uncertainty, must be within about 5% of the period
before the first full pass.

Every crossing and asynchronous input gets ``set_max_delay 7.30
-ignore_clock_latency`` with ``set_false_path -hold``, each with a written
reason. No blanket false path is used.

802.11p and 802.11bd facts used by the design
---------------------------------------------

The legacy PPDU is defined in IEEE Std 802.11-2020, clause 17, "Orthogonal
frequency division multiplexing (OFDM) PHY specification", and the NGV PPDU
in IEEE Std 802.11bd-2022, in the clause "Next Generation V2X (NGV) PHY
specification". At 10 MHz a sample is 100 ns, the subcarrier spacing is
156.25 kHz and a symbol is 80 samples (16 guard, 64 useful).

==================  =============================================  ======================
item                what the design uses                           source
==================  =============================================  ======================
legacy field order  L-STF (160 samples), L-LTF (160 samples),      802.11-2020, 17.3.2
                    L-SIG (80), data symbols (80 each)             (PPDU format)
L-STF               ten 16-sample periods, 12 tones at multiples   802.11-2020, 17.3.3
                    of 4 between −24 and 24                        (PHY preamble (SYNC))
L-LTF               32-sample guard and two 64-sample periods T1   802.11-2020, 17.3.3
                    and T2, BPSK on the 52 tones ±1 to ±26
52-tone plan        48 data tones and 4 pilots at −21, −7, 7, 21,  802.11-2020, 17.3.5.9
                    DC empty                                       (Pilot subcarriers)
pilot values        {1, 1, 1, −1} times p\ :sub:`n`, the           802.11-2020, 17.3.5.10
                    127-periodic polarity sequence from the        (OFDM modulation)
                    scrambler with all ones, p\ :sub:`0` on L-SIG
NGV field order     L-STF, L-LTF, L-SIG, RL-SIG, NGV-SIG,          802.11bd-2022, NGV PHY
                    RNGV-SIG, NGV-STF, NGV-LTF, NGV data with      clause (number not
                    midambles                                      confirmed)
56-tone plan        tones ±1 to ±28, DC empty, in NGV-LTF,         as above
                    midambles and NGV data
NGV-LTF sequence    the L-LTF on ±1 to ±26 with +1 on −28 and −27  as above
                    and −1 on 27 and 28
midamble period     one midamble after every 4, 8 or 16 NGV data   as above
                    symbols, signalled in NGV-SIG
midamble format     the same as the frame's NGV-LTF                as above
==================  =============================================  ======================

The design supports NGV frames with one spatial stream and the NGV-LTF-2x
format, whose symbol is 80 samples like every other symbol. The compressed
and repeated NGV-LTF formats have other lengths and are not supported.

Open points
~~~~~~~~~~~

The pilot positions and polarity index of NGV data symbols could not be
confirmed against the text of IEEE Std 802.11bd-2022. The design and its
testbench use the legacy pilots (−21, −7, 7, 21) and take p\ :sub:`n` with n
the symbol index for every kind. The public ubx-v2x simulation model of the
NGV PHY places the pilots of NGV data symbols at −22, −8, 8 and 22 and
offsets their polarity index by 4 from the first NGV data symbol. This must
be settled against the standard before RTL freeze, because it changes the
equalizer's pilot loop for kind-3 symbols.

The shift hold repair of the paths listed under Scan and test costs
``func`` setup where a hold cell sits on a net or pin that functional paths
without margin also use, and the ECO stage takes such cells back, so
test-mode hold stays open where the two meet (run 25: -0.819 ns at slow on
22 endpoints from ``acq_control`` to ``acq_derotator``). From 448251d the
ECO puts each remaining delay cell on the input pin of the hold path
nearest its endpoint that has the functional setup slack for it. The run
record gives the figures of each run.
