# GARGZDAI-SED build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS := 6
BUILD := build

# Kit
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST := $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_TYPICAL := $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# Cells that no step may use
export KIT_DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
    sky130_fd_sc_hd__lpflow_*
# Flip-flops without a scan twin that the flow swaps in, scan cells and latches
export SYNTH_DONT_USE := sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrb* \
    sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dfsb* sky130_fd_sc_hd__dfxb* \
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
    sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp*

include tools/tools.mk

# Rewrite a checksum stamp only when its inputs change, so that a stage runs
# again on new content and not on new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a step with its log, report its time and show the log's end on failure
define logged
	@mkdir -p $(dir $(2))
	@echo "[$(1)] started"
	@start=$$(date +%s); \
	if $(3) > $(2) 2>&1; then \
	    grep -h '^flow:' $(2) | sed 's/^flow:/[$(1)]/' || true; \
	    echo "[$(1)] done in $$(( $$(date +%s) - start )) s"; \
	    echo "$(1) $$(( $$(date +%s) - start ))" >> $(dir $(2))times.txt; \
	else \
	    tail -n 40 $(2); echo "[$(1)] FAILED, see $(2)"; exit 1; \
	fi
endef

all: sed_shank

# Partition
SHANK := $(BUILD)/sed_shank
SHANK_THREADS := 6

# Hold every partition step to its own thread count, also when a later level
# asks for it, since a layout repeats exactly only at one count
$(SHANK)/%: THREADS := $(SHANK_THREADS)
SHANK_RTL = rtl/lib/sed_clock_gate.sv $(sort $(wildcard rtl/shank/*.sv))
SHANK_SDC := constraints/sed_shank.sdc
SHANK_TCL := flow/shank/settings.tcl \
    $(filter-out flow/common/eco.tcl flow/common/antenna.tcl,$(wildcard flow/common/*.tcl))

.PHONY: sed_shank sed_shank-synth sed_shank-abstract sed_shank-equiv sed_shank-early \
    sed_shank-check check-floorplan-fails equiv-fails flow-checks-fail ci-flow clean-sed_shank \
    sed_shank-finish sed_shank-gds sed_shank-clock-check sed_shank-clock-breakdown check-clock-insertion-fails \
    antenna-check-fails router-check-fails

sed_shank: sed_shank-gds sed_shank-abstract

# Synthesis from the kit's views alone
SHANK_SYNTH_SETTINGS = SYNTH_LIBERTY= SYNTH_LEF=

$(SHANK)/synth.sum: $(SHANK_RTL) $(SHANK_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(SYNTH_VERSION) $(KIT_DONT_USE) $(SYNTH_DONT_USE) $(SHANK_SYNTH_SETTINGS))

$(SHANK)/synth/sed_shank.v: $(SHANK)/synth.sum
	@mkdir -p $(@D)
	@printf '%s\n' $(SHANK_RTL) > $(@D)/files.f
	$(call logged,sed_shank synth,$(SHANK)/logs/synth.log,$(SHANK_SYNTH_SETTINGS) $(SYNTH) sed_shank $(@D)/files.f $(SHANK_SDC) $(@D) $(THREADS))
	@$(LOG_CHECK) synth $(SHANK)/logs/synth.log
	@grep -h -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt | sed 's/^/[sed_shank synth] /'

sed_shank-synth: $(SHANK)/synth/sed_shank.v

# Layout stages, each from the one before
SHANK_JOBS := $(SHANK)/% flow-checks-fail check-floorplan-fails equiv-fails antenna-check-fails \
    router-check-fails
$(SHANK_JOBS): export FLOW_RESULTS = $(SHANK)
$(SHANK_JOBS): export FLOW_SDC = $(SHANK_SDC)
$(SHANK_JOBS): export FLOW_NETLIST = $(SHANK)/synth/sed_shank.v

define shank_stage
$(SHANK)/$(1).sum: $(2) flow/shank/$(1).tcl $(SHANK_TCL) $(SHANK_SDC) FORCE
	$$(call stamp,$(strip $(PNR_VERSION) $(3)))

$(SHANK)/$(1).odb: $(SHANK)/$(1).sum
	$$(call logged,sed_shank $(1),$(SHANK)/logs/$(1).log,$(PNR) flow/shank/$(1).tcl)
	@$(LOG_CHECK) pnr $(SHANK)/logs/$(1).log

.PHONY: sed_shank-$(1)
sed_shank-$(1): $(SHANK)/$(1).odb
endef

$(eval $(call shank_stage,floorplan,$(SHANK)/synth/sed_shank.v))
$(eval $(call shank_stage,scan_swap,$(SHANK)/floorplan.odb))
$(eval $(call shank_stage,pdn,$(SHANK)/scan_swap.odb))
$(eval $(call shank_stage,global_place,$(SHANK)/pdn.odb))
$(eval $(call shank_stage,scan_stitch,$(SHANK)/global_place.odb))
$(eval $(call shank_stage,place,$(SHANK)/scan_stitch.odb))
$(eval $(call shank_stage,cts,$(SHANK)/place.odb))
$(eval $(call shank_stage,route,$(SHANK)/cts.odb))
$(eval $(call shank_stage,eco,$(SHANK)/route.odb))
$(eval $(call shank_stage,antenna,$(SHANK)/eco.odb,$(LAYOUT_CHECK_VERSION)))

# Stages after the tree load both corners
$(SHANK)/cts.sum $(SHANK)/route.sum $(SHANK)/eco.sum $(SHANK)/antenna.sum: flow/shank/corners.tcl

# The ECO stage runs the ECO shared with the top
$(SHANK)/eco.sum: flow/common/eco.tcl

# The antenna repair and the final check run the open tool's antenna check
$(SHANK)/antenna.sum $(SHANK)/finish.sum: flow/common/antenna.tcl scripts/check_antennas.tcl

# Fill, final database and reports
$(SHANK)/finish.sum: $(SHANK)/antenna.odb flow/shank/finish.tcl flow/shank/corners.tcl $(SHANK_TCL) \
        $(SHANK_SDC) FORCE
	$(call stamp,$(PNR_VERSION) $(LAYOUT_CHECK_VERSION))

$(SHANK)/final.odb: $(SHANK)/finish.sum
	$(call logged,sed_shank finish,$(SHANK)/logs/finish.log,$(PNR) flow/shank/finish.tcl)
	@$(LOG_CHECK) pnr $(SHANK)/logs/finish.log

$(SHANK)/final.def: $(SHANK)/final.odb

sed_shank-finish: $(SHANK)/final.odb

# GDS with the kit's cell layouts
PYTHON_EXE ?= python3
KLAYOUT_VERSION = $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>&1)
SHANK_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

$(SHANK)/gds.sum: $(SHANK)/final.def scripts/gds_merge.py $(SHANK_CELL_GDS) FORCE
	$(call stamp,klayout $(KLAYOUT_VERSION))

$(SHANK)/final.gds: $(SHANK)/gds.sum
	$(call logged,sed_shank gds,$(SHANK)/logs/gds.log,$(PYTHON_EXE) scripts/gds_merge.py \
	    --def $(SHANK)/final.def --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --gds $(SHANK_CELL_GDS) --join-pins sed_shank --out $@)

sed_shank-gds: $(SHANK)/final.gds

# Abstract for the top, one corner a session
$(SHANK)/abstract.sum: $(SHANK)/final.odb flow/shank/abstract.tcl $(SHANK_TCL) $(SHANK_SDC) FORCE
	$(call stamp,$(PNR_VERSION))

$(SHANK)/abstract/sed_shank_slow.lib: $(SHANK)/abstract.sum
	$(call logged,sed_shank abstract slow,$(SHANK)/logs/abstract_slow.log,ABSTRACT_CORNER=slow $(PNR) flow/shank/abstract.tcl)
	@$(LOG_CHECK) pnr $(SHANK)/logs/abstract_slow.log

$(SHANK)/abstract/sed_shank_fast.lib: $(SHANK)/abstract.sum
	$(call logged,sed_shank abstract fast,$(SHANK)/logs/abstract_fast.log,ABSTRACT_CORNER=fast $(PNR) flow/shank/abstract.tcl)
	@$(LOG_CHECK) pnr $(SHANK)/logs/abstract_fast.log

$(SHANK)/abstract/sed_shank_typical.lib: $(SHANK)/abstract.sum
	$(call logged,sed_shank abstract typical,$(SHANK)/logs/abstract_typical.log,ABSTRACT_CORNER=typical $(PNR) flow/shank/abstract.tcl)
	@$(LOG_CHECK) pnr $(SHANK)/logs/abstract_typical.log

# The slow session writes the LEF too. Touching it tells make so, and the top's
# copy of the view follows.
$(SHANK)/abstract/sed_shank.lef: $(SHANK)/abstract/sed_shank_slow.lib
	@touch $@

# Each session also writes the mean register arrival of its corner
$(SHANK)/abstract/sed_shank_%.arrival: $(SHANK)/abstract/sed_shank_%.lib
	@test -s $@ || { echo "[sed_shank abstract $*] FAILED: no mean register arrival in $@"; exit 1; }
	@touch $@

sed_shank-abstract: $(SHANK)/abstract/sed_shank_slow.lib $(SHANK)/abstract/sed_shank_fast.lib $(SHANK)/abstract/sed_shank_typical.lib \
    $(SHANK)/abstract/sed_shank.lef $(foreach corner,slow fast typical,$(SHANK)/abstract/sed_shank_$(corner).arrival)

# Equivalence of the placed netlist with the RTL
$(SHANK)/equiv.sum: $(SHANK)/place.odb $(SHANK_RTL) $(EQUIV_SCRIPT) FORCE
	$(call stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(PNR_VERSION))

$(SHANK)/equiv/passed: $(SHANK)/equiv.sum
	@rm -f $@
	@mkdir -p $(@D)
	@printf '%s\n' $(SHANK_RTL) > $(@D)/files.f
	$(call logged,sed_shank equiv,$(SHANK)/logs/equiv.log,$(EQUIV) sed_shank $(@D)/files.f $(SHANK)/place.odb $(@D) $(THREADS))
	@touch $@

sed_shank-equiv: $(SHANK)/equiv/passed

# The equivalence check must fail on a changed gate
equiv-fails: $(SHANK)/place.odb
	$(call logged,equiv bad case,$(SHANK)/logs/equiv_bad_case.log,$(PNR) tests/cases/equiv_bad.tcl)
	@printf '%s\n' $(SHANK_RTL) > $(SHANK)/bad/files.f
	@echo "[equiv bad case] proving the faulty netlist, which must fail"
	@if $(EQUIV) sed_shank $(SHANK)/bad/files.f $(SHANK)/bad/place.odb $(SHANK)/bad/equiv $(THREADS) \
	        > $(SHANK)/logs/equiv_bad.log 2>&1; then status=0; else status=$$?; fi; \
	if [[ $$status == 1 ]]; then echo "[equiv bad case] not equivalent, as it must be"; \
	else tail -n 5 $(SHANK)/logs/equiv_bad.log; echo "[equiv bad case] FAILED: exit $$status, not 1"; exit 1; fi

# Early sign-off of constraints and taps
SIGNOFF := signoff
SHANK_SIGNOFF := signoff/sed_shank.toml
sed_shank-early: $(SHANK)/place.odb
	@if [[ ! -f $(SHANK_SIGNOFF) ]]; then \
	    echo "[sed_shank early] FAILED: $(SHANK_SIGNOFF) is missing, so the early sign-off cannot run"; exit 1; fi
	$(call logged,sed_shank early,$(SHANK)/logs/early.log,$(SIGNOFF) run -j $(THREADS) $(SHANK_SIGNOFF) --early $(SHANK)/place.def)
	@tail -n 1 $(SHANK)/logs/early.log

# Floorplan and scan check
CHECK_SHANK = CHECK_DEF=$(SHANK)/place.def CHECK_NETLIST=$(SHANK)/synth/sed_shank.v

sed_shank-check: $(SHANK)/place.odb
	@echo "[sed_shank check] started"
	@if $(CHECK_SHANK) CHECK_SETTINGS=flow/shank/settings.tcl $(PNR) scripts/check_floorplan.tcl \
	        > $(SHANK)/logs/check_floorplan.log 2>&1; then status=0; else status=1; fi; \
	grep -h -E '^(PASS|FAIL|CHECK)' $(SHANK)/logs/check_floorplan.log | sed 's/^/[sed_shank check] /'; \
	if [[ $$status != 0 ]] || ! grep -q '^CHECK [0-9]* passed, 0 failed' $(SHANK)/logs/check_floorplan.log; then \
	    tail -n 5 $(SHANK)/logs/check_floorplan.log; echo "[sed_shank check] FAILED"; exit 1; fi

# The check must fail on a layout and settings with known faults
check-floorplan-fails: $(SHANK)/place.odb
	@mkdir -p $(SHANK)/bad
	$(call logged,check bad case,$(SHANK)/logs/bad_case.log,CHECK_DEF=$(SHANK)/place.def CHECK_BAD_DEF=$(SHANK)/bad/place.def $(PNR) tests/cases/check_floorplan_bad.tcl)
	@echo "[check bad case] running the check on the faulty layout, which must fail"
	@if CHECK_DEF=$(SHANK)/bad/place.def CHECK_NETLIST=$(SHANK)/synth/sed_shank.v \
	        CHECK_SETTINGS=tests/cases/check_floorplan_bad_settings.tcl $(PNR) scripts/check_floorplan.tcl \
	        > $(SHANK)/logs/check_bad.log 2>&1; then \
	    echo "[check bad case] FAILED: the check passed a faulty layout"; exit 1; fi
	@tests/cases/check_floorplan_bad.sh $(SHANK)/logs/check_bad.log

# The flow's own checks must fail on faulty constraints and a faulty design
flow-checks-fail: $(SHANK)/global_place.odb
	@mkdir -p $(SHANK)/bad
	$(call logged,flow checks bad case,$(SHANK)/logs/flow_checks_bad.log,FLOW_SDC=tests/cases/sed_shank_bad.sdc $(PNR) tests/cases/flow_checks_bad.tcl)
	@grep -h '^expected failure' $(SHANK)/logs/flow_checks_bad.log | cut -c1-120 | sed 's/^/[flow checks bad case] /'
	@if $(LOG_CHECK) pnr $(SHANK)/logs/flow_checks_bad.log > /dev/null; then \
	    echo "[flow checks bad case] FAILED: the log screen passed an unmatched constraint"; exit 1; fi
	@echo "[flow checks bad case] the log screen found the unmatched constraint"

# The antenna check and repair must fail on faulty views, reports and layouts
antenna-check-fails: $(SHANK)/antenna.odb
	@mkdir -p $(SHANK)/bad
	$(call logged,antenna bad case,$(SHANK)/logs/antenna_bad.log,$(PNR) tests/cases/antenna_bad.tcl)
	@grep -h '^expected failure' $(SHANK)/logs/antenna_bad.log | cut -c1-160 | sed 's/^/[antenna bad case] /'
	@grep -h '^antenna bad case: [0-9]* passed' $(SHANK)/logs/antenna_bad.log

# The router's check count must see a short drawn into the final layout
router-check-fails: $(SHANK)/final.odb
	$(call logged,router check bad case,$(SHANK)/logs/router_check_bad.log,$(PNR) tests/cases/router_check_bad.tcl)
	@grep -h '^router check bad case: ' $(SHANK)/logs/router_check_bad.log | sed 's/^router check bad case:/[router check bad case]/'

# Clock insertion check on the final layout
CHECK_CLOCK = CHECK_SETTINGS=flow/shank/settings.tcl CHECK_SDC=$(SHANK_SDC)

sed_shank-clock-check: $(SHANK)/final.odb
	@echo "[sed_shank clock check] started"
	@if CHECK_DEF=$(SHANK)/final.def $(CHECK_CLOCK) $(PNR) scripts/check_clock_insertion.tcl \
	        > $(SHANK)/logs/check_clock.log 2>&1; then status=0; else status=1; fi; \
	grep -h -E '^(PASS|FAIL|INFO|CHECK|  over)' $(SHANK)/logs/check_clock.log | sed 's/^/[sed_shank clock check] /'; \
	if [[ $$status != 0 ]] || ! grep -q '^CHECK [0-9]* passed, 0 failed' $(SHANK)/logs/check_clock.log; then \
	    tail -n 5 $(SHANK)/logs/check_clock.log; echo "[sed_shank clock check] FAILED"; exit 1; fi

# Clock latency split at the state-file gates, a report for the run records
sed_shank-clock-breakdown: $(SHANK)/final.odb
	@if CHECK_DEF=$(SHANK)/final.def $(CHECK_CLOCK) $(PNR) scripts/clock_breakdown.tcl \
	        > $(SHANK)/logs/clock_breakdown.log 2>&1; then \
	    sed -n '/^clock_breakdown: [0-9]/,$$p' $(SHANK)/logs/clock_breakdown.log; \
	else tail -n 5 $(SHANK)/logs/clock_breakdown.log; echo "[sed_shank clock breakdown] FAILED"; exit 1; fi

# The clock check must fail on a tree with a slowed branch
# The fault is made in the unrouted tree, because extraction refuses the open
# nets that a fault in the routed layout would leave.
check-clock-insertion-fails: $(SHANK)/cts.odb
	@mkdir -p $(SHANK)/bad
	$(call logged,clock check bad case,$(SHANK)/logs/clock_bad_case.log,CHECK_DB=$(SHANK)/cts.odb \
	    CHECK_BAD_DEF=$(SHANK)/bad/clock_insertion.def $(PNR) tests/cases/clock_insertion_bad.tcl)
	@echo "[clock check bad case] running the check on the slowed tree, which must fail"
	@if CHECK_DEF=$(SHANK)/bad/clock_insertion.def $(CHECK_CLOCK) $(PNR) scripts/check_clock_insertion.tcl \
	        > $(SHANK)/logs/check_clock_bad.log 2>&1; then \
	    echo "[clock check bad case] FAILED: the check passed a slowed tree"; exit 1; fi
	@tests/cases/clock_insertion_bad.sh $(SHANK)/logs/clock_bad_case.log $(SHANK)/logs/check_clock_bad.log

# Continuous integration
ci-flow: sed_shank-place flow-checks-fail sed_shank-check check-floorplan-fails \
    sed_shank-equiv equiv-fails sed_shank-early sed_shank-gds sed_shank-abstract \
    check-clock-insertion-fails antenna-check-fails router-check-fails
	@echo "[ci-flow] passed"

clean-sed_shank:
	rm -rf $(SHANK)

# Later levels
include flow/top.mk

# Checks across levels
include flow/checks.mk

# Tests
include tests/tests.mk

# Hand-off views
include flow/handoff.mk

# Power at the workload
include flow/power.mk

# Flow against sign-off timing
include flow/correlation.mk
