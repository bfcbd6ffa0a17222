# Flow against sign-off timing

CORRELATION := $(BUILD)/correlation
CORRELATION_COUNT := 50

# Sign-off's timing folder of each level
CORRELATION_SIGNOFF_sed_shank ?= $(BUILD)/so_timing_sed_shank
CORRELATION_SIGNOFF_sed_top ?= $(BUILD)/so_timing_sed_top

# The flow's final layouts and their parasitics of each corner
CORRELATION_DB_sed_shank ?= $(SHANK)/final.odb
CORRELATION_DB_sed_top ?= $(TOP)/finish.odb
CORRELATION_SPEF_SLOW_sed_shank ?= $(SHANK)/final_slow.spef
CORRELATION_SPEF_FAST_sed_shank ?= $(SHANK)/final_fast.spef
CORRELATION_SPEF_SLOW_sed_top ?= $(TOP)/finish_slow.spef
CORRELATION_SPEF_FAST_sed_top ?= $(TOP)/finish_fast.spef

CORRELATION_LIBS_SLOW_sed_shank = $(LIB_SLOW)
CORRELATION_LIBS_FAST_sed_shank = $(LIB_FAST)
CORRELATION_LIBS_SLOW_sed_top = $(LIB_SLOW) $(TOP_SHANK_LIB_SLOW) $(TOP_SRAM_LIB)
CORRELATION_LIBS_FAST_sed_top = $(LIB_FAST) $(TOP_SHANK_LIB_FAST) $(TOP_SRAM_LIB)
CORRELATION_SDC_func_sed_shank = $(SHANK_SDC)
CORRELATION_SDC_shift_sed_shank = $(SHANK_SDC)
CORRELATION_SDC_func_sed_top = $(TOP_SDC)
CORRELATION_SDC_shift_sed_top = $(TOP_SHIFT_SDC)

.PHONY: correlation correlation-sed_shank correlation-sed_top signoff-timing-sed_shank signoff-timing-sed_top \
    correlation-fails

correlation: correlation-sed_shank correlation-sed_top

# Time the flow's layout of a level in one mode
define flow_endpoints
	$(call logged,$(1) correlation $(2),$(CORRELATION)/logs/flow_$(1)_$(2).log,CORRELATE_MODE=$(2) \
	    CORRELATE_DB=$(CORRELATION_DB_$(1)) CORRELATE_OUT=$(CORRELATION)/$(1)/flow_$(2).tsv \
	    CORRELATE_SDC="$(CORRELATION_SDC_$(2)_$(1))" \
	    CORRELATE_LIBS_SLOW="$(CORRELATION_LIBS_SLOW_$(1))" CORRELATE_LIBS_FAST="$(CORRELATION_LIBS_FAST_$(1))" \
	    CORRELATE_SPEF_SLOW=$(CORRELATION_SPEF_SLOW_$(1)) CORRELATE_SPEF_FAST=$(CORRELATION_SPEF_FAST_$(1)) \
	    $(PNR) scripts/endpoint_slacks.tcl)
	@$(LOG_CHECK) pnr $(CORRELATION)/logs/flow_$(1)_$(2).log
endef

# Phony targets take no pattern rule, so each level gets its own
define correlation_level
# Sign-off's timing alone, into a folder of its own
signoff-timing-$(1): THREADS := $(2)
signoff-timing-$(1):
	$$(call logged,$(1) sign-off timing,$(CORRELATION)/logs/signoff_timing_$(1).log,$(SIGNOFF) run signoff/$(1).toml \
	    -j $(2) --only timing --out $$(CORRELATION_SIGNOFF_$(1)))
	@grep -h -E '^(figures|SIGNOFF)' $(CORRELATION)/logs/signoff_timing_$(1).log | sed 's/^/[$(1) sign-off timing] /'

# Endpoint slacks of the flow in each mode, then the table
correlation-$(1): THREADS := $(2)
correlation-$(1): $$(CORRELATION_DB_$(1))
	$$(call flow_endpoints,$(1),func)
	$$(call flow_endpoints,$(1),shift)
	python3 scripts/correlation.py --level $(1) --flow $(CORRELATION)/$(1) --signoff $$(CORRELATION_SIGNOFF_$(1)) \
	    --count $(CORRELATION_COUNT) --out $(CORRELATION)/$(1) | sed 's/^correlation:/[$(1) correlation]/'
endef

$(eval $(call correlation_level,sed_shank,$(SHANK_THREADS)))
$(eval $(call correlation_level,sed_top,$(TOP_THREADS)))

# The table must fail on inputs with a missing section, a cut file, an unread line or an unmatched endpoint
correlation-fails:
	tests/cases/correlation_bad.sh $(CORRELATION)/bad
