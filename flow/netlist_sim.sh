#!/bin/sh
# Synthesized netlist of trigger_top as plain Verilog for the netlist smoke test
set -eu
cd "$(dirname "$0")/.."

NETLIST=${NETLIST:-build/synth/trigger_top.json}
OUT=${OUT:-build/netlist}
export TMPDIR=/tmp
mkdir -p "$OUT"

[ -f "$NETLIST" ] || { echo "netlist_sim: no netlist $NETLIST, run flow/synth.sh first" >&2; exit 1; }

# A new synthesis may rewrite the netlist while we read it, so we work on a
# copy and record which one it was.
cp "$NETLIST" "$OUT/trigger_top.json"
date -u -r "$NETLIST" "+%Y-%m-%d %H:%M UTC" > "$OUT/netlist_date.txt"
sha256sum "$OUT/trigger_top.json" | cut -d' ' -f1 >> "$OUT/netlist_date.txt"

# Verilator rejects the yosys pad model, which tests its enable for Z, so the
# pads become the buffers that OB and BB are in the RTL runs.
cat > "$OUT/pads.v" <<'MAP'
// Written by flow/netlist_sim.sh
module TRELLIS_IO (inout B, input I, input T, output O);
    parameter DIR = "INPUT";
    wire _TECHMAP_FAIL_ = DIR != "OUTPUT" && DIR != "BIDIR";
    generate
        if (DIR == "OUTPUT") begin
            assign B = I;
        end else begin
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate
endmodule
MAP

yosys -q -l "$OUT/convert.log" -p "
    read_json $OUT/trigger_top.json
    hierarchy -top trigger_top
    tee -q -o $OUT/cells.txt stat
    techmap -map $OUT/pads.v t:TRELLIS_IO
    tee -q -o $OUT/cells_simulated.txt stat
    write_verilog -noattr $OUT/trigger_top_netlist.v
"
grep -q "End of script" "$OUT/convert.log" || { echo "netlist_sim: yosys did not finish" >&2; exit 1; }
grep -q "^module trigger_top" "$OUT/trigger_top_netlist.v" \
  || { echo "netlist_sim: no module trigger_top in the written netlist" >&2; exit 1; }
echo "netlist_sim: wrote $OUT/trigger_top_netlist.v from the netlist of $(head -n 1 "$OUT/netlist_date.txt")"
