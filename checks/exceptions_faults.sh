#!/bin/bash
# Shows the exception check failing on an SDC with a false path on a functional path, on one with an
# exception that it cannot read, on one with an exception left out and on a missing report, and
# passing on the project's SDC.
set -uo pipefail
usage="usage: checks/exceptions_faults.sh FINAL_DB SIGNOFF_REPORT"
odb=${1:?$usage}
report=${2:?$usage}
out=${OUT_DIR:-build/checks/exception_faults}
threads=${THREADS:-4}
mkdir -p "$out"
misses=0

run_check() {
    env BLOCK=${BLOCK:-aml} BUILD_DIR="$out/$1" THREADS=$threads ODB="$odb" REPORT="$3" SDC_DIR="$2" \
        timeout 1800 openroad -exit -no_init -threads "$threads" checks/exceptions.tcl > "$out/$1.log" 2>&1
}

# expect NAME SDC_DIR REPORT PATTERN: the check must fail with a FAIL line matching PATTERN
expect() {
    if run_check "$1" "$2" "$3"; then
        echo "missed   $1: the check passed"
        misses=$((misses + 1))
    elif grep -q "^FAIL  $4" "$out/$1.log"; then
        echo "caught   $1: $(grep -m1 "^FAIL  $4" "$out/$1.log" | cut -c1-160)"
    else
        echo "missed   $1: it failed, but without a FAIL line for $4"
        tail -3 "$out/$1.log"
        misses=$((misses + 1))
    fi
}

if run_check unmodified sdc "$report"; then
    echo "passes   unmodified"
else
    echo "FAILS    unmodified"
    grep '^FAIL' "$out/unmodified.log"
    misses=$((misses + 1))
fi

# FALSE PATH ON A FUNCTIONAL PATH
# The template SRAM read into a correlation tap register, a clk path inside the core
mkdir -p "$out/functional/sdc"
cp sdc/*.sdc "$out/functional/sdc/"
cat >> "$out/functional/sdc/aml_func.sdc" <<'EOF'

# Template read into the first tap bank, taken out of timing
set_false_path -to [get_pins {taps\[59\]$_DFF_P_/D}]
EOF
expect functional "$out/functional/sdc" "$report" "inside one clock"
grep '^FAIL' "$out/functional.log" | sed 's/^/         /'

# EXCEPTION INSIDE A BLOCK
# Not read as an exception, so only the timer's own view of the endpoint shows it
mkdir -p "$out/hidden/sdc"
cp sdc/*.sdc "$out/hidden/sdc/"
cat >> "$out/hidden/sdc/aml_func.sdc" <<'EOF'

if {1} {
    set_false_path -hold -to [get_pins {taps\[59\]$_DFF_P_/D}]
}
EOF
expect hidden "$out/hidden/sdc" "$report" "uncovered"

# EXCEPTION LEFT OUT
mkdir -p "$out/dropped/sdc"
cp sdc/*.sdc "$out/dropped/sdc/"
grep -v 'set_false_path -hold -from \[get_clocks pclk\] -to \[get_clocks clk\]' sdc/aml_shift.sdc \
    > "$out/dropped/sdc/aml_shift.sdc"
expect dropped "$out/dropped/sdc" "$report" "excepted endpoints"

expect no_report sdc "$out/no_such_report.json" "input"

if [ $misses -gt 0 ]; then
    echo "exception fault check FAILED: $misses"
    exit 1
fi
echo "exception fault check passed"
