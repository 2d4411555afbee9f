# Polaris-DAS 90 MHz grade settings

GRADE90_BUILD ?= build/$(DESIGN)_90mhz
GRADE90_PROFILE ?= speed

# Placement target, 5% of the period as at 75 MHz
GRADE90_PLACE_TARGET ?= -0.56

# Clock tree leaf clusters, held to the release's size
GRADE90_CLUSTER_DIAMETER ?= 40

# SRAM inputs checked again after the tree stage's setup repair
GRADE90_SRAM_RECHECK ?= 1

GRADE90_CONFIG := signoff/$(DESIGN)_90mhz.toml

GRADE90_SETTINGS = BUILD=$(GRADE90_BUILD) SDC=grade90/func.sdc CONFIG=$(GRADE90_CONFIG) \
                   LIMITS=signoff/$(DESIGN)_90mhz.limits.toml REVISION=grade90 \
                   SYNTH_PROFILE=$(GRADE90_PROFILE) PLACE_TARGET_WNS=$(GRADE90_PLACE_TARGET) SETTINGS=grade90/grade.mk \
                   CTS_CLUSTER_DIAMETER=$(GRADE90_CLUSTER_DIAMETER) CTS_SRAM_RECHECK=$(GRADE90_SRAM_RECHECK)
