#!/bin/bash
# Trial of this checkout's clock structure on another commit's placement
#
#   scripts/clock_trial.sh COMMIT DIR
#
# Builds COMMIT through placement in DIR/base (a clone of this repository at
# COMMIT), then runs this checkout's clock stage and global route on that
# placed database in DIR/gcp, at the layout stages' 7 threads. The clock
# power is then predicted on DIR/gcp/global_route.odb by make power-predict
# (make clock-trial does both). It stops at the first step that fails.
set -euo pipefail
if [ $# -ne 2 ]; then echo "usage: $0 COMMIT DIR" >&2; exit 2; fi
commit=$1
dir=$2
repo=$(git rev-parse --show-toplevel)
openroad=${OPENROAD:-openroad}
# make exports the flow's settings (GCP_RTL names this checkout's sources),
# so none of them reaches the other commit's build.
unset $(compgen -e | grep '^GCP_' || true)

rm -rf "$dir/base" "$dir/gcp"
mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
git clone -q --no-checkout "$repo" "$dir/base"
git -C "$dir/base" checkout -q "$commit"
echo "clock-trial: placement of $(git -C "$dir/base" rev-parse --short HEAD) in $dir/base"
make -C "$dir/base" --no-print-directory place

export GCP_BUILD=$dir/gcp GCP_THREADS=7
mkdir -p "$GCP_BUILD"
cp "$dir/base/build/gcp/place.odb" "$GCP_BUILD/place.odb"
echo "clock-trial: place.odb sha256 $(sha256sum "$GCP_BUILD/place.odb" | cut -c1-16)"
make --no-print-directory -f flow.mk \
    $(for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
          echo "$GCP_BUILD/lib/${sram}_TT_1p8V_25C.lib $GCP_BUILD/lef/$sram.lef"; done)

for stage in clock global_route; do
    start=$(date +%s)
    if ! "$openroad" -exit -no_init "flow/gcp/$stage.tcl" > "$GCP_BUILD/$stage.log" 2>&1; then
        tail -30 "$GCP_BUILD/$stage.log"
        echo "clock-trial: $stage failed, see $GCP_BUILD/$stage.log" >&2
        exit 1
    fi
    echo "clock-trial: $stage $(( $(date +%s) - start )) s"
    head -1 "$GCP_BUILD/${stage}_timing.rpt"
done
grep -E "^clock gates:|free registers|has [0-9]+ sinks" "$GCP_BUILD/clock.log"
grep -E "^Total " "$GCP_BUILD/global_route.log" | tail -1
