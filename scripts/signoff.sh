#!/usr/bin/env bash
# Sign-off of every level from the sources
# SIGNOFF_RECORD picks how the sign-off command runs: --record (the default) writes each
# run's figures to runs/signoff.csv, --release runs the release bars against the record.

cd "$(dirname "$0")/.."
step_logs=build/signoff_all
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-4}
revisions=${SIGNOFF_REVISIONS:-"base eco"}

# Build every level to GDS, the partitions' views before the top
step synth synth
step final-willet_sl final-willet_sl
step final-willet_ingest final-willet_ingest
step final-views-willet_sl final-views-willet_sl
step final-views-willet_ingest final-views-willet_ingest
step impl-views-willet_sl impl-views-willet_sl
step final-willet_xt final-willet_xt

# Run the sign-off command on each level, one whole run at a time
for level in willet_sl willet_ingest willet_xt; do
    step "signoff-$level" signoff-run-$level SIGNOFF_JOBS="$jobs"
done

# Run the project's own checks on the placed superlayer (spares, chains) and the final layouts
step check-willet_sl check-willet_sl
for level in willet_sl willet_ingest willet_xt; do
    step "clock-slew-$level" clock-slew-$level
    step "layout-check-$level" layout-check-$level
    step "scan-flush-$level" scan-flush-$level
done
step loop-check loop-check LOOP_NETLIST=build/willet_sl/pnr/6_final.v
step xcheck xcheck
step xcheck-netlist xcheck-netlist
step flat-timing flat-timing
step flat-timing-1125 flat-timing-1125

# Show once more that each own check fails on a bad input
step layout-check-fails layout-check-fails
step scan-flush-fails scan-flush-fails
step xcheck-fails xcheck-fails
step flat-timing-fails flat-timing-fails
step loop-check-fails loop-check-fails LOOP_NETLIST=build/willet_sl/pnr/6_final.v
step grid-width-fails grid-width-fails

# Take the second stepping through its ECO on the routed superlayer and sign it off
if [[ " $revisions " == *" eco "* ]]; then
    step eco eco
    step eco-top eco-top
    step eq-eco eq-eco
    step loop-check-eco loop-check-eco
    step clock-slew-eco clock-slew-eco
    step layout-check-eco layout-check-eco
    step scan-flush-eco scan-flush-eco
    step eco-masks eco-masks
    step spare-picture spare-picture
    step eco-top-compare eco-top-compare
    for level in willet_sl willet_xt; do
        step "signoff-eco-$level" signoff-run-eco-$level SIGNOFF_JOBS="$jobs"
    done
    step flat-timing-eco flat-timing-eco
    step flat-timing-eco-1125 flat-timing-eco-1125
    step eco-compare-fails eco-compare-fails
    step eco-masks-fails eco-masks-fails
    step eq-eco-fails eq-eco-fails
    step eco-top-compare-fails eco-top-compare-fails
    step eco-window-fails eco-window-fails
    step handoff handoff
else
    step handoff-base handoff-base
fi

finish
