Test note
=========

acq_chip is tested through eight full-scan chains. Every flip-flop except the
first stage of a synchronizer is a scan flop (``sg13g2_sdfrbp_1``). In the
test modes the core clock pin clocks every domain, ``rst_n`` resets every
flip-flop directly and the four scan groups clock one after the other on
each edge, so that no edge switches more than 30% of the scan flops at
once.

Pins and modes
--------------

Chain N (0 to 7) enters on ``adc_data[N]`` and leaves on ``host_data[N]``.
Each scan input passes an AND gate with ``test_mode`` before its chain head,
and each chain tail reaches its pad through a mux that ``test_mode``
selects, so the chains are cut off from the pins in ``func``.

=======  =============  ===========  ===============================================
mode     ``test_mode``  ``scan_en``  what happens
=======  =============  ===========  ===============================================
func     0              0            normal operation
shift    1              1            every chain shifts by one flop per ``clk_core``
                                     edge
capture  1              0            every flip-flop takes its functional input
=======  =============  ===========  ===============================================

In both test modes:

* the clock muxes of the ADC and host domains select ``clk_core``, ahead of
  their group's stagger delay,
* the stagger delays are on, selected by ``test_mode`` alone, so they never
  switch while ``scan_en`` changes,
* ``rst_n`` reaches every flip-flop directly, the reset synchronizers are
  bypassed and the soft resets of CONTROL have no effect on the reset nets,
* every clock gate is open, because its test enable is tied to
  ``test_mode``,
* the SRAM wrappers hold the macros idle, and the macros' BIST inputs are
  tied off,
* ``gain_freeze``, ``host_valid``, ``host_start`` and ``spi_miso`` are held
  low.

Entering and leaving the test modes
-----------------------------------

``rst_n`` must be low across every change of ``test_mode``. A change with
``rst_n`` high would switch the domain clocks under live flip-flops, and on
leaving, the synchronizers would release the domains with shifted data in
them. In the test modes ``rst_n`` is timed as a static input, so change it
only while ``clk_core`` is stopped.

To enter a test mode:

#. With ``clk_core`` stopped low, drive ``rst_n`` low.
#. Set ``test_mode`` to 1 and ``scan_en`` to 1, and keep ``rst_n`` low for
   at least 100 ns. The ADC and host clock pins are not used and may stay
   still.
#. Release ``rst_n``, then start ``clk_core`` at 25 MHz.

Datapath registers without a reset hold unknown values until the first
load, so mask the first unload after entering.

To leave:

#. Stop ``clk_core`` and drive ``rst_n`` low.
#. Set ``test_mode`` and ``scan_en`` to 0.
#. Start all three functional clocks and apply the functional reset of at
   least 100 ns with every clock running, as the Integration notes give.

The chip bench (``test=shift``) enters shift mode this way, with ``rst_n``
low for 400 ns. No run leaves the test modes yet.

Groups and stagger
------------------

Each group is one subtree of the clock, rooted at its own stagger wrapper.
The groups clock in the order 0, 1, 2, 3 on every rising edge of
``clk_core``, in shift and in capture. Each step is one
``sg13g2_dlygate4sd3_1``, 0.24 to 0.29 ns at the fast corner and 0.54 to
0.66 ns at the slow corner, so group 3 clocks about 0.8 to 1.8 ns after
group 0. The step must stay larger than a group's own clock spread. No clock
tree has been built yet, so this has not been checked.

=====  =====================  ======  =====================================================
group  delay                  chains  contents
=====  =====================  ======  =====================================================
0      none, first            0, 1    host domain, ``acq_control``, ``acq_equalizer``,
                                      output FIFO write side, core side of the registers
1      one step               2, 3    ``acq_xcorr``, ``acq_cordic``, ``acq_fft``, core
                                      reset control
2      two steps              4, 5    ``acq_autocorr``, ``acq_capture``
3      three steps, last      6, 7    ADC domain, input FIFO read side, ``acq_derotator``
=====  =====================  ======  =====================================================

The group balance step of the flow (commit c19d7b3) moves core flip-flops
between neighbouring groups until the groups are equal, so a unit at a group
boundary can have flip-flops in two groups. Paths that run from an earlier
group to a later one are hold checks of one to three steps in both test
modes. The specification lists them under Scan and test.

A chain never crosses a group. Where a chain passes from one clock tree to
another inside its group, for example from the ADC tree to the core tree in
group 3, the stitching inserts a lockup latch (``sg13g2_dllrq_1`` with
``RESET_B`` tied high). The latch is open while the launching clock is low,
so it adds no shift cycle and does not change the chain length.

Shift timing
------------

The tester drives ``clk_core`` at 25 MHz (40 ns). The test-mode constraints
(``constraints/test_modes.tcl``) hold every pin to these budgets against the
``clk_core`` pin, with a 5 pF tester load on every output.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - pin
     - budget
   * - ``adc_data``, ``adc_frame``, SPI inputs, ``host_stop``
     - change 1.0 to 8.0 ns after a rising edge
   * - ``scan_en``
     - as the scan inputs
   * - ``host_data``, ``host_valid``, ``host_start``, ``gain_freeze``,
       ``spi_miso``
     - valid from 32 ns after a rising edge to the next rising edge
   * - ``rst_n``
     - changes only with the clock stopped

Strobe the scan outputs in the last 8 ns before the next rising edge. One
load or unload takes as many shift cycles as the longest chain, so
1,281 cycles (51.2 µs) on run 6 and about 1,149 cycles (46.0 µs) once the
group balance step is in a run.

Chains of the latest run
------------------------

The latest run in the run record is run 6, the clean build of commit
a5b04fa. Its scan stitching wrote these chains, and the flow's floorplan
and scan target check read them back:

=====  =====  ======  ===============
chain  group  length  lockup latches
=====  =====  ======  ===============
0      0      1,281   7
1      0      1,281   3
2      1      1,162   2
3      1      1,162   1
4      2      1,067   1
5      2      1,067   1
6      3      1,085   13
7      3      1,085   19
=====  =====  ======  ===============

The chains hold 9,190 scan flops and 47 lockup latches. Their lengths are
16.71% apart, against the 2% that the requirement allows, so run 6 fails
this target. The groups hold these shares of the scan flops, every one
within the 30% limit:

=====  =====
group  share
=====  =====
0      27.9%
1      25.3%
2      23.2%
3      23.6%
=====  =====

Run 6 predates the group balance step. On the a5b04fa netlist that step
gives chains of 1,148 to 1,149 flops, 0.09% apart (commit c19d7b3), but no
recorded run includes it yet. The cell order of every chain is written to
the scan chain list that the Scan chain list page describes.

Scan shift simulation
---------------------

The shift simulation flushes a pattern through every chain of a netlist
written from a layout database, so it sees the chains as stitched and
placed, with the clock tree, buffers, delay cells and scan-out multiplexers
of that database. Run it from the top of the checkout::

   make scan-shift
   make scan-shift-fails

Both targets read ``SCAN_ODB`` (default ``build/flow/final.odb``) and
``SCAN_CHAINS`` (default ``build/flow/scan_chains.txt``) and write into
``build/scan_shift``. To check an earlier stage, name its database, for
example ``make scan-shift SCAN_ODB=build/flow/8_1_cts.odb``. A run passes
only if it ends with ``SCAN SHIFT PASS`` and exits with status 0. A missing
file, a build error or a chain list that does not match the netlist ends
the run with ``SCAN SHIFT FAIL`` and a nonzero status.

OpenROAD writes the netlist and leaves out fill, decap, antenna diodes, pad
fillers, corners and bond pads. Yosys writes the models of the standard
cells and pads from the slow Liberty files and empty SRAM modules, since no
SRAM is on a chain. The clock gate ``sg13g2_slgcp_1`` has no function that
Yosys can read, so it has its own model in ``tests/scan_shift``. Every cell
has zero delay except the latches, whose outputs follow 0.1 ns after their
inputs. Verilator builds the netlist with the testbench.

The testbench ties ``test_mode`` and ``scan_en`` high for the whole run,
holds ``rst_n`` low for 400 ns with ``clk_core`` stopped, and then shifts
with ``rst_n`` high. In the test modes ``rst_n`` reaches every flip-flop
directly, so it must stay high during the shift. ``clk_core`` runs at
40 ns. Each ``adc_data[N]`` takes the next bit of its own pseudo-random
pattern 4 ns after every rising edge, and ``host_data[N]`` is strobed 36 ns
after it. The run lasts as many cycles as the longest chain plus 256.

==================  ==========================================================
check               passes when
==================  ==========================================================
chain list          chains 0 to 7 are listed, and each header's length and
                    lockup count equal its cell lines
netlist             every listed cell is in the netlist as a scan flop or a
                    latch, and every scan flop is on exactly one chain
link trace          each cell's ``SCD`` (a latch's ``D``) is driven, through
                    buffers and delay cells only, by the ``Q`` of the cell
                    before it in the list, the first by the chain's scan input
                    gate, and the scan-out multiplexer's ``A1`` by the last
measured length     the smallest delay at which ``host_data[N]`` repeats
                    ``adc_data[N]`` up to the end of the run, over at least
                    128 cycles, equals the listed length
mismatches          none, counted from the listed length to the end
held outputs        ``gain_freeze``, ``spi_miso``, ``host_valid`` and
                    ``host_start`` stay low in every cycle
==================  ==========================================================

The flush shows the length of a chain but not its order, so the link
trace is what holds the netlist to the cell order of the chain list that
the patterns will use. The trace also names the link at which a failing
chain breaks.

``make scan-shift-fails`` simulates a copy of the netlist in which the
``SCD`` pin of the middle flop of chain 3 is tied low. It passes only if
both the simulation and the link trace of that copy fail on chain 3 and on
no other chain.

On the clock-tree database of the current build (``8_1_cts.odb``, 83,908
cells without the physical-only ones), the link trace followed every chain
in list order, every chain passed with its listed length and no mismatch,
and the copy with the broken chain 3 failed on chain 3 alone:

=====  =====  =======  ========  ============  ===================
chain  group  lockups  listed    measured      broken chain 3 copy
=====  =====  =======  ========  ============  ===================
0      0      7        1,214     1,214         1,214
1      0      3        1,214     1,214         1,214
2      1      2        1,214     1,214         1,214
3      1      1        1,213     1,213         none, 120 of 257
                                               cycles wrong
4      2      1        1,214     1,214         1,214
5      2      1        1,214     1,214         1,214
6      3      12       1,214     1,214         1,214
7      3      19       1,213     1,213         1,213
=====  =====  =======  ========  ============  ===================

The run took 129 s on one core, 124 s of it for the Verilator build, and
the broken copy 132 s. A copy of that database with fill, decap and nine
antenna diodes added passed in the same way, and the link trace passed
through a delay cell added on a chain link.

The simulation does not check shift timing. Because every cell but the
latches has zero delay, a hold failure on a chain link does not show, and
the shift-mode timing must cover every link. Note that chain 7 starts on the
ADC flops that capture on the falling edge of ``clk_adc``, and the lockup
latch behind them opens on the rising edge at which the next flop
captures. With zero-delay latches, chain 7 of the same database measured
one flop short (1,212 against 1,213, 125 cycles wrong), so that link is a
hold check of the latch delay against the skew between the two trees.
Verilator models two states, so an unknown on a chain shows only as
mismatches.

Not yet verified
----------------

* No scan shift simulation exists, neither of the placed netlist nor of a
  routed one, which the flow has not reached. Nothing shows yet that a
  pattern passes through every chain with its listed length.
* The RTL has no chains, since they are stitched in the flow. The chip
  bench run ``test=shift`` therefore checks only that no output is unknown
  and that the held outputs stay low. On the RTL of commit 9e74225 it saw no
  change on ``host_data`` in 3,000 shift cycles, as expected.
* Shift and capture timing has not been run at either corner, and the hold
  repair of the paths between groups and of the scan inputs is not done.
* The chains are not within 2% in any recorded run.
* Leaving a test mode has not been simulated.
* No test patterns have been generated, so there is no fault coverage
  figure. The SRAM macros are not tested, because their BIST inputs are
  tied off.
* The static IR drop of the shift workload has not been analysed.
