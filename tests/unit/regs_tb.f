rtl/occ_pkg.sv
rtl/occ_sync_bit.sv
rtl/occ_reset_sync.sv
rtl/occ_regs_port.sv
rtl/occ_regs.sv
tests/unit/regs_tb.sv
