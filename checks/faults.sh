#!/bin/bash
set -uo pipefail

database=${1:?usage: checks/faults.sh PLACED_DB}
block=${BLOCK:-aml}
build=${BUILD_DIR:-$(dirname "$database")}
threads=${THREADS:-8}
out=build/checks/faults_$block
mkdir -p "$out"
misses=()

# Runs the placement check, and a run that hangs counts as a failed run
run_check() {
    local name=$1 odb=$2
    shift 2
    env BLOCK="$block" BUILD_DIR="$build" THREADS="$threads" ODB="$odb" "$@" \
        timeout 300 openroad -exit -no_init -threads "$threads" checks/placement.tcl > "$out/$name.log" 2>&1
}

# UNMODIFIED DATABASE
if run_check unmodified "$database"; then
    echo "passes   unmodified   $(grep '^placement check' "$out/unmodified.log")"
else
    echo "FAILS    unmodified   $(grep '^placement check' "$out/unmodified.log" || tail -1 "$out/unmodified.log")"
    grep '^FAIL' "$out/unmodified.log" | cut -c1-240 | sed 's/^/         /'
    misses+=("the unmodified database fails")
fi

# Requires a failing run whose FAIL line for the check matches the expected message. A check
# that already fails on the unmodified database cannot show its fault.
expect_failure() {
    local name=$1 check=$2 message=$3
    local line
    if grep -q "^FAIL  $check " "$out/unmodified.log"; then
        echo "NOT SHOWN $name: '$check' already fails on the unmodified database"
        misses+=("$name not shown")
        return
    fi
    if grep -q '^placement check passed' "$out/$name.log"; then
        echo "MISSED   $name: the check passed"
        misses+=("$name missed")
        return
    fi
    line=$(grep -E "^FAIL  $check +.*$message" "$out/$name.log" | head -1)
    if [ -z "$line" ]; then
        echo "MISSED   $name: no FAIL line for '$check' with '$message'"
        grep '^FAIL\|^placement\|ERROR' "$out/$name.log" | cut -c1-240 | sed 's/^/         /'
        misses+=("$name missed")
        return
    fi
    echo "caught   $name"
    echo "         ${line:0:300}"
}

# Builds a faulty copy with tests/faults/NAME.tcl
make_fault() {
    local name=$1
    rm -f "$out/$name.odb"
    if ! env IN="$database" OUT="$out/$name.odb" BLOCK="$block" \
        timeout 300 openroad -exit -no_init -threads "$threads" "tests/faults/$name.tcl" > "$out/$name.make.log" 2>&1 \
        || [ ! -f "$out/$name.odb" ]; then
        echo "MISSED   $name: the faulty copy was not written ($out/$name.make.log)"
        misses+=("$name not built")
        return 1
    fi
}

if [ -z "${BASE_BLOCK:-}" ]; then
    # DATABASE FAULTS
    for fault in \
        "strip_macro|strip band|1 macros, 0 cells and 0 west or east pins in it" \
        "strip_cell|strip band|0 macros, 1 cells and 0 west or east pins in it" \
        "west_port|pin sides|apb_psel on west, planned north" \
        "rotate_macro|macro orientation|u_bank_m3.u_macro R180" \
        "halo_cell|macro halos|by u_gstore.u_bank_f1.u_macro" \
        "mixed_chains|chain stitching|on clk and pclk"; do
        IFS='|' read -r name check message <<< "$fault"
        if make_fault "$name"; then
            run_check "$name" "$out/$name.odb"
            expect_failure "$name" "$check" "$message"
        fi
    done

    # SETTING FAULT
    sed 's/^set scan_chains .*/set scan_chains 7/' "flow/$block/setup.tcl" > "$out/chain_setting.tcl"
    run_check chain_setting "$database" SETUP="$out/chain_setting.tcl"
    expect_failure chain_setting "chain setting" "scan_chains 7, planned 8"

    sed 's/^set frozen_cell_area .*/set frozen_cell_area 700000/' "flow/$block/setup.tcl" > "$out/area_setting.tcl"
    run_check area_setting "$database" SETUP="$out/area_setting.tcl"
    expect_failure area_setting "utilization outline" "from 700000 um2 of cells at RTL freeze"

else
    # REVISION B
    # B's setting gives its outline, which the check compares with the database
    sed 's/^set die_area .*/set die_area {0 143.64 2333.76 1666.98}/' "flow/$block/setup.tcl" > "$out/outline_setting.tcl"
    run_check outline_setting "$database" SETUP="$out/outline_setting.tcl"
    expect_failure outline_setting "utilization outline" "die and core differ from the setting"
fi

# UNREADABLE INPUT
run_check missing_database "$out/no_such.odb"
expect_failure missing_database "input" "cannot read"

if [ ${#misses[@]} -gt 0 ]; then
    echo "fault check FAILED: $(IFS=,; echo "${misses[*]}" | sed 's/,/, /g')"
    exit 1
fi
echo "fault check passed: every fault was caught and the unmodified database passes"
