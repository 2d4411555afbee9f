# Polaris-DAS build

include tools/tools.mk

DESIGN := polaris_das
BUILD := build/$(DESIGN)
KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
NETLIST := $(BUILD)/synth/$(DESIGN).v
SDC := constraints/func.sdc
CONFIG := signoff/$(DESIGN).toml
export BUILD NETLIST SDC THREADS
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

include flow/settings.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all tools function lint sim synth taps floorplan place early equiv equiv-synth \
        equiv-place check-floorplan check-floorplan-case scan-shift scan-shift-case \
        reset-x reset-x-case image route-image cts route finish gds pins views eco \
        check-clock-tree-final check-eco-clock-tree scan-shift-eco reset-x-eco handoff touched-cells-case \
        check-views check-views-case check-eco-views sram-slew sram-slew-case \
        check-eco-sdc check-eco-sdc-case check-eco-frozen check-eco-frozen-case \
        eco-port-slack check-clock-tree check-clock-tree-case check-handoff-sdc check-handoff-sdc-case \
        signoff ci clean compact compact-checks compact-port-slack compact-early grade90 grade90-checks check-grade90-sdc check-grade90-sdc-case grade90-port-slack \
        check-spares check-spares-eco check-spares-case check-fingerprint check-fingerprint-eco check-fingerprint-case record-fingerprints \
        metal-rtl metal-synth metal metal-layout check-metal-views check-metal-clock-tree scan-shift-metal reset-x-metal \
        sram-slew-metal metal-port-slack alerts-sim-metal metal-image bench-case lowpower lowpower-checks lowpower-early lowpower-port-slack lowpower-rtl lowpower-sim lowpower-alerts-sim FORCE

all: place

# Design description, which a revision with RTL of its own names by DESIGN_JSON
DESIGN_JSON ?= design.json
export DESIGN_JSON
json = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(v) if isinstance(v, list) else v)')
TOP := $(call json,["top"])
RTL := $(call json,["files"])
BENCH_TOP := $(call json,["bench"]["top"])
BENCH_FILES := $(call json,["bench"]["files"])
PERIOD := $(call json,["clocks"][0]["period_ns"])
MODELS := $(wildcard tb/cells/*.v tb/macros/*.v)

# Content keys: input files, names of the settings read
# A stage depends on its key, which holds the hash of the stage's inputs and of
# the values of the settings that its scripts read, and is rewritten only when
# that hash changes, so stages rerun on content, not dates.
define update_key
@mkdir -p $(@D)
@{ sha256sum $(1);$(if $(2), printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))');) } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key: $(notdir $@) changed"; fi
endef

# Tools on the path
tools:
	@for tool in $(TOOLS); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool not found"; exit 1; }; \
	done
	@echo "tools: all found"

# Lint
lint:
	@echo "lint: $(TOP)"
	$(call LINT,$(TOP),$(MODELS),$(RTL))

# Simulation, one run for each plusargs entry
sim:
	@mkdir -p $(LOGS)/sim
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  echo "sim: $$name"; \
	  if $(call SIM,$(BENCH_TOP),$(RTL) $(MODELS) $(BENCH_FILES) $$run +period_ns=$(PERIOD)) > $(LOGS)/sim/$$name.log 2>&1 \
	     && grep -q '^BENCH PASS' $(LOGS)/sim/$$name.log && ! grep -q 'BENCH FAIL' $(LOGS)/sim/$$name.log; then \
	    echo "sim: $$name passed"; \
	  else \
	    tail -20 $(LOGS)/sim/$$name.log; echo "sim: $$name FAILED"; failed=1; \
	  fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'); \
	exit $$failed

# Failing cases of the design's bench
# Each is a copy of rtl/ with one fault, the run that must fail on it and the
# bench case that must report the failure. The bench's other new cases are
# seen failing on the mutants that they answer, in the mutation report.
BENCH_CASES := busy_compressor_only
BENCH_CASE_RUN_busy_compressor_only := +test=reconfig
BENCH_CASE_NAME_busy_compressor_only := commit loads after the last bins, datapath disabled
BENCH_CASE_DIR = $(BUILD)/bench_case

# A case counts only if the simulator finishes, the bench fails, and every
# failing bench case is the one named. A watchdog or a bench fault does not
# count.
bench-case:
	@failed=0; \
	while IFS=: read -r patch run expected; do \
	  [ -n "$$patch" ] || continue; \
	  echo "$@: tests/cases/$$patch.patch, $$run"; \
	  log=$(BENCH_CASE_DIR)/$$patch.log; \
	  rm -rf $(BENCH_CASE_DIR)/rtl && mkdir -p $(BENCH_CASE_DIR); \
	  cp -r rtl $(BENCH_CASE_DIR)/rtl; \
	  if ! patch -s -p1 -d $(BENCH_CASE_DIR) < tests/cases/$$patch.patch; then \
	    echo "$@: $$patch did not apply"; failed=1; continue; \
	  fi; \
	  if ! $(call SIM,$(BENCH_TOP),$(patsubst rtl/%,$(BENCH_CASE_DIR)/rtl/%,$(RTL)) $(MODELS) $(BENCH_FILES) $$run +period_ns=$(PERIOD)) > $$log 2>&1 \
	     && ! grep -q 'BENCH FAIL' $$log; then \
	    tail -20 $$log; echo "$@: the simulator stopped, log in $$log"; failed=1; continue; \
	  fi; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "$@: the bench passed $$patch, log in $$log"; failed=1; continue; \
	  fi; \
	  if ! grep -q 'BENCH FAIL' $$log || grep -q '\(bench:\|watchdog\)' $$log; then \
	    tail -20 $$log; echo "$@: the run did not end in a failing case, log in $$log"; failed=1; continue; \
	  fi; \
	  grep -m 3 '^ERROR: \|%Error: ' $$log || true; \
	  if grep 'case .*: done, FAIL' $$log | grep -vqF "case $$expected: done, FAIL" \
	     || ! grep -qF "case $$expected: done, FAIL" $$log; then \
	    echo "$@: the failing cases are not $$expected alone, log in $$log"; failed=1; continue; \
	  fi; \
	  echo "$@: $$patch failed as it should"; \
	done < <(printf '%s\n' $(foreach case,$(BENCH_CASES),'$(case):$(BENCH_CASE_RUN_$(case)):$(BENCH_CASE_NAME_$(case))')); \
	exit $$failed

# Synthesis
synth: $(NETLIST)

$(KEYS)/synth.key: $(SDC) $(RTL) FORCE
	$(call update_key,$(DESIGN_JSON) $(RTL) $(SDC) $(SYNTH_FILES) tools/tools.mk,$(SYNTH_READS))

# A derivative lays out the base's netlist, whose synthesis folder it copies
# whole when NETLIST_FROM names that netlist.
ifeq ($(NETLIST_FROM),)
$(NETLIST): $(KEYS)/synth.key
	@echo "synth: $(TOP)"
	@rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	@$(call SYNTH,$(BUILD)/synth) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@cat $(BUILD)/synth/results.rpt
else
$(NETLIST): $(NETLIST_FROM)
	@echo "synth: $(NETLIST) copied from $(NETLIST_FROM)"
	@rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	@cp -r $(dir $(NETLIST_FROM)). $(BUILD)/synth/
	@cmp $(NETLIST_FROM) $(NETLIST)
endif

# Cell counts over the compressor sizes, for choosing TAPS
TAPS_SWEEP := 48 56 64 72 80

taps:
	@for taps in $(TAPS_SWEEP); do \
	  mkdir -p $(BUILD)/taps/$$taps; \
	  $(call SYNTH,$(BUILD)/taps/$$taps,$$taps) > $(BUILD)/taps/$$taps/synth.log 2>&1 || { tail -20 $(BUILD)/taps/$$taps/synth.log; exit 1; }; \
	  printf 'taps: TAPS %s, %s cells, %s um2\n' $$taps \
	    $$(awk '$$1 == "cells" { print $$2 }' $(BUILD)/taps/$$taps/results.rpt) \
	    $$(awk '$$1 == "area" { print $$2 }' $(BUILD)/taps/$$taps/results.rpt); \
	done

# Layout stages: name, scripts and inputs, previous stage, settings read
define stage
$(KEYS)/$(1).key: $(3) $(SDC) FORCE
	$$(call update_key,$(3) $(SDC) flow/setup.tcl $(2) tools/tools.mk,$(4))

$(BUILD)/$(1).odb: $(KEYS)/$(1).key
	@echo "$(1): $(2)"
	@mkdir -p $(LOGS)
	@$(PNR_FLOW) $(firstword $(2)) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@test -s $(BUILD)/$(1).def
	@echo "$(1): done"

$(BUILD)/$(1).def: $(BUILD)/$(1).odb
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl flow/pin_order.tcl $(PIN_ORDER) $(wildcard flow/pdn.tcl flow/scan.tcl),$(NETLIST),$(FLOORPLAN_READS)))
$(eval $(call stage,2_place,flow/place.tcl flow/spares.tcl flow/pin_order.tcl $(PIN_ORDER) $(ECO_PIN_ORDER) $(wildcard flow/scan.tcl),$(BUILD)/1_floorplan.odb,$(PLACE_READS)))
$(eval $(call stage,3_cts,flow/cts.tcl flow/shift_mode.tcl $(SHIFT_SDC) $(TRIAL_HOOK),$(BUILD)/2_place.odb,$(CTS_READS)))
$(eval $(call stage,4_route,flow/route.tcl flow/shift_mode.tcl $(SHIFT_SDC),$(BUILD)/3_cts.odb,$(ROUTE_READS)))
$(eval $(call stage,6_final,flow/finish.tcl,$(BUILD)/4_route.odb,$(FINISH_READS)))

$(BUILD)/6_final.v: $(BUILD)/6_final.odb
$(BUILD)/4_route.spef: $(BUILD)/4_route.odb

floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb
route: $(BUILD)/4_route.odb
finish: $(BUILD)/6_final.odb

# 90 MHz speed grade
# The grade runs the same stage rules with its own settings in a build folder
# of its own, up to the stage that GRADE90_TARGET names.
include grade90/grade.mk grade90/checks.mk
GRADE90_TARGET ?= cts

grade90:
	$(MAKE) --no-print-directory $(GRADE90_SETTINGS) $(GRADE90_CHECK_SETTINGS) $(GRADE90_TARGET)

# The base's own checks on the grade's final layout, as make signoff runs them
# on the base, then the grade's own, after its sign-off has written the
# parasitics to GRADE90_SIGNOFF.
# Every check runs, and the failures are listed at the end.
grade90-checks:
	@failed=""; \
	for step in $(BASE_CHECKS); do \
	  echo "grade90-checks: $$step"; \
	  $(MAKE) --no-print-directory $(GRADE90_SETTINGS) $(GRADE90_CHECK_SETTINGS) CHECK_STAGE=6_final $$step || failed="$$failed $$step"; \
	done; \
	for step in $(GRADE90_CHECKS); do \
	  echo "grade90-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade90-checks: failed:$$failed"; exit 1; fi; \
	echo "grade90-checks: every check passed"

# Sign-off writes to build/signoff unless SIGNOFF_DIR names another folder
SIGNOFF_OUT := $(if $(SIGNOFF_DIR),--out $(SIGNOFF_DIR))

# Compact derivative
# It lays out the base's netlist with its own outline, pin order and spare
# flop in a build folder of its own, up to the stage that COMPACT_TARGET
# names.
include compact/compact.mk
COMPACT_TARGET ?= place

compact: $(NETLIST)
	$(MAKE) --no-print-directory $(COMPACT_SETTINGS) $(COMPACT_CHECK_SETTINGS) $(COMPACT_TARGET)

# The base's own checks on the compact's final layout, as make signoff runs
# them on the base, then the compact's own, after its sign-off has written
# the parasitics to COMPACT_SIGNOFF.
# Every check runs, and the failures are listed at the end.
compact-checks:
	@failed=""; \
	for step in $(BASE_CHECKS); do \
	  echo "compact-checks: $$step"; \
	  $(MAKE) --no-print-directory $(COMPACT_SETTINGS) $(COMPACT_CHECK_SETTINGS) CHECK_STAGE=6_final $$step || failed="$$failed $$step"; \
	done; \
	for step in $(COMPACT_CHECKS); do \
	  echo "compact-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact-checks: failed:$$failed"; exit 1; fi; \
	echo "compact-checks: every check passed"

# Low-power revision
# Its own RTL, netlist and layout in the base's outline, in a build folder of
# its own, up to the stage that LOWPOWER_TARGET names.
include lowpower/lowpower.mk
LOWPOWER_TARGET ?= place

lowpower:
	$(MAKE) --no-print-directory $(LOWPOWER_SETTINGS) $(LOWPOWER_CHECK_SETTINGS) $(LOWPOWER_TARGET)

# The base's own checks on the revision's final layout, as make signoff runs
# them on the base, then the revision's own, after its sign-off has written
# the parasitics to LOWPOWER_SIGNOFF.
# Every check runs, and the failures are listed at the end.
lowpower-checks:
	@failed=""; \
	for step in $(BASE_CHECKS); do \
	  echo "lowpower-checks: $$step"; \
	  $(MAKE) --no-print-directory $(LOWPOWER_SETTINGS) $(LOWPOWER_CHECK_SETTINGS) CHECK_STAGE=6_final $$step || failed="$$failed $$step"; \
	done; \
	for step in $(LOWPOWER_CHECKS); do \
	  echo "lowpower-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "lowpower-checks: failed:$$failed"; exit 1; fi; \
	echo "lowpower-checks: every check passed"

# The locked bench on the revision's RTL, its floorplan check with its
# failing case, and its early sign-off on its placement
lowpower-early: lowpower-rtl
	@failed=""; \
	$(MAKE) --no-print-directory lowpower-sim || failed="$$failed lowpower-sim"; \
	for step in check-floorplan check-floorplan-case early; do \
	  echo "lowpower-early: $$step"; \
	  $(MAKE) --no-print-directory $(LOWPOWER_SETTINGS) $(LOWPOWER_CHECK_SETTINGS) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "lowpower-early: failed:$$failed"; exit 1; fi

# Constraints and taps on the placed design
early: $(BUILD)/2_place.def
	@echo "early: $(BUILD)/2_place.def"
	$(SIGNOFF) $(SIGNOFF_OUT) $(CONFIG) --early $(BUILD)/2_place.def

# Equivalence of the synthesized and the last stage's netlists with the RTL
LAST_STAGE := 2_place

equiv: equiv-synth equiv-place

equiv-synth: $(BUILD)/equiv/synth.pass
equiv-place: $(BUILD)/equiv/$(LAST_STAGE).pass

$(KEYS)/equiv-synth.key: $(NETLIST) FORCE
	$(call update_key,$(DESIGN_JSON) $(RTL) $(NETLIST) $(EQUIV_FILES))

$(BUILD)/equiv/synth.pass: $(KEYS)/equiv-synth.key
	@mkdir -p $(@D)
	$(EQUIV) synth $(NETLIST) $(BUILD)/synth/stages
	@touch $@

$(BUILD)/$(LAST_STAGE).v: $(BUILD)/$(LAST_STAGE).odb
	@echo "netlist: $@"
	@DB=$< OUT=$@ $(EQUIV_NETLIST) > $(LOGS)/$(LAST_STAGE)_netlist.log 2>&1 || { tail -20 $(LOGS)/$(LAST_STAGE)_netlist.log; exit 1; }

$(KEYS)/equiv-place.key: $(BUILD)/$(LAST_STAGE).v $(NETLIST) FORCE
	$(call update_key,$(DESIGN_JSON) $(RTL) $(BUILD)/$(LAST_STAGE).v $(NETLIST) $(EQUIV_FILES))

$(BUILD)/equiv/$(LAST_STAGE).pass: $(KEYS)/equiv-place.key
	@mkdir -p $(@D)
	$(EQUIV) $(LAST_STAGE) $(BUILD)/$(LAST_STAGE).v $(BUILD)/synth/stages scan
	@touch $@

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/2_place.def
	@echo "check-floorplan: $(BUILD)/2_place.def"
	$(PNR) scripts/check_floorplan.tcl

# The check must fail on a placed design with a macro turned the wrong way
FLOORPLAN_CASE := tests/cases/d2_turned.def

check-floorplan-case: $(BUILD)/2_place.def
	@echo "check-floorplan-case: $(FLOORPLAN_CASE)"
	@if CHECK_CASE=$(FLOORPLAN_CASE) $(PNR) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_case.log 2>&1; then \
	  echo "check-floorplan-case: the check passed a bad floorplan"; exit 1; \
	fi
	@grep 'check: FAIL' $(LOGS)/check_floorplan_case.log
	@echo "check-floorplan-case: failed as it should"

# Scan shift on a layout netlist, and four-state reset on the RTL, the
# synthesized netlist and a layout netlist, each with a case that must fail.
# CI checks the placed netlist, and make signoff the final one.
CHECKS ?= $(BUILD)/checks
CHECK_STAGE ?= $(LAST_STAGE)
SCAN_CASE := tests/cases/scan_skip_flop.rule
RESET_CASE := tests/cases/phase_valid_no_reset.patch
export CHECKS

scan-shift: $(BUILD)/$(CHECK_STAGE).v
	SIM_COMMAND='$(call SIM,scan_shift_tb,)' scripts/scan_shift.py --netlist $<

scan-shift-case: $(BUILD)/$(CHECK_STAGE).v
	SIM_COMMAND='$(call SIM,scan_shift_tb,)' scripts/scan_shift.py --netlist $< --case $(SCAN_CASE)

reset-x: $(NETLIST) $(BUILD)/$(CHECK_STAGE).v
	SIM_COMMAND='$(call SIM,reset_x_tb,)' NETLIST=$(NETLIST) LAYOUT_NETLIST=$(BUILD)/$(CHECK_STAGE).v scripts/reset_x.sh

reset-x-case:
	SIM_COMMAND='$(call SIM,reset_x_tb,)' scripts/reset_x.sh --case $(RESET_CASE)

# Layout picture
image: $(BUILD)/2_place.def
	DEF=$(BUILD)/2_place.def IMAGE=$(BUILD)/2_place.png $(PICTURE) flow/image.tcl

# Picture of the routed layout for the run records, kept under 300 kB
route-image: $(BUILD)/6_final.def
	DEF=$(BUILD)/6_final.def IMAGE=runs/route.png IMAGE_WIDTH=800 $(PICTURE) flow/image.tcl

# GDS of the finished layout, with the cells' and macros' own GDS merged in
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
               $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
# The cells stream from the kit's own GDS, which the decks take as right.
# The platform's copy differs from it.
LAYOUT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# The platform's technology file names its LEF relative to the DEF, which
# would drop the vias of a DEF from this build folder, so give absolute paths.
$(BUILD)/layout.lyt: $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(@D)
	sed 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(KEYS)/%.gds.key: $(BUILD)/%.def FORCE
	$(call update_key,$(BUILD)/$*.def $(LAYOUT_GDS) flow/merge_gds.py tools/tools.mk)

$(BUILD)/%.gds: $(KEYS)/%.gds.key $(BUILD)/layout.lyt
	@echo "gds: $@"
	@$(call GDS_MERGE,$(BUILD)/layout.lyt,$(BUILD)/$*.def,$(LAYOUT_GDS),$@,flow/merge_gds.py) > $(LOGS)/$(subst /,_,$*)_gds.log 2>&1 || { tail -20 $(LOGS)/$(subst /,_,$*)_gds.log; exit 1; }
	@tail -3 $(LOGS)/$(subst /,_,$*)_gds.log

gds: $(BUILD)/6_final.gds

# Pin table of the final layout, for integration
PIN_TABLE := $(BUILD)/pin_table.csv

$(PIN_TABLE): $(BUILD)/6_final.odb flow/pin_table.tcl
	@DB=$< TABLE=$@ $(PNR) flow/pin_table.tcl > $(LOGS)/pin_table.log 2>&1 || { tail -20 $(LOGS)/pin_table.log; exit 1; }
	@grep '^pins:' $(LOGS)/pin_table.log

pins: $(PIN_TABLE)

# Parasitics of a final layout from the sign-off's own extraction: name,
# build folder, DEF, sign-off configuration
# The views and the hand-off SPEF take their wires from it, so that the
# block's arcs count the same RC as the sign-off (maximum at ss, minimum at ff).
define parasitics
$(KEYS)/$(1).key: $(3) FORCE
	$$(call update_key,$(3) $(4) $(LIMITS) tools/tools.mk)

$(2)/parasitics/ss_100C_1v60.spef: $(KEYS)/$(1).key
	@echo "parasitics: $(3)"
	@mkdir -p $(2)/logs $(2)/parasitics
	@$(SIGNOFF) -D build=$(BUILD) --only parasitics --out $(2)/extraction $(4) > $(2)/logs/parasitics.log 2>&1 \
	  || { tail -20 $(2)/logs/parasitics.log; exit 1; }
	@grep -q '^PASS  parasitics' $(2)/logs/parasitics.log || { tail -20 $(2)/logs/parasitics.log; exit 1; }
	@cp $(2)/extraction/parasitics/ss_100C_1v60.spef $(2)/extraction/parasitics/ff_n40C_1v95.spef $(2)/parasitics/
	@grep '^PASS  parasitics' $(2)/logs/parasitics.log
endef

LIMITS := signoff/$(DESIGN).limits.toml

# Block views, one corner a session
VIEWS := $(BUILD)/views/$(DESIGN).lef
VIEWS_FILES := constraints/views.sdc flow/views.tcl flow/derate_view.py flow/read_view.tcl tools/tools.mk

# Views of one revision: build folder, SDC, log folder
# The model writer derates the setup, hold and pulse checks but leaves the
# clock-to-output and clock tree path delays underated. The second loop scales
# each of those tables by its own derated over underated delay from the views
# session, then reads the view back and times it through a wrapper.
define write_views
	@mkdir -p $(3)
	@for corner in slow fast; do \
	  BUILD=$(1) SDC=$(2) PARASITICS=$(1)/parasitics CORNER=$$corner $(PNR) flow/views.tcl > $(3)/views_$$corner.log 2>&1 || { tail -30 $(3)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(3)/views_$$corner.log; \
	done
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  view=$(1)/views/$(DESIGN)_$$corner; \
	  flow/derate_view.py --model $${view}_model.lib --derates $${view}_derates.csv --out $$view.lib | tee $(3)/derate_$$corner.log; \
	  VIEW=$$view.lib WRAPPER=$${view}_wrapper.v $(TIMING_CHECK) flow/read_view.tcl > $(3)/read_view_$$corner.log 2>&1 \
	    || { tail -20 $(3)/read_view_$$corner.log; exit 1; }; \
	  grep '^views:' $(3)/read_view_$$corner.log; \
	done
endef

$(eval $(call parasitics,parasitics,$(BUILD),$(BUILD)/6_final.def,$(CONFIG)))

$(KEYS)/views.key: $(BUILD)/6_final.odb $(BUILD)/parasitics/ss_100C_1v60.spef FORCE
	$(call update_key,$(BUILD)/6_final.odb $(BUILD)/parasitics/ss_100C_1v60.spef $(BUILD)/parasitics/ff_n40C_1v95.spef $(SDC) $(VIEWS_FILES))

$(VIEWS): $(KEYS)/views.key
	@echo "views: $(BUILD)/6_final.odb"
	$(call write_views,$(BUILD),$(SDC),$(LOGS))

views: $(VIEWS)

# Views read back as the chip reads them, with cases that must fail
# The insertion delays are the mean register arrivals at ss that the views'
# session measured, which the integration notes give the chip.
views_insertion = $$(sed -n 's/^views: mean \(p\?clk\) arrival at the registers \([0-9.]*\) ns$$/--insertion \1=\2/p' $(1)/views_slow.log)
view_tables = --paths slow=$(1)/view_paths_slow.csv --paths fast=$(1)/view_paths_fast.csv
VIEWS_PERIOD ?=
VIEWS_CHECK = scripts/check_views.py --views $(BUILD)/views --pin-order $(PIN_ORDER) $(call views_insertion,$(LOGS)) \
  $(call view_tables,$(CHECKS)) $(addprefix --period ,$(VIEWS_PERIOD))
VIEWS_CASES := tests/cases/views_pin_moved.rule tests/cases/views_arc_missing.rule tests/cases/views_underated.rule

# Derated output paths of the final layout on each view's parasitics: build
# folder, SDC, table folder
define view_paths
	@mkdir -p $(3)
	@for corner in slow fast; do \
	  BUILD=$(1) SDC=$(2) CORNER=$$corner TABLE=$(3)/view_paths_$$corner.csv $(TIMING_CHECK) scripts/view_paths.tcl \
	    > $(3)/view_paths_$$corner.log 2>&1 || { tail -20 $(3)/view_paths_$$corner.log; exit 1; }; \
	  grep '^paths:' $(3)/view_paths_$$corner.log; \
	done
endef

VIEW_PATHS := $(CHECKS)/view_paths_slow.csv

$(VIEW_PATHS): $(VIEWS) $(BUILD)/6_final.def scripts/view_paths.tcl
	@echo "view paths: $(BUILD)/6_final.def"
	$(call view_paths,$(BUILD),$(SDC),$(CHECKS))

check-views: $(VIEWS) $(VIEW_PATHS)
	@echo "check-views: $(BUILD)/views"
	$(VIEWS_CHECK)

check-views-case: $(VIEWS) $(VIEW_PATHS)
	@mkdir -p $(LOGS)
	@for case in $(VIEWS_CASES); do \
	  name=$$(basename $$case .rule); \
	  echo "check-views-case: $$case"; \
	  if $(VIEWS_CHECK) --case $$case --out $(CHECKS)/$$name > $(LOGS)/check_$$name.log 2>&1; then \
	    echo "check-views-case: the check passed $$case"; exit 1; \
	  fi; \
	  grep -E '^views: .*FAIL|^views:   |^views: case:' $(LOGS)/check_$$name.log; \
	  grep -q '^views: case: each failure comes from' $(LOGS)/check_$$name.log || exit 1; \
	done
	@echo "check-views-case: failed as it should"

check-eco-views: $(ECO_VIEWS)
	scripts/check_views.py --views $(ECO_BUILD)/views --pin-order eco/pin_order.txt $(call views_insertion,$(ECO_BUILD)/logs) \
	  $(call view_tables,$(ECO_BUILD)/checks) --budget adc=6.7 --budget phase_out=6.7 --budget thru_out=7.3

# Slew at the SRAM inputs of the routed layout
sram-slew: $(BUILD)/6_final.odb
	@echo "sram-slew: $(BUILD)/6_final.odb"
	@mkdir -p $(LOGS)
	@$(PNR) scripts/sram_slew.tcl 2>&1 | tee $(LOGS)/sram_slew.log | grep '^sram-slew:'

# The check must fail on the same layout with weak drivers at one macro
SRAM_SLEW_CASE := tests/cases/weak_sram_drivers.tcl

sram-slew-case: $(BUILD)/6_final.odb
	@echo "sram-slew-case: $(SRAM_SLEW_CASE)"
	@mkdir -p $(LOGS)
	@if CHECK_CASE=$(SRAM_SLEW_CASE) $(PNR) scripts/sram_slew.tcl > $(LOGS)/sram_slew_case.log 2>&1; then \
	  echo "sram-slew-case: the check passed weak SRAM drivers"; exit 1; \
	fi
	@grep 'sram-slew: FAIL' $(LOGS)/sram_slew_case.log
	@echo "sram-slew-case: failed as it should"

# Insertion delay and skew of clk on the built tree
check-clock-tree: $(BUILD)/3_cts.def
	@echo "check-clock-tree: $(BUILD)/3_cts.def"
	$(TIMING_CHECK) scripts/check_clock_tree.tcl

# The check must fail on the same tree with its cells taken out
CLOCK_TREE_CASE := tests/cases/unbuffered_clk.tcl

check-clock-tree-case: $(BUILD)/3_cts.def
	@echo "check-clock-tree-case: $(CLOCK_TREE_CASE)"
	@if CHECK_CASE=$(CLOCK_TREE_CASE) $(TIMING_CHECK) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_case.log 2>&1; then \
	  echo "check-clock-tree-case: the check passed an unbuffered clock"; exit 1; \
	fi
	@grep 'check: FAIL' $(LOGS)/check_clock_tree_case.log
	@echo "check-clock-tree-case: failed as it should"

# ECO revision, built in rounds on the base's final database
ECO_BUILD := $(BUILD)/eco
ECO_SDC := eco/func.sdc
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_VIEWS := $(ECO_BUILD)/views/$(DESIGN).lef

# ECO rounds: name, output, scripts, inputs besides the previous round
define eco_round
$(KEYS)/eco/$(1).key: $(4) FORCE
	$$(call update_key,$(4) $(ECO_SDC) $(SHIFT_SDC) flow/setup.tcl flow/shift_mode.tcl $(3) tools/tools.mk,$(ECO_READS))

$(ECO_BUILD)/$(2).odb: $(KEYS)/eco/$(1).key
	@echo "eco $(1): $(3)"
	@mkdir -p $(ECO_BUILD)/logs
	@BUILD=$(ECO_BUILD) SDC=$(ECO_SDC) $(PNR_FLOW) $(firstword $(3)) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/logs/$(1).log
endef

$(eval $(call eco_round,1_pins,1_pins,eco/1_pins.tcl eco/pin_order.txt flow/pin_order.tcl,$(BUILD)/6_final.odb $(BUILD)/4_route.spef))
$(eval $(call eco_round,2_repair,2_repair,eco/2_repair.tcl,$(ECO_BUILD)/1_pins.odb))
$(eval $(call eco_round,3_route,6_final,eco/3_route.tcl,$(ECO_BUILD)/2_repair.odb))

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb

$(eval $(call parasitics,eco_parasitics,$(ECO_BUILD),$(ECO_BUILD)/6_final.def,$(ECO_CONFIG)))

$(KEYS)/eco_views.key: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/parasitics/ss_100C_1v60.spef FORCE
	$(call update_key,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/parasitics/ss_100C_1v60.spef $(ECO_BUILD)/parasitics/ff_n40C_1v95.spef $(ECO_SDC) $(VIEWS_FILES))

$(ECO_VIEWS): $(KEYS)/eco_views.key
	@echo "eco views: $(ECO_BUILD)/6_final.odb"
	$(call write_views,$(ECO_BUILD),$(ECO_SDC),$(ECO_BUILD)/logs)

ECO_VIEW_PATHS := $(ECO_BUILD)/checks/view_paths_slow.csv

$(ECO_VIEW_PATHS): $(ECO_VIEWS) $(ECO_BUILD)/6_final.def scripts/view_paths.tcl
	@echo "eco view paths: $(ECO_BUILD)/6_final.def"
	$(call view_paths,$(ECO_BUILD),$(ECO_SDC),$(ECO_BUILD)/checks)

# Named here, where the ECO's paths are known, since prerequisites are
# expanded as the rule is read.
check-eco-views: $(ECO_VIEWS) $(ECO_VIEW_PATHS)

$(ECO_BUILD)/pin_table.csv: $(ECO_BUILD)/6_final.odb flow/pin_table.tcl
	@DB=$< TABLE=$@ $(PNR) flow/pin_table.tcl > $(ECO_BUILD)/logs/pin_table.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/pin_table.log; exit 1; }
	@grep '^pins:' $(ECO_BUILD)/logs/pin_table.log

eco: $(ECO_BUILD)/6_final.gds $(ECO_VIEWS) $(ECO_BUILD)/pin_table.csv

# Metal-only revision on the ECO revision's base layers
include metal/metal.mk metal/alerts_sim.mk metal/mask_diff.mk
include lowpower/rtl.mk lowpower/edges.mk lowpower/bench.mk

# ECO revision checks, each with cases that must fail
ECO_CHECK_DIR ?= $(ECO_BUILD)/checks
ECO_SDC_CASE := tests/cases/eco_sdc_base_adc.patch
ECO_FROZEN_CASE := tests/cases/eco_frozen_moved_flop.tcl

# After-ECO port budgets in the ECO's func SDC
check-eco-sdc: $(NETLIST)
	@echo "check-eco-sdc: $(ECO_SDC)"
	TIMING_CHECK='$(TIMING_CHECK)' scripts/check_eco_sdc.py --sdc $(ECO_SDC) --netlist $(NETLIST) --out $(ECO_CHECK_DIR)

# The check must fail on the ADC bus left at 5.3 ns, and on the base's SDC
check-eco-sdc-case: $(NETLIST)
	@echo "check-eco-sdc-case: $(ECO_SDC_CASE), then constraints/func.sdc"
	@mkdir -p $(ECO_CHECK_DIR)
	@if TIMING_CHECK='$(TIMING_CHECK)' scripts/check_eco_sdc.py --sdc $(ECO_SDC) --case $(ECO_SDC_CASE) --netlist $(NETLIST) \
	     --out $(ECO_CHECK_DIR) > $(ECO_CHECK_DIR)/check_eco_sdc_case.log 2>&1; then \
	  echo "check-eco-sdc-case: the check passed the ADC bus at 5.3 ns"; exit 1; \
	fi
	@grep '^eco-sdc: FAIL ADC bus inputs' $(ECO_CHECK_DIR)/check_eco_sdc_case.log
	@grep -q '^eco-sdc: 1 of 7 groups failed' $(ECO_CHECK_DIR)/check_eco_sdc_case.log
	@if TIMING_CHECK='$(TIMING_CHECK)' scripts/check_eco_sdc.py --sdc constraints/func.sdc --netlist $(NETLIST) \
	     --out $(ECO_CHECK_DIR) > $(ECO_CHECK_DIR)/check_eco_sdc_base.log 2>&1; then \
	  echo "check-eco-sdc-case: the check passed the base's SDC"; exit 1; \
	fi
	@grep '^eco-sdc: 3 of 7 groups failed' $(ECO_CHECK_DIR)/check_eco_sdc_base.log
	@echo "check-eco-sdc-case: failed as it should"

# Frozen cells, clock nets and exit pins of the ECO against the base
check-eco-frozen: $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def
	@echo "check-eco-frozen: $(ECO_BUILD)/6_final.def against $(BUILD)/6_final.def"
	BASE_DB=$(BUILD)/6_final.def ECO_DB=$(ECO_BUILD)/6_final.def $(TIMING_CHECK) scripts/check_eco_frozen.tcl

# The check must fail on the base as the ECO, at the exit pins alone, and on
# the base with one flop moved
check-eco-frozen-case: $(BUILD)/6_final.def
	@echo "check-eco-frozen-case: $(BUILD)/6_final.def as the ECO, then $(ECO_FROZEN_CASE)"
	@mkdir -p $(ECO_CHECK_DIR)
	@if BASE_DB=$< ECO_DB=$< $(TIMING_CHECK) scripts/check_eco_frozen.tcl > $(ECO_CHECK_DIR)/check_eco_frozen_base.log 2>&1; then \
	  echo "check-eco-frozen-case: the check passed the base's exit pins"; exit 1; \
	fi
	@grep '^eco-frozen: FAIL exit pins' $(ECO_CHECK_DIR)/check_eco_frozen_base.log
	@grep -q '^eco-frozen: 1 of [0-9]* checks failed' $(ECO_CHECK_DIR)/check_eco_frozen_base.log
	@if CHECK_CASE=$(ECO_FROZEN_CASE) BASE_DB=$< ECO_DB=$< $(TIMING_CHECK) scripts/check_eco_frozen.tcl \
	     > $(ECO_CHECK_DIR)/check_eco_frozen_case.log 2>&1; then \
	  echo "check-eco-frozen-case: the check passed a moved flop"; exit 1; \
	fi
	@grep '^eco-frozen: FAIL frozen cells moved: 1 of' $(ECO_CHECK_DIR)/check_eco_frozen_case.log
	@grep -q '^eco-frozen: 2 of [0-9]* checks failed' $(ECO_CHECK_DIR)/check_eco_frozen_case.log
	@echo "check-eco-frozen-case: failed as it should"

# Spare cells of a final layout: count by master and cluster, ties, loads,
# placement and reach, with the list for the hand-off and a map: layout,
# check folder
# Each target names its layout outright, since the base's stage rules would
# rebuild a layout in any folder given as BUILD.
SPARES_CHECK = $(PNR) scripts/check_spares.tcl

define check_spares
	@echo "check-spares: $(1)"
	@mkdir -p $(2)
	@SPARES_DB=$(1) SPARES_LIST=$(2)/spare_cells.csv SPARES_MAP=$(2)/spares.svg $(SPARES_CHECK) > $(2)/check_spares.log 2>&1 || { grep '^spares:' $(2)/check_spares.log || tail -20 $(2)/check_spares.log; exit 1; }
	@grep '^spares:' $(2)/check_spares.log
endef

check-spares: $(BUILD)/$(CHECK_STAGE).odb
	$(call check_spares,$<,$(BUILD)/checks)

check-spares-eco: $(ECO_BUILD)/6_final.odb
	$(call check_spares,$<,$(ECO_BUILD)/checks)

# The check must fail on the base with one cluster removed, and with one
# spare input left floating
SPARES_REMOVED_CASE := tests/cases/spares_cluster_removed.tcl
SPARES_FLOATING_CASE := tests/cases/spares_input_floating.tcl

check-spares-case: $(BUILD)/6_final.odb
	@mkdir -p $(CHECKS)
	@echo "check-spares-case: $(SPARES_REMOVED_CASE)"
	@if CHECK_CASE=$(SPARES_REMOVED_CASE) SPARES_DB=$< $(SPARES_CHECK) > $(CHECKS)/check_spares_removed.log 2>&1; then \
	  echo "check-spares-case: the check passed a layout with a cluster removed"; exit 1; \
	fi
	@grep '^spares: FAIL .* has no complete cluster within 200 um$$' $(CHECKS)/check_spares_removed.log
	@echo "check-spares-case: $(SPARES_FLOATING_CASE)"
	@if CHECK_CASE=$(SPARES_FLOATING_CASE) SPARES_DB=$< $(SPARES_CHECK) > $(CHECKS)/check_spares_floating.log 2>&1; then \
	  echo "check-spares-case: the check passed a floating spare input"; exit 1; \
	fi
	@grep '^spares: FAIL spare_c00_nand2_1/A is floating$$' $(CHECKS)/check_spares_floating.log
	@echo "check-spares-case: failed as it should"

# Base-layer fingerprints of the final layouts against the committed ones
# make record-fingerprints copies the built ones into runs/fingerprints.
FINGERPRINT = $(KLAYOUT_PYTHON) scripts/fingerprint.py
FINGERPRINT_NAME ?= base
FINGERPRINT_CASE := tests/cases/fingerprint_moved_cell.rule

check-fingerprint: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	@echo "check-fingerprint: $(BUILD) against runs/fingerprints/$(FINGERPRINT_NAME).txt"
	@$(FINGERPRINT) --def $(BUILD)/6_final.def --gds $(BUILD)/6_final.gds --title '$(REVISION)' \
	  --out $(BUILD)/fingerprint.txt --against runs/fingerprints/$(FINGERPRINT_NAME).txt

check-fingerprint-eco: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds
	@echo "check-fingerprint: $(ECO_BUILD) against runs/fingerprints/eco.txt"
	@$(FINGERPRINT) --def $(ECO_BUILD)/6_final.def --gds $(ECO_BUILD)/6_final.gds --title '$(ECO_REVISION)' \
	  --out $(ECO_BUILD)/fingerprint.txt --against runs/fingerprints/eco.txt

# The check must fail on the base with one cell moved by a site
check-fingerprint-case: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	@echo "check-fingerprint-case: $(FINGERPRINT_CASE)"
	@mkdir -p $(CHECKS)
	@if $(FINGERPRINT) --def $(BUILD)/6_final.def --gds $(BUILD)/6_final.gds --title '$(REVISION)' --case $(FINGERPRINT_CASE) \
	     --out $(CHECKS)/fingerprint_case.txt --against runs/fingerprints/base.txt > $(CHECKS)/fingerprint_case.log 2>&1; then \
	  echo "check-fingerprint-case: the check passed a moved cell"; exit 1; \
	fi
	@grep '^fingerprint: FAIL 1 of [0-9]* lines of' $(CHECKS)/fingerprint_case.log
	@echo "check-fingerprint-case: failed as it should"

record-fingerprints:
	@mkdir -p runs/fingerprints
	cp $(BUILD)/fingerprint.txt runs/fingerprints/base.txt
	cp $(ECO_BUILD)/fingerprint.txt runs/fingerprints/eco.txt
	cp $(GRADE90_BUILD)/fingerprint.txt runs/fingerprints/grade90.txt
	cp $(COMPACT_BUILD)/fingerprint.txt runs/fingerprints/compact.txt
	cp $(LOWPOWER_BUILD)/fingerprint.txt runs/fingerprints/lowpower.txt

# Whole sign-off of the base, ECO, metal-only and low-power revisions, the
# 90 MHz grade and the compact derivative, with the own checks of each and
# the hand-off
# Every step runs, and the failures are listed at the end.
SIGNOFF_BASE := $(or $(SIGNOFF_DIR),build/signoff)/$(DESIGN)
SIGNOFF_ECO := $(or $(SIGNOFF_DIR),build/signoff)/$(DESIGN)_eco
SIGNOFF_GRADE90 := $(or $(SIGNOFF_DIR),build/signoff)/$(DESIGN)_90mhz
BASE_CHECKS := check-floorplan check-clock-tree-final scan-shift reset-x check-views check-views-case sram-slew check-spares check-fingerprint
ECO_CHECKS := check-eco-sdc check-eco-sdc-case check-eco-frozen check-eco-frozen-case check-eco-clock-tree scan-shift-eco reset-x-eco check-eco-views eco-port-slack \
              check-spares-eco check-spares-case check-fingerprint-eco check-fingerprint-case

signoff: $(BUILD)/6_final.gds $(NETLIST) $(VIEWS) $(PIN_TABLE) eco
	@failed=""; \
	echo "signoff: base revision"; \
	$(SIGNOFF) --record --out $(SIGNOFF_BASE) $(CONFIG) || failed="$$failed base-signoff"; \
	for step in $(BASE_CHECKS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory CHECK_STAGE=6_final $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff: bench-case"; \
	$(MAKE) --no-print-directory bench-case || failed="$$failed bench-case"; \
	echo "signoff: ECO revision"; \
	$(SIGNOFF) --record --out $(SIGNOFF_ECO) $(ECO_CONFIG) || failed="$$failed eco-signoff"; \
	for step in $(ECO_CHECKS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff: metal-only revision"; \
	$(MAKE) --no-print-directory metal-layout || failed="$$failed metal-layout"; \
	$(SIGNOFF) --record --out $(SIGNOFF_METAL) $(METAL_CONFIG) || failed="$$failed metal-signoff"; \
	for step in $(METAL_CHECKS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff: 90 MHz grade"; \
	$(MAKE) --no-print-directory grade90 GRADE90_TARGET="$(GRADE90_SDC) gds views pins" || failed="$$failed grade90-layout"; \
	$(SIGNOFF) --record --out $(SIGNOFF_GRADE90) $(GRADE90_CONFIG) || failed="$$failed grade90-signoff"; \
	$(MAKE) --no-print-directory grade90-checks GRADE90_SIGNOFF=$(SIGNOFF_GRADE90) || failed="$$failed grade90-checks"; \
	echo "signoff: compact derivative"; \
	$(MAKE) --no-print-directory compact COMPACT_TARGET="gds views pins" || failed="$$failed compact-layout"; \
	$(SIGNOFF) --record --out $(COMPACT_SIGNOFF) $(COMPACT_CONFIG) || failed="$$failed compact-signoff"; \
	$(MAKE) --no-print-directory compact-checks || failed="$$failed compact-checks"; \
	echo "signoff: low-power revision"; \
	$(MAKE) --no-print-directory lowpower LOWPOWER_TARGET="gds views pins" || failed="$$failed lowpower-layout"; \
	$(SIGNOFF) --record --out $(LOWPOWER_SIGNOFF) $(LOWPOWER_CONFIG) || failed="$$failed lowpower-signoff"; \
	$(MAKE) --no-print-directory lowpower-checks || failed="$$failed lowpower-checks"; \
	echo "signoff: hand-off of the four revisions, the grade and the compact"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the four revisions, the 90 MHz grade, the compact derivative, their hand-off and every own check passed"

# Clock tree of the final layouts on the sign-off's parasitics
check-clock-tree-final: $(BUILD)/6_final.def
	TREE_DEF=$(BUILD)/6_final.def SPEF_SLOW=$(SIGNOFF_BASE)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(SIGNOFF_BASE)/parasitics/ff_n40C_1v95.spef \
	  $(TIMING_CHECK) scripts/check_clock_tree.tcl

check-eco-clock-tree: $(ECO_BUILD)/6_final.def
	TREE_DEF=$(ECO_BUILD)/6_final.def SDC=$(ECO_SDC) SPEF_SLOW=$(SIGNOFF_ECO)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(SIGNOFF_ECO)/parasitics/ff_n40C_1v95.spef \
	  $(TIMING_CHECK) scripts/check_clock_tree.tcl

# Port slack of the exit, ADC and phase stream groups on the sign-off's
# parasitics: the base against its own and the revised budgets, then the ECO
eco-port-slack: $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb
	@for run in "$(BUILD) $(SDC) $(SIGNOFF_BASE)" "$(BUILD) $(ECO_SDC) $(SIGNOFF_BASE)" "$(ECO_BUILD) $(ECO_SDC) $(SIGNOFF_ECO)"; do \
	  set -- $$run; \
	  DB=$$1/6_final.odb SDC=$$2 SPEF_SLOW=$$3/parasitics/ss_100C_1v60.spef SPEF_FAST=$$3/parasitics/ff_n40C_1v95.spef \
	    $(PNR) scripts/port_slack.tcl > $(ECO_BUILD)/logs/port_slack.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/port_slack.log; exit 1; }; \
	  grep '^ports:' $(ECO_BUILD)/logs/port_slack.log; \
	done

# Scan shift and four-state reset on the ECO's netlist
scan-shift-eco: $(ECO_BUILD)/6_final.v
	CHECKS=$(ECO_BUILD)/checks SIM_COMMAND='$(call SIM,scan_shift_tb,)' scripts/scan_shift.py --netlist $<

reset-x-eco: $(NETLIST) $(ECO_BUILD)/6_final.v
	CHECKS=$(ECO_BUILD)/checks SIM_COMMAND='$(call SIM,reset_x_tb,)' NETLIST=$(NETLIST) LAYOUT_NETLIST=$(ECO_BUILD)/6_final.v scripts/reset_x.sh

# Hand-off SDCs of each mode and corner, with every port delay resolved
# Each revision's delays count from its own arrivals on its hand-off netlist and SPEF.
HANDOFF_SDC_INPUTS := constraints/shift.sdc flow/handoff_sdc.py flow/handoff_sdc.tcl tools/tools.mk
HANDOFF_SDCS := $(BUILD)/handoff_sdc/$(DESIGN)_func_ss_100C_1v60.sdc $(ECO_BUILD)/handoff_sdc/$(DESIGN)_func_ss_100C_1v60.sdc \
                $(METAL_HANDOFF_SDC)

# Hand-off SDCs of one revision: name, build folder, SDC, setting that holds
# the title's revision name
define handoff_sdc
$(KEYS)/handoff_sdc_$(1).key: $(2)/views/$(DESIGN).lef $(2)/6_final.v FORCE
	$$(call update_key,$(2)/6_final.v $(2)/views/$(DESIGN)_ss_100C_1v60.spef $(2)/views/$(DESIGN)_ff_n40C_1v95.spef $(3) $(HANDOFF_SDC_INPUTS),$(4))

$(2)/handoff_sdc/$(DESIGN)_func_ss_100C_1v60.sdc: $(KEYS)/handoff_sdc_$(1).key
	@echo "handoff sdc: $(1) from $(3) and constraints/shift.sdc"
	@TIMING_CHECK='$$(TIMING_CHECK)' flow/handoff_sdc.py --revision '$$($(4))' --func $(3) --shift constraints/shift.sdc \
	  --netlist $(2)/6_final.v --views $(2)/views --out $(2)/handoff_sdc
endef

REVISION ?= base revision
ECO_REVISION := ECO revision
$(eval $(call handoff_sdc,base,$(BUILD),$(SDC),REVISION))
$(eval $(call handoff_sdc,eco,$(ECO_BUILD),$(ECO_SDC),ECO_REVISION))
$(eval $(call handoff_sdc,metal,$(METAL_BUILD),$(ECO_SDC),METAL_REVISION))

# Hand-off views of the revisions, the 90 MHz grade and the compact
# Each revision's folder holds its GDS, LEF, Liberty at both corners, netlist,
# SPEF at both corners, the resolved SDC of each mode and corner, the pin order,
# the pin table and the spare cells. The ECO's touched-cell list is reconciled
# with the sign-off's frozen figures, and the hand-off SDCs are checked last.
HANDOFF := build/handoff

handoff: $(BUILD)/6_final.gds $(VIEWS) $(PIN_TABLE) eco metal-layout $(HANDOFF_SDCS)
	@$(MAKE) --no-print-directory grade90 GRADE90_TARGET="gds views pins $(GRADE90_BUILD)/handoff_sdc/$(DESIGN)_func_ss_100C_1v60.sdc"
	@$(MAKE) --no-print-directory compact COMPACT_TARGET="gds views pins $(COMPACT_BUILD)/handoff_sdc/$(DESIGN)_func_ss_100C_1v60.sdc"
	@$(MAKE) --no-print-directory lowpower LOWPOWER_TARGET="gds views pins $(LOWPOWER_BUILD)/handoff_sdc/$(DESIGN)_func_ss_100C_1v60.sdc"
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/base $(HANDOFF)/eco $(HANDOFF)/metal $(HANDOFF)/grade90 $(HANDOFF)/compact $(HANDOFF)/lowpower
	@for revision in base eco metal grade90 compact lowpower; do \
	  flop=$(SPARE_FLOP); \
	  case $$revision in \
	    base) from=$(BUILD); order=flow/pin_order.txt ;; \
	    eco) from=$(ECO_BUILD); order=eco/pin_order.txt ;; \
	    metal) from=$(METAL_BUILD); order=eco/pin_order.txt ;; \
	    grade90) from=$(GRADE90_BUILD); order=flow/pin_order.txt ;; \
	    compact) from=$(COMPACT_BUILD); order=compact/pin_order.txt; flop=$(COMPACT_SPARE_FLOP) ;; \
	    lowpower) from=$(LOWPOWER_BUILD); order=flow/pin_order.txt; flop=$(LOWPOWER_SPARE_FLOP) ;; \
	  esac; \
	  to=$(HANDOFF)/$$revision; \
	  cp $$from/6_final.gds $$to/$(DESIGN).gds; \
	  cp $$from/6_final.v $$to/$(DESIGN).v; \
	  cp $$from/views/$(DESIGN).lef $$to/; \
	  for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    cp $$from/views/$(DESIGN)_$$corner.lib $$from/views/$(DESIGN)_$$corner.spef $$to/; \
	    cp $$from/handoff_sdc/$(DESIGN)_func_$$corner.sdc $$from/handoff_sdc/$(DESIGN)_shift_$$corner.sdc $$to/; \
	  done; \
	  rm -f $$from/views/$(DESIGN).sdc; \
	  cp $$order $$to/pin_order.txt; \
	  cp $$from/pin_table.csv $$to/; \
	  if [ $$revision = metal ]; then \
	    cp $(METAL_BUILD)/spares_used.csv $$to/spare_cells.csv; \
	    echo "handoff: $$revision in $$to, $$(grep -c ',used,' $$to/spare_cells.csv) spare cells used, $$(grep -c ',left,' $$to/spare_cells.csv) left"; \
	  else \
	    SPARE_FLOP=$$flop SPARES_DB=$$from/6_final.odb SPARES_LIST=$$to/spare_cells.csv $(SPARES_CHECK) > $(HANDOFF)/spares_$$revision.log 2>&1 || { tail -20 $(HANDOFF)/spares_$$revision.log; exit 1; }; \
	    echo "handoff: $$revision in $$to, $$(($$(wc -l < $$to/spare_cells.csv) - 1)) spare cells listed"; \
	  fi; \
	done
	@$(call mask_diff,$(ECO_BUILD)/6_final.gds,$(METAL_BUILD)/6_final.gds,$(HANDOFF)/metal/mask_layers.csv,$(HANDOFF)/mask_layers.log)
	@$(SIGNOFF) --out $(HANDOFF)/frozen --only frozen $(ECO_CONFIG) > $(HANDOFF)/frozen.log 2>&1 || { tail -20 $(HANDOFF)/frozen.log; exit 1; }
	@scripts/touched_cells.py --start $(BUILD)/6_final.def --final $(ECO_BUILD)/6_final.def \
	  --figures $(HANDOFF)/frozen/report.json --out $(HANDOFF)/eco/touched_cells.txt
	@$(MAKE) --no-print-directory touched-cells-case check-handoff-sdc check-handoff-sdc-case

# The touched-cell list must fail against the sign-off's figures with the base
# standing in for the ECO revision
touched-cells-case: $(BUILD)/6_final.def
	@echo "touched-cells-case: $(BUILD)/6_final.def as the ECO revision"
	@test -s $(HANDOFF)/frozen/report.json || { echo "touched-cells-case: run make handoff first"; exit 1; }
	@mkdir -p $(ECO_CHECK_DIR)
	@if scripts/touched_cells.py --start $< --final $< --figures $(HANDOFF)/frozen/report.json \
	     --out $(ECO_CHECK_DIR)/touched_cells_case.txt > $(ECO_CHECK_DIR)/touched_cells_case.log 2>&1; then \
	  echo "touched-cells-case: the list passed the base as the ECO"; exit 1; \
	fi
	@grep '^touched: added 0 differs from the sign-off' $(ECO_CHECK_DIR)/touched_cells_case.log
	@echo "touched-cells-case: failed as it should"

# Hand-off SDCs read in a plain timer against the specification's budgets
HANDOFF_CHECK = TIMING_CHECK='$(TIMING_CHECK)' scripts/check_handoff_sdc.py --handoff $(HANDOFF)
HANDOFF_SDC_CASES := tests/cases/handoff_sdc_source.rule tests/cases/handoff_sdc_looser.rule tests/cases/handoff_sdc_tighter.rule \
                     tests/cases/handoff_sdc_metal_base_adc.rule

check-handoff-sdc:
	@echo "check-handoff-sdc: $(HANDOFF)"
	@$(HANDOFF_CHECK) --out $(CHECKS)/handoff_sdc

# The check must fail on an SDC that still loads the sign-off's procedures,
# on one port delay 1 ns looser or 1 ns tighter than its budget, and on the
# metal-only revision's SDC with one ADC bit at the base revision's budget
check-handoff-sdc-case:
	@mkdir -p $(CHECKS)
	@for case in $(HANDOFF_SDC_CASES); do \
	  name=$$(basename $$case .rule); \
	  echo "check-handoff-sdc-case: $$case"; \
	  if $(HANDOFF_CHECK) --case $$case --out $(CHECKS)/$$name > $(CHECKS)/check_$$name.log 2>&1; then \
	    echo "check-handoff-sdc-case: the check passed $$case"; exit 1; \
	  fi; \
	  grep -E '^handoff-check: (case|FAIL)|^handoff-check:   ' $(CHECKS)/check_$$name.log; \
	  grep -q '^handoff-check: case: each failure comes from the case' $(CHECKS)/check_$$name.log || exit 1; \
	done
	@echo "check-handoff-sdc-case: failed as it should"

# Lock, design, bench and mutants from the sources alone
function:
	$(SIGNOFF) $(SIGNOFF_OUT) $(CONFIG) --only lock,design,bench,coverage,mutants

# Continuous integration, every step run and the failures listed at the end
CI_STEPS := function bench-case place equiv early check-floorplan check-floorplan-case reset-x reset-x-case scan-shift scan-shift-case \
            check-eco-sdc check-eco-sdc-case check-grade90-sdc check-grade90-sdc-case alerts-sim alerts-sim-case compact-early lowpower-early

# The compact's floorplan check, its failing case and its early sign-off on
# its placement
compact-early: $(NETLIST)
	@failed=""; \
	for step in check-floorplan check-floorplan-case early; do \
	  echo "compact-early: $$step"; \
	  $(MAKE) --no-print-directory $(COMPACT_SETTINGS) $(COMPACT_CHECK_SETTINGS) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact-early: failed:$$failed"; exit 1; fi

ci: tools
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: passed"

clean:
	rm -rf $(BUILD) build/signoff/$(DESIGN) build/signoff/$(DESIGN).early

FORCE:
