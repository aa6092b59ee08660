# ============================================================================
# power_probe.mk  Workload power estimate before routing
# ============================================================================

# The probe simulates a stage's netlist on the workload and reads the
# activity into OpenROAD at the typical corner. Its figure only ranks ideas
# at placement and clock tree. The release figure is the sign-off's.

PROBE_STAGE   ?= cts
PROBE_BUILD   ?= $(BUILD)
PROBE_ODB     ?= $(PROBE_BUILD)/$(PROBE_STAGE).odb
PROBE_NETLIST ?= $(PROBE_BUILD)/$(PROBE_STAGE).v
PROBE_SPEF    ?=
PROBE_OUT     ?= $(BUILD)/probe/$(notdir $(PROBE_BUILD))_$(PROBE_STAGE)
PROBE_THREADS := 4
PROBE         := $(PYTHON) scripts/power_probe.py --stage $(PROBE_STAGE) --odb $(PROBE_ODB) \
                 $(if $(PROBE_SPEF),--spef $(PROBE_SPEF)) --threads $(PROBE_THREADS)

.PHONY: probe-power probe-power-cases

probe-power: $(PROBE_ODB) $(KIT_VIEWS)
	$(PROBE) --netlist $(PROBE_NETLIST) --out $(PROBE_OUT)

# The probe must fail without an activity file, and on one that leaves the
# flops' clock and data pins out (about 11% of the pins)
probe-power-cases: probe-power
	@mkdir -p $(PROBE_OUT)/cases
	@! $(PROBE) --activity $(PROBE_OUT)/cases/missing.saif --out $(PROBE_OUT)/cases/missing \
	  > $(PROBE_OUT)/cases/missing.txt 2>&1
	@grep "probe FAIL activity file .*missing.saif is missing or empty" $(PROBE_OUT)/cases/missing.txt
	grep -vE "^ *\((CLK|D) \(T0 " $(PROBE_OUT)/activity.saif > $(PROBE_OUT)/cases/thinned.saif
	@! $(PROBE) --activity $(PROBE_OUT)/cases/thinned.saif --out $(PROBE_OUT)/cases/thinned \
	  > $(PROBE_OUT)/cases/thinned.txt 2>&1
	@grep "probe FAIL [0-9.]* % of pins annotated from .*thinned.saif, at least 95 % needed" \
	  $(PROBE_OUT)/cases/thinned.txt
	@echo "probe-power-cases: the probe failed without activity and on thinned activity, as it must"
