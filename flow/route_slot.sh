#!/bin/sh
# Runs a command while holding one of ROUTE_SLOTS slots (default 2) under build/locks.
# The detailed router takes 16 to 18 GB for one of these layouts, so three at once exhaust a 48 GB machine and
# the kernel kills one; products built side by side take turns here instead.
slots=${ROUTE_SLOTS:-2}
mkdir -p build/locks
while :; do
    for slot in $(seq 1 "$slots"); do
        flock -n -E 75 "build/locks/route_$slot" "$@"
        status=$?
        if [ "$status" -ne 75 ]; then
            exit "$status"
        fi
    done
    sleep 20
done
