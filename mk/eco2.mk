# Release 1.2: threshold swap on the 1.1 database
#
# The function, bench and constraints are 1.1's. flow/eco2/run.sh swaps thresholds on the 1.1
# final database; the kit's RVT LEF, Liberty and GDS join here only, so that 1.0 and 1.1 build
# as before.

ECO2_NAME := eco2
ECO2_DIR := build/$(ECO2_NAME)
# the stage's scripts (report.tcl, histogram.py and vt_map.py only read its results)
ECO2_SCRIPTS := $(addprefix flow/eco2/,settings.tcl common.tcl leakage.py swap.tcl check.tcl compare_endpoints.py apply.tcl run.sh)
ECO2_CHECKS_DIR := build/checks_$(ECO2_NAME)
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
ECO2_HANDOFF := $(addprefix $(ECO2_HANDOFF_DIR)/$(DESIGN),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)
ECO2_VTS := L SL R
ECO2_SIGNOFF := signoff run signoff/$(DESIGN)_$(ECO2_NAME).toml
ECO2_CELL_GDS := $(CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

.PHONY: eco2 eco2-gds eco2-handoff eco2-baseline eco2-lock eco2-own-checks eco2-lef-equal eco2-compare eco2-def-diff eco2-report eco2-power-tt test-eco2-checks

eco2: $(ECO2_DIR)/final/$(DESIGN).odb
eco2-gds: $(ECO2_DIR)/final/$(DESIGN).gds

# the swap, its checks in both modes at SS and FF, and the final files
$(ECO2_DIR)/final/$(DESIGN).odb: $(call stamp,$(ECO_DIR)/final/$(DESIGN).odb $(ECO_DIR)/final/$(DESIGN).spef \
    $(ECO2_SCRIPTS) $(flow_common) $(func_sdc) $(shift_sdc))
	@mkdir -p $(ECO2_DIR)/logs
	@echo "eco2: logs in $(ECO2_DIR)/logs"
	@THREADS=4 STAGE_DIR=$(ECO2_DIR) START_DIR=$(ECO_DIR) flow/eco2/run.sh

# GDS with the RVT cell layouts merged
$(ECO2_DIR)/final/$(DESIGN).gds: $(ECO2_DIR)/final/$(DESIGN).odb
	@mkdir -p $(ECO2_DIR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO2_DIR)/final/klayout.lyt --reference-dir $(ECO2_DIR)/final \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
	GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO2_DIR)/final/$(DESIGN).def -rd in_files="$(ECO2_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(ECO2_DIR)/final/$(DESIGN).gds -rd tech_file=$(ECO2_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_DIR)/logs/gds.log 2>&1 || { grep -E 'ERROR|rror' $(ECO2_DIR)/logs/gds.log; exit 1; }
	@grep -E 'WARNING|ERROR' $(ECO2_DIR)/logs/gds.log || true

# hand-off views of 1.2, with the RVT Liberty read
eco2-handoff: $(ECO2_HANDOFF)
	@ls -l $(ECO2_HANDOFF_DIR)

$(ECO2_HANDOFF_DIR)/$(DESIGN).gds $(ECO2_HANDOFF_DIR)/$(DESIGN).v: $(ECO2_HANDOFF_DIR)/$(DESIGN)%: $(ECO2_DIR)/final/$(DESIGN)%
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_HANDOFF_DIR)/$(DESIGN)_%.lib $(ECO2_HANDOFF_DIR)/$(DESIGN)_%.spef: $(ECO2_DIR)/final/$(DESIGN).odb flow/views.tcl $(flow_common) $(func_sdc)
	$(call view_in,$(ECO2_DIR),$*,VTS="$(ECO2_VTS)")

$(ECO2_HANDOFF_DIR)/$(DESIGN).lef: $(ECO2_HANDOFF_DIR)/$(DESIGN)_ss.lib

$(ECO2_HANDOFF_DIR)/$(DESIGN)_%.sdc: $(ECO2_DIR)/final/$(DESIGN).odb flow/views.tcl $(flow_common) $(func_sdc) $(shift_sdc)
	$(call view_in,$(ECO2_DIR),$*,VTS="$(ECO2_VTS)")

# 1.1's leakage and power at SS by the 1.2 configuration, the baseline of the leakage goal
eco2-baseline: eco1-src
	$(ECO2_SIGNOFF) -D eco2=$(ECO_DIR) --only power,ir -j 8 --out $(SIGNOFF_DIR)/$(ECO2_NAME)_baseline

# power of 1.2 at TT, beside 1.1's typical figures (the sign-off corner of 1.2 is SS)
eco2-power-tt: eco1-src
	$(ECO2_SIGNOFF) -D power=tt --only power -j 8 --out $(SIGNOFF_DIR)/$(ECO2_NAME)_power_tt

# the lock check of the 1.2 configuration (its design and bench are 1.1's)
eco2-lock: eco1-src
	$(ECO2_SIGNOFF) --only lock -j 8 --out $(SIGNOFF_DIR)/$(ECO2_NAME)_lock

# the own checks on the 1.2 database: the patched RTL, 1.1's chains, the RVT Liberty
eco2-own-checks:
	@status=0; \
	VTS="$(ECO2_VTS)" STAGE_DIR=$(ECO2_DIR) $(MAKE) --no-print-directory own-checks FLOW_DIR=$(ECO2_DIR) \
	  CHECKS_DIR=$(ECO2_CHECKS_DIR) FILELIST=$(ECO_FILELIST) DB=$(ECO2_DIR)/final/$(DESIGN).odb \
	  START_DB=$(FLOW_DIR)/5_global_place.odb SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt \
	  LEAKAGE=$(ECO2_DIR)/leakage_ss.tsv || status=1; \
	$(MAKE) --no-print-directory eco2-lef-equal || status=1; \
	$(MAKE) --no-print-directory eco2-compare || status=1; \
	$(MAKE) --no-print-directory eco2-def-diff || status=1; \
	exit $$status

# The 1.2 DEF against 1.1's: every line equal but for the threshold flavour of swapped masters.
eco2-def-diff:
	@mkdir -p $(ECO2_CHECKS_DIR)
	@set -o pipefail; python3 flow/eco2/def_diff.py $(ECO_DIR)/final/$(DESIGN).def $(ECO2_DIR)/final/$(DESIGN).def \
	  2>&1 | tee $(ECO2_CHECKS_DIR)/def-diff.txt

# The 1.2 abstract must equal 1.0's byte for byte, as 1.1's does.
eco2-lef-equal:
	@$(MAKE) --no-print-directory eco1-lef-equal LEF_ECO=$(ECO2_HANDOFF_DIR)/$(DESIGN).lef ECO_CHECKS_DIR=$(ECO2_CHECKS_DIR) \
	  LEF_CHECK=eco2-lef-equal

# Clock trees and Gray buses of 1.2 within 2 ps of 1.1's: the clock network and the pointer
# paths keep their cells, so only the sinks' pin capacitance can move them.
ECO2_MOVE_LIMIT := 2.0
eco2-compare:
	@mkdir -p $(ECO2_CHECKS_DIR)
	@status=0; \
	for check in clock-tree gray; do \
	  echo "== $$check, 1.2 against 1.1"; \
	  python3 scripts/compare_checks.py $(ECO_CHECKS_DIR)/$$check.txt $(ECO2_CHECKS_DIR)/$$check.txt \
	    --limit $(ECO2_MOVE_LIMIT) || status=1; \
	done > $(ECO2_CHECKS_DIR)/compare.txt 2>&1; \
	if [ $$status = 0 ]; then echo "eco2-compare: PASS"; else echo "eco2-compare: FAIL"; fi >> $(ECO2_CHECKS_DIR)/compare.txt; \
	cat $(ECO2_CHECKS_DIR)/compare.txt; exit $$status

# The 1.2 checks must reject their bad inputs (tests/cases): figures moved past the limit, and
# endpoint slacks of two sessions that differ or do not match.
test-eco2-checks:
	@mkdir -p build/tests/eco2
	@cases=tests/cases/compare_checks; out=build/tests/eco2; \
	for check in clock-tree gray; do \
	  python3 scripts/compare_checks.py $$cases/$$check.txt $$cases/$$check.txt --limit $(ECO2_MOVE_LIMIT) > $$out/$$check.same.log || \
	    { cat $$out/$$check.same.log; echo "compare_checks failed on equal reports"; exit 1; }; \
	  sed -f $$cases/moved.sed $$cases/$$check.txt > $$out/$$check.moved.txt; \
	  if python3 scripts/compare_checks.py $$cases/$$check.txt $$out/$$check.moved.txt --limit $(ECO2_MOVE_LIMIT) > $$out/$$check.moved.log; then \
	    echo "compare_checks passed its bad input ($$check)"; exit 1; fi; \
	  grep FAIL $$out/$$check.moved.log; echo "compare_checks rejected a moved $$check figure, as expected"; \
	done
	@cases=tests/cases/compare_endpoints; out=build/tests/eco2; \
	python3 flow/eco2/compare_endpoints.py $$cases/swap.tsv $$cases/swap.tsv --limit 1.0 > $$out/endpoints.same.log || \
	  { cat $$out/endpoints.same.log; echo "compare_endpoints failed on equal files"; exit 1; }; \
	for bad in fresh_moved fresh_missing; do \
	  if python3 flow/eco2/compare_endpoints.py $$cases/swap.tsv $$cases/$$bad.tsv --limit 1.0 > $$out/endpoints.$$bad.log; then \
	    echo "compare_endpoints passed its bad input $$bad"; exit 1; fi; \
	  grep FAIL $$out/endpoints.$$bad.log; echo "compare_endpoints rejected $$bad, as expected"; \
	done
	@cases=tests/cases/def_diff; out=build/tests/eco2; \
	python3 flow/eco2/def_diff.py $$cases/start.def $$cases/swapped.def > $$out/def_diff.swapped.log || \
	  { cat $$out/def_diff.swapped.log; echo "def_diff failed on a swap of flavours"; exit 1; }; \
	for bad in swapped_moved resized; do \
	  if python3 flow/eco2/def_diff.py $$cases/start.def $$cases/$$bad.def > $$out/def_diff.$$bad.log; then \
	    echo "def_diff passed its bad input $$bad"; exit 1; fi; \
	  grep FAIL $$out/def_diff.$$bad.log; echo "def_diff rejected $$bad, as expected"; \
	done

# the record's tables: swaps by flavour, clock domain and unit; core_clk setup slack at SS
# before and after
eco2-report: $(ECO2_DIR)/final/$(DESIGN).odb
	@STAGE_DIR=$(ECO2_DIR) SWAPS=$(ECO2_DIR)/swaps.tsv $(OPENROAD) flow/eco2/report.tcl > $(ECO2_DIR)/logs/eco2_report.log 2>&1 || \
	  { grep -E 'FAIL|ERROR|Error' $(ECO2_DIR)/logs/eco2_report.log | tail; exit 1; }
	@cat $(ECO2_DIR)/swap_report.txt
	@python3 flow/eco2/histogram.py $(ECO2_DIR)/endpoints_11_func_ss.tsv $(ECO2_DIR)/endpoints_12_func_ss.tsv \
	  --clock core_clk | tee $(ECO2_DIR)/histogram_core_clk.txt
