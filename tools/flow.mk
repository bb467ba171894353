FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
BUILD ?= build
SYNTH := $(BUILD)/synth
TILE := $(BUILD)/clos_tile

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

SLOW_LIBS := $(sort $(filter-out %FAKE.lib,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* $(ASAP7)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*)))

RTL_TILE := rtl/clos_pkg.sv rtl/clos_clock_gate.sv \
  $(sort $(wildcard rtl/clos_ingress*.sv rtl/clos_matcher*.sv rtl/clos_middle*.sv rtl/clos_egress*.sv)) \
  rtl/clos_tile.sv
RTL_TOP := rtl/clos_pkg.sv $(sort $(filter-out rtl/clos_pkg.sv,$(wildcard rtl/*.sv)))
SDC_TILE := constraints/clos_tile.func.sdc constraints/clos_tile.common.sdc
SDC_TOP := constraints/clos_top.func.sdc constraints/clos_top.common.sdc constraints/clos_top.crossings.sdc

.PHONY: synth-tile synth-top place-tile equivalence-tile timing-tile check-floorplan-tile early-tile abstract-tile \
  views-tile check-floorplan-bad check-place-bad route-tile gds-tile signoff-tile FORCE

# content stamps: a stage runs again when the content of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth-tile: $(SYNTH)/clos_tile/clos_tile.v
synth-top: $(SYNTH)/clos_top/clos_top.v

$(SYNTH)/clos_tile.stamp: FORCE
	$(call stamp,$(GATESYN) --version,$(RTL_TILE) $(SDC_TILE) tools/synth.tcl)

$(SYNTH)/clos_top.stamp: FORCE
	$(call stamp,$(GATESYN) --version,$(RTL_TOP) $(SDC_TOP) tools/synth.tcl)

# $(1) top, $(2) sources
define synthesize
	rm -rf $(SYNTH)/$(1)
	mkdir -p $(SYNTH)/$(1)
	$(GATESYN) tools/synth.tcl $(1) $(SYNTH)/$(1) constraints/$(1).func.sdc $(2) > $(SYNTH)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/$(1)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH)/$(1)/synth.log
	cat $(SYNTH)/$(1)/counts.txt
endef

$(SYNTH)/clos_tile/clos_tile.v: $(SYNTH)/clos_tile.stamp
	$(call synthesize,clos_tile,$(RTL_TILE))

$(SYNTH)/clos_top/clos_top.v: $(SYNTH)/clos_top.stamp
	$(call synthesize,clos_top,$(RTL_TOP))

# the tile through placement
TILE_WORK := $(abspath $(TILE))/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/clos_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/clos_tile/base
TILE_PLACED := $(TILE_RESULTS)/3_6_place_repair_timing.odb
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
ROUTE_FILES := flow/clos_tile/route.mk flow/clos_tile/parasitics.tcl flow/clos_tile/clock_tree.tcl flow/clos_tile/input_holds.tcl \
  flow/clos_tile/pin_shapes.py
ORFS_TILE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/clos_tile/config.mk) WORK_HOME=$(TILE_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)" \
  TILE_NETLIST=$(abspath $(SYNTH)/clos_tile/clos_tile.v) TILE_SDC=$(abspath $(TILE)/clos_tile.sdc)

place-tile: $(TILE)/placed.def

# the stamp takes the flow's command line rather than this file, so that later stages can change here alone
PLACE_FILES := $(filter-out %/abstract.tcl %/views.tcl $(ROUTE_FILES),$(wildcard flow/clos_tile/*))

$(TILE)/place.stamp: FORCE
	$(call stamp,$(LAYPNR) -version; echo '$(ORFS_TILE)',$(PLACE_FILES) $(SDC_TILE))

$(TILE)/placed.def: $(SYNTH)/clos_tile/clos_tile.v $(TILE)/place.stamp
	rm -rf $(TILE_WORK) $@
	mkdir -p $(TILE_RESULTS)
	echo "source $(abspath constraints/clos_tile.func.sdc)" > $(TILE)/clos_tile.sdc
	cp $(SYNTH)/clos_tile/clos_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE)/clos_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(ORFS_TILE) do-1_synth do-floorplan do-place do-3_6_place_repair_timing > $(TILE)/orfs.log 2>&1 \
	  || { tail -30 $(TILE)/orfs.log; exit 1; }
	CHECK_ODB=$(TILE_PLACED) CHECK_SDC=constraints/clos_tile.func.sdc \
	  $(LAYPNR) -threads 4 -exit flow/clos_tile/checks.tcl > $(TILE)/checks.log 2>&1 \
	  || { grep -E "^FAIL|ERROR|Error" $(TILE)/checks.log; echo "place-tile: the placed tile fails its checks, see $(TILE)/checks.log"; exit 1; }
	grep -E "^(pass|FAIL)" $(TILE)/checks.log
	PLACED_ODB=$(TILE_RESULTS)/2_floorplan.odb PLACED_DEF=$(TILE)/floorplan.def \
	  PLACED_NETLIST=$(TILE)/floorplan.v EQUIVALENCE_NETLIST=$(TILE)/floorplan.equivalence.v \
	  $(LAYPNR) -threads 4 -exit flow/clos_tile/export.tcl > $(TILE)/export.log 2>&1
	PLACED_ODB=$(TILE_PLACED) PLACED_DEF=$(TILE)/placed.def \
	  PLACED_NETLIST=$(TILE)/placed.v EQUIVALENCE_NETLIST=$(TILE)/placed.equivalence.v \
	  $(LAYPNR) -threads 4 -exit flow/clos_tile/export.tcl >> $(TILE)/export.log 2>&1
	cp $(TILE_REPORTS)/scan_chains.rpt $(TILE)/scan_chains.rpt

# placed timing at the slow corner
timing-tile: $(TILE)/timing/summary.txt

$(TILE)/timing.stamp: FORCE
	$(call stamp,$(LAYPNR) -version,tools/timing.tcl $(SDC_TILE))

$(TILE)/timing/summary.txt: $(TILE)/placed.def $(TILE)/timing.stamp
	TIMING_DIR=$(TILE)/timing/before_repair PLACED_ODB=$(TILE_RESULTS)/3_5_place_dp.odb TIMING_SDC=$(TILE)/clos_tile.sdc \
	  $(LAYPNR) -threads 4 -exit tools/timing.tcl > $(TILE)/timing.log 2>&1 || { tail -20 $(TILE)/timing.log; exit 1; }
	TIMING_DIR=$(TILE)/timing PLACED_ODB=$(TILE_PLACED) TIMING_SDC=$(TILE)/clos_tile.sdc \
	  $(LAYPNR) -threads 4 -exit tools/timing.tcl >> $(TILE)/timing.log 2>&1 || { tail -20 $(TILE)/timing.log; exit 1; }
	grep -E "^setup|^hold" $(TILE)/timing/before_repair/summary.txt | sed 's/^/before_repair_/'
	cat $@
	head -60 $(TILE)/timing/setup.rpt

# equivalence of the placed netlist with the RTL, in mode func
EQ_DIR := $(shell realpath -m $(TILE))/eqcheck

equivalence-tile: $(TILE)/eqcheck.pass

$(TILE)/eqcheck.stamp: FORCE
	$(call stamp,$(EQCHECK) --version; $(GATESYN) --version,tools/eqcheck.yaml $(RTL_TILE))

$(TILE)/eqcheck.pass: $(TILE)/placed.def $(TILE)/eqcheck.stamp
	rm -rf $(EQ_DIR) $@
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top clos_tile $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/reference.found -o $(EQ_DIR)/in/reference.v $(RTL_TILE) > $(EQ_DIR)/reference.log 2>&1
	cp -r $(SYNTH)/clos_tile/stages $(EQ_DIR)/in/stages
	cp $(TILE)/placed.equivalence.v $(EQ_DIR)/in/netlist.v
	sed -e 's|@TOP@|clos_tile|g' -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	tail -3 $(EQ_DIR)/eqcheck.log
	touch $@

# floorplan and scan targets
check-floorplan-tile: $(TILE)/placed.def
	CHECK_FLOORPLAN_DEF=$(TILE)/floorplan.def CHECK_PLACED_DEF=$(TILE)/placed.def \
	  CHECK_SETTINGS=flow/clos_tile/config.mk $(LAYPNR) -threads 4 -exit scripts/check_floorplan.tcl

# a first abstract for the top's floorplan, from the placement
abstract-tile: $(TILE)/clos_tile.placed.lef

$(TILE)/abstract.stamp: FORCE
	$(call stamp,$(LAYPNR) -version,flow/clos_tile/abstract.tcl)

$(TILE)/clos_tile.placed.lef: $(TILE)/placed.def $(TILE)/abstract.stamp
	ABSTRACT_ODB=$(TILE_PLACED) ABSTRACT_LEF=$@ $(LAYPNR) -threads 4 -exit flow/clos_tile/abstract.tcl > $(TILE)/abstract.log 2>&1

# views for the top: the abstract and a Liberty model for each corner, each in a session of its own,
# since with several corners loaded every model takes the slow clock-to-output
# The views come from the routed tile (VIEWS_SOURCE=routed), or from its placement for the checks that
# stop there (VIEWS_SOURCE=placed), whose clock is ideal.
VIEWS := $(TILE)/views
VIEW_CORNERS := slow typical fast
VIEWS_SOURCE ?= routed
VIEWS_ODB_placed := $(TILE_PLACED)
VIEWS_ODB_routed := $(abspath $(TILE))/route/results/asap7/clos_tile/base/6_final.odb
VIEWS_ODB := $(VIEWS_ODB_$(VIEWS_SOURCE))
VIEWS_INPUT_placed := $(TILE)/placed.def
VIEWS_INPUT_routed := $(TILE)/final.def
VIEWS_INPUT := $(VIEWS_INPUT_$(VIEWS_SOURCE))

views-tile: $(VIEWS)/clos_tile.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/clos_tile_$(corner).lib) $(VIEWS)/clos_tile_slow.latency \
  $(VIEWS)/clos_tile_slow_derated.lib

$(TILE)/views.stamp: FORCE
	$(call stamp,$(LAYPNR) -version; $(EXTRACT_EXE) -version; echo $(VIEWS_SOURCE),flow/clos_tile/abstract.tcl flow/clos_tile/views.tcl \
	  flow/extract.tcl flow/cut_resistance.tcl constraints/clos_tile.views.sdc constraints/clos_tile.common.sdc $(VIEWS_INPUT))

$(VIEWS)/clos_tile.lef: $(VIEWS_INPUT) $(TILE)/views.stamp
	mkdir -p $(@D)
	ABSTRACT_ODB=$(VIEWS_ODB) ABSTRACT_LEF=$@ $(LAYPNR) -threads 4 -exit flow/clos_tile/abstract.tcl > $(VIEWS)/lef.log 2>&1 \
	  || { tail -20 $(VIEWS)/lef.log; exit 1; }

# the routed tile's wires, extracted in OpenROAD as sign-off extracts them
EXTRACT_EXE ?= openroad
EXTRACT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(wildcard $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef))
VIEWS_SPEF_routed := $(VIEWS)/clos_tile.spef
VIEWS_SPEF := $(VIEWS_SPEF_$(VIEWS_SOURCE))

$(VIEWS)/clos_tile.spef: $(TILE)/final.def $(TILE)/views.stamp
	mkdir -p $(@D)
	EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(EXTRACT_EXE) -threads 4 -exit flow/extract.tcl > $(VIEWS)/extract.log 2>&1 || { tail -20 $(VIEWS)/extract.log; exit 1; }

# The slow corner's session also writes the derated view for the top's layout (flow/clos_tile/views.tcl).
VIEW_DERATED_slow = VIEW_DERATED_LIB=$(VIEWS)/clos_tile_slow_derated.lib

$(VIEWS)/clos_tile_%.lib: $(VIEWS_INPUT) $(VIEWS_SPEF) $(TILE)/views.stamp
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SOURCE=$(VIEWS_SOURCE) VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_SPEF) VIEW_SDC=constraints/clos_tile.views.sdc VIEW_LIB=$@ \
	  $(VIEW_DERATED_$*) $(LAYPNR) -threads 4 -exit flow/clos_tile/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

$(VIEWS)/clos_tile_slow_derated.lib: $(VIEWS)/clos_tile_slow.lib
	test -f $@

# the registers' mean clock latency, written with each corner's model
$(VIEWS)/clos_tile_%.latency: $(VIEWS)/clos_tile_%.lib
	test -f $@

# the tile from its placement to routing, a database for each stage
ROUTE_WORK := $(abspath $(TILE))/route
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/clos_tile/base
ROUTE_LOGS := $(ROUTE_WORK)/logs/asap7/clos_tile/base
ROUTE_REPORTS := $(ROUTE_WORK)/reports/asap7/clos_tile/base
ROUTE_SDC := constraints/clos_tile.flow.sdc

# Port registers must sit within 44 ps of the mean arrival at every corner and clock pins need edges under
# 60 ps at the typical corner, so the tree builder is held to both; unbounded it spends skew on timing.
TILE_CTS_ARGS := -max_skew 40 -max_slew 60
ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/clos_tile/route.mk) WORK_HOME=$(ROUTE_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)" \
  TILE_NETLIST=$(abspath $(SYNTH)/clos_tile/clos_tile.v) TILE_SDC=$(abspath $(TILE)/clos_tile.sdc) \
  TILE_FLOW_SDC=$(abspath $(ROUTE_SDC)) CTS_ARGS="$(TILE_CTS_ARGS)" PRE_CTS_TCL=$(abspath tools/tile_repair.tcl)

# what each stage reads besides the database before it
CTS_SETTINGS := CORNERS SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE CTS_ARGS MIN_CLK_ROUTING_LAYER \
  SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT DONT_USE_CELLS INPUT_HOLD_CELL
GRT_SETTINGS := CORNERS LAYER_PARASITICS_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FASTROUTE_TCL \
  GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN PRE_GLOBAL_ROUTE_TCL \
  POST_GLOBAL_ROUTE_TCL RECOVER_POWER
DRT_SETTINGS := DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION OR_SEED PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
FINAL_SETTINGS := FILL_CELLS PRE_FINAL_REPORT_TCL PWR_NETS_VOLTAGES GND_NETS_VOLTAGES

# $(1) stage, $(2) its settings, $(3) its files
define route_stamp
$(TILE)/$(1).stamp: FORCE
	$$(call stamp,$$(LAYPNR) -version; $$(ORFS_ROUTE) $$(addprefix print-,$(2)),$(3))
endef

$(eval $(call route_stamp,cts,$(CTS_SETTINGS),tools/tile_repair.tcl flow/clos_tile/clock_tree.tcl flow/clos_tile/input_holds.tcl flow/clos_tile/parasitics.tcl \
  $(ROUTE_SDC) $(SDC_TILE)))
$(eval $(call route_stamp,grt,$(GRT_SETTINGS),flow/clos_tile/parasitics.tcl))
$(eval $(call route_stamp,drt,$(DRT_SETTINGS),))
$(eval $(call route_stamp,final,$(FINAL_SETTINGS),flow/clos_tile/pin_shapes.py))

route-tile: $(ROUTE_RESULTS)/5_2_route.odb

# clock tree and the repair after it
$(ROUTE_RESULTS)/4_cts.odb: $(TILE)/placed.def $(TILE)/cts.stamp
	rm -rf $(ROUTE_WORK)
	mkdir -p $(ROUTE_RESULTS)
	cp $(TILE_PLACED) $(ROUTE_RESULTS)/3_place.odb
	echo "source $(abspath $(ROUTE_SDC))" > $(ROUTE_RESULTS)/3_place.sdc
	$(ORFS_ROUTE) do-4_1_cts do-4_cts > $(TILE)/cts.log 2>&1 || { tail -30 $(TILE)/cts.log; exit 1; }
	cp $(ROUTE_REPORTS)/scan_chains.rpt $(TILE)/scan_chains.rpt
	grep "^scan order" $(ROUTE_LOGS)/4_1_cts.log
	grep -E "^(core_clk|Latency|worst)|slack" $(ROUTE_LOGS)/4_1_cts.log | tail -12

# global route, judged by its overflow
$(ROUTE_RESULTS)/5_1_grt.odb: $(ROUTE_RESULTS)/4_cts.odb $(TILE)/grt.stamp
	$(ORFS_ROUTE) do-5_1_grt > $(TILE)/grt.log 2>&1 || { tail -30 $(TILE)/grt.log; exit 1; }
	grep -A 12 "Final congestion report" $(ROUTE_LOGS)/5_1_grt.log > $(TILE)/overflow.txt
	cat $(TILE)/overflow.txt

# detailed route, on 8 threads
$(ROUTE_RESULTS)/5_2_route.odb: $(ROUTE_RESULTS)/5_1_grt.odb $(TILE)/drt.stamp
	$(ORFS_ROUTE) NUM_CORES=8 do-5_2_route > $(TILE)/drt.log 2>&1 || { tail -30 $(TILE)/drt.log; exit 1; }
	grep -E "DRT-0199|Number of violations" $(ROUTE_LOGS)/5_2_route.log | tail -2

# fillers, final report, and the DEF, netlist and GDS for sign-off
gds-tile: $(TILE)/final.gds

$(TILE)/final.def: $(ROUTE_RESULTS)/5_2_route.odb $(TILE)/final.stamp
	rm -f $(ROUTE_RESULTS)/5_3_fillcell.odb $(ROUTE_RESULTS)/6_* $(TILE)/final.def $(TILE)/final.v $(TILE)/final.gds
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish > $(TILE)/final.log 2>&1 \
	  || { tail -30 $(TILE)/final.log; exit 1; }
	cp $(ROUTE_RESULTS)/6_final.v $(TILE)/final.v
	cp $(ROUTE_RESULTS)/6_final.def $@

$(TILE)/final.gds: $(TILE)/final.def
	$(ORFS_ROUTE) do-gds >> $(TILE)/final.log 2>&1 || { tail -30 $(TILE)/final.log; exit 1; }
	klayout -zz -rd in_gds=$(ROUTE_RESULTS)/6_final.gds -rd out_gds=$@ -r flow/clos_tile/pin_shapes.py >> $(TILE)/final.log 2>&1

# The whole sign-off of the routed tile; SIGNOFF_FLAGS=--record renews runs/signoff.csv. The jobs of
# each level are set from its measured peak memory (runs/README.rst), and SIGNOFF_JOBS sets both.
SIGNOFF_JOBS_TILE ?= $(or $(SIGNOFF_JOBS),8)
signoff-tile: $(TILE)/final.gds
	signoff run signoff/clos_tile.toml -j $(SIGNOFF_JOBS_TILE) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/clos_tile

# constraints and taps before routing
early-tile: $(TILE)/placed.def
	signoff run signoff/clos_tile.toml -j 4 --early $(TILE)/placed.def --out $(TILE)/early

# the floorplan check must fail on a kept bad setting
check-floorplan-bad: $(TILE)/placed.def
	! CHECK_FLOORPLAN_DEF=$(TILE)/floorplan.def CHECK_PLACED_DEF=$(TILE)/placed.def \
	  CHECK_SETTINGS=tests/cases/check_floorplan_top_layer.mk $(LAYPNR) -threads 4 -exit scripts/check_floorplan.tcl

# The placement checks must fail on each kept bad case, and for its own reason: the run must end
# non-zero with that check, and that check alone, failed.
# $(1) case, $(2) SDC, $(3) edit of the placed design, $(4) start of the failing check
define bad_placement
check-place-bad-$(1): $(TILE)/placed.def
	mkdir -p $(TILE)/bad
	! CHECK_ODB=$(TILE_PLACED) CHECK_SDC=$(2) CHECK_EDIT=$(3) \
	  $(LAYPNR) -threads 4 -exit flow/clos_tile/checks.tcl > $(TILE)/bad/$(1).log 2>&1
	grep "^FAIL  $(4)" $(TILE)/bad/$(1).log
	grep -q "^1 failed" $(TILE)/bad/$(1).log
endef

PLACE_BAD := unconstrained unmatched overlap supply_pin rail_open
$(eval $(call bad_placement,unconstrained,tests/cases/place_unconstrained.sdc,,constraints of mode func complete))
$(eval $(call bad_placement,unmatched,tests/cases/place_unmatched.sdc,,every SDC command))
$(eval $(call bad_placement,overlap,constraints/clos_tile.func.sdc,tests/cases/place_overlap.tcl,placement legal))
$(eval $(call bad_placement,supply_pin,constraints/clos_tile.func.sdc,tests/cases/place_supply_pin.tcl,every cell's supply pins))
$(eval $(call bad_placement,rail_open,constraints/clos_tile.func.sdc,tests/cases/place_rail_open.tcl,every shape of VDD))

.PHONY: $(addprefix check-place-bad-,$(PLACE_BAD))
check-place-bad: $(addprefix check-place-bad-,$(PLACE_BAD))

# Hold cells behind each bit of a tile input bus and its worst hold path at the fast corner, on one stage
# of the tile's layout (scripts/port_holds.tcl); scripts/port_holds_compare.py sets two builds side by side.
PORT_HOLDS_BUS ?= eg_flit
PORT_HOLDS_STAGE ?= 5_2_route
PORT_HOLDS_DIR ?= $(TILE)/port_holds
PORT_HOLDS_CORNER ?= FF
PORT_HOLDS_NAME = $(PORT_HOLDS_BUS).$(PORT_HOLDS_STAGE).$(PORT_HOLDS_CORNER)

.PHONY: port-holds

port-holds:
	mkdir -p $(PORT_HOLDS_DIR)
	PORT_HOLDS_ODB=$(ROUTE_RESULTS)/$(PORT_HOLDS_STAGE).odb PORT_HOLDS_SDC=$(TILE)/clos_tile.sdc PORT_HOLDS_BUS=$(PORT_HOLDS_BUS) PORT_HOLDS_CORNER=$(PORT_HOLDS_CORNER) \
	  PORT_HOLDS_OUT=$(PORT_HOLDS_DIR)/$(PORT_HOLDS_NAME).tsv \
	  $(LAYPNR) -threads 2 -exit scripts/port_holds.tcl > $(PORT_HOLDS_DIR)/$(PORT_HOLDS_NAME).log 2>&1 \
	  || { tail -20 $(PORT_HOLDS_DIR)/$(PORT_HOLDS_NAME).log; exit 1; }
	tail -1 $(PORT_HOLDS_DIR)/$(PORT_HOLDS_NAME).log
