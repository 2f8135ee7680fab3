#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=${CHECK_DIR:-build/checks}/x_reset
classes=${NUM_CLASSES:-4}
mkdir -p "$work"

# an RTL file named on the command line stands in for the design.json file of the same name
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            file=$replacement
        fi
    done
    files+=("$file")
done

if ! iverilog -g2012 -o "$work/x_reset.vvp" -s x_reset_tb -P x_reset_tb.NUM_CLASSES="$classes" \
        scripts/x_reset_tb.v tb/models/ICGx4_ASAP7_75t_L.v tb/models/fakeram7_256x32.v "${files[@]}" \
        > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "check_x_reset: FAIL, the RTL does not compile"
    exit 1
fi

timeout 600 vvp -n "$work/x_reset.vvp" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"
if grep -qx "PASS" "$work/sim.log" && grep -q "^FIGURE x_reset_unknown_cycles 0$" "$work/sim.log"; then
    echo "check_x_reset: pass"
    exit 0
fi
grep -q "^FIGURE " "$work/sim.log" || echo "FIGURE x_reset_unknown_cycles unmeasured"
echo "check_x_reset: FAIL"
exit 1
