# Patched sources of ECO eco2

ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv model/*.py tb/*.sv tests/cases/*/*))

.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/applied

$(ECO2_BUILD)/stamps/src.sum: FORCE
	$(call stamp,$(ECO2_COPIED) $(ECO2_PATCHES) eco/eco2/src.mk)

# Copy release 2.0's sources and apply the patches in order
$(ECO2_SRC)/applied: $(ECO2_BUILD)/stamps/src.sum
	@echo "eco2: applying $(notdir $(ECO2_PATCHES)) to a copy of the sources"
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl model tb $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do \
	    echo "eco2: $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@if find $(ECO2_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco2: a patch left rejects"; exit 1; fi
	touch $@
