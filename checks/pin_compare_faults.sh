#!/bin/bash
set -uo pipefail
[ $# -eq 2 ] || [ $# -eq 4 ] || { echo "usage: $0 FIRST_DEF SECOND_DEF [DX DY]" >&2; exit 2; }
first=$1
second=$2
offset=(--offset "${3:-0}" "${4:-0}")
python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BASELINE
if ! $python checks/pin_compare.py "$first" "$second" "${offset[@]}"; then
    echo "pin compare faults: the unchanged DEFs do not pass, so the faults prove nothing" >&2
    exit 1
fi

# FAULTY COPIES
# One east pin moved up by two tracks, and two neighbouring south pins swapped
$python - "$second" "$work" <<'EOF' || { echo "pin compare faults: cannot write the faulty copies" >&2; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
placement = r"(^    - {name} \+ NET .*?\+ FIXED \( )(-?\d+) (-?\d+)( \))"

def place(text, name, replace):
    pattern = re.compile(placement.format(name=re.escape(name)), re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"pin {name} has no FIXED placement")
    x, y = replace(int(match.group(2)), int(match.group(3)))
    return text[:match.start(2)] + f"{x} {y}" + text[match.end(3):], (int(match.group(2)), int(match.group(3)))

moved, _ = place(text, "res_valid", lambda x, y: (x, y + 840))
open(f"{sys.argv[2]}/moved.def", "w").write(moved)

_, first = place(text, "trig_stamp[0]", lambda x, y: (x, y))
_, second = place(text, "trig_stamp[1]", lambda x, y: (x, y))
swapped, _ = place(text, "trig_stamp[0]", lambda x, y: second)
swapped, _ = place(swapped, "trig_stamp[1]", lambda x, y: first)
open(f"{sys.argv[2]}/swapped.def", "w").write(swapped)
EOF

status=0
expect_failure() {
    local name=$1 def=$2 message=$3 output
    output=$($python checks/pin_compare.py "$first" "$def" "${offset[@]}" 2>&1)
    local code=$?
    if [ $code -ne 0 ] && grep -qF -- "$message" <<< "$output"; then
        echo "PASS  $name: fails with \"$(grep -F -- "$message" <<< "$output" | head -1)\""
    else
        echo "FAIL  $name: exit code $code, expected a failure naming \"$message\", got:"
        echo "$output" | head -5
        status=1
    fi
}
expect_failure "moved pin" "$work/moved.def" "east pin res_valid moved"
expect_failure "swapped south pins" "$work/swapped.def" "south pin order differs"

if [ $status -ne 0 ]; then
    echo "pin compare faults FAILED"
    exit 1
fi
echo "pin compare faults passed: both faulty copies fail"
