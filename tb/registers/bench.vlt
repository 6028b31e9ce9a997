`verilator_config
// The bench drives and samples with blocking timing code in its own processes, so only the RTL gets
// the full rule set.
lint_off -rule BLKSEQ -file "*/tb/registers/tb_registers.sv"
lint_off -rule WIDTHEXPAND -file "*/tb/registers/tb_registers.sv"
lint_off -rule WIDTHTRUNC -file "*/tb/registers/tb_registers.sv"
lint_off -rule UNUSEDSIGNAL -file "*/tb/registers/tb_registers.sv"
lint_off -rule UNUSEDPARAM -file "*/tb/registers/tb_registers.sv"
lint_off -rule PROCASSINIT -file "*/tb/registers/tb_registers.sv"
lint_off -rule INITIALDLY -file "*/tb/registers/tb_registers.sv"
lint_off -rule ZERODLY -file "*/tb/registers/tb_registers.sv"
