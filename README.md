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

![placed acq_chip](runs/placed.png)

The picture is the placed design of run 13. The design is **not signed
off**. The RTL is frozen, the function group of the sign-off passes, and the
flow now reaches global routing with clock trees and hold repair in every
mode (run 14). Detailed routing, fill, seal ring, GDS and the full sign-off
run are not yet reached on a committed run.

## Targets and measured figures

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner | 7.30 ns, WNS not negative at sign-off | placed -0.106 ns (4 endpoints); after clock trees and hold repair -0.137 ns (placement parasitics); global-route estimate -3.84 ns before routed repair | runs 14, 15 |
| hold, both corners, `func` | not negative | +0.080 ns fast, +0.103 ns slow after the functional recheck (placement parasitics); -0.64 ns fast at global route | run 14 |
| hold in `shift` and `capture` | not negative | repaired to +0.09 ns, then 77 cells removed where they cost functional setup; not measured after | run 14 |
| standard cells | about 32,000 (size check: 1.5 x 64,000 in the locked limits) | 55,390 logic cells and 9,827 flip-flops at synthesis, 80,781 placed, 86,305 with trees and hold cells | run 14 |
| standard-cell and macro area at RTL freeze | outline for 53% utilization | 0.985 mm2 at synthesis, 1.316 mm2 placed, macros 0.498 mm2 | run 14 |
| SRAM macros, pads | 9, 53 | 9, 53 (35 signal, 5 VDD, 5 VSS, 4 IOVDD, 4 IOVSS) | floorplan check, run 15 |
| die | square, 53% core utilization | 2,646.00 um square, core 1,935.36 um; 50.4% placed, 54.5% with the clock trees | runs 14, 15 |
| keep-out, pad sides, macro orientation, routing layers | as the specification | all pass | floorplan check, runs 14 (clock-tree database) and 15 |
| scan chains | 8, within 2% | 1,222 to 1,223 flip-flops (0.08%), 47 lockup latches | run 14 |
| scan groups | at most 30% of scan flops per edge | 25.0% each | run 14 |
| scan shift simulation | every chain flushed, a broken chain caught | pass on a clock-tree database (1,213 to 1,214), self-test fails chain 3 alone | `tests/scan_shift`, see the test note |
| cycles per symbol (`bench_symbol_cycles`) | at most 1,096 | 727 | function run at freeze |
| gain freeze latency (`bench_freeze_cycles`) | at most 24 | 18 | function run at freeze |
| chip bench | every run passes | 12 of 12 on the RTL; 12 of 12 on the synthesized netlist from four starts | function run at freeze, gatesim of 0e70aac |
| coverage | 90% lines and branches | 99.22% lines, 98.62% branches | function run at freeze |
| mutants | 26 of 30, 14 of 20 in control | pass (27 of 30, 14 of 20); a second draw (seed 2) gives 23 of 30 | function run at freeze, test plan |
| constraints (early sign-off) | sdc, constrained, exceptions pass | pass in every mode | run 15 |
| static IR drop per rail | 1.6% at each workload's power | not reached | |
| DRC, LVS, antennas, sign-off in every mode | SIGNOFF PASS | not reached | |

## RTL freeze

The RTL is frozen at commit `0e70aac`. At freeze the synthesized netlist
holds 55,390 logic cells and 9,827 flip-flops in 0.985 mm2 of standard
cells, and the nine SRAMs take 0.498 mm2 (run 14). The function group
(lock, design, bench, coverage and mutants) passed on it. After freeze an
RTL change needs a reason from a report, a review or a failing test.

## Status

What is open, in the order it blocks the sign-off:

* Detailed routing, fill, seal ring, GDS and the full sign-off run are not
  reached on a committed run, so `signoff/pending` lists every layout and
  timing check as not yet judged.
* Functional setup with global-route parasitics was -3.84 ns, on nets of
  about 1.5 mm between the FFT and equalizer SRAMs driven by single-strength
  gates. The global-route stage now repairs with routed parasitics.
* Shift and capture hold after the functional recheck are not measured.
  The recheck removes test-mode hold cells that cost functional setup, so
  some backward paths between groups will miss hold in the test modes.
* Global routing leaves 46 gcells of overflow beside the SRAM pin edges.
* Each group tree spreads its registers over 0.8 to 1.0 ns, more than one
  stagger step, so neighbouring groups' shift edges overlap.
* The core ring reaches the supply pads through the pad ring's own rails
  (the ring's stubs end on the rails of the pads of the other supply), so
  the IR feed points are not the supply pads' own pins.
* The constraints set no slew limit on clock paths, so the project has no
  clock-pin slew script; the sign-off's clocks check holds clock-pin slew to
  150 ps at the typical corner.
* The design is about twice the planned 32,000 cells (see the
  specification). The half-band's stopband, the 802.11bd clause numbers and
  the NGV pilot positions are open points in the specification.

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
| `make test` | the landing checks: model tests, the sign-off function group (lock, design, bench, mutants, coverage), the flow through detailed placement, the early constraint check on the placed database, the floorplan and scan check with its failure case, and the four-state reset check with its self-test |
| `make place` | synthesis, floorplan and pad ring, macros and keep-out, power grid, scan flops, global placement, scan stitching, repair and detailed placement, into `build/flow/` |
| `make route` | the flow on from placement: clock trees, repair in every mode, global and detailed routing, the final database |
| `make gds` | stream-out with the kit's cell layouts, seal ring and fill |
| `make views` | the hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) in `build/flow/views/` |
| `make signoff` | the views, the sign-off command in both workloads, and the project's own scripts (floorplan check, scan shift simulation and its broken-chain copy, four-state reset check) |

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
| `scripts/` | the floorplan and scan target check |
| `signoff/` | the sign-off configuration, its locked limits and the list of open items |
| `doc/` | specification, chip interface, unit interfaces, design review, test plan, scan chain format |
| `runs/` | run records, the placed picture and report excerpts |
