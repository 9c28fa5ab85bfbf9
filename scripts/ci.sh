#!/usr/bin/env bash
# Checks of every landing

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=""
mkdir -p build/ci

# Run one make target and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if make --no-print-directory "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log" | sed 's/^/   | /'
    fi
}

step configs configs
step lock lock
step cases-current cases-check
step synth-willet_sl synth-willet_sl
step synth-willet_ingest synth-willet_ingest
step synth-willet_xt synth-willet_xt
step bench bench
step flow-willet_sl flow-ci
step flow-check-fails flow-check-fails
step eq-willet_sl eq-willet_sl EQ_NETLIST_willet_sl=build/willet_sl/pnr/2_1_gpl.v
step loop-check loop-check
step loop-check-fails loop-check-fails
step early-willet_sl early-willet_sl
step early-willet_ingest early-willet_ingest
step early-willet_xt early-willet_xt

echo
if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
