# Release 1.1: the counter-clear ECO on the 1.0 database
#
# The 1.0 RTL, bench and model stay as they are. make copies them to build/eco1/src and applies
# the patches in eco/ there; the patched RTL is synthesized with the unchanged flow/synth.tcl,
# and flow/eco1/run.sh carries the changed logic into the 1.0 final database.

ECO_NAME := eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)_*.patch))
ECO_COPIED := rtl tb model tests/cases
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null)
ECO_FILELIST := $(ECO_DIR)/files.f
ECO_RTL := $(addprefix $(ECO_SRC)/,$(rtl_sources))
ECO_SCRIPTS := $(wildcard flow/eco1/*)
ECO_CHECKS_DIR := build/checks_$(ECO_NAME)
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF := $(addprefix $(ECO_HANDOFF_DIR)/$(DESIGN),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)

.PHONY: eco1-src eco1-synth eco1 eco1-final eco1-gds eco1-handoff eco1-function eco1-own-checks eco1-frozen eco1-lef-equal test-eco1-lef-equal

eco1-src: $(ECO_SRC)/applied $(ECO_FILELIST) $(ECO_DIR)/design.json
eco1-synth: $(ECO_DIR)/synth/$(DESIGN).v
eco1: $(ECO_DIR)/14_eco.odb
eco1-final: $(ECO_DIR)/final/$(DESIGN).odb
eco1-gds: $(ECO_DIR)/final/$(DESIGN).gds

# patched copy: rtl, bench, model and cases, with every patch of eco/ applied in order
$(ECO_SRC)/applied: $(call stamp,$(ECO_PATCHES) $(ECO_COPIED_FILES))
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@touch $@

$(ECO_RTL): $(ECO_SRC)/applied ;

$(ECO_FILELIST): $(FILELIST) $(ECO_SRC)/applied
	@sed 's|^rtl/|$(ECO_SRC)/rtl/|' $< > $@

# the sign-off design file of the patched copy: its RTL, bench and cases
$(ECO_DIR)/design.json: design.json $(ECO_SRC)/applied
	@python3 -c 'import json, sys; \
	  d = json.load(open("design.json")); src = sys.argv[1]; \
	  d["files"] = [src + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [src + "/" + f for f in d["bench"]["inc"]]; \
	  d["bench"]["data"] = [src + "/" + f for f in d["bench"]["data"]]; \
	  d["model"] = src + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(ECO_SRC) $@

# synthesis of the patched RTL, the netlist that the ECO copies its changed logic from
# The file list is remade whenever the copy is (new test cases too), so its content counts, not its date.
$(ECO_DIR)/synth/$(DESIGN).v: $(call stamp,$(ECO_RTL) $(ECO_FILELIST) flow/synth.tcl flow/settings.tcl)
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco1 synth: log in $(ECO_DIR)/logs/synth.log"
	@STAGE_DIR=$(ECO_DIR) FILELIST=$(ECO_FILELIST) NUM_PATHS=$(NUM_PATHS) \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1 || \
	  { grep -iE 'error' $(ECO_DIR)/logs/synth.log | tail -n 20; exit 1; }
	@grep -E 'cells$$|Chip area' $(ECO_DIR)/synth/stat.txt

# the ECO on the 1.0 final database: patch, place, route, timing rounds
$(ECO_DIR)/14_eco.odb: $(call stamp,$(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_DIR)/synth/$(DESIGN).v \
    $(FLOW_DIR)/scan_chains.txt $(ECO_DIR)/synth/$(DESIGN).v $(ECO_SCRIPTS) flow/extract.tcl $(flow_common) $(func_sdc) $(shift_sdc))
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco1: logs in $(ECO_DIR)/logs"
	@STAGE_DIR=$(ECO_DIR) START_DIR=$(FLOW_DIR) flow/eco1/run.sh

# The 1.0 rules serve the ECO's folder when the own checks run with FLOW_DIR set to it.
ifneq ($(FLOW_DIR),$(ECO_DIR))

# fill, final database and report with the unchanged 1.0 stage script
$(ECO_DIR)/final/$(DESIGN).odb: $(call stamp,$(ECO_DIR)/14_eco.odb flow/final.tcl $(flow_common) $(func_sdc))
	$(call stage_in,$(ECO_DIR),final,$(OPENROAD))
	@cat $(ECO_DIR)/final_report.txt

$(ECO_DIR)/final/$(DESIGN).gds: $(ECO_DIR)/final/$(DESIGN).odb
	$(call write_gds,$(ECO_DIR))

# hand-off views of 1.1
eco1-handoff: $(ECO_HANDOFF)
	@ls -l $(ECO_HANDOFF_DIR)

$(ECO_HANDOFF_DIR)/$(DESIGN).gds $(ECO_HANDOFF_DIR)/$(DESIGN).v: $(ECO_HANDOFF_DIR)/$(DESIGN)%: $(ECO_DIR)/final/$(DESIGN)%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/$(DESIGN)_%.lib $(ECO_HANDOFF_DIR)/$(DESIGN)_%.spef: $(ECO_DIR)/final/$(DESIGN).odb flow/views.tcl $(flow_common) $(func_sdc)
	$(call view_in,$(ECO_DIR),$*)

$(ECO_HANDOFF_DIR)/$(DESIGN).lef: $(ECO_HANDOFF_DIR)/$(DESIGN)_ss.lib

$(ECO_HANDOFF_DIR)/$(DESIGN)_%.sdc: $(ECO_DIR)/final/$(DESIGN).odb flow/views.tcl $(flow_common) $(func_sdc) $(shift_sdc)
	$(call view_in,$(ECO_DIR),$*)

endif

# sign-off's function groups on the patched copy
ECO_SIGNOFF := signoff run signoff/$(DESIGN)_$(ECO_NAME).toml
eco1-function: eco1-src
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_DIR)/$(ECO_NAME)_function

# the own checks on the ECO database, with the patched RTL and the new chain lengths
eco1-own-checks:
	@status=0; \
	STAGE_DIR=$(ECO_DIR) $(MAKE) --no-print-directory own-checks FLOW_DIR=$(ECO_DIR) \
	  CHECKS_DIR=$(ECO_CHECKS_DIR) FILELIST=$(ECO_FILELIST) DB=$(ECO_DIR)/final/$(DESIGN).odb \
	  START_DB=$(FLOW_DIR)/5_global_place.odb || status=1; \
	$(MAKE) --no-print-directory eco1-lef-equal || status=1; \
	exit $$status

# the [frozen] exceptions of the ECO's sign-off, written again from an ECO run (committed)
eco1-frozen: $(ECO_DIR)/14_eco.odb
	python3 flow/eco1/frozen_except.py $(ECO_DIR) signoff/$(DESIGN)_$(ECO_NAME)_frozen.toml

# The 1.1 abstract must equal 1.0's, which chip integration already placed: same outline, pins
# and obstructions, so the files must be the same byte for byte.
LEF_START ?= $(FLOW_DIR)/handoff/$(DESIGN).lef
LEF_ECO ?= $(ECO_HANDOFF_DIR)/$(DESIGN).lef
LEF_CHECK ?= eco1-lef-equal
eco1-lef-equal:
	@mkdir -p $(ECO_CHECKS_DIR)
	@set -o pipefail; if cmp $(LEF_START) $(LEF_ECO); then \
	  echo "$(LEF_CHECK): PASS, $(LEF_ECO) equals $(LEF_START)"; \
	else \
	  echo "$(LEF_CHECK): FAIL, $(LEF_ECO) differs from $(LEF_START)"; exit 1; \
	fi 2>&1 | tee $(ECO_CHECKS_DIR)/lef-equal.txt

# the comparison must reject a 1.1 LEF with one pin moved (tests/cases/lef_pin_moved.sed)
test-eco1-lef-equal:
	@mkdir -p $(ECO_CHECKS_DIR)
	@sed -f tests/cases/lef_pin_moved.sed $(LEF_ECO) > $(ECO_CHECKS_DIR)/lef_pin_moved.lef
	@if $(MAKE) --no-print-directory eco1-lef-equal LEF_ECO=$(ECO_CHECKS_DIR)/lef_pin_moved.lef > $(ECO_CHECKS_DIR)/lef_pin_moved.log 2>&1; then \
	  echo "eco1-lef-equal passed its bad input"; exit 1; \
	fi
	@grep FAIL $(ECO_CHECKS_DIR)/lef_pin_moved.log; echo "eco1-lef-equal: rejected its bad input, as expected"
