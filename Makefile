# Tumen-BTP

SHELL := /bin/bash
DESIGN := tumen_btp

.PHONY: all
all: flow

# ---------------------------------------------------------------------------
# Flow: synthesis through placement and its report
#
# Every stage writes a checkpoint under build/tumen_btp. A stage reruns when the
# content of one of its inputs changes: rules depend on content stamps
# (build/hash/<file>.md5), which are rewritten only when a file's hash changes.
# ---------------------------------------------------------------------------

FILELIST ?= rtl/files.f
# empty: the RTL's default
NUM_PATHS ?=
FLOW_DIR := build/$(DESIGN)
HASH_DIR := build/hash
export FLOW_HOME ?= /opt/orfs/flow
# yosys-abc writes its scratch files there
export TMPDIR := /tmp
# the report draws the layout without a display
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -no_init -exit

stamp = $(addprefix $(HASH_DIR)/,$(addsuffix .md5,$(1)))
rtl_sources = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*[-+]/d' $(FILELIST) 2>/dev/null)
flow_common := flow/settings.tcl flow/common.tcl
func_sdc := constraints/func.sdc constraints/common.sdc
shift_sdc := constraints/shift.sdc constraints/common.sdc

# run a stage script with its log in build/tumen_btp/logs
define stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): log in $(FLOW_DIR)/logs/$(1).log"
	@STAGE_DIR=$(FLOW_DIR) $(2) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || \
	  { grep -E 'FAIL|ERROR|Error' $(FLOW_DIR)/logs/$(1).log | tail -n 20; exit 1; }
endef

.PHONY: flow synth floorplan pdn scan place_global place_detail repair report ci check-sdc check-floorplan test-check-floorplan clean-flow
flow: report
synth: $(FLOW_DIR)/synth/$(DESIGN).v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place_global: $(FLOW_DIR)/5_global_place.odb
place_detail: $(FLOW_DIR)/6_detail_place.odb
repair: $(FLOW_DIR)/7_repair.odb
report: $(FLOW_DIR)/8_report.odb

# the continuous-integration part: through global placement, with its checks
ci: place_global check-sdc check-floorplan

$(HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

# synthesis parameters as a file that changes only with their values
$(FLOW_DIR)/synth/parameters: FORCE
	@mkdir -p $(@D)
	@echo "FILELIST=$(FILELIST) NUM_PATHS=$(NUM_PATHS)" | cmp -s - $@ 2>/dev/null || \
	  echo "FILELIST=$(FILELIST) NUM_PATHS=$(NUM_PATHS)" > $@

$(FLOW_DIR)/synth/$(DESIGN).v: $(call stamp,$(FILELIST) $(rtl_sources) flow/synth.tcl flow/settings.tcl) $(FLOW_DIR)/synth/parameters
	@mkdir -p $(FLOW_DIR)/logs
	@echo "synth: log in $(FLOW_DIR)/logs/synth.log"
	@STAGE_DIR=$(FLOW_DIR) FILELIST=$(FILELIST) NUM_PATHS=$(NUM_PATHS) \
	  $(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/logs/synth.log 2>&1 || \
	  { grep -iE 'error' $(FLOW_DIR)/logs/synth.log | tail -n 20; exit 1; }
	@grep -E 'cells$$|Chip area' $(FLOW_DIR)/synth/stat.txt

$(FLOW_DIR)/2_floorplan.odb: $(call stamp,$(FLOW_DIR)/synth/$(DESIGN).v flow/floorplan.tcl $(flow_common) $(func_sdc))
	$(call stage,floorplan,$(OPENROAD))

$(FLOW_DIR)/3_pdn.odb: $(call stamp,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(flow_common))
	$(call stage,pdn,$(OPENROAD))

$(FLOW_DIR)/4_scan.odb: $(call stamp,$(FLOW_DIR)/3_pdn.odb flow/scan.tcl $(flow_common))
	$(call stage,scan,$(OPENROAD))

$(FLOW_DIR)/5_global_place.odb: $(call stamp,$(FLOW_DIR)/4_scan.odb flow/place_global.tcl $(flow_common) $(func_sdc))
	$(call stage,place_global,$(OPENROAD))

$(FLOW_DIR)/6_detail_place.odb: $(call stamp,$(FLOW_DIR)/5_global_place.odb flow/place_detail.tcl $(flow_common))
	$(call stage,place_detail,$(OPENROAD))

$(FLOW_DIR)/7_repair.odb: $(call stamp,$(FLOW_DIR)/6_detail_place.odb flow/repair.tcl $(flow_common) $(func_sdc))
	$(call stage,repair,$(OPENROAD))

$(FLOW_DIR)/8_report.odb: $(call stamp,$(FLOW_DIR)/7_repair.odb flow/report.tcl $(flow_common) $(func_sdc))
	$(call stage,report,$(OPENROAD))
	@cat $(FLOW_DIR)/report.txt
	@grep -H 'stage time' $(FLOW_DIR)/logs/*.log | sed 's|.*/||'

# shift-mode constraints on the scan netlist: every query matches, every endpoint is timed
check-sdc: $(FLOW_DIR)/shift_sdc.ok
$(FLOW_DIR)/shift_sdc.ok: $(call stamp,$(FLOW_DIR)/4_scan.odb flow/check_sdc.tcl $(flow_common) $(shift_sdc))
	$(call stage,check_sdc,MODE=shift $(OPENROAD))
	@touch $@

check-floorplan: $(FLOW_DIR)/5_global_place.odb
	DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# the check must reject a misplaced floorplan (tests/cases/misplaced_floorplan.tcl)
test-check-floorplan: $(FLOW_DIR)/5_global_place.odb
	@mkdir -p build/tests
	IN=$< OUT=build/tests/misplaced_floorplan.odb $(OPENROAD) tests/cases/misplaced_floorplan.tcl
	@if DB=build/tests/misplaced_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > build/tests/misplaced_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a misplaced floorplan"; exit 1; \
	else \
	  grep FAIL build/tests/misplaced_floorplan.log; echo "check_floorplan rejected the misplaced floorplan, as expected"; \
	fi

clean-flow:
	rm -rf $(FLOW_DIR) $(HASH_DIR)

.PHONY: FORCE
FORCE:
