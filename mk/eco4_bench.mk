# Release 1.4 testbench: its CLEAR sequences against the function of release 1.3, on the RTL and
# on the netlists, and the checkers that must reject edits of the lines that the 1.4 RTL patch
# changes. Release 1.3 keeps the function of release 1.1, so its RTL is the 1.1 patched copy.

ECO4_BENCH_CHECKS_DIR ?= build/signoff/eco4_bench_checks
ECO4_ON_1_3_RTL_DIR ?= build/signoff/eco4_on_1_3_rtl
ECO4_ON_1_3_JSON := $(ECO4_DIR)/design_on_1_3.json
ECO4_ON_1_3_SIGNOFF := signoff run signoff/$(DESIGN)_eco4_on_1_3.toml
ECO4_BENCH_RUNS := workload saturate skew backpressure strobes lockloss lane_reset core_reset ahb_reset all_resets \
  single_path config
ECO4_CLEAR_RUNS := config core_reset ahb_reset
ECO4_CLEAR_FAILURE := history not cleared after CLEAR writes

.PHONY: eco4-bench eco4-bench-on-1-3-rtl eco4-bench-on-1-3 test-eco4-checkers

# every run of the 1.4 bench on the 1.4 RTL
eco4-bench: eco4-src
	@mkdir -p $(ECO4_BENCH_CHECKS_DIR)
	@sed 's|^rtl/|$(CURDIR)/$(ECO4_SRC)/rtl/|' $(FILELIST) > $(ECO4_BENCH_CHECKS_DIR)/eco4.f
	RTL_FILES="-f $(CURDIR)/$(ECO4_BENCH_CHECKS_DIR)/eco4.f $(addprefix $(CURDIR)/,$(wildcard macros/*.v tb/models/*.v))" \
	  BUILD=$(CURDIR)/$(ECO4_BENCH_CHECKS_DIR)/eco4 $(ECO4_SRC)/tb/run_bench.sh

# The 1.4 bench on the RTL of release 1.3. Its ID reads release 2, so the runs expect that
# (+id_release=2) and go on to the CLEAR sequences. The runs that hold them must fail there,
# with the history not cleared, and the other nine must pass.
eco4-bench-on-1-3-rtl: eco1-src eco4-src
	@rm -rf $(ECO4_ON_1_3_RTL_DIR) && mkdir -p $(ECO4_ON_1_3_RTL_DIR)
	@sed 's|^rtl/|$(CURDIR)/$(ECO_SRC)/rtl/|' $(FILELIST) > $(ECO4_ON_1_3_RTL_DIR)/files.f
	@RTL_FILES="-f $(CURDIR)/$(ECO4_ON_1_3_RTL_DIR)/files.f $(addprefix $(CURDIR)/,$(wildcard macros/*.v tb/models/*.v))" \
	  BUILD=$(CURDIR)/$(ECO4_ON_1_3_RTL_DIR)/bench BENCH_ARGS=+id_release=2 $(ECO4_SRC)/tb/run_bench.sh \
	  > $(ECO4_ON_1_3_RTL_DIR)/bench.log 2>&1 || true
	@cat $(ECO4_ON_1_3_RTL_DIR)/bench.log | cut -c 1-240
	@status=0; \
	for run in $(ECO4_BENCH_RUNS); do \
	  log=$$(ls $(ECO4_ON_1_3_RTL_DIR)/bench/$$run,*.log 2>/dev/null); \
	  if [ -z "$$log" ]; then echo "eco4-bench-on-1-3-rtl: no log of $$run"; status=1; continue; fi; \
	  case " $(ECO4_CLEAR_RUNS) " in \
	    *" $$run "*) grep -m 1 'BENCH FAIL' $$log | grep -q '$(ECO4_CLEAR_FAILURE)' || \
	                   { echo "eco4-bench-on-1-3-rtl: $$run did not fail with '$(ECO4_CLEAR_FAILURE)'"; status=1; } ;; \
	    *) grep -q 'BENCH FAIL' $$log && { echo "eco4-bench-on-1-3-rtl: $$run failed"; status=1; } ;; \
	  esac; \
	done; \
	[ $$status -eq 0 ] && echo "eco4-bench-on-1-3-rtl: $(ECO4_CLEAR_RUNS) fail on their CLEAR sequences, the other runs pass, as expected"; \
	exit $$status

# The 1.4 bench, model and cases with the RTL of release 1.1, for sign-off's gate simulation of
# the 1.3 netlists
$(ECO4_ON_1_3_JSON): design.json $(ECO_SRC)/applied $(ECO4_SRC)/applied
	@python3 -c 'import json, sys; \
	  d = json.load(open("design.json")); rtl, bench = sys.argv[1], sys.argv[2]; \
	  d["files"] = [rtl + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [bench + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [bench + "/" + f for f in d["bench"]["inc"]]; \
	  d["bench"]["data"] = [bench + "/" + f for f in d["bench"]["data"]]; \
	  d["bench"]["plusargs"] = [p + " +id_release=2" for p in d["bench"]["plusargs"]]; \
	  d["model"] = bench + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=1)' $(ECO_SRC) $(ECO4_SRC) $@

# The 1.4 bench on the synthesized netlist of release 1.1 and the final netlist of release 1.3,
# in sign-off's gate simulation. The sign-off run must fail, and only on the runs that hold the
# CLEAR sequences, each from every start with the history not cleared.
eco4-bench-on-1-3: eco1-synth eco4-src $(ECO4_ON_1_3_JSON)
	@mkdir -p $(SIGNOFF_DIR)
	@echo "eco4-bench-on-1-3: log in $(SIGNOFF_DIR)/eco4_on_1_3.log"
	@if $(ECO4_ON_1_3_SIGNOFF) --only gatesim -j 4 --out $(SIGNOFF_DIR)/eco4_on_1_3 > $(SIGNOFF_DIR)/eco4_on_1_3.log 2>&1; then \
	  echo "eco4-bench-on-1-3: the 1.4 bench passed on the 1.3 netlists"; exit 1; fi
	@tail -n 1 $(SIGNOFF_DIR)/eco4_on_1_3.log
	@status=0; \
	for netlist in synth final; do \
	  for run in $(ECO4_BENCH_RUNS); do \
	    logs=$$(ls $(SIGNOFF_DIR)/eco4_on_1_3/gatesim/$$netlist/run.test=$$run,*.log 2>/dev/null); \
	    if [ $$(echo $$logs | wc -w) -ne 4 ]; then echo "eco4-bench-on-1-3: $$netlist $$run has no log for each start"; status=1; continue; fi; \
	    for log in $$logs; do \
	      case " $(ECO4_CLEAR_RUNS) " in \
	        *" $$run "*) grep -m 1 'BENCH FAIL' $$log | grep -q '$(ECO4_CLEAR_FAILURE)' || \
	                       { echo "eco4-bench-on-1-3: $$log does not fail with '$(ECO4_CLEAR_FAILURE)'"; status=1; } ;; \
	        *) { grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; } || \
	             { echo "eco4-bench-on-1-3: $$log does not pass"; status=1; } ;; \
	      esac; \
	    done; \
	  done; \
	done; \
	for run in $(ECO4_CLEAR_RUNS); do \
	  grep -h -m 1 -o 'BENCH FAIL.*' $(SIGNOFF_DIR)/eco4_on_1_3/gatesim/final/run.test=$$run,*.seed1.log | cut -c 1-240; \
	done; \
	[ $$status -eq 0 ] && echo "eco4-bench-on-1-3: $(ECO4_CLEAR_RUNS) fail on both netlists from every start with the history not cleared, the other runs pass, as expected"; \
	exit $$status

# $(1) sed script in tests/cases, $(2) file of the 1.4 patched RTL that it edits, $(3) bench run,
# $(4) words that the run's BENCH FAIL line must hold. The bench and cases are the 1.4 copy's.
define eco4_checker
	@rm -rf $(ECO4_BENCH_CHECKS_DIR)/$(1) && mkdir -p $(ECO4_BENCH_CHECKS_DIR)/$(1) && cp -r $(ECO4_SRC)/rtl $(ECO4_BENCH_CHECKS_DIR)/$(1)/rtl
	@sed -f tests/cases/$(1).sed $(ECO4_SRC)/rtl/$(2).sv > $(ECO4_BENCH_CHECKS_DIR)/$(1)/rtl/$(2).sv
	@if cmp -s $(ECO4_SRC)/rtl/$(2).sv $(ECO4_BENCH_CHECKS_DIR)/$(1)/rtl/$(2).sv; then \
	  echo "$(1): the script changed nothing in $(ECO4_SRC)/rtl/$(2).sv"; exit 1; fi
	@sed 's|^rtl/|$(CURDIR)/$(ECO4_BENCH_CHECKS_DIR)/$(1)/rtl/|' $(FILELIST) > $(ECO4_BENCH_CHECKS_DIR)/$(1)/files.f
	@if RTL_FILES="-f $(CURDIR)/$(ECO4_BENCH_CHECKS_DIR)/$(1)/files.f $(addprefix $(CURDIR)/,$(wildcard macros/*.v tb/models/*.v))" \
	    BUILD=$(CURDIR)/$(ECO4_BENCH_CHECKS_DIR)/$(1)/bench $(ECO4_SRC)/tb/run_bench.sh $(3) > $(ECO4_BENCH_CHECKS_DIR)/$(1).log 2>&1; then \
	  echo "$(1): $(3) passed its bad input"; exit 1; \
	fi
	@grep -m 1 'BENCH FAIL' $(ECO4_BENCH_CHECKS_DIR)/$(1)/bench/$(3),*.log | grep -q '$(4)' || \
	  { echo "$(1): $(3) failed, but not with '$(4)'"; tail -n 3 $(ECO4_BENCH_CHECKS_DIR)/$(1).log; exit 1; }
	@grep -m 1 -o 'BENCH FAIL.*' $(ECO4_BENCH_CHECKS_DIR)/$(1)/bench/$(3),*.log | cut -c 1-240
	@echo "$(1): rejected its bad input, as expected"
endef

# eco4_next_without_reset.sed is left out: clear_next is read only when the core is out of
# reset, and a proof shows the edit changes no output (runs/r22_mutants.txt).
test-eco4-checkers: eco4-src
	$(call eco4_checker,eco4_id_two,ahb_regs,workload,ID after reset)
	$(call eco4_checker,eco4_toggle_flips_itself,ahb_regs,config,history not cleared after CLEAR writes [0-9]* cycles apart behind a)
	$(call eco4_checker,eco4_toggle_not_inverted,ahb_regs,config,history not cleared after the CLEAR write on line)
	$(call eco4_checker,eco4_next_without_start,core_ctrl,config,history not cleared at subfield [0-9]* after a CTRL write with CLEAR and CIR)
	$(call eco4_checker,eco4_next_from_config,core_ctrl,config,history not cleared after CLEAR writes [0-9]* cycles apart)
	$(call eco4_checker,eco4_csr_flips_itself,core_csr,config,history not cleared after CLEAR writes [0-9]* cycles apart)
	$(call eco4_checker,eco4_next_port_low,tumen_btp,config,history not cleared after the CLEAR write on line)
