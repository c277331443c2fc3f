#!/bin/sh
# Unit testbenches of the datapath and clocking units, run with Verilator.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=${BUILD_DIR:-$root/build/dsp/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing -j 4 -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-DECLFILENAME --timescale 1ns/1ps"

command -v verilator >/dev/null || { echo "FAIL verilator not found"; exit 1; }
command -v python3 >/dev/null || { echo "FAIL python3 not found"; exit 1; }
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"; do
  [ -f "$file" ] || { echo "FAIL $file not found"; exit 1; }
done

python3 tests/unit/gen_demod_vectors.py || { echo "FAIL demod vectors"; exit 1; }
python3 tests/unit/gen_drive_vectors.py || { echo "FAIL drive vectors"; exit 1; }

failed=0

# lint, every warning fails
for unit in clk_rst adc_capture mod_sequencer harm_demod result_port; do
  mkdir -p "$build/lint"
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -Irtl --top-module "$unit" \
    tests/unit/pdk_cells.vlt tests/unit/lint.vlt "rtl/$unit.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/lint/$unit.log" 2>&1
  if [ $? -ne 0 ] || grep -q "%Warning" "$build/lint/$unit.log"; then
    grep "%" "$build/lint/$unit.log" | head -5
    echo "FAIL lint $unit"
    failed=1
  else
    echo "PASS lint $unit"
  fi
done

run() {
  top=$1
  shift
  bench=${BENCH_NAME:-$top}
  arguments=${ARGUMENTS:-}
  mkdir -p "$build/$bench"
  if ! verilator $flags -Mdir "$build/$bench" --top-module "$top" -o "$bench" \
      tests/unit/pdk_cells.vlt "tests/unit/$top.v" "$@" \
      "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build, see $build/$bench/build.log"
    failed=1
    return
  fi
  for argument in ${arguments:-none}; do
    log="$build/$bench/sim_$argument.log"
    "$build/$bench/$bench" "+$argument" > "$log" 2>&1
    if grep -q "^PASS $top" "$log" && ! grep -q -e "^FAIL" -e "^ERROR" "$log"; then
      grep "^PASS" "$log"
    else
      grep -e "^ERROR" -e "^FAIL" "$log" | head -5
      echo "FAIL $bench $argument, see $log"
      failed=1
    fi
  done
}

rtl=rtl
run harm_demod_tb $rtl/harm_demod.v $rtl/demod_lane.v $rtl/sine_table.v $rtl/clock_gate.v
BENCH_NAME=harm_demod_tb_latency2 run harm_demod_tb -GACC_RD_LATENCY=2 \
  $rtl/harm_demod.v $rtl/demod_lane.v $rtl/sine_table.v $rtl/clock_gate.v
if [ -f $rtl/accum_ram.v ]; then
  BENCH_NAME=harm_demod_tb_accum_ram run harm_demod_tb -GWRAPPERS=1 \
    $rtl/harm_demod.v $rtl/demod_lane.v $rtl/sine_table.v $rtl/clock_gate.v $rtl/accum_ram.v \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
else
  echo "FAIL harm_demod_tb with accum_ram: rtl/accum_ram.v not found"
  failed=1
fi
ARGUMENTS="test=main test=lost test=sync test=bank" \
  run mod_sequencer_tb $rtl/mod_sequencer.v $rtl/sine_table.v $rtl/synchronizer.v
# capture 101 to 232 ns after adc_cnv is the specified window, 20 and 320 ns show the margin
ARGUMENTS="offset=101 offset=150 offset=200 offset=232 offset=20 offset=320" \
  run adc_restart_tb $rtl/adc_capture.v $rtl/mod_sequencer.v $rtl/sine_table.v $rtl/synchronizer.v \
  $rtl/reset_sync.v $rtl/clock_mux.v
run adc_capture_tb $rtl/adc_capture.v $rtl/synchronizer.v $rtl/reset_sync.v $rtl/clock_mux.v
run result_port_tb $rtl/result_port.v $rtl/clock_gate.v
run clk_rst_tb $rtl/clk_rst.v $rtl/reset_sync.v $rtl/synchronizer.v $rtl/clock_mux.v

exit $failed
