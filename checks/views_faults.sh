#!/bin/bash
set -uo pipefail
views=${1:?usage: checks/views_faults.sh VIEWS_DIR BUILD_DIR}
build=${2:?usage: checks/views_faults.sh VIEWS_DIR BUILD_DIR}
: "${VIEWS_CHECK:?run through make views_faults, which gives the check command and corners}"
: "${CORNERS:?run through make views_faults, which gives the check command and corners}"
: "${MODEL_SDC:?run through make views_faults, which gives the model SDC}"
block=${BLOCK:-aml}
threads=${THREADS:-4}
out=${OUT_DIR:-build/checks/views_faults}
rm -rf "$out"
mkdir -p "$out"
misses=()

# Runs the views check, and a run that hangs counts as a failed run. The SDC timing keeps the result of
# each openroad session, so only a copy with a changed SDC, netlist or SPEF times again.
run_check() {
    local name=$1
    shift
    timeout 1800 $VIEWS_CHECK --views "$out/$name" "$@" > "$out/$name.log" 2>&1
}

# A faulty copy of the views, each file a link to the original until a fault replaces it
make_copy() {
    mkdir -p "$out/$1"
    cp -rs "$(realpath "$views")/." "$out/$1/"
}

replace() {
    local name=$1 file=$2
    rm -f "$out/$name/$file"
    cat > "$out/$name/$file"
}

# Requires a failing run with a FAIL entry of the check (its line or the lines below it) matching the message
expect_failure() {
    local name=$1 check=$2 message=$3
    local entry
    shift 3
    if run_check "$name" "$@"; then
        echo "MISSED   $name: the check passed"
        misses+=("$name missed")
        return
    fi
    entry=$(awk -v check="$check" '
        index($0, "FAIL  " check " ") == 1 { inside = 1; print; next }
        inside && /^      / { print; next }
        { inside = 0 }' "$out/$name.log" | grep -E -m1 -- "$message")
    if [ -z "$entry" ]; then
        echo "MISSED   $name: no FAIL entry for '$check' with '$message'"
        grep '^FAIL\|FAILED' "$out/$name.log" | cut -c1-240 | sed 's/^/         /'
        misses+=("$name missed")
        return
    fi
    echo "caught   $name"
    echo "         $(echo "${entry:0:220}" | sed 's/^ *//')"
}

# UNMODIFIED VIEWS
make_copy unmodified
if run_check unmodified; then
    echo "passes   unmodified   $(tail -1 "$out/unmodified.log")"
else
    echo "FAILS    unmodified   $(tail -1 "$out/unmodified.log")"
    grep '^FAIL' "$out/unmodified.log" | cut -c1-240 | sed 's/^/         /'
    misses+=("the unmodified views fail")
fi

# Cell and SRAM corner of the slow, typical and fast views
read -r slow typical fast <<< "$CORNERS"
slow_lib=${block}_${slow%%:*}.lib
typ_lib=${block}_${typical%%:*}.lib
fast_lib=${block}_${fast%%:*}.lib

# FAST VIEW WITH BOTH CORNERS LOADED
# Written as a stock flow writes several corners in one session
make_copy two_corner_fast
cat > "$out/two_corner_fast.tcl" <<EOF
source flow/$block/setup.tcl
set slow [list \$cell_dir/lib/sg13g2_stdcell_${slow%%:*}.lib]
set fast [list \$cell_dir/lib/sg13g2_stdcell_${fast%%:*}.lib]
foreach macro \$macros {
    lappend slow \$sram_dir/lib/\${macro}_${slow#*:}.lib
    lappend fast \$sram_dir/lib/\${macro}_${fast#*:}.lib
}
foreach library [concat \$slow \$fast] {
    read_liberty \$library
}
read_db $build/6_final.odb
define_scene slow -liberty \$slow
define_scene fast -liberty \$fast
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
set ::clock_tree_built 1
read_sdc $MODEL_SDC
write_timing_model -scene fast -library_name $block -cell_name $block $out/two_corner_fast.lib
EOF
rm -f "$out/two_corner_fast/$fast_lib"
if env BLOCK="$block" timeout 600 openroad -exit -no_init -threads "$threads" "$out/two_corner_fast.tcl" \
    > "$out/two_corner_fast.make.log" 2>&1 && [ -s "$out/two_corner_fast.lib" ]; then
    cp "$out/two_corner_fast.lib" "$out/two_corner_fast/$fast_lib"
    expect_failure two_corner_fast "clock-to-output" "do not fall from slow to fast, first res_"
else
    echo "MISSED   two_corner_fast: the faulty view was not written ($out/two_corner_fast.make.log)"
    misses+=("two_corner_fast not built")
fi

# LIBERTY FAULTS
make_copy slow_as_fast
replace slow_as_fast "$fast_lib" < "$views/$slow_lib"
expect_failure slow_as_fast "conditions" "${fast%%:*}: nom_voltage"

make_copy output_as_input
sed '/pin("res_valid")/,/direction/s/direction : output/direction : input/' "$views/$typ_lib" \
    | replace output_as_input "$typ_lib"
expect_failure output_as_input "liberty pins" "res_valid is input in the Liberty and output in the netlist"

make_copy zero_setup
awk '/pin\("pix_valid"\)/ { pin = 1 } pin && /setup_rising/ { setup = 1 }
     setup && /values/ { sub(/values\("[^"]*"\)/, "values(\"0.00000\")") }
     setup && /^    }/ { pin = 0; setup = 0 } { print }' "$views/$slow_lib" | replace zero_setup "$slow_lib"
expect_failure zero_setup "arcs" "pix_valid has a setup arc of zero"

# LEF FAULTS
make_copy missing_lef_pin
sed '/^  PIN res_valid$/,/^  END res_valid$/d' "$views/$block.lef" | replace missing_lef_pin "$block.lef"
expect_failure missing_lef_pin "lef pins" "in the netlist only: res_valid"

make_copy supply_on_metal5
sed '/^  PIN VDD$/,/^  END VDD$/s/LAYER TopMetal1/LAYER Metal5/' "$views/$block.lef" | replace supply_on_metal5 "$block.lef"
expect_failure supply_on_metal5 "lef supply" "VDD has shapes on \['Metal5'\]"

make_copy open_metal4
awk '/^  OBS$/ { obstruction = 1 } obstruction && /LAYER Metal4 ;/ { skip = 2 }
     skip > 0 { skip--; next } { print }' "$views/$block.lef" | replace open_metal4 "$block.lef"
expect_failure open_metal4 "lef obstructions" "Metal4 is not obstructed"

# PIN TABLE FAULTS
make_copy moved_pin
awk -F, -v OFS=, '$1 == "pix_valid" { $5 = sprintf("%.3f", $5 + 0.48) } { print }' "$views/${block}_pins.csv" \
    | replace moved_pin "${block}_pins.csv"
expect_failure moved_pin "pin table" "pix_valid: table west"

make_copy swapped_order
awk -F, -v OFS=, '$2 == "south" && $6 == 1 { $6 = 2; print; next } $2 == "south" && $6 == 2 { $6 = 1 } { print }' \
    "$views/${block}_pins.csv" | replace swapped_order "${block}_pins.csv"
expect_failure swapped_order "pin table" "is number [12] on the south edge, the table says [12]"

# PARASITICS, CONSTRAINTS AND FILES
make_copy slow_spef_as_fast
ln -sf "$(realpath "$views/${block}_slow.spef")" "$out/slow_spef_as_fast/${block}_fast.spef"
expect_failure slow_spef_as_fast "spef" "C_UNIT"

make_copy driving_cell
cp "sdc/${block}_func.sdc" "$out/driving_cell_model.sdc"
expect_failure driving_cell "sdc" "the model SDC sets a driving cell" --model-sdc "$out/driving_cell_model.sdc"

# The mode's SDC itself, which sources sign-off's script, in place of a hand-off SDC
make_copy sourced_sdc
replace sourced_sdc "${block}_func_typ.sdc" < "sdc/${block}_func.sdc"
expect_failure sourced_sdc "file references" "${block}_func_typ.sdc line [0-9]+: source /"

# One budget 0.2 ns away from the others of its clock
make_copy pixel_budget
awk '$1 == "set_input_delay" && $4 == "-max" && $6 == "$pixel_inputs" { $5 = sprintf("%.3f", $5 + 0.2) } { print }' \
    "$views/${block}_func_slow.sdc" | replace pixel_budget "${block}_func_slow.sdc"
expect_failure pixel_budget "sdc timing" "func slow input pix_[a-z_]+(\[[0-9]+\])? setup: slack"

# A hand-off SDC that leaves the pins to the Liberty's slew limit
make_copy dropped_max_transition
grep -v '^set_max_transition ' "$views/${block}_shift_fast.sdc" | replace dropped_max_transition "${block}_shift_fast.sdc"
expect_failure dropped_max_transition "max transition" "shift fast: no set_max_transition on the design"

# A Liberty view that reads the kit's
make_copy liberty_include
sed '0,/^library/s|^library.*$|&\n  include_file ("/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib") ;|' \
    "$views/$typ_lib" | replace liberty_include "$typ_lib"
expect_failure liberty_include "file references" "$typ_lib line [0-9]+: include_file"

make_copy missing_netlist
rm -f "$out/missing_netlist/$block.v"
expect_failure missing_netlist "files" "missing or empty: .*$block.v"

make_copy renamed_gds
rm -f "$out/renamed_gds/$block.gds"
if ${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}} -c '
import sys, klayout.db as db
layout = db.Layout()
layout.create_cell("other")
layout.write(sys.argv[1])' "$out/renamed_gds/$block.gds"; then
    expect_failure renamed_gds "cell name" "GDS top cells \['other'\]"
else
    echo "MISSED   renamed_gds: the faulty GDS was not written"
    misses+=("renamed_gds not built")
fi

if [ ${#misses[@]} -gt 0 ]; then
    echo "views fault check FAILED: $(IFS=,; echo "${misses[*]}" | sed 's/,/, /g')"
    exit 1
fi
echo "views fault check passed: every fault was caught and the unmodified views pass"
