`verilator_config
// The bench drives and samples with blocking timing code in its own processes, so only the RTL gets
// the full rule set.
lint_off -rule BLKSEQ -file "*/tb/eth/tb_eth.sv"
lint_off -rule WIDTHEXPAND -file "*/tb/eth/tb_eth.sv"
lint_off -rule WIDTHTRUNC -file "*/tb/eth/tb_eth.sv"
lint_off -rule UNUSEDSIGNAL -file "*/tb/eth/tb_eth.sv"
lint_off -rule UNUSEDPARAM -file "*/tb/eth/tb_eth.sv"
lint_off -rule PROCASSINIT -file "*/tb/eth/tb_eth.sv"
lint_off -rule INITIALDLY -file "*/tb/eth/tb_eth.sv"
lint_off -rule ZERODLY -file "*/tb/eth/tb_eth.sv"
