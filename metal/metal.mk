# Polaris-DAS metal-only revision: RTL copy and synthesis
# rtl/ stays as released. The revision's RTL is a copy with metal/alerts.patch
# applied, which metal/design.json names, so that its sign-off, equivalence
# and benches see the new registers and the released layouts rebuild unchanged.

METAL_BUILD := $(BUILD)/metal
METAL_RTL_DIR := $(METAL_BUILD)/rtl
METAL_DESIGN := metal/design.json
METAL_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')
METAL_NETLIST := $(METAL_BUILD)/synth/$(DESIGN).v
METAL_CONFIG := signoff/$(DESIGN)_metal.toml

$(KEYS)/metal_rtl.key: FORCE
	$(call update_key,$(RTL) metal/alerts.patch)

# Copy the released RTL and apply the change
$(METAL_RTL_DIR)/.applied: $(KEYS)/metal_rtl.key
	@echo "metal rtl: rtl/ with metal/alerts.patch in $(METAL_RTL_DIR)"
	@rm -rf $(METAL_RTL_DIR) && mkdir -p $(METAL_RTL_DIR)
	@cp $(RTL) $(METAL_RTL_DIR)/
	@patch -s -p2 -d $(METAL_RTL_DIR) < metal/alerts.patch
	@for file in $(METAL_RTL); do test -s $$file || { echo "metal rtl: $$file is missing"; exit 1; }; done
	@touch $@

metal-rtl: $(METAL_RTL_DIR)/.applied

# Synthesis of the new RTL, for the equivalence of the revision's netlist
$(KEYS)/metal_synth.key: $(METAL_RTL_DIR)/.applied FORCE
	$(call update_key,$(METAL_DESIGN) $(METAL_RTL) $(ECO_SDC) $(SYNTH_FILES) tools/tools.mk,$(SYNTH_READS))

$(METAL_NETLIST): $(KEYS)/metal_synth.key
	@echo "metal synth: $(METAL_DESIGN)"
	@rm -rf $(METAL_BUILD)/synth && mkdir -p $(METAL_BUILD)/synth
	@DESIGN_JSON=$(METAL_DESIGN) SDC=$(ECO_SDC) $(call SYNTH,$(METAL_BUILD)/synth) > $(METAL_BUILD)/synth/synth.log 2>&1 || { tail -20 $(METAL_BUILD)/synth/synth.log; exit 1; }
	@cat $(METAL_BUILD)/synth/results.rpt

metal-synth: $(METAL_NETLIST)

# Layout of the metal-only revision, in four steps on the ECO revision
# Step 1 stops unless the ECO revision's base layers match the committed
# fingerprint of release 1.3's ECO revision, since the change must be judged
# against the base on the masks.
METAL_READS := $(LAYOUT_READS) SHIFT_SDC
METAL_LAYOUT = BUILD=$(METAL_BUILD) SDC=$(ECO_SDC) $(PNR_FLOW)

$(KEYS)/metal/1_patch.key: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds FORCE
	$(call update_key,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds runs/fingerprints/eco.txt \
	  scripts/fingerprint.py metal/1_patch.tcl flow/setup.tcl $(ECO_SDC) tools/tools.mk,$(METAL_READS))

$(METAL_BUILD)/1_patch.def: $(KEYS)/metal/1_patch.key
	@mkdir -p $(METAL_BUILD)/logs
	@echo "metal start: $(ECO_BUILD) against runs/fingerprints/eco.txt"
	@$(FINGERPRINT) --def $(ECO_BUILD)/6_final.def --gds $(ECO_BUILD)/6_final.gds --title '$(ECO_REVISION), start of the metal-only revision' \
	  --out $(METAL_BUILD)/start_fingerprint.txt --against runs/fingerprints/eco.txt > $(METAL_BUILD)/logs/start_fingerprint.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/logs/start_fingerprint.log; echo "metal start: not release 1.3's ECO revision, stopped"; exit 1; }
	@grep '^fingerprint: PASS' $(METAL_BUILD)/logs/start_fingerprint.log
	@echo "metal 1_patch: metal/1_patch.tcl"
	@$(METAL_LAYOUT) metal/1_patch.tcl > $(METAL_BUILD)/logs/1_patch.log 2>&1 || { tail -30 $(METAL_BUILD)/logs/1_patch.log; exit 1; }
	@grep '^metal: .* nets to route' $(METAL_BUILD)/logs/1_patch.log

$(KEYS)/metal/2_route.key: $(METAL_BUILD)/1_patch.def FORCE
	$(call update_key,$(METAL_BUILD)/1_patch.def $(METAL_BUILD)/changed_nets.txt metal/2_route.tcl tools/tools.mk,$(METAL_READS))

$(METAL_BUILD)/2_route.def: $(KEYS)/metal/2_route.key
	@echo "metal 2_route: metal/2_route.tcl"
	@$(METAL_LAYOUT) metal/2_route.tcl > $(METAL_BUILD)/logs/2_route.log 2>&1 || { tail -30 $(METAL_BUILD)/logs/2_route.log; exit 1; }
	@grep '^metal:' $(METAL_BUILD)/logs/2_route.log

$(KEYS)/metal/3_splice.key: $(METAL_BUILD)/2_route.def FORCE
	$(call update_key,$(METAL_BUILD)/1_patch.def $(METAL_BUILD)/2_route.def $(METAL_BUILD)/changed_nets.txt metal/splice.py metal/3_load.tcl tools/tools.mk,$(METAL_READS))

$(METAL_BUILD)/3_splice.odb: $(KEYS)/metal/3_splice.key
	@echo "metal 3_splice: metal/splice.py and metal/3_load.tcl"
	@metal/splice.py --patched $(METAL_BUILD)/1_patch.def --routed $(METAL_BUILD)/2_route.def --nets $(METAL_BUILD)/changed_nets.txt \
	  --out $(METAL_BUILD)/3_splice.def
	@$(METAL_LAYOUT) metal/3_load.tcl > $(METAL_BUILD)/logs/3_load.log 2>&1 || { tail -30 $(METAL_BUILD)/logs/3_load.log; exit 1; }

$(KEYS)/metal/6_final.key: $(METAL_BUILD)/3_splice.odb FORCE
	$(call update_key,$(METAL_BUILD)/3_splice.def $(ECO_SDC) $(SHIFT_SDC) flow/setup.tcl flow/shift_mode.tcl metal/4_final.tcl tools/tools.mk,$(METAL_READS))

$(METAL_BUILD)/6_final.odb: $(KEYS)/metal/6_final.key
	@echo "metal 6_final: metal/4_final.tcl"
	@$(METAL_LAYOUT) metal/4_final.tcl > $(METAL_BUILD)/logs/4_final.log 2>&1 || { tail -30 $(METAL_BUILD)/logs/4_final.log; exit 1; }
	@grep '^metal:' $(METAL_BUILD)/logs/4_final.log

$(METAL_BUILD)/6_final.def $(METAL_BUILD)/6_final.v $(METAL_BUILD)/6_final.spef: $(METAL_BUILD)/6_final.odb

metal: $(METAL_BUILD)/6_final.gds $(METAL_NETLIST)

# Checks of the metal-only revision that make signoff runs after its sign-off
METAL_CHECKS = check-metal-clock-tree scan-shift-metal reset-x-metal sram-slew-metal metal-port-slack check-metal-views \
               alerts-sim alerts-sim-case alerts-sim-metal mask-diff-case

# Parasitics, views, pin table and hand-off SDCs of the metal-only revision
$(eval $(call parasitics,metal_parasitics,$(METAL_BUILD),$(METAL_BUILD)/6_final.def,$(METAL_CONFIG)))

METAL_VIEWS := $(METAL_BUILD)/views/$(DESIGN).lef

$(KEYS)/metal_views.key: $(METAL_BUILD)/6_final.odb $(METAL_BUILD)/parasitics/ss_100C_1v60.spef FORCE
	$(call update_key,$(METAL_BUILD)/6_final.odb $(METAL_BUILD)/parasitics/ss_100C_1v60.spef $(METAL_BUILD)/parasitics/ff_n40C_1v95.spef $(ECO_SDC) $(VIEWS_FILES))

$(METAL_VIEWS): $(KEYS)/metal_views.key
	@echo "metal views: $(METAL_BUILD)/6_final.odb"
	$(call write_views,$(METAL_BUILD),$(ECO_SDC),$(METAL_BUILD)/logs)

METAL_VIEW_PATHS := $(METAL_BUILD)/checks/view_paths_slow.csv

$(METAL_VIEW_PATHS): $(METAL_VIEWS) $(METAL_BUILD)/6_final.def scripts/view_paths.tcl
	@echo "metal view paths: $(METAL_BUILD)/6_final.def"
	$(call view_paths,$(METAL_BUILD),$(ECO_SDC),$(METAL_BUILD)/checks)

$(METAL_BUILD)/pin_table.csv: $(METAL_BUILD)/6_final.odb flow/pin_table.tcl
	@DB=$< TABLE=$@ $(PNR) flow/pin_table.tcl > $(METAL_BUILD)/logs/pin_table.log 2>&1 || { tail -20 $(METAL_BUILD)/logs/pin_table.log; exit 1; }
	@grep '^pins:' $(METAL_BUILD)/logs/pin_table.log

METAL_REVISION := metal-only revision
METAL_HANDOFF_SDC := $(METAL_BUILD)/handoff_sdc/$(DESIGN)_func_ss_100C_1v60.sdc

metal-layout: $(METAL_BUILD)/6_final.gds $(METAL_NETLIST) $(METAL_VIEWS) $(METAL_BUILD)/pin_table.csv $(METAL_HANDOFF_SDC)

# Own checks of the metal-only revision on its sign-off's parasitics
SIGNOFF_METAL := $(or $(SIGNOFF_DIR),build/signoff)/$(DESIGN)_metal

check-metal-views: $(METAL_VIEWS) $(METAL_VIEW_PATHS)
	scripts/check_views.py --views $(METAL_BUILD)/views --pin-order eco/pin_order.txt $(call views_insertion,$(METAL_BUILD)/logs) \
	  $(call view_tables,$(METAL_BUILD)/checks) --budget adc=6.7 --budget phase_out=6.7 --budget thru_out=7.3

# Both trees, each with the new sinks that the change joined to its leaves
METAL_NEW_SINKS_clk := u_reset_apb_clk.stage*/CLK u_alert_sync.toggle*/CLK
METAL_NEW_SINKS_pclk := u_alert_sync.u_sync_toggle.*/CLK u_alert_sync.toggle_seen*/CLK u_apb_regs.alert_dropped*/CLK

check-metal-clock-tree: $(METAL_BUILD)/6_final.def
	@mkdir -p $(METAL_BUILD)/checks
	@for clock in clk pclk; do \
	  case $$clock in clk) sinks='$(METAL_NEW_SINKS_clk)' ;; pclk) sinks='$(METAL_NEW_SINKS_pclk)' ;; esac; \
	  CLOCK=$$clock NEW_SINKS="$$sinks" TREE_DEF=$(METAL_BUILD)/6_final.def SDC=$(ECO_SDC) \
	    SPEF_SLOW=$(SIGNOFF_METAL)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(SIGNOFF_METAL)/parasitics/ff_n40C_1v95.spef \
	    $(TIMING_CHECK) scripts/check_clock_tree.tcl > $(METAL_BUILD)/checks/clock_tree_$$clock.log 2>&1 \
	    || { grep '^check:' $(METAL_BUILD)/checks/clock_tree_$$clock.log | tail -20; exit 1; }; \
	  grep '^check:' $(METAL_BUILD)/checks/clock_tree_$$clock.log | grep -v 'also late'; \
	done

scan-shift-metal: $(METAL_BUILD)/6_final.v
	CHECKS=$(METAL_BUILD)/checks SIM_COMMAND='$(call SIM,scan_shift_tb,)' scripts/scan_shift.py --netlist $<

reset-x-metal: $(METAL_NETLIST) $(METAL_BUILD)/6_final.v
	CHECKS=$(METAL_BUILD)/checks DESIGN_JSON=$(METAL_DESIGN) SIM_COMMAND='$(call SIM,reset_x_tb,)' NETLIST=$(METAL_NETLIST) \
	  LAYOUT_NETLIST=$(METAL_BUILD)/6_final.v scripts/reset_x.sh

sram-slew-metal: $(METAL_BUILD)/6_final.odb
	@echo "sram-slew: $(METAL_BUILD)/6_final.odb"
	@mkdir -p $(METAL_BUILD)/checks
	@SLEW_DB=$(METAL_BUILD)/6_final.odb SDC=$(ECO_SDC) $(PNR) scripts/sram_slew.tcl 2>&1 | tee $(METAL_BUILD)/checks/sram_slew.log | grep '^sram-slew:'

metal-port-slack: $(METAL_BUILD)/6_final.odb
	@mkdir -p $(METAL_BUILD)/checks
	@DB=$(METAL_BUILD)/6_final.odb SDC=$(ECO_SDC) SPEF_SLOW=$(SIGNOFF_METAL)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(SIGNOFF_METAL)/parasitics/ff_n40C_1v95.spef \
	  $(PNR) scripts/port_slack.tcl > $(METAL_BUILD)/checks/port_slack.log 2>&1 || { tail -20 $(METAL_BUILD)/checks/port_slack.log; exit 1; }
	@grep '^ports:' $(METAL_BUILD)/checks/port_slack.log

# The drop alert bench on the final netlist
alerts-sim-metal: $(METAL_BUILD)/6_final.v
	@$(MAKE) --no-print-directory alerts-sim-netlist ALERTS_NETLIST=$(METAL_BUILD)/6_final.v

# Pictures for the run records: the whole layout, and the change alone
metal-image: $(METAL_BUILD)/6_final.def
	DEF=$(METAL_BUILD)/6_final.def IMAGE=runs/metal_route.png IMAGE_WIDTH=800 $(PICTURE) flow/image.tcl
	metal/change_map.py --def $(METAL_BUILD)/6_final.def --nets $(METAL_BUILD)/changed_nets.txt --spares $(METAL_BUILD)/spares_used.csv \
	  $(foreach sram,$(SRAMS),--lef $(SRAM_DIR)/lef/$(sram).lef) --out runs/metal_change.svg
