#!/usr/bin/env bash
# Four-state reset check in Icarus
#
# scripts/check_xprop.sh [RTL_DIR]    runs the check on the RTL in RTL_DIR (default rtl)
# scripts/check_xprop.sh --self-test  applies tests/faults/xprop_unreset.patch to a copy and
#                                     expects the check to fail
set -u
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

WORK=build/xcheck
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

run_check() {
  local rtl=$1
  local folder=$2
  mkdir -p "$folder"
  local files="$rtl/zenc_pkg.sv $rtl/zenc_tables_pkg.sv"
  for file in "$rtl"/*.sv; do
    case "$(basename "$file")" in
      zenc_pkg.sv|zenc_tables_pkg.sv|kilkee_zenc.sv) ;;
      *) files="$files $file" ;;
    esac
  done
  files="$files $rtl/kilkee_zenc.sv"
  echo "check_xprop: compiling $rtl with Icarus"
  if ! iverilog -g2012 -o "$folder/xcheck.vvp" -s zenc_xcheck_tb $files tb/macros/*.sv "$CELLS" \
       tb/zenc_xcheck_tb.sv > "$folder/compile.log" 2>&1; then
    tail -20 "$folder/compile.log"
    echo "check_xprop: COMPILE FAIL"
    return 1
  fi
  echo "check_xprop: simulating"
  timeout 600 vvp -n "$folder/xcheck.vvp" > "$folder/sim.log" 2>&1
  grep "^xcheck" "$folder/sim.log"
  if grep -q "^XCHECK PASS" "$folder/sim.log"; then
    echo "check_xprop: PASS"
    return 0
  fi
  grep "^XCHECK" "$folder/sim.log"
  echo "check_xprop: FAIL"
  return 1
}

if [ "${1:-}" = "--self-test" ]; then
  rm -rf "$WORK/bad"
  mkdir -p "$WORK/bad"
  cp -r rtl "$WORK/bad/rtl"
  if ! patch -s -d "$WORK/bad" -p1 < tests/faults/xprop_unreset.patch; then
    echo "check_xprop: self-test patch does not apply"
    exit 1
  fi
  if run_check "$WORK/bad/rtl" "$WORK/bad"; then
    echo "check_xprop: SELF-TEST FAIL, the unreset copy passed"
    exit 1
  fi
  echo "check_xprop: self-test passed, the unreset copy was rejected"
  exit 0
fi

run_check "${1:-rtl}" "$WORK/rtl"
