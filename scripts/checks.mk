# ============================================================================
# checks.mk  Hold-buffer and clock tree checks on the layout
# ============================================================================

FINAL_ODB        := $(BUILD)/final.odb
GLOBAL_ROUTE_ODB := $(BUILD)/global_route.odb

.PHONY: check-hold-buffers check-clock-tree check-clock-detour check-own-cases

check-hold-buffers: $(FINAL_ODB)
	$(PYTHON) scripts/hold_buffer_area.py $(FINAL_ODB)

# Both modes at the slow, typical and fast corners, each on the corner's own
# extraction by flow/extract.tcl, limits from the SDC
check-clock-tree: $(FINAL_ODB)
	$(PYTHON) scripts/clock_tree.py --odb $(FINAL_ODB) --threads $(THREADS) --out $(BUILD)/reports/clock_tree

# Clock connections that go round an SRAM, at most 50 um longer than direct
check-clock-detour: $(GLOBAL_ROUTE_ODB)
	$(PYTHON) scripts/clock_detour.py --odb $(GLOBAL_ROUTE_ODB) --limit 50 --threads $(THREADS) \
	  --out $(BUILD)/reports/clock_detour

# Each check must fail on its committed bad case, for the planted reason
check-own-cases: $(FINAL_ODB)
	@mkdir -p $(SCRATCH)
	$(OPENROAD) tests/cases/oversized_hold_buffers.tcl > $(SCRATCH)/oversized_hold_buffers.log 2>&1
	@! $(PYTHON) scripts/hold_buffer_area.py $(SCRATCH)/oversized_hold_buffers.odb \
	  > $(SCRATCH)/oversized_hold_buffers.txt 2>&1
	@grep "FAIL hold buffers take [0-9.]* % of cell area, limit 8.00 %" $(SCRATCH)/oversized_hold_buffers.txt
	@! $(PYTHON) scripts/clock_tree.py --odb $(FINAL_ODB) --mode func=tests/cases/tight_clock_slew.sdc \
	  --corners slow --threads $(THREADS) --out $(SCRATCH)/tight_clock_slew > $(SCRATCH)/tight_clock_slew.txt 2>&1
	@grep -m 1 "FAIL func/slow core_clk: slew [0-9.]* ns over 0.020 at " $(SCRATCH)/tight_clock_slew.txt
	@! $(PYTHON) scripts/clock_tree.py --odb $(FINAL_ODB) --mode func=tests/cases/unlimited_clock_slew.sdc \
	  --corners slow --threads $(THREADS) --out $(SCRATCH)/unlimited_clock_slew > $(SCRATCH)/unlimited_clock_slew.txt 2>&1
	@grep "FAIL func/slow core_clk: no clock-path slew limit in the constraints" $(SCRATCH)/unlimited_clock_slew.txt
	@echo "check-own-cases: every bad case failed for its planted reason, as it must"

# ----------------------------------------------------------------------------
# scan_en on the final layout
# ----------------------------------------------------------------------------

.PHONY: check-scan-enable check-scan-enable-cases

# Shift mode with scan_en free and the flow constraints' bound, on each
# corner's hand-off parasitics
check-scan-enable: $(FINAL_ODB) $(KIT_VIEWS) $(VIEWS)/jrp_slow.spef $(VIEWS)/jrp_fast.spef
	$(PYTHON) scripts/scan_enable.py --odb $(FINAL_ODB) --views $(VIEWS) --build $(BUILD) --threads $(THREADS) \
	  --out $(BUILD)/reports/scan_enable

# A 1 ns bound, which the scan_en tree cannot meet, and parasitics that are not there
check-scan-enable-cases: $(FINAL_ODB) $(KIT_VIEWS) $(VIEWS)/jrp_slow.spef
	@mkdir -p $(SCRATCH)
	@! $(PYTHON) scripts/scan_enable.py --odb $(FINAL_ODB) --views $(VIEWS) --build $(BUILD) --corners slow \
	  --bound 1.0 --threads $(THREADS) --out $(SCRATCH)/scan_enable_tight > $(SCRATCH)/scan_enable_tight.txt 2>&1
	@grep -m 1 "FAIL slow: scan_en reaches .* against the bound of 1.000 ns" $(SCRATCH)/scan_enable_tight.txt
	@! $(PYTHON) scripts/scan_enable.py --odb $(FINAL_ODB) --views $(SCRATCH)/no_views --build $(BUILD) \
	  --corners slow --out $(SCRATCH)/scan_enable_missing > $(SCRATCH)/scan_enable_missing.txt 2>&1
	@grep "FAIL missing $(SCRATCH)/no_views/jrp_slow.spef" $(SCRATCH)/scan_enable_missing.txt
	@echo "check-scan-enable-cases: the tight bound and the missing parasitics failed, as they must"
