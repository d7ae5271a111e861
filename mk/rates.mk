# Full-length rate run

RATES_DIR := $(BUILD)/rates
RATES_BIN := $(RATES_DIR)/obj/Vrates
RATES_ARGS ?=
RATES_TIMEOUT ?= 3600
RUNS ?= runs

.PHONY: rates

rates:
	@mkdir -p $(RATES_DIR)
	@echo "rates: building $(RATES_BIN)"
	@$(PYTHON) tb/rates/record.py --describe > $(RATES_DIR)/commit.txt
	@verilator --binary --timing -j $(JOBS) -Wno-fatal --top-module tb_rates --Mdir $(RATES_DIR)/obj -o Vrates \
	    -f tb/rates/files.f > $(RATES_DIR)/build.log 2>&1 || { tail -n 20 $(RATES_DIR)/build.log; exit 1; }
	@echo "rates: running $(RATES_ARGS)"
	@set -o pipefail; start=$$SECONDS; \
	  timeout $(RATES_TIMEOUT) $(RATES_BIN) $(RATES_ARGS) 2>&1 | tee $(RATES_DIR)/run.log; code=$$?; \
	  $(PYTHON) tb/rates/record.py --log $(RATES_DIR)/run.log --runs $(RUNS) --wall $$((SECONDS - start)) --exit $$code \
	    --commit "$$(cat $(RATES_DIR)/commit.txt)" \
	    --command "make rates BUILD=$(BUILD) JOBS=$(JOBS) RUNS=$(RUNS)$(if $(RATES_ARGS), RATES_ARGS='$(RATES_ARGS)')"
