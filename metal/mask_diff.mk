# Mask layer comparison of two layouts

MASK_DIFF = $(KLAYOUT_PYTHON) scripts/mask_diff.py
MASK_DIFF_CASE = tests/cases/mask_diff_moved_cell.rule
MASK_DIFF_DIR = $(ECO_BUILD)/checks

# Compare two GDS files into a CSV: $(call mask_diff,BEFORE,AFTER,OUT_CSV,LOG[,OPTIONS])
# The whole log is kept and only the summary is shown, because every layer
# gets a line of its own.
mask_diff = mkdir -p $(dir $(3)) $(dir $(4)); \
	if ! $(MASK_DIFF) --before $(1) --after $(2) --out $(3) --title '$(basename $(notdir $(3)))' $(5) > $(4) 2>&1; then \
	  grep -v '^mask-diff: layer ' $(4); exit 1; \
	fi; \
	grep -v '^mask-diff: layer ' $(4)

.PHONY: mask-diff-case

# The comparison must fail on the ECO layout with one cell moved by a site
mask-diff-case: $(ECO_BUILD)/6_final.gds
	@echo "mask-diff-case: $(MASK_DIFF_CASE)"
	@mkdir -p $(MASK_DIFF_DIR)
	@if $(MASK_DIFF) --before $(ECO_BUILD)/6_final.gds --after $(ECO_BUILD)/6_final.gds --case $(MASK_DIFF_CASE) \
	     --title 'ECO layout with a moved cell' --out $(MASK_DIFF_DIR)/mask_diff_case.csv > $(MASK_DIFF_DIR)/mask_diff_case.log 2>&1; then \
	  echo "mask-diff-case: the comparison passed a moved cell"; exit 1; \
	fi
	@grep '^mask-diff: case moves sky130_fd_sc_hd__a21oi_1 ' $(MASK_DIFF_DIR)/mask_diff_case.log
	@grep -E '^mask-diff: FAIL [0-9]+ layers outside --allow changed: .*diff \(65/20\) poly \(66/20\) licon1 \(66/44\) .*li1 \(67/20\)' \
	  $(MASK_DIFF_DIR)/mask_diff_case.log
	@echo "mask-diff-case: failed as it should"
