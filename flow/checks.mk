# ----------------------------------------------------------------------------
# checks.mk    Clock tree and macro probe checks of the block
# ----------------------------------------------------------------------------

# The check reads the final database with the slow corner's SPEF from the
# views stage. Another database can be named, and an empty CLOCK_SPEF takes
# placement parasitics, which suits a clock-tree database before routing:
#
#     make clock_check CLOCK_DB=build/rosella/7_cts.odb CLOCK_SPEF=
#
# Like the scan and four-state checks it rebuilds nothing, so the verdict
# names the files that it read.
CLOCK_DB   ?= $(DESIGN_DIR)/final.odb
CLOCK_SPEF ?= $(DESIGN_DIR)/views/rosella_slow.spef

.PHONY: clock_check
clock_check:
	command -v openroad > /dev/null || { echo "clock_check: openroad is not on PATH"; exit 1; }
	test -s $(CLOCK_DB) || { echo "clock_check: no database $(CLOCK_DB)"; exit 1; }
	if [ -n "$(CLOCK_SPEF)" ] && [ ! -s "$(CLOCK_SPEF)" ]; then
	    echo "clock_check: no SPEF $(CLOCK_SPEF)"
	    exit 1
	fi
	mkdir -p $(CHECK_DIR)
	openroad -python -exit scripts/check_clocks.py $(CLOCK_DB) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) 2>&1 \
	    | tee $(CHECK_DIR)/clock_check.log
	tail -n 1 $(CHECK_DIR)/clock_check.log | grep -q '^CLOCK CHECK PASS'

# ============================================================================
# Hold cells
# ============================================================================

# Hold cells after each stage, and on the final database by cause, read at
# the fast corner on the last round's extraction
HOLD_STAGES = 7_cts 8_1_repaired 8_route 9_eco 9_eco2 9_eco3 final

.PHONY: hold_report
hold_report:
	for stage in $(HOLD_STAGES); do
	    test -s $(DESIGN_DIR)/$$stage.odb || { echo "hold_report: no database $$stage.odb"; exit 1; }
	done
	mkdir -p $(CHECK_DIR)
	openroad -python -exit scripts/hold_cells.py --threads $(THREADS) \
	    --spef $(DESIGN_DIR)/9_eco3_fast.spef --report $(CHECK_DIR)/hold_cells.rpt \
	    $(foreach stage,$(HOLD_STAGES),$(DESIGN_DIR)/$(stage).odb)

# ============================================================================
# Probe check
# ============================================================================

# The flag-write latency and a stuck bank bit under BIST can only be seen
# inside the kit macros, which sign-off's bench may not reach, so the
# bench is built again here with probes bound into the macro models. It
# runs on the RTL and on the named netlists.
PROBE_DIR      := $(CHECK_DIR)/probes
PROBE_NETLISTS ?= $(DESIGN_DIR)/synth.v $(DESIGN_DIR)/final.v
PROBE_RUNS     := +test=workload|+test=interleave|+test=mbist +fault=6
PROBE_LIBERTY  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PROBE_SRAMS     = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

.PHONY: probe_check
probe_check:
	status=0
	for design in rtl $(PROBE_NETLISTS); do
	    name=$$(basename $$design .v)
	    work=$(PROBE_DIR)/$$name
	    mkdir -p $$work

	    # The kit's cell models clock their flip-flops through nets that only
	    # specify blocks drive, which Verilator ignores, so a netlist runs
	    # on models written from the Liberty functions.
	    if [ "$$design" = rtl ]; then
	        sources="$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(RTL_FILES)"
	    elif [ ! -s "$$design" ]; then
	        echo "FAIL  $$name  (no netlist $$design)"; status=1; continue
	    elif ! python3 tests/power/power_cells.py $$design $(PROBE_LIBERTY) $$work/cells.v --macros $(MACROS) > $$work/cells.log 2>&1; then
	        echo "FAIL  $$name  (cell models, $$work/cells.log)"; status=1; continue
	    else
	        sources="$$work/cells.v $$design"
	    fi
	    if ! verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $$work $(PROBE_SRAMS) \
	        $$sources $(BENCH_FILES) tb/rosella_probes.sv > $$work/build.log 2>&1; then
	        echo "FAIL  $$name  (build, $$work/build.log)"; status=1; continue
	    fi
	    while IFS= read -r arguments; do
	        log=$$work/$$(echo "$$arguments" | tr -d '+' | tr ' =' ',-').log
	        code=0
	        timeout 1800 $$work/V$(BENCH_TOP) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || code=$$?
	        last=$$(grep -v '^- ' $$log | tail -n 1)
	        if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%Error|not checked' $$log; then
	            echo "PASS  $$name  $$arguments  $$(grep -hE 'flag writes|names bank' $$log | tr '\n' ' ')"
	        else
	            echo "FAIL  $$name  $$arguments  ($$log)"; status=1
	        fi
	    done < <(echo "$(PROBE_RUNS)" | tr '|' '\n')
	done
	exit $$status
