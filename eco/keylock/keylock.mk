# secoc_cmac key-store lock: a metal-only change on both revisions' spares

.PHONY: keylock keylock-synth keylock-own-checks

KEYLOCK        := build/$(DESIGN)_keylock
KEYLOCK_DESIGN := $(KEYLOCK)/src/design.json
KEYLOCK_CONES  := $(KEYLOCK)/cones/keylock_cones.v
KEYLOCK_TCL    := eco/keylock/keylock.tcl eco/keylock/settings.tcl $(FLOW_TCL) tools/pnr_hooks.tcl
# The spare field's gate types (flow settings), which the cones map onto
KEYLOCK_SPARE_GATES := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                       sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2

# The new function's netlist
# Synthesis of the patched RTL, by the base's script, in a folder of its
# own; the sign-off's equivalence and RTL checks compare against it.
keylock-synth: $(KEYLOCK_DESIGN)
	$(MAKE) synth BUILD=$(KEYLOCK) THREADS=$(THREADS) \
	  RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(KEYLOCK_DESIGN)"))["files"]))')"

# The changed registers' cones on spare types
$(KEYLOCK)/cones/inputs.sha256: eco/keylock/cones.sv tools/eco_cones.tcl FORCE
	@mkdir -p $(KEYLOCK)/cones
	@$(STAMP) $@ eco/keylock/cones.sv tools/eco_cones.tcl $(STDCELL_LIB) --text "$(KEYLOCK_SPARE_GATES)"

$(KEYLOCK_CONES): $(KEYLOCK)/cones/inputs.sha256
	@echo "== key-store lock cones"
	STDCELL_LIB=$(STDCELL_LIB) $(SYNTH) tools/eco_cones.tcl eco/keylock/cones.sv keylock_cones $@ \
	  $(KEYLOCK_SPARE_GATES) 2>&1 | tee $(KEYLOCK)/cones/cones.log

# One revision with the lock
# $(1) is the start revision's build folder, $(2) the new folder, $(3) the
# revision's functional SDC, $(4) what brings the start's spare plan.
define keylock_rules
$(2)/final/inputs.sha256: $(1)/final/$(DESIGN).odb $(1)/final/$(DESIGN).spef $(KEYLOCK_CONES) $(4) FORCE
	@mkdir -p $(2)/final
	@$$(STAMP) $$@ $(KEYLOCK_TCL) $(3) $(1)/final/$(DESIGN).odb $(1)/final/$(DESIGN).spef \
	  $(1)/scan_stitch/spares.json $(KEYLOCK_CONES)

$(2)/final/$(DESIGN).odb: $(2)/final/inputs.sha256
	@echo "== key-store lock on $(1)"
	KEYLOCK_START=$(1) KEYLOCK_BUILD=$(2) KEYLOCK_CONES=$(KEYLOCK_CONES) KEYLOCK_SDC=$(3) \
	  $$(PNR) eco/keylock/keylock.tcl 2>&1 | tee $(2)/final/keylock.log

$(2)/final/$(DESIGN).def $(2)/final/$(DESIGN).v $(2)/final/$(DESIGN).spef: $(2)/final/$(DESIGN).odb
	@test -s $$@

# The checks read the start's floorplan, plan and chains, and the new
# function's netlist, through links.
$(2)/synth $(2)/scan_stitch $(2)/floorplan: | $(2)/final/$(DESIGN).odb
	ln -sfn $$$$(realpath --relative-to=$(2) $$(if $$(filter $(2)/synth,$$@),$(KEYLOCK)/synth,$(1)/$$(notdir $$@))) $$@

$(2)/final/gds.sha256: $(2)/final/$(DESIGN).def flow/gds.py FORCE
	@$$(STAMP) $$@ $(2)/final/$(DESIGN).def flow/gds.py

$(2)/final/$(DESIGN).gds: $(2)/final/gds.sha256
	@echo "== gds of $(2)"
	$$(GDS_PYTHON) flow/gds.py --def $(2)/final/$(DESIGN).def --top $(DESIGN) --out $$@ \
	  $$(foreach lef,$$(GDS_LEFS),--lef $$(lef)) $$(foreach cell,$$(GDS_CELLS),--gds $$(cell)) \
	  --map $$(PLATFORM)/sg13g2.map --png $(2)/final/layout.png --layer-properties $$(PLATFORM)/sg13g2.lyp \
	  2>&1 | tee $(2)/final/gds.log

.PHONY: $(2)
$(2): $(2)/final/$(DESIGN).def $(2)/final/$(DESIGN).v $(2)/final/$(DESIGN).spef $(2)/final/$(DESIGN).gds \
      $(2)/synth $(2)/scan_stitch $(2)/floorplan
endef

KEYLOCK_BASE := build/$(DESIGN)_base_keylock
KEYLOCK_ECO  := build/$(DESIGN)_eco_keylock
KEYLOCK_REVISIONS := $(KEYLOCK_BASE) $(KEYLOCK_ECO)

ifeq ($(filter $(BUILD),$(KEYLOCK_REVISIONS)),)
$(eval $(call keylock_rules,$(BASE_BUILD),$(KEYLOCK_BASE),constraints/secoc_cmac_func.sdc,$(BASE_BUILD)/scan_stitch/$(DESIGN).odb))
$(eval $(call keylock_rules,$(ECO_BUILD),$(KEYLOCK_ECO),constraints/secoc_cmac_eco_func.sdc,$(ECO_BUILD)/scan_stitch))

# Hand-off views of both lock revisions, as for the others
$(eval $(call view_rules,$(KEYLOCK_BASE),,build/signoff/$(DESIGN)-base_keylock))
$(eval $(call view_rules,$(KEYLOCK_ECO),,build/signoff/$(DESIGN)-eco_keylock))

views: $(KEYLOCK_BASE)-views $(KEYLOCK_ECO)-views
endif

keylock: keylock-synth $(KEYLOCK_REVISIONS)

# Own checks on both lock revisions
keylock-own-checks: keylock
	@status=0; \
	for revision in $(KEYLOCK_REVISIONS); do \
	  $(MAKE) own-checks BUILD=$$revision THREADS=$(THREADS) \
	    $(foreach file,final/$(DESIGN).odb final/$(DESIGN).def final/$(DESIGN).v final/$(DESIGN).spef synth/$(DESIGN).v,-o $$revision/$(file)) \
	    || status=1; \
	done; \
	exit $$status

# Map of the spare field for the documents, from the base's lock revision,
# with the spares that the lock took
.PHONY: spare-map
spare-map: $(KEYLOCK_BASE)/final/$(DESIGN).def
	$(PYTHON) scripts/spare_map.py --def $< --spares $(BASE_BUILD)/scan_stitch/spares.json \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --used $(KEYLOCK_BASE)/final/reports/keylock.txt \
	  --svg $(KEYLOCK_BASE)/final/spare_map.svg --png doc/spare_map.png
