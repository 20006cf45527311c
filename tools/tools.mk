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
# The ECO level's layout netlist is release 1.2's, edited, so its search runs unguided and with a
# budget of 7,000 s: the checker gives each of its ways a share of the budget, and under 900 s the
# way that proves this netlist (in under a minute) does not get its turn.
EQUIV_HINTS = $(if $(filter $(LAYOUT_DIR)/$(DESIGN_NAME).v,$(EQUIV_NETLIST)),$(if $(filter eco_uw2,$(LAYOUT_STAGE)),none,stages),stages)
EQUIV_BUDGET = $(or $(EQUIV_BUDGET_S),$(if $(filter none,$(EQUIV_HINTS)),7000,900))
RUN_EQUIV = EQUIV_HINTS=$(EQUIV_HINTS) EQUIV_BUDGET_S=$(EQUIV_BUDGET) bash tools/equiv.sh $(EQUIV_NETLIST)

TOOL_COMMANDS := gatesyn laypnr eqcheck
