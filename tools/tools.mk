# Helmsman tool commands

FLOW_THREADS ?= 8
export FLOW_THREADS

# Synthesis: gatesyn with the project's script
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Layout: laypnr, which takes OpenROAD's commands and Tcl
PNR_TOOL ?= laypnr
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS)

# Pictures and the floorplan check: OpenROAD itself, which reads DEF
VIEW_TOOL ?= openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash

# Equivalence: eqcheck, driven by tools/eqcheck.sh
EQ_RUN = tools/eqcheck.sh
EQ_FILES = tools/eqcheck.sh tools/eqcheck_pads.pl

# Long bench runs outside the sign-off bench: Verilator, as in the sign-off bench, through tools/bench_sim.sh
BENCH_LONG_RUN = BENCH_SIMULATOR=verilator tools/bench_sim.sh

# Seeded bench regression: poppy, through tools/bench_sim.sh
REGRESSION_RUN = BENCH_SIMULATOR=poppy tools/bench_sim.sh

# Long bench run of the own time window: poppy, through tools/bench_sim.sh
BENCH_WINDOW_RUN = BENCH_SIMULATOR=poppy tools/bench_sim.sh

# Timed BIST run on the routed netlist: poppy with SDF, through tools/bist_timed.sh
BIST_RUN = tools/bist_timed.sh

# Sign-off command
SIGNOFF ?= signoff
