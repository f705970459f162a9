Test plan
=========

The chip is verified at the pins by one self-checking testbench
(``tb/acq_tb.sv``), written from the specification and the Chip interface
page, with a reference model and frame generator in ``model/``. The bench
drives the ADC bus with 802.11p and 802.11bd frames on two antennas, sets the
chip up over SPI, collects the host port bytes and checks every record. The
sign-off command runs it on the RTL and on the netlists. A few scripts of the
project's own cover what the command does not measure.

Bench runs
----------

The bench has the twelve runs below, as the design description lists them,
and all runs together must take less than 40 seconds. With the bench of
commit a14ee37 they took 20.4 and 23.6 seconds together in two sign-off runs
under Verilator 5.046, the build not counted, and every run ended with
``BENCH PASS``. Each run is named after its
plusargs and ends with ``BENCH PASS`` when every check holds. Every run
checks each record's header exactly (frame number, symbol index, tones and
kind), every data tone's decision against the transmitted point, and the EVM
against the bound that the bench derives from its own channel and noise
settings. Every SPI transfer also checks that ``spi_miso`` is low between
transfers and during the address phase of a read.

======================  =========================================================  ==================
run                     content                                                    shows
======================  =========================================================  ==================
``test=frames``         sustained workload: back-to-back 802.11bd frames on both   R1, R3, power
                        antennas with a midamble every four symbols, prints        workload
                        ``FIGURE symbol_cycles`` from SPAN_MAX and ``FIGURE
                        freeze_cycles``
``test=shift``          ``test_mode`` and ``scan_en`` high under reset, then       M1, M3, power
                        random data on ``adc_data[7:0]`` at 40 ns for 3,000        workload
                        cycles, no output unknown, ``gain_freeze`` and the
                        other held outputs low
``test=mixed``          an 802.11p and an 802.11bd frame back to back with the     R4, M9, case 1,
                        same defaults, a late FRAME_CONFIG write, then an          datapath
                        802.11bd frame with midambles followed by an 802.11p       precision
                        frame after only a loop gain write, then a weak 802.11p
                        frame at 60 dB SNR held to an EVM allowance of 0.013
``test=residual``       residual offset across eight midambles, EVM after each     R2, M5, case 5
                        midamble within the bound of the others, then two
                        frames from transmitters with offsets of opposite sign.
                        The first frame takes FRAME_CONFIG with a period of 16,
                        then its own period of 4 at the boundary after its
                        NGV-LTF, and every record keeps its kind and tone count
``test=drift``          a long 802.11p frame (60 data symbols at 120 ppm, 0.59     case 3, C6
                        samples of drift), then a long 802.11bd frame at
                        −120 ppm with a midamble every 16 symbols, set with
                        FRAME_CONFIG period code 3, so the window steps both
                        ways, every tone correct to the end
``test=abort``          noise only after enable, and a frame without its long      R6
                        training, each followed by a good frame that must be
                        received, ABORT_COUNT read back
``test=settings``       settings written, core soft reset, then a frame that       R7
                        needs the written thresholds, a mid-frame loop gain
                        write, every register written and read, SPAN_MAX
                        cleared
``test=resets``         an ADC soft reset, a core soft reset and ``rst_n`` at its  R8, case 4, C11
                        minimum length, each alone in the middle of a frame,
                        an SPI access in the first cycle after ``rst_n``, and
                        frames received after each reset. While the core soft
                        reset is held, STATUS reads only bit 5 and the counters
                        and SPAN_MAX read 0
``test=reset_sweep``    random traffic and register writes as a random start       R8, case 4
                        state, ``rst_n`` at its minimum length at each of 14
                        core-cycle offsets over one FIFO transfer, soft resets
                        at each offset, minimum-length resets alone and
                        together, then the frames of a case, every record checked
``test=stop``           ``host_stop`` early, late (within 16 cycles of a           R9
                        boundary), twice, during a midamble, with no frame and
                        during acquisition (no record, ``gain_freeze`` low
                        within 250 ns, ABORT_COUNT unchanged), then the enable
                        bit cleared half way through a symbol and a good frame
                        after it is set again, and cleared once more early in
                        a frame's first symbol window, followed by a frame
                        that must arrive whole
``test=overflow``       slower ``clk_host`` so records are dropped (DROP_COUNT,    FIFO full rules
                        STATUS[4]), slower ``clk_core`` so the input FIFO
                        overflows (STATUS[3])
``test=registers``      reset value of every register, every RW field written      register map,
                        with all ones, a distinct value and all zeros, writes to   SPI framing
                        empty addresses, high-bit aliases and read-only
                        registers that change nothing, transfers of 0, 23, 25
                        and 56 bits ignored, SPI at its 160 ns minimum period,
                        STATUS[6:5] in each soft reset, settings written during
                        a core soft reset, then a frame that cannot pass
                        XC_THRESHOLD = 0xFFFF and ends in the long-training
                        timeout (ABORT_COUNT 1), and a good frame with
                        LOOP_KP = 0xFFFF and LOOP_KI = 0xFFFE
======================  =========================================================  ==================

``test=frames`` is the sustained workload. Its ``symbol_cycles`` figure must
stay within 1,096 and its ``freeze_cycles`` figure within 24. At commit
9e74225 it printed ``symbol_cycles`` 727 and ``freeze_cycles`` 18. The
``freeze_cycles`` figure is an upper bound from pin times: the time from the
pins of the triggering sample to ``gain_freeze`` at its pad, in core cycles,
less the minimum pin-to-read latency given in the Chip interface page
(177.1 ns). The reference model finds the triggering sample with the
decimator taps and the detection rule of the Unit interfaces page. The
simulation has no pad delay, so the bench adds the 10 ns clock-to-pad budget
that timing sign-off holds.

The interface leaves open which 20 Msps input is the newest of a decimated
sample, so the case files give the triggering sample for both decimator
phases. Because the ADC path is a fixed pipeline, the true phase gives every
frame of the run the same latency to within a core cycle, while the other
phase moves frames by whole inputs (6.8 core cycles). The bench takes the
phase with the smaller spread, and the larger figure when the spreads tie or
neither is below half an input. The run fails when the figure exceeds 24.

The activity of ``test=frames``, and that of ``test=shift``, gives the power
for the two IR-drop workloads. The figures themselves are measured in the run
record.

A frame whose enable bit is cleared in a symbol ends at once, as the Chip
interface and Unit interfaces pages state, so the bench clears it half way
through a symbol and expects no record of that symbol.

The second disable of ``test=stop`` reaches the core after the first symbol
window has opened and before the replayed long training has been loaded, so
both FFT pairs are in use when the frame ends. That frame sends no record,
FRAME_COUNT must already count it, and the next frame must arrive whole with
the frame number after it. A pair that stayed taken across the frame end
would make the next frame overrun at its first window.

The weak frame of ``test=mixed`` has almost no noise and no clipping, so its
EVM shows the rounding of the datapath. Its allowance of 0.013 is what the
RTL reaches, so a lost bit in a multiplier row shows there while it stays
hidden under the noise of the other frames.

``test=drift`` uses 120 ppm instead of 40 ppm over fewer symbols to stay
within the time limit, so that the accumulated drift passes half a sample.
The bench does not count window steps. The reference model test
(``test_sampling_clock_drift_moves_the_window``) shows that this frame needs
one.

Long drift run
~~~~~~~~~~~~~~

The design review's drift case is run at its own size outside the sign-off
with ``make drift-long``. ``python3 model/make_cases.py --long`` writes it
to ``build/drift_long/cases`` (about 0.7 MB, not committed): one 802.11p
frame of 251 symbols (L-SIG and 250 data symbols, 16-QAM, 33 dB SNR) from a
transmitter whose reference is 40 ppm off, so the sample clock is 40 ppm
fast and the carrier is 236 kHz high (40 ppm of 5.9 GHz). The reference
model takes one window step in this frame. The run uses the chip bench on
the RTL (``+test=drift_long``) with every check of the other runs, and
prints the EVM over each range of 25 records.

At commit 3561e92 (``taskset -c 10,11 make drift-long``) the run passed.
All 251 records and 13,052 tones were decided correctly, and the worst EVM
was 0.023 against the case's bound of 0.084. The simulation took 2.7 s of
wall time for 2.16 ms of chip time, the build not counted.

==============  ========  =========
records         mean EVM  worst EVM
==============  ========  =========
0 to 24         0.0184    0.0230
25 to 49        0.0190    0.0234
50 to 74        0.0180    0.0208
75 to 99        0.0183    0.0228
100 to 124      0.0178    0.0200
125 to 149      0.0175    0.0200
150 to 174      0.0177    0.0201
175 to 199      0.0182    0.0204
200 to 224      0.0183    0.0209
225 to 249      0.0183    0.0221
250             0.0165    0.0165
==============  ========  =========

The EVM does not grow towards the end of the frame, so the slope loop and
the window step hold the outer tones over the whole drift. The bench does
not count window steps, so the step itself is shown only by the model.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all twelve runs
together, counts a module's instances once, and needs 90% of each. One point
is excluded in ``signoff/coverage.toml``: the default arm of the frame-state
case in ``acq_control``, because the state register is reset to 0 and
written only with the codes 0 to 5.

==========================  ==================  ==================
bench                       lines               branches
==========================  ==================  ==================
before ``test=registers``   98.675% (2532 of    97.828% (1171 of
and the second drift frame  2566)               1197)
commit e6fee5a              99.220% (2671 of    98.621% (1216 of
                            2692)               1233)
==========================  ==================  ==================

The second row comes from the RTL of commit f4e7d9c, the first from the
RTL of commit 167015f, so the totals differ. The points that no run reaches
are reachable from the pins but need conditions that the bench does not
create:

=================================================  ==========================================
point                                              what reaching it needs
=================================================  ==========================================
``acq_control`` span counter held at 4095          a symbol span above 4,095 cycles, nearly
                                                   four times the 1,096 limit
``acq_control_load`` skid register                 a live sample and a replayed long-training
                                                   sample in the same cycle
``acq_cordic`` pre-rotation below −π/2             an angle input in that quadrant on the
                                                   rotation path
``acq_derotator`` output saturation and the        a derotated sample beyond 16 bits, and a
replay issue branch                                replay issue in the cycle without request
``acq_equalizer`` negation of −32768 and the       channel estimate parts above 2047, an
``csi`` magnitude limit                            input far above the cases' 300 LSB rms
``acq_equalizer_loop`` pilot polarity wrap         a frame of more than 126 symbols, about
                                                   1 ms of simulation
``acq_equalizer_loop`` tilt limit and the          an extreme pilot tilt, and the multiplier
multiplier-busy arm                                busy when the fourth pilot arrives
``acq_fft_lane`` output saturation                 a transform output beyond 16 bits
``acq_xcorr`` end of the search window             no accepted peak pair until the window
                                                   passes its end
=================================================  ==========================================

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 in control logic,
and needs 26 and 14 of them caught. It mutates the flattened ``acq_chip``
and runs only benches whose top instantiates it, so a unit bench cannot
raise its count. A survivor is therefore answered in one of two ways: by a
unit bench that fails with the mutant applied by hand to a copy of the RTL,
or by a written reason why no input at the pins can show it.

With the bench of commit 3696ac1 the default draw caught 27 of 30 and 14 of
20, the same nine survivors as before (``signoff run signoff/acq_chip.toml
--only lock,design,bench,coverage,mutants -j 2 --out
build/signoff/function``). The control figure has no margin: one more
survivor there fails the bar.

``tests/unit/mutants.sh`` (``make unit-mutants``) applies each survivor that
a unit bench can answer to a scratch copy of ``rtl/`` and runs that bench,
which must fail. At commit 9499237 all six failed (the script also holds
two survivors of the second draw below):

==============================================  ==============================  ==========================================
survivor                                        unit bench that fails           first failure
==============================================  ==============================  ==========================================
6: ``acq_fft_booth`` digit 2 of the I twiddle,  ``acq_fft_tb``, model symbols   model symbol 0, antenna 0, bin 41: (−2654,
middle bit stuck at 1                           compared bit for bit            569) against (−2655, 569)
14: ``acq_derotator_sincos`` cosine borrow      ``acq_derotator_sincos_tb``,    phase 0x004CC: trig 3f87c0794000 against
stuck at 0                                      every phase                     3f86c0783fff
17: ``acq_stagger`` delay cell input of the     ``acq_test_mode_tb``            group 2 clock does not toggle in test mode
ADC group 3 clock stuck at 0                                                    (the bench's staggers have the same cell
                                                                                chain)
103: ``acq_sram_1p_64x64`` read enable held     ``acq_test_mode_tb``            read data after a write is the written
high during writes                                                              word (write-through)
105: ``acq_handshake`` destination settle term  ``acq_handshake_tb``            a transfer in flight over a destination
inverted                                                                        reset is loaded instead of dropped
106: ``acq_handshake`` source settle stuck at   ``acq_handshake_tb``            ``busy`` low in the first source cycle
1                                                                               after reset
==============================================  ==============================  ==========================================

The other three change no output at the pins:

==============================================  ==========================================
survivor                                        why it is equivalent
==============================================  ==========================================
97: ``acq_control`` ``window_hit`` without      the flag is recomputed in every cycle from
reset                                           reset registers and acts only through
                                                ``live_window`` and ``overrun``, which
                                                ``frame_live`` holds off until a long
                                                training has been found
99: ``acq_control`` frame-end release of a      a pair left loading at a frame end is the
loading pair compared against the wrong code    pair that ``proc_pair`` points to, because
                                                pairs are loaded and processed in turn, and
                                                the next ``found_now`` sets that same pair
                                                to loading; no other logic reads the state
                                                loading
107: ``acq_derotator`` jump flag stuck at 1     ``jump_to_phase`` is set only together with
in ``live_head_owed``                           ``jump_pending`` and is never set while
                                                ``jump_pending`` is low, so the AND equals
                                                ``jump_to_phase``
==============================================  ==========================================

Mutants 17, 103, 105 and 106 are also invisible at the pins. The stagger
acts only in test modes, where every RTL output is held low or tied, and
the scan shift simulation on the stitched netlist is the chip-level test of
it. The write-through data of 103 is never used, because a transform reads
a bank before it writes it and the read port never reads a pair that is
being loaded. The status handshake's source and destination are reset
together by ``rst_n``, and the core soft reset resets only the source, so
105 never acts in the chip, and 106 moves only the cycle of the first
status transfer after a reset.

Another draw shows how much rests on the default one. With ``--seed 2``
added to the same command at commit 18d01ff
(``--out build/signoff/function_seed2``) the check caught 16 of 20 in
control logic but only 23 of 30 over all modules, below the bar of 26, so
that run fails. Its survivors are the equalizer's tone square counter
(``square_next``), a lag bit of cross-correlator tap 8, a reciprocal step
bit, the test enable of the FFT lane clock gate, the input FIFO's read
clear term, a constant bit in the derotator's multiplier, the test-mode
gate of cap1's SRAM enable, and in control logic the equalizer's
``out_valid`` without reset, the derotator's ``fine_start`` stuck at 0, its
``replay_match`` clear stuck at 1, and the ``host_stop`` pulse
synchronizer's ``toggle_d_last`` without reset. Two of them are answered by
the new unit benches in ``make unit-mutants``: the tap 8 lag bit fails
``acq_xcorr_products_tb`` and the cap1 enable gate fails
``acq_test_mode_tb``. The equalizer, reciprocal and derotator multiplier
changes need bit-exact models of those units, which ``model/exact.py`` does
not have yet, and the rest have not been analysed.

Checking ``z`` and ``csi`` in the chip bench bit for bit would catch
mutants 6 and 14 in the sign-off count. It needs a bit-exact model of every
stage from the FIFO word to the record: the decimator (in the model), the
derotator's NCO and multipliers (the sine and cosine are now modelled), the
autocorrelator's detection index and coarse angle and the cross-correlator's
peak and fine angle, both through the CORDIC, the capture and replay
averaging, the FFT (now modelled), and the equalizer's reciprocal, complex
multiplies, rounding and pilot loop with its CORDIC operations. The
detection index and both angles must match exactly, because one LSB of
frequency changes every later sample. That is several hundred lines of
model and did not fit in this change.

Gate-level runs
---------------

All twelve runs, ``test=registers`` included, pass on the synthesized
netlist from three random starts and from all ones. The final netlist was
not available, so the gate-level runs on it have not been made.

Sign-off items
--------------

==========================================  =====================================
item                                        shows
==========================================  =====================================
signoff timing slack ``shift``,             R5, case 2 (stagger on in capture)
``capture`` at both corners
signoff timing slack, hold at slow and      R11
fast in every mode
signoff timing electrical, sdc              R10
signoff timing corners                      M8
signoff logic crossings                     M2, case 4 (soft reset synchronizers)
signoff logic size                          M7
signoff goals ``bench_symbol_cycles``,      R1, R3, gain freeze limit
``bench_freeze_cycles``
signoff layout ir on both workloads         IR limit of 1.6% at each workload
==========================================  =====================================

Project scripts
---------------

===========================================  ================================================
script                                       what it proves
===========================================  ================================================
scan shift simulation                        every chain shifts a pattern from its
                                             ``adc_data`` pin to its ``host_data`` pin with
                                             its listed length, across the lockup latches,
                                             with the stagger held by ``test_mode`` while
                                             ``scan_en`` toggles
four-state reset simulation                  after ``rst_n`` at its minimum length from an
(``tests/reset_x/``, Icarus)                 all-unknown start, no control output
                                             (``gain_freeze``, ``host_valid``,
                                             ``host_start``, ``host_data``, ``spi_miso``) is
                                             unknown, its self-test removes one reset in a
                                             copy of the RTL and must see the check fail
floorplan and scan target check              utilization as defined in the specification,
(``scripts/check_floorplan``)                keep-out free of cells, macros and Metal1 to
                                             Metal5 routing and supply, pin sides, macro
                                             orientations R0 or MX, 8 chains within 2%,
                                             group shares at most 30%, routing layers
                                             Metal1 to TopMetal2, its self-test rotates one
                                             macro in a copy and must see the check fail;
                                             a miss that signoff/pending lists under
                                             ``floorplan-ITEM`` is reported open, and such
                                             a row with nothing failing under it fails
stagger check                                in ``shift`` at slow and fast, every scan flop
(``scripts/check_stagger.tcl``)              on a group tree, no two group clock windows
                                             overlap (from the earliest arrival with the
                                             early derate to the latest with the late), at most 30% of the scan flops per
                                             group, its self-test removes the stagger in
                                             the session and must see the check fail
scan enable check                            with ``scan_en`` changing 1.0 to 8.0 ns after
(``scripts/check_scan_enable.tcl``)          the edge, setup and hold slack at every scan
                                             enable pin not negative at slow and fast, its
                                             self-test changes ``scan_en`` as late as
                                             39.0 ns and must see setup fail
reference model tests (``model/``)           the model decides every tone correctly at good
                                             SNR and detects within bounds on the
                                             generator's frames
unit benches (``tests/unit/``)               each unit against a behavioural reference, at
                                             its own ports; the half-band bench also
                                             against the model's outputs for tones at
                                             both band edges, and its gain and rejection
                                             against the specification's figures
bit-exact and test-mode unit benches         FFT bins, every derotator sine and cosine
(``make unit-exact``)                        phase and the cross-correlator tap sums equal
                                             the bit-exact model (``model/exact.py``),
                                             stagger clocks and SRAM enables gated by
                                             ``test_mode``, handshake across a reset of
                                             either side, the midamble schedule in step
                                             with the symbol number over 2,100 symbols
                                             with frame settings that apply late or after
                                             the header index wraps, the autocorrelator
                                             after exact zeros at DET_PLATEAU 0 to 72 and
                                             across threshold and plateau writes, the
                                             cross-correlator's fine offset, STATUS and
                                             the counters under the core soft reset, SPI
                                             reads at the minimum ``spi_sck`` timing, the
                                             control and equalizer past 1,024 symbols and
                                             with a late FRAME_CONFIG, MAX_SYMBOLS lowered
                                             after the header index wraps and reached at
                                             index 1,023; a missing vector file fails
acquisition runs of the chip bench           ``false_lock`` (echoes that lift the partial
(``make unit-exact``)                        peak at the end of GI2), ``plateau_low``
                                             (DET_PLATEAU 1 to 9 after exact zeros),
                                             ``fine_first`` (first records within −25 dB
                                             and near the frame's last ones),
                                             ``plateau_restart`` (no detection before the
                                             count restarted by a write can end); built
                                             by the unit script, since the sign-off bench
                                             takes at most 12 runs
survivor check (``make unit-mutants``)       each answered survivor, applied by hand to a
                                             copy of the RTL, fails its unit bench
===========================================  ================================================

The scan shift simulation (``tests/scan_shift``, run by ``make signoff``)
flushes every chain of the final netlist and covers the cases that name it
(M1, M4, C3, C5).
