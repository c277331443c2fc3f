#!/bin/sh
set -e
cd "$(dirname "$0")/.."

OUT=${1:-build/tb}
BUILD=$OUT/obj
mkdir -p $OUT
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
PERIOD=8.333
RUNS="test=workload
test=bist
test=resets,seed=1
test=resets,seed=2
test=spi
test=sync
test=adc
test=dac
test=cuts,pulses=2
test=cuts,pulses=5
test=bist_reset"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DRTL_PROBES \
  --top-module satipo_tb -Mdir $BUILD \
  tb/satipo_tb_pkg.sv tb/satipo_tb.sv tb/models/*.v rtl/*.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $KIT/sg13g2_io/verilog/sg13g2_io.v > $BUILD.log 2>&1 || { tail -30 $BUILD.log; exit 1; }

status=0
for run in $RUNS; do
  args=$(echo "+$run" | sed 's/,/ +/g')
  start=$(date +%s.%N)
  $BUILD/Vsatipo_tb $args +period_ns=$PERIOD > $OUT/$run.log 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' $OUT/$run.log | tail -1)
  summary=$(grep -v '^- ' $OUT/$run.log | tail -2 | head -1)
  printf '%-22s %6.1f s  %s | %s\n' "$run" "$(echo "$end - $start" | bc)" "$summary" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $OUT/$run.log; then
    status=1
  fi
done
exit $status
