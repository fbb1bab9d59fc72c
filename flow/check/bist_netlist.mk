# MEMORY BIST ON THE NETLIST
BIST_NETLIST_RUN = python3 $(CURDIR)/tests/bist_netlist/run_bist_netlist.py
BIST_NETLIST_OUT := $(CURDIR)/build/bist_netlist$(CHECK_SUFFIX)
BIST_NETLIST_CASES := $(CURDIR)/tests/cases
BIST_NETLIST_SLICE_ODB ?= $(CURDIR)/build/mmu_slice/results/asap7/mmu_slice/base/6_final.odb
BIST_NETLIST_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
BIST_NETLIST_SLICE = --top mmu_slice --odb $(BIST_NETLIST_SLICE_ODB)

.PHONY: bist-netlist bist-netlist-slice bist-netlist-top bist-netlist-bad

bist-netlist: bist-netlist-slice bist-netlist-top

# Each target runs the BIST fault-free and then with the stuck bits below, from one compiled netlist.
bist-netlist-slice:
	$(BIST_NETLIST_RUN) --out $(BIST_NETLIST_OUT)/slice $(BIST_NETLIST_SLICE) \
	  --stuck 'u_config.lookup[2]' --stuck-bit 1000 --stuck-value 0

# Five slices get one stuck macro each, every macro once, and three stay fault-free, so the fail bits must land
# on the right slices as well as the right macros.
bist-netlist-top:
	$(BIST_NETLIST_RUN) --out $(BIST_NETLIST_OUT)/top --top mmu_top --odb $(BIST_NETLIST_TOP_ODB) \
	  --slice-odb $(BIST_NETLIST_SLICE_ODB) --stuck 'u_slice_0.u_config.lookup[0]' \
	  --stuck 'u_slice_2.u_config.lookup[1]' --stuck 'u_slice_3.u_watchdog' --stuck 'u_slice_5.u_config.lookup[2]' \
	  --stuck 'u_slice_7.u_config.lookup[3]' --stuck-bit 1471 --stuck-value 1

# A stuck watchdog bit expected to pass, a stuck bit expected in the wrong macro, and a stuck name written as the
# netlist escapes it, which the macro model never matches, must each fail with the lines listed in tests/cases.
bist-netlist-bad:
	$(BIST_NETLIST_RUN) --out $(BIST_NETLIST_OUT)/bad_clean $(BIST_NETLIST_SLICE) --stuck 'u_watchdog' \
	  --expect none --expect-failure $(BIST_NETLIST_CASES)/bist_netlist_fault_expected_clean.expected
	$(BIST_NETLIST_RUN) --out $(BIST_NETLIST_OUT)/bad_macro $(BIST_NETLIST_SLICE) --stuck 'u_config.lookup[2]' \
	  --expect 0:1 --expect-failure $(BIST_NETLIST_CASES)/bist_netlist_wrong_macro.expected
	$(BIST_NETLIST_RUN) --out $(BIST_NETLIST_OUT)/bad_name $(BIST_NETLIST_SLICE) \
	  --stuck '\u_config.lookup[1].copy.memory' \
	  --expect-failure $(BIST_NETLIST_CASES)/bist_netlist_escaped_name.expected
