# Own checks: Gray buses, clock trees, cell mix, scan shift and four-state simulations, hand-off LEF

CHECKS_DIR := build/checks
OWN_CHECKS := gray clock-tree slvt scan-shift four-state lef
# OpenSTA warns once per macro view that both corners read
sta_noise := grep -v STA-1140

.PHONY: own-checks $(OWN_CHECKS) test-own-checks

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	mkdir -p $(CHECKS_DIR); \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed" | tee $(CHECKS_DIR)/own-checks.txt; exit 1; fi; \
	echo "own-checks: $(words $(OWN_CHECKS)) passed" | tee $(CHECKS_DIR)/own-checks.txt

# DB, SPEF and the limits can be given on the command line (see doc/checks.rst)
gray:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(OPENROAD) scripts/gray_buses.tcl 2>&1 | $(sta_noise) | tee $(CHECKS_DIR)/gray.txt

clock-tree:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(OPENROAD) scripts/clock_trees.tcl 2>&1 | $(sta_noise) | tee $(CHECKS_DIR)/clock-tree.txt

slvt:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(OPENROAD) scripts/cell_mix.tcl 2>&1 | tee $(CHECKS_DIR)/slvt.txt

# The netlist that the flow writes at the end, else one written here from the newest
# stitched database.
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DB ?= $(firstword $(wildcard $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_DIR)/9_stitch.odb))
SCAN_NETLIST ?= $(or $(wildcard $(FLOW_DIR)/final/$(DESIGN).v),$(if $(SCAN_DB),$(CHECKS_DIR)/scan/stitched.v))

$(CHECKS_DIR)/scan/stitched.v: $(SCAN_DB)
	@mkdir -p $(@D)
	@DB=$< OUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $(CHECKS_DIR)/scan/write_netlist.log 2>&1 || \
	  { tail -n 5 $(CHECKS_DIR)/scan/write_netlist.log; exit 1; }

scan-shift: $(filter $(CHECKS_DIR)/scan/stitched.v,$(SCAN_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; \
	if [ -z "$(SCAN_NETLIST)" ]; then \
	  { echo "FAIL: no stitched netlist or database under $(FLOW_DIR)"; echo "scan-shift: FAIL"; } | tee $(CHECKS_DIR)/scan-shift.txt; exit 1; \
	fi; \
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan 2>&1 | \
	  tee $(CHECKS_DIR)/scan-shift.txt

# the hand-off LEF against the final DEF: 3:2 outline, every port a pin on its floorplan side
LEF ?= $(FLOW_DIR)/handoff/$(DESIGN).lef
LEF_DEF ?= $(FLOW_DIR)/final/$(DESIGN).def
lef:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; python3 scripts/check_lef.py --lef $(LEF) --def $(LEF_DEF) 2>&1 | tee $(CHECKS_DIR)/lef.txt

four-state:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; FILELIST=$(FILELIST) scripts/four_state.sh 2>&1 | tee $(CHECKS_DIR)/four-state.txt

# Every check must reject its bad input in tests/cases.
CASES_DIR := $(CHECKS_DIR)/cases
CASE_DB ?= $(firstword $(wildcard $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_DIR)/10_cts.odb $(FLOW_DIR)/8_report.odb))
CASE_START_DB ?= $(FLOW_DIR)/5_global_place.odb
expect_fail = if PARASITICS=estimated $(1) > $(CASES_DIR)/$(2).log 2>&1; then \
	  echo "$(2): passed its bad input"; exit 1; \
	else \
	  grep -E 'FAIL' $(CASES_DIR)/$(2).log | grep -v 'no clock tree' | head -n 6; echo "$(2): rejected its bad input, as expected"; \
	fi

test-own-checks:
	@mkdir -p $(CASES_DIR)
	@IN=$(CASE_DB) OUT=$(CASES_DIR)/gray.odb $(OPENROAD) tests/cases/gray_moved_flop.tcl > $(CASES_DIR)/gray_case.log 2>&1
	@$(call expect_fail,DB=$(CASES_DIR)/gray.odb $(OPENROAD) scripts/gray_buses.tcl,gray)
	@IN=$(CASE_DB) OUT=$(CASES_DIR)/clock-tree.odb $(OPENROAD) tests/cases/clock_tree_late_leaf.tcl > $(CASES_DIR)/clock-tree_case.log 2>&1
	@$(call expect_fail,DB=$(CASES_DIR)/clock-tree.odb $(OPENROAD) scripts/clock_trees.tcl,clock-tree)
	@IN=$(CASE_START_DB) OUT=$(CASES_DIR)/slvt.odb $(OPENROAD) tests/cases/slvt_swapped_cells.tcl > $(CASES_DIR)/slvt_case.log 2>&1
	@$(call expect_fail,DB=$(CASES_DIR)/slvt.odb START_DB=$(CASES_DIR)/slvt.odb $(OPENROAD) scripts/cell_mix.tcl,slvt)
	@$(call expect_fail,python3 scripts/scan_shift.py --netlist tests/cases/scan_shift_broken_chain/netlist.v \
	  --chains tests/cases/scan_shift_broken_chain/scan_chains.txt --out $(CASES_DIR)/scan,scan-shift)
	@sed -f tests/cases/lef_pin_moved.sed $(LEF) > $(CASES_DIR)/lef_pin_moved.lef
	@$(call expect_fail,python3 scripts/check_lef.py --lef $(CASES_DIR)/lef_pin_moved.lef --def $(LEF_DEF),lef)
	@rm -rf $(CASES_DIR)/rtl && cp -r rtl $(CASES_DIR)/rtl
	@sed -f tests/cases/four_state_unreset_valid.sed rtl/report.sv > $(CASES_DIR)/rtl/report.sv
	@sed 's|^rtl/|$(CASES_DIR)/rtl/|' $(FILELIST) > $(CASES_DIR)/files.f
	@$(call expect_fail,FILELIST=$(CASES_DIR)/files.f OUT=$(CASES_DIR)/four_state scripts/four_state.sh,four-state)
