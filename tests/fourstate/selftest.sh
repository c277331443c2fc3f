#!/bin/sh
# each case drops one reset from a copy of the rtl and must make the four-state bench fail on its port
set -e
cd "$(dirname "$0")/../.."

root=build/verif/fourstate-selftest
status=0

check_case() {
  name=$1
  file=$2
  line=$3
  port=$4
  out=$root/$name
  rm -rf "$out"
  mkdir -p "$out/rtl"
  cp rtl/*.v "$out/rtl/"

  sed -i "/^ *$line\$/d" "$out/rtl/$file"
  removed=$(( $(wc -l < "rtl/$file") - $(wc -l < "$out/rtl/$file") ))
  if [ $removed -ne 1 ]; then
    echo "$name: FAIL, $removed lines removed from $file instead of one"
    status=1
    return
  fi

  if sh tests/fourstate/run.sh "$out/rtl" "$out" > "$out/run.log" 2>&1; then
    echo "$name: FAIL, the bench passes without the reset of $file: $line"
    status=1
    return
  fi
  last=$(tail -1 "$out/run.log")
  case " $last " in
    " FOURSTATE FAIL"*" $port "*)
      echo "$name: caught, $last" ;;
    *)
      echo "$name: FAIL, $port expected in the verdict: $last"
      status=1 ;;
  esac
}

# the timebase counter leaves dac_clk unknown for the whole run
check_case timebase mod_sequencer.v "count <= LAST_COUNT;" dac_clk

# the miso register stays unknown until the first falling SCLK edge of a frame
check_case miso spi_slave.v "miso_q <= 1'b0;" spi_miso

if [ $status -eq 0 ]; then
  echo "FOURSTATE SELFTEST PASS"
else
  echo "FOURSTATE SELFTEST FAIL"
fi
exit $status
