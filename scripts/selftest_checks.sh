#!/bin/bash
# runs the project checks on databases made bad by tests/cases/checks, each of which must fail as expected
# usage: scripts/selftest_checks.sh placed.odb pdn.odb cts.odb [build folder], with ORFS_VARS set
set -uo pipefail
cd "$(dirname "$0")/.."

placed=$(realpath "$1")
start=$(realpath "$2")
tree=$(realpath "$3")
out=${4:-build/checks/selftest}
openroad=${OPENROAD:-openroad}
threads=${NUM_CORES:-2}
mkdir -p "$out"
out=$(realpath "$out")
failures=0
passes=0
cases=12

for database in "$placed" "$start" "$tree"; do
  if [ ! -f "$database" ]; then
    echo "FAIL selftest: no database $database"
    exit 1
  fi
done

note() {
  echo "$1 selftest $2: $3"
  if [ "$1" = FAIL ]; then
    failures=$((failures + 1))
  else
    passes=$((passes + 1))
  fi
}

make_case() {
  local name=$1 script=$2
  shift 2
  if ! env "$@" "$openroad" -exit -no_init "tests/cases/checks/$script" > "$out/$name.case.log" 2>&1; then
    note FAIL "$name" "$script did not write its case, see $out/$name.case.log"
    return 1
  fi
  grep -E "case: " "$out/$name.case.log" || true
}

# name, line that must appear, then the environment and script of the check, which must exit nonzero
# the line found is left in matched, and the caller notes the pass
expect_failure() {
  local name=$1 pattern=$2 script=$3
  shift 3
  local log=$out/$name.log
  matched=""
  if env "$@" "$openroad" -exit -no_init "$script" > "$log" 2>&1; then
    note FAIL "$name" "$(basename "$script") passed, see $log"
    return 1
  fi
  matched=$(grep -m 1 -E "$pattern" "$log")
  if [ -z "$matched" ]; then
    note FAIL "$name" "no line matching '$pattern' in $log"
    return 1
  fi
}

# hold buffers over and under the limit, and databases that the check cannot judge
if make_case hold_over add_hold_buffers.tcl CASE_IN="$tree" CASE_OUT="$out/hold_over.odb" SHARE=8.5; then
  expect_failure hold_over "^FAIL hold_buffers: [0-9]+ hold buffers .*, 8\.[5-9][0-9]% of" \
    scripts/check_hold_buffers.tcl HOLD_DB="$out/hold_over.odb" && note PASS hold_over "$matched"
fi
if make_case hold_over_eco add_hold_buffers.tcl CASE_IN="$tree" CASE_OUT="$out/hold_over_eco.odb" SHARE=8.5 NAMING=eco; then
  expect_failure hold_over_eco "^FAIL hold_buffers: [0-9]+ hold buffers \([0-9]+ hold<n>, [1-9][0-9]* eco_hold_<n>;.*, 8\.[5-9][0-9]% of" \
    scripts/check_hold_buffers.tcl HOLD_DB="$out/hold_over_eco.odb" && note PASS hold_over_eco "$matched"
fi
if make_case hold_under add_hold_buffers.tcl CASE_IN="$tree" CASE_OUT="$out/hold_under.odb" SHARE=7.5; then
  if env HOLD_DB="$out/hold_under.odb" "$openroad" -exit -no_init scripts/check_hold_buffers.tcl > "$out/hold_under.log" 2>&1; then
    note PASS hold_under "$(grep "^PASS hold_buffers" "$out/hold_under.log")"
  else
    note FAIL hold_under "7.5% of hold buffers failed, see $out/hold_under.log"
  fi
fi
expect_failure hold_before_tree "^FAIL hold_buffers: no clock tree" \
  scripts/check_hold_buffers.tcl HOLD_DB="$placed" && note PASS hold_before_tree "$matched"
expect_failure hold_no_database "^FAIL hold_buffers: no database" \
  scripts/check_hold_buffers.tcl HOLD_DB="$out/missing.odb" && note PASS hold_no_database "$matched"

# port windows with dac_data[5] late and res_clk late against all of its data
port_env=(BUILD_DIR="$out" ORFS_VARS="$ORFS_VARS" NUM_CORES="$threads" MODE_SDC="$PWD/constraints/func.sdc" CORNER=slow)
if make_case ports_delayed delay_pads.tcl CASE_IN="$tree" CASE_OUT="$out/ports_delayed.odb" \
    PADS="pad_dac_data_5 pad_res_clk" STAGES=8; then
  if expect_failure ports_delayed "^FAIL port_windows slow: 40 port and load cases" \
      scripts/check_port_windows.tcl "${port_env[@]}" PORT_DB="$out/ports_delayed.odb"; then
    missed=$(awk '$NF == "MISS" { print $3 }' "$out/ports_delayed.log" | sort -u | tr '\n' ' ')
    expected=$(printf '%s\n' "dac_data[5]" "res_data["{0..7}"]" res_valid | sort -u | tr '\n' ' ')
    late=$(awk '$NF == "MISS" && $3 == "dac_data[5]" && $5 > 2.0' "$out/ports_delayed.log" | wc -l)
    early=$(awk '$NF == "MISS" && $3 ~ /^res_/ && $4 < -2.0' "$out/ports_delayed.log" | wc -l)
    if [ "$missed" != "$expected" ] || [ "$late" != 4 ] || [ "$early" != 36 ]; then
      note FAIL ports_delayed "missed $missed, $late late and $early early, expected $expected, 4 late and 36 early"
    else
      note PASS ports_delayed "$matched"
    fi
  fi
fi
expect_failure ports_before_tree "^FAIL port_windows slow: .* has no clock tree" \
  scripts/check_port_windows.tcl "${port_env[@]}" PORT_DB="$placed" && note PASS ports_before_tree "$matched"
expect_failure ports_no_parasitics "^FAIL port_windows slow: no parasitics file" \
  scripts/check_port_windows.tcl "${port_env[@]}" PORT_DB="$tree" PORT_SPEF="$out/missing.spef" &&
  note PASS ports_no_parasitics "$matched"

# tree skew with one register clocked through 20 buffers, and databases that the check cannot judge
tree_env=(BUILD_DIR="$out" ORFS_VARS="$ORFS_VARS" NUM_CORES="$threads" MODE_SDC="$PWD/constraints/func.sdc")
if make_case tree_delayed delay_clock.tcl CASE_IN="$tree" CASE_OUT="$out/tree_delayed.odb" STAGES=20 \
    REGISTER='u_core.u_harm_demod.active$_DFF_PN0_'; then
  expect_failure tree_delayed "^FAIL clock_tree: skew outside the offset list [2-9]\.[0-9]+ ns" \
    scripts/check_tree.tcl "${tree_env[@]}" TREE_DB="$out/tree_delayed.odb" && note PASS tree_delayed "$matched"
fi
expect_failure tree_before_tree "^FAIL clock_tree: .* has no clock tree" \
  scripts/check_tree.tcl "${tree_env[@]}" TREE_DB="$placed" && note PASS tree_before_tree "$matched"
expect_failure tree_no_database "^FAIL clock_tree: no database" \
  scripts/check_tree.tcl "${tree_env[@]}" TREE_DB="$out/missing.odb" && note PASS tree_no_database "$matched"

# floorplan check with two pads swapped, 200 flops moved between chains and 4% more cells at the start
if make_case pads swap_pads.tcl CASE_IN="$placed" CASE_OUT="$out/pads.odb" PADS="pad_res_data_1 pad_res_data_2" &&
  make_case chains move_chain_segment.tcl CASE_IN="$out/pads.odb" CASE_OUT="$out/floorplan.odb" FROM=1 TO=3 LENGTH=200 &&
  make_case utilization add_cells.tcl CASE_IN="$start" CASE_OUT="$out/start.odb" GROWTH=4; then
  if expect_failure floorplan "^check_floorplan: 3 failed" \
      scripts/check_floorplan.tcl ORFS_VARS="$ORFS_VARS" START_DB="$out/start.odb" CHECK_DB="$out/floorplan.odb"; then
    failed=$(grep -E "^FAIL " "$out/floorplan.log" | cut -d: -f1 | tr '\n' ' ')
    if [ "$failed" != "FAIL utilization FAIL pads FAIL scan_chains " ]; then
      note FAIL floorplan "failed were '$failed', expected utilization, pads and scan_chains"
    else
      note PASS floorplan "$matched"
      grep -E "^FAIL (utilization|pads|scan_chains):" "$out/floorplan.log"
    fi
  fi
fi

# a case whose failure went unnoticed would leave its count short
if [ $((passes + failures)) -ne $cases ]; then
  note FAIL count "$passes cases passed and $failures failed, of $cases"
fi
echo "selftest_checks: $failures failed"
exit $((failures > 0))
