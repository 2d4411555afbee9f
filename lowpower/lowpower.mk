# Polaris-DAS low-power revision settings

LOWPOWER_BUILD ?= build/$(DESIGN)_lowpower
LOWPOWER_CONFIG := signoff/$(DESIGN)_lowpower.toml
LOWPOWER_SIGNOFF ?= $(or $(SIGNOFF_DIR),build/signoff)/$(DESIGN)_lowpower

# Spare flops of the scan family, as in the compact, with the cluster count
# from the spread alone
LOWPOWER_SPARE_FLOP ?= sdfrtp_1
LOWPOWER_SPARE_TARGET ?= 0

# Clock tree: twelve trials, each gate copied by the builder where a copy
# can drive a leaf cluster, and of the trials under the stop the one with
# the least clock-network capacitance
# The stop is 3.4 ns at ss, not the planned 3.2 ns. No trial of the gated
# netlist came under 3.2 ns (runs/lowpower.rst, runs L1 to L5): the builder
# roots a tree of its own behind each gate and balances the rest to those
# branches.
LOWPOWER_CTS_TRIALS ?= 70 open 70 6 60 open 60 6 60 8 50 open 50 6 50 8 45 6 40 open 40 6 40 8
LOWPOWER_CTS_STOP ?= 3.4
LOWPOWER_CTS_PICK ?= capacitance
LOWPOWER_CTS_CLONE ?= 1

# The base's outline, floorplan, pin order, corridor and grid; its own RTL,
# synthesized in its own build folder
LOWPOWER_SETTINGS = BUILD=$(LOWPOWER_BUILD) CONFIG=$(LOWPOWER_CONFIG) LIMITS=signoff/$(DESIGN)_lowpower.limits.toml \
                    REVISION='low-power revision' DESIGN_JSON=$(LOWPOWER_DESIGN) \
                    ECO_PIN_ORDER= CHECKS=$(LOWPOWER_BUILD)/checks \
                    SPARE_FLOP=$(LOWPOWER_SPARE_FLOP) SPARE_TARGET=$(LOWPOWER_SPARE_TARGET) \
                    CTS_TRIALS='$(LOWPOWER_CTS_TRIALS)' CTS_INSERTION_STOP=$(LOWPOWER_CTS_STOP) CTS_TRIAL_PICK=$(LOWPOWER_CTS_PICK) CTS_CLONE_GATES=$(LOWPOWER_CTS_CLONE)

# Settings that only the checks read
LOWPOWER_CHECK_SETTINGS = SIGNOFF_BASE=$(LOWPOWER_SIGNOFF) FINGERPRINT_NAME=lowpower

# The revision's own checks, besides the base's that lowpower-checks runs on it
LOWPOWER_CHECKS := lowpower-port-slack lowpower-edges lowpower-edges-netlist lowpower-edges-case lowpower-gate-test-enable \
                   lowpower-gate-test-enable-case lowpower-alerts-sim lowpower-alerts-sim-netlist lowpower-alerts-case \
                   lowpower-bench lowpower-bench-netlist lowpower-bench-case

# Port slack of the revision's final layout against the base's SDC on the
# parasitics of its sign-off
LOWPOWER_PARASITICS = $(LOWPOWER_SIGNOFF)/parasitics/ss_100C_1v60.spef $(LOWPOWER_SIGNOFF)/parasitics/ff_n40C_1v95.spef

lowpower-port-slack: $(LOWPOWER_BUILD)/6_final.odb $(LOWPOWER_PARASITICS)
	@mkdir -p $(LOWPOWER_BUILD)/logs
	@DB=$(LOWPOWER_BUILD)/6_final.odb SDC=$(SDC) SPEF_SLOW=$(word 1,$(LOWPOWER_PARASITICS)) SPEF_FAST=$(word 2,$(LOWPOWER_PARASITICS)) \
	  $(PNR) scripts/port_slack.tcl > $(LOWPOWER_BUILD)/logs/port_slack.log 2>&1 || { tail -20 $(LOWPOWER_BUILD)/logs/port_slack.log; exit 1; }
	@grep '^ports:' $(LOWPOWER_BUILD)/logs/port_slack.log
