# Views of both levels for the chip, from the routed databases of $(BUILD). The target only reads the
# build: a missing input stops it before anything is written, and nothing here starts a layout step.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_BUILD = $(abspath $(BUILD))
HANDOFF_ODB_clos_tile = $(HANDOFF_BUILD)/clos_tile/route/results/asap7/clos_tile/base/6_final.odb
HANDOFF_ODB_clos_top = $(HANDOFF_BUILD)/clos_top/route/results/asap7/clos_top/base/6_final.odb
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SUPPLY_LAYER := M9

# $(1) level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(addsuffix .sdc,$(addprefix .,$(HANDOFF_MODES))))
HANDOFF_FILES = $(call handoff_files,clos_tile) $(call handoff_files,clos_top)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_PLAIN ?= $(HANDOFF_DIR)-plain

.SECONDARY: $(HANDOFF_LOGS)/clos_tile.spef $(HANDOFF_LOGS)/clos_top.spef

.PHONY: handoff handoff-inputs handoff-readback handoff-readback-bad handoff-derates-bad

handoff:
	$(MAKE) --no-print-directory handoff-inputs
	rm -rf $(HANDOFF_DIR) $(HANDOFF_PLAIN)
	mkdir -p $(HANDOFF_DIR)/clos_tile $(HANDOFF_DIR)/clos_top $(HANDOFF_LOGS)/derates $(HANDOFF_PLAIN)
	$(MAKE) --no-print-directory $(HANDOFF_FILES)
	{ echo "# commit $$(git describe --always --dirty)"; \
	  echo "# build $(HANDOFF_BUILD)"; \
	  $(foreach level,clos_tile clos_top,\
	    echo "# database $(level) $(HANDOFF_ODB_$(level)) sha256 $$(sha256sum $(HANDOFF_ODB_$(level)) | cut -d ' ' -f 1)";) \
	  echo "# parasitics extracted in OpenROAD from each level's final DEF with the kit's rcx_patterns.rules, as sign-off extracts; one file for all corners"; \
	  cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); } > $(HANDOFF_DIR)/manifest.txt.new
	mv $(HANDOFF_DIR)/manifest.txt.new $(HANDOFF_DIR)/manifest.txt
	cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) manifest.txt
	cat $(HANDOFF_LOGS)/derates/*.txt
	$(MAKE) --no-print-directory handoff-readback handoff-readback-bad handoff-derates-bad

# Every input must be there, and each level's final netlist must be the one of its database, so that
# the GDS and the views come from one run.
handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_ODB_clos_tile) $(HANDOFF_ODB_clos_top) \
	  $(foreach level,clos_tile clos_top,$(HANDOFF_BUILD)/$(level)/final.gds $(HANDOFF_BUILD)/$(level)/final.v $(HANDOFF_BUILD)/$(level)/final.def \
	    $(addprefix constraints/$(level).,$(addsuffix .sdc,$(HANDOFF_MODES) views))); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	test $$missing = 0 || exit 1; \
	$(foreach level,clos_tile clos_top,\
	  cmp -s $(HANDOFF_BUILD)/$(level)/final.v $(dir $(HANDOFF_ODB_$(level)))6_final.v \
	    || { echo "handoff: $(HANDOFF_BUILD)/$(level)/final.v is not the netlist of $(HANDOFF_ODB_$(level))"; exit 1; };)

# GDS and netlist as built
$(HANDOFF_DIR)/%.gds:
	cp $(HANDOFF_BUILD)/$(*F)/final.gds $@

$(HANDOFF_DIR)/%.v:
	cp $(HANDOFF_BUILD)/$(*F)/final.v $@

# Each mode's constraints as the timer holds them on the routed level with its wires, written after the
# sign-off helper has named the reference register of every port delay (flow/write_sdc.tcl), so that
# the file is plain SDC and sources nothing.
$(HANDOFF_DIR)/clos_tile/clos_tile.%.sdc: $(HANDOFF_LOGS)/clos_tile.spef $(TIMING_LIB_FILES)
	FLOW_HOME=$(FLOW_HOME) TIMING_LIBS=$(TIMING_LIBS) SDC_ODB=$(HANDOFF_ODB_clos_tile) SDC_SPEF=$< SDC_MODE=constraints/clos_tile.$*.sdc SDC_OUT=$@ \
	  $(LAYPNR) -threads 4 -exit flow/write_sdc.tcl > $(HANDOFF_LOGS)/clos_tile.$*.sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/clos_tile.$*.sdc.log; exit 1; }

$(HANDOFF_DIR)/clos_top/clos_top.%.sdc: $(HANDOFF_LOGS)/clos_top.spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clos_tile/clos_tile_$(corner).lib) \
  $(TIMING_LIB_FILES)
	FLOW_HOME=$(FLOW_HOME) TIMING_LIBS=$(TIMING_LIBS) SDC_ODB=$(HANDOFF_ODB_clos_top) SDC_SPEF=$< SDC_MODE=constraints/clos_top.$*.sdc SDC_OUT=$@ \
	  SDC_TILE_LIBS=$(HANDOFF_DIR)/clos_tile/clos_tile_CORNER.lib \
	  $(LAYPNR) -threads 4 -exit flow/write_sdc.tcl > $(HANDOFF_LOGS)/clos_top.$*.sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/clos_top.$*.sdc.log; exit 1; }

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
# slow clock-to-output. The top's session reads the tile's model of the same corner. Each session writes
# the model first without the level's derates, into $(HANDOFF_PLAIN), and then with them set, for the
# hand-off. The two must have the same delay arcs and differ in every check arc (scripts/view_derates.py),
# or the derated model is removed and the target fails.
# $(1) level, $(2) corner, $(3) model
handoff_derates = python3 -B scripts/view_derates.py $(HANDOFF_PLAIN)/$(1)_$(2).lib $(3) > $(HANDOFF_LOGS)/derates/$(1)_$(2).log; status=$$?; \
  grep -E "^(PASS|FAIL)" $(HANDOFF_LOGS)/derates/$(1)_$(2).log | sed "s|^|$(1) $(2) |" > $(HANDOFF_LOGS)/derates/$(1)_$(2).txt; \
  test $$status = 0 || { cat $(HANDOFF_LOGS)/derates/$(1)_$(2).log; rm -f $(3); exit 1; }

$(HANDOFF_DIR)/clos_tile/clos_tile_%.lib: $(HANDOFF_LOGS)/clos_tile.spef
	FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$* VIEW_SOURCE=routed VIEW_ODB=$(HANDOFF_ODB_clos_tile) VIEW_SPEF=$< \
	  VIEW_SDC=constraints/clos_tile.views.sdc VIEW_LIB=$(HANDOFF_PLAIN)/clos_tile_$*.lib VIEW_DERATED_LIB=$@ \
	  $(LAYPNR) -threads 4 -exit flow/clos_tile/views.tcl > $(HANDOFF_LOGS)/clos_tile_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/clos_tile_$*.log; exit 1; }
	$(call handoff_derates,clos_tile,$*,$@)

$(HANDOFF_DIR)/clos_top/clos_top_%.lib: $(HANDOFF_DIR)/clos_tile/clos_tile_%.lib $(HANDOFF_LOGS)/clos_top.spef
	FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$* VIEW_TILE_LIB=$< VIEW_ODB=$(HANDOFF_ODB_clos_top) VIEW_SDC=constraints/clos_top.views.sdc \
	  VIEW_LIB=$(HANDOFF_PLAIN)/clos_top_$*.lib VIEW_DERATED_LIB=$@ VIEW_SPEF=$(HANDOFF_LOGS)/clos_top.spef \
	  $(LAYPNR) -threads 4 -exit flow/clos_top/views.tcl > $(HANDOFF_LOGS)/clos_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/clos_top_$*.log; exit 1; }
	$(call handoff_derates,clos_top,$*,$@)

# Each written SDC is read back with the level's netlist and SPEF in sta, one session for each mode and
# for the slow and the fast corner, with no helper loaded (scripts/sdc_readback.tcl): it must read without
# a warning or an error, give every port a delay, and leave no endpoint unconstrained that the mode's own
# constraints, read with the helper in a session of their own, constrain.
HANDOFF_READBACK = $(HANDOFF_LOGS)/readback
HANDOFF_READBACK_LIBS_clos_top = $(HANDOFF_DIR)/clos_tile/clos_tile_CORNER.lib

# $(1) level, $(2) corner, $(3) SDC
handoff_timer = FLOW_HOME=$(FLOW_HOME) TIMING_LIBS=$(TIMING_LIBS) READBACK_CORNER=$(2) READBACK_SDC=$(3) READBACK_TOP=$(1) \
  READBACK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v READBACK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
  READBACK_LIBS="$(subst CORNER,$(2),$(HANDOFF_READBACK_LIBS_$(1)))" \
  sta -no_splash -threads 2 -exit scripts/sdc_readback.tcl

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) log
handoff_readback = READBACK_ALLOWED=$(HANDOFF_READBACK)/$(1).$(2).reference.list $(call handoff_timer,$(1),$(3),$(4)) > $(5) 2>&1; status=$$?; \
  awk '/^readback: reading/ {on = 1; next} /^readback: read$$/ {on = 0} on && /Warning|Error/ {print "FAIL  " $$0; bad = 1} END {exit bad}' $(5) \
    >> $(5) || status=1; \
  grep -E "^(PASS|FAIL)" $(5) | sed "s|^|$(1) $(2) $(3) |"; exit $$status

handoff-readback: $(TIMING_LIB_FILES)
	rm -rf $(HANDOFF_READBACK)
	mkdir -p $(HANDOFF_READBACK)
	status=0; \
	$(foreach level,clos_tile clos_top,$(foreach mode,$(HANDOFF_MODES),\
	  READBACK_REFERENCE=$(HANDOFF_READBACK)/$(level).$(mode).reference.list \
	    $(call handoff_timer,$(level),slow,constraints/$(level).$(mode).sdc) > $(HANDOFF_READBACK)/$(level).$(mode).reference.log 2>&1 & )) \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status = 0 || { tail -5 $(HANDOFF_READBACK)/*.reference.log; exit 1; }; \
	$(foreach level,clos_tile clos_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
	  ( $(call handoff_readback,$(level),$(mode),$(corner),$(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc,$(HANDOFF_READBACK)/$(level).$(mode).$(corner).log) ) \
	    > $(HANDOFF_READBACK)/$(level).$(mode).$(corner).txt & ))) \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(HANDOFF_READBACK)/*.txt | tee $(HANDOFF_READBACK)/summary.txt; exit $$status

# The read-back must fail on the project's own mode file, which sources the helper, and on a written
# file with one port renamed.
handoff-readback-bad: $(TIMING_LIB_FILES)
	mkdir -p $(HANDOFF_READBACK)/bad
	sed -f tests/cases/handoff_sdc_renamed_port.sed $(HANDOFF_DIR)/clos_top/clos_top.func.sdc > $(HANDOFF_READBACK)/bad/renamed_port.sdc
	! ( $(call handoff_readback,clos_top,func,slow,$(HANDOFF_READBACK)/bad/renamed_port.sdc,$(HANDOFF_READBACK)/bad/renamed_port.log) )
	grep -q "^FAIL  every port has a minimum and a maximum delay: 1 without" $(HANDOFF_READBACK)/bad/renamed_port.log
	! ( $(call handoff_readback,clos_top,func,slow,constraints/clos_top.func.sdc,$(HANDOFF_READBACK)/bad/helper.log) )
	grep -q "^FAIL  sources no other file" $(HANDOFF_READBACK)/bad/helper.log

# The comparison must fail on a derated model with one delay value changed, and on the plain model
# against itself, whose check arcs carry no derate.
handoff-derates-bad:
	mkdir -p $(HANDOFF_LOGS)/derates/bad
	sed -f tests/cases/handoff_lib_delay_changed.sed $(HANDOFF_DIR)/clos_tile/clos_tile_slow.lib > $(HANDOFF_LOGS)/derates/bad/clos_tile_slow.lib
	! python3 -B scripts/view_derates.py $(HANDOFF_PLAIN)/clos_tile_slow.lib $(HANDOFF_LOGS)/derates/bad/clos_tile_slow.lib \
	  > $(HANDOFF_LOGS)/derates/bad/delay_changed.log
	grep "^FAIL  delay arcs equal: 1 tables differ" $(HANDOFF_LOGS)/derates/bad/delay_changed.log
	grep -q "^PASS  every constraint table value grows" $(HANDOFF_LOGS)/derates/bad/delay_changed.log
	! python3 -B scripts/view_derates.py $(HANDOFF_PLAIN)/clos_tile_slow.lib $(HANDOFF_PLAIN)/clos_tile_slow.lib \
	  > $(HANDOFF_LOGS)/derates/bad/no_derates.log
	grep "^FAIL  every constraint table value grows" $(HANDOFF_LOGS)/derates/bad/no_derates.log
