XCHECK_DIR := $(BUILD)/xcheck
XCHECK_BENCH := tb/clos_reset_x_tb.sv
XCHECK_NETLIST ?= $(SYNTH)/clos_top/clos_top.v
XCHECK_TOP_FINAL ?=
XCHECK_TILE_FINAL ?=
XCHECK_FORMS := rtl synth $(if $(XCHECK_TOP_FINAL)$(XCHECK_TILE_FINAL),final)
XCHECK_BAD_EDIT := tests/cases/xcheck_reserved_no_reset.sed
XCHECK_MODELS := $(filter-out %/dff.v,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)))

XCHECK_RUN = poppy sim --top clos_reset_x_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) +period_ns=$(SIM_PERIOD_NS)

.PHONY: xcheck xcheck-bad

# the kit's models, renamed for the LVT and SLVT cells as in the activity run
$(XCHECK_DIR)/cells.v: $(XCHECK_MODELS)
	@test -n "$(XCHECK_MODELS)" || { echo "xcheck: no cell models in the asap7 platform of FLOW_HOME"; exit 1; }
	mkdir -p $(@D)
	cat $(XCHECK_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@.tmp
	cat $(XCHECK_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e 's/altos_/altos_sl_/g' >> $@.tmp
	mv $@.tmp $@

# file lists of the forms
$(XCHECK_DIR)/rtl.f: sim-force
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_RTL) tb/models/icg_model.sv $(XCHECK_BENCH)) > $@

$(XCHECK_DIR)/synth.f: $(XCHECK_DIR)/cells.v sim-force
	test -f $(XCHECK_NETLIST)
	printf '%s\n' $(abspath $< $(RTL_TILE) $(XCHECK_NETLIST) $(XCHECK_BENCH)) > $@

$(XCHECK_DIR)/final.f: $(XCHECK_DIR)/cells.v sim-force
	@test -n "$(XCHECK_TOP_FINAL)" -a -n "$(XCHECK_TILE_FINAL)" \
	  || { echo "xcheck: the routed form needs both XCHECK_TOP_FINAL and XCHECK_TILE_FINAL"; exit 1; }
	test -f $(XCHECK_TOP_FINAL) -a -f $(XCHECK_TILE_FINAL)
	printf '%s\n' $(abspath $< rtl/clos_pkg.sv $(XCHECK_TILE_FINAL) $(XCHECK_TOP_FINAL) $(XCHECK_BENCH)) > $@

# the bad case: the RTL with the reset of the middle switch's reserved flag taken out
$(XCHECK_DIR)/bad/clos_middle_link.sv: rtl/clos_middle_link.sv $(XCHECK_BAD_EDIT)
	mkdir -p $(@D)
	sed -f $(XCHECK_BAD_EDIT) $< > $@
	! cmp -s $< $@ || { echo "xcheck-bad: $(XCHECK_BAD_EDIT) no longer changes $<"; rm $@; exit 1; }

$(XCHECK_DIR)/bad.f: $(XCHECK_DIR)/bad/clos_middle_link.sv sim-force
	printf '%s\n' $(abspath $(filter-out rtl/clos_middle_link.sv,$(SIM_RTL)) $< tb/models/icg_model.sv $(XCHECK_BENCH)) > $@

# netlists run with zero delay and without timing checks
$(XCHECK_DIR)/%.log: $(XCHECK_DIR)/%.f sim-force
	@rm -f $@.ok
	@if $(XCHECK_RUN) -f $< --cache $(XCHECK_DIR)/$*.cache $(if $(filter rtl bad,$*),,-nospecify) > $@ 2>&1; \
	  then touch $@.ok; fi
	@echo "ran the $* form in poppy"

# every register starts unknown, and each control output must be known from the edge at which the
# interface defines it. The routed form runs when XCHECK_TOP_FINAL and XCHECK_TILE_FINAL are given.
xcheck: $(addprefix $(XCHECK_DIR)/,$(addsuffix .log,$(XCHECK_FORMS)))
	@failed=0; \
	for form in $(XCHECK_FORMS); do \
	  log=$(XCHECK_DIR)/$$form.log; \
	  if [ -f $$log.ok ] && [ "$$(grep '^XCHECK ' $$log | tail -n 1)" = "XCHECK PASS" ]; then \
	    echo "PASS $$form"; \
	  else \
	    echo "FAIL $$form"; \
	    grep -e '^XCHECK unknown .* samples, ' -e '^XCHECK error' -e '^XCHECK FAIL' -e '%Error' -e '^ERROR' $$log | sed 's/^/    /'; \
	    [ -s $$log ] || echo "    no output in $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# passes only when the check fails, and on an unknown mo_avail of a tile
xcheck-bad: $(XCHECK_DIR)/bad.log
	@log=$<; \
	first=$$(grep -m 1 '^XCHECK unknown at' $$log); \
	echo "$$first"; \
	if [ -f $$log.ok ]; then echo "xcheck-bad: the check passed on the bad case"; exit 1; fi; \
	grep -q '^XCHECK FAIL' $$log || { echo "xcheck-bad: the run ended without a verdict"; tail -n 5 $$log; exit 1; }; \
	echo "$$first" | grep -q -E 'u_x_probe\.mo_avail [01]*x' \
	  || { echo "xcheck-bad: the check failed, but not first on the tiles' mo_avail"; exit 1; }; \
	echo "PASS xcheck-bad: the missing reset shows as an unknown mo_avail"
