#!/bin/sh
# Whole-design synthesis for the LFE5U-85F: yosys read_slang, synth_ecp5, JSON netlist
set -eu
cd "$(dirname "$0")/.."

OUT=${OUT:-build/synth}
TOP=${TOP:-trigger_top}
LATTICE=$(yosys-config --datdir)/lattice
SOURCES=$(grep -v '^#' flow/rtl_files.txt | tr '\n' ' ')
export TMPDIR=/tmp
mkdir -p "$OUT"

# KEEP_COPIES=0 lets synthesis merge the copies, for diagnostic runs only: such
# a netlist does not meet the protection rules.
KEEP_TMR="setattr -set keep 1 t:\$*dff* */*copy_?.* %i; setattr -set keep 1 t:\$*dff* */*sync_?.* %i; setattr -set keep 1 w:*copy_?.state"
KEEP_FANOUT="setattr -set keep 1 t:\$*dff* */*fanout_copy* %i"
[ "${KEEP_COPIES:-1}" = 1 ] || KEEP_TMR=""

for source in $SOURCES; do
    [ -f "$source" ] || { echo "synth: missing source $source" >&2; exit 1; }
done

# A slice's flip-flops share one clock enable, and nextpnr puts all eight
# flip-flops of a PLC tile on one clock and one set/reset net, so a sync reset
# or enable shared by few
# flip-flops wastes slices and leaves cells the placer cannot legalise at this
# density. Such controls are unmapped into the D logic before the flip-flops
# are mapped. The cell list is the one synth_ecp5 legalises to.
FF_CELLS='-cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x'
MIN_CONTROL=${MIN_CONTROL:-8}

# abc9 maps a whole module for its deepest path and then trades depth for
# area on every shorter path, so in one flat module the control logic at 25 MHz
# would set the depth of the link logic at 120 MHz as well. The logic in front
# of the flip-flops of each clock listed is therefore mapped first and alone,
# by abc, which maps a selection against its own deepest path, in the order of
# the list. abc9 then maps what is left, the control logic. Logic in front of
# two clocks goes with the first. A clock without flip-flops stops the run.
MAP_CLOCKS="link:link_clk_left,link_clk_right eth_rx:rgmii_rxc eth_tx:eth_tx_clk proc:proc_clk tick:tick_clk"
MAP_BY_CLOCK=""
rm -f "$OUT/map_by_clock.txt"
for entry in $MAP_CLOCKS; do
    name=${entry%%:*}
    wires=$(echo "${entry#*:}" | sed 's/^/w:/; s/,/ w:/g')
    MAP_BY_CLOCK="$MAP_BY_CLOCK
    select -set clock_$name $wires
    select -set flops_$name @clock_$name %a %co:+TRELLIS_FF[CLK] t:TRELLIS_FF %i
    select -assert-min 1 @flops_$name
    select -set logic_$name @flops_$name %ci*:-TRELLIS_FF[Q]:-DP16KD t:\$_* %i
    tee -q -a $OUT/map_by_clock.txt select -count @logic_$name
    abc -lut 4 @logic_$name"
done

# Simulation assertions become formal cells in yosys and are removed before
# mapping, so they cost no logic. read_slang flattens the design, so the copies
# of a triplicated register or synchronizer would be merged by opt_merge; the
# keep attribute on their flip-flops (named by the copy_a/b/c and sync_a/b/c
# instances) holds them apart. Registers duplicated to cut a fan-out across the
# device are named fanout_copy and kept the same way.
yosys -q -l "$OUT/synth.log" -p "
    read_verilog -lib +/lattice/cells_sim_ecp5.v
    read_slang $LATTICE/cells_bb_ecp5.v $SOURCES --top $TOP -DSYNTHESIS
    hierarchy -check -top $TOP
    chformal -remove
    $KEEP_TMR
    $KEEP_FANOUT
    tee -q -o $OUT/kept.txt select -count a:keep t:\$*dff* %i
    synth_ecp5 -nowidelut -top $TOP -run :map_ffs
    dfflegalize $FF_CELLS -mince $MIN_CONTROL -minsrst $MIN_CONTROL
    synth_ecp5 -nowidelut -top $TOP -run map_ffs:map_luts
    $MAP_BY_CLOCK
    synth_ecp5 -nowidelut -top $TOP -run map_luts:
    tee -q -o $OUT/utilization.txt stat
    write_json $OUT/$TOP.json
"
grep -q "End of script" "$OUT/synth.log" || { echo "synth: yosys did not finish" >&2; exit 1; }
echo "synth: wrote $OUT/$TOP.json"
