# ----------------------------------------------------------------------------
# power.mk    Activity runs, power and IR drop of the final block
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs and outputs
# ============================================================================

POWER_DB      ?= $(DESIGN_DIR)/final.odb
POWER_NETLIST ?= $(DESIGN_DIR)/final.v
POWER_SPEF    ?= $(DESIGN_DIR)/views/rosella_typ.spef
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_DIR     ?= $(DESIGN_DIR)/power
POWER_STAMPS  := $(POWER_DIR)/stamps
POWER_BENCH   := $(POWER_DIR)/bench
POWER_TIMES   := $(POWER_DIR)/times
POWER_RUNS    := workload capacity virus

# The database, netlist and SPEF have no rule here. They are made by the
# final and views stages, and a rule back to those stages would let a
# changed stage input rebuild the layout from a power run.
POWER_INPUTS := $(POWER_DB) $(POWER_NETLIST) $(POWER_SPEF)

# ============================================================================
# Cell models
# ============================================================================

$(POWER_STAMPS)/cells: $(POWER_NETLIST) $(POWER_LIBERTY) scripts/cell_models.py tests/power/power_cells.py FORCE
	$(call stamp,echo $(MACROS))

$(POWER_DIR)/cells.v: $(POWER_STAMPS)/cells
	python3 tests/power/power_cells.py $(POWER_NETLIST) $(POWER_LIBERTY) $@ --macros $(MACROS)

# ============================================================================
# Gate-level bench with activity
# ============================================================================

# The bench flags are the project's own, with a main of this folder that
# writes the SAIF over the bench's measurement window only. Most cells of
# the netlist are named _NNNNNN_, and Verilator traces no name with a
# leading underscore without --trace-underscore. Only the model code is
# optimized, because the trace set-up files run once and take gcc over ten
# minutes each at -O1.
POWER_VERILATOR_FLAGS = $(filter-out --binary,$(VERILATOR_FLAGS)) --cc --exe --build --trace-saif --trace-underscore -MAKEFLAGS OPT_FAST=-O1

POWER_SOURCES = $(POWER_DIR)/cells.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
                $(POWER_NETLIST) $(BENCH_FILES) \
                tests/power/power.vlt tests/power/power_bench.sv tests/power/power_main.cpp

$(POWER_STAMPS)/bench: $(POWER_SOURCES) FORCE
	$(call stamp,verilator --version; echo $(POWER_VERILATOR_FLAGS))

$(POWER_BENCH)/Vpower_bench: $(POWER_STAMPS)/bench
	mkdir -p $(POWER_BENCH) $(POWER_TIMES)
	/usr/bin/time -v -o $(POWER_TIMES)/bench.txt \
	    verilator $(POWER_VERILATOR_FLAGS) --top-module power_bench -Mdir $(POWER_BENCH) \
	    $(abspath $(POWER_SOURCES)) > $(POWER_DIR)/bench_build.log 2>&1 || { tail -n 20 $(POWER_DIR)/bench_build.log; exit 1; }
	test -x $@

# ============================================================================
# Activity by run
# ============================================================================

# Every register starts from a random value, as in sign-off's gate-level runs
$(POWER_RUNS:%=$(POWER_STAMPS)/activity_%): $(POWER_STAMPS)/activity_%: $(POWER_BENCH)/Vpower_bench tests/cases/%.hex FORCE
	$(call stamp,echo +test=$* +period_ns=$(BENCH_PERIOD))

$(POWER_RUNS:%=$(POWER_DIR)/%.saif): $(POWER_DIR)/%.saif: $(POWER_STAMPS)/activity_%
	mkdir -p $(POWER_TIMES)
	log=$(POWER_DIR)/$*.log
	rm -f $@.part
	code=0
	/usr/bin/time -v -o $(POWER_TIMES)/$*.txt \
	    timeout 3600 $(POWER_BENCH)/Vpower_bench +test=$* +period_ns=$(BENCH_PERIOD) +saif=$@.part \
	    +verilator+rand+reset+2 +verilator+seed+1 > $$log 2>&1 || code=$$?
	if [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -qE 'BENCH FAIL|^%Error|POWER FAIL' $$log; then
	    tail -n 20 $$log
	    echo "the $* run failed with code $$code, see $$log"
	    exit 1
	fi
	if [ ! -s $@.part ]; then
	    echo "the $* run wrote no activity"
	    exit 1
	fi

	# read_saif rejects the name of Verilator's port scope ($$rootio), so it
	# is dropped. The database keeps the brackets of escaped instance names
	# escaped (slot_byte\[9\]), and read_saif looks an instance up by its
	# exact name.
	sed -E -e '/^ \(INSTANCE \$$rootio$$/,/^ \)$$/d' -e '/^ *\(INSTANCE /s/([][])/\\\1/g' $@.part > $@
	rm $@.part

# ============================================================================
# Power and IR drop
# ============================================================================

$(POWER_STAMPS)/analysis: $(POWER_INPUTS) $(POWER_RUNS:%=$(POWER_DIR)/%.saif) flow/power.tcl flow/settings.tcl $(SDC_FUNC) signoff/rosella.toml FORCE
	$(call stamp,$(STAGE_TOOLS))

$(POWER_DIR)/analysis.rpt: $(POWER_STAMPS)/analysis
	mkdir -p $(POWER_TIMES)
	export POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR)
	rm -f $@
	/usr/bin/time -v -o $(POWER_TIMES)/analysis.txt \
	    openroad -threads $(THREADS) -exit flow/power.tcl 2>&1 | tee $(POWER_DIR)/analysis.log
	if grep -E '^\[ERROR|\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(POWER_DIR)/analysis.log; then exit 1; fi
	test -s $@

# The maps and the summary both run when one of them fails, so that one
# run shows every miss.
.PHONY: power
power: $(POWER_DIR)/analysis.rpt
	status=0
	python3 scripts/ir_map.py $(POWER_DIR) || status=1
	python3 scripts/power_summary.py $(POWER_DIR) || status=1
	exit $$status
