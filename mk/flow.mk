# Synthesis, place and route, bitstream

STAGE := $(PYTHON) scripts/stage.py
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_PARAMS ?=
SYNTH_JSON := $(SYNTH_DIR)/$(TOP).json
PACK_DIR := $(BUILD)/pack

.PHONY: synth resources pack pnr pnr-diag pnr-run crossings ooc ooc-all model-figures results

# Synthesize the whole design
synth:
	@$(PYTHON) scripts/rtl_sources.py --rtl $(RTL) --top $(TOP) --slang $(SYNTH_DIR)/sources.f
	@SYNTH_SOURCES=$(SYNTH_DIR)/sources.f SYNTH_TOP=$(TOP) SYNTH_JSON=$(SYNTH_JSON) SYNTH_STAT=$(SYNTH_DIR)/stat.txt \
	  SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	  $(STAGE) synth --stamp $(SYNTH_DIR)/synth.stamp --in $(RTL) --in $(SYNTH_DIR)/sources.f --in flow/synth.tcl \
	    --key top=$(TOP) --key json=$(SYNTH_JSON) --key "params=$(SYNTH_PARAMS)" --out $(SYNTH_JSON) --out $(SYNTH_DIR)/stat.txt --log $(SYNTH_DIR)/warnings.log \
	    -- yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl \
	  || { tail -n 30 $(SYNTH_DIR)/yosys.log; exit 1; }
	@$(PYTHON) scripts/synth_report.py $(SYNTH_JSON) --top $(TOP) --log $(SYNTH_DIR)/yosys.log

# Resources per unit at both folds
# Fold 3 is the grade 7 image, synthesized only for its counts.
resources:
	@$(MAKE) --no-print-directory synth
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(BUILD)/synth-fold3 SYNTH_PARAMS="-G FOLD=3"
	@$(PYTHON) scripts/synth_units.py --netlist $(SYNTH_JSON) --top $(TOP) --title "Fold 4 (grade 8)"
	@echo
	@$(PYTHON) scripts/synth_units.py --netlist $(BUILD)/synth-fold3/$(TOP).json --top $(TOP) --title "Fold 3 (grade 7)"

# Pack for the device
# --pack-only reads the LPF and places the I/O, but times nothing.
pack: synth
	@$(STAGE) pack --stamp $(PACK_DIR)/pack.stamp --in $(SYNTH_JSON) --in constraints --key "$(NEXTPNR_PACK)" \
	    --out $(PACK_DIR)/pack.log --log $(PACK_DIR)/stdout.log \
	    -- nextpnr-ecp5 $(NEXTPNR_PACK) --json $(SYNTH_JSON) -l $(PACK_DIR)/pack.log -q \
	  || { tail -n 30 $(PACK_DIR)/stdout.log; exit 1; }
	@$(PYTHON) scripts/run_record.py utilisation $(PACK_DIR)/pack.log

# Place and route every seed side by side
# PNR_VARIANT picks NEXTPNR_PNR or NEXTPNR_DIAG.
PNR_VARIANT ?= PNR
PNR_MODE = $(if $(filter DIAG,$(PNR_VARIANT)),diag,pnr)
PNR_DIR = $(BUILD)/$(PNR_MODE)
PNR_SEED_TARGETS = $(addprefix $(PNR_DIR)/seed,$(addsuffix .exit,$(PNR_SEEDS)))
RUNS ?= runs
NAME ?=

pnr:
	@$(MAKE) --no-print-directory synth
	@$(MAKE) --no-print-directory -k -j 4 PNR_VARIANT=PNR pnr-run; \
	  $(PYTHON) scripts/run_record.py pnr --mode pnr --dir $(BUILD)/pnr --synth $(SYNTH_DIR) --seeds "$(PNR_SEEDS)" \
	    --options "$(NEXTPNR_PNR)" --name $(or $(NAME),pnr) --runs $(RUNS)

pnr-diag:
	@$(MAKE) --no-print-directory synth
	@$(MAKE) --no-print-directory -k -j 4 PNR_VARIANT=DIAG pnr-run; \
	  $(PYTHON) scripts/run_record.py pnr --mode diag --dir $(BUILD)/diag --synth $(SYNTH_DIR) --seeds "$(PNR_SEEDS)" \
	    --options "$(NEXTPNR_DIAG)" --name $(or $(NAME),diag) --runs $(RUNS)

pnr-run: $(PNR_SEED_TARGETS)

# Route one seed, then pack its bitstream when it finished
# The exit code is kept so that the run record can show a failed seed.
$(PNR_DIR)/seed%.exit: FORCE
	@mkdir -p $(PNR_DIR)
	@$(STAGE) $(PNR_MODE)-seed$* --stamp $(PNR_DIR)/seed$*.stamp --in $(SYNTH_JSON) --in constraints --key "$(NEXTPNR_$(PNR_VARIANT))" \
	    --out $(PNR_DIR)/seed$*.json --out $(PNR_DIR)/seed$*.config --out $(PNR_DIR)/seed$*.report.json \
	    --out $(PNR_DIR)/seed$*.sdf --out $(PNR_DIR)/seed$*.log --log $(PNR_DIR)/seed$*.stdout \
	    -- nextpnr-ecp5 $(NEXTPNR_$(PNR_VARIANT)) --seed $* --json $(SYNTH_JSON) --write $(PNR_DIR)/seed$*.json \
	       --textcfg $(PNR_DIR)/seed$*.config --report $(PNR_DIR)/seed$*.report.json --sdf $(PNR_DIR)/seed$*.sdf \
	       -l $(PNR_DIR)/seed$*.log -q; \
	  echo $$? > $@
	@rm -f $(PNR_DIR)/seed$*.bit.exit
	@if [ "$$(cat $@)" = 0 ]; then \
	  $(STAGE) ecppack-seed$* --stamp $(PNR_DIR)/seed$*.bit.stamp --in $(PNR_DIR)/seed$*.config \
	    --out $(PNR_DIR)/seed$*.bit --log $(PNR_DIR)/seed$*.ecppack.log \
	    -- ecppack --input $(PNR_DIR)/seed$*.config --bit $(PNR_DIR)/seed$*.bit; \
	  echo $$? > $(PNR_DIR)/seed$*.bit.exit; \
	fi

.PHONY: FORCE
FORCE:

# Bound the routed clock crossings of one seed
# The routed netlist and the log are read from beside the report.
REPORT ?=
GRADE ?= 8

crossings:
	@test -n "$(REPORT)" || { echo "usage: make crossings REPORT=<seedN.report.json> [GRADE=8]"; exit 2; }
	@$(PYTHON) scripts/check_crossings.py --report $(REPORT) --grade $(GRADE)

# Time one unit alone
UNIT ?=
FREQ ?= 163.84
CLOCKS ?=
OOC_DIR = $(BUILD)/ooc/$(UNIT)

ooc:
	@test -n "$(UNIT)" || { echo "usage: make ooc UNIT=<module> [FREQ=163.84] [CLOCKS=\"port[=MHz] ...\"]"; exit 2; }
	@$(PYTHON) scripts/rtl_sources.py --rtl $(RTL) --top $(UNIT) --slang $(OOC_DIR)/sources.f
	@SYNTH_SOURCES=$(OOC_DIR)/sources.f SYNTH_TOP=$(UNIT) SYNTH_JSON=$(OOC_DIR)/$(UNIT).json SYNTH_STAT=$(OOC_DIR)/stat.txt \
	  $(STAGE) ooc-synth --stamp $(OOC_DIR)/synth.stamp --in $(RTL) --in $(OOC_DIR)/sources.f --in flow/synth.tcl \
	    --key top=$(UNIT) --out $(OOC_DIR)/$(UNIT).json --out $(OOC_DIR)/stat.txt --log $(OOC_DIR)/warnings.log \
	    -- yosys -q -l $(OOC_DIR)/yosys.log -c flow/synth.tcl \
	  || { tail -n 30 $(OOC_DIR)/yosys.log; exit 1; }
	@$(PYTHON) scripts/run_record.py ooc-clocks --netlist $(OOC_DIR)/$(UNIT).json --top $(UNIT) --freq $(FREQ) \
	    --clocks "$(CLOCKS)" --out $(OOC_DIR)/clocks.py
	@$(STAGE) ooc-pnr --stamp $(OOC_DIR)/pnr.stamp --in $(OOC_DIR)/$(UNIT).json --in $(OOC_DIR)/clocks.py --key "$(NEXTPNR_OOC)" \
	    --out $(OOC_DIR)/report.json --out $(OOC_DIR)/pnr.log --log $(OOC_DIR)/stdout.log \
	    -- nextpnr-ecp5 $(NEXTPNR_OOC) --json $(OOC_DIR)/$(UNIT).json --pre-pack $(OOC_DIR)/clocks.py \
	       --report $(OOC_DIR)/report.json -l $(OOC_DIR)/pnr.log -q \
	  || { tail -n 30 $(OOC_DIR)/stdout.log; exit 1; }
	@$(PYTHON) scripts/run_record.py ooc --unit $(UNIT) --dir $(OOC_DIR) --freq $(FREQ) --clocks "$(CLOCKS)" \
	    --options "$(NEXTPNR_OOC)" --runs $(RUNS)/ooc

# Rerun every unit that has a record
ooc-all:
	@records="$(sort $(wildcard $(RUNS)/ooc/*.md))"; status=0; \
	for record in $$records; do \
	  command=$$(sed -n 's/^Rerun with `\(make ooc .*\)`.*/\1/p' $$record); \
	  if [ -z "$$command" ]; then echo "$$record: no rerun line"; status=1; continue; fi; \
	  echo "$$command"; eval "$(MAKE) --no-print-directory $${command#make }" || status=1; \
	done; exit $$status

# Model figures
model-figures:
	$(PYTHON) model/report_metrics.py $(BUILD)/cfr-metrics.md

# Rebuild every result from committed files
RESULT_TARGETS += model-figures vectors ooc-all pnr

results:
	@status=0; for target in $(RESULT_TARGETS); do \
	  echo "== make $$target"; $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status
