# Release 1.4: the CLEAR fix and ID 3 as a metal-only ECO on the 1.3 database
#
# The 1.1 patched copy (rtl, bench, model and cases with eco/eco1_*.patch) takes the 1.4 patches
# in eco/eco4_*.patch after the 1.1 ones, in build/eco4/src. The 1.4 RTL is synthesized with the
# unchanged flow/synth.tcl: sign-off's equiv compares the 1.4 database with that netlist.
# flow/eco4/run.sh makes the fix on the 1.3 final database from 1.3 spares and metal only.

ECO4_NAME := eco4
ECO4_DIR := build/$(ECO4_NAME)
ECO4_SRC := $(ECO4_DIR)/src
ECO4_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(ECO4_NAME)_*.patch))
ECO4_FILELIST := $(ECO4_DIR)/files.f
ECO4_RTL := $(addprefix $(ECO4_SRC)/,$(rtl_sources))
ECO4_CHECKS_DIR := build/checks_$(ECO4_NAME)
ECO4_SIGNOFF := signoff run signoff/$(DESIGN)_$(ECO4_NAME).toml

.PHONY: eco4-src eco4-synth eco4-function eco4-lock

eco4-src: $(ECO4_SRC)/applied $(ECO4_FILELIST) $(ECO4_DIR)/design.json
eco4-synth: $(ECO4_DIR)/synth/$(DESIGN).v

# patched copy: rtl, bench, model and cases, with the 1.1 patches and then the 1.4 ones
$(ECO4_SRC)/applied: $(call stamp,$(ECO4_PATCHES) $(ECO_COPIED_FILES))
	@rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)/tests
	@cp -r rtl tb model $(ECO4_SRC)/ && cp -r tests/cases $(ECO4_SRC)/tests/
	@for patch in $(ECO4_PATCHES); do \
	  echo "eco4: applying $$patch"; \
	  patch -s -p1 -d $(ECO4_SRC) < $$patch || exit 1; \
	done
	@find $(ECO4_SRC) -name '*.orig' -delete
	@touch $@

$(ECO4_RTL): $(ECO4_SRC)/applied ;

$(ECO4_FILELIST): $(FILELIST) $(ECO4_SRC)/applied
	@sed 's|^rtl/|$(ECO4_SRC)/rtl/|' $< > $@

# the sign-off design file of the patched copy: its RTL, bench and cases
$(ECO4_DIR)/design.json: design.json $(ECO4_SRC)/applied
	@python3 -c 'import json, sys; \
	  d = json.load(open("design.json")); src = sys.argv[1]; \
	  d["files"] = [src + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [src + "/" + f for f in d["bench"]["inc"]]; \
	  d["bench"]["data"] = [src + "/" + f for f in d["bench"]["data"]]; \
	  d["model"] = src + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(ECO4_SRC) $@

# synthesis of the 1.4 RTL with the 1.0 script, the netlist that equiv compares the ECO with
# The file list is remade whenever the copy is (new test cases too), so its content counts, not its date.
$(ECO4_DIR)/synth/$(DESIGN).v: $(call stamp,$(ECO4_RTL) $(ECO4_FILELIST) flow/synth.tcl flow/settings.tcl)
	@mkdir -p $(ECO4_DIR)/logs
	@echo "eco4 synth: log in $(ECO4_DIR)/logs/synth.log"
	@STAGE_DIR=$(ECO4_DIR) FILELIST=$(ECO4_FILELIST) NUM_PATHS=$(NUM_PATHS) \
	  $(YOSYS) -c flow/synth.tcl > $(ECO4_DIR)/logs/synth.log 2>&1 || \
	  { grep -iE 'error' $(ECO4_DIR)/logs/synth.log | tail -n 20; exit 1; }
	@grep -E 'cells$$|Chip area' $(ECO4_DIR)/synth/stat.txt

# sign-off's function groups on the 1.4 patched copy
eco4-function: eco4-src
	$(ECO4_SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_DIR)/$(ECO4_NAME)_function

# the lock check of the 1.4 configuration
eco4-lock: eco4-src
	$(ECO4_SIGNOFF) --only lock -j 8 --out $(SIGNOFF_DIR)/$(ECO4_NAME)_lock

# ---------------------------------------------------------------------------
# The layout stage, the GDS and the hand-off views
# ---------------------------------------------------------------------------

ECO4_SCRIPTS := $(addprefix flow/eco4/,settings.tcl common.tcl fix.tsv claimed.tsv nets.tsv query.tcl patch.tcl \
  route.tcl wires.py final.tcl drc_new.py run.sh) flow/eco3/module.tsv flow/eco3/tie_wires.py flow/eco3/check_drc.tcl
ECO4_HANDOFF_DIR := $(ECO4_DIR)/handoff
ECO4_HANDOFF := $(addprefix $(ECO4_HANDOFF_DIR)/$(DESIGN),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)

.PHONY: eco4 eco4-gds eco4-handoff eco4-claim eco4-own-checks eco4-lef-equal eco4-compare eco4-paths release-eco4

eco4: $(ECO4_DIR)/final/$(DESIGN).odb
eco4-gds: $(ECO4_DIR)/final/$(DESIGN).gds

$(ECO4_DIR)/final/$(DESIGN).odb: $(call stamp,$(ECO3_DIR)/final/$(DESIGN).odb $(ECO4_SCRIPTS) $(flow_common) $(func_sdc))
	@mkdir -p $(ECO4_DIR)/logs
	@echo "eco4: logs in $(ECO4_DIR)/logs"
	@THREADS=8 STAGE_DIR=$(ECO4_DIR) START_DIR=$(ECO3_DIR) flow/eco4/run.sh

# The claimed spares and the touched nets, written again from the query and the patch on the 1.3
# database into the committed lists (their generator); the stage stops while they differ.
eco4-claim: $(ECO3_DIR)/final/$(DESIGN).odb
	@mkdir -p $(ECO4_DIR)/claim
	@STAGE_DIR=$(ECO4_DIR)/claim ECO_IN=$< CLAIM_OUT=$(ECO4_DIR)/claim/claim.tsv \
	  $(OPENROAD) flow/eco4/query.tcl > $(ECO4_DIR)/claim/query.log 2>&1 || { tail -n 5 $(ECO4_DIR)/claim/query.log; exit 1; }
	@{ echo "# Claimed spares of release 1.4, committed from the claim file that flow/eco4/query.tcl writes"; \
	   echo "# (make eco4-claim); flow/eco4/run.sh stops if its query claims others."; \
	   grep -v '^#' $(ECO4_DIR)/claim/claim.tsv; } > flow/eco4/claimed.tsv
	@STAGE_DIR=$(ECO4_DIR)/claim ECO_IN=$< CLAIMS=flow/eco4/claimed.tsv \
	  $(OPENROAD) flow/eco4/patch.tcl > $(ECO4_DIR)/claim/patch.log 2>&1 || { tail -n 5 $(ECO4_DIR)/claim/patch.log; exit 1; }
	@{ echo "# Nets of release 1.4 whose pins change and which are routed again, committed from the list"; \
	   echo "# that flow/eco4/patch.tcl writes (make eco4-claim); flow/eco4/run.sh stops if the patch"; \
	   echo "# touches others."; \
	   grep -v '^#' $(ECO4_DIR)/claim/touched.txt; } > flow/eco4/nets.tsv
	@cat flow/eco4/claimed.tsv flow/eco4/nets.tsv

# GDS with the cell layouts of every flavour merged, as for 1.3
$(ECO4_DIR)/final/$(DESIGN).gds: $(ECO4_DIR)/final/$(DESIGN).odb
	@mkdir -p $(ECO4_DIR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO4_DIR)/final/klayout.lyt --reference-dir $(ECO4_DIR)/final \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
	GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO4_DIR)/final/$(DESIGN).def -rd in_files="$(ECO2_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(ECO4_DIR)/final/$(DESIGN).gds -rd tech_file=$(ECO4_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO4_DIR)/logs/gds.log 2>&1 || { grep -E 'ERROR|rror' $(ECO4_DIR)/logs/gds.log; exit 1; }
	@grep -E 'WARNING|ERROR' $(ECO4_DIR)/logs/gds.log || true

# hand-off views of 1.4
eco4-handoff: $(ECO4_HANDOFF)
	@ls -l $(ECO4_HANDOFF_DIR)

$(ECO4_HANDOFF_DIR)/$(DESIGN).gds $(ECO4_HANDOFF_DIR)/$(DESIGN).v: $(ECO4_HANDOFF_DIR)/$(DESIGN)%: $(ECO4_DIR)/final/$(DESIGN)%
	@mkdir -p $(@D)
	cp $< $@

$(ECO4_HANDOFF_DIR)/$(DESIGN)_%.lib $(ECO4_HANDOFF_DIR)/$(DESIGN)_%.spef: $(ECO4_DIR)/final/$(DESIGN).odb flow/views.tcl $(flow_common) $(func_sdc)
	$(call view_in,$(ECO4_DIR),$*,VTS="$(ECO2_VTS)")

$(ECO4_HANDOFF_DIR)/$(DESIGN).lef: $(ECO4_HANDOFF_DIR)/$(DESIGN)_ss.lib

$(ECO4_HANDOFF_DIR)/$(DESIGN)_%.sdc: $(ECO4_DIR)/final/$(DESIGN).odb flow/views.tcl $(flow_common) $(func_sdc) $(shift_sdc)
	$(call view_in,$(ECO4_DIR),$*,VTS="$(ECO2_VTS)")

# ---------------------------------------------------------------------------
# Own checks on the 1.4 database
# ---------------------------------------------------------------------------

# the own checks of every release, the comparisons with 1.3, the DEF comparison, the spares
# with the claimed ones and the mask list (the last three in mk/eco4_checks.mk)
eco4-own-checks:
	@status=0; \
	VTS="$(ECO2_VTS)" STAGE_DIR=$(ECO4_DIR) $(MAKE) --no-print-directory own-checks FLOW_DIR=$(ECO4_DIR) \
	  CHECKS_DIR=$(ECO4_CHECKS_DIR) FILELIST=$(ECO4_FILELIST) DB=$(ECO4_DIR)/final/$(DESIGN).odb \
	  START_DB=$(FLOW_DIR)/5_global_place.odb SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt \
	  LEAKAGE=$(ECO2_DIR)/leakage_ss.tsv || status=1; \
	$(MAKE) --no-print-directory eco4-lef-equal || status=1; \
	$(MAKE) --no-print-directory eco4-compare || status=1; \
	$(MAKE) --no-print-directory eco4-def-diff || status=1; \
	$(MAKE) --no-print-directory eco4-spares || status=1; \
	$(MAKE) --no-print-directory eco4-masks || status=1; \
	exit $$status

# The 1.4 abstract must equal 1.0's byte for byte, as every later release's does.
eco4-lef-equal:
	@$(MAKE) --no-print-directory eco1-lef-equal LEF_ECO=$(ECO4_HANDOFF_DIR)/$(DESIGN).lef ECO_CHECKS_DIR=$(ECO4_CHECKS_DIR) \
	  LEF_CHECK=eco4-lef-equal

# Clock trees and Gray buses of 1.4 within 0.1 ps of 1.3's.
ECO4_MOVE_LIMIT := 0.1
eco4-compare:
	@mkdir -p $(ECO4_CHECKS_DIR)
	@status=0; \
	for check in clock-tree gray; do \
	  echo "== $$check, 1.4 against 1.3"; \
	  python3 scripts/compare_checks.py $(ECO3_CHECKS_DIR)/$$check.txt $(ECO4_CHECKS_DIR)/$$check.txt \
	    --limit $(ECO4_MOVE_LIMIT) || status=1; \
	done > $(ECO4_CHECKS_DIR)/compare.txt 2>&1; \
	if [ $$status = 0 ]; then echo "eco4-compare: PASS"; else echo "eco4-compare: FAIL"; fi >> $(ECO4_CHECKS_DIR)/compare.txt; \
	cat $(ECO4_CHECKS_DIR)/compare.txt; exit $$status

release-eco4: eco4-src
	$(ECO4_SIGNOFF) --release -j 8 --out $(SIGNOFF_DIR)/release_$(ECO4_NAME)

# The worst setup and hold paths through each of the fix's nets, on 1.3 and on 1.4, at SS and FF
# in both modes, with each release's sign-off parasitics: the slacks before and after. A
# measurement after the sign-off of both, not a check.
# the plan's nets but the tie nets, which are constant
ECO4_PATH_NETS = $(shell cut -f 1 flow/eco4/nets.tsv | grep -E '^[A-Za-z_]' | grep -v '^spare_')
eco4-paths:
	@mkdir -p $(ECO4_CHECKS_DIR)/paths
	@for release in $(ECO3_NAME) $(ECO4_NAME); do \
	  for mode in func shift; do \
	    for corner in ss ff; do \
	      CORNER=$$corner MODE=$$mode DB=build/$$release/final/$(DESIGN).odb NETS="$(ECO4_PATH_NETS)" \
	        SPEF=$(SIGNOFF_DIR)/$(DESIGN)_$$release/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	        OUT=$(ECO4_CHECKS_DIR)/paths/$$release.$$mode.$$corner.tsv STAGE_DIR=$(ECO4_CHECKS_DIR)/paths \
	        $(OPENROAD) -threads 2 flow/eco4/paths.tcl > $(ECO4_CHECKS_DIR)/paths/$$release.$$mode.$$corner.log 2>&1 & \
	    done; \
	    wait; \
	  done; \
	done
	@python3 flow/eco4/paths.py $(ECO4_CHECKS_DIR)/paths | tee $(ECO4_CHECKS_DIR)/paths.txt

# Which register the core_clk port budgets count from in the 1.3 and 1.4 sign-off sessions (func,
# SS), how far the clock latencies moved between them, and which clock-tree nets changed
# capacitance, as make eco3-clock-reference does for 1.2 and 1.3. A measurement after the
# sign-off of both, not a check.
.PHONY: eco4-clock-reference
eco4-clock-reference:
	$(call clock_reference,$(ECO3_NAME),$(ECO4_NAME),$(ECO4_CHECKS_DIR))
