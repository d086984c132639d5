#!/usr/bin/env bash
# Cell list checks on bad and good inputs

set -u
cd "$(dirname "$0")/.."
out=build/tests/cell_checks
mkdir -p "$out"
failures=0

expect() {
    local label=$1
    local wanted=$2
    local got=$3
    if [ "$got" -eq "$wanted" ]; then
        echo "ok    $label (exit $got)"
    else
        echo "FAIL  $label (exit $got, expected $wanted)"
        failures=$((failures + 1))
    fi
}

expect_line() {
    local label=$1
    local pattern=$2
    local file=$3
    if grep -Eq "$pattern" "$file"; then
        echo "ok    $label"
    else
        echo "FAIL  $label"
        failures=$((failures + 1))
    fi
}

# Derive the list from the kit
echo "== cell list from the kit"
python3 scripts/cell_list.py --out build/celllist > "$out/kit.log" 2>&1
expect "kit list passes its survivor check" 0 $?
grep -E "^  [a-z_ ()]+ +[0-9]+$" "$out/kit.log"

# Run the list on the bad netlists
echo "== cell list on tests/cases/cell_list_stacks.cdl"
python3 scripts/cell_list.py --lef --liberty --cdl tests/cases/cell_list_stacks.cdl \
    --out "$out/stacks" > "$out/stacks.log" 2>&1
expect "bad scan flop fails the survivor check" 1 $?
expect_line "four-high NAND removed" "^NAND4x1_ASAP7_75t_R	series_stack" "$out/stacks/removed.tsv"
expect_line "bad scan flop removed" "^SDFHx1_ASAP7_75t_R	series_stack	nmos 3 pmos 4" "$out/stacks/removed.tsv"
expect_line "keeper behind the clocked inverter not counted" "^SDFHx1_ASAP7_75t_L$" "$out/stacks/approved.txt"

# Run the database check on a clean and a bad placement
for case in good bad; do
    echo "== cell check on tests/cases/cells_$case.def"
    CHECK_DB=tests/cases/cells_$case.def openroad -exit -no_init -no_splash -threads 1 \
        scripts/check_cells.tcl > "$out/cells_$case.log" 2>&1
    status=$?
    grep -E "^(instances|outside|SLVT|clock nets|  outside|  SLVT|FAIL|CELL)" "$out/cells_$case.log"
    if [ "$case" = good ]; then
        expect "clean placement passes" 0 $status
    else
        expect "bad placement fails" 1 $status
    fi
done
expect_line "removed cells found" "^FAIL: 3 instances outside the approved list" "$out/cells_bad.log"
expect_line "SLVT share found" "^FAIL: SLVT share above 25%" "$out/cells_bad.log"
expect_line "SLVT clock buffer found" "^FAIL: SLVT cells in the clock tree" "$out/cells_bad.log"

if [ "$failures" -ne 0 ]; then
    echo "CELL CHECKS FAIL ($failures)"
    exit 1
fi
echo "CELL CHECKS PASS"
