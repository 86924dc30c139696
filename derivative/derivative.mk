# Release 2.0: the 512-channel derivative
# Its RTL and bench are a copy of rtl/ and tb/ with release 1.1's patches, the
# locked bench patches of releases 1.2 and 1.3, and then its own applied. Its
# levels are built with CHANNELS=512, into build/radiometer_slice_512 and
# build/radiometer_backend_512.
DERIVATIVE_PATCHES := $(ECO_PATCHES) grade/tb.patch metal_eco/tb.patch derivative/rtl.patch derivative/tb.patch
DERIVATIVE_SLICE_DIR := build/radiometer_slice_512
DERIVATIVE_TOP_DIR := build/radiometer_backend_512
DERIVATIVE_SLICE_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
DERIVATIVE_TOP_MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: derivative_source derivative
derivative_source: $(DERIVATIVE_SOURCE)/applied

$(DERIVATIVE_SOURCE)/source.stamp: $(wildcard rtl/* tb/*) $(DERIVATIVE_PATCHES) FORCE
	$(write_stamp)

$(DERIVATIVE_SOURCE)/applied: $(DERIVATIVE_SOURCE)/source.stamp
	rm -rf $(DERIVATIVE_SOURCE)/rtl $(DERIVATIVE_SOURCE)/tb
	cp -r rtl tb $(DERIVATIVE_SOURCE)/
	for patch in $(DERIVATIVE_PATCHES); do [ ! -s $$patch ] || patch -d $(DERIVATIVE_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch; done
	cd $(DERIVATIVE_SOURCE) && find rtl tb -type f | sort | xargs sha256sum > applied

$(DERIVATIVE_RTL_FILES): $(DERIVATIVE_SOURCE)/applied ;

# Both levels to their hand-off views
derivative: derivative_source
	$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_slice finish views
	$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_backend finish views

# Checks of every landing for the derivative: its RTL and benches with
# coverage and mutants, the slice through global placement with its early
# check, floorplan and scan targets and equivalence, and the top's synthesis
# with its clamps, whose list comes from the slice's abstract.
# The top's bench, coverage and mutants take the longest, so they form a
# group of their own.
DERIVATIVE_SLICE_LEF := $(DERIVATIVE_SLICE_DIR)/radiometer_slice.lef
.PHONY: ci_512 ci_512_top
ci_512_top:
	@$(CI_START); \
	check "release 2.0 top RTL and bench" "$(SIGNOFF) signoff/radiometer_backend_512.toml --only lock,design,bench,coverage,mutants"; \
	$(CI_END)

ci_512:
	@$(CI_START); \
	check "release 2.0 sources" "$(MAKE) --no-print-directory derivative_source"; \
	check "release 2.0 hazard runs" "$(MAKE) --no-print-directory $(DERIVATIVE_HAZARD) HAZARD_DIR=build/hazard_runs_512 hazard_runs"; \
	check "release 2.0 slice RTL and bench" "$(SIGNOFF) signoff/radiometer_slice_512.toml --only lock,design,bench,coverage,mutants"; \
	check "release 2.0 slice through global placement" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_slice place"; \
	check "release 2.0 slice placed netlist against the RTL" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_slice equivalence"; \
	check "release 2.0 slice constraints on the placed layout" "$(SIGNOFF) signoff/radiometer_slice_512.toml --early $(DERIVATIVE_SLICE_DIR)/3_place.def"; \
	check "release 2.0 slice floorplan and scan targets" "FLOW_GRADE_SETTINGS=derivative/flow/radiometer_slice.tcl python3 scripts/check_floorplan.py radiometer_slice --def $(DERIVATIVE_SLICE_DIR)/3_place.def --limits signoff/radiometer_slice_512.limits.toml"; \
	check "release 2.0 slice's spare list" "python3 scripts/spare_list.py $(DERIVATIVE_SLICE_DIR)/3_place.def --csv $(DERIVATIVE_SLICE_DIR)/spares_placed.csv --min-clusters $(radiometer_slice_SPARE_CLUSTERS)"; \
	check "release 2.0 top synthesis" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_backend synth"; \
	check "clamps in release 2.0's synthesized top" "python3 scripts/check_clamps.py $(DERIVATIVE_TOP_DIR)/synth.v --slice-lef $(DERIVATIVE_SLICE_LEF)"; \
	check "reset domains in release 2.0's synthesized top" "$(RESET_DOMAINS) $(DERIVATIVE_TOP_DIR)/synth.v --rtl-view $(DERIVATIVE_SOURCE)/rtl/radiometer_slice.sv:radiometer_slice"; \
	check "release 2.0 top constraints on the synthesized netlist" "$(SIGNOFF) signoff/radiometer_backend_512.toml --early $(DERIVATIVE_TOP_DIR)/synth.v"; \
	$(CI_END)

# Own runs of the derivative, through the grade's and release 1.3's targets
# with the derivative's sources, configuration, netlists and its 115 MHz period
DERIVATIVE_PERIOD := +period_ns=8.695
DERIVATIVE_NETLISTS := $(DERIVATIVE_SLICE_DIR)/6_final.v $(DERIVATIVE_TOP_DIR)/6_final.v
DERIVATIVE_RUNS := CHANNELS=512 GRADE_PERIOD=$(DERIVATIVE_PERIOD) GRADE_RUN_SOURCE=$(DERIVATIVE_SOURCE) \
                   GRADE_FAULT_RUNS_RTL='$(DERIVATIVE_RTL_FILES)' GRADE_CONFIG=signoff/radiometer_backend_512.toml \
                   GRADE_NETLISTS='$(DERIVATIVE_NETLISTS)'
DERIVATIVE_CLAMP_TRIP := CHANNELS=512 GRADE_PERIOD=$(DERIVATIVE_PERIOD) CLAMP_TRIP_BENCH=$(DERIVATIVE_SOURCE)/tb/clamp_trip_tb.sv \
                         METAL_ECO_CLAMP_TRIP_NETLISTS='$(DERIVATIVE_NETLISTS)' METAL_ECO_CLAMP_TRIP_DIR=build/clamp_trip_512
DERIVATIVE_SDC_STEM := derivative/sdc/radiometer_backend_512

.PHONY: derivative_slice_checks derivative_checks derivative_fault_runs
derivative_fault_runs: derivative_source
	$(MAKE) --no-print-directory $(DERIVATIVE_RUNS) GRADE_FAULT_RUNS_DIR=build/fault_runs_512 grade_fault_runs

# Own checks of the derivative's slice on its layout, after its sign-off run
derivative_slice_checks: derivative_source
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	check "floorplan and scan targets" "FLOW_GRADE_SETTINGS=derivative/flow/radiometer_slice.tcl python3 scripts/check_floorplan.py radiometer_slice --def $(DERIVATIVE_SLICE_DIR)/6_final.def --limits signoff/radiometer_slice_512.limits.toml"; \
	check "scan shift" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_slice SCAN_BENCH=$(DERIVATIVE_SOURCE)/tb/scan_shift_tb.sv SCAN_OPTIONS=$(DERIVATIVE_PERIOD) scan_shift"; \
	check "views and spare list" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_slice views"; \
	check "timing views" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_slice view_timing"; \
	exit $$status

# Own checks of the derivative's top on its layout, after its sign-off run:
# every check of release 1.3's top but the comparison of abstracts, since
# the outline is new, with the clamp list taken from the slice's abstract
DERIVATIVE_HAZARD = CHANNELS=512 HAZARD_CONFIG=signoff/radiometer_backend_512.toml HAZARD_SOURCE=$(DERIVATIVE_SOURCE) HAZARD_RTL='$(DERIVATIVE_RTL_FILES)' HAZARD_PERIOD=$(DERIVATIVE_PERIOD)
derivative_checks: derivative_source
	@status=0; \
	check() { echo "== $$1"; if eval "$$2"; then echo "PASSED: $$1"; else status=1; echo "FAILED: $$1"; fi; }; \
	check "clamps" "python3 scripts/check_clamps.py $(DERIVATIVE_TOP_DIR)/6_final.v --slice-lef $(DERIVATIVE_SLICE_DIR)/views/radiometer_slice.lef"; \
	check "reset domains" "$(MAKE) --no-print-directory CHANNELS=512 TOP_DIR=$(DERIVATIVE_TOP_DIR) reset_domains"; \
	check "TopMetal2 and top supply" "$(MAKE) --no-print-directory CHANNELS=512 TOP_DIR=$(DERIVATIVE_TOP_DIR) top_layout_checks"; \
	check "four-state reset" "$(MAKE) --no-print-directory CHANNELS=512 BENCH_DIR=$(DERIVATIVE_SOURCE)/tb XCHECK_DIR=build/xcheck_512 XCHECK_OPTIONS=$(DERIVATIVE_PERIOD) xcheck"; \
	check "BIST fault" "$(MAKE) --no-print-directory CHANNELS=512 BENCH_DIR=$(DERIVATIVE_SOURCE)/tb BIST_FAULT_DIR=build/bist_fault_512 BIST_FAULT_OPTIONS=$(DERIVATIVE_PERIOD) bist_fault"; \
	check "scan shift" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_backend SCAN_BENCH=$(DERIVATIVE_SOURCE)/tb/scan_shift_tb.sv SCAN_OPTIONS=$(DERIVATIVE_PERIOD) scan_shift"; \
	check "fault runs of the top bench" "$(MAKE) --no-print-directory derivative_fault_runs"; \
	check "fault runs on the final netlists" "$(MAKE) --no-print-directory $(DERIVATIVE_RUNS) GRADE_FAULT_NETLIST_DIR=build/fault_runs_netlist_512 grade_fault_runs_netlist"; \
	check "hazard runs on the RTL" "$(MAKE) --no-print-directory $(DERIVATIVE_HAZARD) HAZARD_DIR=build/hazard_runs_512 hazard_runs"; \
	check "hazard runs on the final netlists" "$(MAKE) --no-print-directory $(DERIVATIVE_HAZARD) HAZARD_DIR=build/hazard_runs_512_netlists HAZARD_NETLISTS='$(DERIVATIVE_NETLISTS)' hazard_runs"; \
	check "power cycle with and without a fault" "$(MAKE) --no-print-directory $(DERIVATIVE_RUNS) GRADE_POWER_CYCLE_DIR=build/power_cycle_512 grade_power_cycle"; \
	check "fault counters" "$(MAKE) --no-print-directory $(DERIVATIVE_RUNS) GRADE_POWER_COUNTERS_DIR=build/power_counters_512 grade_power_counters"; \
	check "test-mode clamp clear" "$(MAKE) --no-print-directory $(DERIVATIVE_CLAMP_TRIP) metal_eco_clamp_trip"; \
	check "flat timing" "$(MAKE) --no-print-directory TOP_RUN=radiometer_backend_512 SLICE_RUN=radiometer_slice_512 FLAT_TIMING_SDC_STEM=$(DERIVATIVE_SDC_STEM) FLAT_TIMING_MACROS='$(DERIVATIVE_TOP_MACROS) $(DERIVATIVE_SLICE_MACROS)' FLAT_TIMING_DIR=build/flat_timing_512 flat_timing"; \
	check "views and spare list" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_backend views"; \
	check "timing views" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_backend view_timing"; \
	mkdir -p build/ir_maps_512/signoff; \
	ln -sfn ../../signoff/radiometer_slice_512 build/ir_maps_512/signoff/radiometer_slice; \
	ln -sfn ../../signoff/radiometer_backend_512 build/ir_maps_512/signoff/radiometer_backend; \
	check "IR maps" "$(MAKE) --no-print-directory CHANNELS=512 IR_RUN=build/signoff/radiometer_backend_512 IR_SIGNOFF_DIR=build/ir_maps_512/signoff IR_MAPS_DIR=build/ir_maps_512 ir_maps"; \
	exit $$status

# Watched paths of design review D3: the slack of each macro read, the cross
# RAM's in the slice and the master tables' in the top, at placement, after
# the clock tree, at a fresh global route and on the final database
WATCHED_STAGES := 3_place 4_cts 5_global_route 6_final
radiometer_slice_WATCHED := derivative/flow/common/watched_paths.tcl
radiometer_backend_WATCHED := derivative/flow/common/top_watched_paths.tcl
.PHONY: watched_paths
watched_paths:
	@test "$(CHANNELS)" = 512 || { echo "watched_paths: CHANNELS=512 only"; exit 1; }
	rm -f $(DIR)/reports/$(if $(filter radiometer_slice,$(LEVEL)),watched_paths,top_watched_paths).rpt
	for stage in $(WATCHED_STAGES); do \
	  $(LEVEL_ENV) STAGE=$$stage $(LAYOUT) $($(LEVEL)_WATCHED) > $(DIR)/reports/watched_$$stage.log 2>&1 || \
	    { tail -n 20 $(DIR)/reports/watched_$$stage.log; exit 1; }; \
	done
	cat $(DIR)/reports/$(if $(filter radiometer_slice,$(LEVEL)),watched_paths,top_watched_paths).rpt
