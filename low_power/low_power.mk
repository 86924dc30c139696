# Release 2.1: the low-power derivative
# Its RTL and bench are a copy of release 2.0's, with its own patches applied:
# low_power/rtl.patch changes the RTL, and low_power/tb.patch only adds checks
# and runs to the bench. Its levels are built with CHANNELS=512 LOW_POWER=1,
# into build/radiometer_slice_512_low_power and build/radiometer_backend_512_low_power.
LOW_POWER_PATCHES := low_power/rtl.patch low_power/tb.patch
LOW_POWER_SLICE_DIR := build/radiometer_slice_512_low_power
LOW_POWER_TOP_DIR := build/radiometer_backend_512_low_power

.PHONY: low_power_source low_power
low_power_source: $(LOW_POWER_SOURCE)/applied

$(LOW_POWER_SOURCE)/source.stamp: $(DERIVATIVE_SOURCE)/applied $(wildcard $(LOW_POWER_PATCHES)) FORCE
	$(write_stamp)

$(LOW_POWER_SOURCE)/applied: $(LOW_POWER_SOURCE)/source.stamp
	rm -rf $(LOW_POWER_SOURCE)/rtl $(LOW_POWER_SOURCE)/tb
	cp -r $(DERIVATIVE_SOURCE)/rtl $(DERIVATIVE_SOURCE)/tb $(LOW_POWER_SOURCE)/
	for patch in $(LOW_POWER_PATCHES); do [ ! -s $$patch ] || patch -d $(LOW_POWER_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch; done
	cd $(LOW_POWER_SOURCE) && find rtl tb -type f | sort | xargs sha256sum > applied

$(LOW_POWER_RTL_FILES): $(LOW_POWER_SOURCE)/applied ;

# Both levels to their hand-off views
low_power: low_power_source
	$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_slice finish views
	$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_backend finish views

# Power recovery stage, between routing and the finish
ifeq ($(ROUTED_STAGE),5_power)
.PHONY: power
power: $(DIR)/5_power.odb

$(DIR)/5_power.stamp: $(DIR)/5_route.odb low_power/flow/power.tcl $(call STAGE_SCRIPTS,route) FORCE
	$(write_stamp)

$(DIR)/5_power.odb: $(DIR)/5_power.stamp
	$(call run_logged,$(LEVEL_ENV) $(LAYOUT) low_power/flow/power.tcl,$(DIR)/5_power.log)
endif

# Hold ECO stage of the top, between routing and the finish
ifeq ($(ROUTED_STAGE),5_eco)
.PHONY: hold_eco
hold_eco: $(DIR)/5_eco.odb

$(DIR)/5_eco.stamp: $(DIR)/5_route.odb low_power/flow/hold_eco.tcl $(call STAGE_SCRIPTS,route) FORCE
	$(write_stamp)

$(DIR)/5_eco.odb: $(DIR)/5_eco.stamp
	$(call run_logged,$(LEVEL_ENV) $(LAYOUT) low_power/flow/hold_eco.tcl,$(DIR)/5_eco.log)
endif

# Own checks of release 2.1, through release 2.0's targets with its own
# sources, configurations, netlists and folders
LOW_POWER_NETLISTS := $(LOW_POWER_SLICE_DIR)/6_final.v $(LOW_POWER_TOP_DIR)/6_final.v
LOW_POWER_RUNS := CHANNELS=512 LOW_POWER=1 GRADE_PERIOD=$(DERIVATIVE_PERIOD) GRADE_RUN_SOURCE=$(LOW_POWER_SOURCE) \
                  GRADE_FAULT_RUNS_RTL='$(LOW_POWER_RTL_FILES)' GRADE_CONFIG=signoff/radiometer_backend_512_low_power.toml \
                  GRADE_NETLISTS='$(LOW_POWER_NETLISTS)'
LOW_POWER_CLAMP_TRIP := CHANNELS=512 LOW_POWER=1 GRADE_PERIOD=$(DERIVATIVE_PERIOD) CLAMP_TRIP_BENCH=$(LOW_POWER_SOURCE)/tb/clamp_trip_tb.sv \
                        METAL_ECO_CLAMP_TRIP_NETLISTS='$(LOW_POWER_NETLISTS)' METAL_ECO_CLAMP_TRIP_DIR=build/clamp_trip_512_low_power

# The macros' clock pins keep release 2.0's slew: at most 0.107 ns at the
# slow corner, where the cross RAM's read budget was taken
MACRO_CLOCK_SLEW_LIMIT := 0.107
MACRO_CLOCK_DB ?= $(DIR)/6_final.odb
.PHONY: macro_clock_slew low_power_abstract low_power_slice_checks low_power_checks low_power_fault_runs
MACRO_CLOCK_LOG ?= $(DIR)/reports/macro_clock_slew.log
macro_clock_slew: $(MACRO_CLOCK_DB)
	$(LEVEL_ENV) SLEW_LIMIT=$(MACRO_CLOCK_SLEW_LIMIT) LAYOUT_DB=$(MACRO_CLOCK_DB) LAYOUT_SPEF=$(DIR)/6_final.spef \
	  $(LAYOUT) low_power/flow/macro_clock_slew.tcl > $(MACRO_CLOCK_LOG) 2>&1 || { tail -n 3 $(MACRO_CLOCK_LOG); exit 1; }
	@grep "^macro clock slew" $(MACRO_CLOCK_LOG)

# A chip floorplanned with release 2.0 takes release 2.1: each abstract's
# outline and pins equal release 2.0's
low_power_abstract:
	python3 scripts/compare_abstracts.py $(DERIVATIVE_SLICE_DIR)/views/radiometer_slice.lef $(LOW_POWER_SLICE_DIR)/views/radiometer_slice.lef
	python3 scripts/compare_abstracts.py $(DERIVATIVE_TOP_DIR)/views/radiometer_backend.lef $(LOW_POWER_TOP_DIR)/views/radiometer_backend.lef

low_power_fault_runs: low_power_source
	$(MAKE) --no-print-directory $(LOW_POWER_RUNS) GRADE_FAULT_RUNS_DIR=build/fault_runs_512_low_power grade_fault_runs

# Own checks of release 2.1's slice on its layout, after its sign-off run
low_power_slice_checks: low_power_source
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	check "floorplan and scan targets" "FLOW_GRADE_SETTINGS=low_power/flow/radiometer_slice.tcl python3 scripts/check_floorplan.py radiometer_slice --def $(LOW_POWER_SLICE_DIR)/6_final.def --limits signoff/radiometer_slice_512_low_power.limits.toml"; \
	check "macro clock slew" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_slice macro_clock_slew"; \
	check "scan shift" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_slice SCAN_BENCH=$(LOW_POWER_SOURCE)/tb/scan_shift_tb.sv SCAN_OPTIONS=$(DERIVATIVE_PERIOD) scan_shift"; \
	check "views and spare list" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_slice views"; \
	check "timing views" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_slice view_timing"; \
	check "abstract against release 2.0's" "python3 scripts/compare_abstracts.py $(DERIVATIVE_SLICE_DIR)/views/radiometer_slice.lef $(LOW_POWER_SLICE_DIR)/views/radiometer_slice.lef"; \
	exit $$status

# Own checks of release 2.1's top on its layout, after its sign-off run:
# every check of release 2.0's top, and the abstract against release 2.0's
LOW_POWER_SLICE_LEF := $(LOW_POWER_SLICE_DIR)/views/radiometer_slice.lef
LOW_POWER_HAZARD = CHANNELS=512 LOW_POWER=1 HAZARD_CONFIG=signoff/radiometer_backend_512_low_power.toml HAZARD_SOURCE=$(LOW_POWER_SOURCE) HAZARD_RTL='$(LOW_POWER_RTL_FILES)' HAZARD_PERIOD=$(DERIVATIVE_PERIOD)
low_power_checks: low_power_source
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	check "clamps" "python3 scripts/check_clamps.py $(LOW_POWER_TOP_DIR)/6_final.v --slice-lef $(LOW_POWER_SLICE_LEF)"; \
	check "reset domains" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 TOP_DIR=$(LOW_POWER_TOP_DIR) reset_domains"; \
	check "macro clock slew" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_backend macro_clock_slew"; \
	check "TopMetal2 and top supply" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 TOP_DIR=$(LOW_POWER_TOP_DIR) top_layout_checks"; \
	check "four-state reset" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 BENCH_DIR=$(LOW_POWER_SOURCE)/tb XCHECK_DIR=build/xcheck_512_low_power XCHECK_OPTIONS=$(DERIVATIVE_PERIOD) xcheck"; \
	check "four-state reset on the final netlists" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 BENCH_DIR=$(LOW_POWER_SOURCE)/tb XCHECK_DIR=build/xcheck_512_low_power_netlists XCHECK_OPTIONS='+define+FUNCTIONAL -nospecify $(DERIVATIVE_PERIOD)' RTL_FILES='$(LOW_POWER_SOURCE)/rtl/radiometer_pkg.sv $(LOW_POWER_NETLISTS)' xcheck"; \
	check "BIST fault" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 BENCH_DIR=$(LOW_POWER_SOURCE)/tb BIST_FAULT_DIR=build/bist_fault_512_low_power BIST_FAULT_OPTIONS=$(DERIVATIVE_PERIOD) bist_fault"; \
	check "scan shift" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_backend SCAN_BENCH=$(LOW_POWER_SOURCE)/tb/scan_shift_tb.sv SCAN_OPTIONS=$(DERIVATIVE_PERIOD) scan_shift"; \
	check "fault runs of the top bench" "$(MAKE) --no-print-directory low_power_fault_runs"; \
	check "fault runs on the final netlists" "$(MAKE) --no-print-directory $(LOW_POWER_RUNS) GRADE_FAULT_NETLIST_DIR=build/fault_runs_netlist_512_low_power grade_fault_runs_netlist"; \
	check "hazard runs on the RTL" "$(MAKE) --no-print-directory $(LOW_POWER_HAZARD) HAZARD_DIR=build/hazard_runs_512_low_power hazard_runs"; \
	check "hazard runs on the final netlists" "$(MAKE) --no-print-directory $(LOW_POWER_HAZARD) HAZARD_DIR=build/hazard_runs_512_low_power_netlists HAZARD_NETLISTS='$(LOW_POWER_NETLISTS)' hazard_runs"; \
	check "power cycle with and without a fault" "$(MAKE) --no-print-directory $(LOW_POWER_RUNS) GRADE_POWER_CYCLE_DIR=build/power_cycle_512_low_power grade_power_cycle"; \
	check "fault counters" "$(MAKE) --no-print-directory $(LOW_POWER_RUNS) GRADE_POWER_COUNTERS_DIR=build/power_counters_512_low_power grade_power_counters"; \
	check "test-mode clamp clear" "$(MAKE) --no-print-directory $(LOW_POWER_CLAMP_TRIP) metal_eco_clamp_trip"; \
	check "flat timing" "$(MAKE) --no-print-directory TOP_RUN=radiometer_backend_512_low_power SLICE_RUN=radiometer_slice_512_low_power FLAT_TIMING_SDC_STEM=$(DERIVATIVE_SDC_STEM) FLAT_TIMING_MACROS='$(DERIVATIVE_TOP_MACROS) $(DERIVATIVE_SLICE_MACROS)' FLAT_TIMING_DIR=build/flat_timing_512_low_power flat_timing"; \
	check "views and spare list" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_backend views"; \
	check "timing views" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_backend view_timing"; \
	check "abstract against release 2.0's" "python3 scripts/compare_abstracts.py $(DERIVATIVE_TOP_DIR)/views/radiometer_backend.lef $(LOW_POWER_TOP_DIR)/views/radiometer_backend.lef"; \
	mkdir -p build/ir_maps_512_low_power/signoff; \
	ln -sfn ../../signoff/radiometer_slice_512_low_power build/ir_maps_512_low_power/signoff/radiometer_slice; \
	ln -sfn ../../signoff/radiometer_backend_512_low_power build/ir_maps_512_low_power/signoff/radiometer_backend; \
	check "IR maps" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 IR_RUN=build/signoff/radiometer_backend_512_low_power IR_SIGNOFF_DIR=build/ir_maps_512_low_power/signoff IR_MAPS_DIR=build/ir_maps_512_low_power ir_maps"; \
	exit $$status

# Checks of every landing for release 2.1: its lock, RTL and benches with
# coverage and mutants, the slice through global placement with its early
# check, floorplan, scan targets, spare list and equivalence, and the top's
# synthesis with its clamps. The top's bench, coverage and mutants form a
# group of their own.
.PHONY: ci_512_low_power ci_512_low_power_top
ci_512_low_power_top:
	@$(CI_START); \
	check "release 2.1 top RTL and bench" "$(SIGNOFF) signoff/radiometer_backend_512_low_power.toml --only lock,design,bench,coverage,mutants"; \
	$(CI_END)

ci_512_low_power:
	@$(CI_START); \
	check "release 2.1 sources" "$(MAKE) --no-print-directory low_power_source"; \
	check "release 2.1 hazard runs" "$(MAKE) --no-print-directory $(LOW_POWER_HAZARD) HAZARD_DIR=build/hazard_runs_512_low_power hazard_runs"; \
	check "release 2.1 slice RTL and bench" "$(SIGNOFF) signoff/radiometer_slice_512_low_power.toml --only lock,design,bench,coverage,mutants"; \
	check "release 2.1 slice through global placement" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_slice place"; \
	check "release 2.1 slice placed netlist against the RTL" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_slice equivalence"; \
	check "release 2.1 slice constraints on the placed layout" "$(SIGNOFF) signoff/radiometer_slice_512_low_power.toml --early $(LOW_POWER_SLICE_DIR)/3_place.def"; \
	check "release 2.1 slice floorplan and scan targets" "FLOW_GRADE_SETTINGS=low_power/flow/radiometer_slice.tcl python3 scripts/check_floorplan.py radiometer_slice --def $(LOW_POWER_SLICE_DIR)/3_place.def --limits signoff/radiometer_slice_512_low_power.limits.toml"; \
	check "release 2.1 slice's spare list" "python3 scripts/spare_list.py $(LOW_POWER_SLICE_DIR)/3_place.def --csv $(LOW_POWER_SLICE_DIR)/spares_placed.csv --min-clusters $(radiometer_slice_SPARE_CLUSTERS)"; \
	check "release 2.1 top synthesis" "$(MAKE) --no-print-directory CHANNELS=512 LOW_POWER=1 LEVEL=radiometer_backend synth"; \
	check "clamps in release 2.1's synthesized top" "python3 scripts/check_clamps.py $(LOW_POWER_TOP_DIR)/synth.v --slice-lef $(LOW_POWER_SLICE_DIR)/radiometer_slice.lef"; \
	check "reset domains in release 2.1's synthesized top" "$(RESET_DOMAINS) $(LOW_POWER_TOP_DIR)/synth.v --rtl-view $(LOW_POWER_SOURCE)/rtl/radiometer_slice.sv:radiometer_slice"; \
	check "release 2.1 top constraints on the synthesized netlist" "$(SIGNOFF) signoff/radiometer_backend_512_low_power.toml --early $(LOW_POWER_TOP_DIR)/synth.v"; \
	$(CI_END)
