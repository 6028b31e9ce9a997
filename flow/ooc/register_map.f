# Register map with its bridges and count crossings
rtl/lib/sync_bit.sv
rtl/lib/tmr_sync.sv
rtl/lib/tmr_reg_copy.sv
rtl/lib/tmr_reg.sv
rtl/lib/reg_bridge.sv
rtl/registers/count_crossing.sv
rtl/registers/register_map.sv
