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
DERIVATIVE_KIT_MODELS := $(filter-out $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_%_bist.v,$(KIT_MODELS)) \
                         $(foreach macro,$(DERIVATIVE_TOP_MACROS) $(DERIVATIVE_SLICE_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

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
DERIVATIVE_SLICE_LEF := $(DERIVATIVE_SLICE_DIR)/radiometer_slice.lef
.PHONY: ci_512
ci_512:
	@$(CI_START); \
	check "release 2.0 sources" "$(MAKE) --no-print-directory derivative_source"; \
	check "release 2.0 slice RTL and bench" "$(SIGNOFF) signoff/radiometer_slice_512.toml --only lock,design,bench,coverage,mutants"; \
	check "release 2.0 top RTL and bench" "$(SIGNOFF) signoff/radiometer_backend_512.toml --only lock,design,bench,coverage,mutants"; \
	check "release 2.0 slice through global placement" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_slice place"; \
	check "release 2.0 slice placed netlist against the RTL" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_slice equivalence"; \
	check "release 2.0 slice constraints on the placed layout" "$(SIGNOFF) signoff/radiometer_slice_512.toml --early $(DERIVATIVE_SLICE_DIR)/3_place.def"; \
	check "release 2.0 slice floorplan and scan targets" "FLOW_GRADE_SETTINGS=derivative/flow/radiometer_slice.tcl python3 scripts/check_floorplan.py radiometer_slice --def $(DERIVATIVE_SLICE_DIR)/3_place.def --limits signoff/radiometer_slice_512.limits.toml"; \
	check "release 2.0 slice's spare list" "python3 scripts/spare_list.py $(DERIVATIVE_SLICE_DIR)/3_place.def --csv $(DERIVATIVE_SLICE_DIR)/spares_placed.csv --min-clusters $(radiometer_slice_SPARE_CLUSTERS)"; \
	check "release 2.0 top synthesis" "$(MAKE) --no-print-directory CHANNELS=512 LEVEL=radiometer_backend synth"; \
	check "clamps in release 2.0's synthesized top" "python3 scripts/check_clamps.py $(DERIVATIVE_TOP_DIR)/synth.v --slice-lef $(DERIVATIVE_SLICE_LEF)"; \
	check "release 2.0 top constraints on the synthesized netlist" "$(SIGNOFF) signoff/radiometer_backend_512.toml --early $(DERIVATIVE_TOP_DIR)/synth.v"; \
	$(CI_END)
