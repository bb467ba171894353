MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)

CXX := g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
CC := gcc
CFLAGS := -O2 -mcx16
RUMUR := rumur
THREADS := 4
CYCLES := 100000
MURPHI_LIMIT := 300

.PHONY: model reference murphi trace clean FORCE rumur-installed
.SECONDARY:

model: $(BUILD)/summary.txt
	@cat $<

# the model checker comes from the distribution's packages
rumur-installed:
	command -v $(RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# reference model runs
REFERENCE := idle4 idle5 idle6 uniform4 uniform5 uniform6 virus4 virus5 virus6 \
	hotspot4 hotspot5 hotspot6 hotspot4_near fixed4 fixed5 fixed6 starve

ARGS_idle4 := --pattern idle --queue-depth 4 --cycles 20000
ARGS_idle5 := --pattern idle --queue-depth 5 --cycles 20000
ARGS_idle6 := --pattern idle --queue-depth 6 --cycles 20000
ARGS_uniform4 := --pattern uniform --queue-depth 4 --cycles $(CYCLES) --seed 1
ARGS_uniform5 := --pattern uniform --queue-depth 5 --cycles $(CYCLES) --seed 1
ARGS_uniform6 := --pattern uniform --queue-depth 6 --cycles $(CYCLES) --seed 1
ARGS_virus4 := --pattern virus --queue-depth 4 --cycles $(CYCLES)
ARGS_virus5 := --pattern virus --queue-depth 5 --cycles $(CYCLES)
ARGS_virus6 := --pattern virus --queue-depth 6 --cycles $(CYCLES)
ARGS_hotspot4 := --pattern hotspot --queue-depth 4 --cycles $(CYCLES) --slice 0
ARGS_hotspot5 := --pattern hotspot --queue-depth 5 --cycles $(CYCLES) --slice 0
ARGS_hotspot6 := --pattern hotspot --queue-depth 6 --cycles $(CYCLES) --slice 0

# offered load just above the slice rate, where the hot spot waited longest
ARGS_hotspot4_near := --pattern hotspot --queue-depth 4 --cycles 200000 --slice 13 --rate 0.035 --seed 3

# clusters 12 and 13 to one slice and 14 to another, where pointers that ignore a dropped
# match starve a port of tile 3
FIXED_MAP := 12:23,13:23,14:18
ARGS_fixed4 := --pattern fixed --queue-depth 4 --cycles $(CYCLES) --map $(FIXED_MAP)
ARGS_fixed5 := --pattern fixed --queue-depth 5 --cycles $(CYCLES) --map $(FIXED_MAP)
ARGS_fixed6 := --pattern fixed --queue-depth 6 --cycles $(CYCLES) --map $(FIXED_MAP)

ARGS_starve := --pattern starve --cycles 20000

$(BUILD) $(BUILD)/murphi:
	mkdir -p $@

$(BUILD)/clos_model: $(MODEL_DIR)/clos_model.cpp | $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $<

$(BUILD)/reference_%.log: $(BUILD)/clos_model FORCE
	$(BUILD)/clos_model $(ARGS_$*) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

reference: $(REFERENCE:%=$(BUILD)/reference_%.log)

# expected handshakes and deliveries of the testbench's reference run, written from the project's root
TRACES := uniform hotspot_5 hotspot_21
TRACE_ARGS_uniform := --pattern uniform --cycles 512 --seed 1
TRACE_ARGS_hotspot_5 := --pattern hotspot --slice 5 --cycles 128
TRACE_ARGS_hotspot_21 := --pattern hotspot --slice 21 --cycles 128

trace: $(TRACES:%=trace-%)

trace-%: $(BUILD)/clos_model FORCE
	cd $(MODEL_DIR)/.. && $(BUILD)/clos_model $(TRACE_ARGS_$*) --trace tests/cases/reference_$*.txt \
	  > $(BUILD)/trace_$*.log || { cat $(BUILD)/trace_$*.log; exit 1; }
	@grep -E '^(losses|check) ' $(BUILD)/trace_$*.log

# murphi models, each run against a time limit
MURPHI := protocol matcher matcher_noreset matcher_one_egress matcher_one_egress_noreset

SOURCE_protocol := protocol
SOURCE_matcher := matcher
SOURCE_matcher_noreset := matcher
SOURCE_matcher_one_egress := matcher
SOURCE_matcher_one_egress_noreset := matcher

NORESET := -e 's/^  CORE_RESET: true;/  CORE_RESET: false;/'
ONE_EGRESS := -e 's/^  EGRESSES: 2;/  EGRESSES: 1;/' -e 's/^  PORT1_DEPTH: 1;/  PORT1_DEPTH: 2;/'
SED_matcher_noreset := $(NORESET)
SED_matcher_one_egress := $(ONE_EGRESS)
SED_matcher_one_egress_noreset := $(ONE_EGRESS) $(NORESET)

# a reset empties the queue and makes the liveness property trivial, so every matcher
# configuration also runs without it. Each substitution must change exactly one line.
$(BUILD)/murphi/%.m: FORCE | $(BUILD)/murphi
	sed -e '' $(SED_$*) $(MODEL_DIR)/murphi/$(SOURCE_$*).m > $@.tmp
	test $$(diff $(MODEL_DIR)/murphi/$(SOURCE_$*).m $@.tmp | grep -c '^>') -eq $(words $(filter -e,$(SED_$*)))
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(BUILD)/murphi/%.c: $(BUILD)/murphi/%.m | rumur-installed
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/murphi/%.checker: $(BUILD)/murphi/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/murphi_%.log: $(BUILD)/murphi/%.checker FORCE
	timeout $(MURPHI_LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@

murphi: $(MURPHI:%=$(BUILD)/murphi_%.log)

# figures of every run, once all have passed
$(BUILD)/summary.txt: reference murphi
	{ for run in $(REFERENCE); do \
	    printf '%-16s' $$run; \
	    grep -E '^(accepted_per_port|collisions_per_flit|credit_losses_per_flit|reserved_losses_per_flit|meetings|latency_max|worst_wait|wait_bound|starve_worst_wait|plain_round_robin_starved_cases) ' \
	      $(BUILD)/reference_$$run.log | tr '\n' ' '; \
	    echo; \
	  done; \
	  for run in $(MURPHI); do \
	    printf '%-28s' $$run; \
	    grep -E 'states, .* rules fired' $(BUILD)/murphi_$$run.log; \
	  done; } > $@

clean:
	rm -rf $(BUILD)

FORCE:
