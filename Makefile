DESIGN := fde_slice

# LEVELS
# Three levels build from the same RTL. fde_slice is release 1.2: release 1.1's layout, rebuilt from
# release 1.1's RTL, with the metal-only change on it. fde_slice_1g25 is the 1.25 GHz speed grade:
# the RTL with the define FDE_1G25, laid out afresh in release 1.2's die and core. fde_slice_2to1 is
# the 2:1 derivative for the compact top: the RTL at 909 ps, laid out afresh in a 216 x 108 um die.
# fde_slice_par is the strip with parity on the weight tables: the RTL with the define
# FDE_WGT_PARITY, laid out afresh in the strip's die and core with one more output pin.
# fde_slice_uw2 is release 1.2 with a second unique word, as a functional ECO on release 1.2's final
# database: the RTL change is the patch in eco/, applied to a copy of the RTL.
# LEVEL selects one.
LEVEL ?= fde_slice
ifeq ($(LEVEL),fde_slice)
DESIGN_JSON := design.json
FLOORPLAN_FROM := released
LAYOUT_STAGE := metal_eco
else ifeq ($(LEVEL),fde_slice_1g25)
DESIGN_JSON := design_1g25.json
FLOORPLAN_FROM := synth
LAYOUT_STAGE := final
else ifeq ($(LEVEL),fde_slice_2to1)
DESIGN_JSON := design_2to1.json
FLOORPLAN_FROM := synth
LAYOUT_STAGE := final
else ifeq ($(LEVEL),fde_slice_par)
DESIGN_JSON := design_par.json
FLOORPLAN_FROM := synth
LAYOUT_STAGE := final
else ifeq ($(LEVEL),fde_slice_uw2)
DESIGN_JSON := design_uw2.json
LAYOUT_STAGE := eco_uw2
else
$(error LEVEL is fde_slice, fde_slice_1g25, fde_slice_2to1, fde_slice_par or fde_slice_uw2, not $(LEVEL))
endif
export LEVEL
BUILD := build/$(LEVEL)
# The derivative's floorplan, A or B, which its plan compares; A by default.
ifeq ($(LEVEL),fde_slice_2to1)
export FLOORPLAN_PLAN ?= A
endif

export DESIGN_NAME := $(DESIGN)
export THREADS := 8

SHELL := /bin/bash
comma := ,
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# KIT
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT

corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SLOW_LIB_FILES := $(strip $(call corner_libs,SS))
export FAST_LIB_FILES := $(strip $(call corner_libs,FF))
export TYPICAL_LIB_FILES := $(strip $(call corner_libs,TT))
# The parity derivative's weight tables are the 34-bit macro, which only that level loads.
PARITY_MACRO := $(if $(filter fde_slice_par,$(LEVEL)),fakeram7_256x34)
export MACRO_LIB_FILES := $(LIB_DIR)/fakeram7_256x32.lib $(PARITY_MACRO:%=$(LIB_DIR)/%.lib) $(LIB_DIR)/fakeregfile_128x64.lib

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PARITY_MACRO:%=$(PLATFORM_DIR)/lef/%.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Sequential cells stay LVT. The x1p and xp sizes are barred as in the platform, to ease routing.
# DFFHQx4 has no scan twin and the negative-edge, latch and asynchronous flops are not used.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDFL* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
export SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF*

# DESIGN
design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
export RTL_FILES := $(call design_key,files)
# The ECO level's RTL is a patched copy of the head RTL, so its stages are keyed on the head RTL
# and the patch.
UW2_PATCH := eco/uw2.patch
UW2_BENCH_PATCH := eco/uw2-bench.patch
export PATCHED_DIR := $(BUILD)/patched
HEAD_FILES := $(RTL_FILES:$(PATCHED_DIR)/%=%)
SOURCE_FILES := $(HEAD_FILES) $(if $(filter fde_slice_uw2,$(LEVEL)),$(UW2_PATCH))
BENCH_FILES := tb/fde_slice_tb.sv $(if $(filter fde_slice_uw2,$(LEVEL)),$(UW2_BENCH_PATCH))
export RTL_DEFINES := $(call design_key,defines)
# The functional period in ps, which the constraints read; the specification's for each level.
export CLOCK_PERIOD_PS := $(shell python3 -c 'import json, sys; print(round(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))' $(DESIGN_JSON))
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export SIGNOFF_SDC_DIR := /opt/signoff

# Units are kept apart in synthesis so that every cell carries its unit in its name.
export UNIT_INSTANCES := u_reset u_input u_config u_sched u_fwd_fft u_store u_fdstage u_inv_fft u_phase u_output

# STAGES
# Each stage writes a stamp named by the content key of its inputs, the key of the stage before it
# and its settings, so a stage runs again only when one of these changes, whatever the file dates.
key = $(firstword $(shell { printf '%s\n' '$(strip $(2))'; sha256sum $(sort $(1)); } | sha256sum))

export SYNTH_DIR := $(BUILD)/synth
export RELEASED_DIR := $(BUILD)/released
export FLOORPLAN_DIR := $(BUILD)/floorplan
export PLACE_DIR := $(BUILD)/place
export CTS_DIR := $(BUILD)/cts
export ROUTE_DIR := $(BUILD)/route
export TRIM_DIR := $(BUILD)/trim
export ECO_DIR := $(BUILD)/eco
export FINAL_DIR := $(BUILD)/final
export METAL_ECO_DIR := $(BUILD)/metal_eco
export INSERT_DIR := $(BUILD)/insert
export ECO_UW2_DIR := $(BUILD)/eco_uw2
export LAYOUT_DIR := $(BUILD)/$(LAYOUT_STAGE)
export VIEWS_DIR := $(BUILD)/views
# Each level's views carry its name; the cell in them is the design's, so that the top takes
# either grade without a change to its netlist.
export VIEW_NAME := $(LEVEL)
export CHECK_DIR := $(BUILD)/check
export EQUIV_DIR := $(BUILD)/equiv

include tools/tools.mk

# The grade's own settings count only for the grade, so that retuning it leaves fde_slice's stages.
FLOW_COMMON := flow/settings.tcl $(if $(filter fde_slice_1g25,$(LEVEL)),flow/settings_1g25.tcl) \
  $(if $(filter fde_slice_2to1,$(LEVEL)),flow/settings_2to1.tcl) \
  $(if $(filter fde_slice_par,$(LEVEL)),flow/settings_par.tcl) flow/setup.tcl \
  $(SDC_FUNC) $(SDC_SHIFT) $(PNR_ESTIMATES)

SYNTH_KEY := $(call key,$(SOURCE_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) flow/report_units.tcl, \
  $(SYNTH_SETTINGS) $(RTL_DEFINES) $(CLOCK_PERIOD_PS) $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(UNIT_INSTANCES))
# Release 1.2's layout is release 1.1's, rebuilt by the same flow from release 1.1's RTL: a copy of
# the RTL with the patch in eco/ applied, which takes the one-edge reset fix and its assertions back
# out. The metal-only change follows the final stage. Synthesis of the RTL itself gives the
# reference netlist for equivalence.
RELEASED_PATCH := eco/release-1.1.patch
RELEASED_KEY := $(call key,$(RELEASED_PATCH) $(HEAD_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) flow/report_units.tcl, \
  $(SYNTH_SETTINGS) $(CLOCK_PERIOD_PS) $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(UNIT_INSTANCES))
# The floorplan reads release 1.1's netlist for fde_slice and the synthesis netlist for the grade.
FLOORPLAN_FROM_KEY := $(if $(filter released,$(FLOORPLAN_FROM)),$(RELEASED_KEY),$(SYNTH_KEY))
export FLOORPLAN_NETLIST := $(if $(filter released,$(FLOORPLAN_FROM)),$(RELEASED_DIR)/synth,$(SYNTH_DIR))/$(DESIGN).v
FLOORPLAN_KEY := $(call key,$(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/supply_pins.tcl flow/scan_swap.tcl,$(FLOORPLAN_FROM_KEY) $(PNR_SETTINGS) $(DONT_USE_CELLS) $(LEVEL) $(FLOORPLAN_PLAN))
PLACE_KEY := $(call key,$(FLOW_COMMON) flow/place.tcl flow/regions.tcl flow/stage_places.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/spares.tcl \
  flow/report_timing.tcl flow/report_causes.tcl,$(FLOORPLAN_KEY))
CTS_KEY := $(call key,$(FLOW_COMMON) flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/report_timing.tcl \
  flow/report_causes.tcl,$(PLACE_KEY))
ROUTE_KEY := $(call key,$(FLOW_COMMON) flow/route.tcl flow/report_timing.tcl,$(CTS_KEY))
TRIM_KEY := $(call key,$(FLOW_COMMON) flow/clock_trim.tcl flow/clock_balance.tcl flow/report_timing.tcl,$(ROUTE_KEY))
ECO_KEY := $(call key,$(FLOW_COMMON) flow/eco.tcl flow/reroute.tcl flow/report_timing.tcl,$(TRIM_KEY))
FINAL_KEY := $(call key,$(FLOW_COMMON) flow/final.tcl flow/gds.py,$(ECO_KEY))
METAL_ECO_KEY := $(call key,$(FLOW_COMMON) flow/metal_eco.tcl flow/wire_changes.py flow/gds.py,$(FINAL_KEY))
# The ECO level inserts its logic, synthesized on its own, into release 1.2's final database.
RELEASE12_DEF_SHA256 := c705cc160698acdf5f5285fb30052e6de1c35dacf3b269b97aa4cd732be3e331
INSERT_FILES := $(PATCHED_DIR)/rtl/fde_pkg.sv eco/uw2_insert.sv
INSERT_KEY := $(call key,$(SOURCE_FILES) eco/uw2_insert.sv tools/synth_insert.tcl,$(SYNTH_SETTINGS) $(SLOW_LIB_FILES) $(SYNTH_DONT_USE_CELLS))
ECO_UW2_KEY := $(call key,$(FLOW_COMMON) flow/eco_uw2.tcl flow/eco_insert.py flow/eco_scan.py flow/reroute.tcl \
  flow/report_timing.tcl flow/gds.py,$(INSERT_KEY) $(SYNTH_KEY) $(RELEASE12_DEF_SHA256) $(PNR_SETTINGS))
LAYOUT_KEY := $(if $(filter metal_eco,$(LAYOUT_STAGE)),$(METAL_ECO_KEY),$(if $(filter eco_uw2,$(LAYOUT_STAGE)),$(ECO_UW2_KEY),$(FINAL_KEY)))
VIEWS_KEY := $(call key,$(FLOW_COMMON) flow/views.tcl,$(LAYOUT_KEY) $(TYPICAL_LIB_FILES))

SYNTH_STAMP = $(SYNTH_DIR)/.key-$(SYNTH_KEY)
PATCHED_STAMP = $(PATCHED_DIR)/.key-$(call key,$(SOURCE_FILES) $(BENCH_FILES))
RELEASED_STAMP = $(RELEASED_DIR)/.key-$(RELEASED_KEY)
FLOORPLAN_STAMP = $(FLOORPLAN_DIR)/.key-$(FLOORPLAN_KEY)
PLACE_STAMP = $(PLACE_DIR)/.key-$(PLACE_KEY)
CTS_STAMP = $(CTS_DIR)/.key-$(CTS_KEY)
ROUTE_STAMP = $(ROUTE_DIR)/.key-$(ROUTE_KEY)
TRIM_STAMP = $(TRIM_DIR)/.key-$(TRIM_KEY)
ECO_STAMP = $(ECO_DIR)/.key-$(ECO_KEY)
FINAL_STAMP = $(FINAL_DIR)/.key-$(FINAL_KEY)
METAL_ECO_STAMP = $(METAL_ECO_DIR)/.key-$(METAL_ECO_KEY)
INSERT_STAMP = $(INSERT_DIR)/.key-$(INSERT_KEY)
ECO_UW2_STAMP = $(ECO_UW2_DIR)/.key-$(ECO_UW2_KEY)
VIEWS_STAMP = $(VIEWS_DIR)/.key-$(VIEWS_KEY)
LAYOUT_STAMP = $(if $(filter metal_eco,$(LAYOUT_STAGE)),$(METAL_ECO_STAMP),$(if $(filter eco_uw2,$(LAYOUT_STAGE)),$(ECO_UW2_STAMP),$(FINAL_STAMP)))
# The scan order comes from the tree's stage, or from the ECO that stitched its new flops in.
SCAN_DIR = $(if $(filter eco_uw2,$(LAYOUT_STAGE)),$(ECO_UW2_DIR),$(CTS_DIR))

.PHONY: synth patched released floorplan place cts route trim eco final metal_eco insert eco_uw2 views picture signoff check-flow check-floorplan checks equiv early ci ci-signoff ci-layout ci-reset model-check tools clean

tools:
	@for command in $(TOOL_COMMANDS) signoff python3 patch klayout yosys sby yosys-abc yosys-smtbmc yices-smt2; do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

synth: $(SYNTH_STAMP)
patched: $(PATCHED_STAMP)
released: $(RELEASED_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
trim: $(TRIM_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP)
metal_eco: $(METAL_ECO_STAMP)
insert: $(INSERT_STAMP)
eco_uw2: $(ECO_UW2_STAMP)
views: $(VIEWS_STAMP)

$(PATCHED_DIR)/.key-%:
	rm -rf $(PATCHED_DIR) && mkdir -p $(PATCHED_DIR)
	cp --parents $(HEAD_FILES) tb/fde_slice_tb.sv $(PATCHED_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(PATCHED_DIR) -p1 < $(UW2_PATCH)
	patch --quiet --no-backup-if-mismatch -d $(PATCHED_DIR) -p1 < $(UW2_BENCH_PATCH)
	touch $@

$(SYNTH_DIR)/.key-%: $(if $(filter fde_slice_uw2,$(LEVEL)),| $(PATCHED_STAMP))
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call run_pnr,flow/report_units.tcl,$(SYNTH_DIR)/units.log)
	cat $(SYNTH_DIR)/units.rpt
	touch $@

$(RELEASED_DIR)/.key-%:
	rm -rf $(RELEASED_DIR) && mkdir -p $(RELEASED_DIR)
	cp --parents $(RTL_FILES) $(RELEASED_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(RELEASED_DIR) -p1 < $(RELEASED_PATCH)
	SYNTH_DIR=$(RELEASED_DIR)/synth RTL_FILES="$(RTL_FILES:%=$(RELEASED_DIR)/%)" RTL_DEFINES= \
	  $(RUN_SYNTH) > $(RELEASED_DIR)/synth.log 2>&1 || { tail -30 $(RELEASED_DIR)/synth.log; exit 1; }
	touch $@

$(FLOORPLAN_DIR)/.key-%: | $(if $(filter released,$(FLOORPLAN_FROM)),$(RELEASED_STAMP),$(SYNTH_STAMP))
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	$(call run_pnr,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	touch $@

$(PLACE_DIR)/.key-%: | $(FLOORPLAN_STAMP)
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	$(call run_pnr,flow/place.tcl,$(PLACE_DIR)/place.log)
	touch $@

$(CTS_DIR)/.key-%: | $(PLACE_STAMP)
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(call run_pnr,flow/cts.tcl,$(CTS_DIR)/cts.log)
	touch $@

$(ROUTE_DIR)/.key-%: | $(CTS_STAMP)
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	$(call run_pnr,flow/route.tcl,$(ROUTE_DIR)/route.log)
	touch $@

# The trim mends the worst local skew on the routed wires by flavour swaps, which route nothing.
$(TRIM_DIR)/.key-%: | $(ROUTE_STAMP)
	rm -rf $(TRIM_DIR) && mkdir -p $(TRIM_DIR)
	$(call run_pnr,flow/clock_trim.tcl,$(TRIM_DIR)/trim.log)
	touch $@

# The ECO repairs only what the routed design misses on extracted wires, and passes it on unchanged
# otherwise.
$(ECO_DIR)/.key-%: | $(TRIM_STAMP)
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	$(call run_pnr,flow/eco.tcl,$(ECO_DIR)/eco.log)
	touch $@

$(FINAL_DIR)/.key-%: | $(ECO_STAMP)
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	$(call run_pnr,flow/final.tcl,$(FINAL_DIR)/final.log)
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd gds_file=$(FINAL_DIR)/$(DESIGN).gds \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	touch $@

# The metal-only change on the final database: spare cells and cut nets are joined again and only
# the touched nets are routed, so that cells, base layers and every other wire stay as released.
# It starts only from release 1.1's final DEF, and no other net's wiring may change.
RELEASED_DEF_SHA256 := e6421cfef3ba1ef45e03f2af748203bcb66c17c99697d4e4ad7a4b37c88bebe2

$(METAL_ECO_DIR)/.key-%: | $(FINAL_STAMP)
	rm -rf $(METAL_ECO_DIR) && mkdir -p $(METAL_ECO_DIR)
	echo "$(RELEASED_DEF_SHA256)  $(FINAL_DIR)/$(DESIGN).def" | sha256sum --check --quiet \
	  || { echo "the final DEF is not release 1.1's"; exit 1; }
	$(call run_pnr,flow/metal_eco.tcl,$(METAL_ECO_DIR)/metal_eco.log)
	python3 flow/wire_changes.py $(FINAL_DIR)/$(DESIGN).def $(METAL_ECO_DIR)/$(DESIGN).def $(METAL_ECO_DIR)/touched_nets.txt \
	  | tee $(METAL_ECO_DIR)/wire_changes.txt
	klayout -zz -r flow/gds.py -rd def_file=$(METAL_ECO_DIR)/$(DESIGN).def -rd gds_file=$(METAL_ECO_DIR)/$(DESIGN).gds \
	  > $(METAL_ECO_DIR)/gds.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/gds.log; exit 1; }
	touch $@

# SECOND UNIQUE WORD
# The functional ECO on release 1.2's final database, which the strip's level rebuilds. Its logic
# is synthesized alone, joined to named nets of release 1.2's netlist, placed on free sites beside
# them with every other cell locked, and routed. Only release 1.2's final DEF is taken as its base.
export ECO_UW2_BASE := build/fde_slice/metal_eco/$(DESIGN).odb
export ECO_UW2_INSERT := $(ECO_UW2_DIR)/insert.tcl

$(INSERT_DIR)/.key-%: | $(PATCHED_STAMP)
	rm -rf $(INSERT_DIR) && mkdir -p $(INSERT_DIR)
	INSERT_TOP=uw2_insert INSERT_FILES="$(INSERT_FILES)" INSERT_UNITS="u_config u_input u_phase" \
	  $(RUN_SYNTH_INSERT) > $(INSERT_DIR)/synth.log 2>&1 || { tail -30 $(INSERT_DIR)/synth.log; exit 1; }
	cat $(INSERT_DIR)/cell_usage.rpt
	touch $@

$(ECO_UW2_DIR)/.key-%: | $(INSERT_STAMP) $(SYNTH_STAMP)
	$(MAKE) --no-print-directory LEVEL=fde_slice metal_eco
	rm -rf $(ECO_UW2_DIR) && mkdir -p $(ECO_UW2_DIR)
	echo "$(RELEASE12_DEF_SHA256)  build/fde_slice/metal_eco/$(DESIGN).def" | sha256sum --check --quiet \
	  || { echo "the base DEF is not release 1.2's"; exit 1; }
	python3 flow/eco_insert.py $(INSERT_DIR)/uw2_insert.v $(ECO_UW2_INSERT) uw2_ $(SYNTH_DIR)/$(DESIGN).v \
	  build/fde_slice/metal_eco/$(DESIGN).v
	$(call run_pnr,flow/eco_uw2.tcl,$(ECO_UW2_DIR)/eco_uw2.log)
	python3 flow/eco_scan.py build/fde_slice/cts/scan_order.txt $(ECO_UW2_DIR)/scan_inserts.txt $(ECO_UW2_DIR)
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_UW2_DIR)/$(DESIGN).def -rd gds_file=$(ECO_UW2_DIR)/$(DESIGN).gds \
	  > $(ECO_UW2_DIR)/gds.log 2>&1 || { tail -20 $(ECO_UW2_DIR)/gds.log; exit 1; }
	touch $@

# The fill that the stage removed, as the committed list that the own ECO check compares.
.PHONY: removed-fill
removed-fill: eco_uw2
	python3 flow/removed_fill.py --write $(ECO_UW2_DIR)/removed_fill.txt > eco/uw2_removed_fill.txt

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, and the slow session also writes
# the abstract and the standalone constraints. The power reports are the own checks' on the final
# netlist; a ratio over its limit is kept in the folder, a report that is missing stops the target.
view_libs = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(if $(filter TT,$(1)),$(TYPICAL_LIB_FILES),$(FAST_LIB_FILES)))
run_view = VIEW_CORNER=$(1) VIEW_LIBS="$(call view_libs,$(1))" VIEW_SDC=$(VIEWS_DIR)/log/model.sdc $(2) \
  $(call run_pnr,flow/views.tcl,$(VIEWS_DIR)/log/views_$(1).log)

$(VIEWS_DIR)/.key-%: | $(LAYOUT_STAMP)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/log
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEWS_DIR)/log/model.sdc
	$(call run_view,SS,VIEW_ABSTRACT=1)
	$(call run_view,TT)
	$(call run_view,FF)
	cp $(LAYOUT_DIR)/$(DESIGN).gds $(LAYOUT_DIR)/$(DESIGN).v $(LAYOUT_DIR)/$(DESIGN).spef $(VIEWS_DIR)/
	cp $(SCAN_DIR)/scan_chains.rpt $(VIEWS_DIR)/$(VIEW_NAME)_scan_chains.rpt
	cp $(SCAN_DIR)/scan_order.txt $(VIEWS_DIR)/$(VIEW_NAME)_scan_order.txt
	$(MAKE) --no-print-directory OWN_STAGE=$(LAYOUT_STAGE) own-power > $(VIEWS_DIR)/power_ratios.txt \
	  || ! grep -q 'not measured' $(VIEWS_DIR)/power_ratios.txt
	cp $(OWN_POWER_RUNS:%=$(OWN_DIR)/power/$(LAYOUT_STAGE)/%.power) $(VIEWS_DIR)/
	cat $(VIEWS_DIR)/power_ratios.txt
	touch $@

# The views as the top reads them: the abstract and each corner's model in a small top, against the
# block's own timing on its final database.
VIEWS_CHECK_DIR := $(BUILD)/views_check
run_check = VIEW_CORNER=$(1) VIEW_LIBS="$(call view_libs,$(1))" VIEW_SIDE=$(2) VIEW_MODE=$(3) \
  VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) $(call run_pnr,flow/views_check.tcl,$(VIEWS_CHECK_DIR)/$(2)$(if $(3),_$(3))_$(1).log)

.PHONY: views-check
views-check: views
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	$(call run_check,SS,block)
	$(call run_check,SS,top)
	$(call run_check,TT,block)
	$(call run_check,TT,top)
	$(call run_check,FF,block)
	$(call run_check,FF,top)
	$(call run_check,SS,handoff,func)
	$(call run_check,SS,handoff,shift)
	cat $(foreach corner,SS TT FF,$(VIEWS_CHECK_DIR)/compare_$(corner).rpt) $(VIEWS_CHECK_DIR)/handoff_*.rpt

# CAUSES
# Tables of hold repair, clock insertion and scan order on a build's final database, with its own
# power reports and its sign-off run's timing: CAUSES_BUILD names the build, this one by default.
CAUSES_BUILD ?= $(BUILD)
CAUSES_DIR ?= $(dir $(CAUSES_BUILD))causes/$(LEVEL)

.PHONY: causes
causes:
	rm -rf $(CAUSES_DIR) && mkdir -p $(CAUSES_DIR)
	CAUSES_DIR=$(CAUSES_DIR) CAUSES_DB=$(CAUSES_BUILD)/final/$(DESIGN).odb \
	  $(call run_pnr,flow/causes.tcl,$(CAUSES_DIR)/causes.log)
	python3 flow/causes_tables.py $(CAUSES_DIR) --power $(dir $(CAUSES_BUILD))own/$(LEVEL)/power/final \
	  --signoff $(dir $(CAUSES_BUILD))signoff/$(LEVEL)/timing > $(CAUSES_DIR)/tables.rst
	cat $(CAUSES_DIR)/tables.rst

# FLOORPLAN PLANS
# The derivative's floorplans are compared on the built tree by a global route alone, before any
# repair after the tree: FLOORPLAN_PLAN picks the plan, and each plan wants a build folder of its own.
export PLAN_DIR := $(BUILD)/plan

.PHONY: plan-compare
plan-compare: cts
	rm -rf $(PLAN_DIR) && mkdir -p $(PLAN_DIR)
	$(call run_pnr,flow/plan_compare.tcl,$(PLAN_DIR)/plan.log)
	python3 flow/plan_figures.py $(BUILD) $(SC_LEFS) $(MACRO_LEFS) | tee $(PLAN_DIR)/figures.txt

# PARITY COST
# The parity logic's own cells, area and power on the parity derivative's final layout, at TT with
# the activity of the own power check's full-load run.
COST_DIR := $(BUILD)/parity_cost

.PHONY: parity-cost
parity-cost: $(LAYOUT_STAMP)
	rm -rf $(COST_DIR) && mkdir -p $(COST_DIR)
	COST_DB=$(LAYOUT_DIR)/$(DESIGN).odb COST_DIR=$(COST_DIR) COST_VCD=$(OWN_DIR)/power/$(LAYOUT_STAGE)/workload.vcd \
	  $(call run_pnr,flow/parity_cost.tcl,$(COST_DIR)/parity_cost.log)
	cat $(COST_DIR)/parity_cost.rpt

# The worst setup at SS and hold at FF of each stretch of the weight words and their check, each
# corner in a session of its own, on the final database's parasitics.
PATHS_DIR := $(BUILD)/parity_paths
run_paths = PATHS_CORNER=$(1) PATHS_LIBS="$(call view_libs,$(1))" PATHS_REPORT=$(PATHS_DIR)/$(1).rpt \
  $(call run_pnr,flow/parity_paths.tcl,$(PATHS_DIR)/$(1).log)

.PHONY: parity-paths
parity-paths: $(LAYOUT_STAMP)
	rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	$(call run_paths,SS)
	$(call run_paths,FF)
	cat $(PATHS_DIR)/SS.rpt $(PATHS_DIR)/FF.rpt

# The worst setup at SS and hold at FF through each unit's new logic of the ECO level, in both
# modes, each corner in a session of its own.
ECO_PATHS_DIR := $(BUILD)/eco_paths
run_eco_paths = PATHS_CORNER=$(1) PATHS_LIBS="$(call view_libs,$(1))" PATHS_REPORT=$(ECO_PATHS_DIR)/$(1).rpt \
  $(call run_pnr,flow/eco_paths.tcl,$(ECO_PATHS_DIR)/$(1).log)

.PHONY: eco-paths
eco-paths: $(LAYOUT_STAMP)
	rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)
	$(call run_eco_paths,SS)
	$(call run_eco_paths,FF)
	cat $(ECO_PATHS_DIR)/SS.rpt $(ECO_PATHS_DIR)/FF.rpt

# PICTURE
# The final placement, coloured by unit.
PICTURE_WIDTH := 1200
PICTURE_HEIGHT := $(if $(filter fde_slice_2to1,$(LEVEL)),620)

picture: $(LAYOUT_DIR)/layout.png

$(LAYOUT_DIR)/layout.png: $(LAYOUT_STAMP) flow/picture.py
	klayout -zz -r flow/picture.py -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd def_file=$(LAYOUT_DIR)/$(DESIGN).def \
	  -rd png=$@ -rd width_px=$(PICTURE_WIDTH) $(PICTURE_HEIGHT:%=-rd height_px=%) > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# The two edits of the metal-only change, close up: the spares and the gate in orange, the
# rerouted nets' M2 in blue, M3 in red and vias in black.
ECO_PICTURES := forward inverse
ECO_BOX_forward := 50 29 84 40
ECO_CELLS_forward := spare_18_INVx2 spare_18_OR2x2 u_fwd_fft.u_control_gate.u_icg
ECO_BOX_inverse := 212 27 228 40
ECO_CELLS_inverse := spare_26_INVx2 spare_26_OR2x2 u_inv_fft.u_control_gate.u_icg

# The second unique word's edit in the decoder and input stage (west) and the phase estimator
# (east): the new cells in orange, new nets' M2 in blue, M3 in red and vias in black.
ifeq ($(LEVEL),fde_slice_uw2)
ECO_PICTURES := west east
ECO_BOX_west := 56 55 97 71
ECO_BOX_east := 256 41 307 67
ECO_CELLS_west = $$(tr '\n' ' ' < $(LAYOUT_DIR)/new_cells.txt)
ECO_CELLS_east = $(ECO_CELLS_west)
ECO_NETS_FILE := $(LAYOUT_DIR)/new_nets.txt
else
ECO_NETS_FILE := $(LAYOUT_DIR)/touched_nets.txt
endif

.PHONY: eco-picture
eco-picture: $(ECO_PICTURES:%=$(LAYOUT_DIR)/eco_%.png)

$(LAYOUT_DIR)/eco_%.png: $(LAYOUT_STAMP) flow/eco_picture.py
	klayout -zz -r flow/eco_picture.py -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd def_file=$(LAYOUT_DIR)/$(DESIGN).def \
	  -rd nets="$$(tr '\n' ' ' < $(ECO_NETS_FILE))" -rd box="$(ECO_BOX_$*)" -rd cells="$(ECO_CELLS_$*)" \
	  -rd png=$@ -rd width_px=1200 > $(LAYOUT_DIR)/eco_picture_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/eco_picture_$*.log; exit 1; }

# SIGN-OFF
# Each level's configuration names the files of build/LEVEL. Another build is signed off through a
# copy beside it that names its own files.
SIGNOFF_CONFIG := $(if $(filter build/$(LEVEL),$(BUILD)),signoff/$(LEVEL).toml,$(dir $(BUILD))signoff/$(LEVEL).toml)
SIGNOFF_OUT := $(dir $(BUILD))signoff/$(LEVEL)

$(dir $(BUILD))signoff/$(LEVEL).toml: signoff/$(LEVEL).toml
	mkdir -p $(@D)
	sed 's|build/$(LEVEL)/|$(BUILD)/|' $< > $@

# The own checks run whatever the verdict, which is kept for the end. SIGNOFF_FLAGS passes
# --record or --release to the command. make signoff signs off every level, one after the other,
# or SIGNOFF_JOBS of them side by side, each with its output in build/signoff/LEVEL.log; the
# strip's layout is built first, since the ECO level's is made on it. make signoff-level signs off
# the level that LEVEL names.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 1
LEVELS := fde_slice fde_slice_1g25 fde_slice_2to1 fde_slice_par fde_slice_uw2
OWN_CHECKS := scan xsim reset power figures $(if $(filter metal_eco,$(LAYOUT_STAGE)),masks) \
  $(if $(filter fde_slice_1g25 fde_slice_par,$(LEVEL)),dropin) $(if $(filter fde_slice_2to1 fde_slice_par,$(LEVEL)),spares) \
  $(if $(filter eco_uw2,$(LAYOUT_STAGE)),eco)

.PHONY: signoff-level
signoff:
ifeq ($(SIGNOFF_JOBS),1)
	status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; exit $$status
else
	$(MAKE) --no-print-directory LEVEL=fde_slice metal_eco
	mkdir -p build/signoff
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(LEVELS:%=signoff-side-%)
endif

# One level beside others: its verdict and the own checks' lines that failed are printed at its end.
signoff-side-%:
	$(MAKE) --no-print-directory LEVEL=$* signoff-level > build/signoff/$*.log 2>&1; status=$$?; \
	  grep -E '^(SIGNOFF |FAIL)' build/signoff/$*.log || echo "$*: no verdict, see build/signoff/$*.log"; \
	  exit $$status

signoff-level: synth $(LAYOUT_STAGE) views $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); echo $$? > $(SIGNOFF_OUT).status
	$(MAKE) --no-print-directory OWN_STAGE=$(LAYOUT_STAGE) own-checks
	exit $$(cat $(SIGNOFF_OUT).status)

# CHECKS
check-flow: place
	mkdir -p $(CHECK_DIR)
	CHECK_SDC=$(SDC_FUNC) $(call run_pnr,flow/check_flow.tcl,$(CHECK_DIR)/check_flow_func.log)
	CHECK_SDC=$(SDC_SHIFT) $(call run_pnr,flow/check_flow.tcl,$(CHECK_DIR)/check_flow_shift.log)
	grep -h '^memories with the' $(CHECK_DIR)/check_flow_func.log $(CHECK_DIR)/check_flow_shift.log

check-floorplan: place
	mkdir -p $(CHECK_DIR)
	$(call run_pnr,signoff/check_floorplan.tcl,$(CHECK_DIR)/check_floorplan.log)

checks: check-flow check-floorplan

equiv: synth $(LAYOUT_STAGE)
	$(RUN_EQUIV)

# The synthesis netlist against the RTL, for a level that CI does not lay out.
.PHONY: equiv-synth
equiv-synth: synth
	$(MAKE) --no-print-directory EQUIV_NETLIST=$(SYNTH_DIR)/$(DESIGN).v EQUIV_DIR=$(BUILD)/equiv_synth equiv-run

.PHONY: equiv-run
equiv-run:
	$(RUN_EQUIV)

# The early run sits beside the rest of the layout, so it takes a lower priority. The ECO level
# has no placement of its own, so its synthesis netlist is judged.
EARLY_INPUT := $(if $(filter fde_slice_uw2,$(LEVEL)),$(SYNTH_DIR)/$(DESIGN).v,$(PLACE_DIR)/$(DESIGN).def)

early: $(if $(filter fde_slice_uw2,$(LEVEL)),synth,place)
	nice -n 10 signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out $(SIGNOFF_OUT).early

# The model holds itself to first principles, and the committed vectors must be what it writes.
# The vectors are written again in a copy, so that benches running beside it read the committed ones.
MODEL_CHECK_DIR := build/model_check

model-check:
	python3 model/test_model.py
	rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)/tests/cases
	cp -r model $(MODEL_CHECK_DIR)/
	cd $(MODEL_CHECK_DIR) && python3 model/gen_cases.py > /dev/null
	diff -r tests/cases $(MODEL_CHECK_DIR)/tests/cases

# The 2:1 derivative's RTL, defines and bench are the strip's (its design description differs in the
# flow's settings only), so CI runs that bench, its coverage and its mutants once, for fde_slice;
# make signoff runs them for every level. They run below the layouts' priority, since the layouts
# are CI's longest chains and the bench and mutants end well before them.
# The ECO level's bench is the patched copy, which CI runs without coverage and mutants: the head
# RTL's bench has both in CI, and make signoff runs them on the patched copy.
CI_SIGNOFF_CHECKS := lock,design$(if $(filter fde_slice_2to1,$(LEVEL)),,$(comma)bench$(if $(filter fde_slice_uw2,$(LEVEL)),,$(comma)coverage$(comma)mutants))

ci-signoff: $(if $(filter fde_slice_uw2,$(LEVEL)),patched)
	nice -n 10 signoff run signoff/$(LEVEL).toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/ci/signoff

# The reset check must fail on release 1.1's final netlist and pass on the patched one. The grade's
# own layout must pass it.
# For fde_slice the release 1.1 netlist, which must fail, is checked beside the patched one, each in
# a folder of its own.
ci-reset: synth $(LAYOUT_STAGE)
	mkdir -p $(BUILD)/ci
ifeq ($(LAYOUT_STAGE),metal_eco)
	{ $(MAKE) --no-print-directory OWN_STAGE=final OWN_DIR=$(BUILD)/ci/own_final own-reset > $(BUILD)/ci/reset_final.txt || true; } & \
	$(MAKE) --no-print-directory OWN_STAGE=$(LAYOUT_STAGE) OWN_DIR=$(BUILD)/ci/own own-reset; status=$$?; wait; exit $$status
	cat $(BUILD)/ci/reset_final.txt
else
	$(MAKE) --no-print-directory OWN_STAGE=$(LAYOUT_STAGE) OWN_DIR=$(BUILD)/ci/own own-reset
endif
ifeq ($(LAYOUT_STAGE),metal_eco)
	grep -q '^FAIL reset_clocking .* final netlist$$' $(BUILD)/ci/reset_final.txt
endif

# Every level's bench, coverage and mutants run beside the layouts, which they do not read.
# The layouts are the longest chains, so they take the first job slots.
ci: tools
	$(MAKE) --no-print-directory -j8 $(LEVELS:%=ci-layout-%) $(LEVELS:%=ci-signoff-%) model-check

ci-signoff-%:
	$(MAKE) --no-print-directory LEVEL=$* ci-signoff

ci-layout-%:
	$(MAKE) --no-print-directory LEVEL=$* ci-layout

# The parity derivative's discard edge, which no test packet shows at the ports: a weight word is
# upset in the memory model between two passes.
.PHONY: parity-upset
parity-upset:
	bash tests/parity_upset.sh $(BUILD)/parity_upset

# The proof that the parity derivative's surviving flag mutant equals the RTL at the ports: the
# output stage's equivalence and the slice's properties (tests/parity_flag_proof.sh), under a minute.
.PHONY: parity-flag-proof
parity-flag-proof:
	bash tests/parity_flag_proof.sh $(BUILD)/parity_flag_proof

# The proof that the ECO level's surviving mutants in the decoder, the input stage and the slicer
# equal the patched RTL (tests/uw2_mutant_proof.sh), under a minute.
.PHONY: uw2-mutant-proof
uw2-mutant-proof: | $(PATCHED_STAMP)
	bash tests/uw2_mutant_proof.sh $(BUILD)/uw2_mutant_proof

# The ECO level's layout is release 1.2's with its edit, which takes the strip's whole layout first,
# so CI stops at its synthesis: the netlist's equivalence and the early run.
ci-layout: $(if $(filter fde_slice_uw2,$(LEVEL)),equiv-synth early uw2-mutant-proof,checks equiv ci-reset early $(if $(filter fde_slice_par,$(LEVEL)),parity-upset parity-flag-proof))

clean:
	rm -rf $(BUILD)

include signoff/own.mk
