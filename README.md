# acq_chip

acq_chip is a two-antenna 802.11p/802.11bd acquisition and carrier-tracking
receiver in the IHP SG13G2 PDK. It takes both antennas' 12-bit I/Q samples
from a V2X transceiver on a 40 MHz DDR bus, detects each burst on its short
training and freezes the transceiver gain, sets symbol timing and removes the
carrier offset from the long training, transforms every symbol with a shared
64-point FFT, equalizes it with least-squares channel estimates, a pilot
phase loop and maximum-ratio combining, and streams equalized subcarriers
with channel-state weights to the host on an 8-bit, 50 MHz port. The core
runs at 137 MHz (7.30 ns). The chip has nine SRAM macros and 53 pads, and is
taken from SystemVerilog to layout by the project's own Yosys and OpenROAD
Tcl flow under make.

![routed acq_chip](runs/routed.png)

The picture is the routed design of run 37 on the outline fixed at RTL
freeze (die 2,706.48 um, 7.325 mm2), with the macros placed from the data
flow: the FFT banks in two rows on the south edge, the estimate banks facing
each other across the equalizer, the capture memories on the west edge
100 um clear of both estimate banks, every SRAM input driven from its pin.
The design is **not signed off**. Release 1.0 (see the release notes) was
cut from run 25. Run 37 is the newest full sign-off: run 35's placement and
clock trees with the tester's scan input window after the port clocks, the
port clock trim and the ECO's clock repeaters, clock delays and path mends.

## Targets and measured figures

Run 37 is `make signoff` in a clean clone (build folder under
`/var/cache`) with `FLOW_CPUS=8-14 FLOW_THREADS=7 SIGNOFF_CORES=7`.
Synthesis, floorplan and global placement ran at 3cfcfb4 (run 35), repair,
detailed placement and the clock trees are run 35's (the stitch of run 37
gave the same database), the stages from the clock tree repair to detailed
routing ran at 2e9120a (run 36), and the ECO, the final database, the views
and the sign-off at ce1bf8f. Its sign-off report is `build/signoff/full`,
with the shift workload in `build/signoff/shift` and the project's scripts
in `build/make.log`; the Sign-off results page gives the figures by mode
and corner. Its verdict:

    SIGNOFF FAIL acq_chip-frames (not signed off): 24 passed; failed:
    antenna, slack, clocks; open: electrical; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The run was made with the pending list of run 35, so the antenna, clock and
functional setup items that now pass fail on its stale rows ("nothing fails
under the pending row"). `signoff/pending` now holds exactly run 37's
failing items: with it, `signoff run --only
parasitics,slack,clocks,electrical,antenna` on run 37's database ends
`SIGNOFF PARTIAL ... 3 passed; open: slack, electrical`.

The project's own scripts passed on run 37 (scan shift simulation, stagger
check at slow and fast, scan enable check at slow and fast, four-state
reset check, each with its failing copy), except the floorplan check's
utilization, which it reports as open under its pending row. Run 35 (the
previous layout) and run 27 (one delay cell a stagger step) are given where
they show what changed.

| target | required | measured, run 37 | run 35 | run 27 |
|---|---|---|---|---|
| core clock, setup at the slow corner | 7.30 ns, WNS not negative at sign-off | passes at every corner (the worst paths end at the chain tail latches, which borrow time); the flow's own extraction after the ECO read -0.075 ns, global route -1.451 ns | -0.268 ns (4, ADC data pins) | +0.199 ns |
| hold in `func` | not negative at every corner | passes: +0.135 slow, +0.159 typical, +0.092 fast | passes | passes |
| hold in `shift` and `capture` | not negative at every corner | **fails**: -1.323 ns slow (5 endpoints), -0.873 ns typical (7), -0.648 ns fast (10); single-cycle paths from `u_control.enabled` (group 2) into `u_control.state` (group 3) and a few into `acq_derotator`, whose ECO delay cells the functional setup check took out again | -1.150 ns (12), fast -0.642 ns (19) | -0.566 ns (9), fast -0.319 ns (12) |
| slew, capacitance, fanout | Liberty and SDC limits | **fails**: 1 capture-memory data input over slew at slow (`u_cap1` `A_DIN[3]` 0.630 ns, limit 0.595) and 2 capture-memory outputs over capacitance (`A_DOUT[3]` 75.3 fF, limit 64) | 3 and 5 pins | 1 slew and 1 capacitance pin over |
| clocks | port skew and clock slew within the specification's limits | passes: clk_core port skew in shift and capture within 1.2 ns at every corner, clk_adc `func` port skew within 0.75 ns, clock slew within 150 ps at typical | 1.356 ns, 161.8 ps | 2.235 ns, clk_adc 0.725 ns |
| routing | no violation, every net routed | passes | passes | passes |
| antennas | no violation | passes | 1 net (ratio 224.2) | 1 net |
| DRC | no marker | passes: every rule of the kit's deck and every density rule (the bond pads' Pad.fR markers against the kit's I/O cells are noted and not counted by the sign-off) | passes | passes |
| LVS | clean | passes | passes | passes |
| static IR drop per rail | 1.6% at each workload's power | passes: `frames` 0.86% on VDD (10.3 mV) and 0.82% on VSS, `shift` 0.32% on VDD (3.83 mV) | 0.86%, 0.32% | 0.773%, 0.304% |
| power | reported | 115.5 mW in `frames`, 48.3 mW in `shift` at 25 MHz (typical) | 115.6, 48.3 mW | 101.6, 45.2 mW |
| die and utilization | square, 53% core utilization, die 7.17 to 7.47 mm2 | die 2,706.48 um square (7.325 mm2), core 1,995.84 um; **misses** utilization: 56.04% on the routed database by the specification's count (floorplan check, open in `signoff/pending`) | 56.06% | 53.1% |
| keep-out, pad sides, macro orientation, routing layers, chains and groups | as the specification | every other item of the floorplan check passes on the routed database | passes | passes |
| standard cells | about 32,000 (size check: 1.5 x 64,000 in the locked limits) | 59,175 logic cells and 11,160 flip-flops at synthesis (run 35's netlist); size check passes | the same | 57,068 and 10,320 |
| SRAM macros, pads | 9, 53 | 9, 53 (35 signal, 5 VDD, 5 VSS, 4 IOVDD, 4 IOVSS) | the same | the same |
| scan chains | 8, within 2% | 1,388 to 1,389 flip-flops (0.07%) | the same | 1,283 to 1,284 |
| scan groups | each staggered shift edge clocks at most 30% of scan flops, windows from early-derated to late-derated arrival | passes at slow and fast: windows apart (smallest gap 0.186 ns slow, 0.052 ns fast), at most 25.0% per edge | passes (0.243, 0.038 ns) | fails (run 31) |
| scan enable timing | `scan_en` change 1.0 to 8.0 ns after the edge | passes: hold +1.480 ns slow, +1.074 ns fast; setup +5.217 ns slow | passes | passes |
| scan shift simulation | every chain flushed, a broken chain caught | all eight chains pass on the final netlist, and the broken-chain copy fails | passes | passes |
| cycles per symbol (`bench_symbol_cycles`) | at most 1,096 | 753 | 753 | 727 |
| gain freeze latency (`bench_freeze_cycles`) | at most 24 | 18 | 18 | 18 |
| chip bench, gate-level runs | every run passes | 17 of 17 on the RTL, and the 24 gate-level items on the synthesized and final netlists | passes | passes |
| coverage, mutants | 90% lines and branches; 85% of all and 70% in control | coverage passes; mutants 86.7% overall (26 of 30) and 70% in control (14 of 20, the bar), pass | 86.7%, 70% | pass |
| equivalence, `rtl`, structure, parasitics, corners, placement, macros, grid, constraints | pass | pass on the routed layout | pass | pass |
| crossings | every crossing listed | passes | fails (configuration) | passes |
| four-state reset check | no control output unknown after reset | passes, and its self-test catches the copy without reset | passes | passes |
| hand-off views | build and load | every view of run 37 loads back (`make views-check` on run 37's views folder) | passes | passes |

## RTL freeze

The RTL is frozen at commit `0e70aac`. At freeze the synthesized netlist
holds 55,390 logic cells and 9,827 flip-flops in 0.985 mm2 of standard
cells, and the nine SRAMs take 0.498 mm2 (run 14). The function group
(lock, design, bench, coverage and mutants) passed on it. After freeze an
RTL change needs a reason from a report, a review or a failing test.

The RTL changes after freeze, each with the failing test that is its
reason:

| change | commit | test that failed before and passes after |
|---|---|---|
| half-band decimator of 27 taps (19.9 dB of rejection and a DC gain of 0.92 against the Decimator section's 32 dB and 1) | 780bc5e | the model's decimator tests |
| pilot polarity and midamble schedule follow the full symbol count past 1,024 | 51c6c86 | `acq_frame_loop_tb +test=wrap`, `acq_control_kind_tb` |
| phase loop holds on a symbol whose pilots disagree with their expected signs (FRAME_CONFIG that applies after the NGV-LTF) | 51c6c86 | `acq_frame_loop_tb +test=late_config` |
| pair rule: the first peak's window must match the whole long-training period (false lock on the end of T1) | e76dd2c | `acq_tb +test=false_lock` |
| detection metric normalized by both windows, coarse offset summed from 32 samples after the plateau's start, plateau count restarted by a changed threshold or plateau | 3d04460 | `acq_tb +test=plateau_low`, `acq_tb +test=plateau_restart`, `acq_autocorr_tb` |
| fine offset from 5-bit codes and lag-64 products (phase error on the first symbols after the long training) | b6c19b1 | `acq_tb +test=fine_first`, `acq_xcorr_tb` |
| STATUS and the counters read their reset values while the core soft reset is held | 0c0f626 | `acq_status_reset_tb` |
| `spi_miso` takes bit 15 from the read data in the load cycle (SPI read at the minimum `spi_sck` timing) | 9faad97 | `acq_spi_edge_tb` |
| stagger step of three delay cells (the stagger check with the sign-off derates) | 89b459a | `make stagger-check` on run 31 |
| MAX_SYMBOLS compared with the full symbol count, so a limit lowered past 1,024 symbols ends the frame at the next boundary | d96dec5 | `acq_frame_loop_tb +test=max_symbols` |
| scan groups renumbered by unit against the data flow, the ADC input registers on a one-step clock of their own (`clk_port`), the host domain one step in, and port clocks for the chain head and tail latches (test-mode hold of 503 endpoints and clk_core port skew of 4.226 ns in run 33's sign-off) | 505d754, 34e0e1f | test-mode hold and clocks in run 34's sign-off |

The `acq_tb` runs above are built by `tests/unit/run_exact.sh` from the
chip testbench, because the sign-off bench takes at most 12 runs.

Driving every SRAM input from a register at its pin needed no RTL change:
the RTL already registers the write data, write enables and the estimate
and FIFO addresses, and the flow places those registers, and the single
gates in front of the FFT and capture addresses and the enables, at the
pins.

## Status

What is open, with run 37's figures (`signoff/pending` lists each item
under the sign-off item that misses):

* Shift and capture hold miss by 1.323 ns at slow and 0.648 ns at fast on
  three single-cycle paths inside `acq_control`, from `enabled` (group 2)
  into `state[0]` to `state[2]` (group 3). The other misses are at most
  0.065 ns at slow and 0.165 ns at fast, on 2 and 7 endpoints. The ECO's
  mending rounds found a pin with the functional setup slack for every
  missing endpoint and took test-mode hold to -0.182 ns in the flow's
  timing, but its final functional setup check took seven of their delay
  cells out again, the ones on the `enabled` paths among them, because
  cells placed in one round on different pins of one functional path
  together took more than its slack. Run 35 missed by 1.150 ns on 12
  endpoints.
* One write data pin of the capture memory `u_cap1` is over slew at slow
  (0.630 ns against 0.595), and two of its read data pins are over
  capacitance (75.3 fF against 64). The ECO's repair with a 20% margin
  did not reach them.
* Core utilization is 56.04% on the routed database against 53% within 3
  points (run 35: 56.06%).
* Functional setup, the clock port skew and slew, the antenna rule and the
  crossings pass. The stagger windows pass at both corners (smallest gap
  0.052 ns at fast), and so do the scan enable timing, the scan shift
  simulation and the four-state reset check.
* The control mutants pass at exactly the bar (14 of 20, 70%). Survivor
  108 is equivalent by a reading of the RTL.
* The landing checks passed on a clean clone of ec18296 with an empty environment in 1,724 s on twelve cores (`FLOW_CPUS=0-11 SIGNOFF_CORES=12`). The later commit af6baaf puts the stagger trim's buffer insertion in one procedure, in a stage after placement that the checks do not run.
* The design is about twice the planned 32,000 cells (see the
  specification). The 802.11bd clause numbers and the NGV pilot positions
  are open points in the specification.

## Tools

The project needs these tools on the path: the sign-off command `signoff`
(version 1.6d; its verdict is the project's sign-off, and only SIGNOFF PASS
counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, and Python 3 with numpy and pytest. The IHP SG13G2
PDK is read from `$PDK_ROOT/ihp-sg13g2` and the kit's platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`; no kit file is copied into the
repository.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks: model tests, the bit-exact and test-mode unit benches and the survivor check, the fill spacing test, the sign-off function group (lock, design, bench, mutants, coverage), the flow through detailed placement, the early constraint check on the placed database, the floorplan and scan check with its failure case, and the four-state reset check with its self-test |
| `make place` | synthesis, floorplan and pad ring, macros and keep-out, power grid, scan flops, global placement, scan stitching, repair and detailed placement, into `build/flow/` |
| `make route` | the flow on from placement: clock trees, repair in every mode, global and detailed routing, the ECO on the routed database, the final database |
| `make gds` | stream-out with the kit's cell layouts, seal ring and fill |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supply pins, SDC of each mode) in `build/flow/views/`; `make views-check` reads each back in a fresh session |
| `make pinout` | the bonding pin-out table of the Integration notes from the final database |
| `make signoff` | the views, the sign-off command in both workloads, and the project's own scripts (floorplan check, scan shift simulation, stagger window check, scan enable check, four-state reset check, each with its failing copy) |
| `make drift-long` | the 251-symbol drift run at 40 ppm on the RTL, outside CI |
| `make results RESULTS_RUN=n RESULTS_COMMIT=sha` | the results page `doc/results.rst` and its drop maps in `runs/` from the sign-off folders `build/signoff/full` and `build/signoff/shift` (`make results-fails` shows that it refuses a cut-short setup report) |

`build/` is the work folder; every result in it is rebuilt from committed
files. Each flow stage reruns only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `acq_chip` is the top with the pad ring, `acq_core` the logic below it |
| `tb/` | the chip-level self-checking testbench |
| `model/` | the frame generator and the reference model of the receiver |
| `tests/` | bench vectors (`cases/`, generated by `model/make_cases.py`), unit benches (`unit/`), the four-state reset check (`reset_x/`) and the scan shift simulation (`scan_shift/`) |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | one Yosys or OpenROAD script per stage, and `flow.mk` |
| `scripts/` | the floorplan and scan target check, the stagger window and scan enable checks, the pin-out and view checks, and the generator of the results page |
| `signoff/` | the sign-off configuration, its locked limits and the list of open items |
| `doc/` | specification, chip interface, unit interfaces, integration notes with the pin-out, design review, test plan, test note, scan chain format, sign-off results, release notes |
| `runs/` | run records, the placed picture and report excerpts |
