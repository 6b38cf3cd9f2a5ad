#!/usr/bin/env bash
# eco_route.sh PINS_FILE LOG COMMAND...
# Runs the ECO's routing session (COMMAND, which runs eco_route.tcl) up to
# four times. A session that stops on DRT-1231 (a pin without an access
# point) has its pins added to PINS_FILE, which the next session reads from
# the start: their cells' surroundings are routed again (eco_route.tcl).
# Any other failure ends the script with that failure.
set -u
pins_file=$1
log=$2
shift 2
rm -f "$pins_file"
for try in 1 2 3 4; do
    "$@" && exit 0
    new=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [ -z "$new" ]; then
        echo "eco_route.sh: session $try failed without DRT-1231" >&2
        exit 1
    fi
    echo "eco_route.sh: session $try stopped on DRT-1231 at: $new" >&2
    printf '%s\n' "$new" >> "$pins_file"
done
echo "eco_route.sh: four sessions stopped on DRT-1231" >&2
exit 1
