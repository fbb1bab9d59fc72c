ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_WORK := $(ECO_ROOT)/build/eco
ECO_PATCHES := $(ECO_ROOT)/eco/rtl.patch $(ECO_ROOT)/eco/bench.patch

.PHONY: eco-sources base-rtl base-rtl-bad

# BASE RTL
# The base is built from the RTL of release 1.1, pinned by its commit. The bad input is the commit before the RTL
# freeze, whose slice reset differs.
BASE_RTL_COMMIT := bf2c378
BASE_RTL_FILES := rtl design.json designs/mmu_slice.json

base-rtl:
	cd $(ECO_ROOT) && git diff --quiet $(BASE_RTL_COMMIT) -- $(BASE_RTL_FILES) \
	  || { echo "base-rtl: the RTL differs from $(BASE_RTL_COMMIT)"; git diff --stat $(BASE_RTL_COMMIT) -- $(BASE_RTL_FILES); exit 1; }
	@echo "base-rtl: the RTL is that of $(BASE_RTL_COMMIT)"

base-rtl-bad:
	cd $(ECO_ROOT) && if git diff --quiet 25b48da^ -- $(BASE_RTL_FILES); then \
	  echo "base-rtl-bad: a commit of other RTL compared equal"; exit 1; fi
	@echo "base-rtl-bad: the commit before the RTL freeze differs, as it must"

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

# SYNTHESIS OF THE PATCHED RTL
# The top's own files from the patched copy, synthesized as the base is, into the eco variant of the top's flow.
ECO_RESULTS := $(TOP_WORK)/results/asap7/mmu_top/eco
ECO_TOP_FILES = $(shell python3 -c 'import json, sys; top = json.load(open(sys.argv[1]))["files"]; \
  slice = set(json.load(open(sys.argv[2]))["files"]) - {"rtl/mmu_pkg.sv"}; \
  print(" ".join(sys.argv[3] + "/" + name[len("build/eco/src/"):] for name in top \
  if name[len("build/eco/src/"):] not in slice))' $(ECO_WORK)/design.json $(ECO_ROOT)/designs/mmu_slice.json $(ECO_WORK)/src)

.PHONY: eco-synth eco-patch eco-route eco-final eco
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_WORK)/design.json $(TOP_VIEWS)
	$(TOP_ORFS) FLOW_VARIANT=eco VERILOG_FILES="$(ECO_TOP_FILES)" synth

# PATCH
# The changed points, their cones cut at nets of the base, mapped onto spare types and given spares.
ECO_LIBERTY := $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz, \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
ECO_SCRIPTS := $(wildcard $(ECO_ROOT)/flow/eco/*.py)

eco-patch: $(ECO_WORK)/patch/edits.tcl

# The base's setup slack and arrival at each logic pin (SS, its own parasitics), by which the patch chooses the base
# pins where a change enters and holds late nets out of its cones.
$(ECO_WORK)/base_slack.txt: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(ECO_ROOT)/flow/eco/slack.tcl
	mkdir -p $(dir $@)
	$(TOP_ORFS) ECO_SLACK=$@.tmp RUN_SCRIPT=$(ECO_ROOT)/flow/eco/slack.tcl RUN_LOG_NAME_STEM=6_eco_slack run
	mv $@.tmp $@

$(ECO_WORK)/patch/edits.tcl: $(ECO_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.def \
  $(ECO_WORK)/base_slack.txt $(ECO_SCRIPTS)
	python3 $(ECO_ROOT)/flow/eco/patch.py --base $(TOP_RESULTS)/6_final.v --base-def $(TOP_RESULTS)/6_final.def \
	  --new $(ECO_RESULTS)/1_2_yosys.v --liberty $(ECO_LIBERTY) --block $(TOP_SLICE_VIEWS)/mmu_slice_ss.lib \
	  --slack $(ECO_WORK)/base_slack.txt --work $(ECO_WORK)/patch

# CONNECTION AND ROUTING
# The spares are connected on a copy of the routed base database and the changed nets routed. ORFS then writes
# the final database, netlist, parasitics and GDS of the eco variant as it does for the base.
eco-route: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/patch/edits.tcl $(TOP_RESULTS)/6_final.odb $(ECO_ROOT)/flow/eco/apply.tcl \
  $(ECO_ROOT)/flow/eco/session.tcl $(TOP_FLOW)/route.tcl $(wildcard $(ECO_ROOT)/flow/common/route_*)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco ECO_EDITS=$(ECO_WORK)/patch/edits.tcl RUN_SCRIPT=$(ECO_ROOT)/flow/eco/apply.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_RESULTS)/spare_cells.txt $(ECO_RESULTS)/

# ESTIMATE
# The patch's timing on placement estimates before it is routed, a report only (flow/eco/estimate.tcl).
.PHONY: eco-estimate
eco-estimate: $(ECO_WORK)/patch/edits.tcl $(TOP_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco ECO_EDITS=$(ECO_WORK)/patch/edits.tcl RUN_SCRIPT=$(ECO_ROOT)/flow/eco/estimate.tcl \
	  RUN_LOG_NAME_STEM=6_0_estimate run

eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# VERIFICATION
# The final netlist of the change against the synthesized patched RTL, with the new registers taken as the spares
# that hold them. The bad input is the base netlist itself, which lacks the change and must fail.
ECO_VERIFY = python3 $(ECO_ROOT)/flow/eco/patch.py --base-def $(TOP_RESULTS)/6_final.def --new $(ECO_RESULTS)/1_2_yosys.v \
  --liberty $(ECO_LIBERTY) --block $(TOP_SLICE_VIEWS)/mmu_slice_ss.lib --verify $(ECO_WORK)/patch/patch_report.txt

.PHONY: eco-verify eco-verify-bad
eco-verify: $(ECO_RESULTS)/6_final.gds
	$(ECO_VERIFY) --base $(ECO_RESULTS)/6_final.v --work $(ECO_WORK)/verify

eco-verify-bad: $(ECO_WORK)/patch/edits.tcl
	if $(ECO_VERIFY) --base $(TOP_RESULTS)/6_final.v --work $(ECO_WORK)/verify_bad; then \
	  echo "eco-verify-bad: the base netlist passed as the change"; exit 1; fi

eco: eco-final eco-verify eco-verify-bad

# PICTURE
# The band of the changed top, with the spares taken in red and the change's new nets in blue.
ECO_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SLICE_VIEWS)/mmu_slice.lef

.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.gds
	sed -n '/^# spare gates taken/,/^# spares used/p' $(ECO_WORK)/patch/patch_report.txt > $(ECO_WORK)/spares_taken.txt
	sed -n '/^# new registers/,/^# removed/p' $(ECO_WORK)/patch/patch_report.txt | awk '!/^#/ { print $$2 }' \
	  >> $(ECO_WORK)/spares_taken.txt
	klayout -b -r $(ECO_ROOT)/flow/eco/picture.py -rd layout=$(ECO_RESULTS)/6_final.def -rd lefs="$(ECO_LEFS)" \
	  -rd used=$(ECO_WORK)/spares_taken.txt -rd window="0 225 159.852 252" -rd png=$(ECO_WORK)/band.png -rd width=1000
