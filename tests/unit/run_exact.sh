#!/bin/sh
# Bit-exact and test-mode unit benches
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

if [ $status -eq 0 ]; then
  echo "exact benches: all passed"
else
  echo "exact benches: FAILED"
fi
exit $status
