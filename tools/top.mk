TOP_WORK := $(abspath $(BUILD))/clos_top
TOP_NETLIST ?= $(BUILD)/synth/clos_top/clos_top.v
TOP_SDC ?= $(TOP_WORK)/clos_top.sdc
TILE_LEF ?= $(firstword $(wildcard $(abspath $(TILE))/clos_tile.placed.lef) $(TOP_WORK)/provisional/clos_tile.lef)
TILE_LIB ?= $(firstword $(wildcard $(abspath $(TILE))/clos_tile_slow.lib) $(TOP_WORK)/provisional/clos_tile_slow.lib)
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

.PHONY: floorplan-top place-top groute-top ir-top ir-tile

# the flow copies the SDC away from its folder, so it gets one that sources the real file
$(TOP_WORK)/clos_top.sdc: constraints/clos_top.func.sdc
	mkdir -p $(@D)
	echo "source $(abspath constraints/clos_top.func.sdc)" > $@

floorplan-top: $(TOP_NETLIST) $(TOP_WORK)/clos_top.sdc
	$(TOP_FLOW) synth
	$(TOP_FLOW) do-floorplan
	mkdir -p $(TOP_OUT)
	EXPORT_ODB=$(TOP_RESULTS)/2_floorplan.odb EXPORT_DEF=$(TOP_OUT)/floorplan.def $(LAYPNR) -exit flow/clos_top/export.tcl > $(TOP_OUT)/export.log 2>&1
	python3 scripts/bumps.py $(TOP_OUT)/floorplan.def --vsrc $(TOP_OUT)/bumps_ --toml $(TOP_OUT)/power_sources.toml --table $(TOP_OUT)/bumps.txt
	IMAGE_DEF=$(TOP_OUT)/floorplan.def IMAGE_FILE=$(TOP_OUT)/floorplan.png IMAGE_WIDTH=1600 IMAGE_POWER=true $(TOP_IMAGE) > $(TOP_OUT)/image.log 2>&1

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

# static drop with the power-virus activity, at 1 and 1.25 times its power
IR_ACTIVITY ?= 0.5
IR_VOLTS ?= 0.7
IR_DIR = $(abspath $(BUILD))/ir

ir-tile:
	mkdir -p $(IR_DIR)
	for scale in 1.0 1.25; do \
	  IR_DIR=$(IR_DIR)/tile/x$$scale IR_ODB=$(TILE_RESULTS)/3_place.odb IR_SDC=$(TILE)/clos_tile.sdc IR_EXTRA_LIBS= \
	    IR_ACTIVITY=$(IR_ACTIVITY) IR_SCALE=$$scale IR_BLOCK_MW=0 IR_VOLTS=$(IR_VOLTS) IR_SOURCES= \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit flow/clos_top/ir.tcl > $(IR_DIR)/tile.x$$scale.log 2>&1 || exit 1; \
	  cat $(IR_DIR)/tile/x$$scale/summary.txt; \
	done

ir-top: $(IR_DIR)/tile/x1.0/summary.txt
	mkdir -p $(IR_DIR)
	for scale in 1.0 1.25; do \
	  IR_DIR=$(IR_DIR)/top/x$$scale IR_ODB=$(TOP_RESULTS)/4_cts.odb IR_SDC=$(TOP_RESULTS)/4_cts.sdc IR_EXTRA_LIBS=$(TILE_LIB) \
	    IR_ACTIVITY=$(IR_ACTIVITY) IR_SCALE=$$scale IR_VOLTS=$(IR_VOLTS) IR_SOURCES=$(TOP_OUT)/bumps_ \
	    IR_BLOCK_MW=$$(awk '/^cells_power_mw/ {print $$2}' $(IR_DIR)/tile/x1.0/summary.txt) \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit flow/clos_top/ir.tcl > $(IR_DIR)/top.x$$scale.log 2>&1 || exit 1; \
	  cat $(IR_DIR)/top/x$$scale/summary.txt; \
	done

$(IR_DIR)/tile/x1.0/summary.txt:
	$(MAKE) --no-print-directory ir-tile
