#!/usr/bin/env bash
# Scan shift simulation through every chain
#
# scripts/check_scan.sh DATABASE [OUT]   traces the chains of a placed or routed database, writes
#                                        its netlist and shifts a pattern through all 17 chains
# SCAN_SKEW=1 scripts/check_scan.sh ...  expects every chain one flop longer than traced, which
#                                        must fail (the check's own failing case)
set -u
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

database=${1:?database}
out=${2:-build/scan}
skew=${SCAN_SKEW:-0}
mkdir -p "$out"
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib* | grep -v SRAM)

echo "check_scan: tracing the chains of $database"
if ! SCAN_DB=$database SCAN_OUT=$out openroad -exit -no_splash -no_init -threads 4 scripts/scan_trace.tcl \
     > "$out/trace.log" 2>&1; then
  tail -5 "$out/trace.log"
  echo "check_scan: TRACE FAIL"
  exit 1
fi
grep "^scan_trace" "$out/trace.log"

echo "check_scan: writing cell models and the bench"
python3 scripts/cell_models.py "$out/netlist.v" "$out/cells.v" $libraries || exit 1
python3 scripts/scan_bench.py "$out/chains.txt" "$out/scan_tb.v" "$skew" || exit 1

echo "check_scan: compiling with Icarus"
if ! iverilog -g2012 -o "$out/scan.vvp" -s zenc_scan_tb "$out/netlist.v" "$out/cells.v" tb/macros/*.sv \
     "$out/scan_tb.v" > "$out/compile.log" 2>&1; then
  tail -10 "$out/compile.log"
  echo "check_scan: COMPILE FAIL"
  exit 1
fi

echo "check_scan: simulating"
timeout 3600 vvp -n "$out/scan.vvp" > "$out/sim.log" 2>&1
grep "^scan" "$out/sim.log" | head -30
if grep -q "^SCAN PASS" "$out/sim.log"; then
  echo "check_scan: PASS"
  exit 0
fi
echo "check_scan: FAIL"
exit 1
