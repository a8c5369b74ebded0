# Reset-step checkers of the top-level testbench, each run against its bad input

FILELIST ?= rtl/files.f
BENCH_CHECKS_DIR ?= build/bench_checks

.PHONY: test-reset-checkers

# $(1) sed script in tests/cases, $(2) RTL file it edits, $(3) bench run, $(4) words that the
# run's BENCH FAIL line must hold. The edited RTL is built with the testbench in a folder of its own.
define reset_checker
	@rm -rf $(BENCH_CHECKS_DIR)/$(1) && mkdir -p $(BENCH_CHECKS_DIR)/$(1) && cp -r rtl $(BENCH_CHECKS_DIR)/$(1)/rtl
	@sed -f tests/cases/$(1).sed rtl/$(2).sv > $(BENCH_CHECKS_DIR)/$(1)/rtl/$(2).sv
	@if cmp -s rtl/$(2).sv $(BENCH_CHECKS_DIR)/$(1)/rtl/$(2).sv; then echo "$(1): the script changed nothing in rtl/$(2).sv"; exit 1; fi
	@sed 's|^rtl/|$(BENCH_CHECKS_DIR)/$(1)/rtl/|' $(FILELIST) > $(BENCH_CHECKS_DIR)/$(1)/files.f
	@if RTL_FILES="-f $(BENCH_CHECKS_DIR)/$(1)/files.f $(wildcard macros/*.v tb/models/*.v)" \
	    BUILD=$(BENCH_CHECKS_DIR)/$(1)/bench tb/run_bench.sh $(3) > $(BENCH_CHECKS_DIR)/$(1).log 2>&1; then \
	  echo "$(1): $(3) passed its bad input"; exit 1; \
	fi
	@grep -m 1 'BENCH FAIL' $(BENCH_CHECKS_DIR)/$(1)/bench/$(3),*.log | grep -q '$(4)' || \
	  { echo "$(1): $(3) failed, but not with '$(4)'"; tail -n 3 $(BENCH_CHECKS_DIR)/$(1).log; exit 1; }
	@grep -m 1 -o 'BENCH FAIL.*' $(BENCH_CHECKS_DIR)/$(1)/bench/$(3),*.log | cut -c 1-240
	@echo "$(1): rejected its bad input, as expected"
endef

test-reset-checkers:
	$(call reset_checker,steps_partial_config,core_csr,core_reset,the subfield after the core reset)
	$(call reset_checker,steps_stuck_deskew,deskew,core_reset,no hang after the core reset)
	$(call reset_checker,steps_losses_kept,core_ctrl,core_reset,ALIGN_LOSSES before step)
	$(call reset_checker,steps_fold_kept,ahb_regs,ahb_reset,FOLD after the AHB reset)
	$(call reset_checker,steps_status_late,ahb_regs,ahb_reset,SUBFIELDS read 3 hclk cycles after the AHB reset)
