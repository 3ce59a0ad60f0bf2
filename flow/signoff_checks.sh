#!/usr/bin/env bash
# usage: flow/signoff_checks.sh RUN THREADS
set -u
cd "$(dirname "$0")/.."
run=${1:-zumaia_mf}
threads=${2:-4}
results=build/flow/$run/results/asap7/zumaia_mf/base
mkdir -p build/signoff
summary=build/signoff/$run.summary
: > "$summary"

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        echo "pass  $name" >> "$summary"
    else
        echo "FAIL  $name" >> "$summary"
    fi
}

make_check() {
    make --no-print-directory "$@" RUN="$run" THREADS="$threads"
}

# the landing points of the sign-off configuration, against this run's floorplan
step lattice make_check check-lattice

# the sign-off command, every check, with its figures recorded in runs/signoff.csv
signoff_run() {
    signoff run signoff/zumaia_mf.toml -D run="$run" -j "$threads" --record --out "build/signoff/$run" | tee "build/signoff/$run.log"
    grep -q "^SIGNOFF PASS" "build/signoff/$run.log"
}
step signoff signoff_run

# the project's own checks
step floorplan make_check check-place
step grid make_check check-grid STAGE=6_final
step stack make_check check-stack GDS="$results/6_final.gds"
step thresholds make_check check-targets STAGE=6_final
step clocks make_check check-clocks STAGE=6_final
step reset make_check check-reset
step survivors make_check check-survivors
step scan make_check check-scan STAGE=6_final
step paths make_check report-paths SPEF="$results/6_final.spef"

# the hand-off views of the run, read back
step views make --no-print-directory views check-views RUN="$run" VIEWS_FROM="$results" THREADS="$threads"

echo "=== summary"
cat "$summary"
! grep -q "^FAIL" "$summary"
