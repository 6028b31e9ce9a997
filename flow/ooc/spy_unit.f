# Spy and playback unit with the library cells it uses
rtl/pkg/trigger_pkg.sv
rtl/lib/secded_pkg.sv
rtl/lib/tmr_reg_copy.sv
rtl/lib/tmr_reg.sv
rtl/lib/secded_encode.sv
rtl/lib/secded_decode.sv
rtl/lib/ram_secded.sv
rtl/spy/spy_bank.sv
rtl/spy/spy_unit.sv
