SHELL := /bin/bash
BUILD := build

.PHONY: all model check signoff clean

all: place-tile

include $(wildcard tools/*.mk)

model:
	$(MAKE) -C model model

check:
	bash scripts/check.sh

clean:
	rm -rf $(BUILD)/*

# Both levels from their sources to GDS, the sign-off of the tile and then of the top, sign-off's power
# check of both levels again under uniform traffic (power-uniform), and the project's own checks. Each step runs on whatever the steps before it left, and the target fails at
# the end when any step failed. build/signoff/summary.txt holds each step's verdict and time.
SIGNOFF_STEPS := tile-layout top-layout signoff-tile signoff-top power-uniform scan-tile scan-top xcheck checks virus-report

signoff:
	@mkdir -p $(BUILD)/signoff
	@: > $(BUILD)/signoff/summary.txt
	@for step in $(SIGNOFF_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory signoff-step-$$step > $(BUILD)/signoff/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$step $$verdict $$((SECONDS - start)) s" | tee -a $(BUILD)/signoff/summary.txt; \
	done
	@! grep -q " FAIL " $(BUILD)/signoff/summary.txt

signoff-step-tile-layout:
	$(MAKE) gds-tile views-tile

# The top's global route still leaves a few tracks of overflow at the notch mouths, which detailed
# routing clears, so this build goes on past it (runs/README.rst gives the figure of each run).
signoff-step-top-layout:
	$(MAKE) floorplan-top place-top
	$(MAKE) gds-top TOP_ALLOW_OVERFLOW=1

# the four-state check runs on the routed netlists as well as on the RTL and the synthesized top
signoff-step-xcheck:
	$(MAKE) xcheck XCHECK_TOP_FINAL=$(BUILD)/clos_top/final.v XCHECK_TILE_FINAL=$(BUILD)/clos_tile/final.v

signoff-step-%:
	$(MAKE) $*

# The tile's supply pins are fed at sign-off where the top's M7 straps cross them, taken from the routed
# top, so that the drop along the pins between two crossings counts in the tile.
TILE_SOURCES_TOP_DEF ?= $(BUILD)/clos_top/final.def
TILE_SOURCES_TILE_DEF ?= $(BUILD)/clos_tile/final.def

.PHONY: tile-sources ir-maps virus-report virus-report-bad

tile-sources:
	python3 -B scripts/tile_sources.py $(TILE_SOURCES_TOP_DEF) $(TILE_SOURCES_TILE_DEF) --sources signoff/clos_tile.sources.toml

# maps of the drop of each rail at each level from the sign-off runs
IR_MAP_SIGNOFF ?= $(BUILD)/signoff
IR_MAP_TILE_DEF ?= $(BUILD)/clos_tile/final.def
IR_MAP_TOP_DEF ?= $(BUILD)/clos_top/final.def
IR_MAP_DIR ?= doc/images
IR_MAP_CAPTION ?= sign-off in $(IR_MAP_SIGNOFF)

ir-maps:
	mkdir -p $(IR_MAP_DIR)
	for rail in VDD VSS; do \
	  lower=$$(echo $$rail | tr A-Z a-z); \
	  $(PYTHON_EXE) -B scripts/ir_map.py $(IR_MAP_SIGNOFF)/clos_tile/ir/$$rail.voltage.csv $(IR_MAP_TILE_DEF) \
	    $(IR_MAP_DIR)/ir_tile_$$lower.png --caption "$(IR_MAP_CAPTION)" || exit 1; \
	  $(PYTHON_EXE) -B scripts/ir_map.py $(IR_MAP_SIGNOFF)/clos_top/ir/$$rail.voltage.csv $(IR_MAP_TOP_DEF) \
	    $(IR_MAP_DIR)/ir_top_$$lower.png --tile-def $(IR_MAP_TILE_DEF) --caption "$(IR_MAP_CAPTION)" || exit 1; \
	done

# Figures of the power virus at both levels, read from the sign-off runs and the project checks, the
# last step of make signoff.
VIRUS_DIR ?= $(BUILD)/virus
VIRUS_SIGNOFF ?= $(BUILD)/signoff
VIRUS_CHECKS ?= $(BUILD)/checks
VIRUS_TOGGLES ?= $(VIRUS_CHECKS)/toggle-rates/summary.txt
VIRUS_TILE_DEF ?= $(BUILD)/clos_tile/final.def
VIRUS_TOP_DEF ?= $(BUILD)/clos_top/final.def
VIRUS_ARGS = --tile-def $(VIRUS_TILE_DEF) --top-def $(VIRUS_TOP_DEF) --toggles $(VIRUS_TOGGLES)

virus-report:
	rm -rf $(VIRUS_DIR)
	mkdir -p $(VIRUS_DIR)
	status=0; \
	$(MAKE) --no-print-directory ir-maps IR_MAP_SIGNOFF=$(VIRUS_SIGNOFF) IR_MAP_TILE_DEF=$(VIRUS_TILE_DEF) \
	  IR_MAP_TOP_DEF=$(VIRUS_TOP_DEF) IR_MAP_DIR=$(VIRUS_DIR) || status=2; \
	python3 -B scripts/virus_report.py --tile $(VIRUS_SIGNOFF)/clos_tile --top $(VIRUS_SIGNOFF)/clos_top \
	  --checks $(VIRUS_CHECKS) $(VIRUS_ARGS) --out $(VIRUS_DIR)/summary.txt > $(VIRUS_DIR)/report.log 2>&1 || status=$$?; \
	cat $(VIRUS_DIR)/report.log; exit $$status

# a virus that is accepted at 0.75 flits a cycle fails the report, and nothing else does
VIRUS_BAD := tests/cases/virus_slow_accept

virus-report-bad:
	mkdir -p $(BUILD)/virus-bad
	! python3 -B scripts/virus_report.py --tile $(VIRUS_BAD)/clos_tile --top $(VIRUS_BAD)/clos_top --checks $(VIRUS_BAD)/checks \
	  --tile-def $(VIRUS_BAD)/clos_tile.def --top-def $(VIRUS_BAD)/clos_top.def --out $(BUILD)/virus-bad/summary.txt
	grep "^FAIL virus accepted rate 0.750" $(BUILD)/virus-bad/summary.txt
	test $$(grep -c "^FAIL" $(BUILD)/virus-bad/summary.txt) -eq 1

# pictures of the routed levels for the documents
ROUTED_IMAGE = QT_QPA_PLATFORM=offscreen openroad -gui -threads 4 scripts/routed_image.tcl < /dev/null >> $(BUILD)/images-routed.log 2>&1

.PHONY: images-routed

images-routed:
	mkdir -p doc/images
	: > $(BUILD)/images-routed.log
	IMAGE_TILE_LEF=$(TILE)/views/clos_tile.lef IMAGE_DEF=$(BUILD)/clos_top/final.def IMAGE_FILE=doc/images/top_routed.png \
	  IMAGE_WIDTH=600 $(ROUTED_IMAGE)
	IMAGE_DEF=$(TILE)/final.def IMAGE_FILE=doc/images/tile_routed.png IMAGE_WIDTH=500 $(ROUTED_IMAGE)
	ls -l doc/images/top_routed.png doc/images/tile_routed.png
