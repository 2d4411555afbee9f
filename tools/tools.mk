# Tool commands

THREADS ?= 4
TOOLS = gatesyn laypnr poppy eqcheck signoff openroad klayout

# Synthesis: output folder, optional TAPS
SYNTH = gatesyn tools/synth.tcl $(1) $(2)
SYNTH_FILES = tools/synth.tcl

# Lint: top, trusted models, sources
LINT = gatesyn lint --rules chip --top $(1) $(addprefix --ours ,$(2)) $(3)

# Simulator: bench top, sources and plusargs
SIM = poppy sim --threads $(THREADS) --seed 1 --top $(1) $(2)

# Place and route, the layout stages at the flow's own thread count
PNR = laypnr -no_splash -threads $(THREADS) -exit
PNR_FLOW = laypnr -no_splash -threads $(FLOW_THREADS) -exit

# Equivalence: name, netlist, synthesis stages, optional "scan"
EQUIV = tools/eqcheck.sh
EQUIV_FILES = tools/eqcheck.sh tools/eqcheck.yaml.in
EQUIV_NETLIST = $(PNR) tools/write_netlist.tcl

# Sign-off
SIGNOFF = signoff run -j $(THREADS)

# GDS merge: technology file, DEF, GDS files, output, merge script
GDS_MERGE = klayout -zz -rd top=$(TOP) -rd lyt_file=$(1) -rd def_file=$(2) -rd gds_files="$(3)" \
            -rd out_file=$(4) -r $(5)

# Timing checks in the open timer
TIMING_CHECK = openroad -no_splash -threads $(THREADS) -exit

# Pictures
PICTURE = env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit

# Tree builder hooks: trials that the layout stages take back (try_and_undo)
# and the options that copy clock gates (gate_copy_options)
TRIAL_HOOK := tools/trial.tcl
export TRIAL_HOOK
