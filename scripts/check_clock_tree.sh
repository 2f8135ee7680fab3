#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/6_final.odb}
work=${CHECK_DIR:-build/checks}/clock_tree
mkdir -p "$work"

# the limit can be lowered for a trial, never raised above the specification's 350 ps
limit=${INSERTION_LIMIT_PS:-350}
if ! awk -v limit="$limit" 'BEGIN { exit !(limit + 0 == limit && limit > 0 && limit <= 350) }'; then
    echo "FIGURE clock_insertion_ss_ps unmeasured"
    echo "check_clock_tree: FAIL, INSERTION_LIMIT_PS=$limit is not a number of ps up to 350"
    exit 1
fi

if [ ! -f "$database" ]; then
    echo "FIGURE clock_insertion_ss_ps unmeasured"
    echo "check_clock_tree: FAIL, $database not found"
    exit 1
fi

# one extraction serves every corner
spef=$work/extracted.spef
rm -f "$spef"

for corner in SS TT FF; do
    CHECK_CORNER=$corner CHECK_DB=$database CHECK_SPEF=$spef PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7} \
        openroad -no_init -exit -threads 4 scripts/clock_insertion.tcl > "$work/$corner.log" 2>&1
    if [ $? -ne 0 ] || [ "$(grep -c '^INSERTION ' "$work/$corner.log")" -ne 2 ]; then
        grep -E "ERROR|Error" "$work/$corner.log" | head -5
        echo "FIGURE clock_insertion_ss_ps unmeasured"
        echo "check_clock_tree: FAIL, no insertion delay at $corner (see $work/$corner.log)"
        exit 1
    fi
done

printf "%-7s %-6s %6s %10s %10s %16s  %s\n" corner clock pins "latest_ps" "mean_ps" "range_ps" "latest pin"
cat "$work"/{SS,TT,FF}.log | awk '/^INSERTION / { printf "%-7s %-6s %6s %10s %10s %16s  %s\n", $2, $3, $5, $4, $7, $8 " to " $9, $6 }'
echo "latest: late arrival with derates at any register or macro clock pin"
echo "mean and range: midway between early and late arrival, flip-flops only"
grep -h "^note:" "$work/SS.log"

worst=$(awk '/^INSERTION SS / { if ($4 > worst) worst = $4 } END { print worst + 0 }' "$work/SS.log")
echo "FIGURE clock_insertion_ss_ps $worst"
over=$(cat "$work"/{SS,TT,FF}.log | awk -v limit="$limit" '/^INSERTION / && $4 > limit { print $3 " at " $2 " (" $4 " ps)" }')
if [ -z "$over" ]; then
    echo "check_clock_tree: pass, limit $limit ps"
    exit 0
fi
echo "check_clock_tree: FAIL, insertion delay above $limit ps:" $over
exit 1
