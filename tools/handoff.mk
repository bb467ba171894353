# Views of both levels for the chip, from the routed databases of $(BUILD). The target only reads the
# build: a missing input stops it before anything is written, and nothing here starts a layout step.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_BUILD = $(abspath $(BUILD))
HANDOFF_ODB_clos_tile = $(HANDOFF_BUILD)/clos_tile/route/results/asap7/clos_tile/base/6_final.odb
HANDOFF_ODB_clos_top = $(HANDOFF_BUILD)/clos_top/route/results/asap7/clos_top/base/6_final.odb
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC_clos_tile := func shift common
HANDOFF_SDC_clos_top := func shift common crossings
HANDOFF_SUPPLY_LAYER := M9

# $(1) level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(addsuffix .sdc,$(addprefix .,$(HANDOFF_SDC_$(1)))))
HANDOFF_FILES = $(call handoff_files,clos_tile) $(call handoff_files,clos_top)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

.SECONDARY: $(HANDOFF_LOGS)/clos_tile.spef $(HANDOFF_LOGS)/clos_top.spef

.PHONY: handoff handoff-inputs

handoff:
	$(MAKE) --no-print-directory handoff-inputs
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/clos_tile $(HANDOFF_DIR)/clos_top $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory $(HANDOFF_FILES)
	{ echo "# commit $$(git describe --always --dirty)"; \
	  echo "# build $(HANDOFF_BUILD)"; \
	  $(foreach level,clos_tile clos_top,\
	    echo "# database $(level) $(HANDOFF_ODB_$(level)) sha256 $$(sha256sum $(HANDOFF_ODB_$(level)) | cut -d ' ' -f 1)";) \
	  echo "# parasitics extracted in OpenROAD from each level's final DEF with the kit's rcx_patterns.rules, as sign-off extracts; one file for all corners"; \
	  cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); } > $(HANDOFF_DIR)/manifest.txt.new
	mv $(HANDOFF_DIR)/manifest.txt.new $(HANDOFF_DIR)/manifest.txt
	cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) manifest.txt

# Every input must be there, and each level's final netlist must be the one of its database, so that
# the GDS and the views come from one run.
handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_ODB_clos_tile) $(HANDOFF_ODB_clos_top) \
	  $(foreach level,clos_tile clos_top,$(HANDOFF_BUILD)/$(level)/final.gds $(HANDOFF_BUILD)/$(level)/final.v $(HANDOFF_BUILD)/$(level)/final.def \
	    $(addprefix constraints/$(level).,$(addsuffix .sdc,$(HANDOFF_SDC_$(level)) views))); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	test $$missing = 0 || exit 1; \
	$(foreach level,clos_tile clos_top,\
	  cmp -s $(HANDOFF_BUILD)/$(level)/final.v $(dir $(HANDOFF_ODB_$(level)))6_final.v \
	    || { echo "handoff: $(HANDOFF_BUILD)/$(level)/final.v is not the netlist of $(HANDOFF_ODB_$(level))"; exit 1; };)

# GDS, netlist and constraints as built
$(HANDOFF_DIR)/%.gds:
	cp $(HANDOFF_BUILD)/$(*F)/final.gds $@

$(HANDOFF_DIR)/%.v:
	cp $(HANDOFF_BUILD)/$(*F)/final.v $@

$(HANDOFF_DIR)/%.sdc:
	cp constraints/$(*F).sdc $@

# abstracts
$(HANDOFF_DIR)/clos_tile/clos_tile.lef:
	ABSTRACT_ODB=$(HANDOFF_ODB_clos_tile) ABSTRACT_LEF=$@ \
	  $(LAYPNR) -threads 4 -exit flow/clos_tile/abstract.tcl > $(HANDOFF_LOGS)/clos_tile.lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/clos_tile.lef.log; exit 1; }

$(HANDOFF_DIR)/clos_top/clos_top.lef:
	ABSTRACT_ODB=$(HANDOFF_ODB_clos_top) ABSTRACT_LEF=$@ ABSTRACT_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) \
	  $(LAYPNR) -threads 4 -exit flow/clos_top/abstract.tcl > $(HANDOFF_LOGS)/clos_top.lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/clos_top.lef.log; exit 1; }
	grep "^abstract:" $(HANDOFF_LOGS)/clos_top.lef.log

# The wires of each level, extracted in OpenROAD from its final DEF as sign-off extracts them. The kit
# has one set of extraction rules, so each corner's file holds the same wires.
HANDOFF_LEFS_clos_tile = $(EXTRACT_LEFS)
HANDOFF_LEFS_clos_top = $(EXTRACT_LEFS) $(HANDOFF_BUILD)/clos_tile/views/clos_tile.lef

$(HANDOFF_LOGS)/%.spef:
	EXTRACT_LEFS="$(HANDOFF_LEFS_$*)" EXTRACT_DEF=$(HANDOFF_BUILD)/$*/final.def EXTRACT_SPEF=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(EXTRACT_EXE) -threads 4 -exit flow/extract.tcl > $(HANDOFF_LOGS)/$*.extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$*.extract.log; exit 1; }

$(HANDOFF_DIR)/clos_tile/clos_tile_%.spef: $(HANDOFF_LOGS)/clos_tile.spef
	cp $< $@

$(HANDOFF_DIR)/clos_top/clos_top_%.spef: $(HANDOFF_LOGS)/clos_top.spef
	cp $< $@

# Liberty of each corner, one session a corner, since with several corners loaded every model takes the
# slow clock-to-output. The top's session reads the tile's view of the same corner.
$(HANDOFF_DIR)/clos_tile/clos_tile_%.lib: $(HANDOFF_LOGS)/clos_tile.spef
	FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$* VIEW_SOURCE=routed VIEW_ODB=$(HANDOFF_ODB_clos_tile) VIEW_SPEF=$< \
	  VIEW_SDC=constraints/clos_tile.views.sdc VIEW_LIB=$@ \
	  $(LAYPNR) -threads 4 -exit flow/clos_tile/views.tcl > $(HANDOFF_LOGS)/clos_tile_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/clos_tile_$*.log; exit 1; }

$(HANDOFF_DIR)/clos_top/clos_top_%.lib: $(HANDOFF_DIR)/clos_tile/clos_tile_%.lib $(HANDOFF_LOGS)/clos_top.spef
	FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$* VIEW_TILE_LIB=$< VIEW_ODB=$(HANDOFF_ODB_clos_top) VIEW_SDC=constraints/clos_top.views.sdc \
	  VIEW_LIB=$@ VIEW_SPEF=$(HANDOFF_LOGS)/clos_top.spef \
	  $(LAYPNR) -threads 4 -exit flow/clos_top/views.tcl > $(HANDOFF_LOGS)/clos_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/clos_top_$*.log; exit 1; }
