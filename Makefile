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

.PHONY: all approved synth floorplan scan pdn global_place stitch place cts global_route route \
        check-approved check-floorplan check-cases early ci ci-flow image clean FORCE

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
STAMP_INPUTS_route        := flow/route.tcl $(COMMON) $(BUILD)/global_route.odb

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
# Checks
# ----------------------------------------------------------------------------

check-approved: $(BUILD)/synth.v $(BUILD)/stitch.odb
	$(PYTHON) scripts/check_approved.py --dont-use $(APPROVED) $(BUILD)/synth.v $(BUILD)/stitch.odb \
	  $(wildcard $(BUILD)/placed.odb)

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

ci:
	signoff run signoff/jrp.toml --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory ci-flow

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

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

image: $(BUILD)/placed.odb
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/placed.odb doc/layout.png --width 900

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

.PHONY: check-scan check-four-state check-simulation-cases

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

# Each simulation check must fail on its committed bad case, for the planted reason
check-simulation-cases: $(BUILD)/placed.v
	@mkdir -p $(DFT)
	$(OPENROAD) tests/cases/skipped_scan_link.tcl > $(DFT)/skipped_scan_link.log 2>&1
	@! ($(call scan_shift,$(DFT)/skipped_scan_link.v,$(DFT)/skipped_scan_link)) > /dev/null
	@grep "FAIL chain 3 .* measured 1623 " $(DFT)/skipped_scan_link/result.txt
	@grep "^8 passed, 1 failed$$" $(DFT)/skipped_scan_link/result.txt
	$(OPENROAD) tests/cases/unreset_control_flop.tcl > $(DFT)/unreset_control_flop.log 2>&1
	@! ($(call four_state,$(DFT)/unreset_control_flop.v,$(DFT)/unreset_control_flop)) > /dev/null
	@grep "FAIL run 0 step 0  core reset .*m_axi_arvalid=X" $(DFT)/unreset_control_flop/result.txt
	@echo "check-simulation-cases: both simulation checks failed on their bad cases, as they must"
