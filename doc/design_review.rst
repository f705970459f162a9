Design review
=============

Before any design work the plan was reviewed by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show, each with its failing case. Every
finding below was fixed in the plan, and the specification carries the fix.
The last column names the bench run (``test=...``) or the sign-off item that
shows the fix holds.

Findings of the review of the plan
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the FFT ping-ponging between bank pairs on every stage, both pairs
       are busy in every cycle, so the next symbol's samples find no free
       bank and the 8-word input FIFO overflows.
     - serious
     - Each symbol is transformed in place in one pair while the next symbol
       loads into the other, and the pairs swap every symbol.
     - bench ``test=frames``: no overflow flag, every record correct,
       ``symbol_cycles`` within 1,096
   * - R2
     - With 1 kHz of residual offset and a midamble every four symbols, the new
       estimate already holds about 0.2 rad of common phase and the loop adds
       it again, so a 64-QAM corner point is decided wrongly.
     - serious
     - When a new estimate is applied the loop's phase restarts from zero and
       its frequency term is kept.
     - bench ``test=residual``: EVM after each of eight midambles within the
       bound of the other symbols
   * - R3
     - A midamble needs the FFT, the LS estimate, 52 reciprocals and the
       estimate writes. An iterative divider takes about 1,176 cycles, and a
       span measured on data symbols alone would hide it.
     - serious
     - The reciprocal is pipelined at one tone per cycle, and the span covers
       every kind of symbol.
     - bench ``test=frames`` figure ``symbol_cycles``, signoff goals
       ``bench_symbol_cycles``
   * - R4
     - A fixed midamble period register treats the fifth symbol of an 802.11p
       frame as a midamble, drops it and overwrites the estimate with data.
     - serious
     - Frame settings are written per frame by the host after it decodes the
       signal fields, latched at a symbol boundary, off by default.
     - bench ``test=mixed``: an 802.11p and an 802.11bd frame back to back
       with the same defaults, and a late FRAME_CONFIG write
   * - R5
     - The scan flop's D hold arc holds whatever ``scan_en`` is, so in shift
       every path from an earlier to a later group is a hold check of up to
       three stagger steps, and the repair costs 1.1 to 1.8 ns of ``func``
       setup.
     - serious
     - Groups are numbered against the data flow, and the specification lists
       the remaining backward paths with their repair budget.
     - signoff timing slack ``shift`` and ``capture`` at both corners,
       ``func`` setup before and after in the run record. Run 14: the shift
       repair alone took ``func`` setup from -0.17 to -2.60 ns, so the flow
       now removes test-mode hold cells on failing functional paths (77 in
       run 14) and leaves those hold misses to the sign-off. Run 21's
       sign-off: ``shift`` and ``capture`` hold -0.796 ns at slow and
       -0.387 ns at fast (148 to 157 endpoints), after the ECO took out 35
       hold cells on paths that miss ``func`` setup (-4.081 ns); open
   * - R6
     - A false detection before the thresholds are written, or a missed long
       training, leaves ``gain_freeze`` high with no record, so the host never
       stops the frame and every later frame is missed.
     - serious
     - The receiver is disabled after reset until enabled. A detection with no
       long training within 400 samples is aborted, drops ``gain_freeze``,
       re-arms and is counted.
     - bench ``test=abort``: noise after enable and a frame without its long
       training, each followed by a good frame
   * - R7
     - A core soft reset restores the core's settings to defaults while SPI
       reads back the written values, and a mid-frame write through per-bit
       synchronizers can show a torn value for a cycle.
     - serious
     - Settings cross as one block by request and acknowledge, after every
       write and whenever the core leaves reset.
     - bench ``test=settings``: settings, core soft reset, then a frame that
       needs them, and a mid-frame loop gain write
   * - R8
     - An ADC soft reset in mid-frame drops the Gray write pointer to zero
       while the read side is live, so the core computes a false occupancy
       and reads stale words.
     - serious
     - A soft reset clears both sides of each FIFO its domain shares, each
       through its own synchronizer, and aborts the frame.
     - bench ``test=resets``: each reset alone in mid-traffic and in each
       cycle of a FIFO transfer, an access in the first cycle after release
   * - R9
     - After ``host_stop``, records of the stopped frame still leave the FIFO
       marked only by ``host_start``, so the host takes them for the next
       frame.
     - serious
     - Each header carries the frame number and the symbol index, and the stop
       takes effect at a stated symbol boundary.
     - bench ``test=stop``: stop early, late, twice and during a midamble,
       every header checked
   * - R10
     - With a 10 pF board load the output pads are far over their
       characterized limit and their transition is 3.5 to 3.8 ns, so the
       electrical check fails on every output.
     - serious
     - The board load is 5 pF, inside the pads' delay tables, and each output
       pad's ``PAD`` pin is listed with that reason.
     - signoff timing electrical and sdc (port budgets) in ``func`` at both
       corners. The sdc check passes in every mode on the placed design
       (run 15) and on run 21's routed layout, and no output pad is among
       run 21's electrical misses, which are SRAM data inputs
   * - R11
     - The SRAM input hold time is largest at the slow corner, so with a
       0.5 ns early SRAM clock a hold repair made at the fast corner alone
       leaves −0.06 ns at slow.
     - serious
     - Hold is repaired at both corners with delay cells on SRAM data and
       address bits, which cost no setup.
     - signoff timing slack (hold) at both corners in every mode. Run 14
       repairs ``func`` hold at both corners after the SRAM clocks are set
       0.5 ns early (+0.103 ns slow, +0.080 ns fast with placement
       parasitics). Run 21's sign-off: ``func`` hold passes at slow,
       typical and fast on the routed layout
   * - M1
     - Clock gates held idle in test modes would stop the shift clock to
       their flops.
     - minor
     - Each gate's test enable is tied to ``test_mode``.
     - scan shift simulation, bench ``test=shift``
   * - M2
     - The scan-data arcs also hold in ``func``, so a path from
       ``adc_data[7:0]`` to a chain head in another domain would be an
       untimed crossing.
     - minor
     - Scan inputs are gated by ``test_mode`` before the chain heads.
     - signoff logic crossings, signoff timing constrained in ``func``
   * - M3
     - Leaving a test mode with ``rst_n`` high releases domains from
       synchronizers that hold shifted data.
     - minor
     - ``rst_n`` stays low across every change of ``test_mode``.
     - bench ``test=shift`` enters the test mode under reset. No run leaves
       it yet.
   * - M4
     - A host clock mux after the stagger delay would clock host flops on
       another group's edge.
     - minor
     - The domain mux comes ahead of the group's stagger.
     - scan shift simulation, signoff timing clocks in ``shift``
   * - M5
     - The long training in the capture memories was rotated by the coarse
       offset only.
     - minor
     - It is re-rotated by the fine offset as it is read.
     - bench ``test=residual`` (first records after a large offset)
   * - M6
     - The die was given as 2,140 µm and the pad limit as the west side's
       1,920 µm.
     - minor
     - Die 2,150 to 2,210 µm, and the east side's 17 pads set the pad limit at
       2,000 µm.
     - floorplan and scan target check, signoff layout placement
   * - M7
     - 17 µm² per cell allows only about 3,800 flip-flops.
     - minor
     - Cell area is planned at 0.55 to 0.65 mm², and the outline is set from
       measured area at RTL freeze.
     - signoff logic size, run record of the first synthesis
   * - M8
     - The kit's SRAM fast view is characterized at −55 °C and the cells' at
       −40 °C.
     - minor
     - The corner set-up records the mismatch.
     - signoff timing corners
   * - M9
     - 802.11bd's field order and 56-tone plan were taken from memory.
     - minor
     - The specification takes them from the standards, cited by title and
       clause, and lists what could not be confirmed.
     - reference model tests, bench ``test=mixed``

Later changes to the architecture
---------------------------------

These cases were found when the settings, scan and tracking design was
worked through again after the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 28 18 13

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The settings block was resent after any write and on every core reset,
       and it carried the midamble settings, so one 802.11bd frame's settings
       reached a later 802.11p frame after an unrelated write.
     - serious
     - FRAME_CONFIG crosses in a handshake of its own that is sent only on its
       own write (``acq_regs``), applies at the next symbol boundary and is cleared
       in the core at every frame end and reset.
     - bench ``test=mixed``: an 802.11bd frame with midambles, then an 802.11p
       frame after only a loop gain write (eleven runs pass, commit 51bcf1c)
     - fixed
   * - 2
     - The stagger delay was selected by ``scan_en``, so each change between
       shift and capture switched the delay on a live clock and could add a
       clock edge.
     - serious
     - The stagger is selected by ``test_mode`` alone (``acq_stagger``), stays
       on in capture and changes only under reset.
     - bench ``test=shift`` runs with the stagger selected by ``test_mode``
       (eleven runs pass, commit 51bcf1c). It holds ``scan_en`` high, so a
       change between shift and capture is not simulated, and the scan shift
       simulation and signoff timing slack ``capture`` have not been run.
     - fixed in the RTL, the switch between shift and capture not simulated
   * - 3
     - A sampling clock offset of up to 40 ppm was not corrected, so long
       802.11p frames failed at the outer tones (0.8 sample over 251 symbols,
       2.0 rad at tone 26).
     - serious
     - The loop tracks the phase slope across the four pilots as well as their
       common phase, applies it per tone, and moves the FFT window by one
       sample when the slope reaches half a sample (``acq_equalizer_loop``,
       ``acq_control``).
     - bench ``test=drift``: outer tones correct to the end of a long 802.11p
       frame (eleven runs pass, commit 51bcf1c)
     - fixed
   * - 4
     - An ADC soft reset cleared FIFO flip-flops in the running core domain
       asynchronously.
     - serious
     - Each soft reset is synchronized, assertion and release, to each
       receiving clock in ``acq_reset_ctrl`` and applied synchronously. The
       core stops FIFO reads and aborts the frame before its pointer clears.
     - bench ``test=resets`` and ``test=reset_sweep`` (eleven runs pass, commit
       51bcf1c). Signoff logic crossings has not been run.
     - fixed
   * - 5
     - The phase loop carried its frequency term from one transmitter's frame
       into the next.
     - serious
     - Phase, frequency and slope are cleared when a frame's long-training
       estimate is applied (``frame_start``). The frequency term is kept only
       for the midambles of the same frame.
     - bench ``test=residual``: two frames from different transmitters with
       offsets of opposite sign (eleven runs pass, commit 51bcf1c)
     - fixed

Review of the changed plan
--------------------------

The review of the changed plan took the requirements and the specification
pages as they stand after the later changes: about 60,000 measured cells
(1.15 mm² placed) and a 1,875 µm core in a 2,590 µm die, the reassigned scan
groups (group 0 host domain, control, equalizer, output FIFO write and the
register core side, group 1 cross-correlator, CORDIC, FFT and core reset,
group 2 autocorrelator and capture, group 3 ADC domain, input FIFO read and
derotator), one ``sg13g2_dlygate4sd3_1`` per stagger step selected by
``test_mode``, FRAME_CONFIG in its own handshake, synchronized soft resets,
the replay at one sample every 4 cycles, the slope loop with window steps and
the shared derotator multipliers. Cell figures come from the kit's Liberty
(``sg13g2_dlygate4sd3_1`` 0.24 to 0.29 ns at fast and 0.54 to 0.66 ns at slow,
``sg13g2_sdfrbp_1`` 68.9 µm²). The fixes were proposed by the review. The
fix, covered-by and status columns give what is now true of the RTL, the
flow and the documents.

These cases were worked and hold: the pad counts per side (53 pads, 35 signal
pads, 11 east signal pads in 880 µm of the 1,500 µm south of the keep-out),
the ADC capture window at both corners, the host port and ``gain_freeze``
output budgets, the gain freeze latency (20 cycles plus 1.4 cycles to the pad,
21.4 of 24), the SRAM read budget (1.55 ns left), the SPI limits, the 16-cycle
``host_stop`` rule (96.5 of 116.8 ns), the reset lengths and the FRAME_CONFIG
deadline for the NGV-LTF (about 1.2 µs left for the host). Static IR drop was
not checked, because the plan gives no power figure for either workload.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 28 18 13

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The measured netlist has about 60,000 standard cells in 1.15 mm²,
       against the requirement's about 32,000. The specification still plans
       32,000 cells and 0.55 to 0.65 mm², so the excess of about 0.5 mm² has
       no budget.
     - serious
     - The specification states the measured size under Sizes and margins
       (51,092 logic cells and 9,128 flip-flops at synthesis in run 5, 74,082
       placed cells in 1.168 mm² in run 6) and that the requirement's about
       32,000 cells is missed. No unit budget that sums to 32,000 was set,
       because no function was cut and the flip-flops, histories and
       multipliers that the function needs already pass that figure.
     - flow synthesis report and run record, runs 5 and 6
     - accepted, the requirement's cell count is missed
   * - C2
     - With 1.15 mm² of cells and 0.498 mm² of macros, a 1,875 µm core gives
       1.648 / (0.96 × 1.875²) = 48.8% utilization, not the required 53%.
       The size table still derives a 1,435 to 1,502 µm core and a 2,145 to
       2,212 µm die.
     - serious
     - The size table now derives the core from measured area. The floorplan
       step sizes it from the synthesized area with the scan and repair growth,
       1,860.4 µm, rounded to 1,874.88 µm on the site and row grid. Run 6
       places 49.4%, and the room of 0.122 mm² up to 53% is kept for the clock
       tree and hold repair.
     - floorplan and scan target check (utilization), runs 5 and 6. Run 6
       failed it at a projected 56.3% with the earlier projection, which commit
       9e74225 corrects. No run has reached the clock tree.
     - fixed in the specification, 53% after clock tree and repair not yet
       shown
   * - C3
     - With two chains in each group and no chain crossing a group, a chain
       holds half of its group's scan flops, so chains within 2% force every
       group to 25% ± 0.25% of the scan flops. Whole units cannot be split that
       finely. Group shares of 28, 25, 24 and 23% give chains of 14.0 to 11.5%
       of the flops, 22% apart.
     - serious
     - The group balance step of the flow (commit c19d7b3) moves core
       flip-flops between neighbouring groups until the groups are equal, so
       chains balance while no chain crosses a group. On the a5b04fa netlist it
       gives chains of 1,148 to 1,149 flip-flops, 0.09% apart.
     - floorplan and scan target check (chain lengths, group shares). Run 6,
       before the step, fails it at 16.71%. No recorded placed run includes the
       step yet, and the scan shift simulation is not written.
     - fixed in the flow, not yet in a recorded run
   * - C4
     - The reassigned groups no longer follow the data flow. With
       ``acq_control`` and ``acq_equalizer`` in group 0 and ``acq_derotator``
       in group 3, single-cycle ``func`` paths now run backward: control to
       derotator (117 bits, three steps), control to autocorrelator and
       capture and ``fine_freq`` to derotator (64 bits, two steps), and
       control to FFT and cross-correlator, equalizer to the FFT read port and
       CORDIC, CORDIC results to autocorrelator and ``coarse_freq`` to
       derotator (250 bits, one step). Three steps need about 0.81 + 0.05 −
       0.2 = 0.66 ns of delay at fast on a short path, which is 2 to 3 delay
       cells and 1.2 to 1.8 ns at slow, up to a quarter of the period on
       single-cycle paths whose repair the requirement says must not cost
       setup. The scan section still lists the old groups and four backward
       path kinds, and its open point still gives four cells per step and
       7.2 ns.
     - serious
     - The groups stay as ``acq_core`` assigns them, because data-flow order
       puts 40.2% of the scan flip-flops in group 3 (run record, Scan groups).
       One ``sg13g2_dlygate4sd3_1`` per step (``STAGGER_STEP`` = 1, commit
       4ddf184) brings three steps to about 0.8 ns at fast and 1.8 ns at slow.
       The specification lists every backward path with its step count,
       including those that the group balance step creates inside a unit, and
       drops the old open point.
     - signoff timing slack ``shift`` and ``capture`` at both corners, ``func``
       setup before and after in the run record. Neither has been run, because
       the flow stops after detailed placement.
     - open: run 23's sign-off has shift and capture hold at -0.769 ns (slow) on ``acq_control`` to ``acq_derotator``, after the ECO took back the hold cells that cost ``func`` setup
   * - C5
     - The soft resets reach the units' asynchronous resets through
       ``acq_sync_bit`` and ``acq_reset_ctrl``, whose flops are scan flops.
       Only ``acq_reset_sync`` is bypassed in test modes. While random data is
       shifted, the core reset register holds the asserting value in about
       half of the shift cycles, so every core flop with a reset is cleared
       and the chains read out zeros. The ADC soft reset does the same in the
       ADC domain.
     - serious
     - None needed. ``acq_reset_ctrl`` passes ``rst_n`` straight to its domain
       while ``test_mode`` is 1 (``rst_n_out = test_mode ? rst_n :
       domain_rst_n``), so the soft reset flip-flops reach no asynchronous
       reset in test modes. The synchronous FIFO and host port clears act only
       through the functional D input, which shift does not use.
     - scan shift simulation through every chain, not written yet
     - handled already in the RTL
   * - C6
     - A window step reported with ``eq_done`` of symbol n cannot move window
       n + 1, which starts loading 233 cycles (17 samples) after boundary n,
       while ``eq_done`` comes at least 384 cycles (six FFT stages) after it.
       The specification says the next window moves, the Unit interfaces page
       says the second window after ``eq_done``, and neither says from which
       symbol the sample of slope is taken out. If that symbol differs from
       the first moved window, one symbol is equalized with a slope error of a
       whole sample, 2π·26/64 = 2.55 rad at tone 26 and π/4 or more at every
       tone with \|k\| ≥ 8.
     - serious
     - None needed in the RTL. ``acq_control`` moves the second window after
       the ``eq_done`` that reports the step (symbol n + 2), and the equalizer
       loop takes the sample of slope out while it processes symbol n + 1, so
       the change applies from symbol n + 2. The specification now states both.
     - bench ``test=drift``, which checks every tone of every record (eleven
       runs pass, commit 51bcf1c)
     - handled already in the RTL, specification corrected
   * - C7
     - The replay ends about 364 cycles after the FIFO read of sample e
       (``ltf_found`` about 45, CORDIC about 25, 29 cycles to the first
       ``rep_valid``, 63 × 4 cycles, latency 11). L-SIG's boundary (sample
       e + 76) comes at 76 × 13.7 + 8 = 1,049 cycles, so about 685 cycles
       remain for the training's 840 cycles of transform and estimate. L-SIG's
       transform would start while the equalizer still reads the training's
       pair for about 155 cycles, which breaks the rule that symbol n's work
       ends before symbol n + 1's transform. The training's span of 840
       still passes the 1,096-cycle check.
     - minor
     - None needed. The training takes 422 cycles of transform (commit 56dba5a)
       and 177 to 178 cycles of estimate (commit 504274b), about 600 of the 685
       cycles, and ``acq_control`` starts a transform only while neither the
       FFT nor the equalizer is busy, so L-SIG's transform waits for the
       estimate.
     - bench ``test=frames`` figure ``symbol_cycles`` (727, commit 504274b).
       The start of L-SIG's transform is not checked on its own.
     - handled already
   * - C8
     - The derotator's fixed latencies cannot hold when both paths are busy.
       A replay sample presented 3 cycles before a live sample leaves after 11
       cycles, in the same cycle as the live sample after 8, yet the page says
       the two never coincide and share one output register. A live sample
       presented 11 cycles after ``fine_set`` leaves after 17 cycles and the
       next one after 8, so two ``rot_valid`` pulses come 3 cycles apart,
       against the 12-cycle spacing that lets a unit take 11 cycles per sample.
     - minor
     - Not done. The derotator (commit 30e8dda) lets one sample of each path
       wait, live first, and the Unit interfaces page says so in words, but its
       latency table still gives fixed values and the shortest ``rot_valid``
       spacing is not stated. Whether ``acq_control`` pulses ``fine_set`` and
       ``nco_clear`` only while ``search_en`` is low has not been checked.
     - derotator unit bench with replay at every offset to live (16,247 checks
       pass, commit 3ea3d78). It has no check of the ``rot_valid`` spacing.
     - open
   * - C9
     - The specification sets the long-training timeout at 320 + 80 = 400
       samples, while ``acq_control`` aborts at 328. The cross-correlator page
       allows ``ltf_found`` up to 80 samples after ``ltf_end`` and also says
       one to two. L-SIG's window starts at e + 13 and needs ``fine_set``
       first, so ``ltf_found`` must come within about 9 samples. A detection
       at s + 16 (DET_PLATEAU 1, high SNR) has e = s + 319, and a report 80
       samples after e would come at detection + 383, after the abort.
     - minor
     - ``acq_control`` aborts at 328 samples, and the specification now gives
       328 samples with ``ltf_found`` one to two samples after ``ltf_end``. The
       Unit interfaces page still carries the 80-sample bound beside the
       one-to-two-sample statement.
     - bench ``test=abort`` checks that ``gain_freeze`` is low 700 samples
       after the detection, not at 328. The cross-correlator unit bench (30
       checks, commit 5640ceb) has no report latency check by name.
     - fixed in the RTL and the specification, the Unit interfaces page and the
       bench check open
   * - C10
     - After a window step to an earlier sample, the next boundary comes 79
       samples later, 79 × 100 ns = 1,082.3 cycles, less one cycle of pointer
       synchronization. A span of 1,090 cycles passes the stated SPAN_MAX
       limit of 1,096 but overruns that symbol.
     - minor
     - Not done. The bench and the sign-off goal keep 1,096 cycles. The
       specification now states that the symbol after a window step to an
       earlier sample has 1,082 cycles. The measured span of 727 cycles
       (``test=frames``, commit 504274b) is within 1,081 as well.
     - signoff goal ``bench_symbol_cycles``, bench ``test=frames`` and
       ``test=drift``
     - open, with 354 cycles of margin measured
   * - C11
     - The specification keeps the core disabled after any reset until a
       settings transfer arrives, and the block is sent only after a write and
       when the core leaves reset. The ADC soft reset does not reset the core,
       so after it no transfer is sent and the core stays in state 0 with the
       enable bit set until the host writes a setting.
     - minor
     - None needed in the RTL. ``acq_control`` arms from ``rx_enable`` and
       ``adc_reset`` alone, so the core never waits for a settings transfer
       after the ADC soft reset. The specification rule is corrected.
     - bench ``test=resets``: frames after an ADC soft reset with only CONTROL
       written (eleven runs pass, commit 51bcf1c)
     - handled already in the RTL, specification corrected
   * - C12
     - MAX_SYMBOLS holds across frames. If the host sets 2 for a frame of
       L-SIG and one data symbol, the next frame ends at its boundary after
       symbol 1, 8 µs after its L-SIG boundary. A new value cannot arrive
       before about 11 µs (384 cycles of transform, 4.24 µs for the L-SIG
       record, 3.80 µs of SPI and 0.25 µs to the core).
     - minor
     - The Chip interface page now states that MAX_SYMBOLS applies to every
       later frame until it is written again, and when the host must write it
       back.
     - no bench run. ``test=settings`` ends one frame by MAX_SYMBOLS and does
       not follow it with a long frame.
     - accepted as a host rule, not tested
   * - C13
     - The coarse sum takes the DET_PLATEAU samples after the triggering
       sample. With P = DET_PLATEAU, the earliest trigger is sample s + 15 + P
       (s the first L-STF sample), so the sum ends at s + 15 + 2P and stays in
       the 160-sample L-STF only for P ≤ 72, while the register accepts up to
       255. At P = 100 the sum takes 56 samples of the L-LTF, and
       ``coarse_set`` comes after sample e − 131 = s + 188, the first sample
       that the replay reads.
     - minor
     - The Chip interface page now limits DET_PLATEAU to 72. The RTL does not
       clamp larger writes, which the register accepts up to 255.
     - no bench run, and no autocorrelator unit bench case at 72 or 100
     - accepted as a host rule, clamp open
   * - C14
     - Scan inputs and ``scan_en`` change 1.0 ns after the rising ``clk_core``
       edge at the pins. Group 3 clocks at about 1.5 ns of insertion plus
       three steps of 0.6 ns, 3.3 ns at slow, so a chain head or ``SE`` pin
       there sees the change about 2 ns early (about 0.4 ns at fast). These
       input paths are not in the list of paths to repair.
     - minor
     - The specification lists the scan inputs and ``scan_en`` among the paths
       to repair. The test-mode constraints give them 1.0 ns minimum input
       delay, so sign-off will see these hold paths.
     - signoff timing slack ``shift`` (input hold) at both corners, not run
     - open: the ``scan_en`` delay chain (run 23) brings the scan enable hold to -0.054 ns on 312 pins at slow and +0.409 ns at fast, from -2.792 and -0.777 ns in run 21

Findings from the layout runs
-----------------------------

These faults of the floorplan were shown by layout runs, not by a reader of
the plan. A change to the plan goes through the same review as the plan had,
and its result is listed under Review of the changed floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - The centre column stacks six 784 um wide macros, which block Metal1 to
       Metal3 over their whole area and most of Metal4. A net between a
       channel and the logic on the far side of one macro can cross it only
       on TopMetal1 or the gaps of Metal4, and the global router's congestion
       passes send such nets round the column's east or west end. In run 16
       the net from ``_160691_`` (north of fft1) to fft1's ``A_ADDR[3]``,
       93 um apart, has 2,059 um of route guides; setup with routed
       parasitics goes from -0.52 ns without congestion passes to -2.70 ns
       with 10 and -3.84 ns with 20, and repair with routed parasitics does
       not hold, since the repaired nets take the same detours.
     - serious
     - The six macros are stacked with every one turned MX, its pins facing
       north into a 100 um band of its own that is open at both ends, so no
       macro's pins face the back of another across a shared channel. The
       changed plan was reviewed as below.
     - run 18 global and detailed routing (runs record); the sign-off's
       slack and routing items on the routed layout
     - open: the enclosed channels are gone, but run 18 moved the crossing
       onto the macros (F1)

Review of the changed floorplan
-------------------------------

The stacked column of finding L1 was reviewed in the same way as the plan,
by a reviewer given only the requirements and the changed plan. The review
worked through the geometry at both core sizes, the SRAM read and write
paths with buffered and unbuffered wire delay at the slow corner, the track
counts at the band ends and over the macros, and the area beside the
column. It found no fault in the SRAM read path budget (1.55 ns left, 0.99 ns
without the early clock), the band-register paths (about 1,270 um at worst,
0.89 ns buffered against 1.91 ns available), the FFT write-back (about
1,030 um, 0.7 ns buffered), the band ends (238 tracks each on Metal3 and
Metal5 against about 140 nets) or the keep-out clearance (266 to 314 um). No
Metal4 track crosses a macro, since the largest gap between its supply pins
and obstructions is 0.26 um against the 0.62 um a track needs. IR drop, the
clock tree and the I/O budgets were not checked in this review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The equalizer and the FFT need about 0.52 to 0.61 mm² (from their
       synthesized cell counts), against 0.67 mm² east of the column beside
       it, which is 78 to 92% density there against 53%. Logic that
       overflows north of the column reaches the lower bands only through
       their ends: a cell at (937, 1,240) um reaches est0's address pins
       939 um away over a route of about 1,680 um, about 1.8 ns unbuffered.
     - moderate
     - Run 18 shows the fault. The placer spread FFT, equalizer and
       autocorrelator logic through the bands at up to 50% density, and
       chains of it hop from band to band across a macro (a net from
       (1,463, 1,079) to (1,454, 1,181) um, across fft3). Only TopMetal1
       crosses a macro north to south, at a legal pitch of 3.28 um. With
       the flow's 2.28 um TopMetal1 tracks and no capacity reduction the
       global router crossed on TopMetal1 without overflow (-2.59 ns), and
       the detailed router was left with 2,972 violations, every one over
       fft0, fft1, fft3 or est1 on Metal4, Metal5 and TopMetal1. With
       tracks at the true pitch the global router detours again (-5.47 ns).
       The crossing demand itself must come down: keep other logic out of
       the bands (fences or a low density), or place the 64x64 macros
       along the core's edges with their pins facing inward.

       Run 19 set the TopMetal1 tracks to the true pitch. The router then
       detours, which left 14 violations but -6.70 ns of extracted setup.
       The bands are now 60 um, global placement is kept out of them, and
       each macro's data registers and pin tie cells are fixed at their
       pins beforehand (exclusive regions made this OpenROAD's global
       placement diverge, GPL-0304). A placement probe counted 97 nets
       crossing a macro on TopMetal1 against 358, and run 20 routed with
       no violation at -3.73 ns. The narrowed bands were reviewed as below.
     - run 18 global route probes and detailed routing, runs 19 and 20
       (runs record)
     - closed for routing; setup is open (G2, G3)
   * - F2
     - A soft blockage keeps initial placement out of the bands, so the
       registers of DOUT[31] and DOUT[32] could land 359 um from their pins,
       0.074 pF against DOUT's 0.064 pF limit.
     - minor
     - The flow moves every SRAM data register to its pin after global
       placement (run 18: 0 of 480 over 100 um, worst 21.2 um).
     - run 18 stage 6_2 log
     - closed
   * - F3
     - The plan's area table gives the core of run 6 (1,874.88 um) while the
       floorplan step now derives 1,935.36 um, the column's position and top
       were not stated, and the west band was given as about 400 um, less
       than the capture macros' 416.64 um width.
     - minor
     - The plan now gives the current core, die and keep-out, the column's
       position and extent, and a west band of about 575 um.
     - the plan's Floorplan and area sections
     - closed
   * - F4
     - The plan said that the early SRAM clock makes SRAM input hold worse.
       It eases input hold by 0.5 ns and takes 0.5 ns of input setup, and
       setup is positive on A_MEN, A_WEN and A_REN (up to 0.97 ns), so a
       delay cell on an enable costs setup.
     - minor
     - The SRAM read path section is corrected. The enables still have
       7.30 − 0.50 − 0.22 − 0.97 = 5.61 ns.
     - the sign-off's slack item
     - closed
   * - F5
     - The plan named ``sg13g2_sdfrbp_1`` (68.95 um²) as the scan flop while
       its sizing used 63.5 um², the area of ``sg13g2_sdfrbpq_1``, which is
       the cell the flow uses.
     - minor
     - The plan and the test note now name ``sg13g2_sdfrbpq_1``.
     - run 18 netlist
     - closed

Review of the narrowed bands
----------------------------

The change of finding F1 was reviewed by a reviewer given only the
requirements and the changed plan. The review worked through the track
count at each band's open ends, the fit of the registers and tie cells in a
60 um band, the SRAM read and write paths at the slow corner, the density
that the logic moved out of the bands gives beside and north of the
column, and the keep-out clearance. It found no fault in an even split of
each band's 205 nets over its two ends (103 nets against 142 to 241 tracks
of Metal3 and Metal5), in the band's room (64 registers take 13.7% of its
10 rows of 784 um), in the read path, in the density outside the bands
(about 49% on the current core) or in the keep-out clearance (188 um). It
assumed a clock-to-output of 0.45 ns and a buffered wire delay of 0.15 to
0.30 ns per mm, which the plan does not give, and did not check the power
grid, IR drop or the skew along a band.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - If every consumer of an FFT bank lies on one side of the column,
       all 205 nets of its band leave one end, which fits 284 tracks only
       with at most 28% capacity reduction (144% at 50%).
     - moderate
     - None needed in the layout: the lanes sit north and east of the
       column and the nets leave both ends. Run 20's global route had no
       overflow and its detailed route no violation.
     - run 20 global and detailed routing
     - closed
   * - G2
     - The blockage is dropped after global placement, so repair buffers
       on the equalizer's nets to est0 and est1 at the south end of the
       column (about 400 nets) are legalized into the fft bands, and chains
       across the macros come back.
     - moderate
     - The placement probe of the change found 36 of the 97 remaining
       crossings on repair's wire buffers. Keeping the band blockage
       through repair, or moving est0 and est1 to the north end beside
       the equalizer, is the next step.
     - placement probe of run 20; sign-off slack
     - closed, the bands are gone: the data-flow floorplan (runs 22 and 23) puts est0 and est1 beside the equalizer
   * - G3
     - The SRAM enables have about 0.41 ns for wire after one logic stage
       (7.30 - 0.50 - 0.22 - 0.97 - 0.45 - 4.50 - 0.25 ns), and a route from
       north of the column to est0 along its band is 1.15 to 1.54 mm,
       0.17 to 0.46 ns.
     - moderate
     - Judged by the routed timing. Drive every SRAM input from a register
       at the band end if the sign-off shows these paths.
     - sign-off slack item
     - closed, every SRAM enable is driven by a register or gate at its pin (run 23)
   * - G4
     - The read budget counts the 0.5 ns early SRAM clock as certain, while
       the plan allows up to 0.5 ns. With none, the read margin is 1.05 ns
       and input hold needs 1.15 ns of path delay.
     - minor
     - The tree places the SRAM clocks 0.5 ns early by design; the
       sign-off's slack items judge the read and hold paths with the built
       tree.
     - sign-off slack item
     - open
   * - G5
     - The plan's west band of about 575 um meets the column's west edge
       (575.44 um), so no logic can sit beside the column on the west.
     - minor
     - The plan now places the lanes and the equalizer north and east of
       the column.
     - the plan's Floorplan section
     - closed
   * - G6
     - Registers placed but not fixed would be pushed out of a band kept at
       1% density.
     - minor
     - The flow fixes them (and the tie cells) before global placement and
       releases them only for legalization; 0 of 480 registers are over
       100 um from their pins in run 20.
     - run 20 stage 6_2 log
     - closed
   * - G7
     - The plan gave the column as 200 to 888 um, which leaves out fft1's
       own band up to about 946 um.
     - minor
     - The plan gives the column with its top band.
     - the plan's Floorplan section
     - closed

Review of the data-flow floorplan
---------------------------------

The outline fixed at RTL freeze, the data-flow arrangement of the macros
(runs 22a to 22c), the SRAM inputs driven from their pins, the 27-tap
decimator, the widened power grid and the scan enable delay chain were
reviewed by a reviewer given only the requirements and the changed
specification. The review recomputed the macro positions from the macro
stage's script and found them equal to the specification's. These cases
hold: the outline and keep-out figures, the 40 um rule between pin edges
(closest est0 to cap0 at 41.5 um), the FFT channel's area (0.445 mm², 52%
for the FFT), TopMetal1 over the macro rows (about 180 of 239 tracks free
over one bank for the 144 crossing nets of run 22c), the long
register-to-register paths at up to 2 mm (over 4 ns left at 1 ns/mm), the
SRAM read budget, the scan enable chain (about eight cells at slow, setup
about 15 ns against 40 ns), the stagger shares, the decimator's response,
warm-up and gain freeze budget, and the IR budget of the new grid (about
8.3 mV of 19.2 mV, 11.3 mV probed).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - The equalizer channel between the halos of est0 and est1 holds
       106 rows of 784 um, 0.314 mm², against 0.73 to 0.80 mm² that the
       equalizer's 0.40 mm² of cells needs at 50 to 55% density, so part
       of it lands east of the channel.
     - serious
     - Run 23 was placed with the 420 um channel, and its equalizer
       registers spread from 675 to 1,606 um across the core, half of
       them east of est0 and est1. Run 24 widens the channel to 950 um
       (est1's top at 1,535 um, under the keep-out's 1,557 um less one
       channel).
     - runs 23 and 24, placed unit spread and sign-off slack
     - open: run 24 built the 950 um channel and was worse at every stage (-2.476 ns extracted against run 23's -1.436 ns); from run 25 the channel is 522 um only because of the capture memories' gaps (D8), which does not fix this item
   * - D2
     - The outline was fixed from run 21's cell area with the 15-tap
       decimator. The 27-tap decimator adds about 0.044 mm² with scan,
       which gives 54.1% by the specification's count, and 53% would need
       a core of about 2,021 um and a die of 7.46 mm².
     - serious
     - The outline stays at the specification's goal as fixed at RTL
       freeze (7.17 to 7.47 mm²). 54.1% lies inside the floorplan check's
       band of 53% ± 3 points. The routed figure is measured by the
       floorplan check.
     - floorplan check on the routed database
     - open
   * - D3
     - The FFT's control logic drives its enables and addresses into the
       registers at the banks' pins across up to 1.6 mm of the channel,
       so those paths are logic plus wire in one cycle. Run 22c's probe
       shows them at -2.21 ns before setup repair.
     - serious
     - Left to slew and setup repair first. If the routed timing of run
       23 or 24 shows these paths, the FFT control outputs are registered
       at their source too, which adds one cycle per stage (about 428 of
       440 FFT cycles, 846 of 1,096 per symbol).
     - sign-off slack item
     - open: run 23's sign-off shows ``u_fft.access_en[1]`` at 481 fF, and FFT paths among the worst setup endpoints (-1.29 ns)
   * - D4
     - The capture channel of 60 um holds 10 rows (0.0157 mm²), half of it
       under its 50% blockage, against 128 data registers and up to 64
       hold cells on ``A_DIN``.
     - minor
     - The channel is 80 um (15 rows) from run 25.
     - run 25 placement and sign-off
     - built in run 25: 54.9% of the channel's area placed (run 23: 72.8%); the pin slew result waits for run 25's sign-off
   * - D5
     - The margins table at the core still used run 6's 1,874.88 um core,
       and the Scan and test section and the open points still said that
       no clock tree had been built and that the flow stops at placement.
     - minor
     - The specification gives the outline table at the new core and no
       longer says either.
     - the specification's Sizes and margins and Scan and test sections
     - closed
   * - D6
     - All pins of ``out`` are on one edge, so in MX it faces north only,
       not north and west.
     - minor
     - The specification says that its pins face north and are reached
       from the equalizer channel's east mouth.
     - the specification's Floorplan section
     - closed
   * - D7
     - ``acq_cordic`` (3,374 cells) was in no region of the floorplan.
     - minor
     - The specification places it with the control logic north of the
       output FIFO, where run 23's placement put it.
     - the specification's Floorplan section
     - closed
   * - D8
     - The capture memories are 416.64 um wide and the bank rows start at
       406.08 um, so cap0's east end overlaps est0's west end by 10.6 um,
       with 41.5 um between est0's top and cap0's bottom (21.5 um between
       the halos). Every net from the west strip into the equalizer
       channel passes that slot. Run 23 ended detailed routing with 144
       violations and the ECO with 133, all within 200 um of the slot,
       and run 24 (caps above est1, the same corner) with 34.
     - serious
     - Keep a full channel between a capture memory and any bank corner.
       Moving the bank rows east cannot work (2 x 784.48 + 20.48 +
       416.64 = 2,006.08 um against the 1,995.84 um core), so from run 25
       the capture memories stand 100 um clear of est0's top and of est1's
       bottom.
     - run 25 detailed routing and sign-off
     - built in run 25; closed only if its routing and LVS pass

Review of the capture memory gaps
---------------------------------

The capture memories were moved 100 um clear of both estimate banks and
80 um apart (D4 and D8), which widens the equalizer channel from 420 to
522 um. The change was reviewed by a reviewer given only the requirements
and the changed specification, who ran the macro stage on run 23's
floorplan and queried run 23's routed and run 25's placed databases. These
cases hold: every channel and pin edge rule (FFT 302.30 um, equalizer
521.54 um, capture 81.56 um, est0 to cap0 101.96 um and cap1 to est1
100.46 um), the keep-out (est1's top 452.8 um under its limit), the two
gaps (about 62 um free each after the bank pin registers, about 240
Metal3 tracks, against 80 and 79 nets through them in run 25's placement),
the capture channel (15 rows, 41% taken by its fixed registers and ties,
54.9% placed in run 25), every SRAM's pin edge and the pad order. Moving
the bank rows east instead was shown not to fit.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D9
     - est1 moves up 98.28 um. Run 23's sign-off already had 32 of 128
       ``fft3.rdata`` to ``est1_wdata`` endpoints failing (-0.790 to
       -0.255 ns), and run 25's placement lengthens that median path from
       1,099 to 1,226 um, about 0.09 ns more.
     - minor
     - No floorplan change. The ``est1_wdata`` registers have at least
       5.1 ns to spare toward ``A_DIN``, so they can sit nearer the FFT if
       the sign-off shows these paths.
     - run 25 sign-off slack
     - open
   * - D10
     - The specification says that the channel holds the equalizer and
       the combiner. Its rows hold 0.386 mm² against the 0.73 to
       0.80 mm² that D1 gives, and run 25 places the combiner (``u_cmul``)
       east of the channel, from 1,266 to 1,863 um.
     - minor
     - The specification says where the combiner sits and that the wider
       channel does not fix D1.
     - the specification's Floorplan section
     - closed
   * - D11
     - The specification puts the capture memories above the derotator
       and the ADC capture beside the pads. Run 25 places most of the
       derotator north of cap1 (median y 1,204 um) and the ADC capture
       at y 1,487 to 1,964 um, above the ``adc_data`` pads (y 29 to
       1,450 um).
     - minor
     - The specification gives the placed positions. ADC input slack
       was +2.085 ns in run 23, so no layout change.
     - the specification's Floorplan section
     - closed
   * - D12
     - The specification gives est1's top as 1,105 um, the macro stage
       1,103.86 um.
     - minor
     - The specification says 1,104 um.
     - the specification's Floorplan section
     - closed
   * - D13
     - D1, D4 and D8 still named runs 23 and 24 only.
     - minor
     - Their status names run 25.
     - this table
     - closed

Faults found by probing run 26's sign-off database
--------------------------------------------------

These two were found by timing run 26's sign-off layout and parasitics in
``shift`` and ``func`` at the slow corner (clock arrivals at every port
register that sign-off's port skew check lists), not by a review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D14
     - In ``shift`` and ``capture`` every domain runs on ``clk_core``,
       and the port registers sit in all four scan groups: the host
       domain's (SPI and ``host_stop`` synchronizer first stages) in
       group 0, the ADC capture flops in group 3, and the head and tail
       flops of the eight chains, on the ADC and host data pins, in the
       group of their chain. Run 26 clocks them from 3.51 ns (group 0) to
       6.02 ns (``cap_q``, group 3) and 7.07 ns (``i_fall``) after the
       edge at slow, with a mean of 4.83 ns, so they spread over about
       three stagger steps against a limit of 1.2 ns (3% of 40 ns) from
       the mean. No tree balance can meet that while the port registers
       stay in groups 0 to 3.
     - serious
     - Clock every port register in the test modes from one group: a
       group-3 stagger wrapper of its own for the host port registers (an
       RTL change), and the chains' head and tail flops on group 3's
       clock with a lockup latch toward their chain (a scan stitch
       change), so that the groups' stagger stays as it is. Made
       instead near the middle of the stagger, since sign-off measures
       from the mean of all registers: the ADC input registers and the
       host domain one step in, and a head and a tail latch on a port
       clock of four delay cells for every chain (see the review of the
       scan groups by connectivity).
     - sign-off ``clocks`` (port skew in ``shift`` and ``capture``; run 35:
       1.356 ns at slow on one tail latch, passes at typical and fast)
     - open
   * - D15
     - The falling-edge ADC capture flops (``i_fall``, ``frame_fall``)
       come 0.8 ns after the rising-edge ones (``cap_q``) in ``func``
       at slow. The ``clk_adc`` input pad alone gives 0.784 ns for a
       falling output and 0.113 ns for a rising one, and the clock
       inverter in front of the flops another 0.15 ns. Run 26 reads
       0.802 ns of clk_adc port skew against 0.75.
     - minor
     - Delay the rising-edge capture flops' leaf by about half the
       difference, or start the falling-edge flops' subtree nearer the
       pad, so that both sit within the limit of the mean.
     - sign-off ``clocks`` (port skew of clk_adc in ``func``)
     - closed: the clock balance counts the falling-edge flops towards
       their select's mean, so both kinds straddle the domain mean, and
       run 35 passes at every corner

Review of the late launch flip-flops
------------------------------------

The group balance step hangs the ``acq_control`` flip-flops of
``nco_clear``, ``fine_set`` and ``coarse_set`` on group 3's clock (Scan and
test section of the specification). The change was reviewed by a reviewer
given only the requirements and the changed specification, who read the
RTL and the flow, and queried run 30's stitched database (placement
parasitics, ideal clocks, slow corner, so the hold figures are estimates).
These cases hold: 25.0% of the scan flops per group and edge (2,568,
2,567, 2,568 and 2,567), eight chains of 1,283 to 1,284 flops, two per
group, each inside one group, no new lockup latch (the three flops sit in
chain 6 among derotator flops), no synchronizer stage, reset-control flop
or port in the three flops' input cones, capture mode (a load in group 2
captures one step before the three flops launch), ``func`` (one mux per
group root, the group roots balanced), and the stagger and floorplan
checks, which find the groups from the clock trees.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D16
     - With three more flops in group 3, the balance step moves 67
       derotator flops to group 2 where it moved 64, among them
       ``coarse[0]``, ``coarse[11]`` and ``coarse[12]``. ``coarse[0]`` is
       the carry-in of the phase step sum, so its paths to ``step`` now
       run one step (0.74 ns at slow) forward into the endpoints that
       failed in run 27, with 1.45 ns of ``func`` setup slack at its
       output.
     - minor
     - Exclude the derotator's ``coarse``, ``fine`` and ``step``
       registers from the balance step's moves.
     - test-mode hold at ``step`` (run 30: passes after its ECO)
     - open
   * - D17
     - The specification said that the three flops' paths stay in group
       3 and that their paths to groups 0 to 2 run backward. They drive
       only the derotator, and its flops that the balance step moved to
       group 2 take them backward.
     - minor
     - The Scan and test section says so.
     - the specification
     - closed
   * - D18
     - The one-step forward paths into the three flops were not listed:
       ``det`` and ``coarse_valid`` of ``acq_autocorr`` (group 2) to
       ``coarse_set``, and ``fine_valid`` of ``acq_xcorr`` (moved to group
       2) to ``fine_set``; ``coarse_valid`` reaches ``coarse_set`` in
       0.63 ns at slow, less than a step.
     - minor
     - The table of forward paths lists them; the hold repair at the D
       pins covers them.
     - the specification; the shift and capture hold stages
     - closed
   * - D19
     - The hang reconnected the clock pin without the balance step's
       guards, so a later RTL change that put one of the flops behind a
       clock gate would lose the gate in ``func``.
     - minor
     - The step fails when such a flop is not in the core domain or is
       behind a clock gate.
     - the scan stitch stage
     - closed

Review of the design repairs and the three-cell stagger step
------------------------------------------------------------

The repairs made after freeze (detection and coarse offset, the pair rule,
the cross-correlator's quantizer and fine offset, the symbol count past
1,024, the phase loop's hold, STATUS during the core soft reset, the SPI read
timing) and the stagger step of three delay cells were reviewed by a
reviewer given only the requirements and the changed specification, Chip
interface and Unit interfaces. The reviewer worked cases by hand on the
documents' numbers and with a scratch model of the cross-correlator's front
end from the acq_xcorr entry (standard L-STF and L-LTF, two antennas, 4 to 8
taps of exponential multipath, no decimator response, ideal derotation).

These cases hold: the first crossing of the detection threshold at s + 16
(0x0200) and s + 20 (reset value), both windows of every summed C after s,
``coarse_set`` at about s + 161 at the defaults, ahead of the first replayed
sample at s + 188; GI2 rejected by the whole-period test at 12 and 16 taps at
9 dB and above; the fine offset's 64 products valid lag-64 pairs for a first
peak from s + 224 to s + 256, and its 19-bit sums (largest part 246,016) safe;
1,366 symbols for a 4,095-octet PSDU at 3 Mb/s, the schedule's recount of at
most 410 cycles before the next ``eq_start``; the loop's hold on the L-LTF
pilot values (sum 0) and its pass at a half-sample slope (0.73), 750 of 1,082
cycles; STATUS[5] set before the first read after a soft reset; two clean
samples of each ``spi_sck`` level for an SPI read.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D20
     - A step of three delay cells needs about 2.4 ns of added delay at
       the fast corner and 5.4 ns at the slow corner on a single-cycle
       path from group 0 to group 3, and a path with less ``func`` setup
       slack keeps a test-mode hold miss. The Scan and test section still
       priced a step at one cell.
     - serious
     - The units were regrouped against the data flow with ``acq_control``
       beside the derotator, and the group balance step now chooses its
       moves by connectivity (see the review of the scan groups below).
     - test-mode hold in the sign-off (run 35: -1.150 ns on 12 endpoints at
       slow, against -5.475 ns on 503 in run 33)
     - open, see D30
   * - D21
     - ``X`` of the cross-correlator reaches ±896 in levels, over its 10
       bits.
     - not a fault
     - ``X`` is kept in half levels, so a part reaches at most
       64 × 7 = 448 and fits its 10 bits.
     - the cross-correlator unit bench
     - closed
   * - D22
     - A changed DET_THRESHOLD or DET_PLATEAU that reaches the core late in
       a short training (s + 130 at DET_PLATEAU 32) restarts the count, so
       the coarse offset's sum runs into GI2 and T1 and ``coarse_set``
       comes after the first replayed sample: the frame is lost.
     - moderate
     - The When requests meet row says so. A write that applies only when
       no plateau is in progress would avoid it, and is not made.
     - the Chip interface
     - open
   * - D23
     - The Resets section says the core arms with the reset values as soon
       as the enable bit reaches it, while the Registers table names state
       0 "waiting for settings after a reset".
     - moderate
     - One behaviour, stated in both pages.
     - none yet
     - open
   * - D24
     - DET_THRESHOLD's four low bits do not take part in the test, so 0x0001
       to 0x000F act as 0.
     - minor
     - State it in the register table.
     - none yet
     - open
   * - D25
     - The plateau restart counts samples "read after the write", and the
       specification counts from when the value reaches the core, up to
       250 ns (about 2.5 samples) later.
     - minor
     - Count from the value's arrival in both pages.
     - none yet
     - open
   * - D26
     - The whole-period test's newest lags are ``round(64 / CORR_TAPS)``
       cycles, 28 to 36 lags from 12 to 32 taps; at 24 taps a T1 peak
       gives only 1.78 against 1.5, and at 28 taps the GI2 peak 1.14.
     - minor
     - Exactly 32 lags, or a factor by tap count. The chip's 12 taps (30
       lags) are not affected.
     - the cross-correlator unit bench at 12 and 16 taps
     - open
   * - D27
     - The measured table gave 301 to 302 cycles for a data symbol in the
       equalizer; the loop's hold makes it 328. SPAN_MAX was missing from
       what reads 0 during the core soft reset in the Resets table.
     - minor
     - Both corrected.
     - the specification
     - closed
   * - D28
     - The ``scan_en`` delay chain was sized for about 6 ns (run 21).
     - minor
     - The chain is sized by measurement; the text gives about 10 ns with
       three cells a step (run 32's probe).
     - the scan enable check
     - closed
   * - D29
     - The documents do not say whether MAX_SYMBOLS is compared with the
       full symbol count or the header index. At a full count of 1,100, a
       write of 100 ends the frame at about 1,101 by the first reading and
       at 1,124 by the second, which is what the RTL does (it compares
       with the 10-bit index).
     - minor
     - ``acq_control`` compares the full count (commit d96dec5). Every
       limit is reached once the header index has wrapped, and before that
       the count is compared in 11 bits. The documents already read the
       limit as a full count and are unchanged.
     - unit bench ``acq_frame_loop_tb +test=max_symbols`` (limits that
       apply after symbols 1,032 and 1,022), which fails on the RTL of
       8ae7dc0
     - closed

Review of the scan groups by connectivity
-----------------------------------------

The units were regrouped against the data flow, the group balance step was
changed to choose the flip-flops it moves by connectivity
(``group_assign.py``), and the registers on test-mode pin paths were moved
to the middle of the stagger: the ADC input registers and the host domain
one step in, and a latch at each chain's head and tail on a port clock of
four delay cells. The change was reviewed by a reviewer given only the
requirements, the specification and the Chip interface, who worked cases by
hand with steps of 0.60 ns (slow) and 0.26 ns (fast) a delay cell and
group 0 at 3.4 ns (slow) and 1.5 ns (fast) after the pad edge.

These cases hold: the pin registers within 0.9 ns of the mean at slow and
0.4 ns at fast (ADC rising and falling, host synchronizers, latches); one
bit through a head latch and a tail latch over two shift cycles for group 0
and group 3 flops with the input change at 1.0 and 8.0 ns, with no added
shift cycle; the capture cycle with the ``scan_en`` chain of about 10 ns;
the falling-edge ADC registers into ``cap_i`` and ``cap_antenna`` with at
least 18.8 ns of hold margin; ``cap_q`` into the decimator with about 5 ns
of delay on a 25 ns path; equal groups under 30% with the ADC domain
(about 17%) fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D30
     - A cost of one per step is the same wherever the middle flop of a
       climb sits, so the assignment can keep three-step hops such as
       ``acq_fft`` (group 0) into ``acq_control`` (group 3). Such a
       single-cycle path needs at least 6.38 ns of path delay for hold at
       slow and allows at most 6.46 ns for ``func`` setup.
     - serious
     - The cost of an endpoint is the square of its steps, so a climb split
       over flip-flops costs less than one hop, and three steps cost 1,000.
       With the square alone, run 34's stitch kept 26 endpoints at three
       steps inside ``acq_derotator`` (operand registers behind the replay
       buffer); with the added weight the same netlist kept none (358 at one
       step, 95 at two). The flow log gives the endpoints left at one, two
       and three steps.
     - the group balance log of run 35 (453 endpoints behind, none at three
       steps) and test-mode hold in its sign-off (12 endpoints left, each a
       single-cycle path with no room for a delay cell)
     - open
   * - D31
     - ``scan_en`` reaches every scan enable pin, and groups 0 and 3 lie
       2.7 ns from the mean at slow, if sign-off counts those pins as
       registers on a pin path.
     - serious if counted
     - Not counted: both test modes hold ``scan_en`` by case analysis, so
       it has no timed path, and run 33's clocks check counted 44 pin
       registers in each test mode.
     - the clocks check
     - closed
   * - D32
     - The core side of the ``host_stop`` pulse synchronizer in group 1
       feeds ``acq_control`` in group 3 on a single-cycle path.
     - moderate
     - Its core side is on group 3's clock, so the delay falls on the
       crossing, which is bounded by 7.30 ns.
     - test-mode hold in the sign-off (run 35: no miss on the pulse
       synchronizer)
     - closed
   * - D33
     - The falling-edge ADC input registers clock about 0.85 ns after the
       rising ones at slow, against 3% of 25 ns (0.75 ns) of the ``clk_adc``
       mean in ``func``.
     - moderate
     - The clock balance step levels the ADC input registers' select with
       the rest of the ADC domain in ``func``, so the two kinds lie on either
       side of the mean.
     - the ``func`` port skew in the sign-off (run 35: clk_adc passes at
       every corner)
     - closed
   * - D34
     - The group balance step may move an SRAM pin register one step away
       from its SRAM, whose enable pins have under 1 ns of setup slack.
     - moderate
     - SRAM pin registers never move.
     - the group balance log
     - closed
   * - D35
     - The hold delay that one step needs on the ADC data pins lowers the
       ``func`` ADC setup margin from about 3.8 ns to about 2.4 ns.
     - minor
     - The tester drives the ADC pins 10.0 to 17.0 ns after the edge in
       the test modes, after the input registers have clocked, so the pins
       need no hold delay (see the review of the tester input window).
     - ``func`` setup in the sign-off (run 35: -0.268 ns on four ADC data
       pins, which this cost caused; run 37: passes)
     - closed
   * - D36
     - A port clock on ``clk_core`` in ``func`` makes a head or tail latch
       beside a host or ADC flop a crossing with edges 0.1 ns apart.
     - minor
     - Each domain has its own port clock, and each latch takes the one of
       the flop beside it.
     - the crossings check (run 35: no latch crossing; the tester pins'
       entry in capture mode was missing from the configuration and is added)
     - closed
   * - D37
     - The shift timing gives no high time for the test clock, and the tail
       latch opens on the falling edge.
     - minor
     - The Chip interface gives the test clock's high time.
     - the Chip interface
     - closed
   * - D38
     - "At least half a period of hold margin or one step of repair" is
       wrong for tails: a group 2 tail has about 0.19 ns at fast and a
       group 0 tail needs 1.33 steps.
     - minor
     - The specification says the hold stage repairs every head and tail
       path at both corners.
     - test-mode hold in the sign-off (run 35: no miss on a head or tail
       path)
     - closed

Review of the tester input window and the port clock trim
---------------------------------------------------------

The tester now drives ``adc_data`` and ``adc_frame`` 10.0 to 17.0 ns after
the rising ``clk_core`` edge in the test modes, instead of 1.0 to 8.0 ns,
and the shift hold stage delays each port clock until its latches lie
midway between the earliest and latest ADC input register at the slow
corner. The change was reviewed by a reviewer given only the requirements,
the specification, the Chip interface and the test note, who worked cases
by hand with steps of 0.60 ns (slow) and 0.26 ns (fast) a delay cell.

These cases hold: the rising-edge ADC input registers clock by about
6.4 ns at slow and 2.8 ns at fast, so a change at 10.0 ns plus the pad has
at least 3.7 ns of hold margin and needs no delay cell; a bit through a
head latch into a group 0 and a group 3 flop with the change at 10.0 and
17.0 ns, at both corners, with no added shift cycle; the capture cycle of
``cap_q``; ``scan_en``, the tail latch outputs before the strobe at 32 ns,
and ``rst_n``, the SPI pins and ``host_stop``, which the change leaves
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D39
     - The Chip interface gave the window to "scan inputs", which enter on
       ``adc_data[7:0]`` only, so ``adc_data[11:8]`` and ``adc_frame``,
       which the ADC input registers capture in capture mode, had no
       test-mode timing there.
     - moderate
     - The interface row names ``adc_data[11:0]`` and ``adc_frame``, as the
       test-mode constraints do.
     - the Chip interface
     - closed
   * - D40
     - A chain that ended on a falling-edge ADC input register has no tail
       latch, and at slow its bit would reach the pin after the strobe
       opens at 32 ns.
     - moderate
     - The stitch puts the falling-edge trees at the head of their chain by
       rule; before, they came first only because their net names sorted
       first. The stitch of run 36's placement with the rule gives the same
       database, with every chain ending on its tail latch.
     - the chain list and output timing in the test modes (run 37)
     - closed
   * - D41
     - The falling-edge ADC input registers do not clock before the change.
       They take it at the falling edge of the same cycle, and the
       test-mode constraints time that edge at 20 ns, not at the high
       time's minimum of 19 ns.
     - minor
     - The specification says so. The capture paths into the falling-edge
       registers need about 1 ns of setup slack more than the sign-off
       shows.
     - test-mode setup in the sign-off (run 37: passes at every corner;
       the margin of these paths was not read)
     - open
   * - D42
     - The specification gave the port skew reference twice, as the mean of
       all registers of the clock and as the mean of the port registers,
       and gave the falling-edge offset of 1.3 ns without a run.
     - minor
     - One reference, the mean of the registers on test-mode pin paths, and
       the offset with the run whose timing gave it.
     - clocks in the sign-off (run 37: passes)
     - closed
   * - D43
     - The test note said that chain 7 starts on the falling-edge ADC
       registers, which lie in group 1, and chain 7 is in group 3.
     - minor
     - The test note names chain 2, whose head they are.
     - the chain list (run 37)
     - closed
