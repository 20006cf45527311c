# SYNTHESIS: gatesyn
SYNTH_SCRIPT := tools/synth.tcl
export SYNTH_EFFORT ?= 2
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SETTINGS := $(SYNTH_VERSION) $(SYNTH_EFFORT)
RUN_SYNTH = gatesyn $(SYNTH_SCRIPT)
# The logic that an ECO inserts, built alone.
RUN_SYNTH_INSERT = gatesyn tools/synth_insert.tcl

# LAYOUT: laypnr, which runs OpenROAD scripts
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_SETTINGS := $(PNR_VERSION)
# The layout scripts source this hook where they set their wire values.
export PNR_ESTIMATES := tools/estimates.tcl
run_pnr = laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null \
  || { tail -30 $(2); exit 1; }

# EQUIVALENCE: eqcheck
EQUIV_NETLIST ?= $(LAYOUT_DIR)/$(DESIGN_NAME).v
RUN_EQUIV = bash tools/equiv.sh $(EQUIV_NETLIST)

TOOL_COMMANDS := gatesyn laypnr eqcheck
