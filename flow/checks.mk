# Checks across levels

CHECKS := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_STAGE ?= final
CHECK_DIR = $(CHECKS)/$(CHECK_STAGE)
CHECK_INPUTS = $(CHECK_DIR)/inputs
CHECK_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CHECK_SRAM_MODEL := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Inputs of each stage
# The final checks read the routed layouts with extracted parasitics and
# propagated clocks. The placed stage serves while the layouts are built:
# its parasitics are estimates, so its figures are not sign-off figures.
# Its clocks are ideal unless CHECK_CLOCKS=propagated is given for
# databases that already hold both clock trees.
ifeq ($(CHECK_STAGE),final)
CHECK_SHANK_DB ?= $(SHANK)/final.odb
CHECK_TOP_DB ?= $(TOP)/finish.odb
CHECK_PARASITICS := extract
CHECK_CLOCKS := propagated
else ifeq ($(CHECK_STAGE),place)
CHECK_SHANK_DB ?= $(SHANK)/place.odb
CHECK_TOP_DB ?= $(TOP)/place.odb
CHECK_PARASITICS := estimate
CHECK_CLOCKS := ideal
else
$(error CHECK_STAGE is final or place, not $(CHECK_STAGE))
endif

# Either level can be taken at another stage, with its own parasitics
CHECK_SHANK_PARASITICS ?= $(CHECK_PARASITICS)
CHECK_TOP_PARASITICS ?= $(CHECK_PARASITICS)

check-%: THREADS := $(CHECK_THREADS)

.PHONY: checks checks-fail check-inputs check-flat-timing check-capture-timing check-capture-sed_shank \
    check-capture-sed_top check-clock-arrival check-bus-plan \
    check-scan-shift check-scan-shift-partitions check-event-latency check-event-latency-synth \
    check-flat-timing-fails check-flat-hops-fails check-capture-timing-fails check-clock-arrival-fails \
    check-bus-plan-fails check-scan-shift-fails check-event-latency-fails worst-paths worst-paths-fails \
    check-reset-response check-reset-response-fails

checks: check-flat-timing check-capture-timing check-clock-arrival check-bus-plan check-scan-shift check-event-latency \
    check-reset-response
	@echo "[checks] passed on $(CHECK_SHANK_DB) and $(CHECK_TOP_DB)"

checks-fail: check-flat-timing-fails check-flat-hops-fails check-capture-timing-fails check-clock-arrival-fails \
    check-bus-plan-fails check-scan-shift-fails check-event-latency-fails worst-paths-fails hold-buffers-fails \
    check-reset-response-fails
	@echo "[checks bad cases] every check failed on its faulty input"

# One export session: database, corner, output folder, Liberty files, parasitics
level_export = EXPORT_DB=$(1) EXPORT_CORNER=$(2) EXPORT_DIR=$(3) EXPORT_LIBS="$(4)" \
    EXPORT_PARASITICS=$(5) $(PNR) scripts/export_level.tcl

# Run a script once for each mode and corner
# Arguments: label, modes, corners, log folder, environment, script, prefix
# of the mode and corner variables, prefix of the script's lines. Every
# session runs, and the step fails after the last one if any failed or if
# its log shows a constraint that matches nothing.
define sessions
	@mkdir -p $(4)
	@failed=0; \
	for mode in $(2); do for corner in $(3); do \
	    log=$(4)/$${mode}_$${corner}.log; \
	    echo "[$(1) $$mode $$corner] started"; \
	    if env $(5) $(7)_MODE=$$mode $(7)_CORNER=$$corner $(PNR) $(6) > $$log 2>&1 \
	            && $(LOG_CHECK) pnr $$log; then \
	        status=passed; else status=FAILED; failed=1; fi; \
	    grep -h -E '^($(8): |Error)' $$log | sed "s/^$(8):/[$(1) $$mode $$corner]/" || true; \
	    echo "[$(1) $$mode $$corner] $$status, see $$log"; \
	done; done; \
	if [[ $$failed == 1 ]]; then echo "[$(1)] FAILED"; exit 1; fi
endef

# Expect a check to fail on a faulty input
# Arguments: label, command, log, pattern that names the fault
define expect_failure
	@mkdir -p $(dir $(3))
	@echo "[$(1)] running the check on the faulty input, which must fail"
	@if $(2) > $(3) 2>&1; then \
	    tail -n 20 $(3); echo "[$(1)] FAILED: the check passed a faulty input"; exit 1; fi
	@if ! grep -q -E '$(4)' $(3); then \
	    tail -n 20 $(3); echo "[$(1)] FAILED: the check failed, but not on the fault"; exit 1; fi
	@grep -h -E '$(4)' $(3) | head -n 4 | sed 's/^/[$(1)] /'
	@echo "[$(1)] the check failed on the fault, as it must"
endef

# Netlists and parasitics of both levels
check-inputs:
	@for database in $(CHECK_SHANK_DB) $(CHECK_TOP_DB); do \
	    if [[ ! -f $$database ]]; then \
	        echo "[check inputs] FAILED: $$database is not there yet, so the $(CHECK_STAGE) checks cannot run"; exit 1; fi; \
	done
	$(call logged,check inputs sed_shank slow,$(CHECK_DIR)/logs/export_sed_shank_slow.log,$(call level_export,$(CHECK_SHANK_DB),slow,$(CHECK_INPUTS),$(LIB_SLOW),$(CHECK_SHANK_PARASITICS)))
	$(call logged,check inputs sed_shank fast,$(CHECK_DIR)/logs/export_sed_shank_fast.log,$(call level_export,$(CHECK_SHANK_DB),fast,$(CHECK_INPUTS),$(LIB_FAST),$(CHECK_SHANK_PARASITICS)))
	$(call logged,check inputs sed_top slow,$(CHECK_DIR)/logs/export_sed_top_slow.log,$(call level_export,$(CHECK_TOP_DB),slow,$(CHECK_INPUTS),$(LIB_SLOW) $(CHECK_SRAM_LIB) $(TOP_SHANK_LIB_SLOW),$(CHECK_TOP_PARASITICS)))
	$(call logged,check inputs sed_top fast,$(CHECK_DIR)/logs/export_sed_top_fast.log,$(call level_export,$(CHECK_TOP_DB),fast,$(CHECK_INPUTS),$(LIB_FAST) $(CHECK_SRAM_LIB) $(TOP_SHANK_LIB_FAST),$(CHECK_TOP_PARASITICS)))
	@grep -h -E '^export: [0-9]+ of' $(CHECK_DIR)/logs/export_*_slow.log | sed 's/^export:/[check inputs]/'

# Flat timing and the partition's port budgets
FLAT_ENV = FLAT_INPUTS=$(CHECK_INPUTS) FLAT_CLOCKS=$(CHECK_CLOCKS) SRAM_LIB=$(CHECK_SRAM_LIB)

check-flat-timing: check-inputs
	$(call sessions,flat timing,func shift capture,slow fast,$(CHECK_DIR)/flat,$(FLAT_ENV) FLAT_OUTPUT=$(CHECK_DIR)/flat,scripts/flat_timing.tcl,FLAT,flat)
	@echo "[flat timing] PASS, $(CHECK_SHANK_DB) and $(CHECK_TOP_DB), $(CHECK_CLOCKS) clocks, reports in $(CHECK_DIR)/flat"

# Capture timing of each level
# The sign-off command times the two modes that the limits name. Capture is
# timed here, on each level alone and, in the flat timing above, across both.
LEVEL_ENV = LEVEL_INPUTS=$(CHECK_INPUTS) SRAM_LIB=$(CHECK_SRAM_LIB) \
    SHANK_LIB_SLOW=$(TOP_SHANK_LIB_SLOW) SHANK_LIB_FAST=$(TOP_SHANK_LIB_FAST)

check-capture-timing: check-capture-sed_shank check-capture-sed_top
	@echo "[capture timing] PASS, $(CHECK_SHANK_DB) and $(CHECK_TOP_DB), reports in $(CHECK_DIR)/capture"

define capture_level
check-capture-$(1): check-inputs
	$$(call sessions,capture timing $(1),capture,slow fast,$(CHECK_DIR)/capture/$(1),$(LEVEL_ENV) LEVEL_DESIGN=$(1) LEVEL_OUTPUT=$(CHECK_DIR)/capture/$(1),scripts/level_timing.tcl,LEVEL,level)
endef

$(eval $(call capture_level,sed_shank))
$(eval $(call capture_level,sed_top))

# Clock arrival at the four partitions
CLOCK_ENV = CLOCK_DB=$(CHECK_TOP_DB) CLOCK_SPEF=$(CHECK_INPUTS)/sed_top_$${corner}.spef \
    CLOCK_OUTPUT=$(CHECK_DIR)/clock SRAM_LIB=$(CHECK_SRAM_LIB) \
    SHANK_LIB_SLOW=$(TOP_SHANK_LIB_SLOW) SHANK_LIB_FAST=$(TOP_SHANK_LIB_FAST)

check-clock-arrival: check-inputs
	$(call sessions,clock arrival,func shift,slow fast,$(CHECK_DIR)/clock,$(CLOCK_ENV),scripts/check_clock_arrival.tcl,CLOCK,clock)
	@echo "[clock arrival] PASS, $(CHECK_TOP_DB)"

# Bus plan segments
# Layers, repeaters and slacks of each segment, also written for the documents
# Arguments: label, output folder
define bus_plan_figures
	$(call logged,$(1) layout,$(2)/layout.log,BUS_PLAN_DB=$(CHECK_TOP_DB) BUS_PLAN_OUTPUT=$(2) $(PNR) scripts/bus_plan_layout.tcl)
	$(call sessions,$(1) slack,func,slow fast,$(2),$(FLAT_ENV) BUS_PLAN_OUTPUT=$(2),scripts/bus_plan_slack.tcl,FLAT,bus plan)
endef

check-bus-plan: check-inputs
	$(call bus_plan_figures,bus plan,$(CHECK_DIR)/bus_plan)
	@python3 scripts/bus_plan_table.py --layout $(CHECK_DIR)/bus_plan/layout.tsv \
	    --slack $(CHECK_DIR)/bus_plan/func_slow.tsv --slack $(CHECK_DIR)/bus_plan/func_fast.tsv \
	    --table $(CHECK_DIR)/bus_plan/table.txt \
	    --source "$(CHECK_SHANK_DB) and $(CHECK_TOP_DB), $(if $(filter extract,$(CHECK_TOP_PARASITICS)),extracted,estimated) top parasitics, $(CHECK_CLOCKS) clocks, func mode" \
	    $(if $(filter estimate,$(CHECK_TOP_PARASITICS)),--placed) | sed 's/^bus plan:/[bus plan]/'

# Scan shift on the partition alone and on the strip
check-scan-shift: check-inputs
	$(call logged,scan shift sed_shank,$(CHECK_DIR)/logs/scan_shift_sed_shank.log,python3 scripts/scan_shift.py --top sed_shank --netlist $(CHECK_INPUTS)/sed_shank.v --work $(CHECK_DIR)/scan/sed_shank)
	@grep -h -E '^scan shift: (chain|PASS)' $(CHECK_DIR)/logs/scan_shift_sed_shank.log | sed 's/^scan shift:/[scan shift sed_shank]/'
	$(call logged,scan shift sed_top,$(CHECK_DIR)/logs/scan_shift_sed_top.log,python3 scripts/scan_shift.py --top sed_top --netlist $(CHECK_INPUTS)/sed_shank.v --netlist $(CHECK_INPUTS)/sed_top.v --sram-model $(CHECK_SRAM_MODEL) --work $(CHECK_DIR)/scan/sed_top)
	@grep -h -E '^scan shift: (.*chain|PASS)' $(CHECK_DIR)/logs/scan_shift_sed_top.log | sed 's/^scan shift:/[scan shift sed_top]/'

# Strip chains as far as u_shank3, while the top is not stitched
check-scan-shift-partitions: check-inputs
	$(call logged,scan shift through partitions,$(CHECK_DIR)/logs/scan_shift_partitions.log,python3 scripts/scan_shift.py --top sed_top --netlist $(CHECK_INPUTS)/sed_shank.v --netlist $(CHECK_INPUTS)/sed_top.v --sram-model $(CHECK_SRAM_MODEL) --observe u_shank3 --work $(CHECK_DIR)/scan/partitions)
	@grep -h -E '^scan shift: (chain|PASS)' $(CHECK_DIR)/logs/scan_shift_partitions.log | sed 's/^scan shift:/[scan shift through partitions]/'

# Event latency on the netlists
check-event-latency: check-inputs
	$(call logged,event latency,$(CHECK_DIR)/logs/event_latency.log,python3 scripts/event_latency.py --netlist $(CHECK_INPUTS)/sed_shank.v --netlist $(CHECK_INPUTS)/sed_top.v --work $(CHECK_DIR)/latency)
	@grep -h -E '^event latency: (shank|PASS)' $(CHECK_DIR)/logs/event_latency.log | sed 's/^event latency:/[event latency]/'

check-event-latency-synth:
	$(call logged,event latency synth,$(CHECKS)/synth/logs/event_latency.log,python3 scripts/event_latency.py --netlist $(SHANK)/synth/sed_shank.v --netlist $(TOP)/synth/sed_top.v --work $(CHECKS)/synth/latency)
	@grep -h -E '^event latency: (shank|PASS)' $(CHECKS)/synth/logs/event_latency.log | sed 's/^event latency:/[event latency synth]/'

# Core reset as the APB responses see it
# A falling rst_n reaches the registers of the APB response through the clear
# arc of its pclk synchronizer. The bound is the one core period of the reset
# itself, well inside the 15 ns that the Interface gives.
RESPONSE_ENV = RESPONSE_INPUTS=$(CHECK_INPUTS) SRAM_LIB=$(CHECK_SRAM_LIB) SHANK_LIB_SLOW=$(TOP_SHANK_LIB_SLOW)

check-reset-response: check-inputs
	$(call logged,reset response,$(CHECK_DIR)/logs/reset_response.log,$(RESPONSE_ENV) RESPONSE_OUTPUT=$(CHECK_DIR)/reset_response RESPONSE_BOUND=12.195 $(PNR) scripts/reset_response.tcl)
	@grep -h '^reset response: ' $(CHECK_DIR)/logs/reset_response.log | sed 's/^reset response:/[reset response]/'

check-reset-response-fails: check-inputs
	$(call expect_failure,reset response bad case,$(RESPONSE_ENV) RESPONSE_OUTPUT=$(BAD)/reset_response RESPONSE_BOUND=1.0 $(PNR) scripts/reset_response.tcl,$(BAD)/logs/reset_response.log,FAIL u_apb_regs\.pslverr_q.* sees rst_n [0-9.]+ ns after it falls)

# Hold buffers of the strip's repairs by endpoint class
# Each mode is timed at the fast corner alone, as sign-off does. The stages'
# DEF files date each buffer to the repair that added it.
HOLD_DB ?= $(TOP)/finish.odb
HOLD_SPEF ?= $(TOP)/finish_fast.spef
HOLD_STAGE_DEFS ?= cts $(TOP)/cts.def route $(TOP)/route.def eco $(TOP)/eco.def
HOLD_TABLE_DIR ?= $(CHECKS)/hold_buffers
HOLD_ENV = HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_STAGES="$(HOLD_STAGE_DEFS)" SRAM_LIB=$(CHECK_SRAM_LIB) \
    SHANK_LIB_FAST=$(TOP_SHANK_LIB_FAST) HOLD_SHANK_ARRIVAL=$(TOP_SHANK_ARRIVAL_FAST)
hold-buffers: THREADS := $(CHECK_THREADS)

.PHONY: hold-buffers hold-buffers-fails

hold-buffers:
	$(call sessions,hold buffers,func shift,fast,$(HOLD_TABLE_DIR),$(HOLD_ENV) HOLD_OUTPUT=$(HOLD_TABLE_DIR),scripts/hold_buffers.tcl,HOLD,hold buffers)
	@python3 scripts/hold_buffer_table.py --session func=$(HOLD_TABLE_DIR)/func.tsv --session shift=$(HOLD_TABLE_DIR)/shift.tsv \
	    --table $(HOLD_TABLE_DIR)/table.txt --source "$(HOLD_DB)" | sed 's/^hold buffers:/[hold buffers]/'

# The table must fail on a database that does not read and on a buffer without a class
hold-buffers-fails:
	@mkdir -p $(BAD)/hold_buffers
	@head -c 65536 $(HOLD_DB) > $(BAD)/hold_buffers/cut.odb
	$(call expect_failure,hold buffers bad database,$(HOLD_ENV) HOLD_DB=$(BAD)/hold_buffers/cut.odb HOLD_OUTPUT=$(BAD)/hold_buffers HOLD_MODE=func $(PNR) scripts/hold_buffers.tcl,$(BAD)/logs/hold_buffers_database.log,cannot read $(BAD)/hold_buffers/cut.odb)
	$(call expect_failure,hold buffers unclassified cell,python3 scripts/hold_buffer_table.py --session func=tests/cases/hold_buffers_bad_func.tsv --session shift=tests/cases/hold_buffers_bad_shift.tsv --table $(BAD)/hold_buffers/table.txt,$(BAD)/logs/hold_buffers_unclassified.log,FAIL: hold42 lies on no timed hold path)

# Worst paths of each level and of the flat design
# Each level is timed alone in the modes that the limits name and the flat
# design in the flat check's modes. The tables take setup at the slow corner
# and hold at the fast one.
WORST := $(CHECK_DIR)/worst_paths
worst-paths: THREADS := $(CHECK_THREADS)
WORST_LEVEL_MODES := func shift
WORST_FLAT_MODES := func shift capture
worst_sessions = $(foreach mode,$(2),$(foreach corner,slow fast,--session $(1)$(mode)_$(corner)))
WORST_SOURCE = $(CHECK_SHANK_DB) and $(CHECK_TOP_DB), $(CHECK_CLOCKS) clocks

# Run a timing script once for each mode and corner for its reports
# Arguments as for sessions, and the prefix of the session names. A session
# that ends on a timing miss has still written its reports, which is seen
# from its summary. One that stops before the summary, or whose log shows a
# constraint that matches nothing, fails the step after the last session.
define report_sessions
	@mkdir -p $(4)
	@failed=0; \
	for mode in $(2); do for corner in $(3); do \
	    log=$(4)/$${mode}_$${corner}.log; \
	    summary=$(4)/$(9)$${mode}_$${corner}.txt; \
	    rm -f $$summary $(4)/$(9)$${mode}_$${corner}.worst.tsv; \
	    echo "[$(1) $$mode $$corner] started"; \
	    env $(5) $(7)_MODE=$$mode $(7)_CORNER=$$corner $(PNR) $(6) > $$log 2>&1 || true; \
	    grep -h -E '^$(8): (worst|FAIL [^ ]+, [0-9]+ misses)' $$log | sed "s/^$(8):/[$(1) $$mode $$corner]/" || true; \
	    if [[ -f $$summary ]] && $(LOG_CHECK) pnr $$log; then \
	        echo "[$(1) $$mode $$corner] reported, see $$log"; \
	    else \
	        grep -h '^Error' $$log | sed "s/^/[$(1) $$mode $$corner] /" || true; \
	        echo "[$(1) $$mode $$corner] FAILED: no summary or a faulty log, see $$log"; failed=1; \
	    fi; \
	done; done; \
	if [[ $$failed == 1 ]]; then echo "[$(1)] FAILED"; exit 1; fi
endef

worst-paths: check-inputs
	$(call report_sessions,worst paths sed_shank,$(WORST_LEVEL_MODES),slow fast,$(WORST)/sed_shank,$(LEVEL_ENV) LEVEL_DESIGN=sed_shank LEVEL_OUTPUT=$(WORST)/sed_shank,scripts/level_timing.tcl,LEVEL,level,sed_shank_)
	$(call report_sessions,worst paths sed_top,$(WORST_LEVEL_MODES),slow fast,$(WORST)/sed_top,$(LEVEL_ENV) LEVEL_DESIGN=sed_top LEVEL_OUTPUT=$(WORST)/sed_top,scripts/level_timing.tcl,LEVEL,level,sed_top_)
	$(call report_sessions,worst paths flat,$(WORST_FLAT_MODES),slow fast,$(WORST)/flat,$(FLAT_ENV) FLAT_OUTPUT=$(WORST)/flat,scripts/flat_timing.tcl,FLAT,flat,)
	python3 scripts/worst_paths.py --level sed_shank $(call worst_sessions,$(WORST)/sed_shank/sed_shank_,$(WORST_LEVEL_MODES)) \
	    --text $(WORST)/sed_shank.txt --rst $(WORST)/sed_shank.rst --source "$(WORST_SOURCE)"
	python3 scripts/worst_paths.py --level sed_top $(call worst_sessions,$(WORST)/sed_top/sed_top_,$(WORST_LEVEL_MODES)) \
	    --text $(WORST)/sed_top.txt --rst $(WORST)/sed_top.rst --source "$(WORST_SOURCE)"
	python3 scripts/worst_paths.py --level flat $(call worst_sessions,$(WORST)/flat/,$(WORST_FLAT_MODES)) \
	    --text $(WORST)/flat.txt --rst $(WORST)/flat.rst --source "$(WORST_SOURCE)"
	@cat $(WORST)/sed_shank.txt $(WORST)/sed_top.txt $(WORST)/flat.txt

# The table must fail on a report that does not parse and on a missing one
worst-paths-fails:
	$(call expect_failure,worst paths bad report,python3 scripts/worst_paths.py --level bad --session tests/cases/worst_paths_bad --text $(BAD)/worst_paths/bad.txt --rst $(BAD)/worst_paths/bad.rst,$(BAD)/logs/worst_paths_bad.log,FAIL line [0-9]+ of tests/cases/worst_paths_bad.worst.tsv)
	$(call expect_failure,worst paths missing report,python3 scripts/worst_paths.py --level bad --session $(BAD)/worst_paths/missing --text $(BAD)/worst_paths/missing.txt --rst $(BAD)/worst_paths/missing.rst,$(BAD)/logs/worst_paths_missing.log,FAIL .*missing)

# Faulty inputs
# Each is made from the current layouts into the build folder. The faulty
# top's parasitics are estimates, because the cells put in are not routed.
BAD := $(CHECKS)/bad
BAD_LANE := $(BAD)/late_lane
BAD_CLOCK := $(BAD)/late_clock
BAD_HOP := $(BAD)/late_hop
BAD_TABLE := $(BAD)/unparsed_arrival

$(BAD_LANE)/inputs/sed_top_slow.spef: FORCE
	@for database in $(CHECK_SHANK_DB) $(CHECK_TOP_DB); do \
	    if [[ ! -f $$database ]]; then echo "[late lane] FAILED: $$database is not there yet"; exit 1; fi; done
	$(call logged,late lane,$(BAD_LANE)/logs/make.log,BAD_SOURCE_DB=$(CHECK_TOP_DB) BAD_DB=$(BAD_LANE)/sed_top.odb SRAM_LIB=$(CHECK_SRAM_LIB) SHANK_LIB=$(TOP_SHANK_LIB_SLOW) $(PNR) tests/cases/late_lane.tcl)
	$(call logged,late lane inputs sed_shank,$(BAD_LANE)/logs/export_sed_shank.log,$(call level_export,$(CHECK_SHANK_DB),slow,$(BAD_LANE)/inputs,$(LIB_SLOW),estimate))
	$(call logged,late lane inputs sed_top,$(BAD_LANE)/logs/export_sed_top.log,$(call level_export,$(BAD_LANE)/sed_top.odb,slow,$(BAD_LANE)/inputs,$(LIB_SLOW) $(CHECK_SRAM_LIB) $(TOP_SHANK_LIB_SLOW),estimate))

check-flat-timing-fails: $(BAD_LANE)/inputs/sed_top_slow.spef
	$(call expect_failure,flat timing bad case,FLAT_INPUTS=$(BAD_LANE)/inputs FLAT_CLOCKS=ideal SRAM_LIB=$(CHECK_SRAM_LIB) FLAT_OUTPUT=$(BAD_LANE)/flat FLAT_MODE=func FLAT_CORNER=slow $(PNR) scripts/flat_timing.tcl,$(BAD_LANE)/logs/flat_timing.log,u_shank2/evt_w_record\[0\] arrives|setup slack -)

# A far later branch to u_shank2 must break hold on the hops into it
$(BAD_HOP)/inputs/sed_top_slow.spef: FORCE
	@for database in $(CHECK_SHANK_DB) $(CHECK_TOP_DB); do \
	    if [[ ! -f $$database ]]; then echo "[late hop] FAILED: $$database is not there yet"; exit 1; fi; done
	$(call logged,late hop,$(BAD_HOP)/logs/make.log,BAD_BUFFERS=12 BAD_SOURCE_DB=$(CHECK_TOP_DB) BAD_DB=$(BAD_HOP)/sed_top.odb SRAM_LIB=$(CHECK_SRAM_LIB) SHANK_LIB=$(TOP_SHANK_LIB_SLOW) $(PNR) tests/cases/late_clock_branch.tcl)
	$(call logged,late hop inputs sed_shank,$(BAD_HOP)/logs/export_sed_shank.log,$(call level_export,$(CHECK_SHANK_DB),slow,$(BAD_HOP)/inputs,$(LIB_SLOW),$(CHECK_SHANK_PARASITICS)))
	$(call logged,late hop inputs sed_top,$(BAD_HOP)/logs/export_sed_top.log,$(call level_export,$(BAD_HOP)/sed_top.odb,slow,$(BAD_HOP)/inputs,$(LIB_SLOW) $(CHECK_SRAM_LIB) $(TOP_SHANK_LIB_SLOW),estimate))

check-flat-hops-fails: $(BAD_HOP)/inputs/sed_top_slow.spef
	$(call expect_failure,partition hops bad case,FLAT_INPUTS=$(BAD_HOP)/inputs FLAT_CLOCKS=propagated SRAM_LIB=$(CHECK_SRAM_LIB) FLAT_OUTPUT=$(BAD_HOP)/flat FLAT_MODE=func FLAT_CORNER=slow $(PNR) scripts/flat_timing.tcl,$(BAD_HOP)/logs/flat_timing.log,hop u_shank1 to u_shank2: hold slack -)

check-bus-plan-fails: $(BAD_LANE)/inputs/sed_top_slow.spef
	$(call logged,bus plan bad case layout,$(BAD_LANE)/logs/bus_plan_layout.log,BUS_PLAN_DB=$(BAD_LANE)/sed_top.odb BUS_PLAN_OUTPUT=$(BAD_LANE)/bus_plan $(PNR) scripts/bus_plan_layout.tcl)
	$(call logged,bus plan bad case slack,$(BAD_LANE)/logs/bus_plan_slack.log,FLAT_INPUTS=$(BAD_LANE)/inputs FLAT_CLOCKS=ideal SRAM_LIB=$(CHECK_SRAM_LIB) BUS_PLAN_OUTPUT=$(BAD_LANE)/bus_plan FLAT_MODE=func FLAT_CORNER=slow $(PNR) scripts/bus_plan_slack.tcl)
	$(call expect_failure,bus plan bad case,python3 scripts/bus_plan_table.py --placed --layout $(BAD_LANE)/bus_plan/layout.tsv --slack $(BAD_LANE)/bus_plan/func_slow.tsv --table $(BAD_LANE)/bus_plan/table.txt,$(BAD_LANE)/logs/bus_plan_table.log,FAIL: u_shank1 to u_shank2: setup slack)
	@grep -h 'u_shank1 to u_shank2' $(BAD_LANE)/bus_plan/table.txt | sed 's/^/[bus plan bad case] /'

# A late scan_clk branch to the pclk tree must break capture hold on the handshakes
BAD_CAPTURE := $(BAD)/late_scan_pclk

$(BAD_CAPTURE)/inputs/sed_top_fast.spef: FORCE
	@for database in $(CHECK_SHANK_DB) $(CHECK_TOP_DB); do \
	    if [[ ! -f $$database ]]; then echo "[late scan_pclk] FAILED: $$database is not there yet"; exit 1; fi; done
	$(call logged,late scan_pclk,$(BAD_CAPTURE)/logs/make.log,BAD_SOURCE_DB=$(CHECK_TOP_DB) BAD_DB=$(BAD_CAPTURE)/sed_top.odb SRAM_LIB=$(CHECK_SRAM_LIB) SHANK_LIB=$(TOP_SHANK_LIB_FAST) $(PNR) tests/cases/late_scan_pclk.tcl)
	$(call logged,late scan_pclk inputs sed_shank,$(BAD_CAPTURE)/logs/export_sed_shank.log,$(call level_export,$(CHECK_SHANK_DB),fast,$(BAD_CAPTURE)/inputs,$(LIB_FAST),$(CHECK_SHANK_PARASITICS)))
	$(call logged,late scan_pclk inputs sed_top,$(BAD_CAPTURE)/logs/export_sed_top.log,$(call level_export,$(BAD_CAPTURE)/sed_top.odb,fast,$(BAD_CAPTURE)/inputs,$(LIB_FAST) $(CHECK_SRAM_LIB) $(TOP_SHANK_LIB_FAST),estimate))

check-capture-timing-fails: $(BAD_CAPTURE)/inputs/sed_top_fast.spef
	$(call expect_failure,capture timing bad case,LEVEL_INPUTS=$(BAD_CAPTURE)/inputs SRAM_LIB=$(CHECK_SRAM_LIB) SHANK_LIB_SLOW=$(TOP_SHANK_LIB_SLOW) SHANK_LIB_FAST=$(TOP_SHANK_LIB_FAST) LEVEL_DESIGN=sed_top LEVEL_OUTPUT=$(BAD_CAPTURE)/capture LEVEL_MODE=capture LEVEL_CORNER=fast $(PNR) scripts/level_timing.tcl,$(BAD_CAPTURE)/logs/capture_timing.log,hold slack -[0-9.]+ ns from scan_clk to scan_pclk at u_apb_regs\.)
	$(call expect_failure,capture flat timing bad case,FLAT_INPUTS=$(BAD_CAPTURE)/inputs FLAT_CLOCKS=propagated SRAM_LIB=$(CHECK_SRAM_LIB) FLAT_OUTPUT=$(BAD_CAPTURE)/flat FLAT_MODE=capture FLAT_CORNER=fast $(PNR) scripts/flat_timing.tcl,$(BAD_CAPTURE)/logs/flat_timing.log,hold slack -)

check-clock-arrival-fails:
	@if [[ ! -f $(CHECK_TOP_DB) ]]; then echo "[clock arrival bad case] FAILED: $(CHECK_TOP_DB) is not there yet"; exit 1; fi
	$(call logged,late clock branch,$(BAD_CLOCK)/logs/make.log,BAD_SOURCE_DB=$(CHECK_TOP_DB) BAD_DB=$(BAD_CLOCK)/sed_top.odb SRAM_LIB=$(CHECK_SRAM_LIB) SHANK_LIB=$(TOP_SHANK_LIB_SLOW) $(PNR) tests/cases/late_clock_branch.tcl)
	$(call logged,late clock branch inputs,$(BAD_CLOCK)/logs/export_sed_top.log,$(call level_export,$(BAD_CLOCK)/sed_top.odb,slow,$(BAD_CLOCK)/inputs,$(LIB_SLOW) $(CHECK_SRAM_LIB) $(TOP_SHANK_LIB_SLOW),estimate))
	@mkdir -p $(BAD_CLOCK)/constraints
	@cat constraints/sed_top_func.sdc tests/cases/clock_slew_limit.sdc > $(BAD_CLOCK)/constraints/sed_top_func.sdc
	$(call expect_failure,clock arrival bad case,CLOCK_DB=$(BAD_CLOCK)/sed_top.odb CLOCK_SPEF=$(BAD_CLOCK)/inputs/sed_top_slow.spef CLOCK_OUTPUT=$(BAD_CLOCK)/clock CLOCK_SDC_DIR=$(BAD_CLOCK)/constraints SRAM_LIB=$(CHECK_SRAM_LIB) SHANK_LIB_SLOW=$(TOP_SHANK_LIB_SLOW) SHANK_LIB_FAST=$(TOP_SHANK_LIB_FAST) CLOCK_MODE=func CLOCK_CORNER=slow $(PNR) scripts/check_clock_arrival.tcl,$(BAD_CLOCK)/logs/clock_arrival.log,arrivals spread|over the clock limit)

# The clock report of the documents must stop on a partition arrival table that it cannot read
# The faulty table gives its 0.200 ns row a unit. The report reads it beside the partition's
# own slow view.
	@mkdir -p $(BAD_TABLE)
	@ln -sfn $(abspath $(TOP_SHANK_LIB_SLOW)) $(BAD_TABLE)/sed_shank_slow.lib
	@sed 's/^\(0\.200 [0-9.]*\)$$/\1 ns/' $(TOP_SHANK_ARRIVAL_SLOW) > $(BAD_TABLE)/sed_shank_slow.arrival
	@if cmp -s $(TOP_SHANK_ARRIVAL_SLOW) $(BAD_TABLE)/sed_shank_slow.arrival; then \
	    echo "[clock report bad case] FAILED: $(TOP_SHANK_ARRIVAL_SLOW) has no 0.200 ns row to spoil"; exit 1; fi
	$(call expect_failure,clock report bad case,REPORT_OUTPUT=$(BAD_TABLE)/report REPORT_SHANK_VIEWS=$(BAD_TABLE) SRAM_LIB=$(TOP_SRAM_LIB) REPORT_LEVEL=sed_top REPORT_MODE=func REPORT_CORNER=slow REPORT_DB=$(TOP)/finish.odb REPORT_SPEF=$(DOC_TOP_ABSTRACT)/sed_top_slow.spef $(PNR) scripts/clock_report.tcl,$(BAD_TABLE)/clock_report.log,cannot read .0\.200 [0-9.]+ ns. in .*sed_shank_slow\.arrival)

check-scan-shift-fails: check-inputs
	$(call expect_failure,scan shift bad case,python3 scripts/scan_shift.py --top sed_shank --netlist $(CHECK_INPUTS)/sed_shank.v --break-chain 3 --work $(BAD)/broken_chain,$(BAD)/logs/scan_shift.log,chain 3 is broken|chain 3: the pattern never)

check-event-latency-fails:
	$(call expect_failure,event latency bad case,python3 scripts/event_latency.py --netlist $(SHANK)/synth/sed_shank.v --netlist $(TOP)/synth/sed_top.v --late-shank 2 --work $(BAD)/late_shank,$(BAD)/logs/event_latency.log,shank 2 takes 11 cycles|the shanks differ)
