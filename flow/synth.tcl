# Yosys synthesis for the ECP5

yosys -import

# Read the RTL
# The source list starts with the ECP5 cell library as a -v file. read_slang
# takes primitive parameters only from a SystemVerilog declaration, not from
# a read_verilog -lib black box.
# SYNTH_PARAMS sets top-level parameters, for example -G FOLD=3 for grade 7
set params [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
read_slang -f $::env(SYNTH_SOURCES) --top $::env(SYNTH_TOP) {*}$params
hierarchy -check -top $::env(SYNTH_TOP)

# Map to LUT4, carry, block RAM and multipliers
# The LUT mapping step is run by hand without ABC's &mfs, because &mfs
# aborts on an assertion for some netlists of this design, after which Yosys
# carries on with that partition unmapped. The rest is synth_ecp5 as it is.
synth_ecp5 -nowidelut -top $::env(SYNTH_TOP) -run :map_luts
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc9 -W 300 -maxlut 4 -script "+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v"
clean
synth_ecp5 -nowidelut -top $::env(SYNTH_TOP) -run map_cells: -json $::env(SYNTH_JSON)

# Keep the cell counts for the report
tee -q -o $::env(SYNTH_STAT) stat
