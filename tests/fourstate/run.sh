#!/bin/sh
# usage: tests/fourstate/run.sh [rtl folder] [build folder]
set -e
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=${2:-build/verif/fourstate}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "FOURSTATE FAIL $tool not found"; exit 1; }
done
for model in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v"; do
  [ -f "$model" ] || { echo "FOURSTATE FAIL $model not found"; exit 1; }
done

# the memory models import the bench package, whose string methods Icarus lacks
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  tests/fourstate/fourstate_tb.v tests/scan/macro_pkg.sv "$rtl"/*.v tb/models/*.v \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$out/iverilog.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$out/iverilog.log" | tail -20
  echo "FOURSTATE FAIL build"
  exit 1
}

status=0
vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1 || status=$?
cat "$out/fourstate.log"
last=$(tail -1 "$out/fourstate.log")
if [ $status -ne 0 ] || [ "$last" != "FOURSTATE PASS" ]; then
  case "$last" in
    "FOURSTATE FAIL"*) ;;
    *) echo "FOURSTATE FAIL simulation ended without a verdict (exit $status)" ;;
  esac
  exit 1
fi
