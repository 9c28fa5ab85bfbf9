#!/usr/bin/env bash
# Checks of every landing

cd "$(dirname "$0")/.."
step_logs=build/ci
source scripts/steps.sh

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

finish
