# Radiometer back end: synthesis, layout, views and checks
#
#   make synth|floorplan|place|cts|route|finish LEVEL=radiometer_slice|radiometer_backend
#   make views        hand-off views of the level
#   make equivalence  netlist of the last placement against the RTL
#   make xcheck       four-state simulation of the top after reset
#   make clamps       clamp check on the top's final netlist
#   make eco          release 1.1: the ECO on the 1.0 routed top
#   make eco_checks   own checks on the ECO's layout
#   make grade_top    release 1.2: both levels of the 125 MHz grade (GRADE=125 for the stages)
#   make metal_eco    release 1.3: the spared levels (GRADE=125 SPARES=1) and the metal-only ECO
#   make derivative   release 2.0: both levels of the 512-channel derivative (CHANNELS=512 for the stages)
#   make ci           the checks of every landing
#   make signoff      the three release lines from scratch to GDS, then sign-off

LEVEL ?= radiometer_slice
THREADS ?= 4
export THREADS

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# Sources
# The package goes first; every other file in rtl/ is read, and synthesis
# takes the modules below the level's top.
BASE_RTL_FILES := rtl/radiometer_pkg.sv $(filter-out rtl/radiometer_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Grades
# Empty for the 115 MHz releases; 125 for the 125 MHz grade, whose sources
# are a patched copy under build/grade and whose folders, constraints and
# layout settings carry the grade in their names.
GRADE ?=
GRADE_SOURCE := build/grade/source
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(BASE_RTL_FILES))
ifeq ($(GRADE),)
RTL_FILES := $(BASE_RTL_FILES)
DIR := build/$(LEVEL)
SLICE_DIR := build/radiometer_slice
SLICE_VIEWS := $(SLICE_DIR)/views
SDC_STEM := flow/sdc/$(LEVEL)
GRADE_ENV :=
GRADE_INPUTS :=
else ifeq ($(GRADE),125)
RTL_FILES := $(GRADE_RTL_FILES)
DIR := build/$(LEVEL)_$(GRADE)
SLICE_DIR := build/radiometer_slice_$(GRADE)
SLICE_VIEWS := $(SLICE_DIR)/views
SDC_STEM := grade/sdc/$(LEVEL)_$(GRADE)
GRADE_ENV := FLOW_GRADE_SETTINGS=grade/flow/$(LEVEL).tcl FLOW_SDC_STEM=$(SDC_STEM) SLICE_VIEWS=$(SLICE_VIEWS)
GRADE_INPUTS := grade/flow/$(LEVEL).tcl $(wildcard grade/flow/common/*.tcl $(SDC_STEM)_*.sdc)
else
$(error GRADE is empty or 125, not $(GRADE))
endif

# Spare cells
# Release 1.3 lays both levels of the grade out again with spare cells, from
# release 1.2's netlists, into folders of their own. Its settings file reads
# the grade's and adds the spare clusters.
SPARES ?=
ifeq ($(SPARES),1)
ifneq ($(GRADE),125)
$(error SPARES=1 needs GRADE=125)
endif
DIR := build/$(LEVEL)_$(GRADE)_spares
SLICE_DIR := build/radiometer_slice_$(GRADE)_spares
SLICE_VIEWS := $(SLICE_DIR)/views
GRADE_ENV := FLOW_GRADE_SETTINGS=spares/flow/$(LEVEL).tcl FLOW_SDC_STEM=$(SDC_STEM) SLICE_VIEWS=$(SLICE_VIEWS)
GRADE_INPUTS += spares/flow/$(LEVEL).tcl spares/flow/common.tcl spares/flow/insert.tcl spares/flow/clamps.tcl
else ifneq ($(SPARES),)
$(error SPARES is empty or 1, not $(SPARES))
endif

# Channels
# Empty for the 256-channel releases; 512 for release 2.0's derivative, whose
# sources are a patched copy under build/derivative/source. Its wrappers of the
# larger macros replace those of the 1.x macros that it no longer uses, and its
# folders, constraints and layout settings carry the channel count.
CHANNELS ?=
DERIVATIVE_SOURCE := build/derivative/source
DERIVATIVE_REMOVED_RTL := rtl/sram_2p_256x32.sv rtl/sram_1p_256x64.sv rtl/sram_1p_512x32.sv
DERIVATIVE_ADDED_RTL := rtl/sram_2p_1024x32.sv rtl/sram_1p_512x64.sv rtl/sram_1p_1024x32.sv
DERIVATIVE_RTL_FILES := $(patsubst rtl/%,$(DERIVATIVE_SOURCE)/rtl/%,$(filter-out $(DERIVATIVE_REMOVED_RTL),$(BASE_RTL_FILES)) $(DERIVATIVE_ADDED_RTL))
ifeq ($(CHANNELS),512)
ifneq ($(GRADE)$(SPARES),)
$(error CHANNELS=512 takes neither GRADE nor SPARES)
endif
RTL_FILES := $(DERIVATIVE_RTL_FILES)
DIR := build/$(LEVEL)_512
SLICE_DIR := build/radiometer_slice_512
SLICE_VIEWS := $(SLICE_DIR)/views
SDC_STEM := derivative/sdc/$(LEVEL)_512
GRADE_ENV := FLOW_GRADE_SETTINGS=derivative/flow/$(LEVEL).tcl FLOW_SDC_STEM=$(SDC_STEM) SLICE_VIEWS=$(SLICE_VIEWS)
GRADE_INPUTS := derivative/flow/$(LEVEL).tcl $(wildcard $(SDC_STEM)_*.sdc) \
                spares/flow/common.tcl spares/flow/insert.tcl
else ifneq ($(CHANNELS),)
$(error CHANNELS is empty or 512, not $(CHANNELS))
endif

# Low power
# Release 2.1 lays the derivative out again with less power, from a patched
# copy of release 2.0's sources under build/low_power/source, into folders
# and with settings of its own. Its constraints are release 2.0's. Its routed
# slice passes a power recovery stage before the finish; the top's recovery
# saved nothing on its trial and is left out, and its routed layout passes a
# hold ECO instead.
ROUTED_STAGE := 5_route
LOW_POWER ?=
LOW_POWER_SOURCE := build/low_power/source
LOW_POWER_RTL_FILES := $(patsubst $(DERIVATIVE_SOURCE)/%,$(LOW_POWER_SOURCE)/%,$(DERIVATIVE_RTL_FILES))
ifeq ($(LOW_POWER),1)
ifneq ($(CHANNELS),512)
$(error LOW_POWER=1 needs CHANNELS=512)
endif
RTL_FILES := $(LOW_POWER_RTL_FILES)
DIR := build/$(LEVEL)_512_low_power
SLICE_DIR := build/radiometer_slice_512_low_power
SLICE_VIEWS := $(SLICE_DIR)/views
GRADE_ENV := FLOW_GRADE_SETTINGS=low_power/flow/$(LEVEL).tcl FLOW_SDC_STEM=$(SDC_STEM) SLICE_VIEWS=$(SLICE_VIEWS)
GRADE_INPUTS += low_power/flow/$(LEVEL).tcl $(wildcard low_power/flow/common/*.tcl)
ROUTED_STAGE := $(if $(filter radiometer_slice,$(LEVEL)),5_power,5_eco)
else ifneq ($(LOW_POWER),)
$(error LOW_POWER is empty or 1, not $(LOW_POWER))
endif

# Release 2.0's top and release 1.3's spared top move the enables of
# scan-out clamps that are short of setup nearer the clamp register after
# routing
ifneq ($(filter 512radiometer_backend 1251radiometer_backend,$(CHANNELS)$(GRADE)$(SPARES)$(LOW_POWER)$(LEVEL)),)
ROUTED_STAGE := 5_clamps
endif

# Levels
ifeq ($(CHANNELS),512)
radiometer_slice_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
radiometer_backend_MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
else
radiometer_slice_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
radiometer_backend_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
endif
radiometer_slice_CLOCKS := smp_clk
radiometer_slice_BLACKBOX :=

radiometer_backend_CLOCKS := smp_clk reg_clk
radiometer_backend_BLACKBOX := radiometer_slice

SIGNOFF := signoff run -j $(THREADS)
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

LEVEL_ENV = LEVEL=$(LEVEL) FLOW_LEVEL_DIR=$(DIR) RTL_FILES="$(RTL_FILES)" \
            MACROS="$($(LEVEL)_MACROS)" CLOCKS="$($(LEVEL)_CLOCKS)" BLACKBOX="$($(LEVEL)_BLACKBOX)" $(GRADE_ENV)

# Stage inputs besides the previous database
# The grid and timing set-up are sourced by the stages, so they count as well.
STAGE_SCRIPTS = flow/$(LEVEL)/$(1).tcl $(filter-out flow/common/picture.tcl,$(wildcard flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/grid.tcl \
                flow/$(LEVEL)/timing.tcl flow/common/*.tcl flow/common/*.py)) \
                $(LAYOUT_HOOKS) $(GRADE_INPUTS)
ifeq ($(LEVEL),radiometer_backend)
PARTITION_VIEWS := $(SLICE_VIEWS)/radiometer_slice.lef $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/radiometer_slice_$(corner).lib)
$(PARTITION_VIEWS):
	$(MAKE) LEVEL=radiometer_slice GRADE=$(GRADE) CHANNELS=$(CHANNELS) LOW_POWER=$(LOW_POWER) views
endif

# A stage is redone when the content of its inputs changes. Each stamp holds
# a hash of the inputs and is rewritten only when that hash differs, so a
# fresh date alone does not start a stage again. The new hash goes to a file
# of the shell's own, since CI's groups may ask for the same stamp at once.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# A step's whole output goes to its log; the end of it shows on failure.
define run_logged
	@echo "$(2:.log=)"
	@$(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }
endef

.PHONY: FORCE synth floorplan place cts route finish views equivalence xcheck clamps picture top_layout_checks ci signoff scan_shift power_cycle flat_timing ir_maps own_cases

# Synthesis
# The ECOs' folders have stages of their own, below; views and checks that are
# given DIR=build/radiometer_backend_eco or build/radiometer_backend_125_metal_eco
# take those.
ifeq ($(filter $(DIR),build/radiometer_backend_eco build/radiometer_backend_125_metal_eco),)
synth: $(DIR)/synth.v

ifeq ($(GRADE)-$(LEVEL),125-radiometer_slice)
# The grade's slice is laid out from the 1.0 slice netlist, synthesized with
# the 1.0 settings, so that its cells fit the 1.0 outline.
build/radiometer_slice/synth.v: FORCE
	$(MAKE) --no-print-directory LEVEL=radiometer_slice GRADE= SPARES= DIR=build/radiometer_slice synth

$(DIR)/synth.stamp: build/radiometer_slice/synth.v FORCE
	$(write_stamp)

$(DIR)/synth.v: $(DIR)/synth.stamp
	cp build/radiometer_slice/synth.v $@
	cp build/radiometer_slice/synth.sdc $(DIR)/synth.sdc
else ifeq ($(SPARES)-$(LEVEL),1-radiometer_backend)
# The spared top is laid out from release 1.2's top netlist.
build/radiometer_backend_125/synth.v: FORCE
	$(MAKE) --no-print-directory LEVEL=radiometer_backend GRADE=125 SPARES= synth

$(DIR)/synth.stamp: build/radiometer_backend_125/synth.v FORCE
	$(write_stamp)

$(DIR)/synth.v: $(DIR)/synth.stamp
	cp build/radiometer_backend_125/synth.v $@
	cp build/radiometer_backend_125/synth.sdc $(DIR)/synth.sdc
else
$(DIR)/synth.stamp: $(RTL_FILES) $(SDC_STEM)_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(write_stamp)

$(DIR)/synth.v: $(DIR)/synth.stamp
	@rm -rf $(DIR)/synth_stages
	$(call run_logged,$(LEVEL_ENV) SDC_FILE=$(SDC_STEM)_func.sdc $(SYNTHESIS),$(DIR)/synth.log)
	@cp $(SDC_STEM)_func.sdc $(DIR)/synth.sdc
	@grep -h "FLOW-040" $(DIR)/synth.log | cut -c 1-160
endif

# Layout stages
floorplan: $(DIR)/2_floorplan.odb
place: $(DIR)/3_place.odb
cts: $(DIR)/4_cts.odb
route: $(DIR)/5_route.odb
finish: $(DIR)/6_final.odb

# The 125 MHz grade's top rewires two clock gates' reset inputs after routing;
# its spared top in release 1.3 does not
ifeq ($(GRADE)$(SPARES)$(LEVEL),125radiometer_backend)
ROUTED_STAGE := 5_rewire

$(DIR)/5_rewire.stamp: $(DIR)/5_route.odb grade/flow/reset_rewire.tcl $(call STAGE_SCRIPTS,route) FORCE
	$(write_stamp)
$(DIR)/5_rewire.odb: $(DIR)/5_rewire.stamp
	$(call run_logged,$(LEVEL_ENV) $(LAYOUT) grade/flow/reset_rewire.tcl,$(DIR)/5_rewire.log)
endif

ifeq ($(ROUTED_STAGE),5_clamps)
$(DIR)/5_clamps.stamp: $(DIR)/5_route.odb flow/radiometer_backend/clamp_rewire.tcl flow/radiometer_backend/scan_out_clamps.tcl \
                       $(call STAGE_SCRIPTS,route) FORCE
	$(write_stamp)
$(DIR)/5_clamps.odb: $(DIR)/5_clamps.stamp
	$(call run_logged,$(LEVEL_ENV) $(LAYOUT) flow/radiometer_backend/clamp_rewire.tcl,$(DIR)/5_clamps.log)
endif

$(DIR)/2_floorplan.stamp: $(DIR)/synth.v $(call STAGE_SCRIPTS,floorplan) $(PARTITION_VIEWS) FORCE
	$(write_stamp)
$(DIR)/3_place.stamp: $(DIR)/2_floorplan.odb $(call STAGE_SCRIPTS,place) FORCE
	$(write_stamp)
$(DIR)/4_cts.stamp: $(DIR)/3_place.odb $(call STAGE_SCRIPTS,cts) FORCE
	$(write_stamp)
$(DIR)/5_route.stamp: $(DIR)/4_cts.odb $(call STAGE_SCRIPTS,route) FORCE
	$(write_stamp)
$(DIR)/6_final.stamp: $(DIR)/$(ROUTED_STAGE).odb $(call STAGE_SCRIPTS,finish) FORCE
	$(write_stamp)

$(DIR)/2_floorplan.odb: $(DIR)/2_floorplan.stamp
	$(call run_logged,$(LEVEL_ENV) $(LAYOUT) flow/$(LEVEL)/floorplan.tcl,$(DIR)/2_floorplan.log)
$(DIR)/3_place.odb: $(DIR)/3_place.stamp
	$(call run_logged,$(LEVEL_ENV) $(LAYOUT) flow/$(LEVEL)/place.tcl,$(DIR)/3_place.log)
$(DIR)/4_cts.odb: $(DIR)/4_cts.stamp
	$(call run_logged,$(LEVEL_ENV) $(LAYOUT) flow/$(LEVEL)/cts.tcl,$(DIR)/4_cts.log)
$(DIR)/5_route.odb: $(DIR)/5_route.stamp
	$(call run_logged,$(LEVEL_ENV) $(LAYOUT) flow/$(LEVEL)/route.tcl,$(DIR)/5_route.log)
$(DIR)/6_final.odb: $(DIR)/6_final.stamp
	$(call run_logged,$(LEVEL_ENV) $(LAYOUT) flow/$(LEVEL)/finish.tcl,$(DIR)/6_final.log)

endif

# Netlist of a stage's database
$(DIR)/%.v: $(DIR)/%.odb
	$(call run_logged,LAYOUT_DB=$< NETLIST=$@ $(LAYOUT_NETLIST),$(DIR)/$*_netlist.log)

# Equivalence of the placed netlist with the RTL
equivalence: $(DIR)/3_place.v
	$(call run_logged,$(LEVEL_ENV) $(EQUIVALENCE) $(LEVEL) $< $(DIR)/equivalence,$(DIR)/equivalence.log)
	@tail -n 1 $(DIR)/equivalence.log

# Four-state simulation of the top's RTL with the kit's cell and SRAM models
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach macro,$(radiometer_backend_MACROS) $(radiometer_slice_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

XCHECK_DIR ?= build/xcheck
XCHECK_OPTIONS ?=
BENCH_DIR ?= tb
xcheck:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(KIT_MODELS) $(RTL_FILES) $(BENCH_DIR)/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call run_logged,$(FOUR_STATE_SIMULATION) -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 $(XCHECK_OPTIONS),$(XCHECK_DIR)/sim.log)
	@tail -n 1 $(XCHECK_DIR)/sim.log

# Memory BIST of the top's RTL with a stuck bit planted in a top and a slice
# macro. The SRAM models run without their timing checks, which only flag the
# zero-delay RTL.
.PHONY: bist_fault
BIST_FAULT_DIR ?= build/bist_fault
BIST_FAULT_OPTIONS ?=
bist_fault:
	@mkdir -p $(BIST_FAULT_DIR)
	printf '%s\n' $(KIT_MODELS) $(RTL_FILES) $(BENCH_DIR)/bist_fault_tb.sv > $(BIST_FAULT_DIR)/files.f
	$(call run_logged,$(FOUR_STATE_SIMULATION) -f $(BIST_FAULT_DIR)/files.f +define+FUNCTIONAL --top bist_fault_tb --seed 1 $(BIST_FAULT_OPTIONS),$(BIST_FAULT_DIR)/sim.log)
	@tail -n 1 $(BIST_FAULT_DIR)/sim.log
	@grep -q "^BIST_FAULT PASS" $(BIST_FAULT_DIR)/sim.log

# Layout picture of a level's final layout, and of the top's TopMetal1 and
# TopMetal2 grid with its taps. The top is drawn 2,000 pixels wide and the
# tall slice 1,100, and both are cut to 128 colours to keep the files small.
radiometer_slice_PICTURE_WIDTH := 1100
radiometer_backend_PICTURE_WIDTH := 2000
picture: $(DIR)/6_final.odb
	$(if $(filter radiometer_backend,$(LEVEL)),python3 scripts/grid_picture.py $(DIR)/6_final.def $(DIR)/grid.png --um-per-pixel 1.87)
	$(GRADE_ENV) PICTURE_WIDTH=$($(LEVEL)_PICTURE_WIDTH) PICTURE_SETTINGS=flow/$(LEVEL)/settings.tcl PICTURE_DEF=$(DIR)/6_final.def \
	PICTURE_PNG=$(DIR)/layout_full.png FLOW_LEVEL_DIR=$(DIR) QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl > $(DIR)/picture.log 2>&1
	convert $(DIR)/layout_full.png -colors 128 PNG8:$(DIR)/layout.png

# TopMetal2 spacing (TM2.bR) and the supply of every top cell, on the top's final layout
TOP_DIR ?= build/radiometer_backend
top_layout_checks: $(TOP_DIR)/6_final.odb
	python3 scripts/check_tm2_spacing.py $(TOP_DIR)/6_final.def
	python3 scripts/check_top_supply.py $(TOP_DIR)/6_final.def --lef $(SLICE_VIEWS)/radiometer_slice.lef \
	  $(if $(CHANNELS),$(foreach macro,$(radiometer_backend_MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef))

# Clamps on the top's final netlist
clamps: $(TOP_DIR)/6_final.v
	python3 scripts/check_clamps.py $<

# Port tests of the drain, the silence abort, mixed commands and reg_rst_n
# (hazard_tb), with the runs that a line's sign-off configuration lists, on
# its RTL or, where HAZARD_NETLISTS names them, on its final netlists
HAZARD_CONFIG ?= signoff/radiometer_backend.toml
HAZARD_SOURCE ?= .
HAZARD_RTL ?= $(RTL_FILES)
HAZARD_NETLISTS ?=
HAZARD_PERIOD ?= +period_ns=8.695
HAZARD_DIR ?= build/hazard_runs
hazard_runs:
	@mkdir -p $(HAZARD_DIR)
	printf '%s\n' $(KIT_MODELS) $(if $(HAZARD_NETLISTS),$(HAZARD_SOURCE)/rtl/radiometer_pkg.sv $(HAZARD_NETLISTS),$(HAZARD_RTL)) \
	  $(HAZARD_SOURCE)/tb/hazard_tb.sv > $(HAZARD_DIR)/files.f
	@python3 -c 'import tomllib; [print(run) for bench in tomllib.load(open("$(HAZARD_CONFIG)", "rb"))["extra_bench"] if bench["top"] == "hazard_tb" for run in bench["plusargs"]]' > $(HAZARD_DIR)/runs.txt
	@test -s $(HAZARD_DIR)/runs.txt || { echo "hazard_runs: no runs listed"; exit 1; }
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '__'); \
	  $(if $(HAZARD_NETLISTS),$(GATE_SIMULATION),$(FOUR_STATE_SIMULATION)) -f $(HAZARD_DIR)/files.f +define+FUNCTIONAL --top hazard_tb $$run $(HAZARD_PERIOD) \
	    > $(HAZARD_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(tail -n 1 $(HAZARD_DIR)/$$name.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(HAZARD_DIR)/$$name.log; then \
	    echo "$$run: BENCH PASS"; else echo "$$run: FAILED, see $(HAZARD_DIR)/$$name.log"; status=1; fi; \
	done < $(HAZARD_DIR)/runs.txt; exit $$status

# Asynchronous resets at the clock-domain and master-table boundaries, on the
# top's final netlist
RESET_DOMAINS = python3 scripts/reset_domains.py --case scan_en=0 --case test_mode=0 --domain 'smp_clk=u_smp_reset.*,smp_rst_n' --domain 'reg_clk=u_reg_reset.*,reg_rst_n' \
                --macro-pins 'u_coefficient_table.u_table*.u_macro:A_MEN,A_WEN,A_REN,A_ADDR,A_DIN'
RESET_DOMAINS_LEF ?= $(SLICE_VIEWS)/radiometer_slice.lef
reset_domains: $(TOP_DIR)/6_final.v
	$(RESET_DOMAINS) $< --lef $(RESET_DOMAINS_LEF)

# Hand-off views
# The views take the final layout as it stands and never start a layout
# stage: their stamp hashes the final files, which no rule here rebuilds.
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output. The model's
# constraints have no driving cells, which would otherwise be counted into
# every arc.
VIEWS := $(DIR)/views
VIEW_WORK = $(VIEWS)/work
FINAL := $(DIR)/6_final
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
radiometer_slice_MODES := func shift capture
radiometer_backend_MODES := func off shift capture
VIEW_ENV = $(LEVEL_ENV) VIEWS=$(VIEWS) PARTITION_VIEWS=$(SLICE_VIEWS) SDC_STEM=$(SDC_STEM) \
           PARTITION_MACROS="$(if $(filter radiometer_backend,$(LEVEL)),$(radiometer_slice_MACROS))"

ifeq ($(LEVEL),radiometer_backend)
FINAL_FILES = $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).gds \
              $(SLICE_VIEWS)/radiometer_slice.lef $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/radiometer_slice_$(corner).lib)
else
FINAL_FILES = $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).gds $(DIR)/$(LEVEL).lef
endif

VIEW_FILES = $(foreach corner,$(CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib $(VIEWS)/$(LEVEL)_$(corner).spef) \
             $(foreach mode,$($(LEVEL)_MODES),$(VIEWS)/$(LEVEL)_$(mode).sdc) \
             $(foreach view,lef v gds def,$(VIEWS)/$(LEVEL).$(view)) $(VIEWS)/$(LEVEL)_power.v $(VIEWS)/$(LEVEL)_pins.csv \
             $(if $(filter radiometer_backend,$(LEVEL)),$(VIEWS)/radiometer_backend.upf)

# Spared layouts hand over their spare list: instance, cell, place and whether
# an ECO has taken the cell
ifneq ($(SPARES)$(CHANNELS),)
VIEW_FILES += $(VIEWS)/$(LEVEL)_spares.csv
endif

.PHONY: view_timing tap_currents pin_order_tables hazard_runs reset_domains
views: $(VIEW_FILES)

$(VIEW_WORK)/final.stamp: FORCE
	@mkdir -p $(@D)
	@for file in $(FINAL_FILES); do [ -f $$file ] || { echo "views: $$file is missing"; exit 1; }; done
	@sha256sum $(FINAL_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_WORK)/model.sdc: $(SDC_STEM)_func.sdc
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $< > $@

$(VIEWS)/$(LEVEL)_%.lib $(VIEWS)/$(LEVEL)_%.spef: $(VIEW_WORK)/final.stamp $(VIEW_WORK)/model.sdc flow/views.tcl
	$(call run_logged,$(VIEW_ENV) CORNER=$* MODEL_SDC=$(VIEW_WORK)/model.sdc $(LAYOUT) flow/views.tcl,$(VIEW_WORK)/$*.log)

$(VIEWS)/$(LEVEL)_%.sdc: $(VIEW_WORK)/final.stamp $(VIEWS)/$(LEVEL)_slow_1p08V_125C.spef $(SDC_STEM)_%.sdc flow/view_constraints.tcl
	$(call run_logged,$(VIEW_ENV) MODE=$* $(LAYOUT) flow/view_constraints.tcl,$(VIEW_WORK)/$*.log)

$(VIEWS)/$(LEVEL)_power.v: $(VIEW_WORK)/final.stamp flow/power_netlist.tcl
	$(call run_logged,FLOW_LEVEL_DIR=$(DIR) NETLIST=$@ $(LAYOUT) flow/power_netlist.tcl,$(VIEW_WORK)/power_netlist.log)

$(VIEWS)/$(LEVEL)_pins.csv: $(VIEW_WORK)/final.stamp scripts/pin_orders.py scripts/def_pins.py
	python3 scripts/pin_orders.py $(FINAL).def --csv $@

radiometer_slice_SPARE_CLUSTERS := 12
radiometer_backend_SPARE_CLUSTERS := 24
$(VIEWS)/$(LEVEL)_spares.csv: $(VIEW_WORK)/final.stamp scripts/spare_list.py
	python3 scripts/spare_list.py $(FINAL).def --csv $@ --min-clusters $($(LEVEL)_SPARE_CLUSTERS)

# The slice's abstract is the finishing stage's own. The top's is drawn from
# its final DEF as an L, and a chip-level trial places a housekeeping block in
# its notch before the abstract is handed over.
ifeq ($(LEVEL),radiometer_backend)
ANTENNA_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SLICE_VIEWS)/radiometer_slice.lef \
               $(foreach macro,$(radiometer_backend_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
$(VIEWS)/$(LEVEL).lef: $(VIEW_WORK)/final.stamp scripts/top_abstract.py scripts/def_pins.py scripts/notch_placement.tcl scripts/housekeeping_standin.lef
	python3 scripts/top_abstract.py $(FINAL).def --tech-lef $(TECH_LEF) --out $(VIEW_WORK)/$(LEVEL).lef \
	  $(foreach lef,$(ANTENNA_LEFS),--antenna-lef $(lef))
	$(call run_logged,TOP_LEF=$(VIEW_WORK)/$(LEVEL).lef STANDIN_LEF=scripts/housekeeping_standin.lef OUT_DIR=$(VIEW_WORK)/notch_placement $(LAYOUT) scripts/notch_placement.tcl,$(VIEW_WORK)/notch_placement.log)
	@tail -n 1 $(VIEW_WORK)/notch_placement.log
	cp $(VIEW_WORK)/$(LEVEL).lef $@
else
$(VIEWS)/$(LEVEL).lef: $(VIEW_WORK)/final.stamp
	cp $(DIR)/$(LEVEL).lef $@
endif

# Netlist, layout and GDS are the finishing stage's own; the top's GDS holds the slices.
$(VIEWS)/$(LEVEL).%: $(VIEW_WORK)/final.stamp
	cp $(FINAL).$* $@

# Both supply domains are described at the top, and every name that the UPF
# gives must stand in the final netlist.
$(VIEWS)/radiometer_backend.upf: upf/radiometer_backend.upf $(VIEW_WORK)/final.stamp scripts/check_upf.tcl
	$(call run_logged,UPF=$< LAYOUT_DB=$(FINAL).odb $(LAYOUT) scripts/check_upf.tcl,$(VIEW_WORK)/check_upf.log)
	@tail -n 1 $(VIEW_WORK)/check_upf.log
	cp $< $@

# Boundary timing of each Liberty view against flat timing of the same
# layout, one corner and one form a session. The top's asynchronous inputs
# are bounded by a maximum delay from the pin, which no view carries.
radiometer_backend_ASYNCHRONOUS := smp_rst_n,reg_rst_n,power_good

view_timing: $(foreach corner,$(CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib $(VIEWS)/$(LEVEL)_$(corner).spef) $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v
	@mkdir -p $(VIEW_WORK)/timing
	@status=0; \
	for corner in $(CORNERS); do \
	  for form in flat model; do \
	    $(VIEW_ENV) CORNER=$$corner FORM=$$form OUT_DIR=$(VIEW_WORK)/timing $(FLAT_TIMING) scripts/view_timing.tcl \
	      > $(VIEW_WORK)/timing/$${corner}_$$form.log 2>&1 || { status=1; tail -n 5 $(VIEW_WORK)/timing/$${corner}_$$form.log; }; \
	  done; \
	done; \
	[ $$status -eq 0 ]
	python3 scripts/compare_view_timing.py $(VIEW_WORK)/timing --level $(LEVEL) $(foreach corner,$(CORNERS),--corner $(corner)) \
	  --asynchronous "$($(LEVEL)_ASYNCHRONOUS)"

# Current through each supply tap of the top, from the sign-off's IR run
tap_currents:
	@mkdir -p build/tap_currents
	python3 scripts/tap_currents.py --out build/tap_currents/tap_currents.csv

# Pin order tables of the integration notes, from both levels' final DEFs
pin_order_tables:
	python3 scripts/pin_orders.py build/radiometer_slice/6_final.def build/radiometer_backend/6_final.def --doc doc/integration.rst

# Checks of every landing
# The 115 MHz releases, the 125 MHz grade, release 1.3 and release 2.0 are
# checked side by side, each group with every check run also after one has
# failed and a last line that counts them. The 1.0 slice, whose netlist three
# groups lay out and whose outline two groups compare with, is placed first,
# and the patched sources of the releases are made before the groups share
# them. Coverage and mutants run on the newest line, release 2.0, at both
# levels; the older lines keep their bench runs, and release 1.0's RTL and
# bench are frozen.
.PHONY: ci_115 ci_125 ci_spares
ci:
	$(MAKE) --no-print-directory LEVEL=radiometer_slice place
	$(MAKE) --no-print-directory eco_source grade_source metal_eco_source derivative_source low_power_source
	$(MAKE) --no-print-directory -j7 --output-sync=target ci_512_low_power_top ci_512_top ci_512_low_power ci_115 ci_125 ci_spares ci_512

CI_START = passed=0; failed=0; \
  check() { echo "== $$1"; if eval "$$2"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$1"; fi; }
CI_END = echo "$@: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ci_115:
	@$(CI_START); \
	check "slice RTL and bench" "$(SIGNOFF) signoff/radiometer_slice.toml --only lock,design,bench"; \
	check "top RTL and bench of release 1.0" "$(SIGNOFF) signoff/radiometer_backend.toml --only lock,design,bench"; \
	check "slice through global placement" "$(MAKE) --no-print-directory LEVEL=radiometer_slice place"; \
	check "slice placed netlist against RTL" "$(MAKE) --no-print-directory LEVEL=radiometer_slice equivalence"; \
	check "slice constraints on the placed layout" "$(SIGNOFF) signoff/radiometer_slice.toml --early build/radiometer_slice/3_place.def"; \
	check "slice floorplan and scan targets" "python3 scripts/check_floorplan.py radiometer_slice"; \
	check "top synthesis" "$(MAKE) --no-print-directory LEVEL=radiometer_backend synth"; \
	check "clamps in the top's synthesized netlist" "python3 scripts/check_clamps.py build/radiometer_backend/synth.v"; \
	check "reset domains in the top's synthesized netlist" "$(RESET_DOMAINS) build/radiometer_backend/synth.v --rtl-view rtl/radiometer_slice.sv:radiometer_slice"; \
	check "top constraints on the synthesized netlist" "$(SIGNOFF) signoff/radiometer_backend.toml --early build/radiometer_backend/synth.v"; \
	check "release 1.1 sources" "$(MAKE) --no-print-directory eco_source"; \
	check "release 1.1 RTL and bench" "$(SIGNOFF) signoff/radiometer_backend_eco.toml --only lock,design,bench"; \
	check "release 1.1 fault runs of the top bench" "$(MAKE) --no-print-directory eco_fault_runs"; \
	check "release 1.1 hazard runs" "$(MAKE) --no-print-directory $(ECO_HAZARD) HAZARD_DIR=build/hazard_runs_eco hazard_runs"; \
	check "release 1.1 synthesis" "$(MAKE) --no-print-directory eco_synth"; \
	check "clamps in release 1.1's synthesized netlist" "python3 scripts/check_clamps.py $(ECO_DIR)/synth.v"; \
	check "reset domains in release 1.1's synthesized netlist" "$(RESET_DOMAINS) $(ECO_DIR)/synth.v --rtl-view $(ECO_SOURCE)/rtl/radiometer_slice.sv:radiometer_slice"; \
	check "release 1.1 constraints on the synthesized netlist" "$(SIGNOFF) signoff/radiometer_backend_eco.toml --early $(ECO_DIR)/synth.v"; \
	$(CI_END)

ci_125:
	@$(CI_START); \
	check "grade sources" "$(MAKE) --no-print-directory grade_source"; \
	check "grade top RTL and bench" "$(SIGNOFF) signoff/radiometer_backend_125.toml --only lock,design,bench"; \
	check "grade fault runs of the top bench" "$(MAKE) --no-print-directory grade_fault_runs"; \
	check "grade hazard runs" "$(MAKE) --no-print-directory $(GRADE_HAZARD) HAZARD_DIR=build/hazard_runs_125 hazard_runs"; \
	check "grade slice RTL and bench" "$(SIGNOFF) signoff/radiometer_slice_125.toml --only design,bench"; \
	check "grade slice through global placement" "$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_slice place"; \
	check "grade slice placed netlist against the grade's RTL" "$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_slice equivalence"; \
	check "grade slice constraints on the placed layout" "$(SIGNOFF) signoff/radiometer_slice_125.toml --early $(GRADE_SLICE_DIR)/3_place.def"; \
	check "grade slice floorplan on the 1.0 outline" "python3 scripts/check_floorplan.py radiometer_slice --def $(GRADE_SLICE_DIR)/3_place.def --limits signoff/radiometer_slice_125.limits.toml --same-outline build/radiometer_slice/3_place.def"; \
	check "grade top synthesis" "$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_backend synth"; \
	check "clamps in the grade top's synthesized netlist" "python3 scripts/check_clamps.py $(GRADE_TOP_DIR)/synth.v"; \
	check "reset domains in the grade top's synthesized netlist" "$(RESET_DOMAINS) $(GRADE_TOP_DIR)/synth.v --rtl-view $(GRADE_SOURCE)/rtl/radiometer_slice.sv:radiometer_slice"; \
	check "grade top constraints on the synthesized netlist" "$(SIGNOFF) signoff/radiometer_backend_125.toml --early $(GRADE_TOP_DIR)/synth.v"; \
	$(CI_END)

ci_spares:
	@$(CI_START); \
	check "release 1.3 sources" "$(MAKE) --no-print-directory metal_eco_source"; \
	check "reference model" "(cd model && python3 -m unittest -q test_model)"; \
	check "release 1.3 top RTL and bench" "$(SIGNOFF) signoff/radiometer_backend_125_metal_eco.toml --only lock,design,bench"; \
	check "release 1.3 fault runs of the top bench" "$(MAKE) --no-print-directory $(METAL_ECO_RUNS) GRADE_FAULT_RUNS_DIR=build/metal_eco_fault_runs grade_fault_runs"; \
	check "release 1.3 hazard runs" "$(MAKE) --no-print-directory $(METAL_ECO_HAZARD) HAZARD_DIR=build/hazard_runs_metal_eco hazard_runs"; \
	check "spared slice through global placement" "$(MAKE) --no-print-directory GRADE=125 SPARES=1 LEVEL=radiometer_slice place"; \
	check "spared slice placed netlist against the RTL" "$(MAKE) --no-print-directory GRADE=125 SPARES=1 LEVEL=radiometer_slice equivalence"; \
	check "spared slice constraints on the placed layout" "$(SIGNOFF) signoff/radiometer_slice_125_spares.toml --early $(SPARES_SLICE_DIR)/3_place.def"; \
	check "spared slice floorplan on the 1.0 outline" "FLOW_GRADE_SETTINGS=spares/flow/radiometer_slice.tcl python3 scripts/check_floorplan.py radiometer_slice --def $(SPARES_SLICE_DIR)/3_place.def --limits signoff/radiometer_slice_125.limits.toml --same-outline build/radiometer_slice/3_place.def"; \
	check "spared slice's spare list" "python3 scripts/spare_list.py $(SPARES_SLICE_DIR)/3_place.def --csv $(SPARES_SLICE_DIR)/spares_placed.csv --min-clusters $(radiometer_slice_SPARE_CLUSTERS)"; \
	check "release 1.3 synthesis" "$(MAKE) --no-print-directory metal_eco_synth"; \
	check "clamps in release 1.3's synthesized netlist" "python3 scripts/check_clamps.py $(METAL_ECO_DIR)/synth.v"; \
	check "reset domains in release 1.3's synthesized netlist" "$(RESET_DOMAINS) $(METAL_ECO_DIR)/synth.v --rtl-view $(METAL_ECO_SOURCE)/rtl/radiometer_slice.sv:radiometer_slice"; \
	check "release 1.3 constraints on the synthesized netlist" "$(SIGNOFF) signoff/radiometer_backend_125_metal_eco.toml --early $(METAL_ECO_DIR)/synth.v"; \
	check "release 1.3 test-mode clamp clear on the RTL" "$(MAKE) --no-print-directory metal_eco_clamp_trip_rtl"; \
	$(CI_END)

# Sign-off of the release lines from a clean build. A line is a slice and the
# top that reads it: the 115 MHz line (the slice, and the 1.1 ECO on the 1.0
# top), release 1.2 (both levels of the 125 MHz grade), release 1.3 (the
# spared slice, and the metal-only ECO on the spared top) and release 2.0
# (both levels of the 512-channel derivative). The shared netlists and
# sources come first. A sub-make then starts each level's layout, whole run
# and own checks once what they read is built, so that whole runs go side by
# side. At the end the own cases run and the released layouts are compared
# with their digests. Every step runs even after a failure, and the target
# fails at the end.

# Lines, queued in this order, the longest first. A line names its slice and
# then its top, and each level has its layout and own checks below.
SIGNOFF_LINES ?= 2_0 115 125 1_3
SIGNOFF_LINE_2_0 := radiometer_slice_512 radiometer_backend_512
SIGNOFF_LINE_115 := radiometer_slice radiometer_backend_eco
SIGNOFF_LINE_125 := radiometer_slice_125 radiometer_backend_125
SIGNOFF_LINE_1_3 := radiometer_slice_125_spares radiometer_backend_125_metal_eco
SIGNOFF_SOURCES := eco_source grade_source metal_eco_source derivative_source
SIGNOFF_CONFIGS = $(foreach line,$(SIGNOFF_LINES),$(SIGNOFF_LINE_$(line)))

# Layouts and own checks
radiometer_slice_512_LAYOUT = $(SIGNOFF_MAKE) CHANNELS=512 LEVEL=radiometer_slice finish views
radiometer_slice_512_CHECKS := derivative_slice_checks
radiometer_backend_512_LAYOUT = $(SIGNOFF_MAKE) derivative
radiometer_backend_512_CHECKS := derivative_checks

# The ECO's configuration gives its slice no report, so its levels check
# reads build/signoff/radiometer_slice, and its run follows the slice's too.
radiometer_slice_LAYOUT = $(SIGNOFF_MAKE) LEVEL=radiometer_slice finish views
radiometer_slice_CHECKS := slice_checks
radiometer_backend_eco_LAYOUT = $(SIGNOFF_MAKE) LEVEL=radiometer_backend finish views && $(SIGNOFF_MAKE) eco
radiometer_backend_eco_CHECKS := eco_checks

radiometer_slice_125_LAYOUT = $(SIGNOFF_MAKE) GRADE=125 LEVEL=radiometer_slice finish views
radiometer_slice_125_CHECKS := grade_slice_checks
radiometer_backend_125_LAYOUT = $(SIGNOFF_MAKE) GRADE=125 LEVEL=radiometer_backend finish views
radiometer_backend_125_CHECKS := grade_checks

radiometer_slice_125_spares_LAYOUT = $(SIGNOFF_MAKE) GRADE=125 SPARES=1 LEVEL=radiometer_slice finish views
radiometer_slice_125_spares_CHECKS := spares_slice_checks
radiometer_backend_125_metal_eco_LAYOUT = $(SIGNOFF_MAKE) metal_eco
radiometer_backend_125_metal_eco_CHECKS := metal_eco_checks

# Own checks that compare with another line's layouts
radiometer_slice_125_READS := radiometer_slice
radiometer_backend_125_READS := radiometer_slice radiometer_backend_eco
radiometer_slice_125_spares_READS := radiometer_slice_125
radiometer_backend_125_metal_eco_READS := radiometer_slice_125 radiometer_backend_125

# Whole runs by class. Each run holds one of its class's lock files, so that
# at most SIGNOFF_TOP_RUNS tops and SIGNOFF_SLICE_RUNS slices run at once.
# Memory sets these limits. A whole IHP run has taken 31 GB at 145,000 cells,
# our tops have about 150,000 instances, and the machine has 48 GB and no
# swap. Each run's wall time and largest process go to its .time file, and
# the machine's available memory goes to memory.log every 30 s.
SIGNOFF_DIR := build/make_signoff
SIGNOFF_JOBS ?= 10
SIGNOFF_TOP_RUNS ?= 1
SIGNOFF_SLICE_RUNS ?= 2
SIGNOFF_THREADS_TOP ?= 7
SIGNOFF_THREADS_SLICE ?= 4
SIGNOFF_POLL ?= 20
SIGNOFF_RUN ?= signoff run

# A job's makes leave the schedule's job server and run one recipe at a
# time, because goals such as "finish views" are not ordered by their
# prerequisites.
SIGNOFF_MAKE ?= $(MAKE) -j1 --no-print-directory

# A job's output goes to its log, and its start and end to the schedule. A
# failure is only written there, so that every later job still runs.
SIGNOFF_JOB = job() { \
  echo "$$(date +%T) start $$1" | tee -a $(SIGNOFF_DIR)/schedule.log; \
  MAKEFLAGS=$$(echo "$$MAKEFLAGS" | sed 's/ --jobserver-auth=[^ ]*//'); \
  if eval "$$2" > $(SIGNOFF_DIR)/$$1.log 2>&1; then end=end; else end=FAILED; fi; \
  echo "$$(date +%T) $$end $$1" | tee -a $(SIGNOFF_DIR)/schedule.log; }

# A whole run waits in its class's queue, ranked by its line, and takes the
# first free lock file once it heads the queue. flock gives 75 for a taken
# lock. The run removes its mark and writes "run" to the schedule once it
# holds one.
SIGNOFF_SLOT = slot() { \
  class=$$1; locks=$$2; mark=$(SIGNOFF_DIR)/queue/$$1.$$3.$$4; config=$$4; shift 4; \
  mkdir -p $(SIGNOFF_DIR)/queue; touch $$mark; \
  while :; do \
    [ -e $$mark ] || return 1; \
    if [ "$$(ls $(SIGNOFF_DIR)/queue/$$class.* | head -n 1)" = $$mark ]; then \
      for lock in $$(seq $$locks); do \
        flock -n -E 75 $(SIGNOFF_DIR)/$$class.$$lock.lock \
          sh -c 'rm "$$0" && echo "$$(date +%T) run $$1" >> $(SIGNOFF_DIR)/schedule.log && shift && exec "$$@"' \
          $$mark "$$config with $$class lock $$lock" "$$@" && return 0 || status=$$?; \
        [ $$status -eq 75 ] && [ -e $$mark ] || return $$status; \
      done; \
    fi; \
    sleep $(SIGNOFF_POLL); \
  done; }

# Jobs of one line: $(1) is its slice, $(2) its top and $(3) its place in the
# queue. A slice run also waits for the slices of earlier lines to be laid
# out, so that runs start in the order of the lines. A top's own checks follow
# its slice's, since both walk the slice's view stamps.
define signoff_line
.PHONY: signoff_layout_$(1) signoff_layout_$(2) signoff_run_$(1) signoff_run_$(2) signoff_checks_$(1) signoff_checks_$(2)
signoff_layout_$(1):
	@$$(SIGNOFF_JOB); job layout_$(1) "$$($(1)_LAYOUT)"

signoff_layout_$(2): signoff_layout_$(1)
	@$$(SIGNOFF_JOB); job layout_$(2) "$$($(2)_LAYOUT)"

signoff_run_$(1): signoff_layout_$(1) | $(SIGNOFF_LAID_OUT)
	@$$(SIGNOFF_JOB); $$(SIGNOFF_SLOT); job $(1) "slot slice $$(SIGNOFF_SLICE_RUNS) $(3) $(1) \
	  /usr/bin/time -v -o $$(SIGNOFF_DIR)/$(1).time $$(SIGNOFF_RUN) -j $$(SIGNOFF_THREADS_SLICE) signoff/$(1).toml"

signoff_run_$(2): signoff_layout_$(2) signoff_run_$(1)
	@$$(SIGNOFF_JOB); $$(SIGNOFF_SLOT); job $(2) "slot top $$(SIGNOFF_TOP_RUNS) $(3) $(2) \
	  /usr/bin/time -v -o $$(SIGNOFF_DIR)/$(2).time $$(SIGNOFF_RUN) -j $$(SIGNOFF_THREADS_TOP) signoff/$(2).toml"

signoff_checks_$(1): signoff_run_$(1) signoff_layout_$(2) $(addprefix signoff_layout_,$(filter $(SIGNOFF_CONFIGS),$($(1)_READS)))
	@$$(SIGNOFF_JOB); job $($(1)_CHECKS) "$$(SIGNOFF_MAKE) $($(1)_CHECKS)"

signoff_checks_$(2): signoff_run_$(2) signoff_checks_$(1) $(addprefix signoff_layout_,$(filter $(SIGNOFF_CONFIGS),$($(2)_READS)))
	@$$(SIGNOFF_JOB); job $($(2)_CHECKS) "$$(SIGNOFF_MAKE) $($(2)_CHECKS)"
endef

$(foreach line,$(SIGNOFF_LINES),$(eval SIGNOFF_QUEUE += $(line)) \
  $(eval $(call signoff_line,$(word 1,$(SIGNOFF_LINE_$(line))),$(word 2,$(SIGNOFF_LINE_$(line))),$(words $(SIGNOFF_QUEUE)))) \
  $(eval SIGNOFF_LAID_OUT += signoff_layout_$(word 1,$(SIGNOFF_LINE_$(line)))))

.PHONY: signoff_jobs slice_checks
signoff_jobs: $(addprefix signoff_checks_,$(SIGNOFF_CONFIGS))

signoff:
	rm -f build/radiometer_slice/*.stamp build/radiometer_backend/*.stamp $(ECO_DIR)/*.stamp $(ECO_SOURCE)/*.stamp \
	      $(GRADE_SLICE_DIR)/*.stamp $(GRADE_TOP_DIR)/*.stamp $(GRADE_SOURCE)/*.stamp \
	      $(SPARES_SLICE_DIR)/*.stamp $(SPARES_TOP_DIR)/*.stamp $(METAL_ECO_DIR)/*.stamp $(METAL_ECO_SOURCE)/*.stamp \
	      $(DERIVATIVE_SLICE_DIR)/*.stamp $(DERIVATIVE_TOP_DIR)/*.stamp $(DERIVATIVE_SOURCE)/*.stamp
	mkdir -p $(SIGNOFF_DIR)
	rm -rf $(SIGNOFF_DIR)/queue $(SIGNOFF_DIR)/schedule.log
	@status=0; \
	while :; do echo "$$(date +%T) $$(awk '/^MemAvailable/ {print $$2}' /proc/meminfo)"; sleep 30; done > $(SIGNOFF_DIR)/memory.log & memory=$$!; \
	$(SIGNOFF_MAKE) LEVEL=radiometer_slice synth && $(SIGNOFF_MAKE) $(SIGNOFF_SOURCES) && \
	  $(SIGNOFF_MAKE) GRADE=125 LEVEL=radiometer_backend synth || status=1; \
	$(MAKE) -j $(SIGNOFF_JOBS) --no-print-directory signoff_jobs || status=1; \
	kill $$memory || true; \
	$(SIGNOFF_MAKE) own_cases || status=1; \
	$(SIGNOFF_MAKE) released_layouts || status=1; \
	echo "== whole runs"; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "$$config: $$(tail -n 1 $(SIGNOFF_DIR)/$$config.log)"; \
	  if [ -f $(SIGNOFF_DIR)/$$config.time ]; then \
	    awk -F': ' '/Elapsed/ {wall = $$2} /Maximum resident/ {peak = $$2 / 1048576} \
	      END {printf "  wall %s, largest process %.1f GB\n", wall, peak}' $(SIGNOFF_DIR)/$$config.time; \
	  fi; \
	done; \
	echo "== own checks"; \
	grep -h "^PASSED\|^FAILED\|PASS\|FAIL" $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_DIR)/$($(config)_CHECKS).log) | cut -c 1-160 || true; \
	awk 'NR == 1 || $$2 < low {low = $$2; at = $$1} END {printf "== lowest available memory %.1f GB at %s\n", low / 1048576, at}' $(SIGNOFF_DIR)/memory.log; \
	if grep " FAILED " $(SIGNOFF_DIR)/schedule.log; then status=1; fi; \
	exit $$status

# Own checks of the 1.0 slice on its layout, after its sign-off run
slice_checks:
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	check "floorplan and scan targets" "python3 scripts/check_floorplan.py radiometer_slice"; \
	check "floorplan of the final layout" "python3 scripts/check_floorplan.py radiometer_slice --def build/radiometer_slice/6_final.def"; \
	check "scan shift" "$(MAKE) --no-print-directory LEVEL=radiometer_slice scan_shift"; \
	check "timing views" "$(MAKE) --no-print-directory LEVEL=radiometer_slice view_timing"; \
	exit $$status

# Digests of the ten released layouts' final DEF and GDS, taken at their
# releases. Every rebuild of a 1.x line must give the same bytes, apart from
# the times in a GDS's headers, which release 1.1's slit step stamps.
.PHONY: released_layouts
RELEASED_LAYOUTS ?= releases/layouts.sha256
released_layouts:
	python3 scripts/layout_digests.py --check $(RELEASED_LAYOUTS)

# Release 1.1: the regulator's fault response, as an ECO on the 1.0 top
# The 1.0 sources stay as they are. The ECO's RTL and bench are a copy of
# rtl/ and tb/ with the patches in eco/ applied, and its synthesis runs with
# the 1.0 settings on that copy.
ECO_SOURCE := build/eco/source
ECO_DIR := build/radiometer_backend_eco
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(BASE_RTL_FILES))
ECO_PATCHES := eco/rtl.patch eco/tb_top.patch eco/tb_checks.patch

.PHONY: eco_source eco_synth
eco_source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/source.stamp: $(wildcard rtl/* tb/*) $(ECO_PATCHES) FORCE
	$(write_stamp)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/source.stamp
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do [ ! -s $$patch ] || patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch; done
	cd $(ECO_SOURCE) && find rtl tb -type f | sort | xargs sha256sum > applied

eco_synth: $(ECO_DIR)/synth.v

$(ECO_RTL_FILES): $(ECO_SOURCE)/applied ;

$(ECO_DIR)/synth.stamp: $(ECO_RTL_FILES) flow/sdc/radiometer_backend_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(write_stamp)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	@rm -rf $(ECO_DIR)/synth_stages
	$(call run_logged,LEVEL=radiometer_backend FLOW_LEVEL_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  MACROS="$(radiometer_backend_MACROS)" CLOCKS="$(radiometer_backend_CLOCKS)" BLACKBOX="$(radiometer_backend_BLACKBOX)" \
	  SDC_FILE=flow/sdc/radiometer_backend_func.sdc $(SYNTHESIS),$(ECO_DIR)/synth.log)
	@cp flow/sdc/radiometer_backend_func.sdc $(ECO_DIR)/synth.sdc
	@grep -h "FLOW-040" $(ECO_DIR)/synth.log | cut -c 1-160

# Own benches of release 1.1, on the patched sources
# Saturation of both POWER_FAULTS counters on the patched RTL, preset inside
# the design just below their top.
.PHONY: power_counters power_cycle_eco eco_fault_runs bench_1_0_on_eco
POWER_COUNTERS_DIR ?= build/power_counters
POWER_COUNTERS_OPTIONS ?=
power_counters: eco_source
	@mkdir -p $(POWER_COUNTERS_DIR)
	printf '%s\n' $(KIT_MODELS) $(ECO_RTL_FILES) $(ECO_SOURCE)/tb/power_counters_tb.sv > $(POWER_COUNTERS_DIR)/files.f
	$(call run_logged,$(FOUR_STATE_SIMULATION) -f $(POWER_COUNTERS_DIR)/files.f +define+FUNCTIONAL --top power_counters_tb --seed 1 $(POWER_COUNTERS_OPTIONS),$(POWER_COUNTERS_DIR)/sim.log)
	@tail -n 1 $(POWER_COUNTERS_DIR)/sim.log
	@grep -q "^POWER_COUNTERS PASS" $(POWER_COUNTERS_DIR)/sim.log

# Power cycle of the ECO's final top with the slice's final netlist: the 1.0
# run, and a run in which the regulator drops power_good in the middle of a dump
POWER_CYCLE_ECO_NETLISTS ?= build/radiometer_slice/6_final.v $(ECO_DIR)/6_final.v
POWER_CYCLE_ECO_DIR ?= build/power_cycle_eco
POWER_CYCLE_ECO_RUNS ?= plain fault
POWER_CYCLE_ECO_SIMULATION = $(GATE_SIMULATION) -f $(POWER_CYCLE_ECO_DIR)/files.f +incdir+$(POWER_CYCLE_ECO_DIR) +define+FUNCTIONAL --top power_cycle_tb --seed 1

power_cycle_eco: eco_source $(POWER_CYCLE_ECO_NETLISTS)
	@mkdir -p $(POWER_CYCLE_ECO_DIR)
	python3 scripts/top_registers.py $(POWER_CYCLE_ECO_NETLISTS) --include $(POWER_CYCLE_ECO_DIR)/top_registers.svh
	printf '%s\n' $(KIT_MODELS) $(POWER_CYCLE_ECO_NETLISTS) $(ECO_SOURCE)/tb/power_cycle_tb.sv > $(POWER_CYCLE_ECO_DIR)/files.f
	$(if $(filter plain,$(POWER_CYCLE_ECO_RUNS)),$(call run_logged,$(POWER_CYCLE_ECO_SIMULATION),$(POWER_CYCLE_ECO_DIR)/plain.log))
	$(if $(filter fault,$(POWER_CYCLE_ECO_RUNS)),$(call run_logged,$(POWER_CYCLE_ECO_SIMULATION) +fault,$(POWER_CYCLE_ECO_DIR)/fault.log))
	@tail -q -n 1 $(foreach run,$(POWER_CYCLE_ECO_RUNS),$(POWER_CYCLE_ECO_DIR)/$(run).log)

# Release 1.1's fault runs of the top bench on the patched RTL, as the
# sign-off configuration lists them; a run passes on its last line
ECO_FAULT_RUNS_DIR ?= build/eco_fault_runs
eco_fault_runs: eco_source
	@mkdir -p $(ECO_FAULT_RUNS_DIR)
	printf '%s\n' $(KIT_MODELS) $(ECO_RTL_FILES) $(ECO_SOURCE)/tb/radiometer_tb_pkg.sv $(ECO_SOURCE)/tb/radiometer_tb.sv > $(ECO_FAULT_RUNS_DIR)/files.f
	@python3 -c 'import tomllib; [print(run) for bench in tomllib.load(open("signoff/radiometer_backend_eco.toml", "rb"))["extra_bench"] if bench["top"] == "radiometer_tb" for run in bench["plusargs"]]' > $(ECO_FAULT_RUNS_DIR)/runs.txt
	@test -s $(ECO_FAULT_RUNS_DIR)/runs.txt || { echo "eco_fault_runs: no runs listed"; exit 1; }
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '__'); \
	  $(FOUR_STATE_SIMULATION) -f $(ECO_FAULT_RUNS_DIR)/files.f +define+FUNCTIONAL --top radiometer_tb $$run +period_ns=8.695 \
	    > $(ECO_FAULT_RUNS_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(tail -n 1 $(ECO_FAULT_RUNS_DIR)/$$name.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(ECO_FAULT_RUNS_DIR)/$$name.log; then \
	    echo "$$run: BENCH PASS"; else echo "$$run: FAILED, see $(ECO_FAULT_RUNS_DIR)/$$name.log"; status=1; fi; \
	done < $(ECO_FAULT_RUNS_DIR)/runs.txt; exit $$status

# The 1.0 top bench, unchanged, with its twelve runs on release 1.1's RTL
BENCH_1_0_DIR ?= build/bench_1_0_on_eco
bench_1_0_on_eco: eco_source
	@mkdir -p $(BENCH_1_0_DIR)
	printf '%s\n' $(KIT_MODELS) $(ECO_RTL_FILES) tb/radiometer_tb_pkg.sv tb/radiometer_tb.sv > $(BENCH_1_0_DIR)/files.f
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_1_0_DIR)/runs.txt
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '__'); \
	  $(FOUR_STATE_SIMULATION) -f $(BENCH_1_0_DIR)/files.f +define+FUNCTIONAL --top radiometer_tb $$run +period_ns=8.695 \
	    > $(BENCH_1_0_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(tail -n 1 $(BENCH_1_0_DIR)/$$name.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_1_0_DIR)/$$name.log; then \
	    echo "$$run: BENCH PASS"; else echo "$$run: FAILED, see $(BENCH_1_0_DIR)/$$name.log"; status=1; fi; \
	done < $(BENCH_1_0_DIR)/runs.txt; exit $$status

# ECO stages on the 1.0 routed top. Each stage keeps its database and is
# redone when the content of its inputs changes.
ECO_START := build/radiometer_backend/6_final.odb
ECO_SLICE_VIEWS := $(SLICE_VIEWS)/radiometer_slice.lef $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/radiometer_slice_$(corner).lib)
ECO_COMMON := eco/flow/settings.tcl flow/radiometer_backend/settings.tcl flow/common/libraries.tcl \
              flow/common/report.tcl flow/radiometer_backend/timing.tcl $(ECO_SLICE_VIEWS)
ECO_ENV := FLOW_LEVEL_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START) ECO_CHAINS=$(ECO_DIR)/chains.tsv \
           ECO_SYNTH=$(ECO_DIR)/synth.v ECO_TARGET=$(ECO_DIR)/target.v

.PHONY: eco
eco:
	$(MAKE) --no-print-directory LEVEL=radiometer_backend finish
	$(MAKE) --no-print-directory $(ECO_DIR)/6_final.odb

$(ECO_DIR)/chains.stamp: $(ECO_START) eco/flow/chains.tcl $(ECO_COMMON) FORCE
	$(write_stamp)
$(ECO_DIR)/chains.tsv: $(ECO_DIR)/chains.stamp
	$(call run_logged,$(ECO_ENV) $(LAYOUT) eco/flow/chains.tcl,$(ECO_DIR)/chains.log)

$(ECO_DIR)/target.stamp: $(ECO_DIR)/synth.v $(ECO_DIR)/chains.tsv eco/flow/target.tcl flow/common/scan.tcl $(ECO_COMMON) FORCE
	$(write_stamp)
$(ECO_DIR)/target.v: $(ECO_DIR)/target.stamp
	$(call run_logged,$(ECO_ENV) $(LAYOUT) eco/flow/target.tcl,$(ECO_DIR)/target.log)

$(ECO_DIR)/eco_1_netlist.stamp: $(ECO_START) $(ECO_DIR)/target.v eco/flow/netlist.tcl eco/flow/clock_leaves.tcl \
                                eco/flow/record.tcl tools/eco_layout.tcl flow/radiometer_backend/scan_out_clamps.tcl \
                                $(ECO_COMMON) FORCE
	$(write_stamp)
$(ECO_DIR)/eco_1_netlist.odb: $(ECO_DIR)/eco_1_netlist.stamp
	@mkdir -p $(ECO_DIR)/reports
	$(call run_logged,$(ECO_ENV) $(LAYOUT) eco/flow/netlist.tcl,$(ECO_DIR)/eco_1_netlist.log)

$(ECO_DIR)/5_route.stamp: $(ECO_DIR)/eco_1_netlist.odb eco/flow/route.tcl eco/flow/record.tcl $(ECO_COMMON) FORCE
	$(write_stamp)
$(ECO_DIR)/5_route.odb: $(ECO_DIR)/5_route.stamp
	$(call run_logged,$(ECO_ENV) $(LAYOUT) eco/flow/route.tcl,$(ECO_DIR)/5_route.log)
	@cmp -s $(ECO_DIR)/frozen_removed.toml eco/frozen_removed.toml || \
	  { echo "eco: the removed cells differ from eco/frozen_removed.toml, which the sign-off reads; see $(ECO_DIR)/frozen_removed.toml"; exit 1; }

# The 1.0 top's finishing stage, unchanged, on the ECO's routed database,
# then TopMetal2 slits in the GDS where the grid's plates are wider than the
# kit allows without them
$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/5_route.odb flow/radiometer_backend/finish.tcl flow/common/merge_gds.py eco/flow/slits.py $(ECO_COMMON) FORCE
	$(write_stamp)
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	$(call run_logged,$(ECO_ENV) $(LAYOUT) flow/radiometer_backend/finish.tcl,$(ECO_DIR)/6_final.log)
	python3 eco/flow/slits.py $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.gds

# Own checks of release 1.1 on the ECO's layout, after its sign-off run.
# Every check runs, also after one has failed. The IR maps read the slice's
# run and the ECO's run through links named after the levels.
.PHONY: eco_views eco_abstract eco_checks eco_picture
eco_views:
	$(MAKE) --no-print-directory LEVEL=radiometer_backend DIR=$(ECO_DIR) views

# Picture of the cells that the ECO added, around the power sequencer and the
# register file, over the 1.0 cells
ECO_PICTURE_AREA := 850 1850 1400 2480
eco_picture: $(ECO_DIR)/6_final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_DIR)/6_final.def --start-cells $(ECO_DIR)/eco_start_cells.tsv \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach macro,$(radiometer_backend_MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) \
	  --lef $(SLICE_VIEWS)/radiometer_slice.lef --area $(ECO_PICTURE_AREA) --um-per-pixel 0.6 --out $(ECO_DIR)/eco_region_full.png
	convert $(ECO_DIR)/eco_region_full.png -colors 64 PNG8:$(ECO_DIR)/eco_region.png

# The ECO keeps the top's outline, pins and grid, so its abstract is the 1.0 one
eco_abstract:
	diff -u build/radiometer_backend/views/radiometer_backend.lef $(ECO_DIR)/views/radiometer_backend.lef
	@echo "eco_abstract: PASS, the abstract equals release 1.0's"

ECO_HAZARD = HAZARD_CONFIG=signoff/radiometer_backend_eco.toml HAZARD_SOURCE=$(ECO_SOURCE) HAZARD_RTL='$(ECO_RTL_FILES)'
eco_checks:
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	check "clamps" "$(MAKE) --no-print-directory TOP_DIR=$(ECO_DIR) clamps"; \
	check "reset domains" "$(MAKE) --no-print-directory TOP_DIR=$(ECO_DIR) reset_domains"; \
	check "TopMetal2 and top supply" "$(MAKE) --no-print-directory TOP_DIR=$(ECO_DIR) top_layout_checks"; \
	check "TopMetal2 slits" "python3 eco/flow/slits.py $(ECO_DIR)/6_final.gds $(ECO_DIR)/slit_check.gds --check-only"; \
	check "four-state reset" "$(MAKE) --no-print-directory RTL_FILES='$(ECO_RTL_FILES)' BENCH_DIR=$(ECO_SOURCE)/tb XCHECK_DIR=build/xcheck_eco xcheck"; \
	check "BIST fault" "$(MAKE) --no-print-directory RTL_FILES='$(ECO_RTL_FILES)' BENCH_DIR=$(ECO_SOURCE)/tb BIST_FAULT_DIR=build/bist_fault_eco bist_fault"; \
	check "scan shift" "$(MAKE) --no-print-directory LEVEL=radiometer_backend DIR=$(ECO_DIR) SCAN_DIR=build/scan_shift/radiometer_backend_eco scan_shift"; \
	check "1.0 top bench on the patched RTL" "$(MAKE) --no-print-directory bench_1_0_on_eco"; \
	check "fault runs of the top bench" "$(MAKE) --no-print-directory eco_fault_runs"; \
	check "hazard runs on the RTL" "$(MAKE) --no-print-directory $(ECO_HAZARD) HAZARD_DIR=build/hazard_runs_eco hazard_runs"; \
	check "hazard runs on the final netlists" "$(MAKE) --no-print-directory $(ECO_HAZARD) HAZARD_DIR=build/hazard_runs_eco_netlists HAZARD_NETLISTS='build/radiometer_slice/6_final.v $(ECO_DIR)/6_final.v' hazard_runs"; \
	check "power cycle with a fault" "$(MAKE) --no-print-directory power_cycle_eco"; \
	check "fault counters" "$(MAKE) --no-print-directory power_counters"; \
	check "flat timing" "$(MAKE) --no-print-directory TOP_RUN=radiometer_backend_eco FLAT_TIMING_DIR=build/flat_timing_eco flat_timing"; \
	check "views" "$(MAKE) --no-print-directory eco_views"; \
	check "abstract" "$(MAKE) --no-print-directory eco_abstract"; \
	check "timing views" "$(MAKE) --no-print-directory LEVEL=radiometer_backend DIR=$(ECO_DIR) view_timing"; \
	mkdir -p build/ir_maps_eco/signoff; \
	ln -sfn ../../signoff/radiometer_slice build/ir_maps_eco/signoff/radiometer_slice; \
	ln -sfn ../../signoff/radiometer_backend_eco build/ir_maps_eco/signoff/radiometer_backend; \
	check "IR maps" "$(MAKE) --no-print-directory IR_RUN=build/signoff/radiometer_backend_eco IR_SIGNOFF_DIR=build/ir_maps_eco/signoff IR_MAPS_DIR=build/ir_maps_eco ir_maps"; \
	exit $$status

# Release 1.2: the 125 MHz grade
# The grade's RTL and bench are a copy of rtl/ and tb/ with release 1.1's
# patches and then the grade's own applied. Its levels are built with
# GRADE=125, into build/radiometer_slice_125 and build/radiometer_backend_125.
GRADE_PATCHES := $(ECO_PATCHES) grade/rtl.patch grade/tb.patch
GRADE_SLICE_DIR := build/radiometer_slice_125
GRADE_TOP_DIR := build/radiometer_backend_125

.PHONY: grade_source grade_slice grade_top
grade_source: $(GRADE_SOURCE)/applied

$(GRADE_SOURCE)/source.stamp: $(wildcard rtl/* tb/*) $(GRADE_PATCHES) FORCE
	$(write_stamp)

$(GRADE_SOURCE)/applied: $(GRADE_SOURCE)/source.stamp
	rm -rf $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb
	cp -r rtl tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do [ ! -s $$patch ] || patch -d $(GRADE_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch; done
	cd $(GRADE_SOURCE) && find rtl tb -type f | sort | xargs sha256sum > applied

$(GRADE_RTL_FILES): $(GRADE_SOURCE)/applied ;

grade_slice:
	$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_slice finish views

grade_top: grade_source
	$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_slice finish views
	$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_backend finish views

# Own benches of the grade at its period, on the grade's sources and layouts
GRADE_PERIOD := +period_ns=8.000
GRADE_NETLISTS ?= $(GRADE_SLICE_DIR)/6_final.v $(GRADE_TOP_DIR)/6_final.v
.PHONY: grade_fault_runs grade_fault_runs_netlist grade_power_cycle grade_power_counters grade_checks grade_slice_checks grade_views grade_abstract

# The grade's fault runs of the top bench on its RTL, as its sign-off
# configuration lists them
GRADE_FAULT_RUNS_DIR ?= build/grade_fault_runs
GRADE_FAULT_RUNS_RTL ?= $(GRADE_RTL_FILES)
GRADE_RUN_SOURCE ?= $(GRADE_SOURCE)
GRADE_CONFIG ?= signoff/radiometer_backend_125.toml
grade_fault_runs: grade_source
	@mkdir -p $(GRADE_FAULT_RUNS_DIR)
	printf '%s\n' $(KIT_MODELS) $(GRADE_FAULT_RUNS_RTL) $(GRADE_RUN_SOURCE)/tb/radiometer_tb_pkg.sv $(GRADE_RUN_SOURCE)/tb/radiometer_tb.sv > $(GRADE_FAULT_RUNS_DIR)/files.f
	@python3 -c 'import tomllib; [print(run) for bench in tomllib.load(open("$(GRADE_CONFIG)", "rb"))["extra_bench"] if bench["top"] == "radiometer_tb" for run in bench["plusargs"]]' > $(GRADE_FAULT_RUNS_DIR)/runs.txt
	@test -s $(GRADE_FAULT_RUNS_DIR)/runs.txt || { echo "grade_fault_runs: no runs listed"; exit 1; }
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '__'); \
	  $(FOUR_STATE_SIMULATION) -f $(GRADE_FAULT_RUNS_DIR)/files.f +define+FUNCTIONAL --top radiometer_tb $$run $(GRADE_PERIOD) \
	    > $(GRADE_FAULT_RUNS_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(tail -n 1 $(GRADE_FAULT_RUNS_DIR)/$$name.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(GRADE_FAULT_RUNS_DIR)/$$name.log; then \
	    echo "$$run: BENCH PASS"; else echo "$$run: FAILED, see $(GRADE_FAULT_RUNS_DIR)/$$name.log"; status=1; fi; \
	done < $(GRADE_FAULT_RUNS_DIR)/runs.txt; exit $$status

# The same fault runs on the grade's final netlists of both levels
GRADE_FAULT_NETLIST_DIR ?= build/grade_fault_runs_netlist
grade_fault_runs_netlist: grade_source $(GRADE_NETLISTS)
	@mkdir -p $(GRADE_FAULT_NETLIST_DIR)
	printf '%s\n' $(KIT_MODELS) $(GRADE_RUN_SOURCE)/rtl/radiometer_pkg.sv $(GRADE_NETLISTS) $(GRADE_RUN_SOURCE)/tb/radiometer_tb_pkg.sv $(GRADE_RUN_SOURCE)/tb/radiometer_tb.sv > $(GRADE_FAULT_NETLIST_DIR)/files.f
	@python3 -c 'import tomllib; [print(run) for bench in tomllib.load(open("$(GRADE_CONFIG)", "rb"))["extra_bench"] if bench["top"] == "radiometer_tb" for run in bench["plusargs"]]' > $(GRADE_FAULT_NETLIST_DIR)/runs.txt
	@test -s $(GRADE_FAULT_NETLIST_DIR)/runs.txt || { echo "grade_fault_runs_netlist: no runs listed"; exit 1; }
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '__'); \
	  $(GATE_SIMULATION) -f $(GRADE_FAULT_NETLIST_DIR)/files.f +define+FUNCTIONAL --top radiometer_tb $$run $(GRADE_PERIOD) \
	    > $(GRADE_FAULT_NETLIST_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(tail -n 1 $(GRADE_FAULT_NETLIST_DIR)/$$name.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(GRADE_FAULT_NETLIST_DIR)/$$name.log; then \
	    echo "$$run: BENCH PASS"; else echo "$$run: FAILED, see $(GRADE_FAULT_NETLIST_DIR)/$$name.log"; status=1; fi; \
	done < $(GRADE_FAULT_NETLIST_DIR)/runs.txt; exit $$status

# Power cycle of the grade's final top with its slice's final netlist, with
# and without a fault in the middle of a dump
GRADE_POWER_CYCLE_DIR ?= build/power_cycle_125
GRADE_POWER_CYCLE_SIMULATION = $(GATE_SIMULATION) -f $(GRADE_POWER_CYCLE_DIR)/files.f +incdir+$(GRADE_POWER_CYCLE_DIR) +define+FUNCTIONAL --top power_cycle_tb --seed 1 $(GRADE_PERIOD)
grade_power_cycle: grade_source $(GRADE_NETLISTS)
	@mkdir -p $(GRADE_POWER_CYCLE_DIR)
	python3 scripts/top_registers.py $(GRADE_NETLISTS) --include $(GRADE_POWER_CYCLE_DIR)/top_registers.svh
	printf '%s\n' $(KIT_MODELS) $(GRADE_NETLISTS) $(GRADE_RUN_SOURCE)/tb/power_cycle_tb.sv > $(GRADE_POWER_CYCLE_DIR)/files.f
	$(call run_logged,$(GRADE_POWER_CYCLE_SIMULATION),$(GRADE_POWER_CYCLE_DIR)/plain.log)
	$(call run_logged,$(GRADE_POWER_CYCLE_SIMULATION) +fault,$(GRADE_POWER_CYCLE_DIR)/fault.log)
	@tail -q -n 1 $(GRADE_POWER_CYCLE_DIR)/plain.log $(GRADE_POWER_CYCLE_DIR)/fault.log

# Saturation of both POWER_FAULTS counters on the grade's RTL
GRADE_POWER_COUNTERS_DIR ?= build/power_counters_125
grade_power_counters: grade_source
	@mkdir -p $(GRADE_POWER_COUNTERS_DIR)
	printf '%s\n' $(KIT_MODELS) $(GRADE_FAULT_RUNS_RTL) $(GRADE_RUN_SOURCE)/tb/power_counters_tb.sv > $(GRADE_POWER_COUNTERS_DIR)/files.f
	$(call run_logged,$(FOUR_STATE_SIMULATION) -f $(GRADE_POWER_COUNTERS_DIR)/files.f +define+FUNCTIONAL --top power_counters_tb --seed 1 $(GRADE_PERIOD),$(GRADE_POWER_COUNTERS_DIR)/sim.log)
	@tail -n 1 $(GRADE_POWER_COUNTERS_DIR)/sim.log
	@grep -q "^POWER_COUNTERS PASS" $(GRADE_POWER_COUNTERS_DIR)/sim.log

grade_views:
	$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_slice views
	$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_backend views

# The grade keeps each level's outline, pins and pin order, so each abstract
# must equal release 1.1's apart from the antenna figures of the pins.
grade_abstract:
	python3 scripts/compare_abstracts.py build/radiometer_slice/views/radiometer_slice.lef $(GRADE_SLICE_DIR)/views/radiometer_slice.lef
	python3 scripts/compare_abstracts.py build/radiometer_backend/views/radiometer_backend.lef $(GRADE_TOP_DIR)/views/radiometer_backend.lef

# Own checks of the grade's slice on its layout, after its sign-off run
grade_slice_checks:
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	check "floorplan" "python3 scripts/check_floorplan.py radiometer_slice --def $(GRADE_SLICE_DIR)/6_final.def --limits signoff/radiometer_slice_125.limits.toml --same-outline build/radiometer_slice/6_final.def"; \
	check "scan shift" "$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_slice SCAN_BENCH=$(GRADE_SOURCE)/tb/scan_shift_tb.sv SCAN_OPTIONS=$(GRADE_PERIOD) scan_shift"; \
	check "timing views" "$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_slice view_timing"; \
	exit $$status

# Own checks of the grade's top on its layout, after its sign-off run. The IR
# maps read both levels' runs through links named after the levels.
GRADE_HAZARD = HAZARD_CONFIG=signoff/radiometer_backend_125.toml HAZARD_SOURCE=$(GRADE_SOURCE) HAZARD_RTL='$(GRADE_RTL_FILES)' HAZARD_PERIOD=$(GRADE_PERIOD)
grade_checks:
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	check "clamps" "$(MAKE) --no-print-directory TOP_DIR=$(GRADE_TOP_DIR) clamps"; \
	check "reset domains" "$(MAKE) --no-print-directory GRADE=125 TOP_DIR=$(GRADE_TOP_DIR) reset_domains"; \
	check "TopMetal2 and top supply" "$(MAKE) --no-print-directory GRADE=125 TOP_DIR=$(GRADE_TOP_DIR) top_layout_checks"; \
	check "four-state reset" "$(MAKE) --no-print-directory GRADE=125 BENCH_DIR=$(GRADE_SOURCE)/tb XCHECK_DIR=build/xcheck_125 XCHECK_OPTIONS=$(GRADE_PERIOD) xcheck"; \
	check "BIST fault" "$(MAKE) --no-print-directory GRADE=125 BENCH_DIR=$(GRADE_SOURCE)/tb BIST_FAULT_DIR=build/bist_fault_125 BIST_FAULT_OPTIONS=$(GRADE_PERIOD) bist_fault"; \
	check "scan shift" "$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_backend SCAN_BENCH=$(GRADE_SOURCE)/tb/scan_shift_tb.sv SCAN_OPTIONS=$(GRADE_PERIOD) scan_shift"; \
	check "fault runs of the top bench" "$(MAKE) --no-print-directory grade_fault_runs"; \
	check "fault runs on the final netlists" "$(MAKE) --no-print-directory grade_fault_runs_netlist"; \
	check "hazard runs on the RTL" "$(MAKE) --no-print-directory $(GRADE_HAZARD) HAZARD_DIR=build/hazard_runs_125 hazard_runs"; \
	check "hazard runs on the final netlists" "$(MAKE) --no-print-directory $(GRADE_HAZARD) HAZARD_DIR=build/hazard_runs_125_netlists HAZARD_NETLISTS='$(GRADE_NETLISTS)' hazard_runs"; \
	check "power cycle with and without a fault" "$(MAKE) --no-print-directory grade_power_cycle"; \
	check "fault counters" "$(MAKE) --no-print-directory grade_power_counters"; \
	check "flat timing" "$(MAKE) --no-print-directory TOP_RUN=radiometer_backend_125 SLICE_RUN=radiometer_slice_125 FLAT_TIMING_SDC_STEM=grade/sdc/radiometer_backend_125 FLAT_TIMING_DIR=build/flat_timing_125 flat_timing"; \
	check "views" "$(MAKE) --no-print-directory grade_views"; \
	check "abstracts" "$(MAKE) --no-print-directory grade_abstract"; \
	check "timing views" "$(MAKE) --no-print-directory GRADE=125 LEVEL=radiometer_backend view_timing"; \
	mkdir -p build/ir_maps_125/signoff; \
	ln -sfn ../../signoff/radiometer_slice_125 build/ir_maps_125/signoff/radiometer_slice; \
	ln -sfn ../../signoff/radiometer_backend_125 build/ir_maps_125/signoff/radiometer_backend; \
	check "IR maps" "$(MAKE) --no-print-directory GRADE=125 IR_RUN=build/signoff/radiometer_backend_125 IR_SIGNOFF_DIR=build/ir_maps_125/signoff IR_MAPS_DIR=build/ir_maps_125 ir_maps"; \
	exit $$status

# Own checks after the sign-off command

# Scan shift through every chain of a level's final netlist. The top's run
# also reads the slice's netlist, whose chains it shifts through the clamps.
SCAN_DIR := build/scan_shift/$(notdir $(DIR))
SCAN_NETLISTS := $(if $(filter radiometer_backend,$(LEVEL)),$(SLICE_DIR)/6_final.v) $(DIR)/6_final.v
SCAN_BENCH ?= tb/scan_shift_tb.sv
SCAN_OPTIONS ?=

scan_shift: $(SCAN_NETLISTS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLISTS) --top $(LEVEL) --settings flow/$(LEVEL)/settings.tcl --include $(SCAN_DIR)/scan_chains.svh
	printf '%s\n' $(KIT_MODELS) $(SCAN_NETLISTS) $(SCAN_BENCH) > $(SCAN_DIR)/files.f
	$(call run_logged,$(GATE_SIMULATION) -f $(SCAN_DIR)/files.f +incdir+$(SCAN_DIR) $(if $(filter radiometer_backend,$(LEVEL)),+define+SCAN_TOP) --top scan_shift_tb --seed 1 $(SCAN_OPTIONS),$(SCAN_DIR)/sim.log)
	@tail -n 1 $(SCAN_DIR)/sim.log

# Power cycle of the top with its slices on the final netlists
POWER_CYCLE_NETLISTS ?= build/radiometer_slice/6_final.v build/radiometer_backend/6_final.v
POWER_CYCLE_DIR ?= build/power_cycle

power_cycle: $(POWER_CYCLE_NETLISTS)
	@mkdir -p $(POWER_CYCLE_DIR)
	python3 scripts/top_registers.py $(POWER_CYCLE_NETLISTS) --include $(POWER_CYCLE_DIR)/top_registers.svh
	printf '%s\n' $(KIT_MODELS) $(POWER_CYCLE_NETLISTS) tb/power_cycle_tb.sv > $(POWER_CYCLE_DIR)/files.f
	$(call run_logged,$(GATE_SIMULATION) -f $(POWER_CYCLE_DIR)/files.f +incdir+$(POWER_CYCLE_DIR) +define+FUNCTIONAL --top power_cycle_tb --seed 1,$(POWER_CYCLE_DIR)/sim.log)
	@tail -n 1 $(POWER_CYCLE_DIR)/sim.log

# Flat timing of the top with its slices, each corner and mode in a session of its own
FLAT_TIMING_DIR ?= build/flat_timing
TOP_RUN ?= radiometer_backend
SLICE_RUN ?= radiometer_slice
FLAT_TIMING_SDC_STEM ?= flow/sdc/radiometer_backend
flat_timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	@status=0; \
	for corner in slow fast; do \
	  for mode in func off shift capture; do \
	    CORNER=$$corner MODE=$$mode TOP_RUN=$(TOP_RUN) SLICE_RUN=$(SLICE_RUN) FLAT_TIMING_SDC_STEM=$(FLAT_TIMING_SDC_STEM) \
	    FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) $(FLAT_TIMING) scripts/flat_timing.tcl \
	      > $(FLAT_TIMING_DIR)/$${corner}_$$mode.log 2>&1 || status=1; \
	    tail -n 1 $(FLAT_TIMING_DIR)/$${corner}_$$mode.log; \
	  done; \
	done; \
	exit $$status

# Maps of the static drop on every rail, from the sign-off's voltage files
# The top's VDD_SW and VSS reach the slices only at four pins each, so their
# maps are drawn from every node of the rail, estimated from the IR run's currents.
IR_RUN ?= build/signoff/radiometer_backend
IR_SIGNOFF_DIR ?= build/signoff
IR_MAPS_DIR ?= build/ir_maps
ir_maps:
	@mkdir -p $(IR_MAPS_DIR)/nodes
	for rail in VDD_SW VSS; do \
	  python3 scripts/ir_segments.py --ir-dir $(IR_RUN)/ir --def $(IR_RUN)/layout/final.def \
	    --lef $(SLICE_VIEWS)/radiometer_slice.lef --net $$rail --volts 1.08 --limit-pct 1.0 --out $(IR_MAPS_DIR)/nodes \
	    > $(IR_MAPS_DIR)/nodes/$$rail.log || { tail -n 5 $(IR_MAPS_DIR)/nodes/$$rail.log; exit 1; }; \
	  tail -n 1 $(IR_MAPS_DIR)/nodes/$$rail.log; \
	done
	python3 scripts/ir_maps.py --signoff-dir $(IR_SIGNOFF_DIR) --out $(IR_MAPS_DIR) \
	  --nodes radiometer_backend:VDD_SW=$(IR_MAPS_DIR)/nodes --nodes radiometer_backend:VSS=$(IR_MAPS_DIR)/nodes

# Each own check must fail on its bad input in tests/cases/, for the reason given
CASES := tests/cases
own_cases:
	@mkdir -p build/own_cases
	@status=0; \
	expect_failure() { \
	  if eval "$$2" > build/own_cases/$$1.log 2>&1; then echo "$$1: passed a bad input"; status=1; \
	  elif grep -Eq "$$3" $${4:-build/own_cases/$$1.log}; then echo "$$1: fails as it must"; \
	  else echo "$$1: failed for another reason, see build/own_cases/$$1.log"; status=1; fi; }; \
	for case in bad_scan_enable bad_held; do \
	  mkdir -p build/own_cases/$$case; \
	  settings=; if [ $$case = bad_held ]; then settings="--settings $(CASES)/scan_shift/held.tcl"; fi; \
	  python3 scripts/scan_chains.py $(CASES)/scan_shift/$$case.v --top radiometer_slice $$settings --include build/own_cases/$$case/scan_chains.svh > /dev/null || status=1; \
	  printf '%s\n' $(KIT_MODELS) $(CASES)/scan_shift/$$case.v tb/scan_shift_tb.sv > build/own_cases/$$case/files.f; \
	done; \
	expect_failure scan_shift_bad_scan_enable "$(GATE_SIMULATION) -f build/own_cases/bad_scan_enable/files.f +incdir+build/own_cases/bad_scan_enable --top scan_shift_tb --seed 1" "chain 2 has 3 flops"; \
	expect_failure scan_shift_bad_held "$(GATE_SIMULATION) -f build/own_cases/bad_held/files.f +incdir+build/own_cases/bad_held --top scan_shift_tb --seed 1" "held in test mode changed"; \
	expect_failure scan_chains_bad_swapped "python3 scripts/scan_chains.py $(CASES)/scan_shift/bad_swapped.v --top radiometer_slice" "starts at scan_in.1. and ends at scan_out.2."; \
	expect_failure ir_maps "python3 scripts/ir_maps.py --signoff-dir $(CASES)/ir_maps/signoff --out build/own_cases/ir_maps" "both levels +VDD_SW .*FAIL"; \
	expect_failure ir_segments "python3 scripts/ir_segments.py --ir-dir $(CASES)/ir_segments/ir --def $(CASES)/ir_segments/top.def --lef $(CASES)/ir_segments/block.lef --net VDD_SW --volts 1.08 --limit-pct 1.0 --out build/own_cases/ir_segments" "FAIL, the estimate differs"; \
	expect_failure flat_timing_spef "CORNER=slow MODE=func TOP_RUN=radiometer_backend_eco TOP_SPEF=$(CASES)/flat_timing/top_without_nets.spef FLAT_TIMING_DIR=build/own_cases/flat_timing $(FLAT_TIMING) scripts/flat_timing.tcl" "driven nets have no parasitics"; \
	expect_failure flat_timing_slack "CORNER=slow MODE=func TOP_RUN=radiometer_backend_eco FLAT_TIMING_SDC=$(CASES)/flat_timing/tight_clock.sdc FLAT_TIMING_DIR=build/own_cases/flat_timing $(FLAT_TIMING) scripts/flat_timing.tcl" "FAIL, setup -"; \
	sed -f $(CASES)/power_cycle/open_clamp.sed $(lastword $(POWER_CYCLE_NETLISTS)) > build/own_cases/open_clamp.v; \
	expect_failure power_cycle_open_clamp "$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power_cycle POWER_CYCLE_DIR=build/own_cases/open_clamp POWER_CYCLE_NETLISTS='$(firstword $(POWER_CYCLE_NETLISTS)) build/own_cases/open_clamp.v'" "became unknown while the slices were off" build/own_cases/open_clamp/sim.log; \
	sed -f $(CASES)/power_cycle/late_clamp.sed $(lastword $(POWER_CYCLE_NETLISTS)) > build/own_cases/late_clamp.v; \
	expect_failure power_cycle_late_clamp "$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power_cycle POWER_CYCLE_DIR=build/own_cases/late_clamp POWER_CYCLE_NETLISTS='$(firstword $(POWER_CYCLE_NETLISTS)) build/own_cases/late_clamp.v'" "power_request fell while a clamp was open" build/own_cases/late_clamp/sim.log; \
	expect_failure clamps_two_registers "python3 scripts/check_clamps.py $(CASES)/clamp_check/bad_two_registers.v --slice tiny_slice --slice-rtl $(CASES)/clamp_check/tiny_slice.sv --expect 2" "several registers"; \
	sed -f $(CASES)/clamp_check/wider_channel.sed build/radiometer_slice/views/radiometer_slice.lef > build/own_cases/wider_channel.lef; \
	expect_failure clamps_abstract_output "python3 scripts/check_clamps.py build/radiometer_backend/6_final.v --slice-lef build/own_cases/wider_channel.lef" "452 clamps found, 456 expected"; \
	expect_failure clamps_buffered "python3 scripts/check_clamps.py $(CASES)/clamp_check/bad_buffered.v --slice tiny_slice --slice-rtl $(CASES)/clamp_check/tiny_slice.sv --expect 2" "without a clamp"; \
	expect_failure stage_gates "GATE_SDC=$(CASES)/stage_gates/unmatched.sdc FLOW_LEVEL_DIR=build/radiometer_slice $(LAYOUT) $(CASES)/stage_gates/check.tcl" "sample_enable. not found"; \
	expect_failure reset_domains_foreign "$(RESET_DOMAINS) $(CASES)/reset_domains/foreign_resets.v" "feeds 2 registers that this reset leaves alone.*|3 faults; FAIL"; \
	expect_failure reset_domains_table_cone "$(RESET_DOMAINS) $(CASES)/reset_domains/table_cone.v" "update3.* feeds 1 registers at the macro pins.*|second_stage.* reaches the clock gates of 1 registers.*|2 faults; FAIL"; \
	expect_failure tm2_spacing "python3 scripts/check_tm2_spacing.py $(CASES)/tm2_spacing_close_straps.def" "1 pairs closer"; \
	expect_failure tm2_density "python3 scripts/check_tm2_spacing.py $(CASES)/tm2_spacing_dense.def" "covers [0-9.]+% of the die.*FAIL"; \
	expect_failure floorplan_bad_macro "python3 scripts/check_floorplan.py radiometer_slice --def $(CASES)/floorplan_bad_macro/placed.def --settings $(CASES)/floorplan_bad_macro/settings.tcl" "19 passed, 5 failed"; \
	expect_failure top_abstract_pin_inside "python3 scripts/top_abstract.py $(CASES)/top_abstract/pin_inside.def --tech-lef $(TECH_LEF) --out build/own_cases/pin_inside.lef" "power_good at .* is inside the die"; \
	expect_failure notch_placement_obstructed "TOP_LEF=$(CASES)/notch_placement/obstructed_notch.lef STANDIN_LEF=scripts/housekeeping_standin.lef OUT_DIR=build/own_cases/notch_placement $(LAYOUT) scripts/notch_placement.tcl" "TopMetal1 \(0.00 0.00\) \(3739.68 2493.12\)"; \
	expect_failure pin_orders_swapped "python3 scripts/pin_orders.py $(CASES)/pin_orders/swapped_samples.def" "sample0_data.1. stands where the order puts sample0_data.0."; \
	sed -f $(CASES)/upf/rtl_path_signal.sed upf/radiometer_backend.upf > build/own_cases/rtl_path_signal.upf; \
	expect_failure upf_rtl_path "UPF=build/own_cases/rtl_path_signal.upf LAYOUT_DB=build/radiometer_backend/6_final.odb $(LAYOUT) scripts/check_upf.tcl" "u_power_sequencer/clamp_open, which is no net"; \
	expect_failure view_timing_difference "python3 scripts/compare_view_timing.py $(CASES)/view_timing --level case --corner slow_1p08V_125C --summary build/own_cases/view_timing_summary.csv" "hold at sample0_valid differs by .60.0 ps"; \
	expect_failure tap_currents_missing "python3 scripts/tap_currents.py --ir-dir $(CASES)/tap_currents --out build/own_cases/tap_currents.csv" "VDD: taps carry 1.00 mA, power over voltage gives 2.00 mA, FAIL"; \
	expect_failure power_counters_no_preset "$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power_counters POWER_COUNTERS_DIR=build/own_cases/power_counters_no_preset POWER_COUNTERS_OPTIONS=+no_preset" "POWER_COUNTERS FAIL" build/own_cases/power_counters_no_preset/sim.log; \
	expect_failure power_cycle_fault_open_clamps "$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power_cycle_eco POWER_CYCLE_ECO_DIR=build/own_cases/power_cycle_fault_1_0 POWER_CYCLE_ECO_RUNS=fault POWER_CYCLE_ECO_NETLISTS='build/radiometer_slice/6_final.v build/radiometer_backend/6_final.v'" "a clamp was still open three smp_clk edges after power_good fell" build/own_cases/power_cycle_fault_1_0/fault.log; \
	expect_failure eco_fault_runs_on_1_0 "$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco_fault_runs ECO_FAULT_RUNS_DIR=build/own_cases/eco_fault_runs_1_0 ECO_RTL_FILES='$(RTL_FILES)'" "fault_states .seed=13: FAILED"; \
	expect_failure eco_slits_unslitted "python3 eco/flow/slits.py build/radiometer_backend/6_final.gds build/own_cases/unslitted.gds --check-only" "6 TopMetal2 plates hold a 30 um square"; \
	sed -f $(CASES)/compare_abstracts/taller_slice.sed $(GRADE_SLICE_DIR)/views/radiometer_slice.lef > build/own_cases/taller_slice.lef; \
	expect_failure compare_abstracts_taller "python3 scripts/compare_abstracts.py build/radiometer_slice/views/radiometer_slice.lef build/own_cases/taller_slice.lef" "SIZE 884.64 BY 1602.72.*FAIL|FAIL.*1 differing line"; \
	sed -f $(CASES)/floorplan_outline/one_row_less.sed build/radiometer_slice/6_final.def > build/own_cases/one_row_less.def; \
	expect_failure floorplan_outline_rows "python3 scripts/check_floorplan.py radiometer_slice --def $(GRADE_SLICE_DIR)/6_final.def --limits signoff/radiometer_slice_125.limits.toml --same-outline build/own_cases/one_row_less.def" "FAIL  outline/rows: 421 rows, the earlier layout 420"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco_source > /dev/null; \
	expect_failure grade_fault_runs_on_1_1 "$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory grade_fault_runs GRADE_FAULT_RUNS_DIR=build/own_cases/grade_fault_runs_1_1 GRADE_FAULT_RUNS_RTL='$(ECO_RTL_FILES)'" "timeout .seed=15: FAILED"; \
	expect_failure spare_list_none "python3 scripts/spare_list.py $(GRADE_SLICE_DIR)/6_final.def --csv build/own_cases/spares_none.csv --min-clusters 12" "0 clusters, 0 cells.*FAIL"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory metal_eco_own_cases || status=1; \
	sed -f $(CASES)/released_layouts/changed_slice_def.sed releases/layouts.sha256 > build/own_cases/changed_slice_def.sha256; \
	expect_failure released_layouts_changed "$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory released_layouts RELEASED_LAYOUTS=build/own_cases/changed_slice_def.sha256" "build/radiometer_slice/6_final.def: FAILED"; \
	expect_failure bist_fault_none "$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bist_fault BIST_FAULT_DIR=build/own_cases/bist_fault_none BIST_FAULT_OPTIONS=+no_fault" "BIST_FAULT FAIL" build/own_cases/bist_fault_none/sim.log; \
	sed -f $(CASES)/compare_abstracts/moved_pin.sed $(DERIVATIVE_SLICE_DIR)/views/radiometer_slice.lef > build/own_cases/moved_pin.lef; \
	expect_failure compare_abstracts_moved_pin "python3 scripts/compare_abstracts.py $(DERIVATIVE_SLICE_DIR)/views/radiometer_slice.lef build/own_cases/moved_pin.lef" "RECT 345.02 0 345.22 0.72.*|FAIL.*1 differing line"; \
	expect_failure power_breakdown_truncated "python3 scripts/power_breakdown.py $(CASES)/power_breakdown_truncated" "instances.tsv line 5: 3 columns, expected 6"; \
	LAYOUT_DB=$(DERIVATIVE_SLICE_DIR)/6_final.odb OUT_DB=build/own_cases/weak_macro_clock.odb $(LAYOUT) $(CASES)/macro_clock_slew/weak_buffer.tcl > build/own_cases/weak_macro_clock_db.log 2>&1 || status=1; \
	expect_failure macro_clock_slew_weak "$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory CHANNELS=512 LEVEL=radiometer_slice MACRO_CLOCK_DB=build/own_cases/weak_macro_clock.odb MACRO_CLOCK_LOG=build/own_cases/macro_clock_slew_weak_check.log macro_clock_slew" "worst 0.200 ns, limit 0.107 ns, FAIL"; \
	exit $$status

# Release 1.3: spare cells in both levels of the 125 MHz grade, and a
# metal-only ECO on the spared top. The ECO's RTL and bench are a copy of
# rtl/ and tb/ with the grade's patches and then its own applied.
METAL_ECO_PATCHES := $(GRADE_PATCHES) metal_eco/rtl.patch metal_eco/tb.patch
METAL_ECO_SOURCE := build/metal_eco/source
METAL_ECO_RTL_FILES := $(patsubst rtl/%,$(METAL_ECO_SOURCE)/rtl/%,$(BASE_RTL_FILES))

.PHONY: metal_eco_source
metal_eco_source: $(METAL_ECO_SOURCE)/applied

$(METAL_ECO_SOURCE)/source.stamp: $(wildcard rtl/* tb/*) $(METAL_ECO_PATCHES) FORCE
	$(write_stamp)

$(METAL_ECO_SOURCE)/applied: $(METAL_ECO_SOURCE)/source.stamp
	rm -rf $(METAL_ECO_SOURCE)/rtl $(METAL_ECO_SOURCE)/tb
	cp -r rtl tb $(METAL_ECO_SOURCE)/
	for patch in $(METAL_ECO_PATCHES); do [ ! -s $$patch ] || patch -d $(METAL_ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch; done
	cd $(METAL_ECO_SOURCE) && find rtl tb -type f | sort | xargs sha256sum > applied

$(METAL_ECO_RTL_FILES): $(METAL_ECO_SOURCE)/applied ;

# The ECO's synthesis, the equivalence reference of its layout, with the
# grade's settings and constraints
METAL_ECO_DIR := build/radiometer_backend_125_metal_eco
METAL_ECO_SDC_STEM := metal_eco/sdc/radiometer_backend_125_metal_eco
SPARES_SLICE_DIR := build/radiometer_slice_125_spares
SPARES_TOP_DIR := build/radiometer_backend_125_spares

.PHONY: metal_eco_synth metal_eco
metal_eco_synth: $(METAL_ECO_DIR)/synth.v

$(METAL_ECO_DIR)/synth.stamp: $(METAL_ECO_RTL_FILES) grade/sdc/radiometer_backend_125_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(write_stamp)

$(METAL_ECO_DIR)/synth.v: $(METAL_ECO_DIR)/synth.stamp
	@rm -rf $(METAL_ECO_DIR)/synth_stages
	$(call run_logged,LEVEL=radiometer_backend FLOW_LEVEL_DIR=$(METAL_ECO_DIR) RTL_FILES="$(METAL_ECO_RTL_FILES)" \
	  MACROS="$(radiometer_backend_MACROS)" CLOCKS="$(radiometer_backend_CLOCKS)" BLACKBOX="$(radiometer_backend_BLACKBOX)" \
	  SDC_FILE=grade/sdc/radiometer_backend_125_func.sdc $(SYNTHESIS),$(METAL_ECO_DIR)/synth.log)
	@cp grade/sdc/radiometer_backend_125_func.sdc $(METAL_ECO_DIR)/synth.sdc

# ECO stages on the spared top's routed database: the rewiring of spares,
# the route of the changed nets alone, and the grade's finishing stage
METAL_ECO_START := $(SPARES_TOP_DIR)/6_final.odb
METAL_ECO_ENV := FLOW_LEVEL_DIR=$(METAL_ECO_DIR) FLOW_GRADE_SETTINGS=metal_eco/flow/settings.tcl \
                 FLOW_SDC_STEM=$(METAL_ECO_SDC_STEM) SLICE_VIEWS=$(SPARES_SLICE_DIR)/views \
                 METAL_ECO_START_DB=$(METAL_ECO_START) METAL_ECO_NETS=$(METAL_ECO_DIR)/eco_nets.txt \
                 METAL_ECO_SPARES=$(METAL_ECO_DIR)/eco_spares.tsv
METAL_ECO_COMMON := flow/radiometer_backend/settings.tcl grade/flow/radiometer_backend.tcl spares/flow/radiometer_backend.tcl \
                    metal_eco/flow/settings.tcl \
                    spares/flow/common.tcl flow/common/libraries.tcl flow/common/report.tcl flow/radiometer_backend/timing.tcl \
                    $(wildcard $(METAL_ECO_SDC_STEM)_*.sdc grade/sdc/radiometer_backend_125_*.sdc) \
                    $(SPARES_SLICE_DIR)/views/radiometer_slice.lef $(foreach corner,$(CORNERS),$(SPARES_SLICE_DIR)/views/radiometer_slice_$(corner).lib)

metal_eco:
	$(MAKE) --no-print-directory GRADE=125 SPARES=1 LEVEL=radiometer_backend finish
	$(MAKE) --no-print-directory metal_eco_synth $(METAL_ECO_DIR)/6_final.odb

$(METAL_ECO_DIR)/eco_1_edit.stamp: $(METAL_ECO_START) metal_eco/flow/edit.tcl $(METAL_ECO_COMMON) FORCE
	$(write_stamp)
$(METAL_ECO_DIR)/eco_1_edit.odb: $(METAL_ECO_DIR)/eco_1_edit.stamp
	$(call run_logged,$(METAL_ECO_ENV) $(LAYOUT) metal_eco/flow/edit.tcl,$(METAL_ECO_DIR)/eco_1_edit.log)

# The changed nets are routed in a session of their own, where every other
# net is special wiring that the router keeps clear of; their wires are then
# spliced into the edited layout.
METAL_ECO_LEFS := $(TECH_LEF) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(radiometer_backend_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) $(SPARES_SLICE_DIR)/views/radiometer_slice.lef
OPENROAD_PYTHON := openroad -python -exit

$(METAL_ECO_DIR)/5_route.stamp: $(METAL_ECO_DIR)/eco_1_edit.odb metal_eco/flow/hold_nets.py metal_eco/flow/route.tcl \
                                metal_eco/flow/splice_nets.py metal_eco/flow/load.tcl $(METAL_ECO_COMMON) FORCE
	$(write_stamp)
$(METAL_ECO_DIR)/5_route.odb: $(METAL_ECO_DIR)/5_route.stamp
	@mkdir -p $(METAL_ECO_DIR)/reports
	$(call run_logged,HOLD_LEFS="$(METAL_ECO_LEFS)" HOLD_DEF_IN=$(METAL_ECO_DIR)/eco_1_edit.def HOLD_DEF_OUT=$(METAL_ECO_DIR)/eco_2_held.def \
	  HOLD_CHANGED_NETS=$(METAL_ECO_DIR)/eco_nets.txt $(OPENROAD_PYTHON) metal_eco/flow/hold_nets.py,$(METAL_ECO_DIR)/eco_2_held.log)
	@grep "^hold_nets:" $(METAL_ECO_DIR)/eco_2_held.log
	$(call run_logged,$(METAL_ECO_ENV) $(LAYOUT) metal_eco/flow/route.tcl,$(METAL_ECO_DIR)/eco_3_route.log)
	python3 metal_eco/flow/splice_nets.py $(METAL_ECO_DIR)/eco_1_edit.def $(METAL_ECO_DIR)/eco_3_routed.def \
	  $(METAL_ECO_DIR)/eco_nets.txt $(METAL_ECO_DIR)/eco_4_spliced.def
	$(call run_logged,$(METAL_ECO_ENV) $(LAYOUT) metal_eco/flow/load.tcl,$(METAL_ECO_DIR)/5_route.log)

$(METAL_ECO_DIR)/6_final.stamp: $(METAL_ECO_DIR)/5_route.odb flow/radiometer_backend/finish.tcl flow/common/merge_gds.py $(METAL_ECO_COMMON) FORCE
	$(write_stamp)
$(METAL_ECO_DIR)/6_final.odb: $(METAL_ECO_DIR)/6_final.stamp
	$(call run_logged,$(METAL_ECO_ENV) $(LAYOUT) flow/radiometer_backend/finish.tcl,$(METAL_ECO_DIR)/6_final.log)

# The ECO's record: its nets' wire by layer, the slack of the paths through
# them, and a picture of the spares that it took with its wires
.PHONY: metal_eco_report metal_eco_picture
metal_eco_report: $(METAL_ECO_DIR)/6_final.odb metal_eco/flow/report_nets.py metal_eco/flow/paths.tcl
	python3 metal_eco/flow/report_nets.py $(METAL_ECO_DIR)/6_final.def --nets $(METAL_ECO_DIR)/eco_nets.txt \
	  --out $(METAL_ECO_DIR)/reports/eco_nets.tsv
	$(call run_logged,$(METAL_ECO_ENV) $(LAYOUT) metal_eco/flow/paths.tcl,$(METAL_ECO_DIR)/reports/eco_paths.log)
	@cat $(METAL_ECO_DIR)/reports/eco_paths.tsv

metal_eco_picture: $(METAL_ECO_DIR)/6_final.odb scripts/metal_eco_picture.py
	python3 scripts/metal_eco_picture.py $(METAL_ECO_DIR)/6_final.def --nets $(METAL_ECO_DIR)/eco_nets.txt \
	  --used $(METAL_ECO_DIR)/eco_spares.tsv --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(radiometer_backend_MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) \
	  --lef $(SPARES_SLICE_DIR)/views/radiometer_slice.lef --um-per-pixel 1.0 --out $(METAL_ECO_DIR)/eco_region_full.png
	convert $(METAL_ECO_DIR)/eco_region_full.png -colors 64 PNG8:$(METAL_ECO_DIR)/eco_region.png

# Own checks of the ECO's test-mode clamp clear
-include metal_eco/checks.mk

# Release 2.0: the 512-channel derivative
include derivative/derivative.mk
include low_power/low_power.mk

# Release 1.3's own runs on the ECO's sources and layouts, through the grade's
# targets with the ECO's sources, configuration and netlists
METAL_ECO_NETLISTS := $(SPARES_SLICE_DIR)/6_final.v $(METAL_ECO_DIR)/6_final.v
METAL_ECO_RUNS := GRADE_RUN_SOURCE=$(METAL_ECO_SOURCE) GRADE_FAULT_RUNS_RTL='$(METAL_ECO_RTL_FILES)' \
                  GRADE_CONFIG=signoff/radiometer_backend_125_metal_eco.toml GRADE_NETLISTS='$(METAL_ECO_NETLISTS)'
METAL_ECO_VIEW_ARGS := GRADE=125 SPARES=1 LEVEL=radiometer_backend DIR=$(METAL_ECO_DIR) SDC_STEM=$(METAL_ECO_SDC_STEM)

.PHONY: spares_slice_checks spares_views metal_eco_views metal_eco_abstracts metal_eco_checks
spares_views:
	$(MAKE) --no-print-directory GRADE=125 SPARES=1 LEVEL=radiometer_slice views
	$(MAKE) --no-print-directory GRADE=125 SPARES=1 LEVEL=radiometer_backend views

metal_eco_views:
	$(MAKE) --no-print-directory $(METAL_ECO_VIEW_ARGS) views

# Spares change no pin: each abstract must equal release 1.2's of its level,
# apart from the antenna figures of the pins.
metal_eco_abstracts:
	python3 scripts/compare_abstracts.py $(GRADE_SLICE_DIR)/views/radiometer_slice.lef $(SPARES_SLICE_DIR)/views/radiometer_slice.lef
	python3 scripts/compare_abstracts.py $(GRADE_TOP_DIR)/views/radiometer_backend.lef $(METAL_ECO_DIR)/views/radiometer_backend.lef

# Own checks of the spared slice on its layout, after its sign-off run
spares_slice_checks:
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	check "floorplan on release 1.2's outline" "FLOW_GRADE_SETTINGS=spares/flow/radiometer_slice.tcl python3 scripts/check_floorplan.py radiometer_slice --def $(SPARES_SLICE_DIR)/6_final.def --limits signoff/radiometer_slice_125.limits.toml --same-outline $(GRADE_SLICE_DIR)/6_final.def"; \
	check "scan shift" "$(MAKE) --no-print-directory GRADE=125 SPARES=1 LEVEL=radiometer_slice SCAN_BENCH=$(GRADE_SOURCE)/tb/scan_shift_tb.sv SCAN_OPTIONS=$(GRADE_PERIOD) scan_shift"; \
	check "views and spare list" "$(MAKE) --no-print-directory GRADE=125 SPARES=1 LEVEL=radiometer_slice views"; \
	check "timing views" "$(MAKE) --no-print-directory GRADE=125 SPARES=1 LEVEL=radiometer_slice view_timing"; \
	exit $$status

# Own checks of the ECO's top on its layout, after its sign-off run: every
# check of the grade's top, the spare list, and the test-mode clamp clear
METAL_ECO_HAZARD = HAZARD_CONFIG=signoff/radiometer_backend_125_metal_eco.toml HAZARD_SOURCE=$(METAL_ECO_SOURCE) HAZARD_RTL='$(METAL_ECO_RTL_FILES)' HAZARD_PERIOD=$(GRADE_PERIOD)
metal_eco_checks:
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	$(MAKE) --no-print-directory metal_eco_source grade_source > /dev/null; \
	check "clamps" "$(MAKE) --no-print-directory TOP_DIR=$(METAL_ECO_DIR) clamps"; \
	check "reset domains" "$(MAKE) --no-print-directory GRADE=125 SPARES=1 TOP_DIR=$(METAL_ECO_DIR) reset_domains"; \
	check "TopMetal2 and top supply" "$(MAKE) --no-print-directory GRADE=125 SPARES=1 TOP_DIR=$(METAL_ECO_DIR) top_layout_checks"; \
	check "four-state reset" "$(MAKE) --no-print-directory RTL_FILES='$(METAL_ECO_RTL_FILES)' BENCH_DIR=$(METAL_ECO_SOURCE)/tb XCHECK_DIR=build/xcheck_metal_eco XCHECK_OPTIONS=$(GRADE_PERIOD) xcheck"; \
	check "BIST fault" "$(MAKE) --no-print-directory RTL_FILES='$(METAL_ECO_RTL_FILES)' BENCH_DIR=$(METAL_ECO_SOURCE)/tb BIST_FAULT_DIR=build/bist_fault_metal_eco BIST_FAULT_OPTIONS=$(GRADE_PERIOD) bist_fault"; \
	check "scan shift" "$(MAKE) --no-print-directory $(METAL_ECO_VIEW_ARGS) SCAN_DIR=build/scan_shift/radiometer_backend_125_metal_eco SCAN_BENCH=$(METAL_ECO_SOURCE)/tb/scan_shift_tb.sv SCAN_OPTIONS=$(GRADE_PERIOD) scan_shift"; \
	check "fault runs of the top bench" "$(MAKE) --no-print-directory $(METAL_ECO_RUNS) GRADE_FAULT_RUNS_DIR=build/metal_eco_fault_runs grade_fault_runs"; \
	check "fault runs on the final netlists" "$(MAKE) --no-print-directory $(METAL_ECO_RUNS) GRADE_FAULT_NETLIST_DIR=build/metal_eco_fault_runs_netlist grade_fault_runs_netlist"; \
	check "hazard runs on the RTL" "$(MAKE) --no-print-directory $(METAL_ECO_HAZARD) HAZARD_DIR=build/hazard_runs_metal_eco hazard_runs"; \
	check "hazard runs on the final netlists" "$(MAKE) --no-print-directory $(METAL_ECO_HAZARD) HAZARD_DIR=build/hazard_runs_metal_eco_netlists HAZARD_NETLISTS='$(METAL_ECO_NETLISTS)' hazard_runs"; \
	check "power cycle with and without a fault" "$(MAKE) --no-print-directory $(METAL_ECO_RUNS) GRADE_POWER_CYCLE_DIR=build/power_cycle_metal_eco grade_power_cycle"; \
	check "fault counters" "$(MAKE) --no-print-directory $(METAL_ECO_RUNS) GRADE_POWER_COUNTERS_DIR=build/power_counters_metal_eco grade_power_counters"; \
	check "test-mode clamp clear" "$(MAKE) --no-print-directory metal_eco_clamp_trip"; \
	check "flat timing" "$(MAKE) --no-print-directory TOP_RUN=radiometer_backend_125_metal_eco SLICE_RUN=radiometer_slice_125_spares FLAT_TIMING_SDC_STEM=$(METAL_ECO_SDC_STEM) FLAT_TIMING_DIR=build/flat_timing_metal_eco flat_timing"; \
	check "views and spare list" "$(MAKE) --no-print-directory metal_eco_views"; \
	check "abstracts" "$(MAKE) --no-print-directory metal_eco_abstracts"; \
	check "timing views" "$(MAKE) --no-print-directory $(METAL_ECO_VIEW_ARGS) view_timing"; \
	mkdir -p build/ir_maps_metal_eco/signoff; \
	ln -sfn ../../signoff/radiometer_slice_125_spares build/ir_maps_metal_eco/signoff/radiometer_slice; \
	ln -sfn ../../signoff/radiometer_backend_125_metal_eco build/ir_maps_metal_eco/signoff/radiometer_backend; \
	check "IR maps" "$(MAKE) --no-print-directory GRADE=125 SPARES=1 IR_RUN=build/signoff/radiometer_backend_125_metal_eco IR_SIGNOFF_DIR=build/ir_maps_metal_eco/signoff IR_MAPS_DIR=build/ir_maps_metal_eco ir_maps"; \
	exit $$status
