# Patched sources of ECO eco1

ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv model/*.py tb/*.sv tests/cases/*/*))
ECO1_RTL := $(sort $(wildcard $(ECO1_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/applied

$(ECO1_BUILD)/stamps/src.sum: FORCE
	$(call stamp,$(ECO1_COPIED) $(ECO1_PATCHES) eco/eco1/src.mk)

# Copy release 1.1's sources and apply the patches in order
$(ECO1_SRC)/applied: $(ECO1_BUILD)/stamps/src.sum
	@echo "eco1: applying $(notdir $(ECO1_PATCHES)) to a copy of the sources"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl model tb $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	    echo "eco1: $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@if find $(ECO1_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco1: a patch left rejects"; exit 1; fi
	touch $@

