#!/bin/sh
# Whole-design place and route on the LFE5U-85F-8BG756, one seed per call
set -eu
cd "$(dirname "$0")/.."

SEED=${SEED:-1}
TOP=${TOP:-trigger_top}
NETLIST=${NETLIST:-build/synth/$TOP.json}
OUT=${OUT:-build/pnr/seed-$SEED}

# Start from an empty folder, so that no report of an earlier run is read as new.
rm -rf "$OUT"
mkdir -p "$OUT"

[ -f "$NETLIST" ] || { echo "pnr: netlist $NETLIST missing" >&2; exit 1; }

# TMR_REGIONS=0 leaves the copies unconstrained. The region check after
# routing then fails, and the run is recorded as not meeting the region rule.
# With the regions on, every flip-flop that moves alone is kept off the copy
# sites, so the whole design places, but its clocks fall far below their
# targets (runs/pnr-full.md, run 18).
python3 scripts/tmr_copies.py "$NETLIST" --out "$OUT/copies.json"
PRE_PLACE=""
if [ "${TMR_REGIONS:-1}" = 1 ]; then
    export TMR_COPIES="$OUT/copies.json"
    PRE_PLACE="--pre-place flow/pnr/tmr_regions.py"
fi

# LINK_REGIONS=1 keeps every link unit in a box next to its pins. It cost proc
# its target in run 27 (runs/pnr-full.md) and is off by default. The two
# region scripts are not combined.
if [ "${LINK_REGIONS:-0}" = 1 ]; then
    [ -z "$PRE_PLACE" ] || { echo "pnr: LINK_REGIONS=1 needs TMR_REGIONS=0" >&2; exit 1; }
    PRE_PLACE="--pre-place flow/pnr/link_regions.py"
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

# bitstream, with the edge-clock bridge's mode bit that nextpnr leaves out
python3 flow/io/set_bridge_mode.py "$OUT/$TOP.config" "$OUT/${TOP}_bridge.config" || status=1
ecppack --input "$OUT/${TOP}_bridge.config" --bit "$OUT/$TOP.bit" || status=1

# copies on the routed design
python3 scripts/check_regions.py "$OUT/routed.json" "$OUT/copies.json" > "$OUT/regions.txt" || status=1
tail -n 1 "$OUT/regions.txt"

# Hold and clock crossings. The first call extracts the routed delays into
# $OUT/timing, which the others reuse, so they run one after another.
python3 scripts/check_hold.py "$OUT/routed.json" --work "$OUT/timing" --report "$OUT/hold.txt" \
    --clock proc_clk --clock link_clk_left --clock link_clk_right --clock tick_clk \
    --clock osc_clk --clock eth_tx_clk --clock rgmii_rxc > /dev/null || status=1
tail -n 1 "$OUT/hold.txt"
python3 scripts/check_crossings.py "$OUT/routed.json" --work "$OUT/timing" --list flow/crossings.txt \
    --report "$OUT/crossings.txt" > /dev/null || status=1
tail -n 1 "$OUT/crossings.txt"
python3 scripts/routed_timing.py "$OUT/routed.json" --work "$OUT/timing" --log "$OUT/nextpnr.log" \
    > "$OUT/timing.txt" || status=1
exit ${status:-0}
