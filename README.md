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

The picture is the routed design of run 27 on the outline fixed at RTL
freeze (die 2,706.48 um, 7.325 mm2), with the macros placed from the data
flow: the FFT banks in two rows on the south edge, the estimate banks facing
each other across the equalizer, the capture memories on the west edge
100 um clear of both estimate banks, every SRAM input driven from its pin.
The design is **not signed off**. Release 1.0 (see the release notes) was
cut from run 25; run 27 is the newest full sign-off and closes functional
setup at every corner, with the misses listed below.

## Targets and measured figures

Run 27 is `make signoff` in a clean clone (build folder under
`/var/cache`, `FLOW_CPUS=0-9 FLOW_THREADS=10 SIGNOFF_CORES=10`). Stages 1
to 10 ran with the content of 6a32d1e; the make was restarted twice as the
ECO began, and the ECO, the final stages and the sign-off ran at 4ccca36
(the run record gives the reason). Its sign-off report is
`build/signoff/full`, with the shift workload in `build/signoff/shift` and
the project's scripts in `build/make.log`; the Sign-off results page gives
the figures by mode and corner. Its verdict:

    SIGNOFF FAIL acq_chip-frames (not signed off): 24 passed; failed: antenna;
    open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

Every one of the project's own scripts passed on run 27 (floorplan and scan
check, scan shift simulation, stagger check at slow and fast, scan enable
check at slow and fast, four-state reset check, each with its failing
copy). Run 25 (3e90a61) is given where it shows what changed.

| target | required | measured, run 27 | run 25 |
|---|---|---|---|
| core clock, setup at the slow corner | 7.30 ns, WNS not negative at sign-off | passes: +0.199 ns (worst `u_fft.step[0]` to `u_fft.digit_q_two[7]`); typical +1.817, fast +2.382; the flow's own extraction after the ECO read -0.009 ns; global route -0.644 ns, detailed route extracted -0.097 ns | -0.438 ns, 73 endpoints |
| hold in `func` | not negative at every corner | passes: +0.179 slow, +0.164 typical, +0.092 fast | passes |
| hold in `shift` and `capture` | not negative at every corner | -0.566 ns slow (9 endpoints), -0.384 ns typical (9), -0.319 ns fast (12), from `u_control.nco_clear` and `fine_set` to `u_derotator.step` | -0.819 ns slow (22) |
| slew, capacitance, fanout | Liberty and SDC limits | 1 pin over slew (`u_cap0` `A_DIN[1]` 0.6056 ns against 0.5952) and 1 over capacitance (`u_cap1` `A_DOUT[2]` 65.37 fF against 64) at slow; fanout passes | 10 slew, 2 capacitance, 1 fanout |
| clocks | port skew and clock slew within the specification's limits | clk_core port skew in shift and capture 2.235 ns (1.2) at slow, from the scan groups (design review D14); 1 clock pin at 157.5 ps at typical (150); func port skew passes for every clock | 1.488 ns; 5 pins, 172 ps |
| routing | no violation, every net routed | passes | passes |
| antennas | no violation | 1 net (`net39644` on Metal2 at a hold buffer, ratio 300 against 200) | passes |
| DRC | no marker | passes: every rule of the kit's deck and every density rule | passes |
| LVS | clean | passes | passes |
| static IR drop per rail | 1.6% at each workload's power | passes: `frames` 0.773% on VDD (9.28 mV) and 0.731% on VSS, `shift` 0.304% | 0.894% |
| power | reported | 101.6 mW in `frames`, 45.2 mW in `shift` at 25 MHz (typical) | 115.1, 48.4 mW |
| die and utilization | square, 53% core utilization, die 7.17 to 7.47 mm2 | 2,706.48 um square (7.325 mm2), core 1,995.84 um; 53.1% on the routed database by the specification's count (floorplan check) | 53.8% |
| keep-out, pad sides, macro orientation, routing layers, chains and groups | as the specification | every item of the floorplan check passes on the routed database | passes |
| standard cells | about 32,000 (size check: 1.5 x 64,000 in the locked limits) | 57,068 logic cells and 10,320 flip-flops at synthesis; 67,368 cells by the size check's count (buffers and ties aside), 90,373 placed by the sign-off's count; size check passes | 83,539 placed |
| SRAM macros, pads | 9, 53 | 9, 53 (35 signal, 5 VDD, 5 VSS, 4 IOVDD, 4 IOVSS) | the same |
| scan chains | 8, within 2% | 1,283 to 1,284 flip-flops (0.08%), 53 lockup latches | the same |
| scan groups | each staggered shift edge clocks at most 30% of scan flops | passes at slow and fast: windows apart (smallest gap 0.273 ns slow, 0.009 ns fast), 25.0% per edge | fails at fast |
| scan enable timing | `scan_en` change 1.0 to 8.0 ns after the edge | passes: hold +1.030 ns slow, +0.914 ns fast; setup +9.68 ns | hold -0.485 ns |
| scan shift simulation | every chain flushed, a broken chain caught | all eight chains pass on the final netlist, and the broken-chain copy fails | passes |
| cycles per symbol (`bench_symbol_cycles`) | at most 1,096 | 727 | 727 |
| gain freeze latency (`bench_freeze_cycles`) | at most 24 | 18 | 18 |
| chip bench, gate-level runs | every run passes | 17 of 17 on the RTL, and the 24 gate-level items on the synthesized and final netlists | passes |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 in control | 99.2% lines, 98.6% branches; mutants 90% and 70% in control, pass | pass |
| equivalence, `rtl`, crossings, structure, parasitics, corners, placement, macros, grid, constraints | pass | pass on the routed layout | pass |
| four-state reset check | no control output unknown after reset | passes, and its self-test catches the copy without reset | passes |
| hand-off views | build and load | every view of run 27 loads back (`scripts/check_views.sh` on run 27's views folder) | passes |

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

The `acq_tb` runs above are built by `tests/unit/run_exact.sh` from the
chip testbench, because the sign-off bench takes at most 12 runs.

Driving every SRAM input from a register at its pin needed no RTL change:
the RTL already registers the write data, write enables and the estimate
and FIFO addresses, and the flow places those registers, and the single
gates in front of the FFT and capture addresses and the enables, at the
pins.

## Status

What is open, with run 27's figures (`signoff/pending` lists each item):

* Shift and capture hold miss by 0.566 ns at slow on 9 endpoints (0.319 ns
  at fast on 12), from `u_control.nco_clear`, `fine_set` and `coarse_set`
  (scan group 0) to `u_derotator.step` (group 3), three stagger steps
  apart. Their
  endpoints lack the functional setup slack for a delay cell, and the
  ECO's delay cells mend other branches of the same cone. Attempts: delay
  cells at the endpoints (run 25, taken out for functional setup), on the
  path's pins nearest the endpoint (runs 26 and 27), nearest the launching
  register (run 28, -0.853 ns, not kept), and smaller cells at the
  endpoint over five rounds (run 29, -0.679 ns in the flow, not kept). From
  905e7cf the group balance step hangs the three launching control
  flip-flops on group 3's clock, which leaves the function and `func`
  timing as they are and puts the three steps on their own inputs, where
  there is setup slack (design review D16 to D19). The flow probe of run 30
  shows the derotator paths closed after its ECO, with only two scan-input
  paths into chain heads left (-0.71 and -0.35 ns at slow), but its ECO's
  reroute after DRT-1231 ended with 23,377 router violations, so it has no
  sign-off. The commits from 905e7cf on are therefore not those of the
  table above, which is run 27's at 4ccca36.
* Clock port skew in the test modes, 2.235 ns against 1.2 at slow: the
  port registers sit in all four scan groups, three stagger steps apart
  (design review D14, with its fix, an RTL and scan stitch change). One
  clock pin is at 157.5 ps at typical against 150.
* Two SRAM pins just over their limits: `u_cap0` `A_DIN[1]` at 0.6056 ns
  of slew (0.5952), driven by a test-mode hold delay cell, and `u_cap1`
  `A_DOUT[2]` driving 65.37 fF (64). A 10% margin in the ECO's slew repair
  did not reach them (run 29): the repair neither resizes a delay cell nor
  buffers a macro output.
* One antenna violation, `net39644` on Metal2 at a hold buffer (ratio 300
  against 200), left after the ECO's two antenna rounds.
* The ECO's detailed router can stop with DRT-1231 on pins that the edits
  did not touch, and the flow then reroutes the whole design from its
  global routes. That reroute ended clean in run 27 (14 minutes) and with
  23,377 violations in run 30; routing only the named pins' nets again was
  worse (run record of run 27). It is open.
* Functional setup passes at every corner from run 27 on. The causes were
  the flow's nominal wire capacitance at both corners (sign-off scales it
  by 1.12 at slow) and weak drivers on nets that the router took round the
  macros; both are fixed in the flow (see the specification's Timing plan).
* The stagger windows and the scan enable timing pass at both corners
  (run 27), and so does every floorplan, scan and reset check.
* The landing checks passed on a clean clone of 13f1198 with an empty
  environment in 1,068 s on ten cores (`FLOW_CPUS=0-9 SIGNOFF_CORES=10`);
  later commits change only documents.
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
