# Release 1.4: the checks of a metal-only change that sign-off does not make
#
# The mask list (the 1.4 GDS against 1.3's, layer by layer), the DEF comparison with 1.3 outside
# the planned nets, and the spare check with the claimed spares.

ECO3_DIR ?= build/eco3
ECO4_DIR ?= build/eco4
ECO4_CHECKS_DIR ?= build/checks_eco4
ECO4_PLAN := $(shell sed -n 's/^set eco4_nets_file //p' flow/eco4/settings.tcl)
ECO4_CLAIMED := $(shell sed -n 's/^set eco4_claimed_file //p' flow/eco4/settings.tcl)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# New wires of the touched nets use M1 to M3 and V1, V2; the old wires of _50727_ leave M4 and V3
# (specification, "Metal-only ECO of release 1.4"). Base layers may never differ.
ECO4_MASKS_ALLOWED := M1 V1 M2 V2 M3 V3 M4

.PHONY: eco4-masks eco4-def-diff eco4-spares eco4-layout-checks test-eco4-checks

eco4-masks:
	@mkdir -p $(ECO4_CHECKS_DIR)
	@set -o pipefail; $(KLAYOUT_PYTHON) scripts/gds_layers.py $(ECO3_DIR)/final/$(DESIGN).gds $(ECO4_DIR)/final/$(DESIGN).gds \
	  --allowed "$(ECO4_MASKS_ALLOWED)" 2>&1 | tee $(ECO4_CHECKS_DIR)/masks.txt

# every 1.3 cell as it was, every 1.3 net outside the plan with its pins and wiring
eco4-def-diff:
	@mkdir -p $(ECO4_CHECKS_DIR)
	@set -o pipefail; python3 scripts/def_diff_eco4.py $(ECO3_DIR)/final/$(DESIGN).def $(ECO4_DIR)/final/$(DESIGN).def \
	  --plan $(ECO4_PLAN) 2>&1 | tee $(ECO4_CHECKS_DIR)/def-diff.txt

# The claimed spares must be wired in and the others stay as 1.3 left them. The reach of what is
# left is recorded without a bar.
eco4-spares:
	@mkdir -p $(ECO4_CHECKS_DIR)/spares
	@DB=$(ECO4_DIR)/final/$(DESIGN).odb OUT=$(ECO4_CHECKS_DIR)/spares/dump.tsv $(OPENROAD) scripts/spares.tcl \
	  > $(ECO4_CHECKS_DIR)/spares/dump.log 2>&1 || \
	  { tail -n 5 $(ECO4_CHECKS_DIR)/spares/dump.log; echo "spares: FAIL" | tee $(ECO4_CHECKS_DIR)/spares.txt; exit 1; }
	@set -o pipefail; python3 scripts/spares_check.py --dump $(ECO4_CHECKS_DIR)/spares/dump.tsv \
	  --chains $(ECO_DIR)/scan_chains.txt --modules $(ECO3_MODULES) --reach-um none --claimed $(ECO4_CLAIMED) \
	  2>&1 | tee $(ECO4_CHECKS_DIR)/spares.txt

eco4-layout-checks:
	@status=0; \
	for check in eco4-masks eco4-def-diff eco4-spares; do \
	  $(MAKE) --no-print-directory $$check > /dev/null 2>&1 || status=1; \
	done; \
	tail -n 1 $(ECO4_CHECKS_DIR)/masks.txt $(ECO4_CHECKS_DIR)/def-diff.txt $(ECO4_CHECKS_DIR)/spares.txt; \
	exit $$status

# Every check above on its committed or generated bad inputs, each of which must fail, and its
# good ones, which must pass. The GDS cases are built at run time from three cells of the kit.
test-eco4-checks:
	@status=0; \
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/cases/masks/run.sh build/tests/eco4/masks || status=1; \
	tests/cases/def_diff_eco4/run.sh build/tests/eco4/def_diff || status=1; \
	tests/cases/spares_eco4/run.sh build/tests/eco4/spares || status=1; \
	if [ $$status = 0 ]; then echo "test-eco4-checks: PASS"; else echo "test-eco4-checks: FAIL"; fi; \
	exit $$status
