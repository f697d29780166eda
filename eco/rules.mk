ECO_BUILD := build/axim_lpm_eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources

# release 1.2 sources: the frozen RTL and bench with the change's patches applied to a copy
eco-sources:
	$(STAGE) $(ECO_BUILD)/stamps/sources $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES) -- \
	  bash -c "rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb $(ECO_SOURCES)/ && \
	    for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < \$$patch || exit 1; done"
