# secoc_cmac back end: clock trees, routing, fill, GDS and own checks

.PHONY: cts groute route final gds views congestion-picture own-checks final-floorplan-check spare-field-fault gated-share gated-share-selftest clock-check clock-check-selftest \
        scan-test scan-test-selftest xcheck xcheck-selftest

PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
FINAL       := $(BUILD)/final
GDS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
FINAL_FILES := $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).spef

# Layout stages
$(eval $(call stage_rules,cts,$(BUILD)/place/$(DESIGN).odb $(SDC_FILES) tools/pnr_hooks.tcl))
$(eval $(call stage_rules,groute,$(BUILD)/cts/$(DESIGN).odb $(SDC_FILES)))
$(eval $(call stage_rules,droute,$(BUILD)/groute/$(DESIGN).odb $(SDC_FILES) tools/pnr_hooks.tcl))

# Routing congestion over the die, from a global route of the stage's DEF
$(BUILD)/groute/congestion.png: $(BUILD)/groute/$(DESIGN).odb flow/congestion_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/congestion_image.tcl \
	  > $(BUILD)/groute/congestion_image.log 2>&1
	@test -s $@

congestion-picture: $(BUILD)/groute/congestion.png

cts: $(BUILD)/cts/$(DESIGN).odb
groute: $(BUILD)/groute/$(DESIGN).odb
route: $(BUILD)/droute/$(DESIGN).odb

# Fill and final views
# The final stage writes into final/, which the sign-off reads.
$(FINAL)/inputs.sha256: $(BUILD)/droute/$(DESIGN).odb $(SDC_FILES) tools/pnr_hooks.tcl FORCE
	@$(STAMP) $@ flow/finish.tcl $(FLOW_TCL) $(BUILD)/droute/$(DESIGN).odb $(SDC_FILES) tools/pnr_hooks.tcl

$(FINAL)/$(DESIGN).odb: $(FINAL)/inputs.sha256
	@echo "== final"
	@mkdir -p $(FINAL)
	$(PNR) flow/finish.tcl 2>&1 | tee $(FINAL)/final.log

$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).spef: $(FINAL)/$(DESIGN).odb
	@test -s $@

final: $(FINAL_FILES)

# GDS and picture
GDS_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

$(FINAL)/gds.sha256: $(FINAL)/$(DESIGN).def flow/gds.py FORCE
	@$(STAMP) $@ $(FINAL)/$(DESIGN).def flow/gds.py

$(FINAL)/$(DESIGN).gds: $(FINAL)/gds.sha256
	@echo "== gds"
	$(GDS_PYTHON) flow/gds.py --def $(FINAL)/$(DESIGN).def --top $(DESIGN) --out $@ \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach cell,$(GDS_CELLS),--gds $(cell)) \
	  --map $(PLATFORM)/sg13g2.map --png $(FINAL)/layout.png --layer-properties $(PLATFORM)/sg13g2.lyp \
	  2>&1 | tee $(FINAL)/gds.log

gds: $(FINAL)/$(DESIGN).gds

# Hand-off views
# For a revision's build folder: an abstract LEF, a Liberty view and a SPEF
# for each corner, copies of the GDS, netlist and DEF, and constraints for
# each mode and corner, all in one folder. $(1) is the build folder, $(2) the
# SDC files, $(3) the revision's sign-off folder, whose parasitics and timed
# constraints the views take.
VIEW_CORNERS := slow typ fast
VIEW_COPIES  := $(DESIGN).gds $(DESIGN).v $(DESIGN).def

define view_rules
$(1)/views/inputs.sha256: $(1)/final/$(DESIGN).odb constraints/secoc_cmac_views.sdc FORCE
	@mkdir -p $(1)/views
	@test -d $(3)/parasitics || { echo "views: no sign-off parasitics in $(3); run make signoff first"; exit 1; }
	@$$(STAMP) $$@ flow/views.tcl $$(FLOW_TCL) constraints/secoc_cmac_views.sdc $(1)/final/$(DESIGN).odb $(3)/parasitics/*.spef

$(1)/views/$(DESIGN)_%.lib: $(1)/views/inputs.sha256
	@echo "== views of $(1), $$* corner"
	FLOW_BUILD=$(1) VIEW_CORNER=$$* VIEW_PARASITICS=$(3)/parasitics $$(PNR) flow/views.tcl 2>&1 | tee $(1)/views/views_$$*.log

$(1)/views/$(DESIGN).lef: $(1)/views/$(DESIGN)_slow.lib
	@test -s $$@

$(1)/views/%: $(1)/final/% $(1)/views/inputs.sha256
	cp $$< $$@

# Write the port budgets of each mode and corner with the clock arrivals that
# the sign-off timed them at, rather than copy $(2): those files source the
# sign-off's own helper, which the top does not have.
$(1)/views/constraints: constraints/secoc_cmac_views.sdc scripts/handoff_sdc.py FORCE
	@rm -rf $$@ && mkdir -p $$@
	$$(PYTHON) scripts/handoff_sdc.py --design $(DESIGN) --signoff $(3) --out $$@
	cp constraints/secoc_cmac_views.sdc $$@/

.PHONY: $(1)-views
$(1)-views: $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(DESIGN)_$(corner).lib) $(1)/views/$(DESIGN).lef \
            $(addprefix $(1)/views/,$(VIEW_COPIES)) $(1)/views/constraints
	@ls -l $(1)/views
endef

$(eval $(call view_rules,$(BUILD),$(SDC_FILES),build/signoff/$(DESIGN)-base))

views: $(BUILD)-views

# Own checks on the final layout
own-checks: clock-check clock-check-selftest scan-test scan-test-selftest xcheck xcheck-selftest final-floorplan-check \
            spare-field-fault gated-share gated-share-selftest

# Utilization, pin sides, halos, chains, layers and spare field on the final layout
final-floorplan-check: $(FINAL)/$(DESIGN).def scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --targets $(BUILD)/floorplan/targets.json \
	  --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(FINAL)/$(DESIGN).def \
	  --spares $(BUILD)/scan_stitch/spares.json

# The final layout less one spare cluster must fail the spare check on that
# cluster. Cluster c000, the first of the plan, is taken, because its
# problems lead the list of cells and so are never cut from the report.
SPARE_FAULT_CLUSTER ?= c000

spare-field-fault: $(FINAL)/$(DESIGN).def scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --placed $(FINAL)/$(DESIGN).def --spares $(BUILD)/scan_stitch/spares.json \
	  --drop-cluster $(SPARE_FAULT_CLUSTER) --write $(FINAL)/spare_fault.def
	@status=0; $(PYTHON) scripts/check_floorplan.py --targets $(BUILD)/floorplan/targets.json \
	  --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(FINAL)/spare_fault.def \
	  --spares $(BUILD)/scan_stitch/spares.json > $(FINAL)/spare_fault.log 2>&1 || status=$$?; \
	rm -f $(FINAL)/spare_fault.def; \
	if [ $$status -eq 1 ] && grep -q "^FAIL spares" $(FINAL)/spare_fault.log && \
	   grep -q "^    $(SPARE_FAULT_CLUSTER) at .*: all [0-9]* cells are missing" $(FINAL)/spare_fault.log; then \
	  echo "floorplan check failed the spare field without $(SPARE_FAULT_CLUSTER), as it should"; \
	else echo "floorplan check did not fail the spare field without $(SPARE_FAULT_CLUSTER) (status $$status); see $(FINAL)/spare_fault.log"; exit 1; fi

# Clock gates, their registers and the gated share, against the gating plan
# of the specification: most registers behind a gate, no gate for fewer
# than 16, and no spare flop behind one.
GATED_SHARE_FLAGS := --min-share 0.70 --min-sinks 16 --free-prefix spare_

gated-share: $(FINAL)/$(DESIGN).v scripts/gated_share.py
	$(PYTHON) scripts/gated_share.py $(FINAL)/$(DESIGN).v $(GATED_SHARE_FLAGS) \
	  --out $(FINAL)/gated_share.txt --json $(FINAL)/gated_share.json

# The final netlist with one spare flop moved behind a gate must fail.
gated-share-selftest: $(FINAL)/$(DESIGN).v scripts/gated_share.py
	$(PYTHON) scripts/gated_share.py $(FINAL)/$(DESIGN).v $(GATED_SHARE_FLAGS) --plant-spare $(FINAL)/gated_fault.v
	@status=0; $(PYTHON) scripts/gated_share.py $(FINAL)/gated_fault.v $(GATED_SHARE_FLAGS) \
	  > $(FINAL)/gated_fault.log 2>&1 || status=$$?; \
	rm -f $(FINAL)/gated_fault.v; \
	if [ $$status -eq 1 ] && grep -q "^FAIL 1 registers of spare_\* sit behind a gate" $(FINAL)/gated_fault.log; then \
	  echo "gated share check failed a spare flop behind a gate, as it should"; \
	else echo "gated share check did not fail a spare flop behind a gate (status $$status); see $(FINAL)/gated_fault.log"; exit 1; fi

# The skew limit is the project's goal of release 1.2, under the
# specification's 0.6 ns.
CLOCK_SKEW_GOAL := 0.55

clock-check: $(FINAL_FILES) scripts/clock_check.py flow/clock_report.tcl
	$(PYTHON) scripts/clock_check.py --build $(BUILD) --openroad "$(OPENROAD)" --out $(FINAL)/clock --skew $(CLOCK_SKEW_GOAL)

# The same tables against a skew limit that the tree cannot meet must fail.
clock-check-selftest: clock-check
	@status=0; $(PYTHON) scripts/clock_check.py --build $(BUILD) --out $(FINAL)/clock --from-tables \
	  --skew 0.05 > $(FINAL)/clock/selftest.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL .* clk skew" $(FINAL)/clock/selftest.log; then \
	  echo "clock check failed a 0.05 ns skew limit, as it should"; \
	else echo "clock check did not fail a 0.05 ns skew limit (status $$status); see $(FINAL)/clock/selftest.log"; exit 1; fi

scan-test: $(FINAL)/$(DESIGN).v tests/scan/run.sh tests/scan/scan_tb.sv
	BUILD=$(BUILD) bash tests/scan/run.sh

scan-test-selftest: $(FINAL)/$(DESIGN).v tests/scan/run.sh tests/scan/scan_tb.sv
	BUILD=$(BUILD) bash tests/scan/run.sh --fault chain
	BUILD=$(BUILD) bash tests/scan/run.sh --fault sram

# The synthesized netlist, and the final one, whose scan outputs are real
xcheck: $(NETLIST) $(FINAL)/$(DESIGN).v tests/xcheck/run.sh tests/xcheck/xcheck_tb.sv
	@status=0; \
	BUILD=$(BUILD) NETLIST=$(NETLIST) WORK=$(BUILD)/xcheck/synth bash tests/xcheck/run.sh || status=1; \
	BUILD=$(BUILD) NETLIST=$(FINAL)/$(DESIGN).v WORK=$(BUILD)/xcheck/final bash tests/xcheck/run.sh || status=1; \
	exit $$status

xcheck-selftest: $(NETLIST) tests/xcheck/run.sh tests/xcheck/xcheck_tb.sv
	BUILD=$(BUILD) NETLIST=$(NETLIST) WORK=$(BUILD)/xcheck/synth bash tests/xcheck/run.sh --fault reset

# scan_en in shift mode
# Outside CI, after make final and the sign-off: the worst setup and hold
# path from scan_en into the scan flops, the clock gates and the SRAM
# enables at the slow and fast corners, on the sign-off's parasitics, and the
# window in which a test program may change scan_en.
.PHONY: scan-enable-timing
scan-enable-timing: $(FINAL)/$(DESIGN).def flow/scan_enable_report.tcl
	@test -d $(SIGNOFF_OUT)/parasitics || { echo "scan-enable-timing: no sign-off parasitics in $(SIGNOFF_OUT); run make signoff first"; exit 1; }
	@mkdir -p $(FINAL)/scan_enable
	@for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C ;; fast) spef=fast_1p32V_m40C ;; esac; \
	  echo "== scan_en in shift mode, $$corner corner"; \
	  SCAN_CORNER=$$corner SCAN_DEF=$(FINAL)/$(DESIGN).def SCAN_SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef \
	  SCAN_REPORT=$(FINAL)/scan_enable/$$corner.txt $(PNR) flow/scan_enable_report.tcl > $(FINAL)/scan_enable/$$corner.log 2>&1 || \
	    { echo "scan-enable-timing: the $$corner run stopped; see $(FINAL)/scan_enable/$$corner.log"; exit 1; }; \
	  grep "^scan_en may change" $(FINAL)/scan_enable/$$corner.log; \
	done

# Phase between clk and aclk at the pins
# After make final and the sign-off: the worst setup and hold path between
# the two clocks at the slow and fast corners, on the sign-off's parasitics,
# and the phase at the pins that they leave room for.
.PHONY: clock-phase
clock-phase: $(FINAL)/$(DESIGN).def flow/clock_phase_report.tcl
	@test -d $(SIGNOFF_OUT)/parasitics || { echo "clock-phase: no sign-off parasitics in $(SIGNOFF_OUT); run make signoff first"; exit 1; }
	@mkdir -p $(FINAL)/clock_phase
	@for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C ;; fast) spef=fast_1p32V_m40C ;; esac; \
	  echo "== clk and aclk, $$corner corner"; \
	  PHASE_CORNER=$$corner PHASE_DEF=$(FINAL)/$(DESIGN).def PHASE_SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef \
	  PHASE_REPORT=$(FINAL)/clock_phase/$$corner.txt $(PNR) flow/clock_phase_report.tcl > $(FINAL)/clock_phase/$$corner.log 2>&1 || \
	    { echo "clock-phase: the $$corner run stopped; see $(FINAL)/clock_phase/$$corner.log"; exit 1; }; \
	  grep -E "^(clk|aclk) to|^aclk may" $(FINAL)/clock_phase/$$corner.log; \
	done

# Idle power
# Outside CI, after make final and the sign-off: a gate-level simulation of
# the final netlist sets up one context, key and counter and then idles,
# and the power report reads its VCD with the sign-off's typical
# parasitics. BUILD names the layout and SIGNOFF_OUT the sign-off folder.
# The layout is only read, so results go to build/<revision>/idle.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)-base
IDLE_DIR    := build/$(notdir $(BUILD))/idle
IDLE_CYCLES ?= 4000
IDLE_SCOPE  ?= idle_tb/dut

.PHONY: idle-power idle-power-selftest
idle-power:
	@mkdir -p $(IDLE_DIR)
	BUILD=$(BUILD) WORK=$(IDLE_DIR) CYCLES=$(IDLE_CYCLES) bash tests/idle/run.sh
	@echo "== idle power of $(BUILD)"
	POWER_LAYOUT=$(FINAL)/$(DESIGN).def POWER_PARASITICS=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	POWER_ACTIVITY=$(IDLE_DIR)/idle.vcd POWER_SCOPE=$(IDLE_SCOPE) POWER_REPORT=$(IDLE_DIR)/idle_power.txt \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/idle_power.tcl 2>&1 | tee $(IDLE_DIR)/idle_power.log
	@grep "^idle_power_mw " $(IDLE_DIR)/idle_power.txt

# The bench must fail a KEY_CMD write with a partial WSTRB, and the script a
# VCD read one level above the DUT, where no signal names a pin.
idle-power-selftest:
	BUILD=$(BUILD) WORK=$(IDLE_DIR) CYCLES=$(IDLE_CYCLES) bash tests/idle/run.sh --fault strobe
	@test -s $(IDLE_DIR)/idle.vcd || { echo "idle power: no $(IDLE_DIR)/idle.vcd; run make idle-power first"; exit 1; }
	@status=0; POWER_LAYOUT=$(FINAL)/$(DESIGN).def POWER_PARASITICS=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	POWER_ACTIVITY=$(IDLE_DIR)/idle.vcd POWER_SCOPE=idle_tb POWER_REPORT=$(IDLE_DIR)/scope_fault.txt \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/idle_power.tcl > $(IDLE_DIR)/scope_fault.log 2>&1 || status=$$?; \
	grep "^Activity:" $(IDLE_DIR)/scope_fault.log || true; \
	if [ $$status -ne 0 ] && grep -q "idle power: the VCD annotates 0.0% of pins" $(IDLE_DIR)/scope_fault.log && \
	   [ ! -e $(IDLE_DIR)/scope_fault.txt ]; then \
	  echo "idle power script failed the VCD under scope idle_tb, as it should"; \
	else echo "idle power script did not fail the VCD under scope idle_tb (status $$status); see $(IDLE_DIR)/scope_fault.log"; exit 1; fi
