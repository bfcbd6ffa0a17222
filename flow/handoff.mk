# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_PASSED := $(HANDOFF_WORK)/passed
HANDOFF_LEVELS := sed_shank sed_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

handoff_views = $(1).gds $(1).lef $(1).v $(1).pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# Hold the hand-off sessions to their own thread count
# The setting is private, so that the layouts they need are built as they would be alone.
HANDOFF_THREADS := 4
$(HANDOFF)/% $(HANDOFF_WORK)/% handoff-fails: private THREADS := $(HANDOFF_THREADS)

.PHONY: handoff sed_top-abstract handoff-fails

# Kit views for the read-back
HANDOFF_CELL_LIB_slow := $(LIB_SLOW)
HANDOFF_CELL_LIB_typical := $(LIB_TYPICAL)
HANDOFF_CELL_LIB_fast := $(LIB_FAST)
export HANDOFF_SRAM_LEF := $(SRAM_LEF)
export HANDOFF_SRAM_LIB := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Run one hand-off step, show its findings and screen its log
# Every step first removes the manifest, which is written again only once all views
# are read back.
# Arguments: label, log, command, log screen (none for a step outside the layout tool)
define handoff_session
	@rm -f $(HANDOFF)/MANIFEST.csv
	@mkdir -p $(dir $(2))
	@echo "[$(1)] started"
	@if ! $(3) > $(2) 2>&1; then tail -n 20 $(2); echo "[$(1)] FAILED, see $(2)"; exit 1; fi
	@if [[ '$(4)' != none ]] && ! $(LOG_CHECK) pnr $(2); then echo "[$(1)] FAILED, see $(2)"; exit 1; fi
	@grep -h '^handoff:' $(2) | sed 's/^handoff:/[$(1)]/' || true
endef

# Top abstract, one corner a session
export TOP_SHANK_LIB_TYPICAL ?= $(SHANK_ABSTRACT)/sed_shank_typical.lib

$(TOP)/abstract/sed_top_%.lib: $(TOP)/finish.odb flow/top/abstract.tcl $(TOP_TCL) $(TOP_SDC) \
        $(SHANK_ABSTRACT)/sed_shank_%.lib
	$(call logged,sed_top abstract $*,$(TOP)/logs/abstract_$*.log,ABSTRACT_CORNER=$* TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) $(PNR) flow/top/abstract.tcl)
	@$(LOG_CHECK) pnr $(TOP)/logs/abstract_$*.log

$(TOP)/abstract/sed_top.lef: $(TOP)/abstract/sed_top_slow.lib

sed_top-abstract: $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/abstract/sed_top_$(corner).lib)

# Copy the layouts and the abstracts
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@rm -f $(HANDOFF)/MANIFEST.csv
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,sed_shank.gds,$(SHANK)/final.gds))
$(eval $(call handoff_copy,sed_top.gds,$(TOP)/sed_top.gds))
$(eval $(call handoff_copy,sed_shank.lef,$(SHANK)/abstract/sed_shank.lef))
$(eval $(call handoff_copy,sed_top.lef,$(TOP)/abstract/sed_top.lef))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,sed_shank_$(corner).lib,$(SHANK)/abstract/sed_shank_$(corner).lib)) \
    $(eval $(call handoff_copy,sed_top_$(corner).lib,$(TOP)/abstract/sed_top_$(corner).lib)))

# Libraries of each level at each corner, for the constraint sessions
handoff_libs_sed_shank = $(HANDOFF_CELL_LIB_$(1))
handoff_libs_sed_top = $(HANDOFF_CELL_LIB_$(1)) $(SHANK_ABSTRACT)/sed_shank_$(1).lib $(TOP_SRAM_LIB)
handoff_lib_env = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))")

# Netlists, parasitics and constraints of one level
# Arguments: level, routed database, constraints with % for the mode
HANDOFF_EXPORT := scripts/handoff_export.tcl scripts/handoff_common.tcl

define handoff_level
$(HANDOFF)/$(1).v $(HANDOFF)/$(1).pg.v &: $(2) $(HANDOFF_EXPORT)
	$$(call handoff_session,handoff $(1) netlists,$(HANDOFF_LOGS)/export_$(1)_netlist.log,HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2) HANDOFF_DIR=$(HANDOFF) HANDOFF_STEP=netlist $(PNR) scripts/handoff_export.tcl)

$(HANDOFF)/$(1)_%.spef: $(2) $(HANDOFF_EXPORT)
	$$(call handoff_session,handoff $(1) parasitics $$*,$(HANDOFF_LOGS)/export_$(1)_$$*.log,HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2) HANDOFF_DIR=$(HANDOFF) HANDOFF_STEP=spef HANDOFF_CORNER=$$* $(PNR) scripts/handoff_export.tcl)

$(HANDOFF)/$(1)_%.sdc: $(2) $(3) $(HANDOFF_EXPORT) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef \
        $(call handoff_libs_$(1),$(corner)))
	$$(call handoff_session,handoff $(1) constraints $$*,$(HANDOFF_LOGS)/export_$(1)_$$*.log,$(call handoff_lib_env,$(1)) SIGNOFF_MODE=$$* HANDOFF_SDC=$(subst %,$$*,$(3)) HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2) HANDOFF_DIR=$(HANDOFF) HANDOFF_STEP=sdc $(PNR) scripts/handoff_export.tcl)
endef

$(eval $(call handoff_level,sed_shank,$(SHANK)/final.odb,$(SHANK_SDC)))
$(eval $(call handoff_level,sed_top,$(TOP)/finish.odb,constraints/sed_top_%.sdc))

# Read every view back
# Each session reads the delivered files alone, besides the kit's own views, and
# leaves a stamp when it passes.
HANDOFF_READ_LIBS = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_CELL_LIB_$(corner)) $(HANDOFF_SRAM_LIB)")
HANDOFF_READ_ENV = HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_READ_LIBS)
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

$(HANDOFF_PASSED)/layout: $(HANDOFF_VIEWS) scripts/handoff_read_layout.tcl scripts/handoff_common.tcl
	$(call handoff_session,handoff read LEF,$(HANDOFF_LOGS)/read_layout.log,$(HANDOFF_READ_ENV) $(PNR) scripts/handoff_read_layout.tcl)
	@mkdir -p $(@D) && touch $@

$(HANDOFF_PASSED)/gds: $(HANDOFF_VIEWS) scripts/handoff_read_gds.py
	$(call handoff_session,handoff read sed_shank.gds,$(HANDOFF_LOGS)/read_gds_sed_shank.log,$(PYTHON_EXE) scripts/handoff_read_gds.py --gds $(HANDOFF)/sed_shank.gds --top sed_shank --lef $(HANDOFF)/sed_shank.lef,none)
	$(call handoff_session,handoff read sed_top.gds,$(HANDOFF_LOGS)/read_gds_sed_top.log,$(PYTHON_EXE) scripts/handoff_read_gds.py --gds $(HANDOFF)/sed_top.gds --top sed_top --lef $(HANDOFF)/sed_top.lef --lef $(HANDOFF)/sed_shank.lef --lef $(SRAM_LEF) --child sed_shank=4 --child sky130_sram_2kbyte_1rw1r_32x512_8=8,none)
	@mkdir -p $(@D) && touch $@

define handoff_read_netlist
$(HANDOFF_PASSED)/netlist_$(1)_$(2): $(HANDOFF_VIEWS) scripts/handoff_read_netlist.tcl scripts/handoff_common.tcl
	$$(call handoff_session,handoff read $(1) $(2) netlist,$(HANDOFF_LOGS)/read_netlist_$(1)_$(2).log,$(HANDOFF_READ_ENV) READ_LEVEL=$(1) READ_NETLIST=$(2) $(PNR) scripts/handoff_read_netlist.tcl)
	@mkdir -p $$(@D) && touch $$@
endef

define handoff_read_model
$(HANDOFF_PASSED)/model_$(1)_$(2): $(HANDOFF_VIEWS) scripts/handoff_read_model.tcl scripts/handoff_common.tcl
	$$(call handoff_session,handoff read $(1)_$(2).lib,$(HANDOFF_LOGS)/read_model_$(1)_$(2).log,$(HANDOFF_READ_ENV) READ_LEVEL=$(1) READ_CORNER=$(2) $(PNR) scripts/handoff_read_model.tcl)
	@mkdir -p $$(@D) && touch $$@
endef

define handoff_read_timing
$(HANDOFF_PASSED)/timing_$(1)_$(2)_$(3): $(HANDOFF_VIEWS) scripts/handoff_read_timing.tcl scripts/handoff_common.tcl
	$$(call handoff_session,handoff read $(1) $(2) $(3),$(HANDOFF_LOGS)/read_timing_$(1)_$(2)_$(3).log,$(HANDOFF_READ_ENV) READ_LEVEL=$(1) READ_CORNER=$(2) READ_MODE=$(3) $(PNR) scripts/handoff_read_timing.tcl)
	@mkdir -p $$(@D) && touch $$@
endef

HANDOFF_STAMPS := $(HANDOFF_PASSED)/layout $(HANDOFF_PASSED)/gds
$(foreach level,$(HANDOFF_LEVELS),$(foreach kind,plain powered, \
    $(eval $(call handoff_read_netlist,$(level),$(kind))) \
    $(eval HANDOFF_STAMPS += $(HANDOFF_PASSED)/netlist_$(level)_$(kind))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_read_model,$(level),$(corner))) \
    $(eval HANDOFF_STAMPS += $(HANDOFF_PASSED)/model_$(level)_$(corner)) \
    $(foreach mode,$(HANDOFF_MODES), \
        $(eval $(call handoff_read_timing,$(level),$(corner),$(mode))) \
        $(eval HANDOFF_STAMPS += $(HANDOFF_PASSED)/timing_$(level)_$(corner)_$(mode)))))

# Manifest, once every view was read back
# It is written on every run, so that its commit is the one checked out.
$(HANDOFF)/MANIFEST.csv: $(HANDOFF_VIEWS) $(HANDOFF_STAMPS) scripts/handoff_manifest.py FORCE
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF) --out $@ $(HANDOFF_FILES) > $(HANDOFF_LOGS)/manifest.log \
	    || { cat $(HANDOFF_LOGS)/manifest.log; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/manifest.log | sed 's/^manifest:/[handoff]/'

handoff: $(HANDOFF)/MANIFEST.csv
	@echo "[handoff] $(words $(HANDOFF_FILES)) views in $(HANDOFF), every one read back"

# The read-back must fail on faulty views
# Each case is a copy of the views with one fault, made by the bad-case script. The
# copies share the good files as hard links, and each faulty file is written anew.
HANDOFF_BAD := $(BUILD)/handoff_bad

# Arguments: label, case, command, pattern that names the fault
define handoff_must_fail
	@echo "[$(1)] reading the faulty views, which must fail"
	@if HANDOFF_DIR=$(HANDOFF_BAD)/$(2) HANDOFF_WORK=$(HANDOFF_BAD)/work/$(2) $(3) > $(HANDOFF_BAD)/$(2).log 2>&1; then \
	    tail -n 20 $(HANDOFF_BAD)/$(2).log; echo "[$(1)] FAILED: the read-back passed a faulty view"; exit 1; fi
	@if ! grep -q -E '$(4)' $(HANDOFF_BAD)/$(2).log; then \
	    tail -n 20 $(HANDOFF_BAD)/$(2).log; echo "[$(1)] FAILED: the read-back failed, but not on the fault"; exit 1; fi
	@grep -h -E '$(4)' $(HANDOFF_BAD)/$(2).log | head -n 2 | cut -c1-160 | sed 's/^/[$(1)] /'
	@echo "[$(1)] the read-back failed on the fault, as it must"
endef

# The timing read-back only warns of an unmatched name, and its log screen fails it.
HANDOFF_BAD_SDC = $(HANDOFF_READ_LIBS) READ_LEVEL=sed_shank READ_CORNER=slow READ_MODE=func $(PNR) \
    scripts/handoff_read_timing.tcl > $(HANDOFF_BAD)/work/unmatched_port.log 2>&1 \
    && $(LOG_CHECK) pnr $(HANDOFF_BAD)/work/unmatched_port.log

handoff-fails: handoff
	@tests/cases/handoff_bad.sh $(HANDOFF) $(HANDOFF_BAD)
	$(call handoff_must_fail,handoff bad Liberty,truncated_liberty,$(HANDOFF_READ_LIBS) READ_LEVEL=sed_shank READ_CORNER=typical $(PNR) scripts/handoff_read_model.tcl,sed_shank_typical\.lib line [0-9]+)
	$(call handoff_must_fail,handoff bad LEF,missing_pin,$(PNR) scripts/handoff_read_layout.tcl,sed_shank\.lef signal pins .* 1 missing. such as \{scan_in\[3\]\})
	$(call handoff_must_fail,handoff bad SDC,unmatched_port,$(HANDOFF_BAD_SDC),no_such_port)
	$(call handoff_must_fail,handoff missing SPEF,missing_spef,$(HANDOFF_READ_LIBS) READ_LEVEL=sed_top READ_CORNER=fast READ_MODE=func $(PNR) scripts/handoff_read_timing.tcl,sed_top_fast\.spef is missing)
	$(call handoff_must_fail,handoff missing SPEF manifest,missing_spef,python3 scripts/handoff_manifest.py --dir $(HANDOFF_BAD)/missing_spef --out $(HANDOFF_BAD)/work/MANIFEST.csv $(HANDOFF_FILES),views are missing .*sed_top_fast\.spef)
	$(call handoff_must_fail,handoff wrong corner,wrong_corner,$(HANDOFF_READ_LIBS) READ_LEVEL=sed_top READ_CORNER=typical $(PNR) scripts/handoff_read_model.tcl,sed_top_typical\.lib is library sed_top_fast)
	$(call handoff_must_fail,handoff wrong top cell,wrong_top_cell,$(PYTHON_EXE) scripts/handoff_read_gds.py --gds $(HANDOFF_BAD)/wrong_top_cell/sed_top.gds --top sed_top --lef $(HANDOFF_BAD)/wrong_top_cell/sed_top.lef,has the top cells ..sed_shank..)
	$(call handoff_must_fail,handoff unannotated net,unannotated_net,$(HANDOFF_READ_LIBS) READ_LEVEL=sed_shank READ_CORNER=slow READ_MODE=func $(PNR) scripts/handoff_read_timing.tcl,leaves 1 loaded drivers without parasitics)
	$(call handoff_must_fail,handoff open supply,open_supply,$(HANDOFF_READ_LIBS) READ_LEVEL=sed_shank READ_NETLIST=powered $(PNR) scripts/handoff_read_netlist.tcl,1 supply pins are open in sed_shank\.pg\.v)
	@echo "[handoff bad cases] every faulty view stopped the read-back"

# Figures of the documents
# These are reports, not checks: they print the clock insertion of both levels and the
# port arcs and pin plans of the views. They read a finished build and build nothing,
# so that they can be run on a release build without touching it.
# Each level is timed with the parasitics of its timing views, which the kit's rules of
# each corner give, as the clock arrival check does.
DOC_FIGURES ?= $(BUILD)/doc_figures
DOC_TOP_ABSTRACT ?= $(TOP)/abstract
DOC_SHANK_CORNERS := slow typical fast
DOC_TOP_CORNERS := slow fast
DOC_INPUTS = $(SHANK)/final.odb $(foreach corner,$(DOC_SHANK_CORNERS),$(SHANK)/abstract_$(corner).spef) \
    $(TOP)/finish.odb $(TOP_SRAM_LIB) \
    $(SHANK_ABSTRACT)/sed_shank.lef $(foreach corner,$(DOC_SHANK_CORNERS),$(SHANK_ABSTRACT)/sed_shank_$(corner).lib) \
    $(DOC_TOP_ABSTRACT)/sed_top.lef $(foreach corner,$(DOC_TOP_CORNERS),$(DOC_TOP_ABSTRACT)/sed_top_$(corner).lib \
        $(DOC_TOP_ABSTRACT)/sed_top_$(corner).spef)
DOC_REPORT_ENV = REPORT_OUTPUT=$(DOC_FIGURES) REPORT_SHANK_VIEWS=$(SHANK_ABSTRACT) SRAM_LIB=$(TOP_SRAM_LIB) \
    LIB_TYPICAL=$(LIB_TYPICAL)

.PHONY: doc-figures
doc-figures: private THREADS := $(HANDOFF_THREADS)
doc-figures:
	@missing=0; for file in $(DOC_INPUTS); do \
	    if [[ ! -f $$file ]]; then echo "[doc figures] $$file is missing"; missing=1; fi; done; \
	if [[ $$missing == 1 ]]; then \
	    echo "[doc figures] FAILED: build both levels and the top's views first (make signoff sed_top-abstract)"; exit 1; fi
	@rm -rf $(DOC_FIGURES)
	$(call sessions,clock sed_shank,func shift,$(DOC_SHANK_CORNERS),$(DOC_FIGURES)/logs/sed_shank,$(DOC_REPORT_ENV) REPORT_LEVEL=sed_shank \
	    REPORT_DB=$(SHANK)/final.odb REPORT_SPEF=$(SHANK)/abstract_$${corner}.spef,scripts/clock_report.tcl,REPORT,clock report)
	$(call sessions,clock sed_top,func shift,$(DOC_TOP_CORNERS),$(DOC_FIGURES)/logs/sed_top,$(DOC_REPORT_ENV) REPORT_LEVEL=sed_top \
	    REPORT_DB=$(TOP)/finish.odb REPORT_SPEF=$(DOC_TOP_ABSTRACT)/sed_top_$${corner}.spef,scripts/clock_report.tcl,REPORT,clock report)
	@set -e; \
	for corner in $(DOC_SHANK_CORNERS); do \
	    python3 scripts/view_report.py liberty $(SHANK_ABSTRACT)/sed_shank_$$corner.lib --level sed_shank \
	        > $(DOC_FIGURES)/liberty_sed_shank_$$corner.txt; done; \
	for corner in $(DOC_TOP_CORNERS); do \
	    python3 scripts/view_report.py liberty $(DOC_TOP_ABSTRACT)/sed_top_$$corner.lib --level sed_top \
	        > $(DOC_FIGURES)/liberty_sed_top_$$corner.txt; done; \
	python3 scripts/view_report.py lef $(SHANK_ABSTRACT)/sed_shank.lef --level sed_shank > $(DOC_FIGURES)/lef_sed_shank.txt; \
	python3 scripts/view_report.py lef $(DOC_TOP_ABSTRACT)/sed_top.lef --level sed_top > $(DOC_FIGURES)/lef_sed_top.txt
	@for file in $(DOC_FIGURES)/*.txt; do echo; echo "== $$file"; cat $$file; done
	@echo "[doc figures] tables in $(DOC_FIGURES), from $(SHANK)/final.odb and $(TOP)/finish.odb"
