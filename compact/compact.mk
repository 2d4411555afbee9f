# Polaris-DAS compact derivative settings

COMPACT_BUILD ?= build/$(DESIGN)_compact
COMPACT_CONFIG := signoff/$(DESIGN)_compact.toml
COMPACT_SIGNOFF ?= $(or $(SIGNOFF_DIR),build/signoff)/$(DESIGN)_compact

# Outline at 60% utilization, derived in the specification's Compact
# derivative section
COMPACT_CORE_SIZE ?= 2616.14 1517.76
COMPACT_UTILIZATION ?= 0.60
COMPACT_CORRIDOR ?= 170.0

# Spare flops of the scan family, so that a metal fix can join a chain
# The cluster count is the cover's, with none added toward a target.
COMPACT_SPARE_FLOP ?= sdfrtp_1
COMPACT_SPARE_TARGET ?= 0

# Clock tree: the shortest of six trials, and a stop that leaves room for
# the 0.21 ns that sign-off's extraction added to the first tree
# The tree stage's setup repair shielded two SRAM data pins behind clkbuf_1
# cells (0.29 ns of slew), so the pins are checked again after it, as in
# the 90 MHz grade.
COMPACT_CTS_TRIALS ?= 60 open 60 6 50 open 50 6 40 open 40 6
COMPACT_CTS_STOP ?= 3.2
COMPACT_SRAM_RECHECK ?= 1

# Routing: slew and load repaired again after the hold repair
COMPACT_ROUTE_REPAIR ?= 1

COMPACT_SETTINGS = BUILD=$(COMPACT_BUILD) CONFIG=$(COMPACT_CONFIG) LIMITS=signoff/$(DESIGN)_compact.limits.toml \
                   REVISION='compact derivative' NETLIST_FROM=$(BUILD)/synth/$(DESIGN).v \
                   CORE_SIZE='$(COMPACT_CORE_SIZE)' CORE_UTILIZATION=$(COMPACT_UTILIZATION) CORRIDOR_WIDTH=$(COMPACT_CORRIDOR) \
                   PIN_ORDER=compact/pin_order.txt ECO_PIN_ORDER= CHECKS=$(COMPACT_BUILD)/checks \
                   SPARE_FLOP=$(COMPACT_SPARE_FLOP) SPARE_TARGET=$(COMPACT_SPARE_TARGET) \
                   CTS_TRIALS='$(COMPACT_CTS_TRIALS)' CTS_INSERTION_STOP=$(COMPACT_CTS_STOP) CTS_SRAM_RECHECK=$(COMPACT_SRAM_RECHECK) \
                   ROUTE_REPAIR_AFTER_HOLD=$(COMPACT_ROUTE_REPAIR)

# Settings that only the checks read
# The APB and scan pins stand east of U3, and the rows east of U1 are what
# is left of the base's north-east stretch.
COMPACT_CHECK_SETTINGS = SIGNOFF_BASE=$(COMPACT_SIGNOFF) FINGERPRINT_NAME=compact \
                         FLOORPLAN_CHECK_UTILIZATION=60.0 FLOORPLAN_CHECK_FREE_EAST=500.0 FLOORPLAN_CHECK_APB_SIDE=east

# The compact's own checks, besides the base's that compact-checks runs on it
COMPACT_CHECKS := compact-port-slack

# Port slack of the compact's final layout against the base's SDC on the
# parasitics of its sign-off
COMPACT_PARASITICS = $(COMPACT_SIGNOFF)/parasitics/ss_100C_1v60.spef $(COMPACT_SIGNOFF)/parasitics/ff_n40C_1v95.spef

compact-port-slack: $(COMPACT_BUILD)/6_final.odb $(COMPACT_PARASITICS)
	@mkdir -p $(COMPACT_BUILD)/logs
	@DB=$(COMPACT_BUILD)/6_final.odb SDC=$(SDC) SPEF_SLOW=$(word 1,$(COMPACT_PARASITICS)) SPEF_FAST=$(word 2,$(COMPACT_PARASITICS)) \
	  $(PNR) scripts/port_slack.tcl > $(COMPACT_BUILD)/logs/port_slack.log 2>&1 || { tail -20 $(COMPACT_BUILD)/logs/port_slack.log; exit 1; }
	@grep '^ports:' $(COMPACT_BUILD)/logs/port_slack.log
