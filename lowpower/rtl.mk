# Polaris-DAS low-power revision: RTL copy and benches
# rtl/ stays as released. The revision's RTL is a copy with the metal-only
# revision's ALERTS patch and then lowpower/lowpower.patch applied, which
# lowpower/design.json names.

LOWPOWER_BUILD ?= build/$(DESIGN)_lowpower
LOWPOWER_RTL_DIR := $(LOWPOWER_BUILD)/rtl
LOWPOWER_DESIGN := lowpower/design.json
LOWPOWER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOWPOWER_DESIGN)"))["files"]))')
RELEASED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LOWPOWER_KEYS := $(LOWPOWER_BUILD)/keys

$(LOWPOWER_KEYS)/lowpower_rtl.key: FORCE
	$(call update_key,$(RELEASED_RTL) metal/alerts.patch lowpower/lowpower.patch)

# Copy the released RTL and apply both changes
$(LOWPOWER_RTL_DIR)/.applied: $(LOWPOWER_KEYS)/lowpower_rtl.key
	@echo "lowpower rtl: rtl/ with metal/alerts.patch and lowpower/lowpower.patch in $(LOWPOWER_RTL_DIR)"
	@rm -rf $(LOWPOWER_RTL_DIR) && mkdir -p $(LOWPOWER_RTL_DIR)
	@cp $(RELEASED_RTL) $(LOWPOWER_RTL_DIR)/
	@patch -s -p2 -d $(LOWPOWER_RTL_DIR) < metal/alerts.patch
	@patch -s -p2 -d $(LOWPOWER_RTL_DIR) < lowpower/lowpower.patch
	@for file in $(LOWPOWER_RTL); do test -s $$file || { echo "lowpower rtl: $$file is missing"; exit 1; }; done
	@touch $@

$(LOWPOWER_RTL): $(LOWPOWER_RTL_DIR)/.applied

lowpower-rtl: $(LOWPOWER_RTL_DIR)/.applied

# The locked testbench on the revision's RTL, one run for each plusargs entry
lowpower-sim: $(LOWPOWER_RTL_DIR)/.applied
	@mkdir -p $(LOWPOWER_BUILD)/sim
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  echo "lowpower-sim: $$name"; \
	  if $(call SIM,$(BENCH_TOP),$(LOWPOWER_RTL) $(MODELS) $(BENCH_FILES) $$run +period_ns=$(PERIOD)) > $(LOWPOWER_BUILD)/sim/$$name.log 2>&1 \
	     && grep -q '^BENCH PASS' $(LOWPOWER_BUILD)/sim/$$name.log && ! grep -q 'BENCH FAIL' $(LOWPOWER_BUILD)/sim/$$name.log; then \
	    echo "lowpower-sim: $$name passed"; \
	  else \
	    tail -20 $(LOWPOWER_BUILD)/sim/$$name.log; echo "lowpower-sim: $$name FAILED"; failed=1; \
	  fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(LOWPOWER_DESIGN)"))["bench"]["plusargs"]))'); \
	exit $$failed

# The drop alert bench on the revision's RTL
lowpower-alerts-sim: $(LOWPOWER_RTL_DIR)/.applied
	$(call alerts_runs,$(LOWPOWER_BUILD)/alerts_sim,$(LOWPOWER_RTL) $(MODELS) $(ALERTS_BENCH))

# The drop alert bench on the revision's final netlist
lowpower-alerts-sim-netlist: $(LOWPOWER_BUILD)/6_final.v
	$(MAKE) --no-print-directory alerts-sim-netlist ALERTS_NETLIST=$(LOWPOWER_BUILD)/6_final.v ALERTS_LOGS=$(LOWPOWER_BUILD)/alerts_sim
