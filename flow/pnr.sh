#!/bin/sh
# Whole-design place and route on the LFE5U-85F-8BG756, one seed per call
set -eu
cd "$(dirname "$0")/.."

SEED=${SEED:-1}
TOP=${TOP:-trigger_top}
NETLIST=${NETLIST:-build/synth/$TOP.json}
OUT=${OUT:-build/pnr/seed-$SEED}
mkdir -p "$OUT"

[ -f "$NETLIST" ] || { echo "pnr: netlist $NETLIST missing" >&2; exit 1; }

# TMR_REGIONS=0 leaves the copies unconstrained, for a netlist whose copies
# synthesis has merged; such a run is recorded as not meeting the region rule.
PRE_PLACE=""
if [ "${TMR_REGIONS:-1}" = 1 ]; then
    python3 scripts/tmr_copies.py "$NETLIST" --out "$OUT/copies.json"
    export TMR_COPIES="$OUT/copies.json"
    PRE_PLACE="--pre-place flow/pnr/tmr_regions.py"
fi

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed "$SEED" \
    --json "$NETLIST" --lpf constraints/trigger.lpf \
    $PRE_PLACE --placer ${PLACER:-static} --threads ${THREADS:-1} \
    --report "$OUT/report.json" --write "$OUT/routed.json" \
    --textcfg "$OUT/$TOP.config" --placed-svg "$OUT/placement.svg" \
    -l "$OUT/nextpnr.log" -q || status=$?

grep -q "Program finished normally" "$OUT/nextpnr.log" || {
    echo "pnr: seed $SEED did not finish, see $OUT/nextpnr.log" >&2
    exit 1
}
echo "pnr: seed $SEED finished with status ${status:-0}"
exit ${status:-0}
