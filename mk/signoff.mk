# Sign-off checks

COVERAGE_DIR := $(BUILD)/coverage
COMMIT ?=

.PHONY: coverage icarus

# Line coverage of every testbench
# The report runs after a failed bench too, because it is the step that
# decides whether the figure can be given.
coverage:
	@$(PYTHON) scripts/coverage.py run --build $(COVERAGE_DIR) --jobs $(JOBS); \
	  $(PYTHON) scripts/coverage.py report --build $(COVERAGE_DIR) --jobs $(JOBS) --runs $(RUNS) \
	    --command "make coverage BUILD=$(BUILD) JOBS=$(JOBS) RUNS=$(RUNS)" $(if $(COMMIT),--commit "$(COMMIT)")

# Four-state run of the image in Icarus
# Icarus cannot parse all of the RTL, so Yosys writes a netlist of it with X
# kept (no setundef). The installed ECP5 library declares the PLL, DDR, delay,
# RAM and multiplier cells but holds no models of them, so the RTL modules
# that wrap them stay black boxes and Icarus compiles their simulation
# branches, as Verilator does. The declarations lack the cells' parameters,
# which read_slang would report as an error. Slang also passes the wrappers'
# localparams and genvars on as instance parameters, and setparam removes them.
ICARUS_DIR := $(BUILD)/icarus
ICARUS_MODELS := $(RTL)/top/rrh_clocks.sv $(RTL)/lib/rrh_dual_ram.sv $(RTL)/lib/rrh_rom.sv $(RTL)/lib/rrh_mult18.sv \
                 $(RTL)/io/rrh_iddr.sv $(RTL)/io/rrh_iddr_delayf.sv $(RTL)/io/rrh_oddr.sv
ICARUS_BOXES := $(basename $(notdir $(ICARUS_MODELS)))
ICARUS_TIMEOUT ?= 2400

icarus:
	@mkdir -p $(ICARUS_DIR)
	@{ echo "-I $(RTL)/gen"; $(PYTHON) scripts/rtl_sources.py --rtl $(RTL) --top $(TOP) --list; } > $(ICARUS_DIR)/sources.f
	@$(STAGE) icarus-netlist --stamp $(ICARUS_DIR)/netlist.stamp --in $(RTL) --in $(ICARUS_DIR)/sources.f \
	    --out $(ICARUS_DIR)/$(TOP).v --log $(ICARUS_DIR)/netlist.log \
	    -- yosys -q -l $(ICARUS_DIR)/yosys.log -p "read_verilog -lib -nooverwrite +/ecp5/cells_bb.v +/ecp5/cells_sim.v; \
	       read_slang -Wno-undefined-param-override $(addprefix --blackboxed-module ,$(ICARUS_BOXES)) \
	         -f $(ICARUS_DIR)/sources.f --top $(TOP); \
	       proc; bwmuxmap; opt_clean; \
	       setparam -unset i -unset DSP_FEEDBACK_DIV -unset DSP_OUTPUT_DIV $(addprefix t:,$(ICARUS_BOXES)); \
	       write_verilog -noattr $(ICARUS_DIR)/$(TOP).v" \
	  || { tail -n 30 $(ICARUS_DIR)/yosys.log; exit 1; }
	@echo "icarus: compiling"
	@iverilog -g2012 -Wno-timescale -o $(ICARUS_DIR)/tb_four_state.vvp -s tb_four_state \
	    tb/icarus/four_state_pin.sv tb/icarus/tb_four_state.sv $(ICARUS_DIR)/$(TOP).v $(ICARUS_MODELS)
	@echo "icarus: running"
	@set -o pipefail; timeout $(ICARUS_TIMEOUT) vvp -n $(ICARUS_DIR)/tb_four_state.vvp | tee $(ICARUS_DIR)/run.log; \
	  status=$$?; \
	  grep -q "^TB icarus: [0-9]* passed, 0 failed$$" $(ICARUS_DIR)/run.log || status=1; \
	  exit $$status
