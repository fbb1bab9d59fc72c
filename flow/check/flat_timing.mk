# FLAT TIMING
FLAT_TIMING_RUN = tclsh $(CURDIR)/flow/check/flat_timing.tcl
FLAT_TIMING_WORK := $(CURDIR)/build/flat_timing$(CHECK_SUFFIX)
FLAT_TIMING_CASES := $(CURDIR)/tests/cases

FLAT_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= $(CURDIR)/build/mmu_slice/results/asap7/mmu_slice/base/6_final.v
FLAT_SLICE_SPEF ?= $(CURDIR)/build/mmu_slice/results/asap7/mmu_slice/base/6_final.spef

# FLAT_WITHOUT_TOP_SPEF = 1 times a top that has no SPEF yet, and the result is then not sign-off. The limit of
# unannotated nets counts nets with a load, and covers a few nets that the extraction may leave without wire.
FLAT_WITHOUT_TOP_SPEF ?= 0
FLAT_UNANNOTATED_LIMIT ?= 20
FLAT_CORNERS ?= SS FF
FLAT_MODES ?=
FLAT_THREADS ?= 2
# Sessions that run side by side, each with FLAT_THREADS threads.
FLAT_JOBS ?= 1
FLAT_SESSION_SECONDS ?= 3600
FLAT_PATH_COUNT ?= 5

flat_timing_env = FLOW_HOME=$(FLOW_HOME) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	FLAT_WITHOUT_TOP_SPEF=$(FLAT_WITHOUT_TOP_SPEF) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_THREADS=$(FLAT_THREADS) FLAT_JOBS=$(FLAT_JOBS) FLAT_SESSION_SECONDS=$(FLAT_SESSION_SECONDS) FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
	FLAT_EXTRA_SDC= FLAT_SKIP_SLICE_SPEF= FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)"

.PHONY: flat-timing flat-timing-bad

flat-timing:
	$(flat_timing_env) FLAT_OUT=$(FLAT_TIMING_WORK)/run $(FLAT_TIMING_RUN)

# Each bad input must fail with the lines listed in tests/cases: a top without its SPEF and without the option that
# allows it, a slice instance whose SPEF is left out, and a core clock shortened to 700 ps. The last two time one
# mode at one corner.
FLAT_BAD := $(FLAT_TIMING_WORK)/bad

flat-timing-bad:
	mkdir -p $(FLAT_BAD)
	status=0; $(flat_timing_env) FLAT_OUT=$(FLAT_BAD)/no_top_spef FLAT_TOP_SPEF=$(FLAT_BAD)/missing.spef \
	  FLAT_WITHOUT_TOP_SPEF=0 $(FLAT_TIMING_RUN) > $(FLAT_BAD)/no_top_spef.out 2>&1 || status=$$?; \
	$(call expect_failure,flat_timing,$(FLAT_BAD)/no_top_spef.out,$(FLAT_TIMING_CASES)/flat_timing_no_top_spef.expected)
	status=0; $(flat_timing_env) FLAT_OUT=$(FLAT_BAD)/slice_spef_left_out FLAT_SKIP_SLICE_SPEF=u_slice_5 \
	  FLAT_CORNERS=SS FLAT_MODES=func $(FLAT_TIMING_RUN) > $(FLAT_BAD)/slice_spef_left_out.out 2>&1 || status=$$?; \
	$(call expect_failure,flat_timing,$(FLAT_BAD)/slice_spef_left_out.out,$(FLAT_TIMING_CASES)/flat_timing_slice_spef_left_out.expected)
	status=0; $(flat_timing_env) FLAT_OUT=$(FLAT_BAD)/short_clock \
	  FLAT_EXTRA_SDC=$(FLAT_TIMING_CASES)/flat_timing_short_clock.sdc \
	  FLAT_CORNERS=SS FLAT_MODES=func $(FLAT_TIMING_RUN) > $(FLAT_BAD)/short_clock.out 2>&1 || status=$$?; \
	$(call expect_failure,flat_timing,$(FLAT_BAD)/short_clock.out,$(FLAT_TIMING_CASES)/flat_timing_short_clock.expected)
