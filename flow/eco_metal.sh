#!/bin/bash
# Revision 1 wired from the base's spare cells, routed with every other net held
#
# An attempt assigns the spares and routes the changed nets. In the first
# attempts a clock wire on a used spare's pin access makes the router stop
# and name that spare, which the next attempt leaves out (so does a clock or
# supply net in the way of a violation beside a used spare); later attempts
# route such a clock net again. An attempt whose only faults are antenna
# violations is kept: the next one adds a spare diode beside each gate pin
# over the ratio to its routing and routes only those nets.
set -euo pipefail

eco=${GCP_ECO_BUILD:-build/eco}
build=${GCP_BUILD:-build/gcp}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
attempts=${GCP_ECO_ATTEMPTS:-6}
# Attempts up to this one hold every clock wire and leave out the spares that
# clock wires block; later ones route a clock net in the way again, its
# cells, places and sinks unchanged, rather than push the patch further from
# its nets.
hold_clock_attempts=${GCP_ECO_HOLD_CLOCK_ATTEMPTS:-2}

: > "$eco/excluded.txt"
: > "$eco/diode_nets.txt"
: > "$eco/diode_pins.txt"
# The kept attempt's database, and the nets that the router routed for the
# revision so far
keep=""
: > "$eco/routed_nets.txt"
for attempt in $(seq 1 "$attempts"); do
    if ! env GCP_ECO_EXCLUDE="$eco/excluded.txt" GCP_ECO_DIODES="$eco/diode_nets.txt" GCP_ECO_DIODE_PINS="$eco/diode_pins.txt" \
        GCP_ECO_KEEP="$keep" "$openroad" -exit -no_init flow/gcp/eco_metal.tcl > "$eco/wire$attempt.log" 2>&1; then
        tail -20 "$eco/wire$attempt.log"
        echo "eco attempt $attempt: wiring failed, see $eco/wire$attempt.log"
        exit 1
    fi
    grep -E "^ECO (spares|patched)" "$eco/wire$attempt.log"
    rm -rf "$eco/route" "$eco/routed.odb"
    hold_clocks=--hold-clocks
    if [ "$attempt" -gt "$hold_clock_attempts" ]; then hold_clocks=""; fi
    if "$python" flow/route_held.py --def "$eco/patched.def" --nets "$eco/nets.txt" --cells "$eco/cells.txt" \
        --out "$eco/routed.odb" --dir "$eco/route" --threads "${GCP_THREADS:-7}" --base "$build/final.odb" \
        --drc-report "$eco/route_drc.rpt" --antenna-report "$eco/route_antennas.rpt" $hold_clocks --no-diodes --keep-antennas \
        > "$eco/route$attempt.log" 2>&1; then
        grep "^held route" "$eco/route$attempt.log"
        cp "$eco/route$attempt.log" "$eco/route.log"
        cat "$eco/route/routed_nets.txt" >> "$eco/routed_nets.txt"
        echo "eco: wired and routed in attempt $attempt"
        exit 0
    fi
    tail -3 "$eco/route$attempt.log"
    if [ -s "$eco/route/clock_blocked.txt" ]; then
        cut -d' ' -f1 "$eco/route/clock_blocked.txt" >> "$eco/excluded.txt"
        echo "eco attempt $attempt: spares under clock wires left out: $(cut -d' ' -f1 "$eco/route/clock_blocked.txt" | tr '\n' ' ')"
        rm -f "$eco/route/clock_blocked.txt"
    elif [ -s "$eco/route/antenna_nets.txt" ] && [ -s "$eco/routed.odb" ]; then
        # The routing is kept, and the next attempt wires the diodes for this
        # attempt's antenna nets alone.
        cp "$eco/routed.odb" "$eco/kept.odb"
        keep=$eco/kept.odb
        cat "$eco/route/routed_nets.txt" >> "$eco/routed_nets.txt"
        cp "$eco/route/antenna_nets.txt" "$eco/diode_nets.txt"
        : > "$eco/diode_pins.txt"
        # The gate pins over the ratio, from the router's antenna report, so
        # that the diodes go beside them
        if ! awk '/^[ \t]*Net:/ { net = $2; pin = ""; next }
                  /^[ \t]*Pin:/ { pin = $2; next }
                  /\(VIOLATED\)/ { if (net == "" || pin == "") { bad = 1; exit }
                                    if (!((net, pin) in seen)) { seen[net, pin] = 1; print net, pin; found++ } }
                  END { if (bad || found == 0) exit 1 }' "$eco/route_antennas.rpt" >> "$eco/diode_pins.txt"; then
            echo "eco attempt $attempt: no violated pin read from $eco/route_antennas.rpt"
            exit 1
        fi
        echo "eco attempt $attempt: routing kept, spare diodes for $(tr '\n' ' ' < "$eco/route/antenna_nets.txt")"
    else
        echo "eco attempt $attempt: routing failed, see $eco/route$attempt.log"
        exit 1
    fi
done
echo "eco: no clean routing in $attempts attempts"
exit 1
