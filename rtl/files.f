rtl/ibuf_clock_gate.sv
rtl/ibuf_sync.sv
rtl/ibuf_reset_sync.sv
rtl/ibuf_sram_32x46.sv
rtl/ibuf_sram_64x64.sv
rtl/ibuf_apb_slave.sv
rtl/ibuf_regs.sv
rtl/ibuf_fetch.sv
rtl/ibuf_row_table.sv
rtl/ibuf_pointers.sv
rtl/ibuf_window.sv
rtl/ibuf_pick.sv
rtl/ibuf_lane_bank.sv
rtl/ibuf_storage.sv
rtl/ibuf_rotate.sv
rtl/ibuf_crack.sv
rtl/ibuf_credit.sv
rtl/ibuf_pack.sv
rtl/balta_ibuf.sv
