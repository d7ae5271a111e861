tb/async_fifo/lint_waivers.vlt
tb/common/tb_lib_pkg.sv
tb/common/tb_lib_clock.sv
rtl/lib/rrh_reset_sync.sv
rtl/lib/rrh_sync.sv
rtl/lib/rrh_dual_ram.sv
rtl/lib/rrh_async_fifo.sv
+incdir+tb/async_fifo
tb/async_fifo/async_fifo_case.sv
tb/async_fifo/async_fifo_commit_case.sv
tb/async_fifo/tb_async_fifo.sv
