--timescale 1ps/1ps
rtl/pkg/rrh_pkg.sv
rtl/pkg/rrh_dsp_pkg.sv
rtl/pkg/rrh_cfr_pkg.sv
rtl/fh/rrh_fh_pkg.sv
rtl/sport/rrh_sport_pkg.sv
+incdir+rtl/gen
+incdir+tb/top
+libext+.sv
-y rtl/top
-y rtl/io
-y rtl/lib
-y rtl/ctl
-y rtl/dsp
-y rtl/rx
-y rtl/tx
-y rtl/cfr
-y rtl/fh
-y rtl/sport
-y rtl/time
-y rtl/snap
tb/common/tb_dsp.vlt
tb/common/tb_spi_device.sv
tb/common/tb_mdio_phy.sv
tb/top/tb_top_pkg.sv
tb/top/tb_top_trx.sv
tb/top/tb_top_phy.sv
tb/top/tb_top.sv
// The SDRAM model sets its own timescale, so it comes after every bench file
tb/common/tb_sdram_model.sv
