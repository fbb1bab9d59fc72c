ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_WORK := $(ECO_ROOT)/build/eco
ECO_PATCHES := $(ECO_ROOT)/eco/rtl.patch $(ECO_ROOT)/eco/bench.patch

.PHONY: eco-sources

# PATCHED SOURCES
# The base's RTL and bench stay as they are. The change is applied to a copy, and a design description of the copy
# goes beside it for the sign-off command's eco variant.
eco-sources: $(ECO_WORK)/design.json

$(ECO_WORK)/design.json: $(ECO_PATCHES) $(ECO_ROOT)/design.json $(ECO_ROOT)/flow/eco/design.py \
  $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*)
	rm -rf $(ECO_WORK)/src
	mkdir -p $(ECO_WORK)/src
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_WORK)/src/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(ECO_WORK)/src < $$patch || exit 1; done
	cd $(ECO_ROOT) && python3 flow/eco/design.py design.json build/eco/src > $@.tmp
	mv $@.tmp $@
