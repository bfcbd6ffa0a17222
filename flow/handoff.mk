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
# The strip also has a timing view of the shift mode at each corner
HANDOFF_SHIFT_FILES := $(foreach corner,$(HANDOFF_CORNERS),sed_top_shift_$(corner).lib)
# The partition also has its mean register arrival table at each corner
HANDOFF_ARRIVAL_FILES := $(foreach corner,$(HANDOFF_CORNERS),sed_shank_$(corner).arrival)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(HANDOFF_SHIFT_FILES) \
    $(HANDOFF_ARRIVAL_FILES)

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
	@touch $@

# Shift-mode views of the strip, one corner a session
# Each reads the parasitics that the functional session of its corner extracted.
TOP_SHIFT_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/abstract/sed_top_shift_$(corner).lib)

$(TOP_SHIFT_VIEWS): $(TOP)/abstract/sed_top_shift_%.lib: $(TOP)/abstract/sed_top_%.lib flow/top/abstract.tcl \
        $(TOP_TCL) $(TOP_SHIFT_SDC) $(SHANK_ABSTRACT)/sed_shank_%.lib
	$(call logged,sed_top shift abstract $*,$(TOP)/logs/abstract_shift_$*.log,ABSTRACT_CORNER=$* ABSTRACT_MODE=shift TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) $(PNR) flow/top/abstract.tcl)
	@$(LOG_CHECK) pnr $(TOP)/logs/abstract_shift_$*.log

sed_top-abstract: $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/abstract/sed_top_$(corner).lib) $(TOP_SHIFT_VIEWS)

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
    $(eval $(call handoff_copy,sed_top_$(corner).lib,$(TOP)/abstract/sed_top_$(corner).lib)) \
    $(eval $(call handoff_copy,sed_top_shift_$(corner).lib,$(TOP)/abstract/sed_top_shift_$(corner).lib)) \
    $(eval $(call handoff_copy,sed_shank_$(corner).arrival,$(SHANK)/abstract/sed_shank_$(corner).arrival)))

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
HANDOFF_ARRIVAL_VIEWS = $(addprefix $(HANDOFF)/,$(HANDOFF_ARRIVAL_FILES))

# The other read-backs do not read the arrival tables, so they do not wait on them.
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,$(filter-out $(HANDOFF_ARRIVAL_FILES),$(HANDOFF_FILES)))

$(HANDOFF_PASSED)/layout: $(HANDOFF_VIEWS) scripts/handoff_read_layout.tcl scripts/handoff_common.tcl
	$(call handoff_session,handoff read LEF,$(HANDOFF_LOGS)/read_layout.log,$(HANDOFF_READ_ENV) $(PNR) scripts/handoff_read_layout.tcl)
	@mkdir -p $(@D) && touch $@

# GDS read-back of each level from a folder of views
handoff_read_gds_sed_shank = $(PYTHON_EXE) scripts/handoff_read_gds.py --gds $(1)/sed_shank.gds --top sed_shank \
    --lef $(1)/sed_shank.lef
handoff_read_gds_sed_top = $(PYTHON_EXE) scripts/handoff_read_gds.py --gds $(1)/sed_top.gds --top sed_top \
    --lef $(1)/sed_top.lef --lef $(1)/sed_shank.lef --lef $(SRAM_LEF) \
    --child sed_shank=4 --child sky130_sram_2kbyte_1rw1r_32x512_8=8

$(HANDOFF_PASSED)/gds: $(HANDOFF_VIEWS) scripts/handoff_read_gds.py
	$(call handoff_session,handoff read sed_shank.gds,$(HANDOFF_LOGS)/read_gds_sed_shank.log,$(call handoff_read_gds_sed_shank,$(HANDOFF)),none)
	$(call handoff_session,handoff read sed_top.gds,$(HANDOFF_LOGS)/read_gds_sed_top.log,$(call handoff_read_gds_sed_top,$(HANDOFF)),none)
	@mkdir -p $(@D) && touch $@

define handoff_read_netlist
$(HANDOFF_PASSED)/netlist_$(1)_$(2): $(HANDOFF_VIEWS) scripts/handoff_read_netlist.tcl scripts/handoff_common.tcl
	$$(call handoff_session,handoff read $(1) $(2) netlist,$(HANDOFF_LOGS)/read_netlist_$(1)_$(2).log,$(HANDOFF_READ_ENV) READ_LEVEL=$(1) READ_NETLIST=$(2) $(PNR) scripts/handoff_read_netlist.tcl)
	@mkdir -p $$(@D) && touch $$@
endef

# Arguments: level, corner, and the mode's part of the view name (empty or shift_)
define handoff_read_model
$(HANDOFF_PASSED)/model_$(1)_$(3)$(2): $(HANDOFF_VIEWS) scripts/handoff_read_model.tcl scripts/handoff_common.tcl
	$$(call handoff_session,handoff read $(1)_$(3)$(2).lib,$(HANDOFF_LOGS)/read_model_$(1)_$(3)$(2).log,$(HANDOFF_READ_ENV) READ_LEVEL=$(1) READ_CORNER=$(2) READ_MODE=$(if $(3),shift,func) $(PNR) scripts/handoff_read_model.tcl)
	@mkdir -p $$(@D) && touch $$@
endef

define handoff_read_timing
$(HANDOFF_PASSED)/timing_$(1)_$(2)_$(3): $(HANDOFF_VIEWS) scripts/handoff_read_timing.tcl scripts/handoff_common.tcl
	$$(call handoff_session,handoff read $(1) $(2) $(3),$(HANDOFF_LOGS)/read_timing_$(1)_$(2)_$(3).log,$(HANDOFF_READ_ENV) READ_LEVEL=$(1) READ_CORNER=$(2) READ_MODE=$(3) $(PNR) scripts/handoff_read_timing.tcl)
	@mkdir -p $$(@D) && touch $$@
endef

# Reset arcs of the strip's views against the strip's own timing of each reset path
# Arguments: corner, mode
define handoff_read_reset_arcs
$(HANDOFF_PASSED)/reset_arcs_$(2)_$(1): $(HANDOFF_VIEWS) scripts/handoff_read_reset_arcs.tcl scripts/handoff_common.tcl
	$$(call handoff_session,handoff read sed_top $(2) $(1) reset arcs,$(HANDOFF_LOGS)/read_reset_arcs_$(2)_$(1).log,$(HANDOFF_READ_ENV) READ_CORNER=$(1) READ_MODE=$(2) $(PNR) scripts/handoff_read_reset_arcs.tcl)
	@mkdir -p $$(@D) && touch $$@
endef

# Arrival read-back of the partition's three tables together, from a folder of views
# The insertion ceiling comes from the partition's flow settings, unless other settings are given.
handoff_read_arrival = python3 scripts/handoff_read_arrival.py --dir $(1) --level sed_shank \
    --settings $(or $(2),flow/shank/settings.tcl)

$(HANDOFF_PASSED)/arrival: $(HANDOFF_ARRIVAL_VIEWS) scripts/handoff_read_arrival.py flow/shank/settings.tcl
	$(call handoff_session,handoff read sed_shank arrival,$(HANDOFF_LOGS)/read_arrival.log,$(call handoff_read_arrival,$(HANDOFF)),none)
	@mkdir -p $(@D) && touch $@

HANDOFF_STAMPS := $(HANDOFF_PASSED)/layout $(HANDOFF_PASSED)/gds $(HANDOFF_PASSED)/arrival
$(foreach level,$(HANDOFF_LEVELS),$(foreach kind,plain powered, \
    $(eval $(call handoff_read_netlist,$(level),$(kind))) \
    $(eval HANDOFF_STAMPS += $(HANDOFF_PASSED)/netlist_$(level)_$(kind))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_read_model,$(level),$(corner))) \
    $(eval HANDOFF_STAMPS += $(HANDOFF_PASSED)/model_$(level)_$(corner)) \
    $(foreach mode,$(HANDOFF_MODES), \
        $(eval $(call handoff_read_timing,$(level),$(corner),$(mode))) \
        $(eval HANDOFF_STAMPS += $(HANDOFF_PASSED)/timing_$(level)_$(corner)_$(mode)))))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_read_model,sed_top,$(corner),shift_)) \
    $(eval HANDOFF_STAMPS += $(HANDOFF_PASSED)/model_sed_top_shift_$(corner)))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_read_reset_arcs,$(corner),$(mode))) \
    $(eval HANDOFF_STAMPS += $(HANDOFF_PASSED)/reset_arcs_$(mode)_$(corner))))

# Manifest, once every view was read back
# It is written on every run, so that its commit is the one checked out.
$(HANDOFF)/MANIFEST.csv: $(HANDOFF_VIEWS) $(HANDOFF_ARRIVAL_VIEWS) $(HANDOFF_STAMPS) scripts/handoff_manifest.py FORCE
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

# Read-back commands of one faulty case
# The case's folder comes in HANDOFF_DIR, as handoff_must_fail sets it.
# Arguments: level, then the corner and mode or the netlist kind; a Liberty view read
# back without a mode is the functional one
bad_layout = $(PNR) scripts/handoff_read_layout.tcl
bad_netlist = $(HANDOFF_READ_LIBS) READ_LEVEL=$(1) READ_NETLIST=$(2) $(PNR) scripts/handoff_read_netlist.tcl
bad_model = $(HANDOFF_READ_LIBS) READ_LEVEL=$(1) READ_CORNER=$(2) $(if $(3),READ_MODE=$(3)) $(PNR) scripts/handoff_read_model.tcl
bad_timing = $(HANDOFF_READ_LIBS) READ_LEVEL=$(1) READ_CORNER=$(2) READ_MODE=$(3) $(PNR) scripts/handoff_read_timing.tcl
bad_reset_arcs = $(HANDOFF_READ_LIBS) READ_CORNER=$(1) READ_MODE=$(2) $(PNR) scripts/handoff_read_reset_arcs.tcl
bad_manifest = python3 scripts/handoff_manifest.py --dir $(HANDOFF_BAD)/$(1) --out $(HANDOFF_BAD)/work/MANIFEST.csv \
    $(HANDOFF_FILES)

# The timing read-back only warns of an unmatched name, and its log screen fails it.
HANDOFF_BAD_SDC = $(call bad_timing,sed_shank,slow,func) > $(HANDOFF_BAD)/work/unmatched_port.log 2>&1 \
    && $(LOG_CHECK) pnr $(HANDOFF_BAD)/work/unmatched_port.log

handoff-fails: handoff
	@PYTHON_EXE=$(PYTHON_EXE) tests/cases/handoff_bad.sh $(HANDOFF) $(HANDOFF_BAD)
	$(call handoff_must_fail,handoff bad Liberty,truncated_liberty,$(call bad_model,sed_shank,typical),sed_shank_typical\.lib line [0-9]+)
	$(call handoff_must_fail,handoff bad LEF,missing_pin,$(bad_layout),sed_shank\.lef signal pins .* 1 missing. such as \{scan_in\[3\]\})
	$(call handoff_must_fail,handoff bad SDC,unmatched_port,$(HANDOFF_BAD_SDC),no_such_port)
	$(call handoff_must_fail,handoff missing SPEF,missing_spef,$(call bad_timing,sed_top,fast,func),sed_top_fast\.spef is missing)
	$(call handoff_must_fail,handoff missing SPEF manifest,missing_spef,$(call bad_manifest,missing_spef),views are missing .*sed_top_fast\.spef)
	$(call handoff_must_fail,handoff wrong corner,wrong_corner,$(call bad_model,sed_top,typical),sed_top_typical\.lib is library sed_top_fast)
	$(call handoff_must_fail,handoff wrong top cell,wrong_top_cell,$(call handoff_read_gds_sed_top,$(HANDOFF_BAD)/wrong_top_cell),has the top cells ..sed_shank..)
	$(call handoff_must_fail,handoff unannotated net,unannotated_net,$(call bad_timing,sed_shank,slow,func),leaves 1 loaded drivers without parasitics)
	$(call handoff_must_fail,handoff open supply,open_supply,$(call bad_netlist,sed_shank,powered),1 supply pins are open in sed_shank\.pg\.v)
	$(call handoff_must_fail,handoff empty LEF,empty_lef,$(bad_layout),sed_top\.lef is empty)
	$(call handoff_must_fail,handoff empty LEF GDS,empty_lef,$(call handoff_read_gds_sed_top,$(HANDOFF_BAD)/empty_lef),sed_top\.lef is missing or empty)
	$(call handoff_must_fail,handoff renamed macro,renamed_macro,$(bad_layout),sed_shank\.lef defines no macro sed_shank)
	$(call handoff_must_fail,handoff renamed macro GDS,renamed_macro,$(call handoff_read_gds_sed_shank,$(HANDOFF_BAD)/renamed_macro),no LEF given defines sed_shank)
	$(call handoff_must_fail,handoff core class,core_class,$(bad_layout),sed_top in sed_top\.lef is not of class BLOCK)
	$(call handoff_must_fail,handoff no size,no_size,$(bad_layout),sed_top in sed_top\.lef has no size)
	$(call handoff_must_fail,handoff shapeless pin,shapeless_pin,$(bad_layout),pin scan_in\[3\] of sed_shank in sed_shank\.lef has no shape)
	$(call handoff_must_fail,handoff flat pin,flat_pin,$(bad_layout),only [0-9]+ of [0-9]+ pins of the placed sed_shank have shapes)
	$(call handoff_must_fail,handoff missing supply pin,missing_supply_pin,$(bad_layout),sed_shank\.lef supply pins .* 1 missing. such as VGND)
	$(call handoff_must_fail,handoff empty GDS,empty_gds,$(call handoff_read_gds_sed_shank,$(HANDOFF_BAD)/empty_gds),sed_shank\.gds is missing or empty)
	$(call handoff_must_fail,handoff empty GDS manifest,empty_gds,$(call bad_manifest,empty_gds),sed_shank\.gds is empty)
	$(call handoff_must_fail,handoff truncated GDS,truncated_gds,$(call handoff_read_gds_sed_shank,$(HANDOFF_BAD)/truncated_gds),sed_shank\.gds cannot be read)
	$(call handoff_must_fail,handoff empty cell,empty_cell,$(call handoff_read_gds_sed_shank,$(HANDOFF_BAD)/empty_cell),has 1 empty cells. such as ..sed_shank_spare)
	$(call handoff_must_fail,handoff wider LEF,wider_lef,$(call handoff_read_gds_sed_shank,$(HANDOFF_BAD)/wider_lef),sed_shank in sed_shank\.gds spans .* and its LEF gives)
	$(call handoff_must_fail,handoff renamed child,renamed_child,$(call handoff_read_gds_sed_top,$(HANDOFF_BAD)/renamed_child),sed_top\.gds has no cell sed_shank$$)
	$(call handoff_must_fail,handoff missing block,missing_block,$(call handoff_read_gds_sed_top,$(HANDOFF_BAD)/missing_block),places sed_shank 3 times. not 4)
	$(call handoff_must_fail,handoff outline only,outline_only,$(call handoff_read_gds_sed_shank,$(HANDOFF_BAD)/outline_only),sed_shank in sed_shank\.gds places no cell)
	$(call handoff_must_fail,handoff empty module,empty_module,$(call bad_netlist,sed_shank,plain),sed_shank\.v has [0-9]+ instances. and [0-9]+ of them linked)
	$(call handoff_must_fail,handoff open input,open_input,$(call bad_netlist,sed_shank,plain),1 inputs float in sed_shank\.v)
	$(call handoff_must_fail,handoff unknown cell,unknown_cell,$(call bad_timing,sed_shank,slow,func),sed_shank\.v has cells that no library of the slow corner defines)
	$(call handoff_must_fail,handoff renamed module,renamed_module,$(call bad_model,sed_shank,slow),sed_shank\.v has no module sed_shank$$)
	$(call handoff_must_fail,handoff portless module,portless_module,$(call bad_model,sed_shank,slow),module sed_shank of .*sed_shank\.v declares no ports)
	$(call handoff_must_fail,handoff headless Liberty,headless_liberty,$(call bad_model,sed_shank,fast),sed_shank_fast\.lib has no library name. nominal voltage or nominal temperature)
	$(call handoff_must_fail,handoff wrong voltage,wrong_voltage,$(call bad_model,sed_shank,typical),sed_shank_typical\.lib is library sed_shank_typical at 1\.6 V)
	$(call handoff_must_fail,handoff renamed cell,renamed_cell,$(call bad_model,sed_shank,fast),sed_shank_fast\.lib defines no cell sed_shank)
	$(call handoff_must_fail,handoff missing Liberty pin,missing_lib_pin,$(call bad_model,sed_shank,fast),sed_shank_fast\.lib pins .* 1 missing. such as adc_frame)
	$(call handoff_must_fail,handoff extra Liberty pin,extra_lib_pin,$(call bad_model,sed_shank,fast),sed_shank_fast\.lib pins .* 1 not expected. such as spare_in)
	$(call handoff_must_fail,handoff no clock,no_clock,$(call bad_model,sed_shank,slow),sed_shank_func\.sdc creates no clock on a port)
	$(call handoff_must_fail,handoff clock without arcs,clock_without_arcs,$(call bad_model,sed_shank,slow),clock pin clk of sed_shank_slow\.lib has no arc)
	$(call handoff_must_fail,handoff shift view without scan_out arcs,no_scan_out_arcs,$(call bad_model,sed_top,slow,shift),sed_top_shift_slow\.lib misses 8 arcs of scan_clk at scan ports. such as scan_out\[0\])
	$(call handoff_must_fail,handoff shift view without a hold arc,no_scan_hold,$(call bad_model,sed_top,fast,shift),sed_top_shift_fast\.lib misses 1 arcs of scan_clk at scan ports. such as scan_apb_in .hold.)
	$(call handoff_must_fail,handoff functional view as shift,func_as_shift,$(call bad_model,sed_top,typical,shift),sed_top_shift_typical\.lib is library sed_top_typical at)
	$(call handoff_must_fail,handoff functional constraints as shift,func_sdc_as_shift,$(call bad_model,sed_top,slow,shift),sed_top_shift\.sdc creates 2 clocks on ports .clk. pclk.. not one)
	$(call handoff_must_fail,handoff renamed scan ports,renamed_scan_ports,$(call bad_model,sed_top,slow,shift),sed_top\.v has no scan port to check in sed_top_shift_slow\.lib)
	$(call handoff_must_fail,handoff unknown mode,unknown_mode,$(call bad_model,sed_top,slow,capture),unknown mode .capture. of the timing view read-back)
	$(call handoff_must_fail,handoff credited reset arc,credited_reset_arc,$(call bad_reset_arcs,slow,func),sed_top_slow\.lib has 1 reset arcs off the strip.s own timing .*rst_n from pclk is)
	$(call handoff_must_fail,handoff unparsed arrival,unparsed_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/unparsed_arrival),sed_shank_slow\.arrival line 6 is not two numbers)
	$(call handoff_must_fail,handoff swapped arrival,swapped_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/swapped_arrival),sed_shank_slow\.arrival is titled for sed_shank fast)
	$(call handoff_must_fail,handoff crossed arrival,crossed_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/crossed_arrival),sed_shank_slow\.arrival gives .* not above the .* of sed_shank_typical\.arrival)
	$(call handoff_must_fail,handoff short arrival,short_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/short_arrival),sed_shank_typical\.arrival has 4 rows. fewer than 5)
	$(call handoff_must_fail,handoff unsorted arrival,unsorted_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/unsorted_arrival),sed_shank_fast\.arrival transitions do not rise strictly)
	$(call handoff_must_fail,handoff late start arrival,late_start_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/late_start_arrival),sed_shank_slow\.arrival starts at a 0\.025 ns transition)
	$(call handoff_must_fail,handoff arrival over ceiling,over_ceiling_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/over_ceiling_arrival),sed_shank_slow\.arrival gives .* not below the 2\.04 ns insertion ceiling)
	$(call handoff_must_fail,handoff zero arrival,zero_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/zero_arrival),sed_shank_fast\.arrival gives 0\.0000 ns .* not a positive arrival)
	$(call handoff_must_fail,handoff regridded arrival,regridded_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/regridded_arrival),sed_shank_typical\.arrival has other transitions)
	$(call handoff_must_fail,handoff untitled arrival,untitled_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/untitled_arrival),sed_shank_fast\.arrival line 1 is no title)
	$(call handoff_must_fail,handoff empty arrival,empty_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/empty_arrival),sed_shank_typical\.arrival is empty)
	$(call handoff_must_fail,handoff missing arrival,missing_arrival,$(call handoff_read_arrival,$(HANDOFF_BAD)/missing_arrival),sed_shank_typical\.arrival is missing)
	$(call handoff_must_fail,handoff missing arrival manifest,missing_arrival,$(call bad_manifest,missing_arrival),views are missing .*sed_shank_typical\.arrival)
	$(call handoff_must_fail,handoff no insertion ceiling,no_ceiling,$(call handoff_read_arrival,$(HANDOFF_BAD)/no_ceiling,$(HANDOFF_BAD)/work/settings_no_ceiling.tcl),sets clock_max_insertion 0 times)
	$(call handoff_must_fail,handoff no flow settings,no_settings,$(call handoff_read_arrival,$(HANDOFF_BAD)/no_settings,$(HANDOFF_BAD)/work/no_such_settings.tcl),no_such_settings\.tcl is missing. so the clock insertion ceiling is unknown)
	$(call handoff_must_fail,handoff truncated SPEF,truncated_spef,$(call bad_timing,sed_shank,typical,func),sed_shank_typical\.spef line [0-9]+)
	$(call handoff_must_fail,handoff partial net,partial_net,$(call bad_timing,sed_shank,slow,func),sed_shank_slow\.spef leaves .* and 1 in part)
	$(call handoff_must_fail,handoff no constraints,no_constraints,$(call bad_timing,sed_shank,typical,shift),sed_shank typical shift times no path)
	$(call handoff_must_fail,handoff stray file,stray_file,$(call bad_manifest,stray_file),holds files that are no view: sed_shank\.lef\.orig)
	$(call handoff_must_fail,handoff unknown kind,unknown_kind,$(call bad_manifest,unknown_kind) sed_shank.def,sed_shank\.def is of no known view kind)
	$(call handoff_must_fail,handoff no commit,no_commit,GIT_DIR=$(HANDOFF_BAD)/no_commit/.git $(call bad_manifest,no_commit),cannot read the commit)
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
    $(foreach corner,$(DOC_TOP_CORNERS),$(SHANK_ABSTRACT)/sed_shank_$(corner).arrival) \
    $(DOC_TOP_ABSTRACT)/sed_top.lef $(foreach corner,$(DOC_TOP_CORNERS),$(DOC_TOP_ABSTRACT)/sed_top_$(corner).lib \
        $(DOC_TOP_ABSTRACT)/sed_top_shift_$(corner).lib $(DOC_TOP_ABSTRACT)/sed_top_$(corner).spef)
# The bus plan's tables read the routed netlists and parasitics that the checks
# exported, both synthesized netlists and the sign-off testbench's latency run.
# DOC_RUN names the run that built the layouts, for the tables' titles.
DOC_RUN ?= build of commit $(shell git rev-parse --short HEAD)
DOC_BENCH_LATENCY = $(wildcard $(BUILD)/signoff/sed_top/bench/run.test=latency*.log)
DOC_INPUTS += $(foreach level,sed_shank sed_top,$(CHECK_INPUTS)/$(level).v $(CHECK_INPUTS)/$(level)_slow.spef \
    $(CHECK_INPUTS)/$(level)_fast.spef) $(SHANK)/synth/sed_shank.v $(TOP)/synth/sed_top.v
DOC_REPORT_ENV = REPORT_OUTPUT=$(DOC_FIGURES) REPORT_SHANK_VIEWS=$(SHANK_ABSTRACT) SRAM_LIB=$(TOP_SRAM_LIB) \
    LIB_TYPICAL=$(LIB_TYPICAL)

.PHONY: doc-figures
doc-figures: private THREADS := $(HANDOFF_THREADS)
doc-figures:
	@missing=0; for file in $(DOC_INPUTS); do \
	    if [[ ! -f $$file ]]; then echo "[doc figures] $$file is missing"; missing=1; fi; done; \
	if [[ $$missing == 1 ]]; then \
	    echo "[doc figures] FAILED: build both levels and the top's views first (make signoff sed_top-abstract)"; exit 1; fi
	@if [[ $(words $(DOC_BENCH_LATENCY)) != 1 ]]; then \
	    echo "[doc figures] FAILED: no single log of the sign-off testbench's latency run in $(BUILD)/signoff/sed_top/bench"; exit 1; fi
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
	        > $(DOC_FIGURES)/liberty_sed_top_$$corner.txt; \
	    python3 scripts/view_report.py liberty $(DOC_TOP_ABSTRACT)/sed_top_shift_$$corner.lib --level sed_top \
	        > $(DOC_FIGURES)/liberty_sed_top_shift_$$corner.txt; done; \
	python3 scripts/view_report.py lef $(SHANK_ABSTRACT)/sed_shank.lef --level sed_shank > $(DOC_FIGURES)/lef_sed_shank.txt; \
	python3 scripts/view_report.py lef $(DOC_TOP_ABSTRACT)/sed_top.lef --level sed_top > $(DOC_FIGURES)/lef_sed_top.txt
	$(call bus_plan_figures,doc bus plan,$(DOC_FIGURES)/bus_plan)
	@$(LOG_CHECK) pnr $(DOC_FIGURES)/bus_plan/layout.log
	$(call logged,doc event latency synth,$(DOC_FIGURES)/logs/event_latency_synth.log,python3 scripts/event_latency.py \
	    --netlist $(SHANK)/synth/sed_shank.v --netlist $(TOP)/synth/sed_top.v --work $(DOC_FIGURES)/latency_synth)
	$(call logged,doc event latency routed,$(DOC_FIGURES)/logs/event_latency_routed.log,python3 scripts/event_latency.py \
	    --netlist $(CHECK_INPUTS)/sed_shank.v --netlist $(CHECK_INPUTS)/sed_top.v --work $(DOC_FIGURES)/latency_routed)
	python3 scripts/bus_plan_doc.py --run "$(DOC_RUN)" --lef $(SHANK_ABSTRACT)/sed_shank.lef \
	    --liberty $(SHANK_ABSTRACT)/sed_shank_slow.lib --layout $(DOC_FIGURES)/bus_plan/layout.tsv \
	    --slack $(DOC_FIGURES)/bus_plan/func_slow.tsv --slack $(DOC_FIGURES)/bus_plan/func_fast.tsv \
	    --rtl-latency "$(DOC_BENCH_LATENCY)" --synth-latency $(DOC_FIGURES)/logs/event_latency_synth.log \
	    --routed-latency $(DOC_FIGURES)/logs/event_latency_routed.log --out $(DOC_FIGURES)/bus_plan.rst
	@for file in $(DOC_FIGURES)/*.txt; do echo; echo "== $$file"; cat $$file; done
	@echo "[doc figures] tables in $(DOC_FIGURES), from $(SHANK)/final.odb and $(TOP)/finish.odb"
