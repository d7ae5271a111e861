# Netlist smoke test

NETLIST_DIR := $(BUILD)/netlist
NETLIST_V ?=
NETLIST_SIM = $(or $(NETLIST_V),$(NETLIST_DIR)/$(TOP)_netlist.v)
NETLIST_BIN := $(NETLIST_DIR)/obj/Vnetlist
NETLIST_TEST ?= stream_all_channels
NETLIST_TIMEOUT ?= 7200

.PHONY: netlist netlist-smoke hold hold-demo

# Write the synthesized netlist as Verilog
netlist: synth
	@NETLIST_JSON=$(SYNTH_JSON) NETLIST_V=$(NETLIST_DIR)/$(TOP)_netlist.v \
	  $(STAGE) netlist --stamp $(NETLIST_DIR)/netlist.stamp --in $(SYNTH_JSON) --in tb/netlist/write_netlist.tcl \
	    --out $(NETLIST_DIR)/$(TOP)_netlist.v --log $(NETLIST_DIR)/yosys.log \
	    -- yosys -q -c tb/netlist/write_netlist.tcl \
	  || { tail -n 20 $(NETLIST_DIR)/yosys.log; exit 1; }

# Build the top-level testbench around the netlist
# NETLIST_V names another netlist file, which is then used as it is.
netlist-smoke: $(if $(NETLIST_V),,netlist)
	@test -f $(NETLIST_SIM) || { echo "netlist-smoke: $(NETLIST_SIM) is missing"; exit 1; }
	@YOSYS_DATDIR=$$(yosys-config --datdir) \
	  $(STAGE) netlist-build --stamp $(NETLIST_DIR)/build.stamp --in $(NETLIST_SIM) --in tb/netlist --in tb/top \
	    --in tb/common --in rtl --tool yosys --out $(NETLIST_BIN) --log $(NETLIST_DIR)/build.log \
	    -- verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
	       --Mdir $(NETLIST_DIR)/obj -o Vnetlist -f tb/netlist/files.f $(NETLIST_SIM) -f tb/top/files.f \
	  || { tail -n 20 $(NETLIST_DIR)/build.log; exit 1; }
	@set -o pipefail; log=$(NETLIST_DIR)/$(NETLIST_TEST).log; start=$$SECONDS; \
	  echo "netlist-smoke: running $(NETLIST_TEST) on $(NETLIST_SIM)"; \
	  stdbuf -oL timeout $(NETLIST_TIMEOUT) $(NETLIST_BIN) +test=$(NETLIST_TEST) 2>&1 | tee $$log; code=$$?; \
	  echo "netlist-smoke: $(NETLIST_TEST) ran $$((SECONDS - start)) s, exit code $$code"; \
	  if [ $$code = 0 ] && grep -q "^TEST tb_top.$(NETLIST_TEST): PASS" $$log && grep -q "^TB top: 1 passed, 0 failed" $$log; then \
	    echo "netlist-smoke: PASS"; else echo "netlist-smoke: FAIL (see $$log)"; exit 1; fi

# Check a routed log for hold violations
LOG ?=
SDF ?=

hold:
	@test -n "$(LOG)" || { echo "usage: make hold LOG=<seedN.log> [REPORT=<seedN.report.json>] [SDF=<seedN.sdf>]"; exit 2; }
	@$(PYTHON) scripts/check_hold.py $(LOG) $(if $(REPORT),--report $(REPORT)) $(if $(SDF),--sdf $(SDF))

# Show the hold check on a planted violation
hold-demo:
	@bash tb/hold/run.sh $(BUILD)/hold
