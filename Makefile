# ----------------------------------------------------------------------------
# Makefile    Synthesis, layout stages, bench and CI of rosella
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := place

# ============================================================================
# Settings
# ============================================================================

# The layout tools can give other results on another thread count, so it
# is fixed here and kept in each layout stamp.
THREADS    := 8

# CLOCK_PLAN=1 builds the clock plan of the specification, section 9.5,
# with its scan enable tree and decap cells, and holds the clock check to
# its targets. Left empty, the flow is release 1.1's.
CLOCK_PLAN ?=
DESIGN_DIR := build/rosella
SDC_FUNC   := constraints/func.sdc
STAMPS     := $(DESIGN_DIR)/stamps
LOGS       := $(DESIGN_DIR)/logs
BENCH_DIR  := build/bench
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref

export DESIGN_DIR THREADS SDC_FUNC CLOCK_PLAN

# Yosys runs abc in TMPDIR, and abc hangs there with a long path or with
# TERM unset.
export TMPDIR := /tmp
export TERM   ?= dumb

# ============================================================================
# Design description
# ============================================================================

# Lists print as words and tables as NAME=VALUE, so that defines read alike
# in either form.
design = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); v = [f"{k}={x}" for k, x in v.items()] if isinstance(v, dict) else v if isinstance(v, list) else [] if v is None else [v]; print(" ".join(map(str, v)))' 2>/dev/null)

RTL_FILES := $(call design,["files"])
ifeq ($(strip $(RTL_FILES)),)
RTL_PACKAGES := rtl/rosella_pkg.sv $(filter-out rtl/rosella_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES    := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
endif
RTL_INCLUDES := $(call design,["inc"])
RTL_DEFINES  := $(call design,.get("defines") or [])

BENCH_TOP       := $(call design,["bench"]["top"])
BENCH_FILES     := $(call design,["bench"]["files"])
BENCH_INCLUDES  := $(call design,["bench"].get("inc") or [])
BENCH_DEFINES   := $(call design,["bench"].get("defines") or [])
BENCH_TIMESCALE := $(call design,["bench"].get("timescale") or "")
BENCH_PERIOD    := $(call design,["clocks"][0]["period_ns"])

MACROS := $(call design,["macros"])
ifeq ($(strip $(MACROS)),)
MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
endif

# Only the scripts that the layout stages run are stage inputs, so that an
# edit to a check script rebuilds no layout.
STAGE_SCRIPTS := scripts/floorplan.py scripts/pins.py scripts/scan_replace.py scripts/read_registers.py scripts/scan_stitch.py
STAGE_INPUTS = flow/settings.tcl $(SDC_FUNC) $(STAGE_SCRIPTS)
STAGE_TOOLS  = openroad -version; echo THREADS=$(THREADS) CLOCK_PLAN=$(CLOCK_PLAN)

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the hash of its inputs changes. The stamp keeps its
# date while the hash holds, because the build folder outlives checkouts and
# file dates say nothing there.
define stamp
@mkdir -p $(@D)
{ sha256sum $(filter-out FORCE,$^); $(1); } > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage fails on its exit code, on any error line, and on a constraint
# whose object is missing, which OpenSTA reports only as a warning. Its run
# time and peak memory go to a .time file beside its log, which takes the
# second argument's name where a script runs more than once.
define openroad
mkdir -p $(LOGS)
/usr/bin/time -f "$(or $(2),$(1)) %e s, peak %M kB" -o $(LOGS)/$(or $(2),$(1)).time openroad -threads $(THREADS) -exit flow/$(1).tcl 2>&1 | tee $(LOGS)/$(or $(2),$(1)).log
if grep -E '^\[ERROR|\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(LOGS)/$(or $(2),$(1)).log; then exit 1; fi
test -s $@
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth
synth: $(DESIGN_DIR)/synth.v

$(STAMPS)/synth: $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,yosys -V; echo $(RTL_INCLUDES) $(RTL_DEFINES) $(MACROS))

$(DESIGN_DIR)/synth.v: $(STAMPS)/synth
	mkdir -p $(LOGS)
	export RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" MACROS="$(MACROS)"
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl || { grep -iE '(error|warning):' $(LOGS)/synth.log | head -40; exit 1; }
	test -s $@

# ============================================================================
# Layout stages
# ============================================================================

.PHONY: floorplan scan pdn global_place detail_place global_route place
floorplan:    $(DESIGN_DIR)/1_floorplan.odb
scan:         $(DESIGN_DIR)/2_scan.odb
pdn:          $(DESIGN_DIR)/3_pdn.odb
global_place: $(DESIGN_DIR)/4_global_place.odb
detail_place: $(DESIGN_DIR)/5_detail_place.odb
global_route: $(DESIGN_DIR)/6_global_route.odb
place:        detail_place global_route

$(STAMPS)/floorplan: $(DESIGN_DIR)/synth.v flow/floorplan.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call openroad,floorplan)

$(STAMPS)/scan: $(DESIGN_DIR)/1_floorplan.odb flow/scan.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/2_scan.odb: $(STAMPS)/scan
	$(call openroad,scan)

$(STAMPS)/pdn: $(DESIGN_DIR)/2_scan.odb flow/pdn.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(call openroad,pdn)

$(STAMPS)/global_place: $(DESIGN_DIR)/3_pdn.odb flow/global_place.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/4_global_place.odb: $(STAMPS)/global_place
	$(call openroad,global_place)

$(STAMPS)/detail_place: $(DESIGN_DIR)/4_global_place.odb flow/detail_place.tcl flow/scan_enable_tree.tcl \
                        flow/scan_enable_report.tcl flow/scan_enable_capture.tcl constraints/capture.sdc \
                        $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

# The scan enable tree is measured on the legal placement in sessions of
# its own, for its slews and for its capture setup, and a tree pin over
# the tree's transition limit fails the stage.
$(DESIGN_DIR)/5_detail_place.odb: $(STAMPS)/detail_place
	$(call openroad,detail_place)
ifeq ($(CLOCK_PLAN),1)
	$(call openroad,scan_enable_report)
	$(call openroad,scan_enable_capture)
endif

# Trial route of the placed design, for congestion only
$(STAMPS)/global_route: $(DESIGN_DIR)/5_detail_place.odb flow/global_route.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/6_global_route.odb: $(STAMPS)/global_route
	$(call openroad,global_route)

# ============================================================================
# Clock tree, routing and hand-off
# ============================================================================

.PHONY: cts route eco final views
cts:   $(DESIGN_DIR)/7_cts.odb
route: $(DESIGN_DIR)/8_route.odb
eco:   $(DESIGN_DIR)/9_eco3_check.rpt
final: $(DESIGN_DIR)/final.gds
views: $(DESIGN_DIR)/views/rosella.lef

$(STAMPS)/cts: $(DESIGN_DIR)/5_detail_place.odb flow/cts.tcl flow/cts_plan.tcl flow/clocks_plan.tcl flow/spread.tcl \
              flow/scan_enable_report.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

ifeq ($(CLOCK_PLAN),1)
$(DESIGN_DIR)/7_cts.odb: $(STAMPS)/cts
	$(call openroad,cts_plan,cts)
	export SCAN_SOURCE=7_cts
	$(call openroad,scan_enable_report,scan_enable_report_cts)
else
$(DESIGN_DIR)/7_cts.odb: $(STAMPS)/cts
	$(call openroad,cts)
endif

$(STAMPS)/route: $(DESIGN_DIR)/7_cts.odb flow/route.tcl flow/routing.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/8_route.odb: $(STAMPS)/route
	$(call openroad,route)

# The ECO repairs what the routed block's extracted parasitics show, in
# three rounds, each on the extraction of the one before. Its last database is
# the one that sign-off judges.
$(STAMPS)/extract: $(DESIGN_DIR)/8_route.odb flow/extract.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/8_route_slow.spef: $(STAMPS)/extract
	export ECO_SOURCE=8_route
	$(call openroad,extract)

$(STAMPS)/eco: $(DESIGN_DIR)/8_route_slow.spef flow/eco.tcl flow/routing.tcl flow/clocks.tcl flow/clocks_plan.tcl flow/spread.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/9_eco.odb: $(STAMPS)/eco
	export ECO_SOURCE=8_route ECO_TARGET=9_eco
	$(call openroad,eco)

$(STAMPS)/extract2: $(DESIGN_DIR)/9_eco.odb flow/extract.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/9_eco_slow.spef: $(STAMPS)/extract2
	export ECO_SOURCE=9_eco
	$(call openroad,extract,extract2)

$(STAMPS)/eco2: $(DESIGN_DIR)/9_eco_slow.spef flow/eco.tcl flow/routing.tcl flow/clocks.tcl flow/clocks_plan.tcl flow/spread.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/9_eco2.odb: $(STAMPS)/eco2
	export ECO_SOURCE=9_eco ECO_TARGET=9_eco2
	$(call openroad,eco,eco2)

$(STAMPS)/extract3: $(DESIGN_DIR)/9_eco2.odb flow/extract.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/9_eco2_slow.spef: $(STAMPS)/extract3
	export ECO_SOURCE=9_eco2
	$(call openroad,extract,extract3)

$(STAMPS)/eco3: $(DESIGN_DIR)/9_eco2_slow.spef flow/eco.tcl flow/routing.tcl flow/clocks.tcl flow/clocks_plan.tcl flow/spread.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/9_eco3.odb: $(STAMPS)/eco3
	export ECO_SOURCE=9_eco2 ECO_TARGET=9_eco3 ECO_LAST=1
	$(call openroad,eco,eco3)

# The last round's own extraction is checked against the slew,
# capacitance and fanout limits in every mode at both corners, and a miss
# stops the build there.
ECO_CHECKS := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(mode)_$(corner)))

$(STAMPS)/extract4: $(DESIGN_DIR)/9_eco3.odb flow/extract.tcl $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS))

$(DESIGN_DIR)/9_eco3_slow.spef: $(STAMPS)/extract4
	export ECO_SOURCE=9_eco3
	$(call openroad,extract,extract4)

$(STAMPS)/eco_check: $(DESIGN_DIR)/9_eco3_slow.spef flow/eco_check.tcl $(sort $(wildcard constraints/*.sdc)) $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS); echo $(ECO_CHECKS))

$(DESIGN_DIR)/9_eco3_check.rpt: $(STAMPS)/eco_check
	mkdir -p $(LOGS)
	status=0
	for check in $(ECO_CHECKS); do
	    log=$(LOGS)/eco_check_$$check.log
	    CHECK_MODE=$${check%_*} CHECK_CORNER=$${check#*_} ECO_SOURCE=9_eco3 \
	        openroad -threads $(THREADS) -exit flow/eco_check.tcl > $$log 2>&1 || status=1
	    if grep -E '^\[ERROR|^ERROR|\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $$log; then status=1; fi
	    grep -q 'limit misses' $$log || { echo "eco_check: $$check gave no verdict ($$log)"; status=1; }
	done
	cat $(DESIGN_DIR)/reports/9_eco3_check/summary_*.rpt > $@.new
	[ $$status -eq 0 ] && mv $@.new $@

# The stage also writes final.odb, final.def and final.v beside the GDS
$(STAMPS)/final: $(DESIGN_DIR)/9_eco3.odb $(DESIGN_DIR)/9_eco3_check.rpt flow/final.tcl flow/stream.py $(STAGE_INPUTS) FORCE
	$(call stamp,$(STAGE_TOOLS); klayout -v)

$(DESIGN_DIR)/final.gds: $(STAMPS)/final
	$(call openroad,final)

# The abstract comes first, each corner's SPEF and Liberty in a session of
# its own next, and the SDC of each mode last, because the port budgets
# are read against the slow corner's parasitics.
VIEWS := abstract slow typ fast func shift capture

$(STAMPS)/views: $(DESIGN_DIR)/final.gds flow/views.tcl $(STAGE_INPUTS) $(sort $(wildcard constraints/*.sdc)) FORCE
	$(call stamp,$(STAGE_TOOLS); echo $(VIEWS))

$(DESIGN_DIR)/views/rosella.lef: $(STAMPS)/views
	mkdir -p $(LOGS)
	for view in $(VIEWS); do
	    VIEW=$$view openroad -threads $(THREADS) -exit flow/views.tcl 2>&1 | tee $(LOGS)/views_$$view.log
	    if grep -E '^\[ERROR|\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(LOGS)/views_$$view.log; then exit 1; fi
	done
	test -s $@

# ============================================================================
# Bench
# ============================================================================

.PHONY: bench
bench: $(BENCH_DIR)/V$(BENCH_TOP)
	status=0
	while read -r arguments; do
	    name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ',')
	    log=$(BENCH_DIR)/$$name.log
	    code=0
	    timeout 300 $(BENCH_DIR)/V$(BENCH_TOP) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || code=$$?
	    # Verilator closes a run with lines of its own that start with a dash.
	    last=$$(grep -v '^- ' $$log | tail -n 1)
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%Error' $$log; then
	        echo "PASS  $$name"
	    else
	        echo "FAIL  $$name  ($$log)"
	        status=1
	    fi
	done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
	exit $$status

# Kit models are read in their functional form, and X starts random as in
# sign-off's own build.
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
                   -DFUNCTIONAL -DUNIT_DELAY= $(if $(BENCH_TIMESCALE),--timescale $(BENCH_TIMESCALE)) \
                   $(addprefix -I,$(RTL_INCLUDES) $(BENCH_INCLUDES)) $(addprefix -D,$(RTL_DEFINES) $(BENCH_DEFINES))

$(BENCH_DIR)/sources: $(RTL_FILES) $(BENCH_FILES) FORCE
	$(call stamp,verilator --version; echo $(VERILATOR_FLAGS))

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_DIR)/sources
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR) \
	    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	    $(RTL_FILES) $(BENCH_FILES)

# ============================================================================
# Scan shift and four-state checks
# ============================================================================

# Chains are read from the newest stitched database unless one is named
# (make scan_check SCAN_DB=...). Neither check rebuilds synthesis or a
# layout stage, so each verdict names the file that it checked.
SCAN_DB   ?= $(firstword $(wildcard $(DESIGN_DIR)/final.odb) $(DESIGN_DIR)/5_detail_place.odb)
CHECK_DIR := build/checks

.PHONY: scan_check xstate_check
scan_check:
	openroad -python -exit scripts/scan_shift_check.py $(SCAN_DB) --work $(CHECK_DIR)/scan

# The final netlist runs with the typical SDF of the final database, since
# the kit's cell models have zero delays and its clock trees then race.
xstate_check:
	status=0
	python3 scripts/xstate_check.py --work $(CHECK_DIR)/xstate_rtl || status=1
	python3 scripts/xstate_check.py --netlist $(DESIGN_DIR)/synth.v --work $(CHECK_DIR)/xstate_synth || status=1
	mkdir -p $(CHECK_DIR)/xstate_final
	DESIGN_DIR=$(DESIGN_DIR) SDF_FILE=$(CHECK_DIR)/xstate_final/final_typ.sdf \
	    openroad -threads $(THREADS) -exit flow/write_sdf.tcl > $(CHECK_DIR)/xstate_final/write_sdf.log 2>&1 || status=1
	python3 scripts/xstate_check.py --netlist $(DESIGN_DIR)/final.v --sdf $(CHECK_DIR)/xstate_final/final_typ.sdf \
	    --def $(DESIGN_DIR)/final.def --work $(CHECK_DIR)/xstate_final || status=1
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# The whole run: every layout stage, the hand-off views, the project's own
# checks and sign-off in every mode and corner. Every part runs after an
# earlier one fails, so that one run lists all misses. Sign-off runs after
# the own checks, alone and at SIGNOFF_JOBS jobs: with the decap cells its
# DRC decks take up to 8.3 GB each and its largest step 13 GB, so beside
# the own checks at twelve jobs it ran out of the machine's 47 GB. The
# machine's free memory is logged every minute while it runs.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_LOG  := build/signoff-run.log
MEMORY_LOG   := build/signoff-memory.log

.PHONY: signoff own_checks
signoff:
	status=0
	$(MAKE) views || status=1
	$(MAKE) own_checks || status=1
	while sleep 60; do echo "$$(date +%H:%M) $$(free -m | awk '/^Mem:/ {print $$3, $$7}')"; done > $(MEMORY_LOG) &
	logger=$$!
	signoff run signoff/rosella.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 || status=1
	kill $$logger
	cat $(SIGNOFF_LOG)
	echo "least available memory (time, MB used, MB available), from $(MEMORY_LOG):"
	sort -k3 -n $(MEMORY_LOG) | head -1
	exit $$status

own_checks:
	status=0
	$(MAKE) scan_check SCAN_DB=$(DESIGN_DIR)/final.odb || status=1
	$(MAKE) xstate_check || status=1
	openroad -python scripts/check_layout.py $(DESIGN_DIR)/final.odb || status=1
	$(MAKE) clock_check || status=1
	$(MAKE) hold_report || status=1
	$(MAKE) probe_check || status=1
	if [ -s $(DESIGN_DIR)/final.odb ] && [ -s $(DESIGN_DIR)/final.v ] && [ -s $(DESIGN_DIR)/views/rosella_typ.spef ]; then
	    $(MAKE) power || status=1
	else
	    echo "POWER FAIL  no final database, netlist or typical SPEF in $(DESIGN_DIR)"; status=1
	fi
	exit $$status

include flow/checks.mk
include flow/power.mk

# ============================================================================
# CI
# ============================================================================

CI_CHECKS := lock,design,bench,coverage,mutants

# Every part runs even after an earlier one fails, so that one landing
# shows all of its faults.
.PHONY: ci
ci:
	status=0
	signoff run signoff/rosella.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff-ci || status=1
	$(MAKE) global_place || status=1
	signoff run signoff/rosella.toml --early $(DESIGN_DIR)/4_global_place.odb -j $(THREADS) || status=1
	openroad -python scripts/check_layout.py $(DESIGN_DIR)/4_global_place.odb || status=1
	exit $$status

# ============================================================================
# Clean
# ============================================================================

.PHONY: clean
clean:
	rm -rf $(DESIGN_DIR) $(BENCH_DIR) build/signoff-ci build/signoff/rosella.early
