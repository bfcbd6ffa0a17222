# Hand-off views

HANDOFF := $(BUILD)/handoff

.PHONY: handoff sed_top-abstract

# Top abstract, one corner a session
$(TOP)/abstract/sed_top_slow.lib: $(TOP)/finish.odb flow/top/abstract.tcl
	$(call logged,sed_top abstract slow,$(TOP)/logs/abstract_slow.log,ABSTRACT_CORNER=slow TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) $(PNR) flow/top/abstract.tcl)
	@$(LOG_CHECK) pnr $(TOP)/logs/abstract_slow.log

$(TOP)/abstract/sed_top_fast.lib: $(TOP)/finish.odb flow/top/abstract.tcl
	$(call logged,sed_top abstract fast,$(TOP)/logs/abstract_fast.log,ABSTRACT_CORNER=fast TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) $(PNR) flow/top/abstract.tcl)
	@$(LOG_CHECK) pnr $(TOP)/logs/abstract_fast.log

sed_top-abstract: $(TOP)/abstract/sed_top_slow.lib $(TOP)/abstract/sed_top_fast.lib

# Copy every view into one folder
handoff: sed_top-gds sed_top-abstract sed_shank-abstract
	@mkdir -p $(HANDOFF)
	cp $(TOP)/sed_top.gds $(TOP)/abstract/sed_top.lef $(TOP)/abstract/sed_top_slow.lib \
	    $(TOP)/abstract/sed_top_fast.lib $(TOP)/abstract/sed_top.v $(HANDOFF)/
	cp $(TOP)/abstract/sed_top_slow.spef $(TOP)/abstract/sed_top_fast.spef $(HANDOFF)/
	cp $(SHANK)/abstract/sed_shank.lef $(SHANK)/abstract/sed_shank_slow.lib \
	    $(SHANK)/abstract/sed_shank_fast.lib $(HANDOFF)/
	cp $(SHANK)/abstract/sed_shank.v $(HANDOFF)/
	cp $(SHANK)/abstract_slow.spef $(HANDOFF)/sed_shank_slow.spef
	cp $(SHANK)/abstract_fast.spef $(HANDOFF)/sed_shank_fast.spef
	cp constraints/sed_top_func.sdc constraints/sed_top_shift.sdc $(HANDOFF)/
	@echo "[handoff] views in $(HANDOFF)"
	@ls $(HANDOFF)
