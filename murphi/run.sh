#!/bin/sh
# Model-check the line cache protocol. Output goes to $BUILD_DIR (default
# build/model in the repository); MODEL_THREADS sets the checker's threads.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${BUILD_DIR:-$here/../build/model}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

status=0

check() {
    name=$1
    model=$2
    bound=$3
    shift 3
    sed "$@" "$here/$model.m" > "$out/$name.m"
    if ! rumur --quiet --threads "$threads" --deadlock-detection off --bound "$bound" \
            --output "$out/$name.c" "$out/$name.m" \
        || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "$name: FAIL (build)"
        status=1
        return
    fi
    start=$(date +%s)
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
    rc=$?
    end=$(date +%s)
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$out/$name.log" | tail -1)
    if [ $rc -eq 0 ]; then
        echo "$name: pass, ${states:-?} states, $((end - start)) s"
    else
        echo "$name: FAIL (exit $rc, see $out/$name.log), ${states:-?} states, $((end - start)) s"
        status=1
    fi
}

# messages: two streams with one version each, then one stream with two
# versions and two resets of each kind
check line_axi line_axi 0 -e ''
check line_axi_versions line_axi 0 \
    -e 's/^  NS: 2;/  NS: 1;/' -e 's/^  VMAX: 1;/  VMAX: 2;/' -e 's/^  NRST: 1;/  NRST: 2;/'

# pipeline: AXI latency within one frame, then one transaction that may stall
# for any time, explored to 400 cycles (50 frames, one and a half laps)
check cache_pipeline cache_pipeline 0 -e ''
check cache_pipeline_stall cache_pipeline 400 -e 's/^  STALLS: 0; /  STALLS: 1; /'

exit $status
