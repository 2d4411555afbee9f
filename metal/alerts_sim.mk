# Drop alert testbench of the metal-only revision

.PHONY: alerts-sim alerts-sim-netlist alerts-sim-case

ALERTS_TOP := alerts_tb
ALERTS_BENCH := tb/alerts_tb.sv
ALERTS_LOGS := $(METAL_BUILD)/alerts_sim
ALERTS_NETLIST ?= $(METAL_NETLIST)
ALERTS_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ALERTS_CELLS := $(ALERTS_CELL_DIR)/primitives.v $(ALERTS_CELL_DIR)/sky130_fd_sc_hd.v

# The bench's runs, one word each. This list is the only copy: the sign-off
# configuration's [[extra_bench]] entry for tb/alerts_tb.sv must repeat it as
# its plusargs.
ALERTS_PLUSARGS := +test=rules +test=latency

# Run every entry and judge its log: log folder, sources
# A run passes with a zero exit, the bench's pass line and no fail line.
define alerts_runs
	@mkdir -p $(1)
	@failed=0; \
	for run in $(ALERTS_PLUSARGS); do \
	  name=$$(echo "$$run" | tr -d '+'); \
	  log=$(1)/$$name.log; \
	  echo "$@: $$name"; \
	  if $(call SIM,$(ALERTS_TOP),$(2) $$run +period_ns=$(PERIOD)) > $$log 2>&1 \
	     && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$@: $$name passed"; \
	  else \
	    tail -20 $$log; echo "$@: $$name FAILED, log in $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

alerts-sim: $(METAL_RTL_DIR)/.applied
	$(call alerts_runs,$(ALERTS_LOGS),$(METAL_RTL) $(MODELS) $(ALERTS_BENCH))

# The kit's cell models replace tb/cells in a netlist, whose clock gates are
# kit cells already.
alerts-sim-netlist: $(ALERTS_NETLIST)
	@for file in $(ALERTS_CELLS); do \
	  test -f $$file || { echo "$@: no cell model $$file"; exit 1; }; \
	done
	$(call alerts_runs,$(ALERTS_LOGS)/netlist,-DFUNCTIONAL -DUNIT_DELAY= $(ALERTS_CELLS) $(wildcard tb/macros/*.v) $(ALERTS_NETLIST) $(ALERTS_BENCH))

# The latency run must fail on a copy with a third synchronizer flop in pclk.
# DROPPED is then set one pclk cycle late, so the clearing write one cycle
# after the drop meets the set and loses to it. A run that stops early, or
# fails on the bench's own placement, does not count as the expected failure.
ALERTS_CASE := tests/cases/alerts_sync_third_flop.patch
ALERTS_CASE_RUN := +test=latency
ALERTS_CASE_DIR := $(METAL_BUILD)/alerts_case
ALERTS_CASE_RTL := $(patsubst $(METAL_RTL_DIR)/%,$(ALERTS_CASE_DIR)/rtl/%,$(METAL_RTL))

alerts-sim-case: $(METAL_RTL_DIR)/.applied
	@echo "$@: $(ALERTS_CASE) on $(METAL_RTL_DIR)"
	@rm -rf $(ALERTS_CASE_DIR) && mkdir -p $(ALERTS_CASE_DIR)
	@cp -r $(METAL_RTL_DIR) $(ALERTS_CASE_DIR)/rtl
	@patch -s -p2 -d $(ALERTS_CASE_DIR)/rtl < $(ALERTS_CASE)
	@log=$(ALERTS_CASE_DIR)/latency.log; \
	$(call SIM,$(ALERTS_TOP),$(ALERTS_CASE_RTL) $(MODELS) $(ALERTS_BENCH) $(ALERTS_CASE_RUN) +period_ns=$(PERIOD)) > $$log 2>&1 \
	  || { tail -20 $$log; echo "$@: the simulator stopped, log in $$log"; exit 1; }; \
	if grep -q '^BENCH PASS' $$log; then echo "$@: the bench passed $(ALERTS_CASE), log in $$log"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL' $$log || grep -q 'FAIL: .*\(bench:\|watchdog\)' $$log; then \
	  tail -20 $$log; echo "$@: the run did not end in a failing case, log in $$log"; exit 1; \
	fi; \
	grep 'summary: .*FAILED' $$log || { echo "$@: no case failed, log in $$log"; exit 1; }
	@echo "$@: failed as it should"
