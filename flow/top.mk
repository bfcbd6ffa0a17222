# Top level

TOP := $(BUILD)/sed_top
# The strip's layout repeats exactly only at a fixed thread count: its stages run at
# 8 and its synthesis at 4, the counts of the layouts that the records measure.
TOP_THREADS := 8
TOP_SYNTH_THREADS := 4
TOP_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/sed_top_func.sdc
export TOP_SHIFT_SDC := constraints/sed_top_shift.sdc
TOP_TCL := flow/top/settings.tcl flow/top/clock.tcl \
    $(filter-out flow/common/eco.tcl flow/common/antenna.tcl,$(wildcard flow/common/*.tcl))

# Partition abstract and layout
SHANK_ABSTRACT ?= $(SHANK)/abstract
SHANK_LEF := $(SHANK_ABSTRACT)/sed_shank.lef
SHANK_GDS ?= $(SHANK)/final.gds
export TOP_SHANK_LEF := $(TOP)/views/sed_shank.lef
export TOP_SHANK_LIB_SLOW ?= $(SHANK_ABSTRACT)/sed_shank_slow.lib
export TOP_SHANK_LIB_FAST ?= $(SHANK_ABSTRACT)/sed_shank_fast.lib
export TOP_SHANK_ARRIVAL_SLOW ?= $(SHANK_ABSTRACT)/sed_shank_slow.arrival
export TOP_SHANK_ARRIVAL_FAST ?= $(SHANK_ABSTRACT)/sed_shank_fast.arrival

# Memory views
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_GDS := $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
export TOP_SRAM_LEF := $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export TOP_SRAM_LIB := $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

TOP_VIEWS = $(TOP_SHANK_LEF) $(TOP_SHANK_LIB_SLOW) $(TOP_SHANK_LIB_FAST) $(TOP_SRAM_LEF) $(TOP_SRAM_LIB)

# Hold every top step to its own thread count
$(TOP)/%: THREADS := $(TOP_THREADS)
sed_top%: THREADS := $(TOP_THREADS)

.PHONY: sed_top sed_top-views sed_top-synth sed_top-gds clean-sed_top check-top-floorplan-fails \
    place-stops-fail

sed_top: sed_top-gds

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

# Macro LEFs with gate areas on their inputs
# The memory LEF gives no antenna values, and an abstract may give none either, so the
# router would leave nets into them unchecked. A LEF without them gets 0.06 um2 on
# every input pin, half the smallest input gate of the kit's cells. One that gives them
# on every input is taken as it is, and one that gives them on only some fails.
define antenna_lef
	@mkdir -p $(@D)
	@inputs=$$(grep -c 'DIRECTION INPUT' $<); \
	missing=$$(awk '/^ *PIN /{pin=$$2; input=0; area=0} /DIRECTION INPUT/{input=1} /ANTENNAGATEAREA/{area=1} \
	    /^ *END /{if ($$2 == pin && input && !area) count++} END{print count + 0}' $<); \
	if [[ $$missing -eq 0 ]]; then \
	    echo "sed_top: $< gives gate areas on all $$inputs inputs"; cp $< $@.new; \
	elif [[ $$missing -eq $$inputs ]]; then \
	    sed '/^ *DIRECTION INPUT *;/a\    ANTENNAGATEAREA 0.06 ;' $< > $@.new; \
	    if [[ $$(grep -c 'ANTENNAGATEAREA 0.06' $@.new) -ne $$inputs ]]; then \
	        echo "sed_top: not every input pin of $< got a gate area"; exit 1; fi; \
	    echo "sed_top: gave $$inputs inputs of $< a gate area of 0.06 um2"; \
	else \
	    echo "sed_top: $< gives gate areas on only $$(( inputs - missing )) of $$inputs inputs"; exit 1; \
	fi
	@mv $@.new $@
endef

$(TOP_SRAM_LEF): $(SRAM_LEF)
	$(antenna_lef)

$(TOP_SHANK_LEF): $(SHANK_LEF)
	$(antenna_lef)

sed_top-views: $(TOP_VIEWS)

# Synthesis with the partition and the memories as cells
# The partition's RTL is left out of TOP_RTL, so sed_shank stays the cell of its abstract.
TOP_SYNTH_SETTINGS = SYNTH_LIBERTY="$(TOP_SHANK_LIB_SLOW) $(TOP_SRAM_LIB)" \
    SYNTH_LEF="$(CELL_LEF) $(TOP_SRAM_LEF) $(TOP_SHANK_LEF)"

$(TOP)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_VIEWS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(KIT_DONT_USE) $(SYNTH_DONT_USE) $(TOP_SYNTH_SETTINGS))

$(TOP)/synth/sed_top.v: $(TOP)/synth.sum
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	$(call logged,sed_top synth,$(TOP)/logs/synth.log,$(TOP_SYNTH_SETTINGS) $(SYNTH) sed_top $(@D)/files.f $(TOP_SDC) $(@D) $(TOP_SYNTH_THREADS))
	@$(LOG_CHECK) synth $(TOP)/logs/synth.log
	@grep -h -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt | sed 's/^/[sed_top synth] /'

sed_top-synth: $(TOP)/synth/sed_top.v

# Layout stages, each from the one before
define top_stage
$(TOP)/$(1).sum: $(2) flow/top/$(1).tcl $(TOP_TCL) $(TOP_SDC) $(TOP_VIEWS) FORCE
	$$(call stamp,$(strip $(PNR_VERSION) $(3)))

$(TOP)/$(1).odb: $(TOP)/$(1).sum
	$$(call logged,sed_top $(1),$(TOP)/logs/$(1).log,TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) $(PNR) flow/top/$(1).tcl)
	@$(LOG_CHECK) pnr $(TOP)/logs/$(1).log

.PHONY: sed_top-$(1)
sed_top-$(1): $(TOP)/$(1).odb
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth/sed_top.v))
$(eval $(call top_stage,scan_swap,$(TOP)/floorplan.odb))
$(eval $(call top_stage,pdn,$(TOP)/scan_swap.odb))
$(eval $(call top_stage,global_place,$(TOP)/pdn.odb))
$(eval $(call top_stage,scan_stitch,$(TOP)/global_place.odb))
$(eval $(call top_stage,place,$(TOP)/scan_stitch.odb))
$(eval $(call top_stage,cts,$(TOP)/place.odb))
$(eval $(call top_stage,route,$(TOP)/cts.odb))
$(eval $(call top_stage,eco,$(TOP)/route.odb))
$(eval $(call top_stage,antenna,$(TOP)/eco.odb,$(LAYOUT_CHECK_VERSION)))
$(eval $(call top_stage,finish,$(TOP)/antenna.odb,$(LAYOUT_CHECK_VERSION)))

# The tree lines the top up with the partition's mean register arrival
$(TOP)/cts.sum: $(TOP_SHANK_ARRIVAL_SLOW) $(TOP_SHANK_ARRIVAL_FAST) scripts/arrival_table.tcl

# The ECO times the shift mode as well, and runs the ECO shared with the partition
$(TOP)/eco.sum: $(TOP_SHIFT_SDC) flow/common/eco.tcl

# The antenna repair and the final check run the open tool's antenna check
$(TOP)/antenna.sum $(TOP)/finish.sum: flow/common/antenna.tcl scripts/check_antennas.tcl

# GDS of the strip
# The merge takes every cell's layout from its GDS: the kit's cells, the memory and
# the partition, whose pin shapes are also put on the drawing datatype.
PYTHON_EXE ?= python3
TOP_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
TOP_GDS_VERSION = $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>&1)
TOP_GDS_INPUTS = $(TOP)/finish.def scripts/gds_merge.py $(TOP_SRAM_LEF) $(TOP_SHANK_LEF) \
    $(TOP_CELL_GDS) $(SRAM_GDS) $(SHANK_GDS)

$(TOP)/gds.sum: $(TOP)/finish.odb $(TOP_GDS_INPUTS) FORCE
	$(call stamp,klayout $(TOP_GDS_VERSION))

$(TOP)/sed_top.gds: $(TOP)/gds.sum
	$(call logged,sed_top gds,$(TOP)/logs/gds.log,$(PYTHON_EXE) scripts/gds_merge.py \
	    --def $(TOP)/finish.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(TOP_SRAM_LEF) --lef $(TOP_SHANK_LEF) \
	    --gds $(TOP_CELL_GDS) --gds $(SRAM_GDS) --gds $(SHANK_GDS) --join-pins sed_shank --out $@)

$(TOP)/finish.def: $(TOP)/finish.odb

sed_top-gds: $(TOP)/sed_top.gds

clean-sed_top:
	rm -rf $(TOP)

# Floorplan and scan check
# CI checks the placed layout. Sign-off also checks the finished one, where the
# signal wires exist.
TOP_CHECK = TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS)

define top_check
.PHONY: sed_top-$(1)
sed_top-$(1): $(TOP)/$(2).odb
	@echo "[sed_top $(1)] started on $(2).def"
	@if $(TOP_CHECK) CHECK_DEF=$(TOP)/$(2).def CHECK_SETTINGS=flow/top/settings.tcl $(PNR) scripts/check_top_floorplan.tcl \
	        > $(TOP)/logs/$(1).log 2>&1; then status=0; else status=1; fi; \
	grep -h -E '^(PASS|FAIL|CHECK)' $(TOP)/logs/$(1).log | sed 's/^/[sed_top $(1)] /'; \
	if [[ $$$$status != 0 ]] || ! grep -q '^CHECK [0-9]* passed, 0 failed' $(TOP)/logs/$(1).log; then \
	    tail -n 5 $(TOP)/logs/$(1).log; echo "[sed_top $(1)] FAILED"; exit 1; fi
endef

$(eval $(call top_check,check,place))
$(eval $(call top_check,finish-check,finish))

# The check must fail on a placed top and on settings with known faults
check-top-floorplan-fails: $(TOP)/place.odb
	@mkdir -p $(TOP)/bad
	$(call logged,top check bad case,$(TOP)/logs/top_bad_case.log,CHECK_DEF=$(TOP)/place.def \
	    CHECK_BAD_DEF=$(TOP)/bad/place.def $(PNR) tests/cases/check_top_floorplan_bad.tcl)
	@echo "[top check bad case] running the check on the faulty layout, which must fail"
	@if $(TOP_CHECK) CHECK_DEF=$(TOP)/bad/place.def CHECK_SETTINGS=flow/top/settings.tcl \
	        $(PNR) scripts/check_top_floorplan.tcl > $(TOP)/logs/check_top_bad.log 2>&1; then \
	    echo "[top check bad case] FAILED: the check passed a faulty layout"; exit 1; fi
	@echo "[top check bad case] running the check with faulty settings, which must fail"
	@if $(TOP_CHECK) CHECK_DEF=$(TOP)/place.def CHECK_SETTINGS=tests/cases/check_top_floorplan_bad_settings.tcl \
	        $(PNR) scripts/check_top_floorplan.tcl > $(TOP)/logs/check_top_bad_settings.log 2>&1; then \
	    echo "[top check bad case] FAILED: the check passed faulty settings"; exit 1; fi
	@tests/cases/check_top_floorplan_bad.sh $(TOP)/logs/check_top_bad.log $(TOP)/logs/check_top_bad_settings.log

# Place stage stops on faulty inputs
place-stops-fail: private THREADS := $(TOP_THREADS)
place-stops-fail: $(TOP)/scan_stitch.odb
	@PNR="$(PNR)" TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) \
	    tests/cases/place_stops.sh $(TOP)/scan_stitch.odb $(TOP)/place_stops
