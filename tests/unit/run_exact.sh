#!/bin/sh
# Bit-exact, test-mode, register and frame unit benches, and the acquisition runs of the chip bench
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=$ROOT/rtl
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
WORK=${EXACT_WORK:-$ROOT/build/unit}
RTL_DIR=${EXACT_RTL:-$RTL}
ONLY=${EXACT_ONLY:-}
mkdir -p "$WORK"
status=0
cd "$ROOT"

# build one bench and run it with the given plusargs
run_bench() {
  bench=$1
  plusargs=$2
  shift 2
  if [ -n "$ONLY" ] && [ "$ONLY" != "$bench" ]; then
    return
  fi
  echo "== $bench: building"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --Mdir "$WORK/obj_$bench" --top-module "$bench" "$ROOT/tests/unit/$bench.sv" "$@" \
      "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" > "$WORK/build_$bench.log" 2>&1; then
    echo "== $bench: build failed, see $WORK/build_$bench.log"
    status=1
    return
  fi
  echo "== $bench: running"
  "$WORK/obj_$bench/V$bench" $plusargs > "$WORK/run_$bench.log" 2>&1
  grep -E "FAIL|passed|model|checked" "$WORK/run_$bench.log" | grep -v "so far" | tail -15
  grep -q ' passed, 0 failed' "$WORK/run_$bench.log" || { echo "== $bench: FAILED"; status=1; }
}

# run a bench that run_bench has built again, with other plusargs
rerun_bench() {
  bench=$1
  name=$2
  plusargs=$3
  if [ -n "$ONLY" ] && [ "$ONLY" != "$bench" ]; then
    return
  fi
  if [ ! -x "$WORK/obj_$bench/V$bench" ]; then
    echo "== $name: $bench was not built"
    status=1
    return
  fi
  echo "== $name: running"
  "$WORK/obj_$bench/V$bench" $plusargs > "$WORK/run_$name.log" 2>&1
  grep -E "FAIL|passed|model|checked" "$WORK/run_$name.log" | grep -v "so far" | tail -15
  grep -q ' passed, 0 failed' "$WORK/run_$name.log" || { echo "== $name: FAILED"; status=1; }
}

# write the model's vectors
echo "== writing model vectors"
python3 model/exact.py fft --out "$WORK/fft_exact.hex" || status=1
python3 model/exact.py sincos --out "$WORK/sincos_exact.hex" || status=1
python3 model/exact.py xcorr --out "$WORK/xcorr_exact.hex" || status=1

run_bench acq_fft_tb "+fft_vectors=$WORK/fft_exact.hex" \
  "$RTL_DIR/acq_fft.sv" "$RTL_DIR/acq_fft_lane.sv" "$RTL_DIR/acq_fft_booth.sv" "$RTL_DIR/acq_fft_twiddle.sv" \
  "$RTL_DIR/acq_clock_gate.sv" "$RTL_DIR/acq_sram_1p_64x64.sv" \
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

run_bench acq_derotator_sincos_tb "+sincos_vectors=$WORK/sincos_exact.hex" "$RTL_DIR/acq_derotator_sincos.sv"

run_bench acq_xcorr_products_tb "+xcorr_vectors=$WORK/xcorr_exact.hex" "$RTL_DIR/acq_xcorr_products.sv"

run_bench acq_xcorr_tb "" -GCORR_TAPS=12 "$RTL_DIR/acq_xcorr.sv" "$RTL_DIR/acq_xcorr_quant.sv" \
  "$RTL_DIR/acq_xcorr_history.sv" "$RTL_DIR/acq_xcorr_products.sv" "$RTL_DIR/acq_xcorr_multiply.sv" \
  "$RTL_DIR/acq_clock_gate.sv"

run_bench acq_test_mode_tb "" "$RTL_DIR/acq_stagger.sv" "$RTL_DIR/acq_sram_1p_64x64.sv" \
  "$RTL_DIR/acq_sram_1p_256x32.sv" "$RTL_DIR/acq_sram_2p_256x32.sv" \
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

run_bench acq_handshake_tb "" "$RTL_DIR/acq_handshake.sv" "$RTL_DIR/acq_sync_bit.sv" "$RTL_DIR/acq_clock_gate.sv"

run_bench acq_control_kind_tb "" "$RTL_DIR/acq_control_kind.sv"

run_bench acq_autocorr_tb "" "$RTL_DIR/acq_autocorr.sv" "$RTL_DIR/acq_autocorr_multiply.sv" "$RTL_DIR/acq_clock_gate.sv"

run_bench acq_status_reset_tb "" "$RTL_DIR/acq_spi.sv" "$RTL_DIR/acq_regs.sv" "$RTL_DIR/acq_handshake.sv" \
  "$RTL_DIR/acq_reset_ctrl.sv" "$RTL_DIR/acq_reset_sync.sv" "$RTL_DIR/acq_sync_bit.sv" "$RTL_DIR/acq_clock_gate.sv"

run_bench acq_spi_edge_tb "" "$RTL_DIR/acq_spi.sv" "$RTL_DIR/acq_regs.sv" "$RTL_DIR/acq_handshake.sv" \
  "$RTL_DIR/acq_reset_ctrl.sv" "$RTL_DIR/acq_reset_sync.sv" "$RTL_DIR/acq_sync_bit.sv" "$RTL_DIR/acq_clock_gate.sv"

run_bench acq_frame_loop_tb "+test=wrap" "$RTL_DIR/acq_control.sv" "$RTL_DIR/acq_control_kind.sv" \
  "$RTL_DIR/acq_control_load.sv" "$RTL_DIR/acq_control_replay.sv" "$RTL_DIR/acq_equalizer.sv" \
  "$RTL_DIR/acq_equalizer_cmul.sv" "$RTL_DIR/acq_equalizer_mult.sv" "$RTL_DIR/acq_equalizer_loop.sv" \
  "$RTL_DIR/acq_recip.sv" "$RTL_DIR/acq_sram_1p_64x64.sv" \
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rerun_bench acq_frame_loop_tb acq_frame_loop_tb_late_config "+test=late_config"
rerun_bench acq_frame_loop_tb acq_frame_loop_tb_max_symbols "+test=max_symbols"

# build the chip bench on the RTL of the design's file list
build_chip() {
  echo "== acq_tb: building"
  rm -f "$WORK/obj_acq_tb/Vacq_tb"
  files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$RTL_DIR")
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --Mdir "$WORK/obj_acq_tb" --top-module acq_tb "$ROOT/tb/acq_tb.sv" $files \
      "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
      "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$ROOT/tests/unit/acq_pad_models.sv" "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" > "$WORK/build_acq_tb.log" 2>&1; then
    echo "== acq_tb: build failed, see $WORK/build_acq_tb.log"
    return 1
  fi
}

# run one test of the chip bench, which passes only on a last line of BENCH PASS with no BENCH FAIL
run_chip() {
  name=$1
  if [ -n "$ONLY" ] && [ "$ONLY" != "acq_tb_$name" ]; then
    return
  fi
  if [ ! -x "$WORK/obj_acq_tb/Vacq_tb" ]; then
    echo "== acq_tb_$name: FAILED, no bench"
    status=1
    return
  fi
  echo "== acq_tb_$name: running"
  timeout 300 "$WORK/obj_acq_tb/Vacq_tb" "+test=$name" +period_ns=7.3 > "$WORK/run_acq_tb_$name.log" 2>&1
  grep -E "BENCH FAIL" "$WORK/run_acq_tb_$name.log" | head -12
  last=$(grep -v '^- ' "$WORK/run_acq_tb_$name.log" | tail -1)
  echo "== acq_tb_$name: $last"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$WORK/run_acq_tb_$name.log"; then
    echo "== acq_tb_$name: FAILED"
    status=1
  fi
}

# acquisition runs of the chip bench, outside the sign-off's twelve runs
if [ -z "$ONLY" ] || [ "${ONLY#acq_tb_}" != "$ONLY" ]; then
  build_chip || status=1
  run_chip false_lock
  run_chip plateau_low
  run_chip fine_first
  run_chip plateau_restart
fi

if [ $status -eq 0 ]; then
  echo "exact benches: all passed"
else
  echo "exact benches: FAILED"
fi
exit $status
