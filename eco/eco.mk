# secoc_cmac I/O revision: ECO on the base's final database

.PHONY: eco eco-own-checks eco-floorplan-fault

BASE_BUILD := build/$(DESIGN)
ECO_BUILD  := build/$(DESIGN)_eco
ECO_FINAL  := $(ECO_BUILD)/final
ECO_TCL    := eco/eco.tcl eco/settings.tcl $(FLOW_TCL) tools/pnr_hooks.tcl
ECO_BASE_FILES := $(BASE_BUILD)/final/$(DESIGN).odb $(BASE_BUILD)/final/$(DESIGN).spef $(BASE_BUILD)/floorplan/targets.json
ECO_FILES  := $(ECO_FINAL)/$(DESIGN).odb $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/$(DESIGN).spef

# ECO stage
# The stage reads the base's final views and runs again when their content
# or the scripts change.
$(ECO_FINAL)/inputs.sha256: $(ECO_BASE_FILES) FORCE
	@mkdir -p $(ECO_FINAL)
	@$(STAMP) $@ $(ECO_TCL) $(SDC_FILES) $(ECO_BASE_FILES)

$(ECO_FINAL)/$(DESIGN).odb: $(ECO_FINAL)/inputs.sha256
	@echo "== eco"
	ECO_BASE=$(BASE_BUILD) ECO_BUILD=$(ECO_BUILD) $(PNR) eco/eco.tcl 2>&1 | tee $(ECO_FINAL)/eco.log

$(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/$(DESIGN).spef: $(ECO_FINAL)/$(DESIGN).odb
	@test -s $@

# Base views that the own checks read
# The ECO changes no logic, scan chain or floorplan outside the pins, so
# the checks read the base's synthesized netlist, chain list and floorplan
# through links; the stage writes its own pin targets.
ECO_LINKS := $(ECO_BUILD)/synth $(ECO_BUILD)/scan_stitch $(ECO_BUILD)/floorplan/$(DESIGN).def

$(ECO_LINKS): | $(ECO_FINAL)/$(DESIGN).odb
	@mkdir -p $(dir $@)
	ln -sfn $$(realpath --relative-to=$(dir $@) $(BASE_BUILD)/$(patsubst $(ECO_BUILD)/%,%,$@)) $@

# GDS and picture, as for the base
$(ECO_FINAL)/gds.sha256: $(ECO_FINAL)/$(DESIGN).def flow/gds.py FORCE
	@$(STAMP) $@ $(ECO_FINAL)/$(DESIGN).def flow/gds.py

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/gds.sha256
	@echo "== eco gds"
	$(GDS_PYTHON) flow/gds.py --def $(ECO_FINAL)/$(DESIGN).def --top $(DESIGN) --out $@ \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach cell,$(GDS_CELLS),--gds $(cell)) \
	  --map $(PLATFORM)/sg13g2.map --png $(ECO_FINAL)/layout.png --layer-properties $(PLATFORM)/sg13g2.lyp \
	  2>&1 | tee $(ECO_FINAL)/gds.log

eco: $(ECO_FILES) $(ECO_FINAL)/$(DESIGN).gds $(ECO_LINKS)

# Own checks on the ECO layout
# The base's recipes, run on the ECO folder; its built files are taken as
# they are, so that make does not try to build them there by the base's
# rules. In that call make warns that the ECO rules above replace the
# base's for the same files.
eco-own-checks: eco eco-floorplan-fault check-floorplan-selftest
	$(MAKE) own-checks BUILD=$(ECO_BUILD) THREADS=$(THREADS) \
	  $(foreach file,$(ECO_FILES) $(ECO_BUILD)/synth/$(DESIGN).v,-o $(file))

# The ECO layout held to the base's pin targets must fail on its pin sides.
eco-floorplan-fault: eco
	@status=0; $(PYTHON) scripts/check_floorplan.py --targets $(BASE_BUILD)/floorplan/targets.json \
	  --floorplan $(BASE_BUILD)/floorplan/$(DESIGN).def --placed $(ECO_FINAL)/$(DESIGN).def \
	  > $(ECO_FINAL)/floorplan_fault.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL pin sides: 103 problems" $(ECO_FINAL)/floorplan_fault.log; then \
	  echo "floorplan check failed the base's pin sides on the ECO layout, as it should"; \
	else echo "floorplan check did not fail the base's pin sides (status $$status); see $(ECO_FINAL)/floorplan_fault.log"; exit 1; fi

# Hand-off views of the revision, in its own folder
# The own checks call make with the revision's folder as BUILD, which already
# has view rules of its own then.
ifneq ($(BUILD),$(ECO_BUILD))
$(eval $(call view_rules,$(ECO_BUILD),constraints/secoc_cmac_eco_func.sdc $(SDC_FILES),build/signoff/$(DESIGN)-eco))

views: $(ECO_BUILD)-views
endif

# Margin at the moved ports
# Worst setup and hold slack of each egress group in both revisions' latest
# sign-off runs.
.PHONY: port-margin
port-margin:
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) scripts/port_margin.py build/signoff/$(DESIGN)-base build/signoff/$(DESIGN)-eco | tee $(ECO_BUILD)/port_margin.txt
