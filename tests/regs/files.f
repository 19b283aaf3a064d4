rtl/fde_sync.v
rtl/fde_rstsync.v
rtl/fde_ahb.v
rtl/fde_bridge.v
rtl/fde_regs.v
rtl/fde_tie.v
tests/models/tie_cells.v
tests/regs/regs_tb.sv
