# RELEASE 1.4 SOURCES
# The RTL and testbench patches are applied to copies under build/eco/src, never to rtl/ or tb/,
# so that release 1.3 still builds from its own files.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_BASE_FILES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_BASE_FILES) eco/eco.mk
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied
