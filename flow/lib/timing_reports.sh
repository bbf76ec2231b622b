#!/bin/bash
# timing_reports.sh OUTPUT: times the final database in each mode at each corner, one session each
set -euo pipefail
output=$1
reports=$(dirname "$output")
logs=$BUILD_DIR/logs
mkdir -p "$logs"
modes=${MODES:?MODES is not set}
scenes=${SCENES:?SCENES is not set}
pids=()
names=()
for library in kit platform; do
for mode in $modes; do
    for scene in $scenes; do
        case $scene in
            typ) spef=$BUILD_DIR/6_final.spef ;;
            *)   spef=$BUILD_DIR/6_final_$scene.spef ;;
        esac
        [ -f "$spef" ] || { echo "timing_reports: $spef is missing" >&2; exit 1; }
        name=${mode}_${scene}_$library
        env SCENE=$scene MODE=$mode SPEF=$spef LIBRARY=$library THREADS=1 \
            openroad -exit -no_init -threads 1 flow/lib/timing_report.tcl > "$logs/final_timing_$name.log" 2>&1 &
        pids+=($!)
        names+=("$name")
    done
done
done
status=0
for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
        echo "timing_reports: session ${names[$index]} failed, log in $logs/final_timing_${names[$index]}.log" >&2
        status=1
    fi
done
[ $status -eq 0 ] || exit 1
: > "$output.tmp"
for name in "${names[@]}"; do
    report=$reports/final_$name.txt
    grep -q "worst" "$report" || { echo "timing_reports: $report has no worst slack" >&2; exit 1; }
    cat "$report" >> "$output.tmp"
done
mv "$output.tmp" "$output"
cat "$output"
