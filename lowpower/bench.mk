# Unwrap bank and counter snapshot testbench of the low-power revision

.PHONY: lowpower-bench lowpower-bench-netlist lowpower-bench-case

LOWPOWER_BENCH_TOP := lowpower_tb
LOWPOWER_BENCH := tb/lowpower_tb.sv
LOWPOWER_BENCH_LOGS = $(LOWPOWER_BUILD)/lowpower_bench

# The bench's runs, one word each. The sign-off configuration's second
# [[extra_bench]] entry must repeat this list as its plusargs.
LOWPOWER_BENCH_PLUSARGS := +test=unwrap_banks +test=snapshot

# Each run is judged by alerts_runs, which reads the top and the run list
# from these two variables.
lowpower-bench lowpower-bench-netlist: private ALERTS_TOP = $(LOWPOWER_BENCH_TOP)
lowpower-bench lowpower-bench-netlist: private ALERTS_PLUSARGS = $(LOWPOWER_BENCH_PLUSARGS)

lowpower-bench: $(LOWPOWER_RTL_DIR)/.applied
	$(call alerts_runs,$(LOWPOWER_BENCH_LOGS),$(LOWPOWER_RTL) $(MODELS) $(LOWPOWER_BENCH))

# The kit's cell models replace tb/cells in the netlist, as in alerts-sim-netlist.
lowpower-bench-netlist: $(LOWPOWER_BUILD)/6_final.v
	@for file in $(ALERTS_CELLS); do \
	  test -f $$file || { echo "$@: no cell model $$file"; exit 1; }; \
	done
	$(call alerts_runs,$(LOWPOWER_BENCH_LOGS)/netlist,-DFUNCTIONAL -DUNIT_DELAY= $(ALERTS_CELLS) $(wildcard tb/macros/*.v) $(LOWPOWER_BUILD)/6_final.v $(LOWPOWER_BENCH))

# Each case is a copy of the revision's RTL with one fault, the run that must
# fail on it and the bench case that must report the failure.
# U2's port 0 never selected: the bank keeps no word, so the second pulse
# unwraps against a stale read.
# U3's capture bit 28 inverted: the read-back of every U3 channel is off by 2^28.
# The snapshot gate's state term inverted: the copies load after the request
# has gone, so a presetn in mid-snapshot no longer leaves them at 0.
LOWPOWER_BENCH_CASES := lowpower_u2_never_selected lowpower_u3_read_bit28_inverted lowpower_snap_gate_state_inverted
LOWPOWER_BENCH_RUN_lowpower_u2_never_selected := unwrap_banks
LOWPOWER_BENCH_RUN_lowpower_u3_read_bit28_inverted := unwrap_banks
LOWPOWER_BENCH_RUN_lowpower_snap_gate_state_inverted := snapshot
LOWPOWER_BENCH_NAME_lowpower_u2_never_selected := unwrap continuity in U0 to U4
LOWPOWER_BENCH_NAME_lowpower_u3_read_bit28_inverted := unwrap continuity in U0 to U4
LOWPOWER_BENCH_NAME_lowpower_snap_gate_state_inverted := presetn during a snapshot, reset synchronizers bypassed
LOWPOWER_BENCH_CASE_DIR = $(LOWPOWER_BUILD)/lowpower_bench_case
LOWPOWER_BENCH_CASE_RTL = $(patsubst $(LOWPOWER_RTL_DIR)/%,$(LOWPOWER_BENCH_CASE_DIR)/rtl/%,$(LOWPOWER_RTL))

# A case counts only if the simulator finishes, the bench fails, and every
# failing bench case is the one named. A stop, a watchdog or a bench fault
# does not count.
lowpower-bench-case: $(LOWPOWER_RTL_DIR)/.applied
	@failed=0; \
	while IFS=: read -r patch run expected; do \
	  [ -n "$$patch" ] || continue; \
	  echo "$@: tests/cases/$$patch.patch, +test=$$run"; \
	  log=$(LOWPOWER_BENCH_CASE_DIR)/$$patch.log; \
	  rm -rf $(LOWPOWER_BENCH_CASE_DIR)/rtl && mkdir -p $(LOWPOWER_BENCH_CASE_DIR); \
	  cp -r $(LOWPOWER_RTL_DIR) $(LOWPOWER_BENCH_CASE_DIR)/rtl; \
	  if ! patch -s -p2 -d $(LOWPOWER_BENCH_CASE_DIR)/rtl < tests/cases/$$patch.patch; then \
	    echo "$@: $$patch did not apply"; failed=1; continue; \
	  fi; \
	  if ! $(call SIM,$(LOWPOWER_BENCH_TOP),$(LOWPOWER_BENCH_CASE_RTL) $(MODELS) $(LOWPOWER_BENCH) +test=$$run +period_ns=$(PERIOD)) > $$log 2>&1; then \
	    tail -20 $$log; echo "$@: the simulator stopped, log in $$log"; failed=1; continue; \
	  fi; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "$@: the bench passed $$patch, log in $$log"; failed=1; continue; \
	  fi; \
	  if ! grep -q '^BENCH FAIL' $$log || grep -q 'FAIL: .*\(bench:\|watchdog\)' $$log; then \
	    tail -20 $$log; echo "$@: the run did not end in a failing case, log in $$log"; failed=1; continue; \
	  fi; \
	  grep -m 3 'FAIL: ' $$log; \
	  if grep 'summary: .*FAILED' $$log | grep -vqF "summary: $$expected: FAILED" \
	     || ! grep -qF "summary: $$expected: FAILED" $$log; then \
	    echo "$@: the failing cases are not $$expected alone, log in $$log"; failed=1; continue; \
	  fi; \
	  echo "$@: $$patch failed as it should"; \
	done < <(printf '%s\n' $(foreach case,$(LOWPOWER_BENCH_CASES),'$(case):$(LOWPOWER_BENCH_RUN_$(case)):$(LOWPOWER_BENCH_NAME_$(case))')); \
	exit $$failed
