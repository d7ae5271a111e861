# Gate-level netlist for simulation

yosys -import

read_json $::env(NETLIST_JSON)

# Give each PLL its input frequency as a parameter
# The simulation model needs it to run its outputs, and a model can read
# parameters but not attributes.
foreach entry [tee -q -s result.string select -list t:EHXPLLL] {
  lassign [split $entry /] module cell
  if {![rtlil::has_attr $module $cell FREQUENCY_PIN_CLKI]} {
    error "PLL $cell has no FREQUENCY_PIN_CLKI attribute"
  }
  set frequency [rtlil::get_attr -string $module $cell FREQUENCY_PIN_CLKI]
  rtlil::set_param -string $module $cell FREQUENCY_PIN_CLKI $frequency
}

# Drop the scope records, which have no simulation model
delete t:\$scopeinfo

write_verilog -noattr $::env(NETLIST_V)
