# ============================================================================
# Makefile  Implementation flow of the job-ring descriptor processor
# ============================================================================

THREADS    ?= 8
BUILD      := build/jrp
SCRATCH    := build/flow_scratch
LOGS       := $(BUILD)/logs
PYTHON     ?= python3
PYTHON_EXE ?= python3
STAMP      := $(PYTHON) scripts/stamp.py
OPENROAD   := openroad -no_splash -threads $(THREADS) -exit
YOSYS      := yosys

export BUILD_DIR := $(BUILD)

RTL        := $(wildcard rtl/*.sv)
CONSTRAINT := $(wildcard constraints/*.sdc)
APPROVED   := $(BUILD)/approved/dont_use.txt
KIT_VIEWS  := $(BUILD)/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
COMMON     := flow/load.tcl flow/settings.tcl $(CONSTRAINT) $(APPROVED) $(KIT_VIEWS)

.PHONY: all approved synth floorplan scan pdn global_place stitch place cts global_route route eco \
        finish gds views signoff check-approved check-floorplan check-cases early ci ci-flow image clock-image check-mutant-proofs check-views commit-views accept-top check-accept-cases clean FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the digest of its inputs changes, not their dates
.SECONDEXPANSION:
$(BUILD)/stamps/%.stamp: $$(STAMP_INPUTS_$$*) FORCE
	@$(STAMP) $@ $(STAMP_INPUTS_$*)

STAMP_INPUTS_approved     := scripts/approved_cells.py
STAMP_INPUTS_kit          := scripts/macro_liberty.py
STAMP_INPUTS_synth        := flow/synth.tcl flow/abc.script design.json $(RTL) $(APPROVED)
STAMP_INPUTS_floorplan    := flow/floorplan.tcl flow/pin_order.txt $(COMMON) $(BUILD)/synth.v
STAMP_INPUTS_scan         := flow/scan.tcl $(COMMON) $(BUILD)/floorplan.odb
STAMP_INPUTS_pdn          := flow/pdn.tcl $(COMMON) $(BUILD)/scan.odb
STAMP_INPUTS_global_place := flow/global_place.tcl $(COMMON) $(BUILD)/pdn.odb
STAMP_INPUTS_stitch       := flow/stitch.tcl $(COMMON) $(BUILD)/global_place.odb
STAMP_INPUTS_place        := flow/place.tcl $(COMMON) $(BUILD)/stitch.odb
STAMP_INPUTS_cts          := flow/cts.tcl $(COMMON) $(BUILD)/placed.odb
STAMP_INPUTS_global_route := flow/global_route.tcl $(COMMON) $(BUILD)/cts.odb
STAMP_INPUTS_route        := flow/route.tcl flow/antenna.tcl $(COMMON) $(BUILD)/global_route.odb
STAMP_INPUTS_eco          := flow/eco.tcl flow/eco_timing.tcl flow/eco_capacitance.tcl flow/extract.tcl flow/antenna.tcl $(COMMON) $(BUILD)/routed.odb
STAMP_INPUTS_finish       := flow/finish.tcl $(COMMON) $(BUILD)/eco.odb
STAMP_INPUTS_gds          := scripts/stream_gds.py $(BUILD)/final.def

STAMP_INPUTS_views        := flow/views.tcl flow/pin_order.txt $(BUILD)/final.odb
STAMP_INPUTS_views_slow   := flow/corner_views.tcl scripts/liberty_view.py $(COMMON) $(BUILD)/final.odb
STAMP_INPUTS_views_typ    := flow/corner_views.tcl scripts/liberty_view.py $(COMMON) $(BUILD)/final.odb
STAMP_INPUTS_views_fast   := flow/corner_views.tcl scripts/liberty_view.py $(COMMON) $(BUILD)/final.odb

# ----------------------------------------------------------------------------
# Approved cells and run-time views
# ----------------------------------------------------------------------------

approved: $(APPROVED)

$(APPROVED): $(BUILD)/stamps/approved.stamp
	$(PYTHON) scripts/approved_cells.py --out $(BUILD)/approved

$(KIT_VIEWS): $(BUILD)/stamps/kit.stamp
	$(PYTHON) scripts/macro_liberty.py --out $(BUILD)/kit

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/stamps/synth.stamp
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; false)
	@cat $(BUILD)/reports/synth_cells.txt

floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/routed.odb

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.stamp
$(BUILD)/scan.odb: $(BUILD)/stamps/scan.stamp
$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn.stamp
$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place.stamp
$(BUILD)/stitch.odb: $(BUILD)/stamps/stitch.stamp
$(BUILD)/cts.odb: $(BUILD)/stamps/cts.stamp
$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route.stamp

$(BUILD)/floorplan.odb $(BUILD)/scan.odb $(BUILD)/pdn.odb $(BUILD)/global_place.odb $(BUILD)/stitch.odb \
$(BUILD)/cts.odb $(BUILD)/global_route.odb:
	@mkdir -p $(LOGS) $(BUILD)/reports
	@date +%s > $(LOGS)/$(basename $(notdir $@)).start
	$(OPENROAD) -log $(LOGS)/$(basename $(notdir $@)).log flow/$(basename $(notdir $@)).tcl \
	  > $(LOGS)/$(basename $(notdir $@)).out 2>&1 || (tail -20 $(LOGS)/$(basename $(notdir $@)).out; false)
	@echo "$(basename $(notdir $@)): $$(( $$(date +%s) - $$(cat $(LOGS)/$(basename $(notdir $@)).start) )) s"

$(BUILD)/placed.odb: $(BUILD)/stamps/place.stamp
	@mkdir -p $(LOGS) $(BUILD)/reports
	@rm -f $(BUILD)/reports/timing_summary.txt
	@date +%s > $(LOGS)/place.start
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl > $(LOGS)/place.out 2>&1 \
	  || (tail -20 $(LOGS)/place.out; false)
	@echo "place: $$(( $$(date +%s) - $$(cat $(LOGS)/place.start) )) s"
	@cat $(BUILD)/reports/timing_summary.txt

$(BUILD)/routed.odb: $(BUILD)/stamps/route.stamp
	@mkdir -p $(LOGS) $(BUILD)/reports
	@date +%s > $(LOGS)/route.start
	$(OPENROAD) -log $(LOGS)/route.log flow/route.tcl > $(LOGS)/route.out 2>&1 \
	  || (tail -20 $(LOGS)/route.out; false)
	@echo "route: $$(( $$(date +%s) - $$(cat $(LOGS)/route.start) )) s"

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# The final database is written from eco.odb. The stage runs in two passes,
# routed.odb to eco_first.odb and that to eco.odb (flow/eco.tcl says why),
# and a pass that keeps nothing writes its input as its output (its log says
# why).

eco: $(BUILD)/eco.odb

$(BUILD)/eco.odb: $(BUILD)/stamps/eco.stamp
	@mkdir -p $(LOGS) $(BUILD)/reports
	@date +%s > $(LOGS)/eco.start
	ECO_INPUT=routed ECO_OUTPUT=eco_first ECO_NAME=eco $(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl \
	  > $(LOGS)/eco.out 2>&1 || (tail -20 $(LOGS)/eco.out; false)
	@grep -h "FLW-0\(097\|098\|104\)" $(LOGS)/eco.log
	ECO_INPUT=eco_first ECO_OUTPUT=eco ECO_NAME=eco_second $(OPENROAD) -log $(LOGS)/eco_second.log flow/eco.tcl \
	  > $(LOGS)/eco_second.out 2>&1 || (tail -20 $(LOGS)/eco_second.out; false)
	@grep -h "FLW-0\(097\|098\|104\)" $(LOGS)/eco_second.log
	@echo "eco: $$(( $$(date +%s) - $$(cat $(LOGS)/eco.start) )) s"

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/final.odb: $(BUILD)/stamps/finish.stamp
	@mkdir -p $(LOGS) $(BUILD)/reports
	@date +%s > $(LOGS)/final.start
	$(OPENROAD) -log $(LOGS)/final.log flow/finish.tcl > $(LOGS)/final.out 2>&1 \
	  || (tail -20 $(LOGS)/final.out; false)
	@echo "finish: $$(( $$(date +%s) - $$(cat $(LOGS)/final.start) )) s"

$(BUILD)/final.v $(BUILD)/final.def: $(BUILD)/final.odb ;

# A GDS that fails its checks is removed, so that make never takes it as built
$(BUILD)/final.gds: $(BUILD)/stamps/gds.stamp
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/final.def $@ > $(LOGS)/gds.log 2>&1 \
	  || (rm -f $@; tail -20 $(LOGS)/gds.log; false)
	@tail -3 $(LOGS)/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_BUILD := $(BUILD)
VIEWS      := $(VIEW_BUILD)/views
CORNERS    := slow typ fast
MODES   := jrp_func jrp_shift jrp_interfaces

views: $(VIEWS)/jrp.lef $(VIEWS)/jrp.gds $(CORNERS:%=$(VIEWS)/jrp_%.lib) \
       $(VIEWS)/jrp_slow_ports.txt $(VIEWS)/jrp_fast_ports.txt $(MODES:%=$(VIEWS)/%.sdc)

.SECONDARY: $(CORNERS:%=$(VIEW_BUILD)/stamps/views_%.stamp)

$(VIEWS)/jrp.lef: $(VIEW_BUILD)/stamps/views.stamp
	@mkdir -p $(VIEW_BUILD)/logs
	BUILD_DIR=$(VIEW_BUILD) $(OPENROAD) -log $(VIEW_BUILD)/logs/views.log flow/views.tcl > $(VIEW_BUILD)/logs/views.out 2>&1 \
	  || (tail -20 $(VIEW_BUILD)/logs/views.out; false)

$(VIEWS)/jrp.v $(VIEWS)/jrp_pg.v $(VIEWS)/pin_order.txt: $(VIEWS)/jrp.lef ;

$(VIEWS)/jrp.gds: $(VIEW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Port slack of the block beside each Liberty view
$(VIEWS)/jrp_%_ports.txt: $(VIEWS)/jrp_%.lib scripts/accept_top_reference.tcl scripts/scan_enable.tcl
	BUILD_DIR=$(VIEW_BUILD) VIEW_CORNER=$* REFERENCE_OUT=$@ $(OPENROAD) -log $(VIEW_BUILD)/logs/ports_$*.log \
	  scripts/accept_top_reference.tcl > $(VIEW_BUILD)/logs/ports_$*.out 2>&1 \
	  || (tail -20 $(VIEW_BUILD)/logs/ports_$*.out; false)

check-views: views
	$(PYTHON) scripts/check_views.py $(VIEWS)

# The committed views are generated files: make views, then this
commit-views: views
	cp $(VIEWS)/jrp.lef $(VIEWS)/jrp_slow.lib $(VIEWS)/jrp_fast.lib $(VIEWS)/jrp_slow_ports.txt \
	  $(VIEWS)/jrp_fast_ports.txt views/

# ----------------------------------------------------------------------------
# Top-level acceptance of the committed views, in CI
# ----------------------------------------------------------------------------

accept-top:
	$(PYTHON) scripts/accept_top.py --views views --out build/accept_top --threads $(THREADS)

# The acceptance must fail on each bad abstract, for the planted reason
check-accept-cases:
	@mkdir -p $(SCRATCH)
	tclsh tests/cases/misplaced_pin_lef.tcl views/jrp.lef $(SCRATCH)/misplaced_pin.lef
	@! $(PYTHON) scripts/accept_top.py --lef $(SCRATCH)/misplaced_pin.lef --out $(SCRATCH)/misplaced_pin \
	  --threads $(THREADS) > $(SCRATCH)/misplaced_pin.txt 2>&1
	@grep "FAIL pin s_desc_tvalid is on the east edge, the pin order puts it on the west edge" $(SCRATCH)/misplaced_pin.txt
	tclsh tests/cases/covered_pin_lef.tcl views/jrp.lef $(SCRATCH)/covered_pin.lef
	@! $(PYTHON) scripts/accept_top.py --lef $(SCRATCH)/covered_pin.lef --out $(SCRATCH)/covered_pin \
	  --threads $(THREADS) > $(SCRATCH)/covered_pin.txt 2>&1
	@grep "FAIL pin dsp_valid is covered by an obstruction on Metal3" $(SCRATCH)/covered_pin.txt
	@! $(PYTHON) scripts/accept_top.py --straps tests/cases/wide_straps.tcl --out $(SCRATCH)/wide_straps \
	  --threads $(THREADS) > $(SCRATCH)/wide_straps.txt 2>&1
	@grep "FAIL TopMetal2 straps at y 277.20 and 428.40 are 3.20 um apart, TM2.bR needs 5.00" $(SCRATCH)/wide_straps.txt
	tclsh tests/cases/nominal_output_arcs.tcl views $(SCRATCH)/nominal_output_arcs
	@! $(PYTHON) scripts/accept_top.py --views $(SCRATCH)/nominal_output_arcs --out $(SCRATCH)/nominal_output_arcs_top \
	  --threads $(THREADS) > $(SCRATCH)/nominal_output_arcs.txt 2>&1
	@grep "FAIL setup at slow: dsp_valid slack" $(SCRATCH)/nominal_output_arcs_top/failures.txt
	@echo "check-accept-cases: the acceptance failed on both bad abstracts, close straps and nominal clock-to-output, as it must"

# Liberty and SPEF of one corner, in an OpenROAD session of its own
$(VIEWS)/jrp_%.lib: $(VIEW_BUILD)/stamps/views_%.stamp
	@mkdir -p $(VIEW_BUILD)/logs $(VIEW_BUILD)/reports
	@date +%s > $(VIEW_BUILD)/logs/views_$*.start
	BUILD_DIR=$(VIEW_BUILD) VIEW_CORNER=$* $(OPENROAD) -log $(VIEW_BUILD)/logs/views_$*.log flow/corner_views.tcl \
	  > $(VIEW_BUILD)/logs/views_$*.out 2>&1 || (tail -20 $(VIEW_BUILD)/logs/views_$*.out; false)
	@echo "views $*: $$(( $$(date +%s) - $$(cat $(VIEW_BUILD)/logs/views_$*.start) )) s"
	@cat $(VIEW_BUILD)/reports/views_$*.txt

$(VIEWS)/jrp_%.spef: $(VIEWS)/jrp_%.lib ;

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-approved: $(BUILD)/synth.v $(BUILD)/stitch.odb
	$(PYTHON) scripts/check_approved.py --dont-use $(APPROVED) $(BUILD)/synth.v $(BUILD)/stitch.odb \
	  $(wildcard $(BUILD)/placed.odb $(BUILD)/final.v $(BUILD)/final.odb)

check-floorplan: $(BUILD)/floorplan.odb $(BUILD)/stitch.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.odb --placed $(BUILD)/stitch.odb \
	  > $(BUILD)/reports/check_floorplan.txt 2>&1 || (grep FAIL $(BUILD)/reports/check_floorplan.txt; false)
	@tail -1 $(BUILD)/reports/check_floorplan.txt

# Each check must fail on its committed bad case, for the planted reason
check-cases: $(APPROVED) $(BUILD)/floorplan.odb $(BUILD)/stitch.odb
	@mkdir -p $(SCRATCH)
	@! $(PYTHON) scripts/check_approved.py --dont-use $(APPROVED) tests/cases/withdrawn_cell.v \
	  > $(SCRATCH)/withdrawn_cell.txt 2>&1
	@grep "FAIL tests/cases/withdrawn_cell.v: 1 withdrawn of 3 cells: sg13g2_a21oi_1" $(SCRATCH)/withdrawn_cell.txt
	$(OPENROAD) tests/cases/broken_floorplan.tcl > $(SCRATCH)/broken_floorplan.log 2>&1
	@! $(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.odb \
	  --placed $(SCRATCH)/broken_floorplan.odb > $(SCRATCH)/broken_floorplan.txt 2>&1
	@grep "FAIL pair u_desc_cache.* orientation" $(SCRATCH)/broken_floorplan.txt
	@grep "FAIL pin sides .*s_desc_tvalid on east" $(SCRATCH)/broken_floorplan.txt
	@grep "FAIL .*chain 3 does not reach scan_out\[3\]" $(SCRATCH)/broken_floorplan.txt
	@echo "check-cases: both checks failed on their bad cases, as they must"

early: $(BUILD)/stitch.odb
	signoff run signoff/jrp.toml --early $(BUILD)/stitch.odb

CI_ONLY := lock,design,bench,coverage,mutants

ci:
	@mkdir -p build/signoff
	signoff run signoff/jrp.toml --only $(CI_ONLY) --out build/signoff/ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory accept-top check-accept-cases
	$(MAKE) --no-print-directory check-reset-random check-reset-random-cases
	$(MAKE) --no-print-directory check-directed check-directed-cases
	$(MAKE) --no-print-directory check-jump-pairs-cases check-jump-pairs-vectors
	$(MAKE) --no-print-directory check-vectors check-vectors-cases check-credit-proof
	$(MAKE) --no-print-directory check-power-equivalence

# Synthesis through global placement with its health checks, then the
# sign-off tool's early constraint checks
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory stitch && \
	$(MAKE) --no-print-directory check-approved check-floorplan check-cases && \
	$(MAKE) --no-print-directory early; \
	status=$$?; echo "ci-flow: $$(( $$(date +%s) - $$start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

include model/model.mk
include scripts/checks.mk
include scripts/power_probe.mk
include scripts/power_equivalence.mk
include scripts/strict_antenna.mk

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

image: $(BUILD)/placed.odb
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/placed.odb doc/layout.png --width 900

# The clock distribution as flight lines from each driver to its loads
clock-image: $(BUILD)/final.odb
	$(PYTHON_EXE) scripts/clock_image.py $(BUILD)/final.odb doc/clock_tree.png --width 1200

clean:
	rm -rf $(BUILD) $(SCRATCH)

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

DFT         := build/dft
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS  := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v
IVERILOG    := iverilog -g2012 -DFUNCTIONAL

.PHONY: check-scan check-four-state check-scan-final check-four-state-final check-simulation-cases

$(BUILD)/placed.v: $(BUILD)/placed.odb ;

# Scan shift of netlist $(1), results in folder $(2)
scan_shift = mkdir -p $(2) && rm -f $(2)/result.txt && \
  $(PYTHON) scripts/scan_shift.py --netlist $(1) --chains $(BUILD)/reports/scan_chains.txt --out $(2) \
    > $(2)/result.txt 2>&1; status=$$?; cat $(2)/result.txt; exit $$status

# Four-state reset simulation of netlist $(1), results in folder $(2). The
# simulator ends normally after failed checks, so the summary line decides.
four_state = mkdir -p $(2) && rm -f $(2)/result.txt && \
  $(IVERILOG) -o $(2)/four_state.vvp -s four_state_tb tests/four_state_tb.sv $(1) $(SIM_MODELS) \
    > $(2)/compile.log 2>&1 || (tail -5 $(2)/compile.log; false) && \
  timeout 600 vvp -n $(2)/four_state.vvp > $(2)/result.txt 2>&1; status=$$?; \
  cat $(2)/result.txt; test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed$$" $(2)/result.txt

check-scan: $(BUILD)/placed.v
	@$(call scan_shift,$(BUILD)/placed.v,$(DFT)/scan)

check-four-state: $(BUILD)/placed.v
	@$(call four_state,$(BUILD)/placed.v,$(DFT)/four_state)

check-scan-final: $(BUILD)/final.v
	@$(call scan_shift,$(BUILD)/final.v,$(DFT)/final_scan)

check-four-state-final: $(BUILD)/final.v
	@$(call four_state,$(BUILD)/final.v,$(DFT)/final_four_state)

# Each simulation check must fail on its committed bad case, for the planted reason
check-simulation-cases: $(BUILD)/placed.v
	@mkdir -p $(DFT)
	$(OPENROAD) tests/cases/skipped_scan_link.tcl > $(DFT)/skipped_scan_link.log 2>&1
	@! ($(call scan_shift,$(DFT)/skipped_scan_link.v,$(DFT)/skipped_scan_link)) > /dev/null
	@grep -E "FAIL chain 3 .* measured [0-9]+ " $(DFT)/skipped_scan_link/result.txt
	@grep "^8 passed, 1 failed$$" $(DFT)/skipped_scan_link/result.txt
	$(OPENROAD) tests/cases/unreset_control_flop.tcl > $(DFT)/unreset_control_flop.log 2>&1
	@! ($(call four_state,$(DFT)/unreset_control_flop.v,$(DFT)/unreset_control_flop)) > /dev/null
	@grep "FAIL run 0 step 0  core reset .*m_axi_arvalid=X" $(DFT)/unreset_control_flop/result.txt
	@echo "check-simulation-cases: both simulation checks failed on their bad cases, as they must"

# ----------------------------------------------------------------------------
# Resets from a random start state
# ----------------------------------------------------------------------------

RANDOM_RESET    := build/reset_random
RANDOM_TESTS    := random_core random_cfg random_both
RANDOM_SEEDS    := 1 2 3 4 5 6 7 8
BENCH_SOURCES   := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
                     print(' '.join(d['files'] + d['bench']['files']))")
RTL_SIM_MODELS  := tests/sim_cells.sv $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                   --x-initial unique --x-assign unique --top-module jrp_tb -j $(THREADS)

.PHONY: check-reset-random check-reset-random-cases

# The testbench on sources $(1), results in folder $(2), each of tests $(3)
# with each of seeds $(4), and plusargs $(5) if given. Every flop, latch and memory starts from the run's
# seed. A run passes on BENCH PASS with no error line.
bench_runs = mkdir -p $(2) && rm -f $(2)/result.txt && \
  { $(VERILATOR_BENCH) --Mdir $(2)/obj -o bench $(RTL_SIM_MODELS) $(1) > $(2)/build.log 2>&1 \
    || { tail -20 $(2)/build.log; exit 1; }; } && \
  passed=0; failed=0; \
  for test in $(3); do \
    for seed in $(4); do \
      log=$(2)/$$test.seed$$seed.log; \
      timeout 120 $(2)/obj/bench +test=$$test +seed=$$seed $(5) +verilator+rand+reset+2 \
        +verilator+seed+$$seed > $$log 2>&1; status=$$?; \
      if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log \
         && ! grep -q "^ERROR\|^BENCH FAIL\|^%Error" $$log; then \
        passed=$$((passed + 1)); echo "PASS $$test seed $$seed" >> $(2)/result.txt; \
      else \
        failed=$$((failed + 1)); \
        echo "FAIL $$test seed $$seed: $$(grep -m 1 "^ERROR\|^%Error" $$log || echo "exit $$status")" \
          >> $(2)/result.txt; \
      fi; \
    done; \
  done; \
  echo "$$passed passed, $$failed failed" >> $(2)/result.txt; \
  cat $(2)/result.txt; test $$failed -eq 0

# Each random run applies one reset scenario at the minimum length
reset_random = $(call bench_runs,$(1),$(2),$(RANDOM_TESTS),$(RANDOM_SEEDS))

check-reset-random:
	@$(call reset_random,$(BENCH_SOURCES),$(RANDOM_RESET)/rtl)

# The check must fail when a reset is lost. In a copy of the completion
# tracker the window entries keep their busy bits through the core reset, so
# records retire that no job made, or stray words complete entries.
check-reset-random-cases:
	@mkdir -p $(RANDOM_RESET)/lost_busy_reset
	sed "/if (!rst_n) begin/{n;s/entry_busy\[e\] <= 1'b0;/entry_busy[e] <= entry_busy[e];/}" \
	  rtl/jrp_cpl_tracker.sv > $(RANDOM_RESET)/lost_busy_reset/jrp_cpl_tracker.sv
	@test $$(diff rtl/jrp_cpl_tracker.sv $(RANDOM_RESET)/lost_busy_reset/jrp_cpl_tracker.sv | grep -c "^>") -eq 1
	@! ($(call reset_random,$(filter-out rtl/jrp_cpl_tracker.sv,$(BENCH_SOURCES)) \
	  $(RANDOM_RESET)/lost_busy_reset/jrp_cpl_tracker.sv,$(RANDOM_RESET)/lost_busy_reset)) > /dev/null
	@grep -m 3 -E "^FAIL random_.*(unexpected completion beat|counter 0x06c read)" \
	  $(RANDOM_RESET)/lost_busy_reset/result.txt
	@echo "check-reset-random-cases: the check failed on the lost reset, as it must"

# ----------------------------------------------------------------------------
# Directed edge cases
# ----------------------------------------------------------------------------

# The sign-off's bench takes at most 12 runs, so the second errors seed and
# the other directed cases of the same testbench run here, on the RTL.
DIRECTED       := build/directed
DIRECTED_TESTS := errors enable_held reset_window credit_wrap

.PHONY: check-directed check-directed-cases

check-directed:
	@$(call bench_runs,$(BENCH_SOURCES),$(DIRECTED)/rtl,$(DIRECTED_TESTS),1 3)

# The credit cases must fail on release 1.1's wrapping counter, which a
# one-line edit of the dispatch unit restores
check-directed-cases:
	@mkdir -p $(DIRECTED)/wrapping_credit
	sed "s/assign pulse = credit_pulse_q\[e\] \&\& !(full \&\& !taken);/assign pulse = credit_pulse_q[e];/" \
	  rtl/jrp_dispatch.sv > $(DIRECTED)/wrapping_credit/jrp_dispatch.sv
	@test $$(diff rtl/jrp_dispatch.sv $(DIRECTED)/wrapping_credit/jrp_dispatch.sv | grep -c "^>") -eq 1
	@! ($(call bench_runs,$(filter-out rtl/jrp_dispatch.sv,$(BENCH_SOURCES)) \
	  $(DIRECTED)/wrapping_credit/jrp_dispatch.sv,$(DIRECTED)/wrapping_credit,credits,1)) > /dev/null
	@grep -E "^FAIL credits seed 1: .*its counter is not at 15" $(DIRECTED)/wrapping_credit/result.txt
	@echo "check-directed-cases: the credit cases failed on the wrapping counter, as they must"

# ----------------------------------------------------------------------------
# Rate of command lists with JUMPs
# ----------------------------------------------------------------------------

# The case is outside the default vector set, so its vectors are generated
# into a folder of their own and the testbench reads them with +cases=
JUMP_PAIRS       := build/jump_pairs
JUMP_PAIRS_CASES := tests/jump_pairs
JUMP_PAIRS_LIMIT := 4.0

.PHONY: check-jump-pairs check-jump-pairs-cases check-jump-pairs-vectors

# The testbench on sources $(1), results in folder $(2). The bench prints the
# cycles per job of each measured segment without judging it, so every
# figure is judged here and a measured segment without one fails. Word 36 of
# a segment's 48-word header is its figure code, 1 for cycles per job, and
# the first header follows 48 words of file header.
jump_pair_rates = { $(call bench_runs,$(1),$(2),jump_pairs,1,+cases=$(JUMP_PAIRS_CASES)); }; \
  bench=$$?; \
  awk -v limit=$(JUMP_PAIRS_LIMIT) -v bench=$$bench ' \
    FNR == 1 { file++ } \
    file == 1 && !/^\/\// { \
      if (word >= 48 && word % 48 == 36 && $$1 == "00000001") segment[++measured] = int(word / 48) - 1; \
      word++ } \
    file == 2 && /^FIGURE cycles_per_job / { \
      figure++; \
      verdict = $$3 + 0 > limit + 0 ? "FAIL" : "PASS"; \
      if (verdict == "FAIL") failed++; \
      printf "%s segment %d: %s cycles per job%s\n", verdict, segment[figure], $$3, \
        verdict == "FAIL" ? ", over " limit : "" } \
    END { \
      if (measured == 0) { print "FAIL no measured segment in the vectors"; failed++ } \
      if (figure != measured) { printf "FAIL %d measured segments, %d figures\n", measured, figure; failed++ } \
      if (bench != 0) failed++; \
      exit (failed ? 1 : 0) }' $(JUMP_PAIRS_CASES)/jump_pairs_seg.hex $(2)/jump_pairs.seed1.log

check-jump-pairs:
	@$(call jump_pair_rates,$(BENCH_SOURCES),$(JUMP_PAIRS)/rtl)

# The rate check must fail when a JUMP first in a pair executes alone, which
# a one-line edit of the interpreter gives, and the controls must still pass.
# It must also fail when the cache reads a line only once a buffer is free,
# as in release 1.5, on the list that starts with JUMP 7, the five lists
# whose JUMP meets the job's line still landing and the lists in turn, and
# when a KEY_LOAD waits in the cycle in which the key store takes the last
# request, as in release 1.5, on the two lists whose KEY_LOADs meet.
check-jump-pairs-cases:
	@mkdir -p $(JUMP_PAIRS)/jump_alone
	sed "s/assign second_go\( *\)= first_go \&\& /assign second_go\1= first_go \&\& !first.jump \&\& /" \
	  rtl/jrp_interp.sv > $(JUMP_PAIRS)/jump_alone/jrp_interp.sv
	@test $$(diff rtl/jrp_interp.sv $(JUMP_PAIRS)/jump_alone/jrp_interp.sv | grep -c "^>") -eq 1
	@! ($(call jump_pair_rates,$(filter-out rtl/jrp_interp.sv,$(BENCH_SOURCES)) \
	  $(JUMP_PAIRS)/jump_alone/jrp_interp.sv,$(JUMP_PAIRS)/jump_alone)) > $(JUMP_PAIRS)/jump_alone.txt
	@grep "^BENCH PASS$$" $(JUMP_PAIRS)/jump_alone/jump_pairs.seed1.log
	@test $$(grep -c -E "^FAIL segment ([1236789]|1[01]): .* over" $(JUMP_PAIRS)/jump_alone.txt) -eq 9
	@test $$(grep -c -E "^PASS segment ([45]|12): " $(JUMP_PAIRS)/jump_alone.txt) -eq 3
	@grep "segment" $(JUMP_PAIRS)/jump_alone.txt
	@echo "check-jump-pairs-cases: the eight lists and the lists in turn failed with a JUMP alone in its cycle, as they must"
	@mkdir -p $(JUMP_PAIRS)/read_waits
	sed "s/^\( *assign fill_free *= \)line_ready;$$/\11'b1;/" rtl/jrp_interp.sv \
	  > $(JUMP_PAIRS)/read_waits/jrp_interp.sv
	sed -e "s/^\( *assign line_hold *= \).*;$$/\11'b0;/" -e "s/^\( *assign ahead_open *= \).*;$$/\11'b0;/" \
	  rtl/jrp_desc_cache.sv > $(JUMP_PAIRS)/read_waits/jrp_desc_cache.sv
	@test $$(diff rtl/jrp_interp.sv $(JUMP_PAIRS)/read_waits/jrp_interp.sv | grep -c "^>") -eq 1
	@test $$(diff rtl/jrp_desc_cache.sv $(JUMP_PAIRS)/read_waits/jrp_desc_cache.sv | grep -c "^>") -eq 2
	@! ($(call jump_pair_rates,$(filter-out rtl/jrp_interp.sv rtl/jrp_desc_cache.sv,$(BENCH_SOURCES)) \
	  $(JUMP_PAIRS)/read_waits/jrp_interp.sv $(JUMP_PAIRS)/read_waits/jrp_desc_cache.sv,$(JUMP_PAIRS)/read_waits)) \
	  > $(JUMP_PAIRS)/read_waits.txt
	@grep "^BENCH PASS$$" $(JUMP_PAIRS)/read_waits/jump_pairs.seed1.log
	@test $$(grep -c -E "^FAIL segment ([16789]|1[01]): .* over" $(JUMP_PAIRS)/read_waits.txt) -eq 7
	@test $$(grep -c -E "^PASS segment ([2345]|12): " $(JUMP_PAIRS)/read_waits.txt) -eq 5
	@grep "segment" $(JUMP_PAIRS)/read_waits.txt
	@echo "check-jump-pairs-cases: with the line read waiting for a free buffer the lists whose JUMP meets a landing line failed, as they must"
	@mkdir -p $(JUMP_PAIRS)/key_waits
	sed "s/^\( *assign key_busy *= \)key_req_valid \&\& !key_req_ready;$$/\1key_req_valid;/" rtl/jrp_interp.sv \
	  > $(JUMP_PAIRS)/key_waits/jrp_interp.sv
	@test $$(diff rtl/jrp_interp.sv $(JUMP_PAIRS)/key_waits/jrp_interp.sv | grep -c "^>") -eq 1
	@! ($(call jump_pair_rates,$(filter-out rtl/jrp_interp.sv,$(BENCH_SOURCES)) \
	  $(JUMP_PAIRS)/key_waits/jrp_interp.sv,$(JUMP_PAIRS)/key_waits)) > $(JUMP_PAIRS)/key_waits.txt
	@grep "^BENCH PASS$$" $(JUMP_PAIRS)/key_waits/jump_pairs.seed1.log
	@grep -E "^FAIL segment 12: .* over" $(JUMP_PAIRS)/key_waits.txt
	@test $$(grep -c -E "^PASS segment ([1-9]|1[01]): " $(JUMP_PAIRS)/key_waits.txt) -eq 11
	@echo "check-jump-pairs-cases: with a KEY_LOAD waiting while the key store takes the last request the lists in turn whose KEY_LOADs meet failed, as they must"

# Random lists of at most 8 executed steps with a JUMP, outside the sign-off
# and CI. The probe must find slow lists when the line read waits for a free
# buffer, as in release 1.5, and a slow mix when a job end waits in the cycle
# in which the dispatch takes the last command, as in release 1.5.
JUMP_PROBE := build/jump_probe

.PHONY: probe-jump-pairs probe-jump-pairs-cases

probe-jump-pairs:
	@mkdir -p $(JUMP_PROBE)/rtl
	$(VERILATOR_BENCH) --Mdir $(JUMP_PROBE)/rtl/obj -o bench $(RTL_SIM_MODELS) $(BENCH_SOURCES) \
	  > $(JUMP_PROBE)/rtl/build.log 2>&1 || { tail -20 $(JUMP_PROBE)/rtl/build.log; exit 1; }
	$(PYTHON) -B scripts/jump_pair_probe.py --bench $(JUMP_PROBE)/rtl/obj/bench --out $(JUMP_PROBE)/rtl/sets

# The probe on sources $(1), results in $(JUMP_PROBE)/$(2), must fail with a
# slow segment and no failed set
define probe_finds_slow
$(VERILATOR_BENCH) --Mdir $(JUMP_PROBE)/$(2)/obj -o bench $(RTL_SIM_MODELS) $(1) \
  > $(JUMP_PROBE)/$(2)/build.log 2>&1 || { tail -20 $(JUMP_PROBE)/$(2)/build.log; exit 1; }
! $(PYTHON) -B scripts/jump_pair_probe.py --bench $(JUMP_PROBE)/$(2)/obj/bench \
  --out $(JUMP_PROBE)/$(2)/sets > $(JUMP_PROBE)/$(2).txt
cat $(JUMP_PROBE)/$(2).txt
grep -q "^SLOW " $(JUMP_PROBE)/$(2).txt
! grep -q "^FAIL " $(JUMP_PROBE)/$(2).txt
endef

probe-jump-pairs-cases: check-jump-pairs-cases
	@mkdir -p $(JUMP_PROBE)/read_waits
	$(call probe_finds_slow,$(filter-out rtl/jrp_interp.sv rtl/jrp_desc_cache.sv,$(BENCH_SOURCES)) \
	  $(JUMP_PAIRS)/read_waits/jrp_interp.sv $(JUMP_PAIRS)/read_waits/jrp_desc_cache.sv,read_waits)
	@echo "probe-jump-pairs-cases: the probe found slow lists with the line read waiting for a free buffer, as it must"
	@mkdir -p $(JUMP_PROBE)/command_waits
	sed "s/^\( *assign cmd_busy *= \)cmd_valid \&\& !cmd_ready;$$/\1cmd_valid;/" rtl/jrp_interp.sv \
	  > $(JUMP_PROBE)/command_waits/jrp_interp.sv
	@test $$(diff rtl/jrp_interp.sv $(JUMP_PROBE)/command_waits/jrp_interp.sv | grep -c "^>") -eq 1
	$(call probe_finds_slow,$(filter-out rtl/jrp_interp.sv,$(BENCH_SOURCES)) \
	  $(JUMP_PROBE)/command_waits/jrp_interp.sv,command_waits)
	@echo "probe-jump-pairs-cases: the probe found a slow mix with a job end waiting while the dispatch takes the last command, as it must"

# The model must write the committed vectors of the case, byte for byte.
# compare_vectors works in $(VECTORS), which is a folder of this check's own.
check-jump-pairs-vectors: VECTORS := $(JUMP_PAIRS)/vectors
check-jump-pairs-vectors:
	rm -rf $(VECTORS)/made && mkdir -p $(VECTORS)
	$(PYTHON) -B model/make_vectors.py --out $(VECTORS)/made jump_pairs > /dev/null
	@$(call compare_vectors,$(JUMP_PAIRS_CASES))

# ----------------------------------------------------------------------------
# Mutant proofs, outside CI
# ----------------------------------------------------------------------------

# Survivors of the second mutant draw that are proved equivalent in
# functional mode. Each case's control edit must be told apart.
check-mutant-proofs:
	$(PYTHON) tests/proofs/mutant_proofs.py
	$(PYTHON) tests/proofs/mutant_proofs.py --control

# ----------------------------------------------------------------------------
# Vectors and the credit counters
# ----------------------------------------------------------------------------

VECTORS := build/vectors

.PHONY: check-vectors check-vectors-cases check-credit-proof

# The model must write the committed vectors, byte for byte.
# compare_vectors takes the folder of vectors to compare with the model's.
define compare_vectors
ls $(VECTORS)/made > $(VECTORS)/made.txt && \
(cd $(1) && ls *.hex) > $(VECTORS)/committed.txt && \
diff $(VECTORS)/made.txt $(VECTORS)/committed.txt && \
for file in $$(cat $(VECTORS)/made.txt); do \
  cmp $(VECTORS)/made/$$file $(1)/$$file || exit 1; \
done && \
echo "vectors: $$(wc -l < $(VECTORS)/made.txt) vector files equal"
endef

check-vectors:
	rm -rf $(VECTORS)/made && mkdir -p $(VECTORS)
	$(PYTHON) -B model/jrp_model.py
	$(PYTHON) -B model/make_vectors.py --out $(VECTORS)/made > /dev/null
	@$(call compare_vectors,tests/cases)

# The comparison must fail on a vector file with one character changed and
# on a missing vector file
check-vectors-cases: check-vectors
	rm -rf $(SCRATCH)/vectors && mkdir -p $(SCRATCH)/vectors
	cp -r tests/cases $(SCRATCH)/vectors/changed
	sed -i '1s/^./x/' $(SCRATCH)/vectors/changed/credit_wrap_msg.hex
	@! ($(call compare_vectors,$(SCRATCH)/vectors/changed)) > $(SCRATCH)/vectors/changed.log 2>&1
	@grep -q "differ" $(SCRATCH)/vectors/changed.log
	cp -r tests/cases $(SCRATCH)/vectors/missing
	rm $(SCRATCH)/vectors/missing/credit_wrap_msg.hex
	@! ($(call compare_vectors,$(SCRATCH)/vectors/missing)) > $(SCRATCH)/vectors/missing.log 2>&1
	@grep -q "credit_wrap_msg.hex" $(SCRATCH)/vectors/missing.log
	@echo "check-vectors-cases: the comparison failed on a changed and on a missing vector file, as it must"

# The credit counters against the specification's next-state rules, then the
# two controls, which must differ (tests/proofs/credit_counter_proof.py)
check-credit-proof:
	$(PYTHON) tests/proofs/credit_counter_proof.py
	$(PYTHON) tests/proofs/credit_counter_proof.py --control

# How the block's own timing counts an output port's load, by delay
# calculator (outside CI; the run record of release 1.2 quotes it)
.PHONY: probe-output-load
probe-output-load: $(BUILD)/final.odb $(VIEWS)/jrp_slow.lib
	$(OPENROAD) scripts/output_load_probe.tcl 2>&1 | grep '^probe '

# ----------------------------------------------------------------------------
# Power of the sign-off's workload
# ----------------------------------------------------------------------------

# By unit, kind, gate and pin, from the sign-off's activity and power table
POWER_SIGNOFF ?= build/signoff/jrp
POWER_NETLIST ?= $(BUILD)/final.v
POWER_CONFIG  ?= signoff/jrp.toml
POWER_INPUTS   = --netlist $(POWER_NETLIST) --activity $(POWER_SIGNOFF)/activity/activity.tcl \
                 --report $(POWER_SIGNOFF)/report.json --bench-log $(POWER_SIGNOFF)/activity/run.log \
                 --records tests/cases/workload_rec.hex --config $(POWER_CONFIG) \
                 --macro-liberty $(POWER_SIGNOFF)/power/macro0.lib $(POWER_SIGNOFF)/power/macro1.lib

.PHONY: power-breakdown check-power-breakdown-cases check-macro-power check-macro-power-cases

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_INPUTS) --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --out $(BUILD)/reports/power

# A power table cut short must stop the breakdown
check-power-breakdown-cases:
	@mkdir -p $(SCRATCH)
	head -n 100000 $(POWER_SIGNOFF)/power/instances.tsv > $(SCRATCH)/instances_cut.tsv
	@! $(PYTHON) scripts/power_breakdown.py $(POWER_INPUTS) --instances $(SCRATCH)/instances_cut.tsv \
	  --out $(SCRATCH)/power_cut > $(SCRATCH)/power_cut.txt 2>&1
	@grep "FAIL [0-9]* netlist instances are not in the power table" $(SCRATCH)/power_cut.txt
	@echo "check-power-breakdown-cases: the cut power table failed, as it must"

# Each macro_mw entry of the configuration within 5% of its macro's mean
# missing access power on the run's workload
check-macro-power:
	$(PYTHON) scripts/power_breakdown.py $(POWER_INPUTS) --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --check-macro-mw

# The same with the 256x64 entry halved in a copy of the configuration
check-macro-power-cases:
	@mkdir -p $(SCRATCH)
	awk '/^macro_mw\.RM_IHPSG13_1P_256x64_c2_bm_bist *=/ { $$NF = $$NF / 2 } 1' $(POWER_CONFIG) \
	  > $(SCRATCH)/macro_mw_half.toml
	@! cmp -s $(POWER_CONFIG) $(SCRATCH)/macro_mw_half.toml
	@! $(PYTHON) scripts/power_breakdown.py $(POWER_INPUTS) --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --check-macro-mw --config $(SCRATCH)/macro_mw_half.toml > $(SCRATCH)/macro_mw_half.txt 2>&1
	@grep "FAIL macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = [0-9.]* is [0-9.]*% from" $(SCRATCH)/macro_mw_half.txt
	@echo "check-macro-power-cases: the halved 256x64 entry failed, as it must"

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------

SIGNOFF_OUT    := build/signoff/jrp
SIGNOFF_LOGS   := $(LOGS)/signoff
SIGNOFF_CORES  ?= 5
CHECK_THREADS  ?= 4
# The whole run writes its main figures to runs/signoff.csv, which is then
# committed; the sign-off's record check compares later runs with it.
SIGNOFF_RUN     := signoff run signoff/jrp.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)
LAYOUT_CHECKS   := check-approved check-floorplan check-scan-final check-four-state-final \
                   check-hold-buffers check-clock-tree check-clock-detour check-cases check-simulation-cases \
                   check-own-cases check-scan-enable check-scan-enable-cases clock-image check-views accept-top \
                   check-accept-cases strict-antenna strict-antenna-cases
FUNCTION_CHECKS := check-mutant-proofs check-reset-random check-reset-random-cases \
                   check-directed check-directed-cases check-jump-pairs check-jump-pairs-cases \
                   check-jump-pairs-vectors check-vectors check-vectors-cases check-credit-proof \
                   check-power-equivalence
# The SRAM access power added to the sign-off's figure is checked against the
# sign-off's own run, so these follow it
POWER_CHECKS    := check-macro-power check-macro-power-cases

# The block and its views' corners are built first. The sign-off and the two
# groups of own checks then run side by side. Every step runs even after
# another has failed, and a step that could not run counts as failed. Each
# step's output is in $(SIGNOFF_LOGS).
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary.txt; \
	record() { printf "%-26s %-5s %6s s  %s\n" "$$1" "$$2" "$$3" "$$4" >> $(SIGNOFF_LOGS)/summary.txt; }; \
	step() { \
	  name=$$1; shift; start=$$(date +%s); echo "signoff: $$name"; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  tail -3 $(SIGNOFF_LOGS)/$$name.log; \
	  record $$name $$result $$(( $$(date +%s) - start )) "$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$name.log | tail -1 | cut -d: -f1)"; \
	  test $$result = PASS; \
	}; \
	group() { \
	  status=0; \
	  for check in "$$@"; do \
	    step $$check $(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) $$check || status=1; \
	  done; \
	  return $$status; \
	}; \
	failed=0; started=$$(date +%s); \
	if step build sh -c '$(MAKE) --no-print-directory route finish gds && $(MAKE) --no-print-directory -j 4 views'; then \
	  step signoff-jrp $(SIGNOFF_RUN) & jobs="$$!"; \
	  group $(LAYOUT_CHECKS) & jobs="$$jobs $$!"; \
	  group $(FUNCTION_CHECKS) & jobs="$$jobs $$!"; \
	  for job in $$jobs; do wait $$job || failed=1; done; \
	  for check in $(POWER_CHECKS); do step $$check $(MAKE) --no-print-directory $$check || failed=1; done; \
	else \
	  failed=1; \
	  for check in signoff-jrp $(LAYOUT_CHECKS) $(FUNCTION_CHECKS) $(POWER_CHECKS); do \
	    record $$check FAIL 0 "not run: the build failed"; \
	  done; \
	fi; \
	echo; cat $(SIGNOFF_LOGS)/summary.txt; \
	echo "signoff: $$(( $$(date +%s) - started )) s in all"; \
	if [ $$failed -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: FAILED"; exit 1; fi
