# OWN CHECKS
OWN_DIR ?= $(dir $(BUILD))own/$(LEVEL)
OWN_THREADS := 3
OWN_TIMEOUT := 1800

# The latest layout stage with a database, unless OWN_STAGE is given.
OWN_STAGE ?= $(firstword $(foreach stage,$(LAYOUT_STAGE) final eco route cts place,$(if $(wildcard $(BUILD)/$(stage)/$(DESIGN).odb),$(stage))) place)
OWN_STAGE_DIR := $(BUILD)/$(OWN_STAGE)

SIMULATE ?= bash tools/simulate.sh
export SIM_THREADS := $(OWN_THREADS)

.PHONY: own-scan own-xsim own-reset own-masks own-dropin own-spares own-eco own-power own-figures own-checks

own-figures: THREADS := $(OWN_THREADS)

# SIMULATION MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so
# they get renamed copies.
OWN_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
OWN_CELL_MODELS := $(OWN_DIR)/models/asap7_cells.v sim/fakeram7_256x32.v $(PARITY_MACRO:%=sim/%.v) sim/fakeregfile_128x64.v

$(OWN_DIR)/models/asap7_cells.v: $(OWN_KIT_MODELS)
	mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(OWN_KIT_MODELS); done > $@

# SCAN SHIFT
own-scan: $(OWN_CELL_MODELS)
	@SIMULATE="$(SIMULATE)" CELL_MODELS="$(OWN_CELL_MODELS)" bash signoff/own/scan_shift.sh \
	  $(OWN_STAGE_DIR)/$(DESIGN).v $(if $(filter place,$(OWN_STAGE)),$(PLACE_DIR),$(SCAN_DIR))/scan_chains.rpt $(OWN_DIR)/scan/$(OWN_STAGE)

# UNKNOWNS AFTER RESET
OWN_XSIM_STIMULUS := tests/cases/reset/stim.hex

own-xsim: $(OWN_CELL_MODELS) synth
	@export SIMULATE="$(SIMULATE)" CELL_MODELS="$(OWN_CELL_MODELS)"; status=0; \
	bash signoff/own/reset_x.sh rtl $(OWN_DIR)/xsim $(OWN_XSIM_STIMULUS) $(RTL_DEFINES:%=+define+%) $(RTL_FILES) || status=1; \
	bash signoff/own/reset_x.sh synth $(OWN_DIR)/xsim $(OWN_XSIM_STIMULUS) --netlist $(SYNTH_DIR)/$(DESIGN).v || status=1; \
	bash signoff/own/reset_x.sh $(OWN_STAGE) $(OWN_DIR)/xsim $(OWN_XSIM_STIMULUS) --netlist $(OWN_STAGE_DIR)/$(DESIGN).v \
	  || status=1; \
	exit $$status

# RESET CLOCKING
# Registers that the reset clears must see its first acting edge through every clock gate above them.
OWN_RESET_DIR := $(OWN_DIR)/reset
OWN_RESET_OPTIONS := --liberty $(SLOW_LIB_FILES) --macro-liberty $(MACRO_LIB_FILES) --lef $(SC_LEFS) \
  --clock clk --reset rst_n --reset-level 0 --reset-tree u_reset --hold scan_en=0 --edges 6

own_reset_check = timeout $(OWN_TIMEOUT) python3 signoff/own/reset_clocking.py $(2) $(OWN_RESET_OPTIONS) \
  --name $(1) --report $(OWN_RESET_DIR)/$(1).rpt \
  || { [ $$? -ne 124 ] || echo "FAIL reset_clocking timed out on the $(1) netlist"; status=1; }

own-reset: synth
	@mkdir -p $(OWN_RESET_DIR)
	@status=0; \
	bash signoff/own/reset_clocking_test.sh $(OWN_RESET_DIR)/selftest $(SLOW_LIB_FILES) \
	  > $(OWN_RESET_DIR)/selftest.log 2>&1 || status=1; \
	tail -1 $(OWN_RESET_DIR)/selftest.log | grep '^PASS\|^FAIL' \
	  || echo "FAIL reset_clocking_selftest stopped, see $(OWN_RESET_DIR)/selftest.log"; \
	$(call own_reset_check,synth,$(SYNTH_DIR)/$(DESIGN).v); \
	$(call own_reset_check,$(OWN_STAGE),$(OWN_STAGE_DIR)/$(DESIGN).v); \
	exit $$status

# MASKS
# The metal-only change against the released layout, layer by layer on the GDS.
OWN_MASK_LAYERS := V1 M2 V2 M3

own-masks:
	@mkdir -p $(OWN_DIR)/masks
	@timeout $(OWN_TIMEOUT) python3 signoff/own/mask_compare.py $(FINAL_DIR)/$(DESIGN).gds $(LAYOUT_DIR)/$(DESIGN).gds \
	  --properties $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed $(OWN_MASK_LAYERS) --report $(OWN_DIR)/masks/masks.rpt \
	  || { status=$$?; [ $$status -ne 124 ] || echo "FAIL mask_compare timed out"; exit 1; }

# DROP-IN
# The grade against release 1.1's layout and release 1.2's committed abstract: the same abstract,
# pins, memory places and spare groups. The parity derivative is compared pin by pin: every pin the
# same, its flag pin more; its weight tables take the 34-bit master and WGT1 moves east by WGT0's
# extra 0.57 um, and its spare groups keep beside the macros, as its spares check requires. A copy of
# the abstract with one shape moved must fail first.
OWN_DROPIN_BUILD := $(dir $(BUILD))fde_slice
OWN_DROPIN_REFERENCE := $(OWN_DROPIN_BUILD)/final/$(DESIGN).def
OWN_DROPIN_OPTIONS := $(if $(filter fde_slice_par,$(LEVEL)),--extra-pins m_status_parity \
  --memory-change u_store.u_wgt0.u_ram fakeram7_256x34 0 --memory-change u_store.u_wgt1.u_ram fakeram7_256x34 570 \
  --own-spare-places)

own-dropin: views
	@mkdir -p $(OWN_DIR)/dropin
	@$(MAKE) --no-print-directory LEVEL=fde_slice BUILD=$(OWN_DROPIN_BUILD) final > $(OWN_DIR)/dropin/reference.log 2>&1 \
	  || { echo "FAIL dropin not measured: release 1.1's layout did not build, see $(OWN_DIR)/dropin/reference.log"; exit 1; }
	@sed '0,/RECT /s/RECT  *\([0-9.]*\) /RECT  1\1 /' views/$(DESIGN).lef > $(OWN_DIR)/dropin/moved.lef
	@if python3 signoff/own/dropin.py --lef views/$(DESIGN).lef $(OWN_DIR)/dropin/moved.lef \
	    --def $(OWN_DROPIN_REFERENCE) $(LAYOUT_DIR)/$(DESIGN).def $(OWN_DROPIN_OPTIONS) > $(OWN_DIR)/dropin/selftest.txt; then \
	  echo "FAIL dropin_selftest a moved pin shape passed"; exit 1; fi
	@python3 signoff/own/dropin.py --lef views/$(DESIGN).lef $(VIEWS_DIR)/$(VIEW_NAME).lef \
	  --def $(OWN_DROPIN_REFERENCE) $(LAYOUT_DIR)/$(DESIGN).def $(OWN_DROPIN_OPTIONS) | tee $(OWN_DIR)/dropin/dropin.txt

# SPARES
# A level without a reference layout has its spare groups checked on their own: cells, free pins,
# tie wiring and spread. A copy of the DEF with one spare's output joined to its tie net must fail
# first; the copy is removed after.
OWN_SPARES_DIR := $(OWN_DIR)/spares
OWN_SPARES_LEFS := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

own-spares:
	@mkdir -p $(OWN_SPARES_DIR)
	@[ -r $(LAYOUT_DIR)/$(DESIGN).def ] || { echo "FAIL spares not measured: cannot read $(LAYOUT_DIR)/$(DESIGN).def"; exit 1; }
	@sed 's/^\( *- spare_0_low \)/\1( spare_0_AND2x2 Y ) /' $(LAYOUT_DIR)/$(DESIGN).def > $(OWN_SPARES_DIR)/fault.def
	@if cmp -s $(LAYOUT_DIR)/$(DESIGN).def $(OWN_SPARES_DIR)/fault.def; then \
	  echo "FAIL spare_selftest no fault put in: the DEF has no net spare_0_low"; rm -f $(OWN_SPARES_DIR)/fault.def; exit 1; fi
	@python3 signoff/own/spares.py --def $(OWN_SPARES_DIR)/fault.def --lef $(OWN_SPARES_LEFS) > $(OWN_SPARES_DIR)/selftest.txt; \
	  rm -f $(OWN_SPARES_DIR)/fault.def; \
	  if grep -q '^FAIL spare_free .*spare_0_AND2x2/Y on spare_0_low' $(OWN_SPARES_DIR)/selftest.txt; then \
	    echo "PASS spare_selftest spare_0_AND2x2/Y joined to spare_0_low fails spare_free"; \
	  else \
	    echo "FAIL spare_selftest spare_0_AND2x2/Y joined to spare_0_low was not found, see $(OWN_SPARES_DIR)/selftest.txt"; exit 1; \
	  fi
	@python3 signoff/own/spares.py --def $(LAYOUT_DIR)/$(DESIGN).def --lef $(OWN_SPARES_LEFS) | tee $(OWN_SPARES_DIR)/spares.txt

# FUNCTIONAL ECO
# The ECO level against release 1.2's final layout and views: no existing cell moved, removed or
# resized and at most 300 logic cells added, the clock tree unchanged with the new registers as its
# only new sinks, each on a leaf of the gate that the resynthesized netlist gives it, the changed
# wires by cause, the abstract byte for byte and the Liberty views within 1 ps. The checks must
# first fail on faulty copies of release 1.2's layout.
OWN_ECO_DIR := $(OWN_DIR)/eco
OWN_ECO_BASE := build/fde_slice/metal_eco/$(DESIGN).def
OWN_ECO_LEFS := $(SC_LEFS) $(MACRO_LEFS)

own-eco: views
	@rm -rf $(OWN_ECO_DIR) && mkdir -p $(OWN_ECO_DIR)
	@status=0; \
	timeout $(OWN_TIMEOUT) bash signoff/own/eco_checks_test.sh $(OWN_ECO_DIR)/selftest $(OWN_ECO_BASE) \
	  $(SYNTH_DIR)/$(DESIGN).v views/$(DESIGN)_SS.lib $(OWN_ECO_LEFS) > $(OWN_ECO_DIR)/selftest.log 2>&1 || status=1; \
	tail -1 $(OWN_ECO_DIR)/selftest.log | grep '^PASS\|^FAIL' \
	  || { echo "FAIL eco_checks_selftest stopped, see $(OWN_ECO_DIR)/selftest.log"; status=1; }; \
	timeout $(OWN_TIMEOUT) python3 signoff/own/eco_cells.py $(OWN_ECO_BASE) $(LAYOUT_DIR)/$(DESIGN).def \
	  --lef $(OWN_ECO_LEFS) | tee $(OWN_ECO_DIR)/cells.txt || status=1; \
	timeout $(OWN_TIMEOUT) python3 signoff/own/eco_clock.py $(OWN_ECO_BASE) $(LAYOUT_DIR)/$(DESIGN).def \
	  $(SYNTH_DIR)/$(DESIGN).v | tee $(OWN_ECO_DIR)/clock.txt || status=1; \
	timeout $(OWN_TIMEOUT) python3 signoff/own/eco_nets.py $(OWN_ECO_BASE) $(LAYOUT_DIR)/$(DESIGN).def \
	  --lef $(OWN_ECO_LEFS) | tee $(OWN_ECO_DIR)/wires.txt || status=1; \
	timeout $(OWN_TIMEOUT) python3 signoff/own/liberty_compare.py \
	  $(foreach corner,SS TT FF,views/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(VIEW_NAME)_$(corner).lib) \
	  | tee $(OWN_ECO_DIR)/liberty.txt || status=1; \
	python3 flow/removed_fill.py --check eco/uw2_removed_fill.txt $(LAYOUT_DIR)/removed_fill.txt || status=1; \
	if cmp -s views/$(DESIGN).lef $(VIEWS_DIR)/$(VIEW_NAME).lef; then \
	  echo "PASS eco_abstract $(VIEWS_DIR)/$(VIEW_NAME).lef equals release 1.2's views/$(DESIGN).lef byte for byte"; \
	else \
	  echo "FAIL eco_abstract $(VIEWS_DIR)/$(VIEW_NAME).lef differs from release 1.2's views/$(DESIGN).lef"; status=1; \
	fi; \
	exit $$status

# POWER RATIOS
# Each run's activity is simulated on the stage's netlist over a window of its steady part.
OWN_POWER_RUNS := workload half_load idle
OWN_POWER_WINDOWS := $(OWN_DIR)/power/windows
OWN_POWER_DIR := $(OWN_DIR)/power/$(OWN_STAGE)
OWN_POWER_REPORTS := $(OWN_POWER_RUNS:%=$(OWN_POWER_DIR)/%.power)

.SECONDARY: $(OWN_POWER_RUNS:%=$(OWN_POWER_WINDOWS)/%.txt) $(OWN_POWER_RUNS:%=$(OWN_POWER_DIR)/%.vcd)

$(OWN_POWER_WINDOWS)/%.txt: tests/cases/%/stim.hex tests/cases/%/expect.hex signoff/own/power_window.py
	mkdir -p $(@D)
	python3 signoff/own/power_window.py tests/cases/$* $(if $(filter idle,$*),idle,loaded) > $@

$(OWN_POWER_DIR)/%.vcd: $(OWN_POWER_WINDOWS)/%.txt $(OWN_STAGE_DIR)/$(DESIGN).v $(OWN_CELL_MODELS) signoff/own/activity_tb.sv
	mkdir -p $(@D)
	timeout $(OWN_TIMEOUT) $(SIMULATE) --netlist activity_tb $(OWN_CELL_MODELS) $(OWN_STAGE_DIR)/$(DESIGN).v \
	  signoff/own/activity_tb.sv +case=tests/cases/$* +period_ps=$(CLOCK_PERIOD_PS) +vcd=$@ $$(cat $<) > $(OWN_POWER_DIR)/$*_sim.log 2>&1
	grep -q '^ACTIVITY PASS' $(OWN_POWER_DIR)/$*_sim.log || { tail -5 $(OWN_POWER_DIR)/$*_sim.log; rm -f $@; exit 1; }

$(OWN_POWER_DIR)/%.power: $(OWN_POWER_DIR)/%.vcd $(OWN_STAGE_DIR)/$(DESIGN).odb $(SDC_FUNC) signoff/own/power.tcl
	OWN_DB=$(OWN_STAGE_DIR)/$(DESIGN).odb OWN_STAGE=$(OWN_STAGE) OWN_VCD=$< OWN_REPORT=$@ \
	  timeout $(OWN_TIMEOUT) $(call run_pnr,signoff/own/power.tcl,$(OWN_POWER_DIR)/$*_power.log)

own-power:
	@mkdir -p $(OWN_POWER_DIR)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory THREADS=$(OWN_THREADS) OWN_STAGE=$(OWN_STAGE) \
	  $(OWN_POWER_REPORTS) > $(OWN_POWER_DIR)/make.log 2>&1 || { \
	  tail -20 $(OWN_POWER_DIR)/make.log; \
	  for run in idle half_load; do \
	    echo "FAIL power_$${run}_ratio not measured on the $(OWN_STAGE) netlist, see $(OWN_POWER_DIR)/make.log"; \
	  done; \
	  exit 1; }
	@python3 signoff/own/power_ratio.py --level $(LEVEL) $(OWN_POWER_WINDOWS) $(OWN_POWER_REPORTS)

# PLACEMENT AND CLOCK FIGURES
OWN_FIGURES_DIR := $(OWN_DIR)/figures/$(OWN_STAGE)
# The ECO level starts from release 1.2's floorplan.
OWN_FLOORPLAN_DB := $(if $(filter fde_slice_uw2,$(LEVEL)),build/fde_slice/floorplan,$(FLOORPLAN_DIR))/$(DESIGN).odb

own-figures:
	@rm -rf $(OWN_FIGURES_DIR) && mkdir -p $(OWN_FIGURES_DIR)
	@status=0; \
	( OWN_DB=$(OWN_FLOORPLAN_DB) OWN_REPORT=$(OWN_FIGURES_DIR)/utilization.rpt \
	  timeout $(OWN_TIMEOUT) $(call run_pnr,signoff/own/utilization.tcl,$(OWN_FIGURES_DIR)/utilization.log) ) > /dev/null \
	  || status=1; \
	( OWN_DB=$(OWN_STAGE_DIR)/$(DESIGN).odb OWN_STAGE=$(OWN_STAGE) OWN_REPORT=$(OWN_FIGURES_DIR)/figures.rpt \
	  timeout $(OWN_TIMEOUT) $(call run_pnr,signoff/own/figures.tcl,$(OWN_FIGURES_DIR)/figures.log) ) > /dev/null \
	  || status=1; \
	cat $(OWN_FIGURES_DIR)/utilization.rpt $(OWN_FIGURES_DIR)/figures.rpt 2>/dev/null; \
	if [ $$status -ne 0 ] && ! grep -qs '^FAIL' $(OWN_FIGURES_DIR)/*.rpt; then \
	  echo "FAIL figures a layout session stopped: $$(grep -hs '^Error' $(OWN_FIGURES_DIR)/*.log | head -1)"; \
	fi; \
	exit $$status

# ALL
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory OWN_STAGE=$(OWN_STAGE) own-$$check || status=1; \
	done; \
	exit $$status
