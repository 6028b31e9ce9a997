# One link unit: receiver, ring and reset synchronizers
rtl/pkg/trigger_pkg.sv
rtl/lib/secded_pkg.sv
rtl/link/link_pkg.sv
rtl/lib/sync_bit.sv
rtl/lib/tmr_sync.sv
rtl/lib/secded_encode.sv
rtl/lib/secded_decode.sv
rtl/lib/tmr_reg_copy.sv
rtl/lib/tmr_reg.sv
rtl/lib/tmr_reset_chain.sv
rtl/lib/tmr_reset_sync.sv
rtl/link/link_pair.sv
rtl/link/link_receiver.sv
rtl/link/link_ring.sv
rtl/link/link_unit.sv
