#!/usr/bin/env bash
# flow/eco_route.sh against a stand-in for the flow's Makefile. The stand-in
# writes each attempt's log with DRT-1231 on a new pin and keeps running, as
# the router does, until FAKE_GOOD_AFTER pins are listed. The script must stop
# each such attempt, list its pin and route again, and it must fail when every
# attempt reports DRT-1231 or an attempt fails without it.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/results" "$work/logs"

cat > "$work/fake_flow.sh" << 'FAKE'
#!/usr/bin/env bash
for argument in "$@"; do
  case $argument in
    RUN_LOG_NAME_STEM=*) stem=${argument#*=} ;;
    ECO_ACCESS_PINS=*) pins=${argument#*=} ;;
  esac
done
log=$FAKE_LOGS/$stem.log
listed=$(cat "$pins" 2> /dev/null | wc -l)
if [ "$FAKE_MODE" = crash ]; then
  echo "[ERROR ODB-0000] something else" > "$log"
  exit 1
fi
if [ "$listed" -lt "$FAKE_GOOD_AFTER" ]; then
  echo "[ERROR DRT-1231] Pin u_cell.g\[$listed\].flop\$_DFF_P_/SE does not have access point" > "$log"
  sleep 60
  exit 0
fi
echo "routed" > "$log"
FAKE
chmod +x "$work/fake_flow.sh"

run() {
  FAKE_LOGS=$work/logs ECO_ROUTE_POLL=1 "$root/flow/eco_route.sh" "$work/results" "$work/logs" \
    "$work/out.odb" "$1" "$work/fake_flow.sh" > "$work/run.log" 2>&1
}

status=0
if FAKE_MODE=pin FAKE_GOOD_AFTER=2 run 4 && grep -q "routed in attempt 3" "$work/run.log" &&
   [ "$(wc -l < "$work/results/eco_access_pins.txt")" -eq 2 ] &&
   grep -qF 'u_cell.g\[1\].flop$_DFF_P_/SE' "$work/results/eco_access_pins.txt"; then
  echo "PASS eco route: two DRT-1231 stops, routed in the third attempt"
else
  cat "$work/run.log"
  echo "FAIL eco route: retry after DRT-1231"
  status=1
fi
if ! FAKE_MODE=pin FAKE_GOOD_AFTER=9 run 2 && grep -q "FAIL, DRT-1231 in each of 2 attempts" "$work/run.log"; then
  echo "PASS eco route: fails when every attempt reports DRT-1231"
else
  cat "$work/run.log"
  echo "FAIL eco route: DRT-1231 in every attempt not failed"
  status=1
fi
if ! FAKE_MODE=crash FAKE_GOOD_AFTER=0 run 3 && grep -q "stopped without DRT-1231" "$work/run.log"; then
  echo "PASS eco route: fails on another error"
else
  cat "$work/run.log"
  echo "FAIL eco route: another error not failed"
  status=1
fi
exit $status
