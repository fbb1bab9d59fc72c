# SCAN FLUSH
SCAN_FLUSH_RUN = python3 $(CURDIR)/tests/scan_flush/run_scan_flush.py
SCAN_FLUSH_OUT := $(CURDIR)/build/scan_flush$(CHECK_SUFFIX)
SCAN_FLUSH_CASES := $(CURDIR)/tests/cases

# Each level is flushed on its routed database when there is one, else on the placed one. The chain list is
# written at global placement and stays valid, because later stages add buffers to the chains but do not reorder
# them.
scan_flush_odb = $(firstword $(wildcard $(1)/6_final.odb) $(1)/3_place.odb)
SCAN_FLUSH_SLICE_ODB ?= $(call scan_flush_odb,$(SLICE_RESULTS))
SCAN_FLUSH_TOP_ODB ?= $(call scan_flush_odb,$(CHECK_TOP_RESULTS))
SCAN_FLUSH_SLICE = --odb $(SCAN_FLUSH_SLICE_ODB) --chains $(SLICE_RESULTS)/scan_chains.txt --top mmu_slice

.PHONY: scan-flush scan-flush-slice scan-flush-top scan-flush-bad

scan-flush: scan-flush-slice scan-flush-top

scan-flush-slice:
	$(SCAN_FLUSH_RUN) --out $(SCAN_FLUSH_OUT)/slice $(SCAN_FLUSH_SLICE)

# The top's netlist has the slices as black boxes, so the slice netlist goes in with it and all 99 chains are
# flushed, the slices' 96 through the top's scan ports.
scan-flush-top:
	$(SCAN_FLUSH_RUN) --out $(SCAN_FLUSH_OUT)/top --odb $(SCAN_FLUSH_TOP_ODB) \
	  --chains $(CHECK_TOP_RESULTS)/scan_chains.txt --top mmu_top --axi-clk \
	  --slice-odb $(SCAN_FLUSH_SLICE_ODB) --slice-chains $(SLICE_RESULTS)/scan_chains.txt

# A length off by one in what the bench expects of chain 5, and a copy of the netlist in which chain 4 skips a
# flop, must each fail the slice flush with the lines listed in tests/cases.
scan-flush-bad:
	$(SCAN_FLUSH_RUN) --out $(SCAN_FLUSH_OUT)/bad_length $(SCAN_FLUSH_SLICE) --adjust-length 5:1 \
	  --expect-failure $(SCAN_FLUSH_CASES)/scan_flush_length_off.expected
	$(SCAN_FLUSH_RUN) --out $(SCAN_FLUSH_OUT)/bad_link $(SCAN_FLUSH_SLICE) --break-link 4:100 \
	  --expect-failure $(SCAN_FLUSH_CASES)/scan_flush_broken_link.expected
