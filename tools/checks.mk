CHECKS := $(BUILD)/checks
CHECK_SCRIPTS := flat-timing ir-sum vt-mix sizes toggle-rates power
OWN_CHECKS := $(CHECK_SCRIPTS)

SIGNOFF_TILE ?= $(BUILD)/signoff/clos_tile
SIGNOFF_TOP ?= $(BUILD)/signoff/clos_top
CHECK_TOP_NETLIST ?= $(BUILD)/clos_top/final.v
CHECK_TOP_DEF ?= $(BUILD)/clos_top/final.def
CHECK_TILE_NETLIST ?= $(TILE)/final.v
CHECK_TILE_DEF ?= $(TILE)/final.def
CHECK_TILE_LEF ?= $(TILE)/views/clos_tile.lef
CELL_LEFS = $(foreach vt,L SL R,$(wildcard $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef))

# OpenSTA passes no clock edge through an ICG cell whose scan enable is held at 1, because of the
# condition on its clock arcs, so in mode shift every register behind a clock gate would be left unclocked.
# The project's own timing sessions read run-time copies of the sequential libraries without it.
TIMING_LIBS := $(abspath $(BUILD))/liberty
TIMING_LIB_FILES := $(foreach vt,LVT SLVT,$(foreach kit,SS TT FF,$(TIMING_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(kit)_nldm_220123.lib))
ICG_ARC_CONDITION := when : "(ENA) + (!ENA \* SE)";

$(TIMING_LIBS)/%.lib:
	mkdir -p $(TIMING_LIBS)
	test $$(grep -c '$(ICG_ARC_CONDITION)' $(ASAP7)/lib/NLDM/$*.lib) -gt 0
	sed '/$(ICG_ARC_CONDITION)/d' $(ASAP7)/lib/NLDM/$*.lib > $@.new
	! grep -q '$(ICG_ARC_CONDITION)' $@.new
	mv $@.new $@

.PHONY: timing-libs
timing-libs: $(TIMING_LIB_FILES)

.PHONY: checks $(addprefix check-,$(OWN_CHECKS)) $(addprefix check-,$(addsuffix -bad,$(OWN_CHECKS)))

# Every check writes NAME/summary.txt, whose verdict and figure lines make the table, and ends non-zero on
# a miss or on an input that it could not read. The table goes on past a failed check.
checks:
	mkdir -p $(CHECKS)
	status=0; \
	for name in $(CHECK_SCRIPTS); do $(MAKE) --no-print-directory check-$$name || status=1; done; \
	{ printf '%-13s%-9s%s\n' check verdict figure; \
	  for name in $(CHECK_SCRIPTS); do \
	    file=$(CHECKS)/$$name/summary.txt; \
	    verdict=$$(sed -n 's/^verdict //p' $$file 2>/dev/null); \
	    figure=$$(sed -n 's/^figure //p' $$file 2>/dev/null); \
	    printf '%-13s%-9s%s\n' $$name "$${verdict:-ERROR}" "$${figure:-no summary written}"; \
	  done; } | tee $(CHECKS)/summary.txt; \
	exit $$status

# Flat timing across both levels in sta: laypnr links the hierarchy but stops at read_spef -path with
# STA-0276 (no instance), so it cannot put the tile's parasitics on each copy. Each session peaks at about
# 7.3 GB on the whole network, so the four run one after another.
FLAT_DIR := $(CHECKS)/flat-timing
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF
# sign-off's parasitics of each corner, $$kit standing for SS or FF
FLAT_TOP_SPEF ?= $(SIGNOFF_TOP)/parasitics/$$kit.spef
FLAT_TILE_SPEF ?= $(SIGNOFF_TILE)/parasitics/$$kit.spef
FLAT_VIEWS ?= $(BUILD)/clos_top/timing/5_2_route/summary.txt
FLAT_SESSIONS := func.slow func.fast shift.slow shift.fast

FLAT_INPUTS = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_SDC=constraints/clos_top.$$mode.sdc
FLAT_BAD_INPUTS = FLAT_TOP_NETLIST=tests/cases/flat_top.v FLAT_TILE_NETLIST=tests/cases/flat_tile.v \
  FLAT_TOP_SPEF=tests/cases/flat_top.spef FLAT_TILE_SPEF=tests/cases/flat_tile_slow_wire.spef \
  FLAT_SDC=tests/cases/flat_timing.sdc

# $(1) folder, $(2) sessions, $(3) inputs
define flat_sessions
	rm -rf $(1)
	mkdir -p $(1)
	for session in $(2); do \
	  mode=$${session%.*}; corner=$${session#*.}; \
	  case $$corner in slow) kit=$(FLAT_SPEF_slow);; fast) kit=$(FLAT_SPEF_fast);; esac; \
	  $(3) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_FILE=$(1)/$$session FLOW_HOME=$(FLOW_HOME) TIMING_LIBS=$(TIMING_LIBS) \
	    sta -threads 2 -exit scripts/flat_timing.tcl > $(1)/$$session.log 2>&1 \
	    || { echo "flat timing: session $$session failed, see $(1)/$$session.log"; tail -5 $(1)/$$session.log; }; \
	done
endef

check-flat-timing: $(TIMING_LIB_FILES)
	$(call flat_sessions,$(FLAT_DIR),$(FLAT_SESSIONS),$(FLAT_INPUTS))
	python3 -B scripts/flat_summary.py --sessions $(addprefix $(FLAT_DIR)/,$(addsuffix .txt,$(FLAT_SESSIONS))) \
	  --clocks $(FLAT_DIR)/func.slow.clock.txt $(FLAT_DIR)/func.fast.clock.txt --views $(FLAT_VIEWS) \
	  --out $(FLAT_DIR)/summary.txt

# a tile whose two flops are joined by 5 pF in its own parasitics must fail setup, and only setup
check-flat-timing-bad: $(TIMING_LIB_FILES)
	$(call flat_sessions,$(CHECKS)/flat-timing-bad,func.slow,$(FLAT_BAD_INPUTS))
	! python3 -B scripts/flat_summary.py --sessions $(CHECKS)/flat-timing-bad/func.slow.txt \
	  --out $(CHECKS)/flat-timing-bad/summary.txt
	grep "^FAIL setup func slow" $(CHECKS)/flat-timing-bad/summary.txt
	test $$(grep -c "^FAIL" $(CHECKS)/flat-timing-bad/summary.txt) -eq 1

# the static drop of both levels from their sign-off runs, summed per rail
IR_SUM_SCALE ?= 1.25

check-ir-sum:
	rm -rf $(CHECKS)/ir-sum
	mkdir -p $(CHECKS)/ir-sum
	python3 -B scripts/ir_sum.py --tile $(SIGNOFF_TILE) --top $(SIGNOFF_TOP) --scale $(IR_SUM_SCALE) \
	  --out $(CHECKS)/ir-sum/summary.txt

# 2.5% on VSS at 1x passes alone and fails at 1.25 times power; VDD stays within the limit
check-ir-sum-bad:
	mkdir -p $(CHECKS)/ir-sum-bad
	! python3 -B scripts/ir_sum.py --tile tests/cases/ir_sum_tile.json --top tests/cases/ir_sum_top.json \
	  --scale $(IR_SUM_SCALE) --out $(CHECKS)/ir-sum-bad/summary.txt
	grep "^FAIL VSS" $(CHECKS)/ir-sum-bad/summary.txt
	test $$(grep -c "^FAIL" $(CHECKS)/ir-sum-bad/summary.txt) -eq 1

check-vt-mix:
	rm -rf $(CHECKS)/vt-mix
	mkdir -p $(CHECKS)/vt-mix
	python3 -B scripts/vt_mix.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) --lef $(CELL_LEFS) \
	  --out $(CHECKS)/vt-mix/summary.txt

check-vt-mix-bad:
	mkdir -p $(CHECKS)/vt-mix-bad
	! python3 -B scripts/vt_mix.py --tile-def tests/cases/tile_slvt.def --top-def tests/cases/top_wide_channel.def \
	  --lef $(CELL_LEFS) --out $(CHECKS)/vt-mix-bad/summary.txt
	grep "^FAIL SLVT share" $(CHECKS)/vt-mix-bad/summary.txt

SIZES_ARGS = --settings flow/clos_tile/config.mk --floorplan-def $(TILE)/floorplan.def --placed-def $(TILE)/placed.def \
  --final-def $(CHECK_TILE_DEF) --tile-lef $(CHECK_TILE_LEF) --lef $(CELL_LEFS)

# the project's own targets (targets.toml); a missed one with a row in signoff/pending is open, not failed
CHECK_TARGETS ?= targets.toml
TARGET_ARGS = --targets $(CHECK_TARGETS) --pending signoff/pending

check-sizes:
	rm -rf $(CHECKS)/sizes
	mkdir -p $(CHECKS)/sizes
	python3 -B scripts/sizes.py $(SIZES_ARGS) $(TARGET_ARGS) --top-def $(CHECK_TOP_DEF) --out $(CHECKS)/sizes/summary.txt

# the last tile of the lower row stands 13 um from its neighbour
check-sizes-bad:
	mkdir -p $(CHECKS)/sizes-bad
	! python3 -B scripts/sizes.py $(SIZES_ARGS) $(TARGET_ARGS) --top-def tests/cases/top_wide_channel.def --out $(CHECKS)/sizes-bad/summary.txt
	grep "^FAIL channel gen_tile\[2\].u_tile to gen_tile\[3\].u_tile 13.000 um" $(CHECKS)/sizes-bad/summary.txt
	test $$(grep -c "^FAIL" $(CHECKS)/sizes-bad/summary.txt) -eq 1
	! python3 -B scripts/sizes.py $(SIZES_ARGS) --targets tests/cases/targets_tight.toml --pending signoff/pending \
	  --top-def $(CHECK_TOP_DEF) --out $(CHECKS)/sizes-bad/tight.txt
	grep "^FAIL cells: .* target at most 100,000" $(CHECKS)/sizes-bad/tight.txt
	test $$(grep -c "^FAIL" $(CHECKS)/sizes-bad/tight.txt) -eq 1

# stored flit bits in the activity of sign-off's power, read through the final netlists
TOGGLE_TOP_ACTIVITY ?= $(SIGNOFF_TOP)/activity/activity.tcl
TOGGLE_TILE_ACTIVITY ?= $(SIGNOFF_TILE)/activity/activity.tcl

check-toggle-rates:
	rm -rf $(CHECKS)/toggle-rates
	mkdir -p $(CHECKS)/toggle-rates
	python3 -B scripts/toggle_rates.py --top-activity $(TOGGLE_TOP_ACTIVITY) --tile-activity $(TOGGLE_TILE_ACTIVITY) \
	  --top-netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) --out $(CHECKS)/toggle-rates/summary.txt

# One of the eight queue entry bits never toggles while every mean stays above its floor, in the
# activity form and in a SAIF of two copies. A garbled line and a missing file give no verdict.
TOGGLE_BAD := $(CHECKS)/toggle-rates-bad
TOGGLE_BAD_NETLISTS := --top-netlist tests/cases/toggle_top.v --tile-netlist tests/cases/toggle_tile.v
TOGGLE_BAD_TOP := --top-activity tests/cases/toggle_top_activity.tcl

check-toggle-rates-bad:
	rm -rf $(TOGGLE_BAD)
	mkdir -p $(TOGGLE_BAD)
	! python3 -B scripts/toggle_rates.py $(TOGGLE_BAD_TOP) --tile-activity tests/cases/toggle_stuck_entries.tcl \
	  $(TOGGLE_BAD_NETLISTS) --out $(TOGGLE_BAD)/summary.txt
	grep "^FAIL queue entries: 12.5% of bits never toggle" $(TOGGLE_BAD)/summary.txt
	test $$(grep -c "^FAIL" $(TOGGLE_BAD)/summary.txt) -eq 1
	! python3 -B scripts/toggle_rates.py --saif tests/cases/toggle_stuck_entries.saif $(TOGGLE_BAD_NETLISTS) \
	  --out $(TOGGLE_BAD)/saif.txt
	grep "^FAIL queue entries: 12.5% of bits never toggle" $(TOGGLE_BAD)/saif.txt
	test $$(grep -c "^FAIL" $(TOGGLE_BAD)/saif.txt) -eq 1
	sed '5s/}$$/ 0}/' tests/cases/toggle_stuck_entries.tcl > $(TOGGLE_BAD)/garbled.tcl
	! python3 -B scripts/toggle_rates.py $(TOGGLE_BAD_TOP) --tile-activity $(TOGGLE_BAD)/garbled.tcl \
	  $(TOGGLE_BAD_NETLISTS) --out $(TOGGLE_BAD)/garbled.txt
	grep "^error: .*garbled.tcl:5: unparsed line" $(TOGGLE_BAD)/garbled.txt
	! python3 -B scripts/toggle_rates.py $(TOGGLE_BAD_TOP) --tile-activity $(TOGGLE_BAD)/missing.tcl \
	  $(TOGGLE_BAD_NETLISTS) --out $(TOGGLE_BAD)/missing.txt
	grep "^verdict ERROR" $(TOGGLE_BAD)/missing.txt

# Power of both levels by group, under the power virus (sign-off's own run) and under uniform traffic
# (power-uniform, the power check of sign-off again with -D power=uniform), against the targets.
SIGNOFF_TILE_UNIFORM ?= $(BUILD)/signoff/clos_tile-uniform
SIGNOFF_TOP_UNIFORM ?= $(BUILD)/signoff/clos_top-uniform
POWER_ARGS = --virus-tile $(SIGNOFF_TILE) --virus-top $(SIGNOFF_TOP) --uniform-tile $(SIGNOFF_TILE_UNIFORM) \
  --uniform-top $(SIGNOFF_TOP_UNIFORM)

.PHONY: power-uniform
power-uniform:
	signoff run signoff/clos_tile.toml --only power -D power=uniform -j 2 --out $(SIGNOFF_TILE_UNIFORM)
	signoff run signoff/clos_top.toml --only power -D power=uniform -j 2 --out $(SIGNOFF_TOP_UNIFORM)

check-power:
	rm -rf $(CHECKS)/power
	mkdir -p $(CHECKS)/power
	python3 -B scripts/power_check.py $(POWER_ARGS) $(TARGET_ARGS) --out $(CHECKS)/power/summary.txt

# a top 2 mW over its target under the virus (tests/cases/power); a garbled table gives no verdict
POWER_BAD := tests/cases/power
check-power-bad:
	mkdir -p $(CHECKS)/power-bad
	! python3 -B scripts/power_check.py --virus-tile $(POWER_BAD)/virus/clos_tile --virus-top $(POWER_BAD)/virus/clos_top \
	  --uniform-tile $(POWER_BAD)/uniform/clos_tile --uniform-top $(POWER_BAD)/uniform/clos_top \
	  --targets $(POWER_BAD)/targets.toml --pending signoff/pending --out $(CHECKS)/power-bad/summary.txt
	grep "^FAIL power-virus: the top under the virus run 12.00 mW, target below 10.00 mW" $(CHECKS)/power-bad/summary.txt
	test $$(grep -c "^FAIL" $(CHECKS)/power-bad/summary.txt) -eq 1
	! python3 -B scripts/power_check.py --virus-tile $(POWER_BAD)/virus/clos_tile --virus-top $(POWER_BAD)/garbled/clos_top \
	  --uniform-tile $(POWER_BAD)/uniform/clos_tile --uniform-top $(POWER_BAD)/uniform/clos_top \
	  --targets $(POWER_BAD)/targets.toml --pending signoff/pending --out $(CHECKS)/power-bad/garbled.txt
	grep "^verdict ERROR" $(CHECKS)/power-bad/garbled.txt
