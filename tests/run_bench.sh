#!/usr/bin/env bash
# Top-level bench runs
#
# Usage: [RTL_DIR=dir] [BENCH_BUILD=dir] tests/run_bench.sh [TEST...]   (no argument runs every test)

set -u
cd "$(dirname "$0")/.."

TESTS_ALL="modes decline overflow backpressure reset_core reset_apb reset_hist apb backtoback workload paced reset_copy
lanes_two"
TESTS="${*:-$TESTS_ALL}"
BUILD=${BENCH_BUILD:-build/tb}
PERIOD_NS=1.25
JOBS=${JOBS:-4}

# Collect sources: packages first, the top last
# RTL_DIR names another copy of the RTL, such as one with a mutant applied.
RTL_DIR=${RTL_DIR:-rtl}
RTL="$RTL_DIR/zenc_pkg.sv $RTL_DIR/zenc_tables_pkg.sv"
for file in "$RTL_DIR"/*.sv; do
  case "$(basename "$file")" in
    zenc_pkg.sv|zenc_tables_pkg.sv|kilkee_zenc.sv) ;;
    *) RTL="$RTL $file" ;;
  esac
done
RTL="$RTL $RTL_DIR/kilkee_zenc.sv"

# Add kit cells only when the RTL names one
CELLS=""
if grep -q "_ASAP7_75t_" "$RTL_DIR"/*.sv; then
  CELLS="$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v | tr '\n' ' ')"
fi

# Build the bench from a list of sources into a folder
build_bench() {
  local sources=$1
  local folder=$2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -j "$JOBS" --top-module zenc_tb -Mdir "$BUILD/$folder" \
    $sources tb/macros/*.sv $CELLS tb/zenc_tb.sv > "$BUILD/$folder.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$BUILD/$folder/Vzenc_tb" ]; then
    tail -30 "$BUILD/$folder.log"
    echo "run_bench: BUILD FAIL (see $BUILD/$folder.log)"
    exit 1
  fi
}

mkdir -p "$BUILD"
echo "run_bench: building zenc_tb from $RTL_DIR in $BUILD/obj"
build_bench "$RTL" obj

# Build a copy at two lanes for the tests that run there
# Its cases carry no latency or interval bound, since those of the other cases are four-lane figures.
TESTS_TWO_LANES="lanes_two"
two_lanes=0
for test in $TESTS; do
  case " $TESTS_TWO_LANES " in *" $test "*) two_lanes=1 ;; esac
done
if [ $two_lanes -eq 1 ]; then
  rm -rf "$BUILD/rtl_two"
  mkdir -p "$BUILD/rtl_two"
  cp "$RTL_DIR"/*.sv "$BUILD/rtl_two/"
  sed -i 's/parameter int HUF_LANES = 4;/parameter int HUF_LANES = 2;/' "$BUILD/rtl_two/zenc_pkg.sv"
  if ! grep -q "parameter int HUF_LANES = 2;" "$BUILD/rtl_two/zenc_pkg.sv"; then
    echo "run_bench: BUILD FAIL, HUF_LANES not found in $RTL_DIR/zenc_pkg.sv"
    exit 1
  fi
  RTL_TWO=$(echo "$RTL" | sed "s|$RTL_DIR/|$BUILD/rtl_two/|g")
  echo "run_bench: building zenc_tb at two lanes in $BUILD/obj_two"
  build_bench "$RTL_TWO" obj_two
fi

# Run each test and print its verdict
failed=0
for test in $TESTS; do
  log="$BUILD/$test.log"
  binary="$BUILD/obj/Vzenc_tb"
  case " $TESTS_TWO_LANES " in *" $test "*) binary="$BUILD/obj_two/Vzenc_tb" ;; esac
  start=$(date +%s.%N)
  timeout 120 "$binary" "+test=$test" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  last=$(grep -v "^- " "$log" | tail -1)
  figures=$(grep "^FIGURE" "$log" | tr '\n' ' ')
  bounds=$(grep "cycle model" "$log" | sed 's/^zenc_tb: //' | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-14s PASS  %6.1f s  %s%s\n" "$test" "$seconds" "$figures" "$bounds"
  else
    printf "%-14s FAIL  %6.1f s  %s\n" "$test" "$seconds" "${verdict:-exit $status, no verdict}"
    failed=$((failed + 1))
  fi
done
echo "run_bench: $(echo $TESTS | wc -w) runs, $failed failed"
[ $failed -eq 0 ]
