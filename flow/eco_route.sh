#!/bin/bash
# Routes an ECO's edited database, again after each DRT-1231.
#
#   flow/eco_route.sh RESULTS_DIR LOG_DIR OUTPUT_ODB ATTEMPTS ORFS-COMMAND...
#
# Each attempt runs flow/eco_route.tcl through the flow's own Makefile (the
# command that follows ATTEMPTS, without its target). When an attempt reports
# DRT-1231 on a pin, the pin is added to RESULTS_DIR/eco_access_pins.txt and
# the attempt is stopped, since the router goes on with its iteration after
# the message; the next attempt routes the nets of that pin's cell again as
# well. Any other failure, or DRT-1231 in every attempt, fails.
#
# When the router leaves violations against held wires (ECO_ROUTE = held or
# special), flow/eco_route.tcl names those nets, and the next attempt routes
# them again too.
#
# ECO_EDIT_NAME names the edited database in RESULTS_DIR (5_2_eco_edit.odb),
# and ECO_ROUTE_STEM the logs, the pin list and the net list (5_2_eco_route),
# so that the cut-spacing fix (flow/cut_fix.tcl) routes the same way.
set -u
if [ $# -lt 5 ]; then
    echo "usage: $0 RESULTS_DIR LOG_DIR OUTPUT_ODB ATTEMPTS ORFS-COMMAND..." >&2
    exit 2
fi
results=$1
logs=$2
output=$3
attempts=$4
shift 4
script=$(cd "$(dirname "$0")" && pwd)/eco_route.tcl
edit=${ECO_EDIT_NAME:-5_2_eco_edit.odb}
stem=${ECO_ROUTE_STEM:-5_2_eco_route}
if [ "$stem" = 5_2_eco_route ]; then
    pins=$(cd "$results" && pwd)/eco_access_pins.txt
    nets=5_2_eco_access_nets.txt
else
    pins=$(cd "$results" && pwd)/${stem}_access_pins.txt
    nets=${stem}_access_nets.txt
fi
conflicts=$(cd "$results" && pwd)/${stem}_conflict_nets.txt
rm -f "$pins" "$conflicts"

for attempt in $(seq 1 "$attempts"); do
    log=$logs/$stem$attempt.log
    rm -f "$log"
    setsid "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=$stem$attempt \
        ECO_EDIT_DB="$edit" ECO_ACCESS_PINS="$pins" ECO_ACCESS_NETS="$nets" ECO_CONFLICT_NETS="$conflicts" ECO_OUTPUT_DB="$output" &
    session=$!
    stopped=0
    while kill -0 "$session" 2>/dev/null; do
        if [ -f "$log" ] && grep -q '^\[ERROR DRT-1231\]' "$log"; then
            kill -TERM -- "-$session" 2>/dev/null
            stopped=1
            break
        fi
        sleep "${ECO_ROUTE_POLL:-20}"
    done
    wait "$session"
    status=$?
    if [ "$status" -eq 0 ] && [ "$stopped" -eq 0 ]; then
        echo "eco route: routed in attempt $attempt"
        exit 0
    fi
    if [ ! -f "$log" ]; then
        echo "eco route: FAIL, attempt $attempt left no log at $log" >&2
        exit 1
    fi
    held=$(sed -n 's/^eco route: violations with held nets: //p' "$log" | head -n 1)
    if [ "$stopped" -eq 0 ] && [ -n "$held" ]; then
        echo "eco route: attempt $attempt left violations with the held nets $held; they are routed again"
        echo "$held" | tr ' ' '\n' >> "$conflicts"
        continue
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
        echo "eco route: FAIL, attempt $attempt stopped without DRT-1231 (see $log)" >&2
        exit 1
    fi
    echo "eco route: attempt $attempt stopped with DRT-1231 on $pin; the nets of its cell are routed again"
    echo "$pin" >> "$pins"
done
echo "eco route: FAIL, DRT-1231 in each of $attempts attempts" >&2
exit 1
