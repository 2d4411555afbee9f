# Polaris-DAS flow settings

# Threads of synthesis and every layout stage
# The placer and the router give a different layout at each thread count, so
# these stages run at this count whatever THREADS says. The released layouts
# were built at 8.
FLOW_THREADS := 8

# Synthesis
# A speed grade names its profile of the synthesis script here. The released
# build leaves it empty.
SYNTH_PROFILE ?=

# Floorplan
# The core is the base's outline, derived at 46% utilization in the
# specification's Floorplan section.
CORE_SIZE ?= 2980.34 1754.40
CORE_UTILIZATION ?= 0.46
CORRIDOR_WIDTH ?= 200.0
PIN_ORDER ?= flow/pin_order.txt

# Floorplan check targets besides the corridor width
FLOORPLAN_CHECK_UTILIZATION ?= 46.0
FLOORPLAN_CHECK_FREE_EAST ?= 650.0
FLOORPLAN_CHECK_APB_SIDE ?= west

# Placement
PLACE_TARGET_WNS ?= -0.67

# Spare cells: flop of the mix, cluster count before the bar's additions,
# and the pin order of the ECO revision, whose moved pins the spares reach
SPARE_FLOP ?= dfrtp_1
SPARE_TARGET ?= 42
ECO_PIN_ORDER ?= eco/pin_order.txt

# Clock tree
CTS_CLUSTER_DIAMETER ?= 60
CTS_SRAM_RECHECK ?= 0
CTS_SKIP_LAST_GASP ?= 0

# Trial trees, as pairs of leaf span in um and leaf size (or open), and the
# slow-corner clk arrival that stops the stage
# The released layouts build one tree, at CTS_CLUSTER_DIAMETER, and the
# base's measures 3.41 ns here, so they stop only at the limit.
CTS_TRIALS ?=
CTS_INSERTION_STOP ?= 3.5

# Trial kept: empty for the least slow-corner insertion, or capacitance for
# the least clock-network capacitance among the trials under the stop
CTS_TRIAL_PICK ?=

# Clock gates copied by the tree builder, each copy driving a leaf cluster
CTS_CLONE_GATES ?=
SHIFT_SDC ?= constraints/shift.sdc

# Routing: setup repair on the global routes without its last gasp
ROUTE_SKIP_LAST_GASP ?= 0
ROUTE_REPAIR_AFTER_HOLD ?= 0

export FLOW_THREADS SYNTH_PROFILE CORE_SIZE CORE_UTILIZATION CORRIDOR_WIDTH PIN_ORDER FLOORPLAN_CHECK_UTILIZATION FLOORPLAN_CHECK_FREE_EAST FLOORPLAN_CHECK_APB_SIDE PLACE_TARGET_WNS SPARE_FLOP SPARE_TARGET ECO_PIN_ORDER CTS_CLUSTER_DIAMETER CTS_SRAM_RECHECK CTS_SKIP_LAST_GASP CTS_TRIALS CTS_INSERTION_STOP CTS_TRIAL_PICK CTS_CLONE_GATES SHIFT_SDC ROUTE_SKIP_LAST_GASP ROUTE_REPAIR_AFTER_HOLD

# Settings that each stage's scripts read
# A stage's key holds their values, so a setting given on make's command line
# rebuilds the stages that read it and no other.
SYNTH_READS := FLOW_THREADS SYNTH_PROFILE PDK_ROOT FLOW_HOME
LAYOUT_READS := FLOW_THREADS PDK_ROOT FLOW_HOME
FLOORPLAN_READS := $(LAYOUT_READS) CORE_SIZE CORE_UTILIZATION CORRIDOR_WIDTH PIN_ORDER
PLACE_READS := $(LAYOUT_READS) PLACE_TARGET_WNS PIN_ORDER SPARE_FLOP SPARE_TARGET ECO_PIN_ORDER
CTS_READS := $(LAYOUT_READS) CTS_CLUSTER_DIAMETER CTS_SRAM_RECHECK CTS_SKIP_LAST_GASP CTS_TRIALS CTS_INSERTION_STOP SHIFT_SDC $(if $(CTS_TRIAL_PICK),CTS_TRIAL_PICK) $(if $(CTS_CLONE_GATES),CTS_CLONE_GATES)
ROUTE_READS := $(LAYOUT_READS) SHIFT_SDC ROUTE_SKIP_LAST_GASP ROUTE_REPAIR_AFTER_HOLD
FINISH_READS := $(LAYOUT_READS)
ECO_READS := $(LAYOUT_READS) SHIFT_SDC
