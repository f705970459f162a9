Chip interface
==============

acq_chip has 35 signal pads. The transceiver side (ADC bus and gain freeze)
is on the west edge, the host port on the east edge, and SPI, clocks, reset
and test pins on the north edge. This page gives what you see at these pins
and in the registers, with the outcome wherever two requests can meet. The
derivations behind the numbers are in the specification.

Ports
-----

Inputs use ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut16mA`` into a
5 pF board load. Budgets are given at the pads, against the pad of the named
clock.

===================  ===  ====  =====  ==========  ================================  =========  =========================================
port                 dir  pads  side   clock       timing budget                     reset      function
===================  ===  ====  =====  ==========  ================================  =========  =========================================
``adc_data[11:0]``   in   12    west   clk_adc,    valid from 5.6 ns after each      ignored    I on the rising edge, Q on the falling
                                       both edges  edge to 1.0 ns after the next                edge, one antenna per cycle, bits 7:0
                                                                                                carry scan in during test modes
``adc_frame``        in   1     west   clk_adc,    as ``adc_data``                   ignored    high in the cycle that carries antenna 0
                                       both edges
``gain_freeze``      out  1     west   clk_core    10 ns from the ``clk_core`` pad   low        freezes the transceiver gain from
                                                                                                detection to the end of the frame
``clk_core``         in   1     north  own         7.30 ns in ``func``, 40 ns in     running    core clock, test clock of every domain
                                                   test modes
``clk_adc``          in   1     north  own         25.0 ns                           running    ADC domain clock, 40 MHz
``clk_host``         in   1     north  own         20.0 ns                           running    host domain clock, 50 MHz
``rst_n``            in   1     north  async       low for at least 100 ns           low        chip reset, active low
``spi_sck``          in   1     north  async       SPI timing table                  ignored    SPI clock, mode 0
``spi_csn``          in   1     north  async       SPI timing table                  high       SPI select, active low
``spi_mosi``         in   1     north  async       SPI timing table                  ignored    SPI data in
``spi_miso``         out  1     north  clk_host    changes 40 to 70 ns after a       low        SPI data out
                                                   falling ``spi_sck`` edge
``scan_en``          in   1     north  static      0 in ``func``                     0          scan shift enable in test modes
``test_mode``        in   1     north  static      changes only while ``rst_n`` is   0          selects the test modes
                                                   low
``host_data[7:0]``   out  8     east   clk_host    12 ns clock-to-out, 0 ns min      low        record bytes, scan out in test modes
``host_valid``       out  1     east   clk_host    as ``host_data``                  low        high for each byte on ``host_data``
``host_start``       out  1     east   clk_host    as ``host_data``                  low        high with the first byte of each record
``host_stop``        in   1     east   async       high and low for at least 40 ns   ignored    ends the current frame at the next
                                                                                                symbol boundary
===================  ===  ====  =====  ==========  ================================  =========  =========================================

The reset column gives the input's required level or the output's value
while ``rst_n`` is low. Outputs are never unknown after ``rst_n`` has been low
for its minimum length.

ADC bus
-------

Each ``clk_adc`` cycle carries one sample of one antenna. The rising edge
launches I and the falling edge launches Q, both 12-bit two's complement.
``adc_frame`` is high in the cycle that carries antenna 0, and the next cycle
carries antenna 1 at the same sampling instant. Antennas alternate every
cycle, so each antenna arrives at 20 Msps. The chip captures each half on the
opposite edge to the one that launched it.

The transceiver must alternate ``adc_frame`` every cycle. Any other pattern
gives wrong samples until the pattern is restored but never stops the chip.

The ADC path (capture, decimator and FIFO write) is a fixed pipeline of
D\ :sub:`adc` = 6.5 ``clk_adc`` cycles (162.5 ns). It is counted from the
falling edge that launches Q of antenna 1 of the newest 20 Msps input of a
decimated sample to the rising edge that writes the word into the input
FIFO. The write pointer then passes a two-flop synchronizer, so the core
reads the word at the third ``clk_core`` edge after the write at the
earliest, more than 2 × 7.30 ns after it. The minimum latency from that
launch edge at the pins to the FIFO read is therefore

=============================================  ======================
part                                           minimum
=============================================  ======================
capture, decimator and FIFO write              6.5 × 25 ns = 162.5 ns
write pointer synchronization and read         2 × 7.30 ns = 14.6 ns
total                                          177.1 ns, 24.3 cycles
=============================================  ======================

A testbench subtracts this total when it bounds the gain freeze latency from
pin times. If it counts in whole cycles, it subtracts 6 ``clk_adc`` cycles
and 2 ``clk_core`` cycles, which keeps the bound an upper bound. The
triggering sample is a decimated sample, so the newest input that the
detection rule gives follows from the decimator taps in the Unit interfaces
page, not from the undecimated stream.

The core reads each word by the 15th ``clk_core`` edge after the edge that
writes it (two synchronizer stages and the 12-cycle read spacing), and a
symbol boundary is the 7th ``clk_core`` cycle after the read of the last
sample of its window.

Host port and records
---------------------

The host port sends words from the output FIFO as four bytes each, least
significant byte first. ``host_valid`` is high for every byte and
``host_start`` is high with the first byte of each header. Outputs change
between 0 and 12 ns after a rising edge of ``clk_host`` at its pad, so the
host samples them at the following rising edge. ``host_valid`` may be low
between any two bytes, so you must count bytes with ``host_valid`` high.
``host_data`` carries no data while ``host_valid`` is low. The port has no
flow control from the host.

Each data symbol gives one record: a header word followed by one tone word
per subcarrier, in ascending subcarrier order with the pilots included and
DC left out. Legacy data symbols (kind 1) have 52 tones (−26 to 26), NGV data
symbols (kind 3) have 56 tones (−28 to 28). Training symbols write no
record. Records leave in the order of their symbols.

=========  ======  ===========================================================
word       bits    field
=========  ======  ===========================================================
header     31:24   frame number, the low 8 bits of FRAME_COUNT after the
                   frame's long training was found (the first frame after
                   reset is 1)
header     23:14   symbol index modulo 1,024, L-SIG is 0, training symbols
                   counted
header     13:8    tones, 52 or 56
header     7:6     kind, 1 (legacy data) or 3 (NGV data)
header     5:0     zero
tone       31:24   ``csi``, the saturated combined channel power ``D[k] >> 13``
tone       23:12   ``z_q``, equalized Q in Q2.9 (1.0 = 512), saturated
tone       11:0    ``z_i``, equalized I in Q2.9, saturated
=========  ======  ===========================================================

The pilot polarity and the midamble schedule follow the full count of
symbols, not the header's index.

With a static channel at 40 dB SNR or more, the error vector of every record
is under −25 dB (0.056).

At most 57 words (228 bytes, 4.56 µs) leave per 8 µs symbol, so the port is
busy for at most 57% of the time and the output FIFO does not fill in normal
operation.

gain_freeze
-----------

``gain_freeze`` rises when a frame is detected and stays high until the frame
ends or is aborted. It is registered on ``clk_core`` and reaches its pad at
most 24 ``clk_core`` cycles after the core reads the triggering sample from
the input FIFO. It falls at most 250 ns after the symbol boundary that ends
the frame, after a long-training timeout, after ``spi_csn`` rises on the
write that asserts a soft reset or clears the enable bit during acquisition,
or after the rising edge of a ``host_stop`` that aborts an acquisition.
It is low while ``rst_n`` is low and in test modes.

host_stop
---------

``host_stop`` is asynchronous. The chip samples it on ``clk_host`` through a
two-flop synchronizer and takes each rising edge as one stop request. You
must hold it high for at least 40 ns and low for at least 40 ns between
requests.

A stop request ends the frame at the next symbol boundary: no record of a
later symbol of that frame is written, ``gain_freeze`` falls and detection
re-arms. Records already written, including the record of the symbol that
ends at that boundary, still leave. A request whose rising edge comes at
least 16 ``clk_core`` cycles (117 ns) before a symbol boundary ends the frame
at that boundary. A request within 16 cycles of a boundary ends the frame at
that boundary or at the next one. The bound covers up to three ``clk_host``
cycles of synchronization and edge detection (60 ns), up to four
``clk_core`` cycles to cross into the core (29 ns) and one cycle in
``acq_control``.

During acquisition, after a detection and before the long training is
found, a stop request aborts the acquisition at once. ABORT_COUNT does not
count it.

SPI
---

SPI is mode 0, most significant bit first, 24 bits a transfer: bit 23 is 1
for a read, bits 22:16 are the address and bits 15:0 the data. The chip
oversamples all three inputs on ``clk_host``. A write takes effect when
``spi_csn`` rises after exactly 24 rising edges of ``spi_sck``. A transfer
with any other count is ignored. On a read ``spi_miso`` is low for the first
8 bits, shows data bit 15 after the eighth falling edge of ``spi_sck`` and one
more bit after each later falling edge. After the last data bit ``spi_miso``
keeps bit 0 until it goes low 40 to 70 ns after ``spi_csn`` rises. The read
returns the register's value at the end of the address phase. ``spi_miso`` is
low between transfers. Addresses without a register read as 0 and ignore
writes.

===========================================  ==========  ==========
parameter                                    min         max
===========================================  ==========  ==========
``spi_sck`` period                           160 ns
``spi_sck`` high                             60 ns
``spi_sck`` low                              80 ns
``spi_csn`` fall to first ``spi_sck`` rise   60 ns
last ``spi_sck`` rise to ``spi_csn`` rise    60 ns
``spi_csn`` high between transfers           100 ns
``spi_mosi`` setup before ``spi_sck`` rise   40 ns
``spi_mosi`` hold after ``spi_sck`` rise     40 ns
``spi_miso`` change after ``spi_sck`` fall   40 ns       70 ns
``rst_n`` rise to ``spi_csn`` fall           160 ns
``spi_csn`` rise to register update                      100 ns
``spi_csn`` rise to the value in the core                250 ns
===========================================  ==========  ==========

``spi_sck`` must be low when ``spi_csn`` falls and rises. The limits follow
from two-flop synchronization on a 20 ns clock: every level must be sampled
at least twice, and two signals that must be seen in order are at least
three ``clk_host`` cycles apart.

Registers
---------

=======  ===============  ======  ======  ===============================================  ===========================
address  name             access  reset   fields                                           takes effect
=======  ===============  ======  ======  ===============================================  ===========================
0x00     ID               RO      0xAC01  identification
0x01     CONTROL          RW      0x0000  [0] receiver enable, [1] core soft reset,        within 250 ns
                                          [2] ADC soft reset, [15:3] read 0
0x02     STATUS           RO      0x0000  [2:0] frame state, [3] input FIFO overflow       status transfer
                                          seen, [4] record dropped, [5] core in reset,
                                          [6] ADC in reset, [15:7] read 0
0x03     DET_THRESHOLD    RW      0x4000  autocorrelation threshold, Q0.16                 when detection is armed
0x04     DET_PLATEAU      RW      0x0020  [7:0] samples above threshold, 0 acts as 1,      when detection is armed
                                          at most 72, [15:8] read 0
0x05     XC_THRESHOLD     RW      0x0800  cross-correlation threshold, in the units of     when detection is armed
                                          the correlator's metric
0x06     LOOP_KP          RW      0x8000  phase loop proportional gain, Q0.16              next symbol boundary
0x07     LOOP_KI          RW      0x1999  phase loop integral gain, Q0.16                  next symbol boundary
0x08     FRAME_CONFIG     RW      0x0000  [0] midambles on, [2:1] period (0: 4, 1: 8,      next symbol boundary of
                                          2: 16, 3 acts as 16), [7:3] read 0,              the frame in progress
                                          [15:8] index of the first NGV training symbol
0x09     MAX_SYMBOLS      RW      0x0000  [9:0] symbols per frame, 0 for no limit,         next symbol boundary
                                          [15:10] read 0
0x0A     FRAME_COUNT      RO      0x0000  frames whose long training was found             status transfer
0x0B     ABORT_COUNT      RO      0x0000  acquisitions ended by the long-training          status transfer
                                          timeout
0x0C     DROP_COUNT       RO      0x0000  records dropped for lack of room                 status transfer
0x0D     SPAN_MAX         RO, W   0x0000  largest symbol span in core cycles, a write      status transfer, clear
                                          of any value clears it                           within 1 µs
=======  ===============  ======  ======  ===============================================  ===========================

MAX_SYMBOLS applies to every later frame until you write it again. To
shorten one frame only, write 0 back once the last record of that frame has
arrived. The write must reach the core, 250 ns after ``spi_csn`` rises,
before the next frame reaches the symbol at which the old value would end
it.

Keep DET_PLATEAU at 72 or less. The coarse offset is summed over DET_PLATEAU
samples from the 32nd after the plateau's first sample on, and with a larger
value the sum can reach into the long training and give a wrong offset. The
register accepts values up to 255 and does not limit them.

Registers 0x03 to 0x07 and 0x09 form the settings block. After every write
to one of them, and whenever the core leaves reset, the whole block crosses
to the core in one handshake, so the core never sees a torn value. FRAME_CONFIG
crosses in a handshake of its own, only on its own write. A read of
FRAME_CONFIG returns the last written value, although the core's copy is
cleared at every frame end.

The counters are 16 bits wide and wrap. They and SPAN_MAX live in the core,
are cleared by ``rst_n`` and by the core soft reset, and reach the registers
through a status transfer that the core repeats without pause. A read returns
the values of one transfer, at most 1 µs old, never a mix of two. A core in
reset sends no transfer, so from the first read that shows STATUS[5] set
until the first transfer after the core leaves reset, STATUS[4:0], the
counters and SPAN_MAX read 0. STATUS[3] is sticky until ``rst_n`` or either
soft reset. STATUS[4] is sticky until ``rst_n`` or the core soft reset.

=====  ==========================================================
state  STATUS[2:0]
=====  ==========================================================
0      disabled (enable bit clear, or waiting for settings after
       a reset)
1      armed, searching for a short training
2      detected, searching for the long training
3      long training, estimate in progress
4      symbols
5      frame ended, re-arm pending
=====  ==========================================================

SPAN_MAX holds the largest symbol span measured since the last reset or
clear. The span of symbol n counts core cycles from the last load write of
symbol n into its bank pair to the last write of state that symbol n + 1
uses (estimate, weight or loop phase). It must stay within 1,096.

When requests meet
------------------

A register write reaches the core at most 250 ns after ``spi_csn`` rises.
Where the tables below say "at a boundary", a write whose ``spi_csn`` rises
at least 250 ns before a symbol boundary applies at that boundary, and a
later one applies at that boundary or the next.

============================================  =================================================
situation                                     outcome
============================================  =================================================
threshold or plateau write while armed        applies at once, and a changed value restarts
                                              the plateau count, which then counts only the
                                              samples read after the write; a restart late
                                              in a short training can move the coarse offset's
                                              sum past it and lose that frame
threshold or plateau write during a frame     applies when detection re-arms
loop gain or MAX_SYMBOLS write during a       applies at a boundary
frame
MAX_SYMBOLS lowered below the symbols         the frame ends at the boundary after the one at
already received                              which the write applies
FRAME_CONFIG write between the long training  applies at a boundary, and holds until the frame
and the frame end                             ends
FRAME_CONFIG write while no frame is in       discarded, so it can never reach a later frame
progress or before the long training is
found
FRAME_CONFIG write after the first NGV        the schedule resumes at the boundary in step with
training symbol has passed                    the index, records up to the next midamble use the
                                              legacy estimate, and their tones ±27 and ±28
                                              carry no valid data. The phase loop holds on the
                                              NGV-LTF, so tones ±1 to ±26 stay valid
two FRAME_CONFIG writes in one symbol         the later value applies, the earlier one is lost
settings write while a settings transfer is   the transfer in flight completes, then the block is
in flight                                     sent again, so the latest values arrive
settings write during a core soft reset       held in the registers and sent when the core
                                              leaves reset
enable bit cleared during a frame             the frame ends at once, the records of symbols
                                              already transformed still leave, and detection
                                              stays off
enable bit cleared during acquisition         the acquisition is aborted at once, not counted
stop request during symbols                   the frame ends at a boundary (16-cycle rule)
second stop request before that boundary      no further effect
stop request after the frame ended, or while  discarded, it does not carry over to the next
no frame is in progress                       frame
stop request and MAX_SYMBOLS at the same      the frame ends once at that boundary
boundary
stop request during a midamble                the frame ends at the boundary after the midamble,
                                              the midamble writes no record
input FIFO full                               the word is dropped and STATUS[3] is set, the
                                              frame continues, and its later records can be
                                              wrong because a sample is missing
input FIFO empty                              the core waits, no sample is processed
output FIFO without room for a whole record   the whole record is dropped at the start of its
at the start of a data symbol                 symbol, DROP_COUNT counts it and STATUS[4] is set
output FIFO empty                             ``host_valid`` stays low
SPAN_MAX clear while a span is measured       order free: the new span is kept or cleared
counter read while it increments              the old or the new value, never a mix
============================================  =================================================

The input FIFO cannot overflow at the specified clocks, because the core
reads a word every 12 cycles or faster while a word arrives every 13.7
cycles. The output FIFO cannot fill at the specified clocks, because the
host port drains a record in 4.56 µs. A slower ``clk_core`` or ``clk_host``
can cause both.

Resets against traffic
----------------------

=================================  ==========================================================
reset                              outcome
=================================  ==========================================================
``rst_n`` during any traffic       every output goes low at once, the frame ends, an SPI
                                   transfer in progress is ignored, all registers return to
                                   their reset values
``rst_n`` release during an SPI    not allowed; ``spi_csn`` must be high while ``rst_n`` is
transfer                           low and until 160 ns after it rises, and a transfer begun
                                   earlier may land
ADC soft reset during a frame      FIFO reads stop, the frame is aborted at once
                                   (``gain_freeze`` falls within 250 ns), then both FIFO
                                   pointers clear, records already in the output FIFO leave
ADC soft reset during a FIFO       the word in flight is dropped, after release the first
transfer                           word read is a new sample, never a stale one
core soft reset during a frame     the frame is aborted, the core's settings return to
                                   their defaults, the counters clear, both FIFOs are emptied
core soft reset while a record is  the record may be cut after any byte, the next byte
being sent                         with ``host_valid`` is a header byte with ``host_start``
core soft reset during a settings  the transfer is lost in the core, and the block is sent
transfer                           again when the core leaves reset
soft reset written again while     no further effect
already set
both soft resets together          as the core soft reset, and the ADC domain is reset too
=================================  ==========================================================

The first access after each reset is given in the specification under
Resets. At the end of a core soft reset the core resumes from the disabled
state, takes the settings transfer and re-arms if the enable bit is set.
After an ADC soft reset the core keeps its settings and re-arms as soon as
the reset ends.

Test pins
---------

``test_mode`` selects the test modes and may change only while ``rst_n`` is
low. ``scan_en`` selects shift (1) or capture (0) while ``test_mode`` is 1 and
must be 0 in ``func``. In test modes ``clk_core`` clocks every domain at
40 ns, ``rst_n`` acts directly on every flip-flop, ``rst_n``, the SPI pins
and ``host_stop`` change only with the clock stopped, scan data enters on ``adc_data[7:0]`` and leaves on
``host_data[7:0]``, one pin per chain, and ``gain_freeze``, ``host_valid``,
``host_start`` and ``spi_miso`` are held low. The SRAMs are idle.

==========================================  =========================
shift timing at the pins                    value
==========================================  =========================
``clk_core`` period                         40 ns
``clk_core`` high time                      19 to 21 ns
``adc_data[11:0]`` and ``adc_frame``        10.0 to 17.0 ns
change after each rising ``clk_core`` edge
``scan_en`` changes after each rising       1.0 to 8.0 ns
``clk_core`` edge
scan outputs valid                          from 32 ns after a rising
                                            edge to the next one
==========================================  =========================
