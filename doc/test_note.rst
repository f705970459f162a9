Test note
=========

acq_chip is tested through eight full-scan chains. Every flip-flop except the
first stage of a synchronizer is a scan flop (``sg13g2_sdfrbpq_1``). In the
test modes the core clock pin clocks every domain, ``rst_n`` resets every
flip-flop directly and the four scan groups clock one after the other on
each edge, so that the scan flops do not all switch on one edge.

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
``clk_core``, in shift and in capture. Each step is three
``sg13g2_dlygate4sd3_1`` cells, about 0.26 ns each at the fast corner and
0.60 ns at the slow corner, so group 3 clocks about 2.4 to 5.4 ns after
group 0. The groups are numbered against the data flow, so that most paths
between groups run from a later group to an earlier one.

=====  =====================  ======  =====================================================
group  delay                  chains  contents by unit
=====  =====================  ======  =====================================================
0      none, first            0, 1    ``acq_fft``, ``acq_equalizer``, output FIFO write
                                      side, core side of the registers
1      one step               2, 3    ``acq_autocorr``, ``acq_cordic``, host domain, ADC
                                      input registers
2      two steps              4, 5    ``acq_xcorr``
3      three steps, last      6, 7    rest of the ADC domain, input FIFO read side,
                                      ``acq_derotator``, ``acq_capture``,
                                      ``acq_control``, core reset control, core side of
                                      the ``host_stop`` pulse synchronizer
=====  =====================  ======  =====================================================

The group balance step of the flow then moves core flip-flops between the
groups by connectivity (``group_assign.py``, see the specification's Scan
and test section) until the groups are equal, so a unit can have
flip-flops in several groups. In run 35 it moved 289 ``acq_control``
flip-flops to group 0, 42 to group 1 and 213 to group 2, 117
``acq_derotator`` flip-flops to group 2 and 51 ``acq_autocorr`` flip-flops
to group 2, among 748 moves, and left 453 endpoints behind a later group,
358 by one step and 95 by two, against 655 (169 of them by three steps)
with whole units.

Each chain starts at a head latch and ends at a tail latch on the port
clock of its domain, four delay cells in, so that the pins of the test
modes see their registers near the mean of all groups. A chain whose end is
a falling-edge ADC input register has no latch at that end.

The clock tree stage (``flow/cts.tcl``) builds the trees on the functional
clocks, with ``test_mode`` at 0, from the three clock pads through the
domain muxes and the stagger wrappers. The balancing step that follows
(``flow/clock_balance.tcl``) moves every clock gate and SRAM clock pin along
its group's tree, because the tree builder hangs them on a leaf like a
register and the registers behind a gate then clock late. A gate is hung on
the latest tree net that is not later than it needs, and delay buffers in
front of it make up the rest. Where the registers behind a gate are late
even from the select's own net, the select's other loads are delayed to
them. The step then adds delay buffers at the roots of the early core
groups to bring them up to the latest group. These figures are from run
14's tree at the slow corner with placement parasitics in ``func``:

=====  =========  ===================  ===========  ========================
group  registers  mean latency before  root delay   after, before the latest
                  balancing            buffers      group
=====  =========  ===================  ===========  ========================
0      1,876      4.07 ns              0            latest
1      1,259      3.86 ns              2            0.19 ns
2      860        3.61 ns              4            0.29 ns
3      1,302      3.48 ns              7            0.14 ns
=====  =========  ===================  ===========  ========================

The registers counted are those clocked from the group root without a clock
gate. The root buffers are placed behind the stagger select, so they stay in
the clock path in the test modes, where the stagger steps add to them. The
test-mode latencies of the routed design are given under Group clock
windows.

In the test modes each group clocks through its delay cells, and the ADC and
host trees through the test input of their domain muxes, so the functional
balance does not put the groups one step apart. The shift hold stage
(``flow/stagger_trim.tcl``) therefore measures the mean clock arrival of the
scan flops behind every select in ``shift`` and puts buffers in front of the
select's delayed input (``A1``). The core trees are brought one mean step
apart at the fast corner, where the step leaves the least room, and the last
group is taken a little past its place. The ADC and host trees are then
brought to the core tree of their group at both corners alike. A trim can
only delay, so a host tree that clocks after the core tree of group 0 sets
the place of every group. The functional clocks never pass these buffers,
so the trim costs nothing in ``func``.

Group clock windows
-------------------

The stagger is meant to give each group an edge of its own, so that no
edge clocks more than 30% of the scan flops. The step must therefore be
larger than the spread of clock arrival inside a group. The stagger check
(``scripts/check_stagger.tcl``) measures this on a routed database in
``shift`` mode with the extracted parasitics. Run it from the top of the
checkout::

   make stagger-check
   make stagger-check-fails

Both targets read ``TEST_TIMING_ODB`` (default ``build/flow/final.odb``),
the SPEF of the same name and the scan chain list, and write their reports
into ``build/test_timing``. Each corner is timed in a session of its own.

The check walks the clock network from the output of every
``u_stagger_g<N>_<domain>.u_select`` through buffers, inverters, delay
cells, muxes and clock gates, and gives each clock pin the group of the
select it hangs on. An odd number of inverters puts a pin on the falling
edge of the clock pad, so the 13 falling-edge ADC capture flops form a
window of their own. Lockup latches, non-scan flip-flops, clock gates and
SRAM clock pins are reported but not counted. For every group it reports
a window at the ``CLK`` pins of its scan flops, from the earliest arrival of
the rising edge with the SDC's early derate to the latest with its late
derate, as the sign-off timer sees the trees. It fails when:

* any load of a group tree is not a cell it can follow or a clock pin,
* a scan flop hangs on no group tree, or the chain list puts it in a
  different group,
* two groups' windows overlap,
* one group clocks more than 30% of the scan flops.

It also prints the step at which the windows would come apart with the
same trees. ``make stagger-check-fails`` joins the delayed input of every
select to its undelayed one in the session, so the groups clock without the
stagger. It passes only if the check then fails on overlapping windows.
Note that this self-test proves little while the real layout fails in the
same way.

These figures are from ``make stagger-check`` in run 37's ``make
signoff`` on its routed database and SPEF. Times are in ns after the rising
edge at the ``clk_core`` pin, each window from the earliest arrival with the
early derate to the latest with the late derate.

=====  =====  =====  =====  ==============  ======  ==============  ======
group  edge   flops  share  slow window     spread  fast window     spread
=====  =====  =====  =====  ==============  ======  ==============  ======
0      rise   2,778  25.0%  3.54 to 4.70    1.17    1.59 to 2.11    0.51
1      rise   2,764  24.9%  4.89 to 6.36    1.48    2.16 to 2.80    0.64
1      fall   13     0.1%   26.82 to 27.68  0.86    22.91 to 23.30  0.38
2      rise   2,777  25.0%  6.89 to 8.25    1.36    3.01 to 3.62    0.62
3      rise   2,778  25.0%  8.54 to 10.18   1.64    3.71 to 4.44    0.73
=====  =====  =====  =====  ==============  ======  ==============  ======

A step is three delay cells, 0.615 ns each at the slow corner on average.
Every window is apart at both corners, and each edge clocks at most 25.0%
of the scan flops, so the check passes at both. The smallest gaps are
0.186 ns at slow, between groups 0 and 1, and 0.052 ns at fast, so the fast
corner leaves little room. Group 1 holds three trees (core, host and
the ADC input registers), which widens its window at slow to 1.48 ns. In
run 33, with the old groups, the smallest gaps were 0.398 ns at slow and
0.085 ns at fast. On run 31's layout, with one cell a step, the same check
failed at both corners (overlaps of up to 0.239 ns at fast).

In run 25 (trees of 3e90a61) the fast windows of groups 0 and 1, 1 and 2,
and 2 and 3 overlapped by 0.045, 0.054 and 0.109 ns, and merged made one
edge that clocked 99.9% of the scan flops. The trees of 7814725 (runs 26
and 27) narrowed the groups and added a test-mode trim ahead of each
select, which parted them.

Run 23's trees spread the groups over 1.07, 0.93, 0.57 and 0.74 ns at the
slow corner. Run 25 moved each clock gate beside its subtree's root, which
took groups 1 to 3 under 0.5 ns. Group 0 still spreads over 0.87 ns at
the slow corner; its cause has not been traced on run 25's trees.

Run 21's trees spread group 0 over 1.51 ns at the slow corner and 0.91 ns
at the fast corner. Run 23's spread 1.07 and 0.68 ns, still more than a
step. The spread comes from the clock gates and SRAM clock pins that the
balancing step hangs on tree levels above the leaves, and from trees of up
to twenty buffer levels. A step of two delay cells would pass the fast
corner only if the spread fell under about 0.5 ns, and it doubles the hold
delay that the backward paths need, so the step is left at one cell and
the trees are the open item. The peak shift current has not been analysed.

A chain never crosses a group. Where a chain passes from one clock tree to
another inside its group, for example from the ADC tree to the core tree in
group 3 or onto the output of a clock gate, the stitching
(``flow/scan_stitch.tcl``) inserts a lockup latch (``sg13g2_dllrq_1`` with
``RESET_B`` tied high). The latch is open while the launching clock is low,
so it adds no shift cycle and does not change the chain length. A link into
or out of a falling-edge flip-flop gets no latch. The ADC capture registers
take I and the frame marker on the falling edge, so such a link already has
half a cycle of hold margin, and a latch there would open on the capturing
edge. In run 14, chain 7 starts on the 13 falling-edge capture registers and
passes to the ADC tree without a latch.

Backward paths and their hold repair
------------------------------------

A path from an earlier group to a later one runs against the stagger. Its
capture edge comes one to three steps after its launch edge, so in shift and
in capture mode it is a hold check with that much extra clock skew. The
specification lists these paths under Scan and test. Paths from a later
group to an earlier one gain hold margin from the stagger.

The flow repairs hold with the test-mode constraints at both corners, first
in shift mode (stage 8_3, ``flow/test_hold.tcl``) and then in capture mode
(stage 8_4, the same script). Each stage writes the delay cells it added to
a list for the functional recheck. In the first pass of run 14 the shift
repair found 669 hold endpoints and inserted 1,186 delay cells, and capture
mode then had no hold miss::

   slack before hold repair
     shift   slow  setup    3.081  hold   -1.736
     shift   fast  setup    5.352  hold   -1.254
   [INFO RSZ-0046] Found 669 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1186 hold buffers.
   slack after hold repair
     shift   slow  setup    3.081  hold    0.090
     shift   fast  setup    5.352  hold    0.080

Those cells took the functional setup slack at the slow corner from
-0.17 ns to -2.60 ns in run 14, because some of them sat on long control
paths from group 0 to group 3. One path, from ``u_control.fine_ref`` to
``u_derotator.u_replay_jump.remaining``, received seven of them.

The functional recheck (stage 8_5, ``flow/func_recheck.tcl``) therefore
removes every test-mode hold cell that lies on a failing functional path at
the slow corner, a round at a time because each removal moves the worst
path, and then repairs functional setup and hold again. A shift or capture
hold miss that such a removal reopens is not repaired again. It is left for
the sign-off to report and is listed under Not yet verified. The figures of
the rerun with this stage are in the run record under run 14.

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
   * - ``adc_data``, ``adc_frame``
     - change 10.0 to 17.0 ns after a rising edge
   * - ``scan_en``
     - changes 1.0 to 8.0 ns after a rising edge
   * - SPI inputs, ``host_stop``
     - change only with the clock stopped
   * - ``host_data``, ``host_valid``, ``host_start``, ``gain_freeze``,
       ``spi_miso``
     - valid from 32 ns after a rising edge to the next rising edge
   * - ``rst_n``
     - changes only with the clock stopped

A scan output must be valid 8 ns before the next rising edge, so the path
from a chain tail through the scan-out multiplexer and pad into 5 pF has
32 ns. Strobe the scan outputs in the last 8 ns before the next rising edge.
One load or unload takes as many shift cycles as the longest chain, so
1,223 cycles (48.9 µs) on run 14.

Scan enable timing
------------------

Both test-mode constraint files hold ``scan_en`` constant, so no run times
it from its pad to the 9,838 scan enable pins (``SCE`` of
``sg13g2_sdfrbpq_1``), and the hold repair stages never see that tree. The
scan enable check (``scripts/check_scan_enable.tcl``) reads the ``shift``
constraints, releases ``scan_en`` from case analysis while ``test_mode``
stays at 1, and gives ``scan_en`` the tester's window of 1.0 to 8.0 ns after
the rising ``clk_core`` edge::

   make scan-enable-check
   make scan-enable-check-fails

It reports setup and hold slack at every scan enable pin by group, the
insertion delay from the ``scan_en`` pad pin to the scan enable pins, and
the window in which ``scan_en`` may change at that corner. It fails on any
negative slack and on any scan enable pin that is not timed from
``scan_en``. ``make scan-enable-check-fails`` lets ``scan_en`` change as
late as 39.0 ns at the slow corner, and passes only if the check then fails
on setup.

The check assumes the following:

* ``scan_en`` switches between the last shift edge and the capture edge
  40 ns later, and back between the capture edge and the first shift edge.
  The ``shift`` and ``capture`` constraints differ only in ``scan_en``, so
  one session covers both switches.
* Setup is checked against the next rising edge, at each flop's own clock
  arrival. Because the clocks are propagated through the stagger selects
  and delay cells, a later group gains up to three steps of setup margin.
* Hold is checked against the same edge that launches the change. The new
  value must not reach a flop before that edge has clocked it, so group 3,
  which clocks last, is the hardest case.
* The 13 falling-edge ADC capture flops take ``scan_en`` at the falling
  edge 20 ns after the change, so for them the capture cycle is half a
  period and hold has 20 ns of margin.
* The derates, clock uncertainty, driving cell and loads of the test-mode
  constraints apply.

The shift hold stage puts a chain of ``sg13g2_dlygate4sd3_1`` cells behind
the ``scan_en`` pad, sized from the hold slack at every scan enable pin at
both corners with placement parasitics. Run 25 sized it with two cells to
+0.319 ns at the slow corner (a margin of 0.60 ns was asked, but the
sizing estimated every cell from the first one, which drives the whole
tree). Since 4454af5 the stage adds cells one at a time until both
corners hold 1.20 ns, since runs 23 and 25 lost 0.35 and 0.80 ns between
the stage and sign-off. These figures are from ``make scan-enable-check``
in run 27's ``make signoff`` on its routed database and SPEF. Slack is the
worst over each group's scan enable pins, in ns.

=======  =====  ==========  =========  ==========  =========
group    pins   slow setup  slow hold  fast setup  fast hold
=======  =====  ==========  =========  ==========  =========
0        2,568  25.86       3.55       29.33       1.92
1        2,567  26.77       2.81       29.74       1.59
2        2,568  27.62       2.07       30.09       1.34
3 rise   2,554  28.24       1.03       30.38       0.91
3 fall   13     9.68        20.14      10.95       20.55
=======  =====  ==========  =========  ==========  =========

==========================================  ==============  ==============
figure                                      slow            fast
==========================================  ==============  ==============
insertion, pad pin to scan enable pins      5.86 to 8.36    2.49 to 3.60
insertion spread                            2.49            1.11
scan enable pins with negative slack        0               0
==========================================  ==============  ==============

Setup passes with at least 9.68 ns of margin and hold with at least
0.914 ns, at both corners. For run 27's layout the check's own window for
a change of ``scan_en`` is -0.03 to 17.68 ns after the rising ``clk_core``
edge at the slow corner and 0.09 to 18.95 ns at the fast corner, which
holds the tester's 1.0 to 8.0 ns. In run 25, sized with two cells, hold
missed by 0.485 ns on 2,207 pins of group 3 at slow. The typical corner
has not been checked.

Chains of the latest run
------------------------

These are run 37's chains, as its floorplan check and shift simulation
read them from the final database (the stitch of runs 35 and 36 gave the
same chain list). The scan data of chain N enters on ``adc_data[N]``
(head) and leaves on ``host_data[N]`` (tail).

=====  =====  ======  =======================
chain  group  length  lockup, head and tail
                      latches
=====  =====  ======  =======================
0      0      1,389   3
1      0      1,389   6
2      1      1,389   4
3      1      1,388   7
4      2      1,389   3
5      2      1,388   3
6      3      1,389   7
7      3      1,389   18
=====  =====  ======  =======================

The chains hold 11,110 scan flops and 51 latches, and their lengths are
0.07% apart. Chain 2 starts on the 13 falling-edge ADC input registers and
so has no head latch. A load or unload takes 1,389 shift cycles, or
55.6 µs at 25 MHz.

The group balance step (``group_assign.py``) moved 748 flip-flops between
groups to give these shares of the scan flops in run 37's stitch:

=====  ==============  =============  =====
group  before balance  after balance  share
=====  ==============  =============  =====
0      2,479           2,778          25.0%
1      2,788           2,777          25.0%
2      2,389           2,777          25.0%
3      3,454           2,778          25.0%
=====  ==============  =============  =====

The floorplan and scan check passed every scan item on run 37's routed
database (``final.odb``) in its ``make signoff``: 8 chains, each inside one
group, every scan flop on exactly one chain, each group at 25.0% against
the 30% limit, and no synchronizer first stage on a chain. The cell order
of every chain is written to the scan chain list that the Scan chain list
page describes.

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
pattern 12 ns after every rising edge, and ``host_data[N]`` is strobed 36 ns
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

On run 25's final database (``final.odb``, 89,976 cells without the
physical-only ones), in its ``make signoff``, the link trace followed every
chain in list order, every chain passed with its listed length and no
mismatch, and the copy with the broken chain 3 failed on chain 3 alone:

=====  =====  =======  ========  ============  ===================
chain  group  lockups  listed    measured      broken chain 3 copy
=====  =====  =======  ========  ============  ===================
0      0      4        1,284     1,284         1,284
1      0      7        1,284     1,284         1,284
2      1      2        1,284     1,284         1,284
3      1      2        1,283     1,283         none, 120 of 257
                                               cycles wrong
4      2      1        1,284     1,284         1,284
5      2      1        1,284     1,284         1,284
6      3      18       1,283     1,283         1,283
7      3      18       1,282     1,282         1,282
=====  =====  =======  ========  ============  ===================

The chain list gives chains 6 and 7 one and two shift cycles fewer than
the stitching log's flop counts, and the simulation measures the listed
lengths. The cause of the difference was not examined. The run took 88 s
and the broken copy 80 s.

The simulation does not check shift timing. Because every cell but the
latches has zero delay, a hold failure on a chain link does not show, and
the shift-mode timing must cover every link.

A falling-edge flop shifts in the same cycle as the rising-edge flop or
the tester in front of it, so it adds no shift cycle. Chain 7 starts on the
13 ADC capture flops that take I and the frame marker on the falling edge.
The tester drives the scan input after the rising edge, the first of them
takes it at the falling edge of the same cycle, and the chain therefore
shifts in one cycle less than it has flops (1,221 cycles for 1,222 flops).
The chain list marks these flops ``falling``, and the simulation expects one
cycle less for each falling-edge flop that follows a rising-edge flop or the
scan input. Run 16's simulation expected the flop count and failed chain 7
for that reason.
Verilator models two states, so an unknown on a chain shows only as
mismatches.

Not yet verified
----------------

* The scan shift simulation above ran on an earlier clock-tree database
  (chains of 1,213 and 1,214 flops). On run 16's routed database (chains of
  1,222 and 1,223) chains 0 to 6 passed, and chain 7 measured 1,221 cycles
  against the 1,222 that the simulation then expected, so the broken-chain
  copy failed on chains 3 and 7. The expectation now counts the
  falling-edge flops as above.
* The RTL has no chains, since they are stitched in the flow. The chip
  bench run ``test=shift`` therefore checks only that no output is unknown
  and that the held outputs stay low. On the RTL of commit 9e74225 it saw no
  change on ``host_data`` in 3,000 shift cycles, as expected.
* Shift and capture timing was repaired with placement parasitics (run 14,
  stages 8_3 and 8_4), and a hold miss that the functional recheck reopens
  is not repaired again. With global-route parasitics on run 16's routed
  database, shift and capture hold miss by -0.927 ns at the slow corner
  (207 endpoints, total -91.7 ns) and -0.415 ns at the fast corner (258
  endpoints, total -42.1 ns); both modes give the same figures, since the
  scan flop's hold arcs do not depend on ``scan_en``. The figures at sign-off
  are in the runs record.
* The peak shift current with overlapping group edges has not been
  analysed. The group clock windows are given above. The static IR drop of the shift workload has not been analysed
  either.
* Leaving a test mode has not been simulated.
* No test patterns have been generated, so there is no fault coverage
  figure. The SRAM macros are not tested, because their BIST inputs are
  tied off.
