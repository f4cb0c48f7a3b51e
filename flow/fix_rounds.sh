#!/bin/bash
# Rounds of the routed-database repair, each routed by the held-wire router
set -euo pipefail

build=${GCP_BUILD:-build/gcp}
rounds=${GCP_FIX_ROUNDS:-4}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
work=$build/fix
rm -rf "$work"
mkdir -p "$work"

database=$build/route.odb
: > "$work/nets.txt"
for round in $(seq 1 $((rounds + 1))); do
    last=0
    if [ "$round" -gt "$rounds" ]; then last=1; fi
    round_dir=$work/round$round
    mkdir -p "$round_dir"
    if ! env GCP_EXTRACT_DB="$database" GCP_EXTRACT_DIR="$round_dir" \
        "$openroad" -exit -no_init flow/gcp/extract.tcl > "$work/extract$round.log" 2>&1; then
        tail -20 "$work/extract$round.log"
        echo "fix round $round: extraction failed, see $work/extract$round.log"
        exit 1
    fi
    if ! env GCP_FIX_ROUND=$round GCP_FIX_DIR="$round_dir" GCP_FIX_DB="$database" GCP_FIX_LAST=$last \
        "$openroad" -exit -no_init flow/gcp/fix.tcl > "$work/round$round.log" 2>&1; then
        tail -20 "$work/round$round.log"
        echo "fix round $round failed, see $work/round$round.log"
        exit 1
    fi
    grep -E "^fix round|^slew drivers|^fix cells|^port registers padded" "$work/round$round.log" || true
    result=$(cat "$round_dir/result")
    case $result in
        clean|within|unchanged)
            break ;;
        edited)
            # Only the nets that the round changed are routed, and every
            # other net keeps its wires. Where the held-wire router fails or
            # is not asked for, the round routes every net again, and says so.
            if [ "${GCP_FIX_ROUTER:-held}" != held ] || ! "$python" flow/route_held.py --def "$round_dir/patched.def" --nets "$round_dir/nets.txt" --cells "$round_dir/cells.txt" \
                --attempts 2 --end-iteration 20 \
                --out "$round_dir/routed.odb" --dir "$round_dir/route" --threads "${GCP_THREADS:-7}" \
                --base "$database" --drc-report "$round_dir/route_drc.rpt" --antenna-report "$round_dir/antennas.rpt" \
                > "$work/route$round.log" 2>&1; then
                if [ -f "$work/route$round.log" ]; then tail -5 "$work/route$round.log"; fi
                echo "fix round $round: no held-wire routing (router ${GCP_FIX_ROUTER:-held}), every net is routed again"
                echo "$round" >> "$work/full_route_rounds.txt"
                if ! env GCP_FIX_DIR="$round_dir" GCP_FIX_ROUTE_LOG="$work/route_full$round.log" \
                    "$openroad" -exit -no_init flow/gcp/route_full.tcl > "$work/route_full$round.log" 2>&1; then
                    tail -20 "$work/route_full$round.log"
                    echo "fix round $round: routing failed, see $work/route_full$round.log"
                    exit 1
                fi
            else
                grep "^held route" "$work/route$round.log"
                cat "$round_dir/route/routed_nets.txt" >> "$work/nets.txt"
            fi
            database=$round_dir/routed.odb ;;
        *)
            echo "fix round $round: unexpected result '$result'"
            exit 1 ;;
    esac
done

cp "$database" "$build/fix.odb"
cp "$round_dir/extract_ss.spef" "$build/fix_after_ss.spef"
cp "$round_dir/extract_ff.spef" "$build/fix_after_ff.spef"
cp "$round_dir/fix_round${round}_before_timing.rpt" "$build/fix_after_timing.rpt"
sort -u "$work/nets.txt" > "$build/fix_nets.txt"
if [ -s "$work/full_route_rounds.txt" ]; then
    cp "$work/full_route_rounds.txt" "$build/fix_full_route_rounds.txt"
else
    rm -f "$build/fix_full_route_rounds.txt"
fi
echo "fix: $round round(s), result $result, $(wc -l < "$build/fix_nets.txt") nets routed again"
