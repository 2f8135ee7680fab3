#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/6_final.odb}
work=${CHECK_DIR:-build/checks}/clock_tree
limit=350
mkdir -p "$work"

if [ ! -f "$database" ]; then
    echo "FIGURE clock_insertion_ss_ps unmeasured"
    echo "check_clock_tree: FAIL, $database not found"
    exit 1
fi

for corner in SS TT FF; do
    CHECK_CORNER=$corner CHECK_DB=$database PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7} \
        openroad -no_init -exit -threads 4 scripts/clock_insertion.tcl > "$work/$corner.log" 2>&1
    if [ $? -ne 0 ] || [ "$(grep -c '^INSERTION ' "$work/$corner.log")" -ne 2 ]; then
        grep -E "ERROR|Error" "$work/$corner.log" | head -5
        echo "FIGURE clock_insertion_ss_ps unmeasured"
        echo "check_clock_tree: FAIL, no insertion delay at $corner (see $work/$corner.log)"
        exit 1
    fi
done

printf "%-7s %-6s %10s %10s  %s\n" corner clock "delay_ps" registers "latest pin"
cat "$work"/{SS,TT,FF}.log | awk '/^INSERTION / { printf "%-7s %-6s %10s %10s  %s\n", $2, $3, $4, $5, $6 }'
grep -h "^note:" "$work/SS.log"

worst=$(awk '/^INSERTION SS / { if ($4 > worst) worst = $4 } END { print worst + 0 }' "$work/SS.log")
echo "FIGURE clock_insertion_ss_ps $worst"
if awk -v worst="$worst" -v limit=$limit 'BEGIN { exit !(worst <= limit) }'; then
    echo "check_clock_tree: pass"
    exit 0
fi
echo "check_clock_tree: FAIL, insertion delay above $limit ps at SS"
exit 1
