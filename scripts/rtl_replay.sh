#!/usr/bin/env bash
# RTL and netlist replay in lock step
#
# Usage: [REPLAY_NETLIST=file] [REPLAY_POINTS=file] [REPLAY_BUILD=dir] scripts/rtl_replay.sh [TEST...]
set -u
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

netlist=${REPLAY_NETLIST:-build/flow/results/asap7/kilkee_zenc/base/1_2_yosys.v}
points=${REPLAY_POINTS:-build/signoff/full/rtl/points.txt}
out=${REPLAY_BUILD:-build/replay}
tests="${*:-modes workload reset_core}"
mkdir -p "$out"
for file in "$netlist" "$points"; do
  if [ ! -s "$file" ]; then
    echo "rtl_replay: FAIL, $file is missing"
    exit 1
  fi
done

# Rename both tops so that the wrapper can take the name kilkee_zenc
echo "rtl_replay: copying the RTL top and $netlist into $out"
sed 's/^module kilkee_zenc$/module zenc_replay_rtl/' rtl/kilkee_zenc.sv > "$out/zenc_replay_rtl.sv"
# Yosys writes "module kilkee_zenc(", OpenROAD "module kilkee_zenc ("
sed 's/^module kilkee_zenc *(/module zenc_replay_netlist(/' "$netlist" > "$out/netlist.v"
if [ "$(grep -c '^module zenc_replay_rtl$' "$out/zenc_replay_rtl.sv")" != 1 ] ||
   [ "$(grep -c '^module zenc_replay_netlist(' "$out/netlist.v")" != 1 ]; then
  echo "rtl_replay: FAIL, a top module was not renamed"
  exit 1
fi

# Write cell models, which the RTL's clock gates use as well
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib* | grep -v SRAM)
python3 scripts/cell_models.py "$out/netlist.v" "$out/cells.v" $libraries || exit 1

# Collect RTL sources, with the renamed top last
rtl="rtl/zenc_pkg.sv rtl/zenc_tables_pkg.sv"
for file in rtl/*.sv; do
  case "$(basename "$file")" in
    zenc_pkg.sv|zenc_tables_pkg.sv|kilkee_zenc.sv) ;;
    *) rtl="$rtl $file" ;;
  esac
done
rtl="$rtl $out/zenc_replay_rtl.sv"
warnings="-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MULTIDRIVEN"

# Elaborate the RTL alone to learn its register names and ranges
echo "rtl_replay: elaborating the RTL"
if ! verilator --json-only --flatten --public-flat-rw $warnings --top-module zenc_replay_rtl --Mdir "$out/tree" \
     $rtl tb/macros/*.sv "$out/cells.v" > "$out/tree.log" 2>&1; then
  tail -10 "$out/tree.log"
  echo "rtl_replay: FAIL, the RTL does not elaborate"
  exit 1
fi
python3 scripts/rtl_replay_points.py "$out/netlist.v" "$out/tree/Vzenc_replay_rtl.tree.json" "$points" \
  "$out/replay_points.svh" zenc_replay_rtl || exit 1

# Build the bench around both copies
# Unknowns start and assign as zero in both copies alike, memories included.
echo "rtl_replay: building the lock-step bench in $out/obj (several minutes)"
start=$(date +%s)
verilator --binary --timing $warnings --x-assign 0 --x-initial 0 -j 4 --output-groups 8 --output-split-cfuncs 2000 \
  --top-module zenc_tb -Mdir "$out/obj" -I"$out" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  $rtl "$out/netlist.v" "$out/cells.v" tb/macros/*.sv tb/zenc_replay_tb.sv tb/zenc_tb.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/Vzenc_tb" ]; then
  grep -m 10 "%Error" "$out/build.log"
  tail -5 "$out/build.log"
  echo "rtl_replay: FAIL, the bench does not build (see $out/build.log)"
  exit 1
fi
echo "rtl_replay: built in $(( $(date +%s) - start )) s"

# Run each test and keep its first differences
failed=0
rm -f "$out"/*.untoggled
for test in $tests; do
  log="$out/$test.log"
  echo "rtl_replay: running $test"
  start=$(date +%s)
  timeout 1200 "$out/obj/Vzenc_tb" "+test=$test" "+period_ns=1.25" "+replay_points=$out/replay_points.svh" \
    "+replay_untoggled=$out/$test.untoggled" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep "MISMATCH" "$log" | head -20
  grep "^replay: test\|toggled\|enable is low" "$log"
  echo "rtl_replay: $(grep -c "recoded .* is netlist code" "$log") recoded state encodings seen (listed in $log)"
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  verdict=$(grep -E "^REPLAY (PASS|FAIL)" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$bench" = "BENCH PASS" ] && [ "$verdict" = "REPLAY PASS" ]; then
    echo "rtl_replay: $test PASS in $seconds s"
  else
    echo "rtl_replay: $test FAIL in $seconds s (exit $status, ${bench:-no bench verdict}, ${verdict:-no replay verdict})"
    failed=$((failed + 1))
  fi
done
# Summarize the sign-off points that no run exercised
# A register bit that never toggled was compared at one value only.
untoggled=$(for test in $tests; do [ -s "$out/$test.untoggled" ] && echo "$out/$test.untoggled"; done)
if [ -n "$untoggled" ]; then
  python3 scripts/rtl_replay_points.py --toggles "$points" $untoggled
fi
echo "rtl_replay: $(echo $tests | wc -w) runs, $failed failed"
[ $failed -eq 0 ]
