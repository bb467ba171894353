# Scan shift of the routed netlists in poppy. scripts/scan_shift.py writes the bench's setup from the
# chain reports and gives each chain its verdict in summary.txt.
SCAN_DIR ?= $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1800
SCAN_TILE_NETLIST ?= $(TILE)/final.v
SCAN_TILE_REPORT ?= $(TILE)/scan_chains.rpt
SCAN_TOP_NETLIST ?= $(BUILD)/clos_top/final.v
SCAN_TOP_REPORT ?= $(TOP_REPORTS)/scan_chains.rpt
SCAN_MODELS := $(filter-out %/dff.v,$(sort $(wildcard $(ASAP7)/verilog/stdcell/*.v)))

.PHONY: scan-tile scan-top scan-bad

# The kit's RVT models, renamed for the LVT and SLVT cells. Each flop's output is held back by 50 ps,
# so that the shift does not rest on the order in which the simulator takes the events of one edge:
# with zero-delay cells, a flop on a deeper branch of the clock tree could take the new value of the
# flop before it.
$(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v &: $(SCAN_MODELS)
	mkdir -p $(SCAN_DIR)
	cat $(SCAN_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' > $(SCAN_DIR)/cells_L.v
	cat $(SCAN_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e 's/altos_/altos_sl_/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' > $(SCAN_DIR)/cells_SL.v
	test $$(grep -c 'buf #0.05 (QN, int_fwire_IQN)' $(SCAN_DIR)/cells_L.v) -gt 0

# $(1) folder, $(2) level, $(3) options of the bench's setup, $(4) netlists
define scan_run
	rm -rf $(SCAN_DIR)/$(1)
	mkdir -p $(SCAN_DIR)/$(1)
	python3 scripts/scan_shift.py bench --level $(2) --out $(SCAN_DIR)/$(1) $(3)
	printf '%s\n' $(abspath $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v $(4) tb/scan/scan_shift_tb.sv) \
	  > $(SCAN_DIR)/$(1)/files.f
	start=$$(date +%s%N); \
	timeout $(SCAN_TIMEOUT) poppy sim -f $(SCAN_DIR)/$(1)/files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  +incdir+$(abspath $(SCAN_DIR)/$(1)) +patterns=$(abspath $(SCAN_DIR)/$(1))/patterns.mem \
	  +responses=$(abspath $(SCAN_DIR)/$(1))/responses.txt > $(SCAN_DIR)/$(1)/sim.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/$(1)/sim.log; echo "scan $(1): the simulation did not run to its end"; exit 1; }; \
	echo "scan $(1): simulation took $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee $(SCAN_DIR)/$(1)/runtime.txt
	grep -q "^SCAN SHIFT DONE" $(SCAN_DIR)/$(1)/sim.log
endef

scan_check = python3 scripts/scan_shift.py check --level $(2) --out $(SCAN_DIR)/$(1) --responses $(SCAN_DIR)/$(1)/responses.txt

scan-tile: $(SCAN_DIR)/cells_L.v
	$(call scan_run,tile,tile,--netlist $(SCAN_TILE_NETLIST) --tile-report $(SCAN_TILE_REPORT),$(SCAN_TILE_NETLIST))
	$(call scan_check,tile,tile)

# The top's own chains fail until the top's flow writes their report.
scan-top: $(SCAN_DIR)/cells_L.v
	$(call scan_run,top,top,--netlist $(SCAN_TOP_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST) \
	  --tile-report $(SCAN_TILE_REPORT) --top-report $(SCAN_TOP_REPORT),$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))
	$(call scan_check,top,top)

# The check must fail on a tile report whose chains 0 and 1 name each other's first flop and whose
# chain 2 is one flop short, and on those three chains alone.
scan-bad: $(SCAN_DIR)/cells_L.v
	awk -f tests/cases/scan_report_bad.awk $(SCAN_TILE_REPORT) > $(SCAN_DIR)/bad.rpt
	$(call scan_run,bad,tile,--netlist $(SCAN_TILE_NETLIST) --tile-report $(SCAN_DIR)/bad.rpt,$(SCAN_TILE_NETLIST))
	! $(call scan_check,bad,tile)
	grep -q "^0 [0-9]* FAIL first flop [^;]*$$" $(SCAN_DIR)/bad/summary.txt
	grep -q "^1 [0-9]* FAIL first flop [^;]*$$" $(SCAN_DIR)/bad/summary.txt
	grep -q "^2 [0-9]* FAIL scan_out: .*; last flop " $(SCAN_DIR)/bad/summary.txt
	grep -q "^scan tile: 16 chains, 13 pass$$" $(SCAN_DIR)/bad/summary.txt
	echo "scan-bad: the check fails on the bad report, for chains 0, 1 and 2 alone"
