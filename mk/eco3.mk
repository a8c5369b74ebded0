# Release 1.3: spare cells in the free sites of the 1.2 database
#
# The function, bench and constraints are 1.1's. flow/eco3/run.sh places 100 spare modules in
# the 1.2 final database, routes their tie nets with every 1.2 wire held, and writes the final
# files.

ECO3_NAME := eco3
ECO3_DIR := build/$(ECO3_NAME)
ECO3_SCRIPTS := $(addprefix flow/eco3/,settings.tcl module.tsv query.tcl plan.py place.tcl route.tcl failed_groups.py tie_wires.py final.tcl check_drc.tcl run.sh)
ECO3_CHECKS_DIR := build/checks_$(ECO3_NAME)
ECO3_HANDOFF_DIR := $(ECO3_DIR)/handoff
ECO3_HANDOFF := $(addprefix $(ECO3_HANDOFF_DIR)/$(DESIGN),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)
ECO3_SIGNOFF := signoff run signoff/$(DESIGN)_$(ECO3_NAME).toml
ECO3_MODULES := $(shell sed -n 's/^set eco3_modules //p' flow/eco3/settings.tcl)
ECO3_REACH := $(shell sed -n 's/^set eco3_reach_um //p' flow/eco3/settings.tcl)

.PHONY: eco3 eco3-gds eco3-handoff eco3-lock eco3-own-checks eco3-lef-equal eco3-compare eco3-def-diff spares spare-map test-eco3-checks test-spares-database eco3-clock-reference

eco3: $(ECO3_DIR)/final/$(DESIGN).odb
eco3-gds: $(ECO3_DIR)/final/$(DESIGN).gds

$(ECO3_DIR)/final/$(DESIGN).odb: $(call stamp,$(ECO2_DIR)/final/$(DESIGN).odb $(ECO3_SCRIPTS) $(flow_common) $(func_sdc))
	@mkdir -p $(ECO3_DIR)/logs
	@echo "eco3: logs in $(ECO3_DIR)/logs"
	@THREADS=8 STAGE_DIR=$(ECO3_DIR) START_DIR=$(ECO2_DIR) flow/eco3/run.sh

# GDS with the cell layouts of every flavour merged
$(ECO3_DIR)/final/$(DESIGN).gds: $(ECO3_DIR)/final/$(DESIGN).odb
	@mkdir -p $(ECO3_DIR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO3_DIR)/final/klayout.lyt --reference-dir $(ECO3_DIR)/final \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
	GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO3_DIR)/final/$(DESIGN).def -rd in_files="$(ECO2_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(ECO3_DIR)/final/$(DESIGN).gds -rd tech_file=$(ECO3_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO3_DIR)/logs/gds.log 2>&1 || { grep -E 'ERROR|rror' $(ECO3_DIR)/logs/gds.log; exit 1; }
	@grep -E 'WARNING|ERROR' $(ECO3_DIR)/logs/gds.log || true

# hand-off views of 1.3
eco3-handoff: $(ECO3_HANDOFF)
	@ls -l $(ECO3_HANDOFF_DIR)

$(ECO3_HANDOFF_DIR)/$(DESIGN).gds $(ECO3_HANDOFF_DIR)/$(DESIGN).v: $(ECO3_HANDOFF_DIR)/$(DESIGN)%: $(ECO3_DIR)/final/$(DESIGN)%
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_HANDOFF_DIR)/$(DESIGN)_%.lib $(ECO3_HANDOFF_DIR)/$(DESIGN)_%.spef: $(ECO3_DIR)/final/$(DESIGN).odb flow/views.tcl $(flow_common) $(func_sdc)
	$(call view_in,$(ECO3_DIR),$*,VTS="$(ECO2_VTS)")

$(ECO3_HANDOFF_DIR)/$(DESIGN).lef: $(ECO3_HANDOFF_DIR)/$(DESIGN)_ss.lib

$(ECO3_HANDOFF_DIR)/$(DESIGN)_%.sdc: $(ECO3_DIR)/final/$(DESIGN).odb flow/views.tcl $(flow_common) $(func_sdc) $(shift_sdc)
	$(call view_in,$(ECO3_DIR),$*,VTS="$(ECO2_VTS)")

# the lock check of the 1.3 configuration (its design and bench are 1.1's)
eco3-lock: eco1-src
	$(ECO3_SIGNOFF) --only lock -j 8 --out $(SIGNOFF_DIR)/$(ECO3_NAME)_lock

# the own checks on the 1.3 database, the comparisons with 1.2 and the spares
eco3-own-checks:
	@status=0; \
	VTS="$(ECO2_VTS)" STAGE_DIR=$(ECO3_DIR) $(MAKE) --no-print-directory own-checks FLOW_DIR=$(ECO3_DIR) \
	  CHECKS_DIR=$(ECO3_CHECKS_DIR) FILELIST=$(ECO_FILELIST) DB=$(ECO3_DIR)/final/$(DESIGN).odb \
	  START_DB=$(FLOW_DIR)/5_global_place.odb SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt \
	  LEAKAGE=$(ECO2_DIR)/leakage_ss.tsv || status=1; \
	$(MAKE) --no-print-directory eco3-lef-equal || status=1; \
	$(MAKE) --no-print-directory eco3-compare || status=1; \
	$(MAKE) --no-print-directory eco3-def-diff || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	exit $$status

# The 1.3 DEF against 1.2's: every 1.2 net with its pins and wiring, every 1.2 cell but the fill
# of the spare windows, and only spares, ties, fill and tie nets new.
eco3-def-diff:
	@mkdir -p $(ECO3_CHECKS_DIR)
	@set -o pipefail; python3 flow/eco3/def_diff.py $(ECO2_DIR)/final/$(DESIGN).def $(ECO3_DIR)/final/$(DESIGN).def \
	  2>&1 | tee $(ECO3_CHECKS_DIR)/def-diff.txt

# The 1.3 abstract must equal 1.0's byte for byte, as 1.1's and 1.2's do.
eco3-lef-equal:
	@$(MAKE) --no-print-directory eco1-lef-equal LEF_ECO=$(ECO3_HANDOFF_DIR)/$(DESIGN).lef ECO_CHECKS_DIR=$(ECO3_CHECKS_DIR) \
	  LEF_CHECK=eco3-lef-equal

# Clock trees and Gray buses of 1.3 within 0.1 ps of 1.2's: no cell or wire on their nets changes.
ECO3_MOVE_LIMIT := 0.1
eco3-compare:
	@mkdir -p $(ECO3_CHECKS_DIR)
	@status=0; \
	for check in clock-tree gray; do \
	  echo "== $$check, 1.3 against 1.2"; \
	  python3 scripts/compare_checks.py $(ECO2_CHECKS_DIR)/$$check.txt $(ECO3_CHECKS_DIR)/$$check.txt \
	    --limit $(ECO3_MOVE_LIMIT) || status=1; \
	done > $(ECO3_CHECKS_DIR)/compare.txt 2>&1; \
	if [ $$status = 0 ]; then echo "eco3-compare: PASS"; else echo "eco3-compare: FAIL"; fi >> $(ECO3_CHECKS_DIR)/compare.txt; \
	cat $(ECO3_CHECKS_DIR)/compare.txt; exit $$status

# the spare inventory, ties, scan chains and reach on the 1.3 database
SPARES_DB ?= $(ECO3_DIR)/final/$(DESIGN).odb
SPARES_OUT ?= $(ECO3_CHECKS_DIR)/spares
spares:
	@mkdir -p $(SPARES_OUT)
	@DB=$(SPARES_DB) OUT=$(SPARES_OUT)/dump.tsv $(OPENROAD) scripts/spares.tcl > $(SPARES_OUT)/dump.log 2>&1 || \
	  { tail -n 5 $(SPARES_OUT)/dump.log; echo "spares: FAIL"; exit 1; }
	@set -o pipefail; python3 scripts/spares_check.py --dump $(SPARES_OUT)/dump.tsv --chains $(ECO_DIR)/scan_chains.txt \
	  --modules $(ECO3_MODULES) --reach-um $(ECO3_REACH) 2>&1 | tee $(SPARES_OUT)/../spares.txt

# The spare check must reject its bad inputs: committed fixtures (in CI), and a module removed,
# an output connected and an input left floating in the 1.3 database.
test-eco3-checks:
	@tests/cases/spares/run.sh build/tests/eco3/spares
	@cases=tests/cases/def_diff_eco3; out=build/tests/eco3; mkdir -p $$out; \
	python3 flow/eco3/def_diff.py $$cases/start.def $$cases/spares_added.def > $$out/def_diff.spares_added.log || \
	  { cat $$out/def_diff.spares_added.log; echo "def_diff failed on spares added"; exit 1; }; \
	for bad in net_rewired net_gained_pin cell_moved; do \
	  if python3 flow/eco3/def_diff.py $$cases/start.def $$cases/$$bad.def > $$out/def_diff.$$bad.log; then \
	    echo "def_diff passed its bad input $$bad"; exit 1; fi; \
	  grep FAIL $$out/def_diff.$$bad.log | head -n 1; echo "def_diff rejected $$bad, as expected"; \
	done

# spares by kind over the 1.3 layout (runs/spares.png)
spare-map: $(ECO3_DIR)/final/$(DESIGN).odb
	python3 flow/eco3/spare_map.py $(ECO3_DIR)/final/$(DESIGN).def $(ECO3_DIR)/spares.png

# Which register the core_clk port budgets count from in the 1.2 and 1.3 sign-off sessions (func,
# SS), how far the clock latencies moved between them, and which clock-tree nets changed
# capacitance. A measurement after `make signoff`, not a check.
# $(1) and $(2) the two releases' names, $(3) the checks folder that takes the result
define clock_reference
	@mkdir -p $(3)/clock_reference
	@for name in $(1) $(2); do \
	  SESSION=$(SIGNOFF_DIR)/$(DESIGN)_$$name/timing/func/SS OUT=$(CURDIR)/$(3)/clock_reference/$$name \
	    $(OPENROAD) -threads 1 scripts/clock_reference.tcl > $(3)/clock_reference/$$name.log 2>&1 || \
	    { tail -n 5 $(3)/clock_reference/$$name.log; exit 1; }; \
	done
	@python3 scripts/clock_reference.py $(3)/clock_reference/$(1) $(3)/clock_reference/$(2) \
	  --spef $(SIGNOFF_DIR)/$(DESIGN)_$(1)/parasitics/SS.spef $(SIGNOFF_DIR)/$(DESIGN)_$(2)/parasitics/SS.spef \
	  | tee $(3)/clock_reference.txt
endef

eco3-clock-reference:
	$(call clock_reference,$(ECO2_NAME),$(ECO3_NAME),$(ECO3_CHECKS_DIR))

test-spares-database:
	@mkdir -p $(ECO3_CHECKS_DIR)/cases
	@for case in module_removed output_connected input_floating; do \
	  IN=$(SPARES_DB) OUT=$(ECO3_CHECKS_DIR)/cases/$$case.odb $(OPENROAD) tests/cases/spares_$$case.tcl \
	    > $(ECO3_CHECKS_DIR)/cases/$$case.log 2>&1 || { tail -n 5 $(ECO3_CHECKS_DIR)/cases/$$case.log; exit 1; }; \
	  if $(MAKE) --no-print-directory spares SPARES_DB=$(ECO3_CHECKS_DIR)/cases/$$case.odb \
	      SPARES_OUT=$(ECO3_CHECKS_DIR)/cases/$$case > $(ECO3_CHECKS_DIR)/cases/$$case.check.log 2>&1; then \
	    echo "spares passed its bad input $$case"; exit 1; fi; \
	  grep FAIL $(ECO3_CHECKS_DIR)/cases/$$case.check.log | head -n 3; echo "spares rejected $$case, as expected"; \
	done
