rtl/pkg/rrh_pkg.sv
+libext+.sv
-y rtl/snap
-y rtl/lib
-y rtl/io
tb/common/tb_lib_pkg.sv
tb/common/tb_lib_clock.sv
tb/common/tb_sdram_model.sv
+incdir+tb/snapshot
tb/snapshot/tb_snapshot.sv
