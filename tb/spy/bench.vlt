`verilator_config
// The bench mixes widths and uses blocking timing code on purpose, so only
// the RTL gets the full rule set. The package holds constants for other units.
lint_off -rule BLKSEQ -file "*/tb/spy/*"
lint_off -rule WIDTHEXPAND -file "*/tb/spy/*"
lint_off -rule WIDTHTRUNC -file "*/tb/spy/*"
lint_off -rule UNUSEDSIGNAL -file "*/tb/spy/*"
lint_off -rule UNUSEDPARAM -file "*/tb/spy/*"
lint_off -rule UNUSEDLOOP -file "*/tb/spy/*"
lint_off -rule PROCASSINIT -file "*/tb/spy/*"
lint_off -rule INITIALDLY -file "*/tb/spy/*"
lint_off -rule UNUSEDPARAM -file "*/rtl/pkg/trigger_pkg.sv"
