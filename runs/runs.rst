Runs
====

Runs 1 to 13 take the full ``acq_chip`` RTL through ``make place``. Run 14
is the first pass past placement, and run 15 the landing checks on the same
flow. Run 16 takes run 14's clock-tree database through global and detailed
routing to the first GDS. Timing is
read at the slow corner (1.08 V, 125 C) in ``func`` with the functional
constraints, 5% derates, 0.22 ns setup uncertainty, ideal clocks and
placement parasitics. Hold is read at the same corner with ideal clocks, so
it only shows the size of the later repair. No run reached global routing,
so no run has a DRC count.

Runs
----

The *placed* figures count standard cells without fill and exclude the nine
macros (0.498 mm²). Utilization is counted as the plan defines it, standard
cells and macros over the core less the keep-out. Overflow is the placer's
density overflow at its end and the share of routing tiles that its
congestion estimate found overfull. Runs 8 to 11 build the placement stages
from a clean export of the commit named, in a build folder of their own.

===  ====================  =============  ============  ========  ========  ===========  =====  ========  ======  =====  ============
run  design                stage reached  WNS ns        TNS ns    hold ns   overflow     DRC    area mm²  cells   util.  commit
===  ====================  =============  ============  ========  ========  ===========  =====  ========  ======  =====  ============
1    derotator stand-in,   global place,  not read      not read  not read  not reached  --     0.80      42,486  --     RTL before
     plan's groups,        stopped                                                              (synth)   logic          a72b8ee
     ripple adders
2    first derotator,      global place   -2.22         not read  not read  0.10         --     1.03      59,370  --     RTL a7f8080
     plan's groups                        (virtual)                                             (synth)   logic
3    first derotator,      scan stitch    -8.58         -5,551    not read  0.10         --     1.03      59,370  --     RTL a7f8080,
     new groups                           (design                                               (synth)   logic          76a9f79
                                          repair only)
4    run 2 placed again    detail place   -4.25         -2,997    -0.53     0.10         --     1.29      83,579  49.6%  RTL a7f8080
     for routability only
5    current derotator,    detail place   -3.47         -2,245    -0.50     0.10, 2.3%   --     1.15      73,261  49.0%  RTL 30e8dda,
     new groups                                                                                                          76a9f79,
                                                                                                                         flow a5b04fa
6    clean checkout,       detail place   -2.64         -978      -0.52     0.10, 2.1%   --     1.17      74,082  49.4%  a5b04fa
     current RTL
7    pipelined RTL,        detail place   -1.56         -262      -0.67     0.10, 2.2%   --     1.20      74,431  48.6%  051b7da
     previous flow
8    run 6 placement,      detail place   -2.25         -309      -0.49     0.10, 2.1%   --     1.22      74,637  51.0%  RTL a5b04fa,
     new stitch and                                                                                                      flow e9d17f6
     repair stages
9    pipelined RTL,        detail place   -1.12         -31       -0.69     0.10, 2.2%   --     1.29      80,078  49.8%  e9d17f6
     every fix
10   run 9, repair on      detail place   -0.95         -8.7      -0.69     0.10, 2.2%   --     1.29      80,125  49.8%  2ee460f
     every endpoint
11   run 10, 1.0 ns        detail place   +0.007        0.0       -0.69     0.10, 2.2%   --     1.31      80,914  50.4%  f6f7acc
     repair slew
13   CORR_TAPS 12, the     detail place   -0.274        -0.82     -0.67     not read     --     1.31      80,245  50.3%  3b990ab
     landing checks
14   pipelined RTL,        detail place   -0.106        -0.23     -0.68     not read     --     1.32      80,781  50.4%  5822527
     placement margin
14   clock trees and       test-mode      -0.137        --        +0.103    --           --     --        86,305  --     d2ea605
     hold repair           hold, func
                           recheck
14   routing               global route   -3.84         --        -0.64     46 gcells    --     --        --      --     d2ea605
                           (first)        (GR est.)               (fast)
15   landing checks        detail place   -0.106        -0.23     -0.68     not read     --     1.32      80,781  50.4%  d2ea605
16   bounded passes,       global route   -2.895        -192      -0.305    74 gcells    --     --        86,375  --     82ac119
     slew repair,          (second)       (GR est.)     (GR)      (slow)
     second full route
18   stacked SRAM          detail place   +0.249        0.0       -0.694    --           --     1.32      80,988  50.6%  74ea286
     column, pin-timed
     ports
18   the same              global route   -3.243        --        -0.027    0 gcells     --     --        --      --     74ea286
                           (third)        (GR est.)               (slow)
18   the same              detail route   -3.748        --        -0.079    --           2,972  --        --      --     74ea286
                                          (extracted)             (slow)
===  ====================  =============  ============  ========  ========  ===========  =====  ========  ======  =====  ============

Runs 9 to 11 share synthesis, floorplan and global placement (stages 1 to
6.2, built at 6ec405d, whose scripts for those stages equal f6f7acc's). Run 8
takes the global placement of run 6 and reruns scan stitching, repair and
detailed placement with the new scripts, so it shows what the flow changes
alone give on an unchanged netlist. The utilization of runs 8 to 11 is the
placed figure. The projected figure follows the section on utilization.

Run 12 is ``make -k place check_floorplan check_floorplan_fails`` in an
empty build folder of a clean export of 2d244bb (the scripts of f6f7acc). It
gave the figures of run 11 exactly (+0.007 ns, 80,914 cells, 50.4%), passed
every ``check_floorplan`` check and had the rotated macro rejected. It took
about 16 minutes from synthesis to the checks (global placement 285 s,
repair 188 s, detailed placement 151 s).

Run 5 has a 1,874.88 um core and a 2,585.52 um die. The plan's 1,440 to
1,500 um core assumed 0.55 to 0.65 mm² of cells, and the synthesized design
has 0.92 mm² before scan and repair (51,092 logic cells, 9,128 flip-flops),
so the outline follows the measured area. The projected utilization after
clock tree and repair is 55.8% against the 53% target.

Run 6 is ``make -k place check_floorplan check_floorplan_fails`` in an
empty build folder of a clean export of a5b04fa, with the design list of that
commit. Its first attempt stopped in detailed placement because the logic
depth count read an output port as a cell, which is fixed. The rerun took 21
minutes from synthesis to the checks (global placement 344 s, repair 590 s).
``check_floorplan`` fails two checks on it, and the rotated-macro copy is
rejected as it must be::

   FAIL projected utilization 56.3% within 3 points of 53%
   FAIL chain lengths 1067 to 1281 within 2% (16.71%)

The projection multiplied the placed cell area by the 1.20 repair growth,
although the placed area already held the buffers of the repair stage, so
part of the growth was counted twice. The section on utilization gives the
projection that replaced it.

Global placement time
---------------------

Run 1 used timing-driven placement with the resizer's changes kept. The
placer stopped in its first timing iteration with these lines and was still
in ``repair_timing`` on 51,137 pins after 12 minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 285, overflow: 0.634, keep resizer changes at: 1

The placer now runs with ``-keep_resize_below_overflow 0``, so both timing
iterations use a virtual repair to weight the nets and keep nothing. The
buffering and sizing are done once, in the repair stage after scan
stitching.

==========================================  ==============  ================
global placement                            time            WNS after repair
==========================================  ==============  ================
timing-driven, resizer changes kept         over 12 min     not reached
timing-driven, virtual (run 5, 8 threads)   478 s           -3.49 ns
routability only (run 4, 3 cores)           146 s           -4.28 ns
==========================================  ==============  ================

The repair stage takes another 522 s in run 5, so the flow reaches placed
timing in about 20 minutes after synthesis. Note that runs 4 and 5 have
different derotators, so the 0.8 ns between them is only an indication. In
the units that changed least (FFT, equalizer, CORDIC) the virtual
timing-driven placement was 0.2 to 1.2 ns better, so the flow keeps it.

Scan groups
-----------

The group of each unit is chosen by its clock connection in ``acq_core``.
With the plan's assignment, group 3 held the ADC domain and the
autocorrelator, 40.2% of the scan flip-flops. The ADC domain (1,099 scan
flip-flops) must stay in group 3, and no order of whole units along the data
flow keeps every group at or below 30%, because the autocorrelator (2,067)
cannot join the ADC domain and cannot share group 2 with the derotator. The
derotator therefore moved to group 3, beside the input FIFO that feeds it.

=====  =====================================================  ========  =========
group  units                                                  before    run 5
=====  =====================================================  ========  =========
0      host domain, control, equalizer, output FIFO write,    24.1%     28.2%
       register core side
1      cross-correlator, CORDIC, FFT, core reset              15.4%     25.2%
2      autocorrelator, capture                                20.4%     23.5%
3      ADC domain, input FIFO read, derotator                 40.2%     23.1%
=====  =====================================================  ========  =========

The *before* column was counted on the netlist with the derotator stand-in.
Run 5 has 9,078 scan flip-flops, and every group is within the 30% limit.
The chains are not within 2% of each other, and ``check_floorplan`` fails on
this::

   FAIL chain lengths 1049 to 1282 within 2% (18.17%)

Two chains go in each group, so equal chains need groups that are equal to
within 2%, which whole units cannot give. The scan stitch stage therefore
balances the groups at flip-flop level after global placement
(``flow/group_balance.tcl``). It walks the boundaries from group 0 to group
3 and at each one moves the difference to a quarter of the scan flip-flops
across, by reconnecting clock pins from one core group's stagger net to its
neighbour's. It takes the movable flip-flops of the giving group that lie
nearest to any flip-flop of the receiving group. ADC and host flip-flops,
synchronizer stages, the reset controllers, the pulse synchronizer and
flip-flops behind a clock gate, inverter or delay cell never move. Every
core group clock is ``clk_core`` through one mux in ``func``, so function and
``func`` timing do not change.

Runs 9 to 11 (9,712 scan flip-flops) moved these counts:

=======================  ============  ===========
boundary                 unit          flip-flops
=======================  ============  ===========
group 0 to group 1       u_control     87
group 0 to group 1       u_equalizer   85
group 0 to group 1       u_regs        3
group 1 to group 2       u_cordic      18
group 1 to group 2       u_fft         105
group 1 to group 2       u_xcorr       317
group 2 to group 3       u_autocorr    172
group 2 to group 3       u_capture     84
=======================  ============  ===========

==============  ========================  ==================
scan groups     before                    after
==============  ========================  ==================
groups 0 to 3   2603, 2693, 2244, 2172    2428 each
chains          1085 to 1345 (run 7)      1214 each (0.00%)
==============  ========================  ==================

``check_floorplan`` passes the chain and group checks on runs 9 to 11::

   PASS chain lengths 1214 to 1214 within 2% (0.00%)
   PASS group 0 clocks 25.0% of the scan flip-flops, at most 30%

The moved flip-flops lie at the data-flow boundary by position only. Their
paths from the group they left now run against the stagger order in shift
mode, in addition to these backward paths of whole units: the coarse and
fine offsets into the derotator (from groups 2 and 1), the replay samples
from control (group 0) into the derotator, the CORDIC results into the
autocorrelator (group 1 to 2), and the control outputs into groups 1 to 3.
Shift-mode hold was not analysed on these runs.

Buffering
---------

In run 6, ``repair_design`` met the Liberty fanout limit of 8 with chains of
``sg13g2_buf_1``, each buffer driving the next one and a few loads. Barring
``sg13g2_buf_1`` and ``sg13g2_buf_2`` alone did not help: the resizer then
took ``sg13g2_dlygate4sd3_1`` as its buffer and built the same chains at 1.0
to 1.7 ns a stage (worst slack -18.35 ns after ``repair_design``, against
-8.02 ns with the weak buffers allowed, on the run 6 placement). The
``-buffer_gain`` option is deprecated in this OpenROAD and stopped
``repair_design`` with EST-0104.

The repair stage now builds its own fanout trees first
(``flow/fanout_trees.tcl``). Each net over the limit, except clock, tie and
port nets, has its loads split by position into clusters of at most 8, each
driven by an ``sg13g2_buf_4`` at its centre, and the buffers are clustered
again under ``sg13g2_buf_8`` until the driver has 8 loads or fewer. On run 9
this built trees on 1,313 nets with 6,354 buffers, at most 4 levels deep.
``repair_design`` then runs with the two weakest buffers and the delay cells
barred, to a slew of 1.0 ns instead of the Liberty default of 2.5 ns. At
the default, a one-load ``sg13g2_nand3_1`` on the equalizer's worst path
drove 840 um of wire at 1.75 ns (run 10). ``repair_timing`` now works on every
failing endpoint. The core reset to its farthest recovery pin went from nine
buffers and 6.76 ns to three tree levels and 3.31 ns.

=================================  ==========  ==========
run 6 placement, a5b04fa netlist   run 6       run 8
=================================  ==========  ==========
worst slack after repair_design    -7.25 ns    -6.34 ns
worst slack after repair_timing    -2.67 ns    -2.28 ns
placed worst slack                 -2.64 ns    -2.25 ns
placed total negative slack        -978 ns     -309 ns
u_capture worst slack              -0.94 ns    +1.11 ns
u_regs worst slack (reset)         -0.12 ns    +3.85 ns
=================================  ==========  ==========

The u_capture and u_regs figures of run 6 are those of run 5, the last run
with a unit report split into logic and buffers. In run 8 every failing
unit's worst path has 1 to 4 buffers and 0.4 to 1.0 ns of buffer delay, so
what is left there is logic depth of the a5b04fa RTL (26 to 55 cells).

=================================  ==========  ==========  ==========  ==========
pipelined RTL                      run 7       run 9       run 10      run 11
=================================  ==========  ==========  ==========  ==========
worst slack after repair_design    -6.25 ns    -3.92 ns    -3.92 ns    -2.59 ns
worst slack after repair_timing    -1.61 ns    -1.13 ns    -0.95 ns    0.00 ns
placed worst slack                 -1.56 ns    -1.12 ns    -0.95 ns    +0.007 ns
placed total negative slack        -262 ns     -31 ns      -8.7 ns     0.0 ns
repair stage                       386 s       190 s       204 s       224 s
buffers (buf_4, buf_8, buf_16)     not read    5976, 704,  5988, 737,  6170, 1212,
                                               31          33          166
=================================  ==========  ==========  ==========  ==========

Adder mapping
-------------

Synthesis maps adders as Kogge-Stone trees and multipliers as Booth arrays.
Yosys's ``synth`` ran its generic ABC pass on the mapped prefix trees before
the flow's own delay mapping, and that pass remapped them for area. Synthesis
now runs ``synth -noabc`` after the Kogge-Stone map. The effect was measured
on a registered 32-bit adder and on the chip netlist (logic depth in cells
to each flip-flop input, buffers not counted):

===================================  =============  ==============
measure                              generic ABC    ``-noabc``
===================================  =============  ==============
32-bit adder, slack at 7.30 ns       4.04 ns        5.61 ns
32-bit adder, cells                  375            552
chip, deepest flip-flop input        56 cells       45 cells
chip, flip-flop inputs over 30       367            128
chip, logic cells at synthesis       51,254         55,736
chip, logic area at synthesis        473,687 um²    510,350 um²
===================================  =============  ==============

Ripple adders gave 2.20 ns of slack on the same 32-bit adder. Runs 7 and 9
differ in this mapping and in the placement scripts, so the placed gain of
the mapping alone was not measured.

SRAM data registers
-------------------

After global placement the scan stitch stage finds each macro's data
registers by query, as the flip-flops whose D pin is on an ``A_DOUT`` or
``B_DOUT`` net (480 on the nine macros). It places them in rows just outside
the macro halo on the pin edge, in the order of their pins, legalizes the
whole design and fixes the registers (FIRM), so later legalization moves the
cells around them. Distances are Manhattan, from the register's centre to
the centre of its pin:

===========================  ========  =========  ===============
registers                    mean      worst      over 100 um
===========================  ========  =========  ===============
run 6 placement, global      214.3 um  769.3 um   379 of 480
run 9 placement, global      210.7 um  548.0 um   399 of 480
run 11, detailed placement   15.5 um   21.3 um    0 of 480
===========================  ========  =========  ===============

The SRAM read paths have +1.35 ns in run 11 (``u_cap1`` ``A_DOUT[16]`` to
``rdata[16]``).

Utilization
-----------

Utilization is counted as the plan defines it, standard cells without fill
and macros over the core less the keep-out. The placed area already holds
the buffers of the repair stage, so ``check_floorplan`` now projects only
the clock tree, which is still to come. The assumption is one
``sg13g2_buf_8`` (23.6 um²) for every seven clock sinks (flip-flops,
latches, clock gates and macro clock pins), which a tree of fanout 8 needs
over all its levels. Hold repair, the SRAM input delay cells and any later
timing repair are not in the projection. The core is sized in the floorplan
stage from the synthesized area with the 1.20 repair growth, so the larger
``-noabc`` netlist gave a 1,935.36 um core and a 2,646.00 um die in runs 9 to
11.

========  ======================  =======================  ==============
run       placed                  projected                check
========  ======================  =======================  ==============
6         49.4%                   56.3% (area × 1.20)      FAIL
7         48.6%                   55.5% (area × 1.20)      pass
11        50.4%                   51.3% (9,910 sinks,      pass
                                  1,416 buffers,
                                  33,399 um²)
========  ======================  =======================  ==============

Placed timing
-------------

Run 11 meets setup at placement with +0.007 ns and no failing endpoint, so
no unit is now short of the -0.37 ns goal. The worst path of each unit is in
``timing_by_unit.txt``. The closest units take 4.9 to 5.8 ns of logic in 22
to 28 cells, more than the 4.5 ns a stage is budgeted for, and pass only
because the buffers on them are few:

=============  ========  ========  =====  ==========  ============================================================
unit           slack ns  logic ns  cells  buffers ns  worst path
=============  ========  ========  =====  ==========  ============================================================
u_equalizer    +0.007    5.13      22     0.59        ``u_cmul.im[20]`` to ``u_loop.theta[18]``
u_derotator    +0.033    5.09      26     1.10        ``u_sincos.fraction_1[1]`` to ``u_sincos.sin_slope_2[8]``
u_autocorr     +0.040    5.18      25     0.98        ``u_multiply_a.operand_b[8]`` to ``u_multiply_a.partial_high[17]``
u_fft          +0.050    5.44      28     0.50        ``pair_copy[0]`` to ``access_data[2][61]``
u_cordic       +0.089    5.84      26     0.00        ``x[16]`` to ``y[23]``
u_xcorr        +0.126    4.93      27     1.07        ``fine_step[1]`` to ``u_multiply.high_low[10]``
=============  ========  ========  =====  ==========  ============================================================

The margin is gone once the clock tree and its skew come in, so these six
paths are the first to need another pipeline stage in the RTL. In run 9 the
equalizer failed by 1.12 ns from ``count[0]`` to ``est0_wdata[1]`` (34 cells,
6.27 ns of logic including the 1.75 ns of the unbuffered long wire), and in
run 10 by 0.95 ns on the same path. The 1.0 ns repair slew fixed the wire,
but the path still holds 34 cells.

Hold at the slow corner with ideal clocks is -0.69 ns in runs 9 to 11, and
was not repaired.

Sign-off, early
---------------

``signoff run signoff/acq_chip.toml -j 3 --early`` was run on the placed
databases of runs 9 and 11 from the clean export. Both gave the same
verdict::

   PASS  exceptions   3 of 3 items passed
   PASS  sdc          34 of 34 items passed
   PASS  constrained  26 of 26 items passed
   SIGNOFF PARTIAL acq_chip (not signed off): 3 passed; not applicable: lock, placement

An early run judges only these items, so every other check (bench,
equivalence, crossings, slack, routing, DRC and the rest) was not run.

Clock muxes in func
-------------------

On the run 2 netlist every flip-flop clock pin carries exactly one clock in
``func``: the ADC flip-flops only ``clk_adc`` and the host flip-flops only
``clk_host``. The case value on ``test_mode`` reaches the select pins of the
domain muxes through the input pad, whose Liberty function passes it, so the
functional constraints were left unchanged.

Unconstrained endpoints
-----------------------

``check_setup`` lists four endpoints as unconstrained on the placed design,
the first stages that synchronize ``host_stop``, ``spi_csn``, ``spi_mosi``
and ``spi_sck``. Their inputs are bounded by ``set_max_delay``, and the flow
accepts an endpoint when a timed path reaches it, so these four pass.

Not run
-------

Global routing, clock tree synthesis, hold repair, shift-mode timing and the
full sign-off were not run on these databases. The logic and buffer split of
runs 5 and 6 was read with a scratch script. From run 8 on, the detailed
placement stage writes it into its unit report. The adder and logic depth
figures of the synthesis comparison were read with scratch scripts outside
the flow.

Run 13: the landing checks at 12 taps
-------------------------------------

Run 13 is ``bash .ci/run`` on a clean clone of 3b990ab, which set
``CORR_TAPS`` to 12, with an empty ``HOME``. It took 1,812 s in all. The
function group passed (bench 16 of 16 items, mutants 2 of 2 in 527 s), the
flow reached detailed placement, the early sign-off passed sdc (34 of 34),
constrained (26 of 26) and exceptions (3 of 3), the floorplan check passed
every item and rejected its rotated-macro copy, and the four-state reset
check passed with its self-test failing the copy without reset. The placed
report gives::

   die 2646.00 um square, core 1935.36 um square
   standard cells 80245, area 1309088 um2, macros 498178 um2
   utilization 50.3% placed, 51.2% projected after the clock tree (33305 um2)
   SRAM data registers mean 15.5 um, worst 19.8 um, 0 of 480 over 100 um
   worst slack -0.274 ns, total negative slack -0.820 ns, worst hold slack -0.673 ns

The chains are 1,213 to 1,214 flip-flops long (0.08% apart) and each group
clocks 25.0% of the 9,710 scan flip-flops. Setup misses by 0.274 ns on five
endpoints, all in the equalizer (``count[2]`` to ``est0_wdata[9]``, 38
cells, 5.67 ns of logic), which is inside the -0.37 ns goal for placement
but still needs a pipeline stage in the equalizer before the clock tree. The
picture ``placed.png`` is from this run. Run 11 met setup on the same flow
at 16 taps, so the difference lies in the placement of the 12-tap netlist,
not in the flow.


Run 14: clock trees, hold repair and global routing
---------------------------------------------------

Run 14 builds the RTL frozen at 0e70aac in a clean worktree. Synthesis to
detailed placement ran at 5822527, whose placement stages differ from the
landing checks' only in the 0.30 ns setup margin of the repair stage. The
stages after placement were rerun as the fixes below landed, up to d2ea605
and the commits after it that touch only global routing. Threads were 6 up
to global routing and 12 or 13 after it. Placed, the worst path is one
cross-correlator fan-out (``best_m`` to ``operand_a``, -0.106 ns, 4
endpoints), every other unit has 0.28 to 0.44 ns.

*Clock trees.* The tree builder hung every clock gate and SRAM clock pin on
a leaf of its group tree. On run 13's placement the registers behind the
autocorrelator gate came 1.3 ns late and the SRAMs 1.3 ns early, and the
four core groups differed by 0.6 ns. ``flow/clock_balance.tcl`` now moves
each gate and SRAM clock pin along its tree, delays each SRAM pin to 0.5 ns
ahead of its group, and delays the early groups at their roots::

   group u_core.u_stagger_g2_core.u_select mean latency 3.605 ns over 860 registers
   group u_core.u_stagger_g3_core.u_select mean latency 3.475 ns over 1302 registers
   group u_core.u_stagger_g1_core.u_select mean latency 3.863 ns over 1259 registers
   group u_core.u_stagger_g0_core.u_select mean latency 4.073 ns over 1876 registers
   clock balance round 1: 18 pins moved, 53 delay buffers
   group u_core.u_stagger_g2_core.u_select: 4 delay buffers, 0.293 ns before the latest group

The registers inside one group tree still spread over 0.8 to 1.0 ns at the
slow corner, more than one stagger step.

*Hold in three modes.* Repairing hold in shift mode after the functional
repair took functional setup from -0.171 to -2.598 ns (297 failing
endpoints, TNS -391 ns, analysis of ``8_4_capture_hold.odb`` with placement
parasitics). The shift repair had put seven delay cells on the control
path from ``u_control.fine_ref`` (group 0) to
``u_derotator.u_replay_jump.remaining`` (group 3). The functional recheck
(stage 8.5) removed the 77 test-mode cells on failing functional paths and
repaired again:

=============================  =============  ============  ==========  ==========
stage                          func setup     func hold     shift hold  cells added
                               slow, ns       fast, ns      slow, ns
=============================  =============  ============  ==========  ==========
clock trees                    -0.275         -0.357        not read    65 delay
functional repair              -0.171         +0.079        -1.736      50 hold
shift hold repair              -2.598         +0.079        +0.090      1,186 delay
functional recheck             -0.137         +0.080        not read    77 removed
=============================  =============  ============  ==========  ==========

Shift-mode hold after the recheck is not known until sign-off; the
endpoints whose cells were removed will miss.

*Global routing.* With reserves of 0.65 on Metal2 and 0.5 on Metal3, 550
gcells beside the SRAM pin edges stayed one or two tracks over after 25
extra passes, at 40 s a pass. At 0.50 and 0.35 and 20 passes, 46 remained.
The 2,744 antenna diodes that the first version placed at the SRAM pins
were dropped. Functional setup read -3.84 ns with global-route parasitics.
A probe of the same database without extra passes read -0.50 ns, and one
with 20 passes -5.09 ns::

   u_core.u_fft.u_fft2.rdata[26]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   cap 0.23  delay 1.12
   _143856_/Y (sg13g2_a221oi_1)                                  cap 0.24  delay 4.13
   _193242_/Y (sg13g2_nand3_1)                                   cap 0.22  delay 2.22

These are nets of about 1.5 mm between the FFT and equalizer SRAMs on
single-strength gates. The global-route stage now repairs slew,
capacitance, setup and functional hold with routed parasitics and reroutes
the changed nets. Its figures, detailed routing and the sign-off follow
below where they were reached.

Run 15: the landing checks
--------------------------

Run 15 is ``bash .ci/run`` on a clean clone of d2ea605 with an empty
``HOME``, on three cores. Every check passed in 2,331 s: the function group
(lock, design, bench 17 of 17, coverage 4 of 4, mutants 2 of 2 in 909 s),
the flow through detailed placement with the same figures as run 14
(-0.106 ns, 80,781 cells), the early sign-off (sdc 34 of 34, constrained 26
of 26, exceptions 3 of 3), the floorplan check and its rotated-macro copy,
and the four-state reset check with its self-test.


Run 16: global routing bounded, detailed routing, first GDS
------------------------------------------------------------

Run 16 takes run 14's database after the functional recheck (stage 8.5,
built from the frozen RTL with the flow of d2ea605, whose stages up to 8.5
equal b9720f3's) through global routing at 82ac119 (12 threads) and
detailed routing at ebcb854 (10 threads). Timing is ``func`` at both
corners with global-route parasitics, read in the stage log or by a scratch
script on the stage's database.

*Congestion passes against detours.* Every probe started from the same
database and reserves (0.50 on Metal2, 0.35 on Metal3, 0.15 above) unless
the row says otherwise. Overflow is the router's total at its end:

===================================  ==========  ============  ==============  ========
global route                         overflow    setup slow    hold slow/fast  run time
===================================  ==========  ============  ==============  ========
no extra passes                      8,069       -0.518        -0.048/-0.004   8 s
5 passes                             433         -1.702        -0.030/-0.129   66 s
10 passes (kept)                     56          -2.704        -0.293/-0.262   212 s
20 passes (run 14)                   46          -3.838        -0.283/-0.637   443 s
20 passes, 30% critical nets         43          -4.250        -0.262/-0.403   540 s
20 passes, reserves 0.30/0.20/0.10   26          -5.015        -0.251/-0.467   543 s
CUGR router                          2,320 wire  -3.238        -0.461/-0.392   14 s
===================================  ==========  ============  ==============  ========

Each extra pass moves more nets onto detours round the column of six
64x64 SRAMs. On the kept database the worst nets on failing paths are
short nets that enter the channel between fft0 and fft1 from logic north
of fft1, for example::

   _074089_  u_fft1 A_ADDR[3] (1326,1081) from _160691_/Y (1321,1170)   HPWL 93 um    guides 2,059 um, via x = 842
   _039524_  wire34103/A (1495,1060) from _125228_/Y (1488,1196)         HPWL 143 um   guides 2,009 um, via x = 1,980
   _106088_  _193439_/A (1303,633) from _193434_/Y (1293,838)            HPWL 215 um   guides 1,462 um

The SRAMs block Metal1 to Metal3 over their whole area and most of Metal4,
so such a net can cross fft1 only on TopMetal1 or the Metal4 gaps, and the
router takes it round the column's end instead (guide lengths summed over
the guide boxes of every layer; HPWL from the pins).

*Stage figures.* The stage routes with 10 passes (56 gcells over, -2.704
ns), repairs slew and capacitance with routed parasitics (70 buffers),
legalizes and routes again in full (74 gcells over)::

   slack after repair, routed again
     func    slow  setup   -2.895  hold   -0.305
     func    fast  setup    2.303  hold   -0.243

On that database 450 endpoints miss setup at the slow corner (TNS -192 ns),
32 miss hold at the slow and 97 at the fast corner. Shift and capture give
the same figures, since the scan flop's hold arcs do not depend on
``scan_en``: hold -0.927 ns slow (207 endpoints, TNS -91.7 ns) and -0.415 ns
fast (258 endpoints, TNS -42.1 ns). These are the backward paths between
groups whose 77 test-mode cells the functional recheck removed, and paths
that the detours lengthened on the clock side.

*Repair with routed parasitics, not kept.* Setup repair with the routed
estimate rerouted each changed net and made no progress past its first pass
in 8 minutes, and the incremental router did not finish 85 slew buffers in
20 minutes. Writing the routed parasitics out as SPEF and reading them back
as annotations let the repair run at placement speed: setup -2.811 to
-1.120 ns (189 buffers, 165 cells resized) and hold to +0.121/+0.080 ns (78
buffers), 20 minutes for the stage. Routed again in full, the repaired
design read -2.782 ns setup and -0.083/-0.094 ns hold, because the new nets
took the same detours. The stage was not kept; the script is not committed.

*Detailed routing.* The router ran on 14 threads with passes bounded at 9
(counted from 0), with fill cells placed first and no antenna round. It
took 41 minutes and ended with 473 violations, all between fft0 and fft1
and over fft1 (y 1,000 to 1,200 um), where the detoured nets enter the
channel, and no unrouted net::

   [INFO DRT-0199]   Number of violations = 473.
   violation types: 276 Short, 192 Metal Spacing, 5 Cut Spacing
   [INFO ANT-0002] Found 323 net violations.
   unrouted nets 0

A first router run bounded at 40 passes (12 threads) stood at 473
violations after pass 9 (33 minutes) and spent over 30 minutes on pass 10
alone; it was stopped.

*Final database and GDS.* Extraction with the kit's rules (one nominal
corner) gave, in the final stage's log::

   slack routed, extracted
     func    slow  setup   -3.531  hold   -0.224
     func    fast  setup    2.465  hold   -0.160

The GDS stage streamed 654,144 vias of 36 types and 39 port labels, drew
the kit's seal ring to the 2,646 um die and filled every layer in 13.5
minutes. The picture ``routed.png`` is from this run.

*Sign-off in parts.* The sign-off command ran on that layout at 7c53f49 in
five parts with ``--only``, each in a folder of its own, beside the
function group run on the same commit (``build/signoff/run16_*``). None is
a sign-off run, and nothing was written to ``runs/signoff.csv``.

==========================  ======  =====================================================
check                       result  figure
==========================  ======  =====================================================
lock, design, bench         pass    bench 17 of 17; symbol_cycles 727, freeze_cycles 18
coverage, mutants           pass    4 of 4 and 2 of 2 items (mutants 848 s)
size, equiv, crossings      pass    equivalence with ``scan_en`` and ``test_mode`` low
gatesim, goals              pass    every bench run on the synthesized and the final
                                    netlist from three random starts and all ones
structure                   fail    ``clone_1_u_core.u_host_clock_mux.u_mux`` A1 undriven
placement, macros, grid     pass    86,855 cells, 1.498 mm², 53.3% by the check's count
routing                     fail    504 rule violations and 96 shorts, supply straps
                                    against signal wires on Metal4 to TopMetal1 between
                                    fft0 and fft1 and over fft1
antenna                     fail    323 nets, worst ratio 533 of 200 (Metal2)
power                       pass    ``frames`` 120.9 mW (clock 63.6 mW), ``shift``
                                    48.9 mW at 25 MHz
ir                          fail    ``frames`` 1.747% (21 mV) on VDD at (914, 1122) um;
                                    ``shift`` 0.661% (7.9 mV), passes
corners, parasitics         pass    nominal extraction rules scaled by 1.12 and 0.88
slack                       fail    func setup -4.339 ns slow (279 endpoints, TNS
                                    -246.9 ns); func hold -0.160 slow, -0.101 typical,
                                    -0.101 fast (3, 3, 12 endpoints); shift and capture
                                    hold -0.735 slow, -0.467 typical, -0.354 fast (187,
                                    194, 234 endpoints)
electrical                  fail    103 pins over slew at slow (fft1 ``A_ADDR[0]``
                                    6.3 ns), 30 over capacitance, 2 over fanout
clocks                      fail    clk_adc port skew 1.107 ns (0.75); clk_core in shift
                                    and capture 1.619 ns (1.2); 15 clock pins over 150 ps
                                    at typical (``host_valid`` 536 ps)
sdc                         fail    port budgets on the built tree: ADC inputs 3.43 to
                                    8.03 ns against the pin edge (at most 1.0, at least
                                    5.6), outputs likewise
constrained, exceptions     pass    26 of 26, 3 of 3
rtl                         fail    968 of 9,729 registers and 1 macro input not shown
                                    equal to the RTL; 215 RTL and 144 netlist registers
                                    have no partner after synthesis
==========================  ======  =====================================================

The worst setup path is the one of run 14's probe: ``u_fft2.rdata[26]`` to
``u_equalizer.est0_wdata[19]``. The func hold misses are at the est0 SRAM's
data inputs (slow) and the SPI shift register into ``frame_config_reg``
(fast); the test-mode hold misses start at control outputs (``nco_clear``,
``fine_set``) in group 0 and end in the derotator in group 3, the backward
paths whose cells the functional recheck removed.

*Own checks on the routed database.* The scan shift simulation flushed
chains 0 to 6 with their listed lengths; chain 7 measured 1,221 of 1,222
flops (125 of 257 cycles wrong), as the test note foresaw for the link
behind its falling-edge ADC capture registers, so the broken-chain copy
failed on chains 3 and 7 and the self-test failed. The floorplan check
first stopped with a script error at its signal-wire item, which called a
wire method that this OpenROAD does not have; with the routed shapes read
through the wire's path iterator it passed every item on the routed
database: utilization 55.5% against 53%, no cell, signal wire or supply
shape below TopMetal1 in the keep-out, pad sides, macro orientations,
8 chains of 1,222 to 1,223 flops holding all 9,777 scan flops, 25.0% per
group. Its failure case (the rotated macro) was not rerun on the routed
database, and no bad input has exercised the signal-wire item.

DRC and LVS ran in a part of their own (``--only drc,lvs``, and a second
``--only lvs``) and had not ended after 50 minutes, when this record was
written; the density deck alone took 1,557 s. Neither is judged.

Run 17: the landing checks
--------------------------

Run 17 is ``bash .ci/run`` on a clean clone of 5149db5, with an empty
``HOME`` and ``FLOW_CPUS=0-5``. Every check passed, ``make test`` in
2,062 s: the function group (bench 17 of 17, coverage 4 of 4, mutants 2 of
2 in 512 s), the flow through detailed placement, the early sign-off (sdc
34 of 34, constrained 26 of 26, exceptions 3 of 3), the floorplan check and
its failure copy (the turned macro and the Metal2 wire in the keep-out both
rejected), and the four-state reset check with its self-test.

Run 18: stacked SRAM column, pin-timed ports, routed
-----------------------------------------------------

Run 18 rebuilds from the frozen synthesis with the changed floorplan and
the fixes that run 16's sign-off called for: the six 64x64 SRAMs stacked
with their pins facing north into bands of their own (finding L1), pad
ports timed against the clock pad's edge as the port limits require, the
clock inverter ahead of the falling-edge ADC flops split into strong
inverters of seven loads at most, setup repair kept off the clock muxes,
diodes at every SRAM input and every gate an SRAM drives (1,060), and
antenna repair on the global routes. The stages up to the functional
recheck ran at 8 threads, global routing at 8 and detailed routing at 11.
Every script is that of 74ea286, except that the final stage also renames
the two nets that share a name with an instance (commit after 74ea286).

*Placement and trees.* Placed timing was +0.249 ns with no failing
endpoint (80,988 cells, 1.323 mm², 50.6%). With pin timing the shift-mode
scan inputs need about 4.7 ns of hold delay at the slow corner, which the
test-mode stage added (-4.728 to +0.097 ns). After the functional recheck
setup read -0.709 ns at slow, of which -0.72 ns is ``spi_miso``, the only
port that misses its budget: ``clk_host`` reaches the register 5.78 ns after
its pad (mean 5.52 ns), because the host clock mux sits at (1,690,
1,185) um, 2.2 mm from the clock pad, and the output pad takes 3.75 ns into
5 pF. The internal paths missed by at most 0.19 ns.

*Global routing.* Probes from the stage's own database (10 passes each)::

   adjustment on Metal5, TopMetal1, TopMetal2   overflow   setup slow
   0.15 (as run 16)                             12         -5.23 ns
   0.0                                          0          -2.71 ns
   0.0, TopMetal1 tracks at 3.28 um             0          -5.47 ns

With 0.15, nets between neighbouring bands went round the column (net
``_005692_``, 110 um between its pins, got 1,238 um of guides to x =
1,879 um). Without the reduction they crossed the macro on TopMetal1, so
the stage was built that way. It then repaired slew, setup and hold
against the routed parasitics read back from SPEF (-2.327 to -0.746 ns,
666 buffers, 95 hold buffers) and routed in full a third time, which read
-3.243 ns because the new routes differ. Part of the setup repair is
chains of ``sg13g2_buf_2`` on one net: 25 of them add 2.7 ns to the path
into ``est0_wdata[20]`` in a probe routing of the stage's database. Antenna repair went from 235 nets to 0 (300 jumpers, 43
diodes).

*Detailed routing.* Passes 0 to 9 took 87 minutes and stalled near 3,000
violations from pass 4 on (25,054, 8,712, 7,086, 3,155, 3,058, 3,044,
3,007, 2,993, 2,979, 2,972). Every violation lies over fft0, fft1, fft3 or
est1::

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1 To..l2
   Cut Spacing          0      0      0     41      0      0      0      0
   Metal Spacing        1      0    267      0    108      0    732     15
   Short                7      1   1240      0    128      3    427      2

The flow's TopMetal1 tracks are 2.28 um apart while the layer's pitch is
3.28 um, so the global router counted 44% more TopMetal1 capacity over
the macros than exists. The third probe, with tracks at the true pitch,
detours again. The stacked column therefore leaves too many nets that
must cross a macro north to south, since the placer spreads FFT,
equalizer and autocorrelator logic through the bands (finding F1 of the
review of the changed floorplan). The router's antenna check found 137
nets, and no net is unrouted.

*Final stage.* Extracted timing at ``func``::

   slack routed, extracted
     func    slow  setup   -3.748  hold   -0.079
     func    fast  setup    2.349  hold   -0.009

What failed or did not run: the ECO stage on the routed database was not
part of this run, and the hand-off views were not rewritten.
