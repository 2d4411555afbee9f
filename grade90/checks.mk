# Polaris-DAS 90 MHz grade check settings

# Sign-off folder, whose parasitics the clock tree check reads
GRADE90_SIGNOFF ?= build/signoff/$(DESIGN)_90mhz

# The layout keys hash grade.mk, so these stay apart from it to leave the
# layout as it is when only a check changes.
GRADE90_CHECK_SETTINGS = SIGNOFF_BASE=$(GRADE90_SIGNOFF) VIEWS_PERIOD=clk=11.111
