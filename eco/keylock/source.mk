# secoc_cmac lock revisions: patched copy of the released RTL and testbench

.PHONY: keylock-source

KEYLOCK_BUILD  := build/$(DESIGN)_keylock
KEYLOCK_SRC    := $(KEYLOCK_BUILD)/src
KEYLOCK_PATCH  := eco/keylock/keylock.patch
KEYLOCK_FAULTS := $(sort $(wildcard tests/cases/faults/*.patch))
KEYLOCK_INPUTS := $(sort $(shell find rtl tb -type f)) design.json $(KEYLOCK_PATCH) $(KEYLOCK_FAULTS) \
                  eco/keylock/make_design.py eco/keylock/source.mk

# Patched copy
# It is made again from scratch when the content of an input changes. The
# planted faults name the files of the copy, and each must apply to it. They
# are tried from inside the copy, with the copy's folders stripped, because
# patch refuses a path through build/ where that link leaves the project.
FAULT_STRIP := $(words $(subst /, ,$(KEYLOCK_SRC)) a)

$(KEYLOCK_BUILD)/inputs.sha256: FORCE
	@mkdir -p $(KEYLOCK_BUILD)
	@$(STAMP) $@ $(KEYLOCK_INPUTS)

$(KEYLOCK_SRC)/design.json: $(KEYLOCK_BUILD)/inputs.sha256
	@echo "== keylock source"
	rm -rf $(KEYLOCK_SRC)
	mkdir -p $(KEYLOCK_SRC)/faults
	cp -r rtl tb $(KEYLOCK_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(KEYLOCK_SRC) < $(KEYLOCK_PATCH)
	@for fault in $(KEYLOCK_FAULTS); do \
	  copy=$(KEYLOCK_SRC)/faults/$$(basename $$fault); \
	  sed -E 's#^(---|\+\+\+) ([ab])/(rtl|tb)/#\1 \2/$(KEYLOCK_SRC)/\3/#' $$fault > $$copy; \
	  if ! patch -p$(FAULT_STRIP) --dry-run -d $(KEYLOCK_SRC) < $$copy > $(KEYLOCK_BUILD)/fault_check.log 2>&1; then \
	    cat $(KEYLOCK_BUILD)/fault_check.log; echo "keylock-source: $$copy does not apply to the copy"; exit 1; \
	  fi; \
	  echo "fault $$copy applies to the copy"; \
	done
	$(PYTHON) eco/keylock/make_design.py design.json $(KEYLOCK_SRC) $@

keylock-source: $(KEYLOCK_SRC)/design.json
