# secoc_cmac: synthesis and layout

DESIGN      := secoc_cmac
THREADS     ?= 4
BUILD       := build/$(DESIGN)
PYTHON      ?= python3
OPENROAD    ?= openroad
SIGNOFF_DIR ?= /opt/signoff

export THREADS
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := $(BUILD)

include tools/tools.mk

# Sources
RTL_FILES    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
SDC_FILES := constraints/secoc_cmac_func.sdc constraints/secoc_cmac_shift.sdc constraints/secoc_cmac_common.sdc
FLOW_TCL  := flow/settings.tcl flow/common.tcl

# Views, slow corner
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS      := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS  := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# The platform's LEFs where it has them, as the sign-off reads them
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF    := $(PLATFORM_LEF)/sg13g2_tech.lef
CELL_LEF    := $(PLATFORM_LEF)/sg13g2_stdcell.lef
MACRO_LEFS  := $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT)/sg13g2_sram/lef/$(macro).lef))

# Build folders
SYNTH_DIR := $(BUILD)/synth
# A derivative's layout reads the base's netlist, and its settings over the
# base's
export FLOW_SYNTH := $(SYNTH_DIR)
export FLOW_SETTINGS ?=
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v
PLACED    := $(BUILD)/place/$(DESIGN).odb
CHECK_DIR := $(BUILD)/checks

STAMP := $(PYTHON) scripts/stamp.py

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: ci unit model power-table bank-duty picture signoff all synth floorplan place ci-flow flow-checks flow-checks-selftest check-floorplan \
        check-floorplan-selftest outline-fault equivalence clean FORCE

all: place

# Synthesis
synth: $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json is missing, or give RTL_FILES)"; exit 1; }
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl $(SDC_FILES) --text "$(RTL_FILES)" --text "$(RTL_INCLUDES)"

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "== synthesis"
	@rm -rf $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages
	@mkdir -p $(SYNTH_DIR)/reports
	DESIGN=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	STDCELL_LIB=$(STDCELL_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	SDC_FILE=constraints/secoc_cmac_func.sdc SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/summary.txt: $(NETLIST) scripts/synth_summary.py
	$(PYTHON) scripts/synth_summary.py $(SYNTH_DIR)/reports/cell_usage.rpt $@

# Layout stages
# Each stage reads the checkpoint of the one before and writes its own; a
# stage runs again when the content of its inputs changes.
define stage_rules
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@$$(STAMP) $$@ flow/$(1).tcl $$(FLOW_TCL) $(2)

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	@echo "== $(1)"
	@mkdir -p $(BUILD)/$(1)
	$$(PNR) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log
endef

$(eval $(call stage_rules,floorplan,$(NETLIST) $(SDC_FILES)))
$(eval $(call stage_rules,scan_swap,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call stage_rules,pdn,$(BUILD)/scan_swap/$(DESIGN).odb))
$(eval $(call stage_rules,scan_stitch,$(BUILD)/pdn/$(DESIGN).odb))
$(eval $(call stage_rules,place,$(BUILD)/scan_stitch/$(DESIGN).odb))

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

place: $(SYNTH_DIR)/summary.txt $(PLACED) $(BUILD)/place/layout.png $(BUILD)/place/timing.txt

$(BUILD)/place/layout.png: $(PLACED) flow/image.tcl
	IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	  > $(BUILD)/place/image.log 2>&1
	@test -s $@

$(BUILD)/place/timing.txt: $(PLACED) scripts/timing_summary.py
	$(PYTHON) scripts/timing_summary.py $(BUILD)/place/reports $@

# Checks
# The flow checks run in both modes. The floorplan check holds the placed
# design to the floorplan and scan targets and to the spare plan. Each
# check's own test shows it failing on a planted fault.
ci-flow: place flow-checks check-floorplan check-floorplan-selftest flow-checks-selftest

flow-checks: $(PLACED)
	@echo "== flow checks"
	@mkdir -p $(CHECK_DIR)
	CHECK_MODE=func $(PNR) flow/checks.tcl 2>&1 | tee $(CHECK_DIR)/func.log
	CHECK_MODE=shift $(PNR) flow/checks.tcl 2>&1 | tee $(CHECK_DIR)/shift.log

check-floorplan: $(PLACED)
	@echo "== floorplan check"
	$(PYTHON) scripts/check_floorplan.py --targets $(BUILD)/floorplan/targets.json \
	  --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/place/$(DESIGN).def \
	  --spares $(BUILD)/scan_stitch/spares.json

flow-checks-selftest: $(PLACED)
	@echo "== flow checks on planted faults"
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/flow_checks_selftest.py "$(PNR)" $(CHECK_DIR)/selftest.log

check-floorplan-selftest:
	@echo "== floorplan check on planted faults"
	$(PYTHON) scripts/check_floorplan_selftest.py

# A 2:1 core inside even margins, whose die is not 2:1, must fail the outline
# check: the base's outline of release 1.2 (die 1.961:1), or the compact
# derivative's of release 1.3 (die 1.955:1), which it sets in its flags.
OUTLINE_FAULT ?= 2657.28 1330.56

outline-fault: $(PLACED) scripts/check_floorplan.py
	@echo "== floorplan check on a bad outline"
	$(PYTHON) scripts/check_floorplan.py --placed $(BUILD)/place/$(DESIGN).def \
	  --plant-outline $(OUTLINE_FAULT) --write $(BUILD)/floorplan/outline_fault.def
	@status=0; $(PYTHON) scripts/check_floorplan.py --targets $(BUILD)/floorplan/targets.json \
	  --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/floorplan/outline_fault.def \
	  > $(BUILD)/floorplan/outline_fault.log 2>&1 || status=$$?; \
	rm -f $(BUILD)/floorplan/outline_fault.def; \
	grep -A3 "^FAIL outline" $(BUILD)/floorplan/outline_fault.log || true; \
	if [ $$status -eq 1 ] && grep -q "^FAIL outline" $(BUILD)/floorplan/outline_fault.log && \
	   grep -q "^    die aspect " $(BUILD)/floorplan/outline_fault.log; then \
	  echo "floorplan check failed the die around a core of $(OUTLINE_FAULT) um, as it should"; \
	else echo "floorplan check did not fail the die around a core of $(OUTLINE_FAULT) um (status $$status); see $(BUILD)/floorplan/outline_fault.log"; exit 1; fi

# Equivalence of the placed netlist to the RTL
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder behind build/ with its inputs one level down.
comma      := ,
space      := $() $()
EQUIV_LIBS := [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(STDCELL_LIB) $(MACRO_LIBS),'$(lib)')))]

equivalence: $(PLACED) tools/reference.tcl tools/equivalence_job.yaml.in scripts/drop_ports.py
	@echo "== equivalence"
	folder=$$(realpath $(BUILD))/equivalence; \
	rm -rf $$folder && mkdir -p $$folder/in; \
	DESIGN=$(DESIGN) REFERENCE=$$folder/in/reference.v RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	STDCELL_LIB=$(STDCELL_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	$(SYNTH) tools/reference.tcl 2>&1 | tee $$folder/reference.log; \
	$(PYTHON) scripts/drop_ports.py $(BUILD)/place/$(DESIGN).v $$folder/in/netlist.v scan_out; \
	cp -r $(SYNTH_DIR)/stages $$folder/in/stages; \
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e "s|@LIBERTY@|$(EQUIV_LIBS)|g" -e 's|@THREADS@|$(THREADS)|g' \
	  -e "s|@GOLDEN_X@|$$(cat $$folder/in/reference.v.golden_x)|g" tools/equivalence_job.yaml.in > $$folder/job.yaml; \
	cd $$folder && $(EQUIV) job.yaml 2>&1 | tee equivalence.log

# Unit benches
unit:
	$(MAKE) -C tests/unit BUILD_DIR=$(abspath build/unit/cmac_engine)
	BUILD_DIR=build/unit/control bash tests/unit/run_control.sh

# Protocol models, outside continuous integration
model:
	MODEL_BUILD=$(abspath build/model) bash model/run_models.sh

# Power by unit and kind from a sign-off's power and activity, with the
# register banks by clock gate and their load duty in the workload run,
# outside continuous integration
SIGNOFF_OUT ?= build/signoff/secoc_cmac-base
POWER_OUT   := build/power/$(notdir $(SIGNOFF_OUT))
DUTY_DIR    := build/power/duty
DUTY        := $(DUTY_DIR)/bank_duty.json

power-table: $(DUTY)
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_table.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
	  --netlist $(BUILD)/final/$(DESIGN).v --liberty $(STDCELL_LIB) $(MACRO_LIBS) \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --duty $(DUTY) \
	  --text $(POWER_OUT)/power_table.txt --json $(POWER_OUT)/power_table.json

bank-duty: $(DUTY)

$(DUTY): $(RTL_FILES) tb/secoc_cmac_tb.sv tb/secoc_ref_pkg.sv tests/power/power_top.sv tests/power/run.sh \
         tests/power/banks.tsv scripts/bank_duty.py
	BUILD_DIR=$(DUTY_DIR) THREADS=$(THREADS) bash tests/power/run.sh
	$(PYTHON) scripts/bank_duty.py --vcd $(DUTY_DIR)/workload.vcd --banks tests/power/banks.tsv \
	  --json $@ --text $(DUTY_DIR)/bank_duty.txt

# Lockstep of release 1.3's RTL (d7bbf8f) against the frozen RTL of release
# 1.1 on every run of release 1.3's testbench, and the same runs on planted
# faults, outside continuous integration. The repaired RTL is not compared,
# because its block starts and egress gaps differ from release 1.1's by
# design; LOCKSTEP_COMMIT names another commit to compare.
LOCKSTEP_FAULTS := entry_open capture_port no_start_copy
.PHONY: lockstep lockstep-selftest
lockstep:
	BUILD_DIR=build/lockstep bash tests/lockstep/run.sh

lockstep-selftest:
	@for fault in $(LOCKSTEP_FAULTS); do \
	  echo "== lockstep with the planted fault $$fault"; \
	  BUILD_DIR=build/lockstep bash tests/lockstep/run.sh --fault $$fault || exit 1; \
	done

# The rates run with one engine, whose limit is 10 cycles per block, in its
# own build folder, outside continuous integration
# The bench instantiates the block without overrides, so this build reads a
# copy of the top whose default is one engine, and gives the bench the same
# count for its limit.
ONE_ENGINE_BUILD := build/bench_one_engine
ONE_ENGINE_TOP   := $(ONE_ENGINE_BUILD)/rtl/secoc_cmac.sv
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(MACROS)))
.PHONY: rates-one-engine
rates-one-engine:
	@test -n "$(RTL_FILES)" || { echo "rates-one-engine: no RTL files (design.json is missing, or give RTL_FILES)"; exit 1; }
	@mkdir -p $(dir $(ONE_ENGINE_TOP))
	@test "$$(grep -c 'parameter int NUM_ENGINES = 2' rtl/secoc_cmac.sv)" = 1 || \
	  { echo "rates-one-engine: rtl/secoc_cmac.sv has no single default of two engines to change"; exit 1; }
	@sed 's/parameter int NUM_ENGINES = 2/parameter int NUM_ENGINES = 1/' rtl/secoc_cmac.sv > $(ONE_ENGINE_TOP)
	@echo "== rates with one engine: building in $(ONE_ENGINE_BUILD) with $(ONE_ENGINE_TOP)"
	@verilator --binary --timing -Wno-fatal -j $(THREADS) +define+FUNCTIONAL --top-module secoc_cmac_tb -GNUM_ENGINES=1 \
	  -Mdir $(ONE_ENGINE_BUILD)/obj -o secoc_cmac_tb $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_mux2_1.sv \
	  tb/secoc_ref_pkg.sv $(patsubst rtl/secoc_cmac.sv,$(ONE_ENGINE_TOP),$(RTL_FILES)) tb/secoc_cmac_tb.sv \
	  > $(ONE_ENGINE_BUILD)/build.log 2>&1 || \
	  { grep -E '^%Error' $(ONE_ENGINE_BUILD)/build.log | head -20; echo "rates-one-engine: build failed, see $(ONE_ENGINE_BUILD)/build.log"; exit 1; }
	@echo "== rates with one engine: +test=rates +seed=12"
	@log=$(ONE_ENGINE_BUILD)/rates.log; status=0; \
	$(ONE_ENGINE_BUILD)/obj/secoc_cmac_tb +test=rates +seed=12 +period_ns=8 +max_cycles=6000000 > $$log 2>&1 || status=$$?; \
	grep '^FIGURE' $$log || true; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^%Error' $$log; then \
	  echo "rates with one engine passed"; \
	else grep -m 10 -E 'BENCH FAIL|^%Error' $$log || true; echo "rates with one engine failed (status $$status), see $$log"; exit 1; fi

# Every single length of 0 to 768 bytes in each stream kind on both context
# sets, with ENGINES engines (1 or 2), outside continuous integration
ENGINES ?= 2
.PHONY: rate-sweep
rate-sweep:
	BUILD_DIR=build/rate_sweep ENGINES=$(ENGINES) THREADS=$(THREADS) bash tests/rates/sweep.sh

# Idle cycles of the engine threads between blocks in one stream of the rates
# run (KIND 0 to 3 as the sweep's, SET narrow or wide, LENGTH in bytes), with a
# probe bound into the block, outside continuous integration
KIND   ?= 2
SET    ?= narrow
LENGTH ?= 748
.PHONY: rate-gaps
rate-gaps:
	BUILD_DIR=build/rate_gaps ENGINES=2 THREADS=$(THREADS) PROBE=tests/rates/thread_gaps.sv \
	  KIND=$(KIND) SET=$(SET) LENGTH=$(LENGTH) bash tests/rates/sweep.sh

# Reduced layout pictures for the README, from the latest layout that drew
# one: the I/O revision with the key-store lock, which ships last, else the
# I/O revision, else the base; and the compact derivative's
picture:
	@source=; for file in $(KEYLOCK_ECO)/final/layout.png $(BUILD)_eco/final/layout.png $(BUILD)/final/layout.png $(BUILD)/place/layout.png; do \
	  if [ -z "$$source" ] && [ -s "$$file" ]; then source=$$file; fi; done; \
	test -n "$$source" || { echo "picture: no layout picture under $(BUILD)"; exit 1; }; \
	echo "picture: $$source"; \
	convert "$$source" -resize 1000x -colors 64 doc/layout.png
	@test -s $(COMPACT_BUILD)/final/layout.png || { echo "picture: no layout picture of the compact derivative"; exit 1; }
	convert $(COMPACT_BUILD)/final/layout.png -resize 1000x -colors 64 doc/layout_compact.png

# Whole sign-off from a clean checkout: the base and the I/O revision to GDS,
# both again with the key-store lock in metal, the compact derivative to GDS,
# the own checks on all five, then the sign-off command on each in turn.
# Every step runs, and any failing fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
# Expanded late, because the ECO rules included below define these folders
SIGNOFF_REVISIONS = base:$(BUILD) eco:$(ECO_BUILD) base_keylock:$(KEYLOCK_BASE) eco_keylock:$(KEYLOCK_ECO)
signoff: gds eco keylock compact
	@status=0; \
	$(MAKE) -k own-checks BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	$(MAKE) -k eco-own-checks THREADS=$(THREADS) || status=1; \
	$(MAKE) -k keylock-own-checks THREADS=$(THREADS) || status=1; \
	$(MAKE) -k compact-own-checks THREADS=$(THREADS) || status=1; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  signoff run signoff/secoc_cmac.toml -j $(THREADS) -D variant=$${revision%%:*} -D build=$${revision#*:} \
	    $(SIGNOFF_FLAGS) --out build/signoff/secoc_cmac-$${revision%%:*} || status=1; \
	done; \
	signoff run signoff/secoc_cmac_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/secoc_cmac_compact || status=1; \
	exit $$status

# Kit decks on the layouts that ship
# The density rules and the kit's extra DRC rules take about an hour a run on
# this die, so make signoff leaves them out. make decks runs them once on each
# lock revision's GDS, from a copy of the sign-off configuration with that deck
# switched on.
DECK_NAMES := density extra
DECK_VARIANTS := base_keylock eco_keylock
DECK_RUNS := $(foreach deck,$(DECK_NAMES),$(foreach variant,$(DECK_VARIANTS),deck-$(deck)-$(variant)))
COMPACT_DECK_RUNS := $(foreach deck,$(DECK_NAMES),deck-$(deck)-compact)
.PHONY: decks $(DECK_RUNS) $(COMPACT_DECK_RUNS)
decks: $(DECK_RUNS) $(COMPACT_DECK_RUNS)

# The compact derivative's GDS, from a copy of its own configuration
$(COMPACT_DECK_RUNS): deck-%-compact: compact
	@mkdir -p build/decks
	@case $* in \
	  density) setting='extra_rules = false\ndensity = true' ;; \
	  extra) setting='extra_rules = true' ;; \
	esac; \
	sed "s/^extra_rules = false$$/$$setting/" signoff/secoc_cmac_compact.toml > build/decks/$*-compact.toml; \
	deck=$*; grep -q "^$${deck/extra/extra_rules} = true$$" build/decks/$*-compact.toml || \
	  { echo "decks: no [decks] setting to switch in signoff/secoc_cmac_compact.toml"; exit 1; }; \
	echo "== $* rules on the compact derivative"; \
	signoff run build/decks/$*-compact.toml --only drc -j $(THREADS) --out build/signoff/deck-$*-compact

$(DECK_RUNS): deck-%: keylock
	@mkdir -p build/decks
	@deck=$(word 1,$(subst -, ,$*)); variant=$(word 2,$(subst -, ,$*)); \
	case $$deck in \
	  density) setting='extra_rules = false\ndensity = true' ;; \
	  extra) setting='extra_rules = true' ;; \
	esac; \
	sed "s/^extra_rules = false$$/$$setting/" signoff/secoc_cmac.toml > build/decks/$*.toml; \
	grep -q "^$${deck/extra/extra_rules} = true$$" build/decks/$*.toml || { echo "decks: no [decks] setting to switch in signoff/secoc_cmac.toml"; exit 1; }; \
	echo "== $$deck rules on $$variant"; \
	signoff run build/decks/$*.toml --only drc -j $(THREADS) -D variant=$$variant -D build=build/$(DESIGN)_$$variant \
	  --out build/signoff/deck-$*

# Compact derivative
# The same netlist in an outline a fifth smaller, laid out by the same stage
# scripts with the settings of flow/settings_compact.tcl over the base's, in
# its own build folder. It has no I/O or lock revision.
COMPACT_BUILD := build/$(DESIGN)_compact
COMPACT_FLAGS  = BUILD=$(COMPACT_BUILD) SYNTH_DIR=$(SYNTH_DIR) FLOW_SETTINGS=flow/settings_compact.tcl \
                 FLOW_TCL="$(FLOW_TCL) flow/settings_compact.tcl" THREADS=$(THREADS) OUTLINE_FAULT="2368.80 1186.92"
.PHONY: compact compact-own-checks
compact: synth
	$(MAKE) gds $(COMPACT_FLAGS)

compact-own-checks: compact
	$(MAKE) -k own-checks compact-floorplan-fault-checks $(COMPACT_FLAGS)

# The derivative's floorplan check on a bad outline, beside its own checks
.PHONY: compact-floorplan-fault-checks
compact-floorplan-fault-checks: outline-fault


# Any other target of the flow on the derivative, such as compact-place
compact-%: synth
	$(MAKE) $* $(COMPACT_FLAGS)

# Continuous integration
ci:
	THREADS=$(THREADS) scripts/run_ci.sh

clean:
	rm -rf $(BUILD)
include flow/backend.mk
include eco/eco.mk
include eco/keylock/source.mk
include eco/keylock/keylock.mk

# Hand-off views of the derivative, in its own folder
ifneq ($(BUILD),$(COMPACT_BUILD))
$(eval $(call view_rules,$(COMPACT_BUILD),$(SDC_FILES),build/signoff/secoc_cmac_compact))

views: $(COMPACT_BUILD)-views
endif
