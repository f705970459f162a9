Integration notes
=================

acq_chip sits on the board between a V2X transceiver and the host baseband.
The transceiver drives the ADC bus and its clock on the west edge and takes
``gain_freeze`` back. The host baseband takes the symbol records from the
host port on the east edge, sets the chip up over SPI on the north edge and
ends frames with ``host_stop``. The clocks, the reset and the test pins are
on the north edge too. This page gives what you need to place the chip on a
board and to write the host software. The signal timing at each pin is
specified in the Chip interface page, and the figures here are taken from
it. They are budgets that timing sign-off holds the design to, and the
Sign-off results page gives the slack of each interface on the routed
chip.

Supplies and pads
-----------------

The chip has 53 pads: 35 signal pads, five VDD and five VSS pads for the
core and four IOVDD and four IOVSS pads for the pad ring. Every side has at
least one VDD and one VSS pad.

======  ===  ===  =====  =====  ===========
side    VDD  VSS  IOVDD  IOVSS  signal pads
======  ===  ===  =====  =====  ===========
west    1    1    0      0      14
north   1    1    1      1      10
east    1    1    2      2      11
south   2    2    1      1      0
======  ===  ===  =====  =====  ===========

VDD is the 1.2 V core supply. Setup is to be closed at 1.08 V and 125 °C
and hold at 1.32 V and −40 °C. IOVDD is the 3.3 V pad supply, for which the pad views
are characterized from 3.0 V to 3.6 V, and every signal pin swings between
IOVSS and IOVDD. Inputs use ``sg13g2_IOPadIn``. Outputs use
``sg13g2_IOPadOut16mA``, whose timing is closed into a 5 pF load, so keep
the load of every output at or below 5 pF including the trace and the
receiver. Run 23's sign-off gives 116.0 mW on VDD with back-to-back frames
and 48.8 mW in continuous scan shift at 25 MHz (Sign-off results page).

Clocks
------

The three clocks are asynchronous to each other, and no phase relation
between them is needed.

============  =========  ===========================  ==========================
pin           frequency  source                       note
============  =========  ===========================  ==========================
``clk_core``  137 MHz    oscillator on the board      also the test clock, 25 MHz
                                                      in test modes
``clk_adc``   40 MHz     transceiver, with its ADC    both edges carry data
                         bus
``clk_host``  50 MHz     host baseband                host port and SPI are
                                                      sampled on it
============  =========  ===========================  ==========================

``clk_core`` must run for the whole time the receiver is enabled. A slower
``clk_core`` lets the input FIFO overflow (STATUS[3]), and a slower
``clk_host`` makes the chip drop records (DROP_COUNT), so run both at their
full frequency.

Reset and start-up
------------------

``rst_n`` is asserted asynchronously and released in each clock domain
through its own synchronizer. Follow this sequence:

#. Hold ``rst_n`` low while the supplies ramp and the clocks start, with
   ``test_mode`` and ``scan_en`` low.
#. Once every clock runs, keep ``rst_n`` low for at least 100 ns more.
#. Release ``rst_n``. The domains leave reset within four edges of their
   own clocks, the host domain at most 80 ns and the ADC domain at most
   100 ns after the rising edge.
#. Keep ``spi_csn`` high until at least 160 ns after ``rst_n`` rises.
#. Write the settings registers you need (0x03 to 0x07, 0x09), then set
   CONTROL[0] to enable the receiver.

The receiver stays disabled after reset until CONTROL[0] is set. Every
register write reaches the core at most 250 ns after ``spi_csn`` rises, so
the settings are in place before a detection when you write them before the
enable bit. ADC words launched from 100 ns after ``rst_n`` rises enter the
decimator, and the first word reaches the core after the decimator's
warm-up of 15 words (1.5 µs).

The soft resets in CONTROL[1] (core) and CONTROL[2] (ADC domain) are set
and cleared by two separate writes. Any such pair of writes meets their
minimum length of 200 ns. After a core soft reset the core resends the
settings from the registers, and after an ADC soft reset it keeps them.

ADC bus
-------

The transceiver drives ``adc_data[11:0]`` and ``adc_frame`` on both edges of
``clk_adc``: I with the rising edge and Q with the falling edge, one antenna
per clock cycle, antenna 0 in the cycle in which ``adc_frame`` is high.
``adc_frame`` must alternate every cycle.

==========================================  ========
at the chip's pins, against ``clk_adc``     value
==========================================  ========
data valid after each edge, latest          5.6 ns
data held after the next edge, earliest     1.0 ns
==========================================  ========

The chip captures each half on the opposite edge to the one that launched
it, so the window is the half period less these two figures. Route
``clk_adc`` and the bus as one group, because the budget is taken at the
chip's pins and any skew between the clock and the data on the board comes
out of it.

Host port
---------

Records leave as bytes on ``host_data[7:0]`` with ``host_valid`` and
``host_start``. All three change between 0 and 12 ns after a rising edge of
``clk_host`` at the chip's pin, so you sample them at the following rising
edge. That leaves the host 8 ns for the board delay and its own setup, and
its hold time must be covered by the board delay, since the outputs may
change right at the edge. There is no flow control from the host. The
record format is in the Chip interface page.

gain_freeze
-----------

``gain_freeze`` is a registered output on ``clk_core``, asynchronous to the
transceiver's clocks. It rises at most 24 ``clk_core`` cycles (175 ns) after
the core reads the triggering sample from its input FIFO, and the chip bench
measures 18 cycles on ``test=frames`` (commit 9e74225). Its budget from
the ``clk_core`` pin to its own pin is 10 ns. It falls at most 250 ns after
the frame ends or is aborted, and it is low while ``rst_n`` is low and in
test modes. If the transceiver samples it on its own clock, synchronize it
there.

Rules for the host software
---------------------------

The host software must keep these rules. The outcome of every other order
of requests is given in the Chip interface page under When requests meet.

===================  ============================================================
request              rule
===================  ============================================================
``host_stop``        Hold it high for at least 40 ns and low for at least 40 ns
                     between requests. A rising edge at least 16 ``clk_core``
                     cycles (117 ns) before a symbol boundary ends the frame at
                     that boundary, a later one at that boundary or the next.
                     During acquisition a request aborts at once.
FRAME_CONFIG         Write it for each 802.11bd frame after you have decoded
                     NGV-SIG, while the frame is in progress. A write outside
                     a frame is discarded. The write must reach the core
                     (250 ns after ``spi_csn`` rises) before the boundary that
                     ends symbol 4, the NGV-STF. After the NGV-SIG record
                     arrives, about 1.3 µs are left for decoding it.
MAX_SYMBOLS          It holds for every later frame. To shorten one frame
                     only, write 0 back once the last record of that frame
                     has arrived.
DET_PLATEAU          Keep it at 72 or less. The register does not limit it.
loop gains           A write applies at the next symbol boundary.
thresholds           A write applies when detection is armed.
enable bit           Clearing CONTROL[0] ends a frame at once, and the records
                     of symbols already transformed still leave.
SPI                  Mode 0, 24 bits a transfer, ``spi_sck`` period at least
                     160 ns, as the SPI table of the Chip interface page gives.
===================  ============================================================

Test pins
---------

For normal operation tie ``test_mode`` and ``scan_en`` low. The pads have
no pull resistors, so neither pin may float. ``test_mode`` may change only
while ``rst_n`` is low. In test modes ``clk_core`` clocks every domain at
25 MHz, scan data enters on ``adc_data[7:0]`` and leaves on
``host_data[7:0]``, and ``gain_freeze``, ``host_valid``, ``host_start`` and
``spi_miso`` are held low. The scan chains and the test sequence are given
in the Test note page.

Board
-----

Keep the load of every output at or below 5 pF, the figure at which the
output timing is closed. Every input expects a full IOVDD swing with edges
of at most a few nanoseconds, like the buffer that the constraints assume
as the driver (``sg13g2_buf_4`` behind the pad).

The clock jitter and the skew between the board's clock and the chip's pin
must fit in the 0.22 ns of setup uncertainty for ``clk_core``. The ADC bus is
captured on both edges of ``clk_adc``, and its window in the Chip interface
page assumes a 50% duty cycle, so every nanosecond of duty-cycle error is
taken from the capture margin of about 3.8 ns on each side. ``clk_host``
needs no duty-cycle figure beyond the pad's own limits.

Process monitor keep-out
------------------------

The northeast corner of the core, a fifth of the core side each way
(399.2 µm square from 1,596.7 µm on the 1,995.84 µm core), is kept for a
process monitor that the chip integrator places. It holds no standard cell,
no macro and no routing or supply shape on Metal1 to Metal5. The TopMetal1
and TopMetal2 power straps cross it, so the monitor can take its supply
from them. Metal fill is handled as the specification's Floorplan section
states. The north and east signal pads lie outside its span.

Outline and pin-out
-------------------

Each side holds one row of 80 µm by 180 µm pad cells, spread evenly between
the corner cells, with a 70 µm by 70 µm bond pad outward of each pad cell.
The die outline follows the cell area, so the die size and every
coordinate below belong to the database that the table was generated from,
and they change with the outline. The pads are numbered clockwise from the
south end of the west side. The bond pad centres are in die coordinates,
with the origin at the south-west corner of the die. Input pads are
``sg13g2_IOPadIn`` and output pads ``sg13g2_IOPadOut16mA``, and no pad is
bidirectional.

.. begin generated pin-out

This table is generated by ``make pinout`` from the final database of run 25,
on a die of 2706.48 µm square. The command replaces it, so edit
the script and not the table.

======  =====  ================  ======  =========  =======================  =====  ==================
number  side   pad               kind    direction  cell                     drive  bond pad x, y (µm)
======  =====  ================  ======  =========  =======================  =====  ==================
1       west   ``adc_data[11]``  signal  input      ``sg13g2_IOPadIn``              105.00, 384.00
2       west   ``adc_data[10]``  signal  input      ``sg13g2_IOPadIn``              105.00, 513.00
3       west   ``adc_data[9]``   signal  input      ``sg13g2_IOPadIn``              105.00, 642.00
4       west   ``adc_data[8]``   signal  input      ``sg13g2_IOPadIn``              105.00, 772.00
5       west   ``adc_data[7]``   signal  input      ``sg13g2_IOPadIn``              105.00, 901.00
6       west   ``adc_data[6]``   signal  input      ``sg13g2_IOPadIn``              105.00, 1030.00
7       west   ``adc_data[5]``   signal  input      ``sg13g2_IOPadIn``              105.00, 1159.00
8       west   ``adc_data[4]``   signal  input      ``sg13g2_IOPadIn``              105.00, 1288.00
9       west   ``adc_data[3]``   signal  input      ``sg13g2_IOPadIn``              105.00, 1417.00
10      west   ``adc_data[2]``   signal  input      ``sg13g2_IOPadIn``              105.00, 1546.00
11      west   ``adc_data[1]``   signal  input      ``sg13g2_IOPadIn``              105.00, 1676.00
12      west   ``adc_data[0]``   signal  input      ``sg13g2_IOPadIn``              105.00, 1805.00
13      west   ``adc_frame``     signal  input      ``sg13g2_IOPadIn``              105.00, 1934.00
14      west   ``gain_freeze``   signal  output     ``sg13g2_IOPadOut16mA``  16 mA  105.00, 2063.00
15      west   VDD               supply  power      ``sg13g2_IOPadVdd``             105.00, 2192.00
16      west   VSS               supply  ground     ``sg13g2_IOPadVss``             105.00, 2321.00
17      north  ``clk_core``      signal  input      ``sg13g2_IOPadIn``              393.00, 2601.00
18      north  ``clk_adc``       signal  input      ``sg13g2_IOPadIn``              541.00, 2601.00
19      north  ``clk_host``      signal  input      ``sg13g2_IOPadIn``              689.00, 2601.00
20      north  ``rst_n``         signal  input      ``sg13g2_IOPadIn``              836.00, 2601.00
21      north  ``spi_sck``       signal  input      ``sg13g2_IOPadIn``              984.00, 2601.00
22      north  ``spi_csn``       signal  input      ``sg13g2_IOPadIn``              1131.00, 2601.00
23      north  ``spi_mosi``      signal  input      ``sg13g2_IOPadIn``              1279.00, 2601.00
24      north  ``scan_en``       signal  input      ``sg13g2_IOPadIn``              1427.00, 2601.00
25      north  ``test_mode``     signal  input      ``sg13g2_IOPadIn``              1574.00, 2601.00
26      north  ``spi_miso``      signal  output     ``sg13g2_IOPadOut16mA``  16 mA  1722.00, 2601.00
27      north  VDD               supply  power      ``sg13g2_IOPadVdd``             1869.00, 2601.00
28      north  VSS               supply  ground     ``sg13g2_IOPadVss``             2017.00, 2601.00
29      north  IOVDD             supply  power      ``sg13g2_IOPadIOVdd``           2165.00, 2601.00
30      north  IOVSS             supply  ground     ``sg13g2_IOPadIOVss``           2312.00, 2601.00
31      east   IOVSS             supply  ground     ``sg13g2_IOPadIOVss``           2601.00, 2325.00
32      east   IOVDD             supply  power      ``sg13g2_IOPadIOVdd``           2601.00, 2204.00
33      east   IOVSS             supply  ground     ``sg13g2_IOPadIOVss``           2601.00, 2082.00
34      east   IOVDD             supply  power      ``sg13g2_IOPadIOVdd``           2601.00, 1961.00
35      east   VSS               supply  ground     ``sg13g2_IOPadVss``             2601.00, 1839.00
36      east   VDD               supply  power      ``sg13g2_IOPadVdd``             2601.00, 1717.00
37      east   ``host_stop``     signal  input      ``sg13g2_IOPadIn``              2601.00, 1596.00
38      east   ``host_start``    signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 1474.00
39      east   ``host_valid``    signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 1353.00
40      east   ``host_data[0]``  signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 1231.00
41      east   ``host_data[1]``  signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 1110.00
42      east   ``host_data[2]``  signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 988.00
43      east   ``host_data[3]``  signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 867.00
44      east   ``host_data[4]``  signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 745.00
45      east   ``host_data[5]``  signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 623.00
46      east   ``host_data[6]``  signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 502.00
47      east   ``host_data[7]``  signal  output     ``sg13g2_IOPadOut16mA``  16 mA  2601.00, 380.00
48      south  IOVSS             supply  ground     ``sg13g2_IOPadIOVss``           2214.00, 105.00
49      south  VDD               supply  power      ``sg13g2_IOPadVdd``             1869.00, 105.00
50      south  VSS               supply  ground     ``sg13g2_IOPadVss``             1525.00, 105.00
51      south  IOVDD             supply  power      ``sg13g2_IOPadIOVdd``           1181.00, 105.00
52      south  VSS               supply  ground     ``sg13g2_IOPadVss``             836.00, 105.00
53      south  VDD               supply  power      ``sg13g2_IOPadVdd``             492.00, 105.00
======  =====  ================  ======  =========  =======================  =====  ==================

.. end generated pin-out

The table is checked against the floorplan's pad counts by side (see
Supplies and pads) before it is written. If a count differs, ``make
pinout`` fails and leaves this page as it was.

Hand-off views
--------------

``make views`` writes the hand-off views from the final database into
``build/flow/views/``, and ``make views-check`` reads each of them back in
a fresh tool session. No view is kept in the repository.

==========================  =================================================
file                        content
==========================  =================================================
``acq_chip.gds``            layout with seal ring and fill, top cell
                            ``acq_chip``
``acq_chip.lef``            abstract of the die with its 35 signal pins and
                            four supply pins
``acq_chip.v``              netlist without supply pins, and without fill,
                            decap, corner, filler and bond pad cells
``acq_chip_pg.v``           netlist with supply pins and every cell, for LVS
``acq_chip_CORNER.lib``     timing model of the chip at the corner
``acq_chip_CORNER.spef``    parasitics of the routed wires at the corner
``acq_chip_MODE.sdc``       constraints of ``func``, ``shift`` and
                            ``capture`` as the timer holds them on the built
                            clock trees
==========================  =================================================

Each corner is written in an OpenROAD session of its own, with the kit's
libraries of that corner and its RC corner.

=========  ==============================  =========  ===========================
corner     libraries                       RC         scale of C coupling, C
                                                      ground, R
=========  ==============================  =========  ===========================
slow       ``slow_1p08V_125C``             maximum    1.1041, 1.1549, 1.1705
typical    ``typ_1p20V_25C``               nominal    1
fast       ``fast_1p32V_m40C``             minimum    0.9007, 0.8523, 0.8295
=========  ==============================  =========  ===========================

The wires are extracted with the rule set of the flow, which is the kit's
calibrated nominal, and then scaled. The kit's open rule sets for the
minimum and maximum corners extract about three times the capacitance of
the calibrated set on this design (2,611 pF against 851 pF in total with
the maximum set, extracted once from run 21's final database), so only
their spread is used. Each scale is the median ratio of a
column of the minimum or maximum set to the open nominal set, computed from
the kit's files in every run. The nominal SPEF equals the one that the
final stage writes.

The timing models are written with the functional constraints less
``set_driving_cell`` and ``set_load``, because the pad cells are inside the
model. Apply your own driver and board load to the model's pins, and they
are counted once. The models list VDD, VSS, IOVDD and IOVSS as input pins
without arcs, as OpenROAD writes them.

The views of run 25's final database were written by the ``make
signoff`` of run 25 (release candidate 3e90a61) and read back by
``scripts/check_views.sh``, the script of ``make views-check``. The GDS is the one
that run 25 signed off.

=========================  =========  ===============================================================
file                       size (MB)  read back
=========================  =========  ===============================================================
``acq_chip.gds``           308.7      top ``acq_chip``, 2,706.48 µm square as the abstract
``acq_chip.lef``           0.02       2,706.48 µm square, 39 pins
``acq_chip.v``             12.5       91,155 cells, linked to the kit's Liberty
``acq_chip_pg.v``          26.9       290,726 cells, linked to the cell abstracts
``acq_chip_*.lib``         0.03 each  39 pins as the abstract, 46 paths through a wrapper
``acq_chip_slow.spef``     92.9       setup −0.557 ns, hold 0.139 ns in ``func``
``acq_chip_typical.spef``  92.6       setup 1.605 ns, hold 0.063 ns in ``func``
``acq_chip_fast.spef``     93.0       setup 2.269 ns, hold 0.014 ns in ``func``
``acq_chip_*.sdc``         0.01 each  every name found, one clock in ``shift`` and ``capture``
=========================  =========  ===============================================================

The read-back slack differs from the sign-off's (−0.438 ns at slow), and
the difference has not been traced. Each SPEF leaves 1,159 drivers unannotated (1,181 in run 23), and
these nets have not been looked into. A copy of the views with a truncated typical Liberty file fails
the check (``make views-check-fails``).

