BUILD ?= build
SIM_DIR := $(BUILD)/sim
SIM_TOP := clos_top_tb
SIM_PERIOD_NS := 0.888
SIM_THREADS := 4

SIM_RTL := rtl/clos_pkg.sv $(filter-out rtl/clos_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := tb/models/icg_model.sv tb/clos_top_tb.sv
SIM_FILES := $(SIM_RTL) $(SIM_BENCH)

# One word per run, NAME or NAME.SEED, the same runs as the bench's plusargs in design.json. Sign-off takes
# twelve runs at most, so NAME may join several tests with commas, which run in turn after one power-up.
SIM_RUNS := smoke uniform idle workload hotspot,egress_sweep apb core_reset apb_reset both_reset,reset_enable reference \
  idle_disable,idle_race starve,grant_turns

sim_test = $(word 1,$(subst ., ,$1))
sim_seed = $(or $(word 2,$(subst ., ,$1)),1)
sim_args = +test=$(call sim_test,$1) +seed=$(call sim_seed,$1) +period_ns=$(SIM_PERIOD_NS)

# a run passes when its last line other than figures and simulator notes is BENCH PASS
define sim_verdicts
	@failed=0; \
	for run in $2; do \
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

# recipes of a build in folder $1 from files $2, and of run $* in folder $1
define sim_verilator_build
	@mkdir -p $1
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SIM_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(SIM_TOP) --Mdir $1/obj \
	  -o bench $2 > $1/build.log 2>&1 || { tail -n 20 $1/build.log; exit 1; }
endef

define sim_verilator_run
	@rm -f $@.ok
	@if $1/obj/bench +verilator+seed+$(call sim_seed,$*) $(call sim_args,$*) > $@ 2>&1; then touch $@.ok; fi
	@echo "ran $* in verilator"
endef

define sim_poppy_run
	@rm -f $@.ok
	@if poppy sim -f $< --top $(SIM_TOP) --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --cache $1/cache --seed $(call sim_seed,$*) \
	  $(call sim_args,$*) > $@ 2>&1; then touch $@.ok; fi
	@echo "ran $* in poppy"
endef

.PHONY: sim sim-verilator sim-depth6 sim-depth6-verilator sim-force

sim-force:

# verilator
SIM_VERILATOR_DIR := $(SIM_DIR)/verilator

$(SIM_VERILATOR_DIR)/obj/bench: $(SIM_FILES)
	$(call sim_verilator_build,$(SIM_VERILATOR_DIR),$(SIM_FILES))

$(SIM_VERILATOR_DIR)/%.log: $(SIM_VERILATOR_DIR)/obj/bench sim-force
	$(call sim_verilator_run,$(SIM_VERILATOR_DIR))

sim-verilator: $(addprefix $(SIM_VERILATOR_DIR)/,$(addsuffix .log,$(SIM_RUNS)))
	$(call sim_verdicts,$(SIM_VERILATOR_DIR),$(SIM_RUNS))

# poppy
SIM_POPPY_DIR := $(SIM_DIR)/poppy

$(SIM_POPPY_DIR)/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_POPPY_DIR)
	printf '%s\n' $(abspath $(SIM_FILES)) > $@

$(SIM_POPPY_DIR)/%.log: $(SIM_POPPY_DIR)/files.f sim-force
	$(call sim_poppy_run,$(SIM_POPPY_DIR))

sim: $(addprefix $(SIM_POPPY_DIR)/,$(addsuffix .log,$(SIM_RUNS)))
	$(call sim_verdicts,$(SIM_POPPY_DIR),$(SIM_RUNS))

# The bench again at QUEUE_DEPTH 6, with the package copied and that one line changed. Runs idle, workload
# and reference are left out, because their burst spacing, virus rate and traces are those of depth 4.
SIM_DEPTH6_DIR := $(SIM_DIR)/depth6
SIM_DEPTH6_RUNS := smoke uniform hotspot egress_sweep starve grant_turns
SIM_DEPTH6_PACKAGE := $(SIM_DEPTH6_DIR)/clos_pkg.sv
SIM_DEPTH6_FILES := $(SIM_DEPTH6_PACKAGE) $(filter-out $(firstword $(SIM_RTL)),$(SIM_FILES))

$(SIM_DEPTH6_PACKAGE): $(firstword $(SIM_RTL))
	@mkdir -p $(@D)
	sed 's/^\(\s*localparam\s\+int\s\+QUEUE_DEPTH\s*=\s*\)4\s*;/\16;/' $< > $@.new
	@changed=$$(diff $< $@.new | grep -c '^[<>]'); \
	if [ "$$changed" -ne 2 ]; then echo "QUEUE_DEPTH 4 is not set on exactly one line of $<"; rm -f $@.new; exit 1; fi
	mv $@.new $@

$(SIM_DEPTH6_DIR)/verilator/obj/bench: $(SIM_DEPTH6_FILES)
	$(call sim_verilator_build,$(SIM_DEPTH6_DIR)/verilator,$(SIM_DEPTH6_FILES))

$(SIM_DEPTH6_DIR)/verilator/%.log: $(SIM_DEPTH6_DIR)/verilator/obj/bench sim-force
	$(call sim_verilator_run,$(SIM_DEPTH6_DIR)/verilator)

sim-depth6-verilator: $(addprefix $(SIM_DEPTH6_DIR)/verilator/,$(addsuffix .log,$(SIM_DEPTH6_RUNS)))
	$(call sim_verdicts,$(SIM_DEPTH6_DIR)/verilator,$(SIM_DEPTH6_RUNS))

$(SIM_DEPTH6_DIR)/poppy/files.f: $(SIM_DEPTH6_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_DEPTH6_FILES)) > $@

$(SIM_DEPTH6_DIR)/poppy/%.log: $(SIM_DEPTH6_DIR)/poppy/files.f sim-force
	$(call sim_poppy_run,$(SIM_DEPTH6_DIR)/poppy)

sim-depth6: $(addprefix $(SIM_DEPTH6_DIR)/poppy/,$(addsuffix .log,$(SIM_DEPTH6_RUNS)))
	$(call sim_verdicts,$(SIM_DEPTH6_DIR)/poppy,$(SIM_DEPTH6_RUNS))
