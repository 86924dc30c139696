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
