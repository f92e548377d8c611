#!/bin/bash
# Copies a timing model with the clock-to-output arc of one port made slower (60 ps unless given).
set -eu
if [ $# -ne 3 ] && [ $# -ne 4 ]; then
  echo "usage: $0 GOOD.lib BAD.lib PORT [PS]"
  exit 1
fi
good=$1
bad=$2
port=$3
delay=${4:-60}

awk -v pin="pin(\"$port\")" -v delay="$delay" '
  index($0, pin) { inside = 1 }
  inside && edited < 2 && /cell_(rise|fall)\(/ { table = 1 }
  inside && table && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    line = ""
    for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + delay)
    $0 = substr($0, 1, RSTART) line substr($0, RSTART + RLENGTH - 1)
    table = 0
    edited++
  }
  inside && /^    }$/ { inside = 0 }
  { print }
  END { if (edited != 2) { print "no clock-to-output arc for " pin > "/dev/stderr"; exit 1 } }
' "$good" > "$bad"
echo "$port clock-to-output $delay ps slower in $bad"
