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

The picture is the routed design of run 16. The design is **not signed
off**. The RTL is frozen and the function group of the sign-off passes. Run
16 is the first pass through global and detailed routing, extraction, seal
ring, fill and GDS, and the sign-off was run on it in parts (see the runs
record): setup misses by 4.34 ns on nets that detour round the SRAM column,
hold misses in every mode, and 504 routing rule violations and 323 antenna nets
are left beside that column.

## Targets and measured figures

Run 16 is built from the frozen RTL: stages up to the functional recheck
as in run 14 (d2ea605), global routing at 82ac119, detailed routing at
312dfe7, the final database, GDS and sign-off at 7c53f49. Sign-off figures
are from `signoff run` with `--only` in parts on that layout
(`build/signoff/run16_*`).

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner | 7.30 ns, WNS not negative at sign-off | -4.339 ns, 279 of 20,241 endpoints, TNS -246.9 ns (sign-off); placed -0.106 ns | run 16 sign-off; runs 14, 15 |
| hold in `func` | not negative at every corner | -0.160 ns slow (3 endpoints), -0.101 ns typical (3), -0.101 ns fast (12) | run 16 sign-off |
| hold in `shift` and `capture` | not negative at every corner | -0.735 ns slow (187 endpoints), -0.467 ns typical (194), -0.354 ns fast (234), the same in both modes | run 16 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | 103 pins over slew at slow (worst fft1 `A_ADDR[0]` 6.3 ns), 30 over capacitance, 2 over fanout | run 16 sign-off |
| routing | no violation, every net routed | 504 rule violations and 96 shorts (sign-off), 473 by the router after 10 passes, between fft0 and fft1 and over fft1; 0 unrouted nets | run 16 |
| global routing | no overflow | 74 gcells of overflow after 10 congestion passes | run 16 |
| antennas | no violation | 323 nets (worst ratio 533 of 200, Metal2) | run 16 sign-off |
| standard cells | about 32,000 (size check: 1.5 x 64,000 in the locked limits) | 55,390 logic cells and 9,827 flip-flops at synthesis, 80,781 placed, 86,855 routed (1.498 mm2, fill excluded) | runs 14, 16 (sign-off placement) |
| standard-cell and macro area at RTL freeze | outline for 53% utilization | 0.985 mm2 at synthesis, 1.316 mm2 placed, macros 0.498 mm2 | run 14 |
| SRAM macros, pads | 9, 53 | 9, 53 (35 signal, 5 VDD, 5 VSS, 4 IOVDD, 4 IOVSS) | floorplan check, run 15 |
| die | square, 53% core utilization | 2,646.00 um square, core 1,935.36 um; 50.4% placed; routed 53.3% by the sign-off's count, 55.5% by the plan's (core less the keep-out) | runs 15, 16 |
| keep-out, pad sides, macro orientation, routing layers, chains and groups | as the specification | every item passes on the routed database, including no signal wire or supply shape below TopMetal1 in the keep-out | floorplan check, run 16 |
| scan chains | 8, within 2% | 1,222 to 1,223 flip-flops (0.08%), 9,777 scan flip-flops each on one chain, 47 lockup latches | runs 14, 16 (floorplan check on the routed database) |
| scan groups | at most 30% of scan flops per edge | 25.0% each | runs 14, 16 |
| scan shift simulation | every chain flushed, a broken chain caught | routed database: chains 0 to 6 pass, chain 7 measures 1,221 of 1,222 flops, so the self-test also fails (chains 3 and 7) | `tests/scan_shift`, run 16 |
| cycles per symbol (`bench_symbol_cycles`) | at most 1,096 | 727 | function run of run 16 |
| gain freeze latency (`bench_freeze_cycles`) | at most 24 | 18 | function run of run 16 |
| chip bench | every run passes | 17 of 17 on the RTL; every run on the synthesized and the final routed netlist from three random starts and from all ones (`gatesim`) | function run and sign-off of run 16 |
| coverage | 90% lines and branches | 99.22% lines, 98.62% branches | function run at freeze; coverage passes in run 16 |
| mutants | 26 of 30, 14 of 20 in control | pass | function run of run 16 |
| equivalence, crossings, parasitics, corners, placement, macros, grid | pass | pass on the routed layout | run 16 sign-off |
| final netlist against the RTL (`rtl`) | proved or simulated equal | 968 of 9,729 registers not shown equal, with 215 RTL and 144 netlist registers unpartnered after synthesis | run 16 sign-off |
| shift-workload power | as the specification | passes | run 16 sign-off (`-D workload=shift`) |
| power | reported | 120.9 mW in `frames`, 48.9 mW in `shift` at 25 MHz | run 16 sign-off |
| static IR drop per rail | 1.6% at each workload's power | `frames`: 1.747% (21 mV) on VDD, over; `shift`: 0.661% (7.9 mV) | run 16 sign-off |
| clocks | port skew and clock slew within the specification's limits | clk_adc port skew 1.107 ns (0.75), clk_core in test modes 1.619 ns (1.2); 15 clock pins over 150 ps at typical (worst 536 ps) | run 16 sign-off |
| constraints | sdc, constrained, exceptions pass | constrained 26 of 26 and exceptions 3 of 3 pass; sdc fails the port budgets on the built tree (ADC inputs 3.43 to 8.03 ns against the pin edge) | run 16 sign-off; run 15 passed them on the placed design |
| DRC, LVS | clean | not judged: both decks were still running on the first GDS after 50 minutes when run 16 was recorded | run 16 sign-off |

## RTL freeze

The RTL is frozen at commit `0e70aac`. At freeze the synthesized netlist
holds 55,390 logic cells and 9,827 flip-flops in 0.985 mm2 of standard
cells, and the nine SRAMs take 0.498 mm2 (run 14). The function group
(lock, design, bench, coverage and mutants) passed on it. After freeze an
RTL change needs a reason from a report, a review or a failing test.

## Status

What is open, in the order it blocks the sign-off (figures from run 16;
`signoff/pending` lists each item with its figure):

* The floorplan's centre column of six 784 um wide SRAMs lets nets cross it
  only on TopMetal1 or the gaps of Metal4. The global router's congestion
  passes send short nets into the fft0 and fft1 channel round the column's
  ends (93 um apart, 2,059 um of route guides), which gives the -4.34 ns
  setup miss, the slew misses on fft1's address pins and the routing
  violations, which all lie between fft0 and fft1 and over fft1. Repair with
  routed parasitics does not hold, since the repaired nets take the same
  detours. The fault and the candidate fixes stand as L1 in the design
  review; a changed floorplan needs that review before it is built.
* Hold misses in every mode: `func` by -0.160 ns (3 endpoints at slow,
  12 at fast), `shift` and `capture` by -0.735 ns at slow (187 endpoints),
  mostly the backward paths between scan groups whose hold cells the
  functional recheck removed. No ECO stage on the routed database exists
  yet.
* 323 nets break the antenna rule; no antenna round ran while routing
  violations remain, and the SRAM inputs have no diodes.
* Static drop in `frames` is 1.747% on VDD, over the 1.6% limit, at the
  column's west end.
* The sign-off's sdc check fails the port budgets once the tree is built,
  and the clocks check fails the falling-edge ADC capture registers' port
  skew and 15 clock pins' slew at the typical corner.
* Repair left one input of a cloned host clock mux undriven
  (`structure`).
* The scan shift simulation of the routed database measures chain 7 one
  flop short (1,221 of 1,222), the chain that starts on the falling-edge
  ADC capture registers, so its broken-chain self-test also fails on
  chain 7.
* The `rtl` check does not show 968 registers of the final netlist equal
  to the RTL; 215 RTL registers and 144 netlist registers have no partner
  after synthesis. The final netlist equals the synthesized one.
* DRC and LVS of the first GDS had not ended after 50 minutes, so neither
  is judged.
* The full sign-off was run in parts with `--only`, so nothing is recorded
  in `runs/signoff.csv` yet.
* The landing checks passed on a clean clone of 5149db5 with an empty
  `HOME` in 2,062 s (run 17).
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
