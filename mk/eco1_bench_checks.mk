# Release 1.1 checkers of the top-level testbench, each run against its bad input in the patched copy

ECO_SRC ?= build/eco1/src
FILELIST ?= rtl/files.f
ECO1_CHECKS_DIR ?= build/eco1_bench_checks

.PHONY: test-eco1-checkers

# $(1) sed script in tests/cases, $(2) file of the patched RTL that it edits, $(3) bench run, $(4)
# words that the run's BENCH FAIL line must hold. The bench and cases are the patched copy's own,
# so the run starts in that copy and every other path is absolute.
define eco1_checker
	@rm -rf $(ECO1_CHECKS_DIR)/$(1) && mkdir -p $(ECO1_CHECKS_DIR)/$(1) && cp -r $(ECO_SRC)/rtl $(ECO1_CHECKS_DIR)/$(1)/rtl
	@sed -f tests/cases/$(1).sed $(ECO_SRC)/rtl/$(2).sv > $(ECO1_CHECKS_DIR)/$(1)/rtl/$(2).sv
	@if cmp -s $(ECO_SRC)/rtl/$(2).sv $(ECO1_CHECKS_DIR)/$(1)/rtl/$(2).sv; then \
	  echo "$(1): the script changed nothing in $(ECO_SRC)/rtl/$(2).sv"; exit 1; fi
	@sed 's|^rtl/|$(CURDIR)/$(ECO1_CHECKS_DIR)/$(1)/rtl/|' $(FILELIST) > $(ECO1_CHECKS_DIR)/$(1)/files.f
	@if RTL_FILES="-f $(CURDIR)/$(ECO1_CHECKS_DIR)/$(1)/files.f $(addprefix $(CURDIR)/,$(wildcard macros/*.v tb/models/*.v))" \
	    BUILD=$(CURDIR)/$(ECO1_CHECKS_DIR)/$(1)/bench $(ECO_SRC)/tb/run_bench.sh $(3) > $(ECO1_CHECKS_DIR)/$(1).log 2>&1; then \
	  echo "$(1): $(3) passed its bad input"; exit 1; \
	fi
	@grep -m 1 'BENCH FAIL' $(ECO1_CHECKS_DIR)/$(1)/bench/$(3),*.log | grep -q '$(4)' || \
	  { echo "$(1): $(3) failed, but not with '$(4)'"; tail -n 3 $(ECO1_CHECKS_DIR)/$(1).log; exit 1; }
	@grep -m 1 -o 'BENCH FAIL.*' $(ECO1_CHECKS_DIR)/$(1)/bench/$(3),*.log | cut -c 1-240
	@echo "$(1): rejected its bad input, as expected"
endef

test-eco1-checkers: eco1-src
	$(call eco1_checker,eco1_id_one,ahb_regs,workload,ID after reset)
	$(call eco1_checker,eco1_waiting_not_absorbing,ahb_regs,config,CNTCLR writes \([2-9]\|[12][0-9]\) cycles apart)
	$(call eco1_checker,eco1_flip_cycle_write,ahb_regs,config,CNTCLR writes 1 cycles apart)
	$(call eco1_checker,eco1_loss_in_clear_cycle,core_ctrl,lockloss,fell on different sides of the clear)
	$(call eco1_checker,eco1_truncs_not_cleared,report,backpressure,REPORT_TRUNCS after a CNTCLR)
	$(call eco1_checker,eco1_resync_clears,core_csr,ahb_reset,expected since the last CNTCLR)
