# Macro clock edges of the low-power revision

.PHONY: lowpower-edges lowpower-edges-netlist lowpower-edges-case lowpower-gate-test-enable \
        lowpower-gate-test-enable-case lowpower-alerts-case

LOWPOWER_EDGES = $(LOWPOWER_BUILD)/edges
LOWPOWER_EDGES_NETLIST ?= $(LOWPOWER_BUILD)/6_final.v
LOWPOWER_EDGES_CASES := tests/cases/edges_gate_open.rule tests/cases/edges_tied_port_clocked.rule \
                        tests/cases/edges_tied_port_unclocked.rule
EDGES_CHECK = SIM_COMMAND='$(call SIM,$(BENCH_TOP),)' scripts/macro_clock_edges.py --design $(LOWPOWER_DESIGN) --spec doc/plan.rst

# Workload on the revision's RTL against the plan's table
lowpower-edges: $(LOWPOWER_RTL_DIR)/.applied
	@$(EDGES_CHECK) --out $(LOWPOWER_EDGES)/rtl

# The same count on a netlist, the final one unless LOWPOWER_EDGES_NETLIST
# names another, with the kit's cell models in place of tb/cells
lowpower-edges-netlist:
	@$(EDGES_CHECK) --netlist $(LOWPOWER_EDGES_NETLIST) $(addprefix --cells ,$(ALERTS_CELLS)) --out $(LOWPOWER_EDGES)/netlist

# The check must fail on a copy with one gate held open, on one with a tied
# port back on the free clock and on one with a tied port never clocked, each
# time on the case's pins alone
lowpower-edges-case: $(LOWPOWER_RTL_DIR)/.applied
	@mkdir -p $(LOWPOWER_EDGES)
	@for case in $(LOWPOWER_EDGES_CASES); do \
	  name=$$(basename $$case .rule); \
	  log=$(LOWPOWER_EDGES)/$$name.log; \
	  echo "lowpower-edges-case: $$case"; \
	  if $(EDGES_CHECK) --case $$case --out $(LOWPOWER_EDGES)/$$name > $$log 2>&1; then \
	    echo "lowpower-edges-case: the check passed $$case"; exit 1; \
	  fi; \
	  grep -E '^edges: (FAIL|case)' $$log || { tail -5 $$log; exit 1; }; \
	  grep -q '^edges: case: every failure comes from the case' $$log || exit 1; \
	done
	@echo "lowpower-edges-case: failed as it should"

# Test enables of the clock gates
# NETLIST on the command line points the check at another netlist. The
# Makefile's own NETLIST is the base's synthesized one, so it is taken only
# from there.
LOWPOWER_GATE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(LOWPOWER_BUILD)/6_final.v)
LOWPOWER_GATE_DIR = $(LOWPOWER_BUILD)/gate_test_enable
LOWPOWER_GATE_CASE ?= \u_apb_regs.u_field_gate.u_cell

lowpower-gate-test-enable:
	@scripts/gate_test_enable.py --netlist $(LOWPOWER_GATE_NETLIST)

# The check must fail on a copy with one gate's test enable on test_mode, and
# on that gate alone
lowpower-gate-test-enable-case:
	@mkdir -p $(LOWPOWER_GATE_DIR)
	@log=$(LOWPOWER_GATE_DIR)/case.log; \
	echo "$@: '$(LOWPOWER_GATE_CASE)' on test_mode in a copy of $(LOWPOWER_GATE_NETLIST)"; \
	if scripts/gate_test_enable.py --netlist $(LOWPOWER_GATE_NETLIST) --case '$(LOWPOWER_GATE_CASE)' \
	     --copy $(LOWPOWER_GATE_DIR)/case.v > $$log 2>&1; then \
	  echo "$@: the check passed the copy, log in $$log"; exit 1; \
	fi; \
	grep -E '^gate-test-enable: (FAIL|case)' $$log || { tail -5 $$log; exit 1; }; \
	grep -q '^gate-test-enable: case: every failure comes from the case' $$log || exit 1
	@echo "$@: failed as it should"

# The rules run must fail on a copy of the revision's RTL whose setup decode
# also takes the synchronized psel_q, and only in the case of a write right
# after presetn, which that copy loses.
LOWPOWER_ALERTS_CASE := tests/cases/alerts_setup_decode_psel.patch
LOWPOWER_ALERTS_CASE_RUN := +test=rules
LOWPOWER_ALERTS_CASE_NAME := CTRL write in the first pclk cycle after presetn
LOWPOWER_ALERTS_CASE_DIR = $(LOWPOWER_BUILD)/alerts_case
LOWPOWER_ALERTS_CASE_RTL = $(patsubst $(LOWPOWER_RTL_DIR)/%,$(LOWPOWER_ALERTS_CASE_DIR)/rtl/%,$(LOWPOWER_RTL))

lowpower-alerts-case: $(LOWPOWER_RTL_DIR)/.applied
	@echo "$@: $(LOWPOWER_ALERTS_CASE) on $(LOWPOWER_RTL_DIR)"
	@rm -rf $(LOWPOWER_ALERTS_CASE_DIR) && mkdir -p $(LOWPOWER_ALERTS_CASE_DIR)
	@cp -r $(LOWPOWER_RTL_DIR) $(LOWPOWER_ALERTS_CASE_DIR)/rtl
	@patch -s -p2 -d $(LOWPOWER_ALERTS_CASE_DIR)/rtl < $(LOWPOWER_ALERTS_CASE)
	@log=$(LOWPOWER_ALERTS_CASE_DIR)/rules.log; \
	$(call SIM,$(ALERTS_TOP),$(LOWPOWER_ALERTS_CASE_RTL) $(MODELS) $(ALERTS_BENCH) $(LOWPOWER_ALERTS_CASE_RUN) +period_ns=$(PERIOD)) > $$log 2>&1 \
	  || { tail -20 $$log; echo "$@: the simulator stopped, log in $$log"; exit 1; }; \
	if grep -q '^BENCH PASS' $$log; then echo "$@: the bench passed $(LOWPOWER_ALERTS_CASE), log in $$log"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL' $$log || grep -q 'FAIL: .*\(bench:\|watchdog\)' $$log; then \
	  tail -20 $$log; echo "$@: the run did not end in a failing case, log in $$log"; exit 1; \
	fi; \
	grep 'FAIL: \|summary: .*FAILED' $$log; \
	if grep 'summary: .*FAILED' $$log | grep -vqF 'summary: $(LOWPOWER_ALERTS_CASE_NAME): FAILED' \
	   || ! grep -qF 'summary: $(LOWPOWER_ALERTS_CASE_NAME): FAILED' $$log; then \
	  echo "$@: the failing cases are not the write after presetn alone, log in $$log"; exit 1; \
	fi
	@echo "$@: failed as it should"
