TOP_WORK := $(abspath $(BUILD))/clos_top
TOP_NETLIST ?= $(BUILD)/synth/clos_top/clos_top.v
TOP_SDC ?= $(TOP_WORK)/clos_top.sdc
TILE_VIEWS := $(abspath $(TILE))/views
TILE_LEF ?= $(TILE_VIEWS)/clos_tile.lef
# the top's layout reads the slow view with sign-off's derates inside the tile (flow/clos_tile/views.tcl)
TILE_LIB ?= $(TILE_VIEWS)/clos_tile_slow_derated.lib
TILE_LATENCY ?= $(TILE_VIEWS)/clos_tile_slow.latency
SPINE_HEIGHT ?= 151.2
TOP_VARIANT ?= spine_$(SPINE_HEIGHT)
TOP_THREADS ?= 4
TOP_ROUTE_THREADS ?= 8
LOOPS_REPAIR ?= 0

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/clos_top/config.mk) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) SPINE_HEIGHT=$(SPINE_HEIGHT) DONT_USE_CELLS="$(DONT_USE)" \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)
TOP_RESULTS = $(TOP_WORK)/results/asap7/clos_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/clos_top/$(TOP_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/clos_top/$(TOP_VARIANT)
TOP_OUT = $(TOP_WORK)/$(TOP_VARIANT)
TOP_IMAGE = QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) openroad -gui -threads $(TOP_THREADS) flow/clos_top/image.tcl

.PHONY: tile-views bump-sources images-top floorplan-top place-top groute-top ir-top ir-tile

# the flow copies the SDC away from its folder, so it gets one that sources the real file
$(TOP_WORK)/clos_top.sdc: constraints/clos_top.func.sdc
	mkdir -p $(@D)
	echo "source $(abspath constraints/clos_top.func.sdc)" > $@

# the tile's views are only made when missing, so that the top never rebuilds the tile on its own
tile-views:
	test -f $(TILE_LEF) -a -f $(TILE_LIB) -a -f $(TILE_LATENCY) || $(MAKE) --no-print-directory views-tile

floorplan-top: $(TOP_NETLIST) $(TOP_WORK)/clos_top.sdc tile-views
	$(TOP_FLOW) synth
	$(TOP_FLOW) do-floorplan
	mkdir -p $(TOP_OUT)
	EXPORT_ODB=$(TOP_RESULTS)/2_floorplan.odb EXPORT_DEF=$(TOP_OUT)/floorplan.def $(LAYPNR) -exit flow/clos_top/export.tcl > $(TOP_OUT)/export.log 2>&1
	python3 scripts/bumps.py $(TOP_OUT)/floorplan.def --vsrc $(TOP_OUT)/bumps_ --sources $(TOP_OUT)/clos_top.sources.toml \
	  --table $(TOP_OUT)/bumps.txt
	IMAGE_DEF=$(TOP_OUT)/floorplan.def IMAGE_FILE=$(TOP_OUT)/floorplan.png IMAGE_WIDTH=1600 IMAGE_POWER=true $(TOP_IMAGE) > $(TOP_OUT)/image.log 2>&1

# the bump sources of sign-off for the current floorplan
bump-sources: $(TOP_OUT)/floorplan.def
	python3 scripts/bumps.py $< --sources signoff/clos_top.sources.toml

place-top:
	$(TOP_FLOW) do-place
	EXPORT_ODB=$(TOP_RESULTS)/3_place.odb EXPORT_DEF=$(TOP_OUT)/placed.def $(LAYPNR) -exit flow/clos_top/export.tcl >> $(TOP_OUT)/export.log 2>&1
	IMAGE_DEF=$(TOP_OUT)/placed.def IMAGE_FILE=$(TOP_OUT)/placed.png IMAGE_WIDTH=1200 IMAGE_POWER=false IMAGE_SPAN=120 \
	  $(TOP_IMAGE) >> $(TOP_OUT)/image.log 2>&1

# the clock tree first, since the route takes the placed tree's nets
groute-top:
	$(TOP_FLOW) do-cts
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_1_grt
	grep -A 12 "Final congestion report" $(TOP_LOGS)/5_1_grt.log | tee $(TOP_OUT)/overflow.txt
	LOOPS_REPAIR=$(LOOPS_REPAIR) LOOPS_DIR=$(TOP_OUT)/loops LOOPS_ODB=$(TOP_RESULTS)/5_1_grt.odb LOOPS_SDC=$(TOP_RESULTS)/5_1_grt.sdc LOOPS_TILE_LIB=$(TILE_LIB) \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit flow/clos_top/loops.tcl > $(TOP_OUT)/loops.log 2>&1
	cat $(TOP_OUT)/loops/loops.txt
	COUNT_ODB=$(TOP_RESULTS)/4_cts.odb COUNT_FILE=$(TOP_OUT)/cells.txt $(LAYPNR) -exit flow/clos_top/counts.tcl > $(TOP_OUT)/counts.log 2>&1
	python3 flow/clos_top/overflow.py $(TOP_REPORTS)/congestion.rpt $(TOP_OUT)/placed.def $(TILE_LEF) | tee $(TOP_OUT)/overflow_regions.txt
	cat $(TOP_OUT)/cells.txt

# pictures of the placed top and of its congestion for the documents
images-top:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_TILE_LEF=$(TILE_LEF) IMAGE_DEF=$(TOP_OUT)/placed.def IMAGE_FILE=doc/images/top_placed.png \
	  IMAGE_WIDTH=600 openroad -gui -threads $(TOP_THREADS) scripts/images.tcl < /dev/null > $(TOP_OUT)/images.log 2>&1
	$(PYTHON_EXE) scripts/images.py $(TOP_REPORTS)/congestion.rpt $(TOP_OUT)/placed.def $(TILE_LEF) doc/images/top_congestion.png
	ls -l doc/images/top_placed.png doc/images/top_congestion.png

# Activity of the power virus. The placed netlists of the top and the tile run the testbench's
# workload in poppy, with the kit's RVT models renamed for the LVT and SLVT cells, and write the
# activity of the workload's window (FIGURE workload_start_ns and workload_end_ns of the RTL run)
# as SAIF. The run ends 1 ns after the window on -timeout, once the bench has printed the window's
# figures, so its exit status is not the bench's.
IR_VOLTS ?= 0.7
IR_DIR = $(abspath $(BUILD))/ir
ACTIVITY = $(IR_DIR)/activity
ASAP7_MODELS := $(filter-out %/dff.v,$(sort $(wildcard $(ASAP7)/verilog/stdcell/*.v)))
POPPY_RUN = poppy sim --top clos_top_tb --timescale 1ns/1ps --threads $(TOP_THREADS) --build-threads $(TOP_THREADS) \
  --seed 1 +test=workload +seed=1 +period_ns=$(SIM_PERIOD_NS)

.PHONY: activity-top

activity-top:
	mkdir -p $(ACTIVITY)/rtl
	printf '%s\n' $(abspath $(SIM_RTL) $(SIM_BENCH)) > $(ACTIVITY)/rtl/files.f
	$(POPPY_RUN) -f $(ACTIVITY)/rtl/files.f --cache $(ACTIVITY)/rtl/cache > $(ACTIVITY)/rtl/workload.log 2>&1
	grep -q "^BENCH PASS" $(ACTIVITY)/rtl/workload.log
	EXPORT_ODB=$(TOP_RESULTS)/4_cts.odb EXPORT_DEF=$(ACTIVITY)/clos_top.def EXPORT_NETLIST=$(ACTIVITY)/clos_top.v \
	  $(LAYPNR) -exit flow/clos_top/export.tcl > $(ACTIVITY)/export.log 2>&1
	cat $(ASAP7_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(ACTIVITY)/cells_L.v
	cat $(ASAP7_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e 's/altos_/altos_sl_/g' > $(ACTIVITY)/cells_SL.v
	cp $(TILE)/placed.v $(ACTIVITY)/clos_tile.v
	printf '%s\n' $(ACTIVITY)/cells_L.v $(ACTIVITY)/cells_SL.v $(ACTIVITY)/clos_tile.v $(ACTIVITY)/clos_top.v \
	  $(abspath rtl/clos_pkg.sv $(filter-out tb/models/%,$(SIM_BENCH))) > $(ACTIVITY)/files.f
	start=$$(awk '/^FIGURE workload_start_ns/ {printf "%d", $$3 * 1000}' $(ACTIVITY)/rtl/workload.log); \
	end=$$(awk '/^FIGURE workload_end_ns/ {printf "%d", $$3 * 1000 + 1000}' $(ACTIVITY)/rtl/workload.log); \
	$(POPPY_RUN) -f $(ACTIVITY)/files.f --cache $(ACTIVITY)/cache -nospecify \
	  --activity $(ACTIVITY)/workload.saif --activity-scope clos_top_tb.dut --activity-from $$start -timeout $$end \
	  > $(ACTIVITY)/workload.log 2>&1; \
	grep "^FIGURE workload_" $(ACTIVITY)/rtl/workload.log | cmp -s - <(grep "^FIGURE workload_" $(ACTIVITY)/workload.log) \
	  || { echo "activity-top: the netlists run the workload at other times than the RTL"; exit 1; }; \
	! grep -q -e ERROR -e "BENCH FAIL" $(ACTIVITY)/workload.log || { grep -m 5 -e ERROR -e "BENCH FAIL" $(ACTIVITY)/workload.log; exit 1; }; \
	awk -v window=$$((end - start)) '/^\(DURATION/ {found = 1; if ($$2 + 0 < window - 1000 || $$2 + 0 > window) exit 1} END {exit !found}' \
	  $(ACTIVITY)/workload.saif || { echo "activity-top: the SAIF misses the window"; exit 1; }
	grep -E "^FIGURE (virus|workload)" $(ACTIVITY)/workload.log

# Static drop of each tile copy and of the top, at 1 and 1.25 times the power of the workload.
# The top counts every tile at the highest power of the eight.
TILE_SCOPE = clos_top_tb/dut/gen_tile[$$tile].u_tile

ir-tile:
	test -f $(ACTIVITY)/workload.saif
	mkdir -p $(IR_DIR)/tile
	for tile in 0 1 2 3 4 5 6 7; do for scale in 1.0 1.25; do \
	  IR_DIR=$(IR_DIR)/tile/$$tile/x$$scale IR_ODB=$(TILE_PLACED) IR_SDC=$(TILE)/clos_tile.sdc IR_EXTRA_LIBS= \
	    IR_SAIF=$(ACTIVITY)/workload.saif IR_SCOPE="$(TILE_SCOPE)" IR_SCALE=$$scale IR_BLOCK_MW=0 IR_VOLTS=$(IR_VOLTS) IR_SOURCES= \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit flow/clos_top/ir.tcl > $(IR_DIR)/tile/$$tile.x$$scale.log 2>&1 || exit 1; \
	done; done
	for tile in 0 1 2 3 4 5 6 7; do for scale in 1.0 1.25; do \
	  echo "tile $$tile x$$scale $$(awk '/_mw|_pct/ {printf "%s %s ", $$1, $$2}' $(IR_DIR)/tile/$$tile/x$$scale/summary.txt)"; \
	done; done | tee $(IR_DIR)/tile/summary.txt

ir-top:
	test -f $(IR_DIR)/tile/summary.txt
	mkdir -p $(IR_DIR)/top
	tile_mw=$$(awk '$$3 == "x1.0" {for (i = 4; i < NF; i += 2) if ($$i == "cells_power_mw" && $$(i + 1) > max) max = $$(i + 1)} END {print max}' \
	  $(IR_DIR)/tile/summary.txt); \
	for scale in 1.0 1.25; do \
	  IR_DIR=$(IR_DIR)/top/x$$scale IR_ODB=$(TOP_RESULTS)/4_cts.odb IR_SDC=$(TOP_RESULTS)/4_cts.sdc \
	    IR_EXTRA_LIBS=$(TILE_VIEWS)/clos_tile_typical.lib IR_SAIF=$(ACTIVITY)/workload.saif IR_SCOPE=clos_top_tb/dut \
	    IR_SCALE=$$scale IR_BLOCK_MW=$$tile_mw IR_VOLTS=$(IR_VOLTS) IR_SOURCES=$(TOP_OUT)/bumps_ \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit flow/clos_top/ir.tcl > $(IR_DIR)/top.x$$scale.log 2>&1 || exit 1; \
	  cat $(IR_DIR)/top/x$$scale/summary.txt; \
	done
	for scale in 1.0 1.25; do for rail in VDD VSS; do \
	  awk -v scale=$$scale -v rail=$$rail '$$3 == "x" scale {for (i = 4; i < NF; i += 2) if ($$i == rail "_worst_drop_pct" && $$(i + 1) > max) max = $$(i + 1)} \
	    END {printf "%s", max}' $(IR_DIR)/tile/summary.txt > $(IR_DIR)/tile.$$rail.$$scale; \
	  awk -v rail=$$rail -v scale=$$scale -v tile=$$(cat $(IR_DIR)/tile.$$rail.$$scale) \
	    '$$1 == rail "_worst_drop_pct" {printf "x%s %s tile %.3f%% top %.3f%% sum %.3f%%\n", scale, rail, tile, $$2, tile + $$2}' \
	    $(IR_DIR)/top/x$$scale/summary.txt; \
	done; done | tee $(IR_DIR)/sum.txt

# The top from its placement to GDS, in a folder of its own, with a database for each stage. Each stage
# runs again when its database is missing or when its stamp changes: the values that the flow prints for
# the stage's variables, the sums of its scripts and of the tile's views.
TOP_ROUTE_WORK := $(TOP_WORK)/route
TOP_ROUTE_RESULTS := $(TOP_ROUTE_WORK)/results/asap7/clos_top/base
TOP_ROUTE_LOGS := $(TOP_ROUTE_WORK)/logs/asap7/clos_top/base
TOP_ROUTE_REPORTS := $(TOP_ROUTE_WORK)/reports/asap7/clos_top/base
TOP_FLOW_SDC := constraints/clos_top.flow.sdc
TILE_FAST_LIB ?= $(TILE_VIEWS)/clos_tile_fast.lib
TILE_GDS ?= $(abspath $(TILE))/final.gds
TOP_PLACED := $(TOP_RESULTS)/3_place.odb

# The tree builder is held to 40 ps of skew and a 60 ps slew aim at the registers, the bounds of the
# tile's tree, and the repair after it takes the options of top_repair.tcl.
TOP_CTS_ARGS := -max_skew 40 -max_slew 60

TOP_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/clos_top/route.mk) WORK_HOME=$(TOP_ROUTE_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) SPINE_HEIGHT=$(SPINE_HEIGHT) DONT_USE_CELLS="$(DONT_USE)" \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) TOP_FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) \
  TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) TILE_LATENCY=$(TILE_LATENCY) TILE_GDS=$(TILE_GDS) \
  CTS_ARGS="$(TOP_CTS_ARGS)" TOP_REPAIR_TCL=$(abspath tools/top_repair.tcl)

TOP_CTS_SETTINGS := CORNERS SLOW_LIB_FILES FAST_LIB_FILES CTS_ARGS MIN_CLK_ROUTING_LAYER SKIP_CTS_REPAIR_TIMING \
  PRE_CTS_TCL POST_CTS_TCL CLOCK_DROP_DELAY_CELL CLOCK_BALANCE_TOLERANCE CLOCK_GATE_GROUP CLOCK_GATE_CELL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  TNS_END_PERCENT DONT_USE_CELLS
TOP_GRT_SETTINGS := CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FASTROUTE_TCL GLOBAL_ROUTE_ARGS \
  SKIP_INCREMENTAL_REPAIR HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
  ROUTE_LAYER_ADJUSTMENT
TOP_DRT_SETTINGS := DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION OR_SEED PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL \
  ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ALIGN_TOLERANCE ECO_TRIM_MARGIN ECO_TRIM_WINDOW EXTRACT_EXE
TOP_FINAL_SETTINGS := FILL_CELLS ADDITIONAL_GDS PWR_NETS_VOLTAGES GND_NETS_VOLTAGES

# $(1) stage, $(2) its settings, $(3) its files
define top_stamp
$(TOP_WORK)/$(1).stamp: FORCE
	$$(call stamp,$$(LAYPNR) -version; $$(TOP_ROUTE) $$(addprefix print-,$(2)),$(3))
endef

$(eval $(call top_stamp,cts,$(TOP_CTS_SETTINGS),flow/clos_top/clock_nets.tcl flow/clos_top/clock_gates.tcl flow/clos_top/clock_balance.tcl flow/clos_top/gate_trees.tcl tools/top_repair.tcl \
  $(TOP_FLOW_SDC) $(SDC_TOP) $(TILE_LIB) $(TILE_FAST_LIB) $(TILE_LATENCY)))
$(eval $(call top_stamp,grt,$(TOP_GRT_SETTINGS),flow/clos_top/fastroute.tcl flow/clos_top/grt_repair.tcl flow/clos_top/slew_repair.tcl))
$(eval $(call top_stamp,drt,$(TOP_DRT_SETTINGS),flow/clos_top/eco.tcl flow/clos_top/slew_repair.tcl flow/clos_top/clock_align.tcl \
  flow/clos_top/hold_trim.tcl flow/cut_resistance.tcl flow/extract.tcl $(TILE_LATENCY)))
$(eval $(call top_stamp,final,$(TOP_FINAL_SETTINGS),$(TILE_GDS)))

.PHONY: cts-top route-top gds-top signoff-top

cts-top: $(TOP_ROUTE_RESULTS)/4_cts.odb
route-top: $(TOP_ROUTE_RESULTS)/5_2_route.odb
gds-top: $(TOP_WORK)/final.gds

# clock tree, balance against the tiles and the repair after them, from the placement of place-top
$(TOP_ROUTE_RESULTS)/4_cts.odb: $(TOP_PLACED) $(TOP_WORK)/cts.stamp
	rm -rf $(TOP_ROUTE_WORK)
	mkdir -p $(TOP_ROUTE_RESULTS)
	cp $(TOP_PLACED) $(TOP_ROUTE_RESULTS)/3_place.odb
	echo "source $(abspath $(TOP_FLOW_SDC))" > $(TOP_ROUTE_RESULTS)/3_place.sdc
	$(TOP_ROUTE) do-4_1_cts do-4_cts > $(TOP_WORK)/cts.log 2>&1 || { tail -30 $(TOP_WORK)/cts.log; exit 1; }
	grep -E "CTS-0901|clock balance" $(TOP_ROUTE_LOGS)/4_1_cts.log
	cat $(TOP_ROUTE_RESULTS)/clock_repaired.txt
	COUNT_ODB=$@ COUNT_FILE=$(TOP_WORK)/cells.txt $(LAYPNR) -exit flow/clos_top/counts.tcl > $(TOP_WORK)/counts.log 2>&1
	cat $(TOP_WORK)/cells.txt

# Global route, judged by its overflow: a route that leaves any keeps its database under another name
# and stops the make, so that detailed routing starts only from a clean one. TOP_ALLOW_OVERFLOW=1 lets
# a route with overflow go on, for a layout that is only meant to show what sign-off finds.
TOP_ALLOW_OVERFLOW ?= 0

$(TOP_ROUTE_RESULTS)/5_1_grt.odb: $(TOP_ROUTE_RESULTS)/4_cts.odb $(TOP_WORK)/grt.stamp
	$(TOP_ROUTE) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_1_grt > $(TOP_WORK)/grt.log 2>&1 || { tail -30 $(TOP_WORK)/grt.log; exit 1; }
	grep -A 12 "Final congestion report" $(TOP_ROUTE_LOGS)/5_1_grt.log | tail -13 > $(TOP_WORK)/overflow.txt
	cat $(TOP_WORK)/overflow.txt
	LOOPS_REPAIR=0 LOOPS_DIR=$(TOP_WORK)/loops LOOPS_ODB=$@ LOOPS_SDC=$(TOP_ROUTE_RESULTS)/5_1_grt.sdc LOOPS_TILE_LIB=$(TILE_LIB) \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit flow/clos_top/loops.tcl > $(TOP_WORK)/loops.log 2>&1
	cat $(TOP_WORK)/loops/loops.txt
	awk '$$1 == "Total" {exit $$NF != 0}' $(TOP_WORK)/overflow.txt || test $(TOP_ALLOW_OVERFLOW) = 1 \
	  || { mv $@ $(TOP_ROUTE_RESULTS)/5_1_grt-overflow.odb; echo "route-top: the global route overflows"; exit 1; }

# detailed route and the ECO after it (flow/clos_top/eco.tcl), on 8 threads
$(TOP_ROUTE_RESULTS)/5_2_route.odb: $(TOP_ROUTE_RESULTS)/5_1_grt.odb $(TOP_WORK)/drt.stamp
	$(TOP_ROUTE) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route > $(TOP_WORK)/drt.log 2>&1 || { tail -30 $(TOP_WORK)/drt.log; exit 1; }
	grep -E "^eco:|^worst slack|Number of violations" $(TOP_ROUTE_LOGS)/5_2_route.log | tail -12

# fillers, final report, and the DEF, netlist and GDS for sign-off, with the tile's GDS merged in
$(TOP_WORK)/final.def: $(TOP_ROUTE_RESULTS)/5_2_route.odb $(TOP_WORK)/final.stamp
	rm -f $(TOP_ROUTE_RESULTS)/5_3_fillcell.odb $(TOP_ROUTE_RESULTS)/6_* $(TOP_WORK)/final.def $(TOP_WORK)/final.v $(TOP_WORK)/final.gds
	$(TOP_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish > $(TOP_WORK)/final.log 2>&1 \
	  || { tail -30 $(TOP_WORK)/final.log; exit 1; }
	cp $(TOP_ROUTE_RESULTS)/6_final.v $(TOP_WORK)/final.v
	cp $(TOP_ROUTE_RESULTS)/6_final.def $@

$(TOP_WORK)/final.gds: $(TOP_WORK)/final.def
	test -f $(TILE_GDS)
	$(TOP_ROUTE) do-gds >> $(TOP_WORK)/final.log 2>&1 || { tail -30 $(TOP_WORK)/final.log; exit 1; }
	cp $(TOP_ROUTE_RESULTS)/6_final.gds $@

# The whole sign-off of the routed top. Its levels check reads the tile's own run under build/signoff.
SIGNOFF_JOBS_TOP ?= $(or $(SIGNOFF_JOBS),3)
signoff-top: $(TOP_WORK)/final.gds
	signoff run signoff/clos_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/clos_top

# Setup and hold of each mode and corner, one session each with that corner's libraries alone, on a
# stage's database: extracted as sign-off extracts once routed, else on the global route's estimate.
TIMING_STAGE ?= 5_2_route
TIMING_EXTRACT ?= 1
TIMING_DIR = $(TOP_WORK)/timing/$(TIMING_STAGE)

.PHONY: timing-top

timing-top:
	mkdir -p $(TIMING_DIR)
	if [ $(TIMING_EXTRACT) = 1 ]; then \
	  EXPORT_ODB=$(TOP_ROUTE_RESULTS)/$(TIMING_STAGE).odb EXPORT_DEF=$(TIMING_DIR)/layout.def \
	    $(LAYPNR) -exit flow/clos_top/export.tcl > $(TIMING_DIR)/export.log 2>&1 && \
	  EXTRACT_LEFS="$(EXTRACT_LEFS) $(TILE_LEF)" EXTRACT_DEF=$(TIMING_DIR)/layout.def EXTRACT_SPEF=$(TIMING_DIR)/layout.spef \
	    FLOW_HOME=$(FLOW_HOME) $(EXTRACT_EXE) -threads 4 -exit flow/extract.tcl > $(TIMING_DIR)/extract.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/extract.log; exit 1; }; \
	fi
	for mode in func shift; do for corner in slow fast; do \
	  lib=$(TILE_VIEWS)/clos_tile_$$corner.lib; \
	  CORNERS_CORNER=$$corner CORNERS_MODE=$$mode CORNERS_TILE_LIB=$$lib CORNERS_ODB=$(TOP_ROUTE_RESULTS)/$(TIMING_STAGE).odb \
	    CORNERS_SDC=constraints/clos_top.$$mode.sdc CORNERS_EXTRACT=$(TIMING_EXTRACT) CORNERS_SPEF=$(TIMING_DIR)/layout.spef CORNERS_FILE=$(TIMING_DIR)/$$mode.$$corner.txt \
	    FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -threads 2 -exit flow/clos_top/corners.tcl > $(TIMING_DIR)/$$mode.$$corner.log 2>&1 & \
	done; done; wait
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(TIMING_DIR)/$(mode).$(corner).txt)) \
	  | sed '1i mode corner setup_wns_ps setup_tns_ns hold_wns_ps hold_tns_ns' | tee $(TIMING_DIR)/summary.txt
	cat $(TIMING_DIR)/func.slow.clock.txt $(TIMING_DIR)/func.fast.clock.txt

# Trial of cells in a tile's notch (record notch-platform), outside the build and CI: scripts/notch_trial.tcl
# adds rows, taps and five cells in tile 0's notch on the placed top, read with a technology LEF that declares
# an OVERLAP layer and the tile's abstract with its L on that layer, and sign-off's placement and macros
# checks judge the result with that LEF given as [platform]. The two LEFs are run-time copies in NOTCH_DIR.
NOTCH_DIR ?= $(BUILD)/notch
NOTCH_PLACED_DEF ?= $(TOP_OUT)/placed.def
NOTCH_KIT_LEF := $$FLOW_HOME/platforms/asap7/lef

.PHONY: notch-trial

notch-trial:
	mkdir -p $(NOTCH_DIR)
	awk '/^LAYER Pad$$/ { print "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n" } { print }' \
	  $(ASAP7)/lef/asap7_tech_1x_201209.lef > $(NOTCH_DIR)/tech_overlap.lef
	grep -q "^LAYER OVERLAP" $(NOTCH_DIR)/tech_overlap.lef
	awk '{ print } /^  OBS$$/ { print "    LAYER OVERLAP ;\n     RECT 0.000 0.000 115.776 71.280 ;\n     RECT 0.000 71.280 86.832 95.040 ;" }' \
	  $(TILE_LEF) > $(NOTCH_DIR)/clos_tile_L.lef
	grep -q "LAYER OVERLAP" $(NOTCH_DIR)/clos_tile_L.lef
	NOTCH_TECH_LEF=$(NOTCH_DIR)/tech_overlap.lef NOTCH_TILE_LEF=$(NOTCH_DIR)/clos_tile_L.lef NOTCH_DEF=$(NOTCH_PLACED_DEF) \
	  NOTCH_OUT_DEF=$(NOTCH_DIR)/placed_notch.def $(LAYPNR) -threads 4 -exit scripts/notch_trial.tcl > $(NOTCH_DIR)/trial.log 2>&1 \
	  || { tail -20 $(NOTCH_DIR)/trial.log; exit 1; }
	grep -E "^notch_trial|DPL-|ODB-0176" $(NOTCH_DIR)/trial.log
	sed -e 's|^def = .*|def = "$(NOTCH_DIR)/placed_notch.def"|' \
	  -e 's|^lef = "build/clos_tile/views/clos_tile.lef"|lef = "$(NOTCH_DIR)/clos_tile_L.lef"|' signoff/clos_top.toml > $(NOTCH_DIR)/clos_top.toml
	grep -q "placed_notch.def" $(NOTCH_DIR)/clos_top.toml && grep -q "clos_tile_L.lef" $(NOTCH_DIR)/clos_top.toml
	printf '\n[platform]\nlef = ["%s", "%s", "%s"]\n' $(NOTCH_DIR)/tech_overlap.lef \
	  "$(NOTCH_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef" "$(NOTCH_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef" >> $(NOTCH_DIR)/clos_top.toml
	for group in placement macros; do \
	  signoff run $(NOTCH_DIR)/clos_top.toml --only $$group -j 4 --out $(NOTCH_DIR)/$$group > $(NOTCH_DIR)/$$group.log 2>&1; \
	  grep -E "^(PASS|FAIL)|fail |SIGNOFF" $(NOTCH_DIR)/$$group.log; \
	done
