# Power breakdown at the workload

POWER := $(BUILD)/power
POWER_THREADS := 1
POWER_SETTINGS := flow/power/settings.toml
POWER_SHANK_DB ?= $(SHANK)/final.odb
POWER_TOP_DB ?= $(TOP)/finish.odb
POWER_INPUTS := $(POWER)/inputs
POWER_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
POWER_SRAM_MODEL := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
POWER_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
POWER_BENCH := model/sed_model_pkg.sv tb/sed_tb_pkg.sv tb/sed_tb.sv scripts/power_bench.sv
POWER_LIBS := --liberty $(LIB_TYPICAL) --liberty $(POWER_SRAM_LIB)
POWER_NETLISTS := --netlist $(POWER_INPUTS)/sed_shank.v --netlist $(POWER_INPUTS)/sed_top.v
POWER_CLASSES := frame backlog idle workload
POWER_MAX_UNANNOTATED_PCT := 2.0
POWER_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The timing sessions take one thread, the simulation two
$(POWER)/%: THREADS := $(POWER_THREADS)
power-breakdown power-breakdown-fails: THREADS := $(POWER_THREADS)

.PHONY: power-breakdown power-breakdown-fails

# Netlists and typical parasitics of both levels
$(POWER_INPUTS)/sed_shank_typical.spef: $(POWER_SHANK_DB) scripts/export_level.tcl
	$(call logged,power inputs sed_shank,$(POWER)/logs/export_sed_shank.log,$(call level_export,$(POWER_SHANK_DB),typical,$(POWER_INPUTS),$(LIB_TYPICAL),extract))

$(POWER_INPUTS)/sed_top_typical.spef: $(POWER_TOP_DB) scripts/export_level.tcl
	$(call logged,power inputs sed_top,$(POWER)/logs/export_sed_top.log,$(call level_export,$(POWER_TOP_DB),typical,$(POWER_INPUTS),$(LIB_TYPICAL) $(POWER_SRAM_LIB),extract))

# The export writes the netlists too. Touching them tells make so.
$(POWER_INPUTS)/sed_shank.v: $(POWER_INPUTS)/sed_shank_typical.spef
	@touch $@
$(POWER_INPUTS)/sed_top.v: $(POWER_INPUTS)/sed_top_typical.spef
	@touch $@

# Workload on the netlists, counted by class of cycle
# The dump takes about 1.3 GB and is removed once it is counted. Its header
# stays for the bad case.
$(POWER)/activity/cycles.json: $(POWER_INPUTS)/sed_shank.v $(POWER_INPUTS)/sed_top.v $(POWER_BENCH) \
        $(POWER_SRAM_MODEL) $(POWER_SETTINGS) scripts/power_activity.py scripts/power_design.py scripts/netlist.py
	@rm -f $@
	@mkdir -p $(POWER)/sim
	@{ echo "-v $(POWER_CELL_MODELS)/primitives.v"; echo "-v $(POWER_CELL_MODELS)/sky130_fd_sc_hd.v"; \
	    echo "-v $(POWER_SRAM_MODEL)"; printf '%s\n' model/sed_model_pkg.sv tb/sed_tb_pkg.sv \
	    $(POWER_INPUTS)/sed_shank.v $(POWER_INPUTS)/sed_top.v tb/sed_tb.sv scripts/power_bench.sv; } > $(POWER)/sim/files.f
	$(call logged,power simulation,$(POWER)/sim/workload.log,tools/simulate.sh $(POWER)/sim/files.f power_bench \
	    +test=workload +period_ns=$(POWER_PERIOD_NS) +power_vcd=$(POWER)/sim/workload.vcd)
	@sed '/^\$$enddefinitions/q' $(POWER)/sim/workload.vcd > $(POWER)/sim/header.vcd
	$(call logged,power activity,$(POWER)/logs/activity.log,python3 scripts/power_activity.py \
	    --vcd $(POWER)/sim/workload.vcd --log $(POWER)/sim/workload.log --scope power_bench.sed_tb.dut \
	    $(POWER_NETLISTS) $(POWER_LIBS) --settings $(POWER_SETTINGS) --max-missing $(POWER_MAX_UNANNOTATED_PCT) \
	    --out $(POWER)/activity)
	@grep -h -E '^power activity: [0-9]+ (cycles|changes)|% of the pins' $(POWER)/logs/activity.log | sed 's/^power activity:/[power activity]/'
	@rm -f $(POWER)/sim/workload.vcd

# Power of every cell in each class
$(POWER)/cells/%.tsv: $(POWER)/activity/cycles.json scripts/power_session.tcl scripts/flat_design.tcl \
        scripts/annotation.tcl $(TOP_SDC)
	$(call logged,power $*,$(POWER)/logs/power_$*.log,FLAT_MODE=func FLAT_CORNER=typical FLAT_INPUTS=$(POWER_INPUTS) \
	    FLAT_CLOCKS=propagated SRAM_LIB=$(POWER_SRAM_LIB) POWER_CLASS=$* POWER_ACTIVITY=$(POWER)/activity \
	    POWER_SCOPE=power_bench/sed_tb/dut POWER_OUTPUT=$(POWER)/cells \
	    POWER_MAX_UNANNOTATED=$(POWER_MAX_UNANNOTATED_PCT) \
	    $(PNR) scripts/power_session.tcl)
	@$(LOG_CHECK) pnr $(POWER)/logs/power_$*.log
	@grep -h '^power: ' $(POWER)/logs/power_$*.log | sed 's/^power:/[power]/'

# Tables by unit, kind and class
$(POWER)/breakdown.txt: $(foreach class,$(POWER_CLASSES),$(POWER)/cells/$(class).tsv) scripts/power_breakdown.py \
        scripts/power_design.py $(POWER_SETTINGS) signoff/sed_top.limits.toml
	$(call logged,power breakdown,$(POWER)/logs/breakdown.log,python3 scripts/power_breakdown.py $(POWER_NETLISTS) \
	    $(POWER_LIBS) --settings $(POWER_SETTINGS) --limits signoff/sed_top.limits.toml --activity $(POWER)/activity \
	    --power $(POWER)/cells --source "$(POWER_SHANK_DB) and $(POWER_TOP_DB) at commit $$(git rev-parse --short HEAD)" \
	    --out $(POWER))

power-breakdown: $(POWER)/breakdown.txt
	@cat $<

# The activity reader must fail on a dump with a line it cannot read, the
# power session on activity without one partition, and the tables on a
# partition target that no layout meets
power-breakdown-fails: $(POWER)/activity/cycles.json $(foreach class,$(POWER_CLASSES),$(POWER)/cells/$(class).tsv)
	@mkdir -p $(POWER)/bad
	@cat $(POWER)/sim/header.vcd tests/cases/power_bad_body.vcd > $(POWER)/bad/workload.vcd
	$(call expect_failure,power bad case,python3 scripts/power_activity.py --vcd $(POWER)/bad/workload.vcd \
	    --log $(POWER)/sim/workload.log --scope power_bench.sed_tb.dut $(POWER_NETLISTS) $(POWER_LIBS) \
	    --settings $(POWER_SETTINGS) --max-missing $(POWER_MAX_UNANNOTATED_PCT) --out $(POWER)/bad/activity,$(POWER)/logs/bad_case.log,FAIL: unparsed line .the next line is no value change.)
	@awk '/^\(INSTANCE u_shank1$$/ {skip = 1; next} skip && /^\)$$/ {skip = 0; next} !skip' \
	    $(POWER)/activity/frame.saif > $(POWER)/bad/frame.saif
	$(call expect_failure,power bad case,FLAT_MODE=func FLAT_CORNER=typical FLAT_INPUTS=$(POWER_INPUTS) \
	    FLAT_CLOCKS=propagated SRAM_LIB=$(POWER_SRAM_LIB) POWER_CLASS=frame POWER_ACTIVITY=$(POWER)/bad \
	    POWER_SCOPE=power_bench/sed_tb/dut POWER_OUTPUT=$(POWER)/bad/cells POWER_MAX_UNANNOTATED=$(POWER_MAX_UNANNOTATED_PCT) \
	    $(PNR) scripts/power_session.tcl,$(POWER)/logs/bad_case_session.log,of the pins are unannotated)
	@sed 's/^partition_mw = .*/partition_mw = 0.1/' $(POWER_SETTINGS) > $(POWER)/bad/settings.toml
	$(call expect_failure,power bad case,python3 scripts/power_breakdown.py $(POWER_NETLISTS) $(POWER_LIBS) \
	    --settings $(POWER)/bad/settings.toml --limits signoff/sed_top.limits.toml --activity $(POWER)/activity \
	    --power $(POWER)/cells --out $(POWER)/bad/tables,$(POWER)/logs/bad_case_targets.log,target missed: u_shank0)
