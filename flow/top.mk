# Top level

TOP := $(BUILD)/sed_top
TOP_THREADS := 3
TOP_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/sed_top_func.sdc
TOP_TCL := flow/top/settings.tcl

# Partition abstract
SHANK_ABSTRACT ?= $(SHANK)/abstract
export TOP_SHANK_LEF ?= $(SHANK_ABSTRACT)/sed_shank.lef
export TOP_SHANK_LIB_SLOW ?= $(SHANK_ABSTRACT)/sed_shank_slow.lib
export TOP_SHANK_LIB_FAST ?= $(SHANK_ABSTRACT)/sed_shank_fast.lib

# Memory views
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export TOP_SRAM_LEF := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export TOP_SRAM_LIB := $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

TOP_VIEWS = $(TOP_SHANK_LEF) $(TOP_SHANK_LIB_SLOW) $(TOP_SHANK_LIB_FAST) $(TOP_SRAM_LIB)

# Hold every top step to its own thread count
$(TOP)/%: THREADS := $(TOP_THREADS)
sed_top%: THREADS := $(TOP_THREADS)

.PHONY: sed_top sed_top-views sed_top-synth clean-sed_top

sed_top: sed_top-place

# Memory view without the address pin limit
# Its 0.04 ns limit on addr0, addr1 and wmask0 is met by no cell and stops repair.
# The constraints hold those pins to their own limit instead.
$(TOP_SRAM_LIB): $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@.new
	@if grep -q 'max_transition *: *0\.04' $@.new; then echo "sed_top: the 0.04 ns limit is still in $@"; exit 1; fi
	@if [[ $$(grep -c 'max_transition' $<) -ne $$(( $$(grep -c 'max_transition' $@.new) + 3 )) ]]; then \
	    echo "sed_top: expected to drop exactly three limits from $<"; exit 1; fi
	mv $@.new $@

sed_top-views: $(TOP_VIEWS)

# Synthesis with the partition and the memories as cells
$(TOP)/synth.sum: $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_VIEWS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(KIT_DONT_USE) $(SYNTH_DONT_USE))

$(TOP)/synth/sed_top.v: $(TOP)/synth.sum
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	$(call logged,sed_top synth,$(TOP)/logs/synth.log,$(SYNTH_EXE) tools/synth_top.tcl sed_top $(@D)/files.f $(TOP_SDC) $(@D) $(TOP_THREADS))
	@$(LOG_CHECK) synth $(TOP)/logs/synth.log

sed_top-synth: $(TOP)/synth/sed_top.v

# Layout stages, each from the one before
define top_stage
$(TOP)/$(1).sum: $(2) flow/top/$(1).tcl $(TOP_TCL) $(TOP_SDC) $(TOP_VIEWS) FORCE
	$$(call stamp,$(PNR_VERSION))

$(TOP)/$(1).odb: $(TOP)/$(1).sum
	$$(call logged,sed_top $(1),$(TOP)/logs/$(1).log,TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) $(PNR) flow/top/$(1).tcl)
	@$(LOG_CHECK) pnr $(TOP)/logs/$(1).log

.PHONY: sed_top-$(1)
sed_top-$(1): $(TOP)/$(1).odb
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth/sed_top.v))
$(eval $(call top_stage,pdn,$(TOP)/floorplan.odb))
$(eval $(call top_stage,global_place,$(TOP)/pdn.odb))
$(eval $(call top_stage,place,$(TOP)/global_place.odb))

clean-sed_top:
	rm -rf $(TOP)
