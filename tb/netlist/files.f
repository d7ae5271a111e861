+define+RRH_NETLIST
+incdir+$YOSYS_DATDIR/ecp5
-v $YOSYS_DATDIR/ecp5/cells_sim.v
tb/netlist/ecp5_models.sv
