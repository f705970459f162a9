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

The picture is the routed design of run 25 on the outline fixed at RTL
freeze (die 2,706.48 um, 7.325 mm2), with the macros placed from the data
flow: the FFT banks in two rows on the south edge, the estimate banks facing
each other across the equalizer, the capture memories on the west edge
100 um clear of both estimate banks, every SRAM input driven from its pin.
The design is **not signed off**. Release 1.0 (see the release notes)
goes on from run 25's routed database with the misses listed below.

## Targets and measured figures

Run 25 is `make signoff` in a clean clone of the release candidate 3e90a61
(build folder under `/var/cache`, `FLOW_CPUS=0-9 FLOW_THREADS=10
SIGNOFF_CORES=10`). The make was held once and took in later commits on
the way, and every stage ran with the content that 3e90a61 gives it; the
run record says which commit each stage came from. Its sign-off report is
`build/signoff/full`, with the shift workload in `build/signoff/shift` and
the project's scripts in `build/make_signoff.log`; the Sign-off results page
gives the figures by mode and corner. Its verdict:

    SIGNOFF FAIL acq_chip-frames (not signed off): 21 passed; failed: routing,
    antenna, drc, lvs; open: slack, clocks, electrical

Routing, antennas, DRC and LVS failed only on the stale rows of run 23 in
`signoff/pending`; each of them passes. The release commit f2ac517 differs
from 3e90a61 only in those rows, and `signoff run signoff/acq_chip.toml
--release` on run 25's build at f2ac517 gives:

    SIGNOFF FAIL acq_chip-frames (not signed off): 26 passed; failed: slack,
    clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults Run 23 (2bfac43) is given where it shows
what changed.

| target | required | measured, run 25 | run 23 |
|---|---|---|---|
| core clock, setup at the slow corner | 7.30 ns, WNS not negative at sign-off | -0.438 ns, 73 of 21,227 endpoints, TNS -7.18 ns, worst `u_fft3.rdata[41]` to the combiner (`u_cmul`); the flow's own extraction read -0.055 ns; placed +0.283 ns, global route -0.716 ns | -1.571 ns, 131 endpoints |
| hold in `func` | not negative at every corner | passes at slow, typical and fast | passes |
| hold in `shift` and `capture` | not negative at every corner | -0.819 ns slow (22 endpoints), -0.526 ns typical (26), -0.397 ns fast (33), from `u_control.nco_clear` to `u_derotator` | -0.769 ns slow (138) |
| slew, capacitance, fanout | Liberty and SDC limits | 10 pins over slew at slow (worst `_171771_/Y` 3.54 ns against 2.51), 2 over capacitance in the test modes (`g_scan[1].u_scan_in_gate/X` 405 fF against 300), 1 clock buffer over fanout (16 against 8) | 73 slew, 37 capacitance |
| clocks | port skew and clock slew within the specification's limits | clk_core port skew in shift and capture 1.488 ns (1.2) at the ADC capture flops; 5 clock pins over 150 ps at typical (worst 172 ps) | 1.230 ns; 227 ps |
| routing | no violation, every net routed | passes (the detailed router ends with no violation) | 286 violations |
| antennas | no violation | passes | 1 net |
| DRC | no marker | passes: every rule of the kit's deck and every density rule (685 markers where bond pads meet their I/O cells lie inside the kit's pad cells and are not counted) | 2,065,923 markers (off-grid fill) |
| LVS | clean | passes | 5 shorts |
| static IR drop per rail | 1.6% at each workload's power | passes: `frames` 0.894% on VDD (10.7 mV) and 0.870% on VSS, `shift` 0.327% and 0.306% | passes, 0.932% |
| power | reported | 115.1 mW in `frames`, 48.4 mW in `shift` at 25 MHz (typical) | 116.0, 48.8 mW |
| die and utilization | square, 53% core utilization, die 7.17 to 7.47 mm2 | 2,706.48 um square (7.325 mm2), core 1,995.84 um; 48.9% placed, 53.8% routed by the specification's count | 53.9% routed |
| keep-out, pad sides, macro orientation, routing layers, chains and groups | as the specification | every item of the floorplan check passes on the routed database | passes |
| standard cells | about 32,000 (size check: 1.5 x 64,000 in the locked limits) | 57,068 logic cells and 10,320 flip-flops at synthesis; 83,539 placed; size check passes | 83,542 placed |
| SRAM macros, pads | 9, 53 | 9, 53 (35 signal, 5 VDD, 5 VSS, 4 IOVDD, 4 IOVSS) | the same |
| scan chains | 8, within 2% | 1,283 to 1,284 flip-flops (0.08%), 53 lockup latches | 49 latches |
| scan groups | each staggered shift edge clocks at most 30% of scan flops | slow: every group window apart, 25.0% per edge; fast: groups 0 to 3 overlap by up to 0.109 ns, one merged edge clocks 99.9% (stagger check fails at fast) | fails at both corners |
| scan enable timing | `scan_en` change 1.0 to 8.0 ns after the edge | setup passes by 11.9 ns; hold -0.485 ns on 2,207 pins at slow, passes at fast | -0.054 ns |
| scan shift simulation | every chain flushed, a broken chain caught | all eight chains pass on the final netlist, and the broken-chain copy fails | passes |
| cycles per symbol (`bench_symbol_cycles`) | at most 1,096 | 727 | 727 |
| gain freeze latency (`bench_freeze_cycles`) | at most 24 | 18 | 18 |
| chip bench, gate-level runs | every run passes | 17 of 17 on the RTL, and the gate-level runs on the synthesized and final netlists | passes |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 in control | pass | pass |
| equivalence, `rtl`, crossings, structure, parasitics, corners, placement, macros, grid, constraints | pass | pass on the routed layout | pass |
| four-state reset check | no control output unknown after reset | passes, and its self-test catches the copy without reset | passes |
| hand-off views | build and load | every view of `make views` loads back (views check on run 25) | passes |

## RTL freeze

The RTL is frozen at commit `0e70aac`. At freeze the synthesized netlist
holds 55,390 logic cells and 9,827 flip-flops in 0.985 mm2 of standard
cells, and the nine SRAMs take 0.498 mm2 (run 14). The function group
(lock, design, bench, coverage and mutants) passed on it. After freeze an
RTL change needs a reason from a report, a review or a failing test.

One RTL change came after freeze. The half-band decimator was redesigned
(commit 780bc5e), because its 15 taps gave 19.9 dB of rejection and a DC
gain of 0.92 against the 32 dB and the gain of exactly 1 that the
Decimator section of the specification derives. The 27 taps in units of
1/512 give 34.5 dB and a DC gain of 1. Synthesis grows by 1,723 logic
cells and 432 flip-flops to 57,068 and 10,320 (1.029 mm2). The function
group passes on it (run 23's sign-off). The bench's worst EVM rises in
several runs (`test=frames` 0.039 to 0.055, `test=residual` 0.069 to
0.133 against its bound of 0.160), from a common phase error of up to
0.06 rad on the first symbols after the long training. The reference
model shows no such rise, and the cause is not yet known.

Driving every SRAM input from a register at its pin needed no RTL change:
the RTL already registers the write data, write enables and the estimate
and FIFO addresses, and the flow places those registers, and the single
gates in front of the FFT and capture addresses and the enables, at the
pins.

## Status

What is open, with run 25's figures (`signoff/pending` lists each item):

* Setup misses by 0.438 ns at slow on 73 endpoints (run 23: 1.571 ns on
  131), mostly from the FFT's read registers to the combiner, which lies
  east of the equalizer channel (design review D10). The flow's own
  extraction after the ECO read -0.055 ns. Attempts: the data-flow
  floorplan with pin registers (runs 22 and 23), the removal of rebuffer
  chains (run 23), the capture memory gaps and the clock gates at their
  subtrees (run 25). A second ECO round gained 0.07 ns but its reroute
  ended with 11,607 router violations, so it is not in the flow.
* Shift and capture hold miss by 0.82 ns at slow on 22 endpoints from
  `acq_control` to `acq_derotator`. The ECO's delay cells at those
  endpoints cost functional setup and came out again. From 448251d the ECO
  puts them on the hold path's input pins that have functional setup
  slack (probe on run 25's database: -0.928 to -0.400 ns estimated).
* The scan groups' windows are apart at slow but overlap at fast by up to
  0.109 ns against a step of 0.26 ns, so one fast edge clocks 99.9% of the
  scan flops.
* Clock port skew in the test modes (1.488 ns against 1.2) at the ADC
  capture flops, and the slew of 5 clock pins at typical (172 ps against
  150).
* 10 pins over slew at slow, 2 over capacitance in the test modes and one
  clock buffer over fanout 8. The worst slew pins are FFT read-data
  multiplexers (`sg13g2_a221oi_1`) that drive a repeater 215 um away across
  est0's row; the clock buffer is the root of a gate's subtree that the
  tree builder gave 16 loads.
* `scan_en` hold misses by 0.485 ns on 2,207 pins at slow. The delay chain
  stopped at +0.319 ns with placement parasitics; from 4454af5 it is sized
  cell by cell to 1.2 ns.
* The verdict of run 25's `make signoff` also lists routing, antennas, DRC
  and LVS as failed, only because their rows of run 23 were still in
  `signoff/pending` ("nothing fails under the pending row"). Each passes,
  and the rows are gone.
* Run 26 (see the run record) showed what the next flow gives: scan enable
  hold passes at both corners, test-mode hold misses on 4 endpoints
  (-0.383 ns), clock slew passes, and the fast stagger windows overlap by
  0.039 ns, but setup is -1.187 ns and the test-mode port skew 2.247 ns, so
  its trees are not the release's.
* The landing checks passed on a clean clone of 35aac35 with an empty
  environment in 1,102 s on six cores (and of f893742 in 1,146 s); later
  commits change only documents and run records.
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
