`verilator_config
// The bench keeps its scoreboard in blocking code inside clocked processes, mixes widths on
// purpose and leaves some package constants unused.
lint_off -rule BLKSEQ -file "*/tb/readout/tb_readout.sv"
lint_off -rule WIDTHEXPAND -file "*/tb/readout/tb_readout.sv"
lint_off -rule WIDTHTRUNC -file "*/tb/readout/tb_readout.sv"
lint_off -rule UNUSEDSIGNAL -file "*/tb/readout/tb_readout.sv"
lint_off -rule UNUSEDPARAM -file "*/tb/readout/tb_readout.sv"
lint_off -rule UNUSEDPARAM -file "*/rtl/pkg/trigger_pkg.sv"
lint_off -rule PROCASSINIT -file "*/tb/readout/tb_readout.sv"
lint_off -rule ZERODLY -file "*/tb/readout/tb_readout.sv"
lint_off -rule INITIALDLY -file "*/tb/readout/tb_readout.sv"
lint_off -rule IMPLICITSTATIC -file "*/tb/readout/tb_readout.sv"
