# Tool commands

# Synthesis
SYNTH_EXE     := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>&1 | head -n 1)
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH          = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route
PNR_EXE     := laypnr
PNR_VERSION := $(shell $(PNR_EXE) --version 2>&1 | head -n 1)
PNR          = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)

# Antenna check of routed layouts
# The router's own check leaves out the input pins of macros, so the open layout tool
# checks each routed DEF as sign-off does.
LAYOUT_CHECK_EXE     := openroad
LAYOUT_CHECK_VERSION := $(LAYOUT_CHECK_EXE) $(strip $(shell $(LAYOUT_CHECK_EXE) -version 2>&1 | head -n 1))
export ANTENNA_CHECK  = $(LAYOUT_CHECK_EXE) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence
EQUIV_EXE     := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>&1 | head -n 1)
EQUIV_SCRIPT   = tools/eqcheck.sh
EQUIV          = $(EQUIV_SCRIPT)

# Log screens
LOG_CHECK = tools/check_log.sh

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION)

# Testbench in four states
FOUR_STATE = tools/bench_poppy.sh

# Testbench on planted faults
BENCH_FAILS = tools/bench_fails.sh
