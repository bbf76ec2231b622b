#!/bin/bash
# path_classes.sh BUILD_DIR OUT_DIR: endpoints within 0.25 ns of failing in each library, mode and corner,
# then the pins over the flow's slew limit and how each sign-off mode times them. Four sessions at a time.
set -euo pipefail
build=$1
out=$2
mkdir -p "$out"
names=()
for library in kit platform; do
    for mode in func shift; do
        for scene in slow typ fast; do
            case $scene in
                typ) spef=$build/6_final.spef ;;
                *)   spef=$build/6_final_$scene.spef ;;
            esac
            env BUILD_DIR="$build" SCENE=$scene MODE=$mode LIBRARY=$library WINDOW=0.25 ODB="$build/6_final.odb" \
                SPEF="$spef" OUT="$out/${library}_${mode}_$scene.csv" \
                openroad -exit -no_init -threads 1 flow/lib/path_classes.tcl > "$out/${library}_${mode}_$scene.log" 2>&1 &
            names+=("${library}_${mode}_$scene")
            while [ "$(jobs -r | wc -l)" -ge 4 ]; do
                sleep 2
            done
        done
    done
done
wait

# SLEW AND LOAD PINS
for scene in slow fast; do
    env BUILD_DIR="$build" SCENE=$scene VIEW=flow SPEF="$build/6_final_$scene.spef" OUT="$out/electrical_flow_$scene.csv" \
        openroad -exit -no_init -threads 1 flow/lib/electrical_classes.tcl > "$out/electrical_flow_$scene.log" 2>&1 &
done
wait
for scene in slow fast; do
    for mode in func shift; do
        env BUILD_DIR="$build" SCENE=$scene VIEW=$mode PINS="$out/electrical_flow_$scene.csv" SPEF="$build/6_final_$scene.spef" \
            OUT="$out/electrical_${mode}_$scene.csv" \
            openroad -exit -no_init -threads 1 flow/lib/electrical_classes.tcl > "$out/electrical_${mode}_$scene.log" 2>&1 &
    done
done
wait

# Every session must have written its table
status=0
for name in "${names[@]}" electrical_flow_slow electrical_flow_fast electrical_func_slow electrical_shift_slow \
    electrical_func_fast electrical_shift_fast; do
    if [ ! -s "$out/$name.csv" ]; then
        echo "path_classes: $out/$name.csv was not written, log in $out/$name.log" >&2
        status=1
    fi
done
exit $status
