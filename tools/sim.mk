BUILD ?= build
SIM_DIR := $(BUILD)/sim
SIM_TOP := clos_top_tb
SIM_PERIOD_NS := 0.888
SIM_THREADS := 4

SIM_RTL := rtl/clos_pkg.sv $(filter-out rtl/clos_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := tb/models/icg_model.sv tb/clos_top_tb.sv
SIM_FILES := $(SIM_RTL) $(SIM_BENCH)

# one word per run, NAME or NAME.SEED, the same runs as the bench's plusargs in design.json
SIM_RUNS := smoke uniform idle workload hotspot apb core_reset apb_reset both_reset reference idle_disable starve

sim_test = $(word 1,$(subst ., ,$1))
sim_seed = $(or $(word 2,$(subst ., ,$1)),1)
sim_args = +test=$(call sim_test,$1) +seed=$(call sim_seed,$1) +period_ns=$(SIM_PERIOD_NS)

# a run passes when its last line other than figures and simulator notes is BENCH PASS
define sim_verdicts
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$1/$$run.log; \
	  last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$$' $$log 2>/dev/null | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log && [ -f $$log.ok ]; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$(grep -m 1 -e ERROR -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log 2>/dev/null || echo "$$last")"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: sim sim-verilator sim-force

sim-force:

# verilator
SIM_VERILATOR_DIR := $(SIM_DIR)/verilator

$(SIM_VERILATOR_DIR)/obj/bench: $(SIM_FILES)
	@mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SIM_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(SIM_TOP) --Mdir $(SIM_VERILATOR_DIR)/obj \
	  -o bench $(SIM_FILES) > $(SIM_VERILATOR_DIR)/build.log 2>&1 || { tail -n 20 $(SIM_VERILATOR_DIR)/build.log; exit 1; }

$(SIM_VERILATOR_DIR)/%.log: $(SIM_VERILATOR_DIR)/obj/bench sim-force
	@rm -f $@.ok
	@if $(SIM_VERILATOR_DIR)/obj/bench +verilator+seed+$(call sim_seed,$*) $(call sim_args,$*) > $@ 2>&1; then touch $@.ok; fi
	@echo "ran $* in verilator"

sim-verilator: $(addprefix $(SIM_VERILATOR_DIR)/,$(addsuffix .log,$(SIM_RUNS)))
	$(call sim_verdicts,$(SIM_VERILATOR_DIR))

# poppy
SIM_POPPY_DIR := $(SIM_DIR)/poppy

$(SIM_POPPY_DIR)/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_POPPY_DIR)
	printf '%s\n' $(abspath $(SIM_FILES)) > $@

$(SIM_POPPY_DIR)/%.log: $(SIM_POPPY_DIR)/files.f sim-force
	@rm -f $@.ok
	@if poppy sim -f $< --top $(SIM_TOP) --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --cache $(SIM_POPPY_DIR)/cache --seed $(call sim_seed,$*) \
	  $(call sim_args,$*) > $@ 2>&1; then touch $@.ok; fi
	@echo "ran $* in poppy"

sim: $(addprefix $(SIM_POPPY_DIR)/,$(addsuffix .log,$(SIM_RUNS)))
	$(call sim_verdicts,$(SIM_POPPY_DIR))
