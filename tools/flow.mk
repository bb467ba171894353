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

.PHONY: synth-tile synth-top place-tile equivalence-tile timing-tile check-floorplan-tile early-tile abstract-tile FORCE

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
ORFS_TILE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/clos_tile/config.mk) WORK_HOME=$(TILE_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)" \
  TILE_NETLIST=$(abspath $(SYNTH)/clos_tile/clos_tile.v) TILE_SDC=$(abspath $(TILE)/clos_tile.sdc)

place-tile: $(TILE)/placed.def

$(TILE)/place.stamp: FORCE
	$(call stamp,$(LAYPNR) -version,$(wildcard flow/clos_tile/*) $(SDC_TILE) tools/flow.mk)

$(TILE)/placed.def: $(SYNTH)/clos_tile/clos_tile.v $(TILE)/place.stamp
	rm -rf $(TILE_WORK)
	mkdir -p $(TILE_RESULTS)
	echo "source $(abspath constraints/clos_tile.func.sdc)" > $(TILE)/clos_tile.sdc
	cp $(SYNTH)/clos_tile/clos_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE)/clos_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(ORFS_TILE) do-1_synth do-floorplan do-place do-3_6_place_repair_timing > $(TILE)/orfs.log 2>&1 \
	  || { tail -30 $(TILE)/orfs.log; exit 1; }
	PLACED_ODB=$(TILE_RESULTS)/2_floorplan.odb PLACED_DEF=$(TILE)/floorplan.def \
	  PLACED_NETLIST=$(TILE)/floorplan.v EQUIVALENCE_NETLIST=$(TILE)/floorplan.equivalence.v \
	  $(LAYPNR) -exit flow/clos_tile/export.tcl > $(TILE)/export.log 2>&1
	PLACED_ODB=$(TILE_PLACED) PLACED_DEF=$(TILE)/placed.def \
	  PLACED_NETLIST=$(TILE)/placed.v EQUIVALENCE_NETLIST=$(TILE)/placed.equivalence.v \
	  $(LAYPNR) -exit flow/clos_tile/export.tcl >> $(TILE)/export.log 2>&1
	cp $(TILE_REPORTS)/scan_chains.rpt $(TILE)/scan_chains.rpt

# placed timing at the slow corner
timing-tile: $(TILE)/timing/summary.txt

$(TILE)/timing.stamp: FORCE
	$(call stamp,$(LAYPNR) -version,tools/timing.tcl $(SDC_TILE))

$(TILE)/timing/summary.txt: $(TILE)/placed.def $(TILE)/timing.stamp
	TIMING_DIR=$(TILE)/timing PLACED_ODB=$(TILE_PLACED) TIMING_SDC=$(TILE)/clos_tile.sdc \
	  $(LAYPNR) -exit tools/timing.tcl > $(TILE)/timing.log 2>&1 || { tail -20 $(TILE)/timing.log; exit 1; }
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
	  CHECK_SETTINGS=flow/clos_tile/config.mk $(LAYPNR) -exit scripts/check_floorplan.tcl

# a first abstract for the top's floorplan, from the placement
abstract-tile: $(TILE)/clos_tile.placed.lef

$(TILE)/abstract.stamp: FORCE
	$(call stamp,$(LAYPNR) -version,flow/clos_tile/abstract.tcl)

$(TILE)/clos_tile.placed.lef: $(TILE)/placed.def $(TILE)/abstract.stamp
	ABSTRACT_ODB=$(TILE_PLACED) ABSTRACT_LEF=$@ $(LAYPNR) -exit flow/clos_tile/abstract.tcl > $(TILE)/abstract.log 2>&1

# constraints and taps before routing
early-tile: $(TILE)/placed.def
	signoff run signoff/clos_tile.toml --early $(TILE)/placed.def

# the floorplan check must fail on a kept bad setting
check-floorplan-bad: $(TILE)/placed.def
	! CHECK_FLOORPLAN_DEF=$(TILE)/floorplan.def CHECK_PLACED_DEF=$(TILE)/placed.def \
	  CHECK_SETTINGS=tests/cases/check_floorplan_top_layer.mk $(LAYPNR) -exit scripts/check_floorplan.tcl
