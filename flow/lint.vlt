`verilator_config
// vendor primitive declarations and pad stand-ins
lint_off -file "*lattice/cells_bb_ecp5.v"
lint_off -rule DECLFILENAME -file "*lint_pads.v"

// shared constants that not every unit uses
lint_off -rule UNUSEDPARAM -file "*trigger_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*trigger_constants_pkg.sv"

// status and counters that the register bus reads; the bus is not built yet
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/trigger_top.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/trigger_top.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/frame/proc_core.sv" -match "*'bus_pass'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/frame/proc_core.sv" -match "*'copied_frame'*"

// voted resets serve both asynchronous-reset and synchronous logic by design
lint_off -rule SYNCASYNCNET -file "*rtl/decision/*"
lint_off -rule SYNCASYNCNET -file "*rtl/registers/count_crossing.sv"
// a synchronizer samples a reset of another domain as plain data
lint_off -rule SYNCASYNCNET -file "*rtl/lib/sync_bit.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/finder/finder_engine.sv"
