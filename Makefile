SHELL := /bin/bash

# sources, as the design descriptions list them, without the macro models
LANE_JSON := designs/spmv_lane.json
CLUSTER_JSON := design.json
design_files = $(filter-out macros/%,$(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)))
LANE_RTL := $(call design_files,$(LANE_JSON))
CLUSTER_RTL := $(call design_files,$(CLUSTER_JSON))

# synthesis reads the functional constraints, the layout the flow constraints
SYNTH_DIR := build/synth
LANE_SYNTH_SDC := constraints/spmv_lane.func.sdc
CLUSTER_SYNTH_SDC := constraints/spmv_cluster.func.sdc
LANE_NETLIST := $(CURDIR)/$(SYNTH_DIR)/spmv_lane/spmv_lane.v
CLUSTER_NETLIST := $(CURDIR)/$(SYNTH_DIR)/spmv_cluster/spmv_cluster.v
LANE_SDC := $(CURDIR)/constraints/spmv_lane.flow.sdc
CLUSTER_SDC := $(CURDIR)/constraints/spmv_cluster.flow.sdc

include tools/tools.mk
include flow/flow.mk

# the lane's slow timing view, once its layout has written it
LANE_SLOW_LIB = $(LANE_VIEWS)/spmv_lane_slow.lib

# placed lane, for the equivalence check and the early sign-off run
LANE_PLACED_DEF = $(LANE_RESULTS)/3_place.def
LANE_PLACED_NETLIST = $(SYNTH_DIR)/spmv_lane/placed.v

SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
# whole runs hold the extracted layout in every job, so they run fewer at a time
SIGNOFF_FULL_JOBS ?= 4
SIGNOFF_DIR := build/signoff

CI_DIR ?= build/ci
CI_STEPS := bump-sources bench-lane bench-cluster lane-latency place-lane eq-lane early-lane early-cluster floorplan-check

.PHONY: all synth synth-lane synth-cluster synth-report cell-mix cell-mix-final sdc-check early-lane-synth early-cluster \
        design-check bench-lane bench-cluster eq-lane eq-lane-synth early-lane test ci \
        signoff signoff-lane signoff-cluster signoff-lane-run signoff-cluster-run layout-cluster

all: synth

# synthesis
synth: synth-lane synth-cluster

synth-lane: $(LANE_NETLIST)

synth-cluster: $(CLUSTER_NETLIST)

$(LANE_NETLIST): $(LANE_RTL) $(LANE_SYNTH_SDC) tools/synth.tcl tools/tools.mk
	$(if $(LANE_RTL),,$(error $(LANE_JSON) lists no sources))
	$(call synthesize_netlist,spmv_lane,$(dir $@),$(LANE_SYNTH_SDC),$(LANE_RTL))

# the lane stays a black box at the cluster, timed by its own view where there is one
$(CLUSTER_NETLIST): $(CLUSTER_RTL) $(CLUSTER_SYNTH_SDC) tools/synth.tcl tools/tools.mk
	$(if $(CLUSTER_RTL),,$(error $(CLUSTER_JSON) lists no sources))
	$(call synthesize_netlist,spmv_cluster,$(dir $@),$(CLUSTER_SYNTH_SDC),$(CLUSTER_RTL),blackbox=spmv_lane $(if $(wildcard $(LANE_SLOW_LIB)),extra_lib=$(LANE_SLOW_LIB)))

# cell counts, threshold mix and slow-corner timing of both netlists
synth-report: synth
	python3 scripts/cell_mix.py $(LANE_NETLIST) spmv_lane | tee $(SYNTH_DIR)/spmv_lane/cell_mix.txt
	python3 scripts/cell_mix.py $(CLUSTER_NETLIST) spmv_cluster | tee $(SYNTH_DIR)/spmv_cluster/cell_mix.txt
	NETLIST=$(LANE_NETLIST) TOP=spmv_lane SDC=$(LANE_SYNTH_SDC) REPORT=$(SYNTH_DIR)/spmv_lane/timing.txt \
	  sta -no_init -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/spmv_lane/timing.log 2>&1
	NETLIST=$(CLUSTER_NETLIST) TOP=spmv_cluster SDC=$(CLUSTER_SYNTH_SDC) REPORT=$(SYNTH_DIR)/spmv_cluster/timing.txt \
	  EXTRA_LIBS="$(wildcard $(LANE_SLOW_LIB))" sta -no_init -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/spmv_cluster/timing.log 2>&1
	grep -H -A1 'worst slack' $(SYNTH_DIR)/spmv_lane/timing.txt $(SYNTH_DIR)/spmv_cluster/timing.txt

# SLVT share, at most 28% of the cells, of the synthesized and of the routed netlists
cell-mix: synth
	python3 scripts/cell_mix.py $(LANE_NETLIST) spmv_lane --max-slvt-pct 28
	python3 scripts/cell_mix.py $(CLUSTER_NETLIST) spmv_cluster --max-slvt-pct 28

cell-mix-final:
	python3 scripts/cell_mix.py $(LANE_RESULTS)/6_final.v spmv_lane --max-slvt-pct 28
	python3 scripts/cell_mix.py $(CLUSTER_RESULTS)/6_final.v spmv_cluster --max-slvt-pct 28

# constraints against the limits on the synthesized netlists, every mode and corner
sdc-check: early-lane-synth early-cluster

early-lane-synth: $(LANE_NETLIST)
	$(SIGNOFF) run signoff/spmv_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_NETLIST) --out $(SIGNOFF_DIR)/spmv_lane.early_synth

# the lane has no views before its own layout, so the cluster's early run takes it by its ports
early-cluster: $(CLUSTER_NETLIST)
	$(SIGNOFF) run signoff/spmv_cluster.toml -j $(SIGNOFF_JOBS) -D lane=early --early $(CLUSTER_NETLIST) --out $(SIGNOFF_DIR)/spmv_cluster.early

# design descriptions, locked limits and testbench
design-check:
	$(SIGNOFF) run signoff/spmv_lane.toml --only lock,design --out $(SIGNOFF_DIR)/spmv_lane.design
	$(SIGNOFF) run signoff/spmv_cluster.toml --only lock,design --out $(SIGNOFF_DIR)/spmv_cluster.design

# the testbench with its mutants and coverage
bench-lane:
	$(SIGNOFF) run signoff/spmv_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/spmv_lane.bench

bench-cluster:
	$(SIGNOFF) run signoff/spmv_cluster.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/spmv_cluster.bench

# lane layout through global placement, its equivalence to the RTL and its constraints
place-lane: $(LANE_NETLIST)

eq-lane: place-lane
	DEF=$(LANE_PLACED_DEF) NETLIST=$(LANE_PLACED_NETLIST) MACRO_LEFS="$(LANE_MACRO_LEFS)" \
	  openroad -no_init -exit scripts/def_to_verilog.tcl > $(SYNTH_DIR)/spmv_lane/placed.log 2>&1
	$(call prove_equivalence,spmv_lane,$(LANE_PLACED_NETLIST),$(SYNTH_DIR)/spmv_lane/stages,$(SYNTH_DIR)/eq/spmv_lane_placed,$(LANE_RTL),core_clk)

eq-lane-synth: $(LANE_NETLIST)
	$(call prove_equivalence,spmv_lane,$(LANE_NETLIST),$(SYNTH_DIR)/spmv_lane/stages,$(SYNTH_DIR)/eq/spmv_lane,$(LANE_RTL),core_clk)

early-lane: place-lane
	$(SIGNOFF) run signoff/spmv_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_PLACED_DEF) --out $(SIGNOFF_DIR)/spmv_lane.early

# the cluster bench's short runs with every lane at the smallest and the largest accepted ROW_SLOTS
ROW_SLOTS_DIR ?= build/row_slots
.PHONY: row-slots
row-slots:
	python3 scripts/row_slots.py --sizes 12 24 --work $(ROW_SLOTS_DIR) --jobs 4 --build '$(ROW_SLOTS_BUILD)' --run '$(ROW_SLOTS_RUN)'

# the drop analysis's feed points, generated from the cluster's bump map; the committed copy must match
BUMP_SOURCES := signoff/spmv_cluster.bumps.toml
.PHONY: bump-sources
bump-sources:
	mkdir -p $(SYNTH_DIR)
	tclsh scripts/bump_sources.tcl 200 400 $(SYNTH_DIR)/bumps.toml
	cmp $(SYNTH_DIR)/bumps.toml $(BUMP_SOURCES) || { echo "$(BUMP_SOURCES) differs from the bump map: run tclsh scripts/bump_sources.tcl 200 400 $(BUMP_SOURCES)"; exit 1; }

# continuous integration: every step runs, and the run fails if one of them fails
test ci:
	@mkdir -p $(CI_DIR); \
	: > $(CI_DIR)/steps.txt; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	  if [ $$result = FAIL ]; then tail -25 $(CI_DIR)/$$step.log; fi; \
	done; \
	passed=$$(grep -c '^PASS' $(CI_DIR)/steps.txt); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/steps.txt); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the project's own sign-off scripts, on the final netlists; CHECK_STAGE=placed takes the placed ones
CHECK_STAGE ?= final
CHECKS_DIR := build/checks
CLUSTER_PLACED_NETLIST = $(SYNTH_DIR)/spmv_cluster/placed.v
LANE_CHECK_NETLIST = $(if $(filter placed,$(CHECK_STAGE)),$(LANE_PLACED_NETLIST),$(LANE_RESULTS)/6_final.v)
CLUSTER_CHECK_NETLIST = $(if $(filter placed,$(CHECK_STAGE)),$(CLUSTER_PLACED_NETLIST),$(CLUSTER_RESULTS)/6_final.v)
CHECK_NETLISTS = $(if $(filter placed,$(CHECK_STAGE)),placed-netlists)

.PHONY: checks placed-netlists lane-latency scan-shift fourstate bist-netlist flat-timing clock-slew clock-census clock-power vt-census

checks: lane-latency scan-shift fourstate bist-netlist flat-timing clock-slew clock-census clock-power vt-census

# row latency of one lane from its RTL against the plan's budget
lane-latency:
	python3 scripts/lane_latency.py --rtl $(LANE_RTL) --work $(CHECKS_DIR)/lane_latency --simulator '$(CHECK_SIMULATE)'

# netlists of both placed levels
placed-netlists: place-cluster
	DEF=$(LANE_PLACED_DEF) NETLIST=$(LANE_PLACED_NETLIST) MACRO_LEFS="$(LANE_MACRO_LEFS)" \
	  openroad -no_init -exit scripts/def_to_verilog.tcl > $(SYNTH_DIR)/spmv_lane/placed.log 2>&1
	DEF=$(CLUSTER_RESULTS)/3_place.def NETLIST=$(CLUSTER_PLACED_NETLIST) MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" \
	  openroad -no_init -exit scripts/def_to_verilog.tcl > $(SYNTH_DIR)/spmv_cluster/placed.log 2>&1

# scan shift through every chain, of the lane alone and of the cluster with its lanes
scan-shift: $(CHECK_NETLISTS)
	python3 scripts/scan_shift.py --top spmv_lane --netlist $(LANE_CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/scan_shift/spmv_lane --simulator '$(CHECK_SIMULATE)'
	python3 scripts/scan_shift.py --top spmv_cluster --netlist $(CLUSTER_CHECK_NETLIST) --block spmv_lane=$(LANE_CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/scan_shift/spmv_cluster --simulator '$(CHECK_SIMULATE)'

# control outputs after reset, from X: the RTL, the synthesized and the layout's netlists of each level
fourstate: $(LANE_NETLIST) $(CLUSTER_NETLIST) $(CHECK_NETLISTS)
	python3 scripts/fourstate.py --top spmv_lane --rtl $(LANE_RTL) \
	  --work $(CHECKS_DIR)/fourstate/spmv_lane.rtl --simulator '$(CHECK_SIMULATE)'
	python3 scripts/fourstate.py --top spmv_lane --netlist $(LANE_NETLIST) \
	  --work $(CHECKS_DIR)/fourstate/spmv_lane.synth --simulator '$(CHECK_SIMULATE)'
	python3 scripts/fourstate.py --top spmv_lane --netlist $(LANE_CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/fourstate/spmv_lane.$(CHECK_STAGE) --simulator '$(CHECK_SIMULATE)'
	python3 scripts/fourstate.py --top spmv_cluster --rtl $(CLUSTER_RTL) \
	  --work $(CHECKS_DIR)/fourstate/spmv_cluster.rtl --simulator '$(CHECK_SIMULATE)'
	python3 scripts/fourstate.py --top spmv_cluster --netlist $(CLUSTER_NETLIST) $(LANE_NETLIST) \
	  --work $(CHECKS_DIR)/fourstate/spmv_cluster.synth --simulator '$(CHECK_SIMULATE)'
	python3 scripts/fourstate.py --top spmv_cluster --netlist $(CLUSTER_CHECK_NETLIST) $(LANE_CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/fourstate/spmv_cluster.$(CHECK_STAGE) --simulator '$(CHECK_SIMULATE)'

# memory BIST of all 23 macros on the cluster's netlist with its lanes', and each macro with a stuck bit
bist-netlist: $(CHECK_NETLISTS)
	python3 scripts/bist_netlist.py --netlist $(CLUSTER_CHECK_NETLIST) $(LANE_CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/bist_netlist --simulator '$(CHECK_SIMULATE)'

# setup and hold of the cluster with its lanes flat, each mode at both corners, with the sign-off
# run's parasitics of each level once the layouts are final
FLAT_SPEF_CORNER = slow:SS fast:FF
flat_spef = $(if $(filter final,$(CHECK_STAGE)),TOP_SPEF=$(SIGNOFF_DIR)/spmv_cluster/parasitics/$(1).spef LANE_SPEF=$(SIGNOFF_DIR)/spmv_lane/parasitics/$(1).spef)
flat_session = MODE=$(1) CORNER=$(2) SDC=constraints/spmv_cluster.$(1).sdc TOP_NETLIST=$(CLUSTER_CHECK_NETLIST) \
  LANE_NETLIST=$(LANE_CHECK_NETLIST) REPORT=$(CHECKS_DIR)/flat_timing/$(1).$(2).rpt $(call flat_spef,$(3)) \
  $(CHECK_TIMING) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$(1).$(2).log 2>&1 || failed=1; \
  grep -h '^flat ' $(CHECKS_DIR)/flat_timing/$(1).$(2).log || { echo "flat $(1) $(2): no result"; failed=1; };

flat-timing: $(CHECK_NETLISTS)
	mkdir -p $(CHECKS_DIR)/flat_timing
	failed=0; \
	$(foreach mode,func shift mbist,$(foreach corner,$(FLAT_SPEF_CORNER),$(call flat_session,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))) \
	[ $$failed -eq 0 ]

# every level from a clean checkout to GDS, then the sign-off runs and the project's own checks;
# the lane's sign-off run goes side by side with the cluster's layout, which needs only the routed
# lane; every part runs, and the target fails if one of them failed
signoff:
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	$(MAKE) route-lane || status=1; \
	$(MAKE) signoff-lane-run > $(SIGNOFF_DIR)/spmv_lane.out 2>&1 & lane=$$!; \
	$(MAKE) layout-cluster || status=1; \
	wait $$lane || status=1; \
	cat $(SIGNOFF_DIR)/spmv_lane.out; \
	$(MAKE) signoff-cluster-run || status=1; \
	$(MAKE) cell-mix-final || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

signoff-lane: $(LANE_NETLIST)
	$(MAKE) route-lane
	$(MAKE) signoff-lane-run

signoff-lane-run:
	$(SIGNOFF) run signoff/spmv_lane.toml -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_DIR)/spmv_lane

# the cluster is synthesized again against the routed lane's view
layout-cluster:
	$(MAKE) lane-views LANE_ABSTRACT_STAGE=6_final
	rm -f $(CLUSTER_NETLIST)
	$(MAKE) $(CLUSTER_NETLIST)
	$(MAKE) route-cluster

signoff-cluster:
	$(MAKE) layout-cluster
	$(MAKE) signoff-cluster-run

signoff-cluster-run:
	$(SIGNOFF) run signoff/spmv_cluster.toml -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_DIR)/spmv_cluster

# views for chip integration of both levels, from the layouts as their whole sign-off runs read them:
# GDS, routed database and DEF, netlist, abstract, Liberty at three corners, the run's parasitics of
# each corner, and constraints by mode. Nothing is built again, and the handoff fails where a run is
# missing or recorded a file other than the one copied
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR).work
HANDOFF_VIEWS = $(HANDOFF_WORK)/views
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_MODES := func shift mbist
corner_name = $(word 1,$(subst :, ,$(1)))
corner_tag = $(word 2,$(subst :, ,$(1)))
views_log = $(1)/logs/asap7/$(2)/base/views_$(3).log

# one timing view of the routed cluster, in a session with that corner alone, from the run's parasitics
# of the corner; the typical corner takes the lane's typical view: $(1) corner, $(2) run's corner
define handoff_cluster_view
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_SCRIPTS)/cluster/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK))/cluster \
  RESULTS_DIR=$(CLUSTER_RESULTS) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SDC=$(CLUSTER_SDC) LANE_VIEWS=$(LANE_VIEWS) \
  LANE_GDS=$(LANE_RESULTS)/6_final.gds \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(LANE_VIEWS)/spmv_lane_typical.lib' \
  CORNERS=$(1) BLOCK_VIEW_STAGE=6_final BLOCK_VIEWS=$(abspath $(HANDOFF_VIEWS)) \
  BLOCK_VIEW_SPEF=$(abspath $(SIGNOFF_DIR))/spmv_cluster/parasitics/$(2).spef \
  RUN_SCRIPT=$(FLOW_SCRIPTS)/common/abstract.tcl RUN_LOG_NAME_STEM=views_$(1) run \
  > $(HANDOFF_WORK)/views_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }

endef

# each file of a level's handoff with its source: $(1) level, $(2) results folder
handoff_files = $(1).gds=$(2)/6_final.gds $(1).def=$(2)/6_final.def $(1).odb=$(2)/6_final.odb $(1).v=$(2)/6_final.v \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc=constraints/$(1).$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(call corner_tag,$(corner)).spef=$(SIGNOFF_DIR)/$(1)/parasitics/$(call corner_tag,$(corner)).spef)
# the lane's abstract and Liberty are those that the cluster's run read
HANDOFF_LANE = $(call handoff_files,spmv_lane,$(LANE_RESULTS)) spmv_lane.lef=$(LANE_VIEWS)/spmv_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),spmv_lane_$(call corner_name,$(corner)).lib=$(LANE_VIEWS)/spmv_lane_$(call corner_name,$(corner)).lib)
HANDOFF_CLUSTER_LAYOUT = $(call handoff_files,spmv_cluster,$(CLUSTER_RESULTS))
HANDOFF_CLUSTER = $(HANDOFF_CLUSTER_LAYOUT) spmv_cluster.lef=$(HANDOFF_VIEWS)/spmv_cluster.lef \
  $(foreach corner,$(HANDOFF_CORNERS),spmv_cluster_$(call corner_name,$(corner)).lib=$(HANDOFF_VIEWS)/spmv_cluster_$(call corner_name,$(corner)).lib)
HANDOFF_LANE_CHECK = --run $(SIGNOFF_DIR)/spmv_lane --run $(SIGNOFF_DIR)/spmv_cluster \
  $(addprefix --require ,spmv_lane.def spmv_lane.gds spmv_lane.lef $(foreach corner,$(HANDOFF_CORNERS),spmv_lane_$(call corner_name,$(corner)).lib))
HANDOFF_CLUSTER_CHECK = --run $(SIGNOFF_DIR)/spmv_cluster --require spmv_cluster.def --require spmv_cluster.gds

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_VIEWS)
	python3 scripts/handoff_check.py $(HANDOFF_LANE_CHECK) $(HANDOFF_LANE)
	python3 scripts/handoff_check.py $(HANDOFF_CLUSTER_CHECK) $(HANDOFF_CLUSTER_LAYOUT)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cluster_view,$(call corner_name,$(corner)),$(call corner_tag,$(corner))))
	python3 scripts/handoff_check.py --views-sdc $(LANE_VIEWS)/spmv_lane.views.sdc --views-sdc $(HANDOFF_VIEWS)/spmv_cluster.views.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),--views-log $(call corner_name,$(corner))=$(call views_log,$(FLOW_BUILD)/lane,spmv_lane,$(call corner_name,$(corner))) \
	    --views-log $(call corner_name,$(corner))=$(call views_log,$(HANDOFF_WORK)/cluster,spmv_cluster,$(call corner_name,$(corner))))
	python3 scripts/handoff_check.py $(HANDOFF_LANE_CHECK) --out $(HANDOFF_DIR)/spmv_lane $(HANDOFF_LANE)
	python3 scripts/handoff_check.py $(HANDOFF_CLUSTER_CHECK) --out $(HANDOFF_DIR)/spmv_cluster $(HANDOFF_CLUSTER)
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# drop maps of each level and rail from its whole sign-off run, coloured from no drop to the level's limit
DROP_MAP_DIR ?= $(CHECKS_DIR)/drop_map
drop_map = python3 scripts/drop_map.py --voltage $(SIGNOFF_DIR)/$(1)/ir/$(2).voltage.csv --net $(2) \
  --supply-volts 0.7 --scale-pct $(3) --pixels-per-um $(4) --out $(DROP_MAP_DIR)/$(1)_$(2).png

.PHONY: drop-map
drop-map:
	mkdir -p $(DROP_MAP_DIR)
	$(call drop_map,spmv_lane,VDD,0.8,2)
	$(call drop_map,spmv_lane,VSS,0.8,2)
	$(call drop_map,spmv_cluster,VDD,1.6,1)
	$(call drop_map,spmv_cluster,VSS,1.6,1)

# pins of each routed level by bus, edge and layer, for the integration notes
PIN_TABLE_DIR ?= build/doc

.PHONY: pin-table
pin-table:
	mkdir -p $(PIN_TABLE_DIR)
	python3 scripts/pin_table.py $(CLUSTER_RESULTS)/6_final.def --out $(PIN_TABLE_DIR)/pins_cluster.rst
	python3 scripts/pin_table.py $(LANE_RESULTS)/6_final.def --out $(PIN_TABLE_DIR)/pins_lane.rst

# clock arrival at the port registers of the routed cluster, each mode at both corners, with the
# sign-off run's parasitics and the lane's timing view of the corner
CLOCK_REPORT_DIR ?= $(CHECKS_DIR)/clock_report
CLOCK_REPORT_CLOCKS ?= core_clk fabric_clk
clock_session = MODE=$(1) CORNER=$(2) SDC=constraints/spmv_cluster.$(1).sdc DEF=$(CLUSTER_RESULTS)/6_final.def \
  SPEF=$(SIGNOFF_DIR)/spmv_cluster/parasitics/$(3).spef BLOCK_LEFS="$(CLUSTER_MACRO_LEFS)" \
  BLOCK_LIBS=$(LANE_VIEWS)/spmv_lane_$(2).lib CLOCKS="$(CLOCK_REPORT_CLOCKS)" REPORT=$(CLOCK_REPORT_DIR)/$(1).$(2).rpt \
  $(CHECK_TIMING) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$(1).$(2).log 2>&1 || failed=1; \
  grep -h '^clock ' $(CLOCK_REPORT_DIR)/$(1).$(2).log || { echo "clock $(1) $(2): no result"; failed=1; };

.PHONY: clock-report
clock-report:
	mkdir -p $(CLOCK_REPORT_DIR)
	failed=0; \
	$(foreach mode,func shift mbist,$(foreach corner,$(FLAT_SPEF_CORNER),$(call clock_session,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))) \
	[ $$failed -eq 0 ]

# slew at every pin of each level's clock network on its final layout, each mode at every corner,
# with the sign-off run's parasitics of the corner, against the limit in the mode's constraints
CLOCK_SLEW_DIR ?= $(CHECKS_DIR)/clock_slew
CLOCK_SLEW_CORNERS := slow:SS typical:TT fast:FF
spmv_lane_slew_inputs = DEF=$(LANE_RESULTS)/6_final.def BLOCK_LEFS="$(LANE_MACRO_LEFS)"
spmv_cluster_slew_inputs = DEF=$(CLUSTER_RESULTS)/6_final.def BLOCK_LEFS="$(CLUSTER_MACRO_LEFS)" \
  BLOCK_LIBS=$(LANE_VIEWS)/spmv_lane_$(1).lib
# $(1) level, $(2) mode, $(3) corner, $(4) run's corner
clock_slew_session = MODE=$(2) CORNER=$(3) SDC=constraints/$(1).$(2).sdc $(call $(1)_slew_inputs,$(3)) \
  SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$(4).spef REPORT=$(CLOCK_SLEW_DIR)/$(1).$(2).$(3).rpt \
  $(CHECK_TIMING) scripts/clock_slew.tcl > $(CLOCK_SLEW_DIR)/$(1).$(2).$(3).log 2>&1 || failed=1; \
  grep -h '^CLOCK SLEW ' $(CLOCK_SLEW_DIR)/$(1).$(2).$(3).log || { echo "clock slew $(1) $(2) $(3): no result"; failed=1; };

.PHONY: clock-slew
clock-slew:
	mkdir -p $(CLOCK_SLEW_DIR)
	failed=0; \
	$(foreach level,spmv_lane spmv_cluster,$(foreach mode,func shift mbist,$(foreach corner,$(CLOCK_SLEW_CORNERS), \
	  $(call clock_slew_session,$(level),$(mode),$(call corner_name,$(corner)),$(call corner_tag,$(corner)))))) \
	[ $$failed -eq 0 ]

# clock trees and hold buffers of both routed levels, each mode at both corners, on the sign-off
# runs' parasitics and power; CLOCK_CENSUS_SDC may point at another copy of the constraints
CLOCK_CENSUS_DIR ?= $(CHECKS_DIR)/clock_census
CLOCK_CENSUS_SDC ?= constraints
.PHONY: clock-census
clock-census:
	python3 scripts/clock_census.py --timing '$(CHECK_TIMING)' --work $(CLOCK_CENSUS_DIR) \
	  --level spmv_lane=$(LANE_RESULTS) --level spmv_cluster=$(CLUSTER_RESULTS) \
	  --clocks spmv_lane=core_clk --clocks 'spmv_cluster=core_clk fabric_clk' \
	  --lefs 'spmv_lane=$(LANE_MACRO_LEFS)' --lefs 'spmv_cluster=$(CLUSTER_MACRO_LEFS)' \
	  --libs 'spmv_cluster=$(LANE_VIEWS)/spmv_lane_{corner}.lib' \
	  --sdc '$(CLOCK_CENSUS_SDC)/{level}.{mode}.sdc' --spef '$(SIGNOFF_DIR)/{level}/parasitics/{tag}.spef' \
	  --power '$(SIGNOFF_DIR)/{level}/power' --paths 200

# threshold flavours of the cluster's own cells, and the setup slack through each SLVT cell against the delay
# that its RVT or LVT twin would add, in functional mode at the slow corner on the sign-off run's parasitics
VT_CENSUS_DIR ?= $(CHECKS_DIR)/vt_census
vt_census_log = $(VT_CENSUS_DIR)/spmv_cluster.func.slow.log
.PHONY: vt-census
vt-census:
	mkdir -p $(VT_CENSUS_DIR)
	MODE=func CORNER=slow SDC=constraints/spmv_cluster.func.sdc $(call spmv_cluster_slew_inputs,slow) \
	  SPEF=$(SIGNOFF_DIR)/spmv_cluster/parasitics/SS.spef REPORT=$(VT_CENSUS_DIR)/spmv_cluster.func.slow.rpt \
	  $(CHECK_TIMING) scripts/vt_census.tcl > $(vt_census_log) 2>&1; status=$$?; \
	grep -h '^vt census' $(vt_census_log) || echo "vt census: no result in $(vt_census_log)"; \
	[ $$status -eq 0 ] && grep -q '^vt census spmv_cluster ' $(vt_census_log)

# clock network power of each level at the workload, by part and by clock gate, from the sign-off runs'
# power, activity and typical parasitics. The cluster counts its own tree only, with the lanes as sinks
CLOCK_POWER_DIR ?= $(CHECKS_DIR)/clock_power
.PHONY: clock-power
clock-power:
	python3 scripts/clock_power.py --timing '$(CHECK_TIMING)' --work $(CLOCK_POWER_DIR) \
	  --level spmv_lane=$(LANE_RESULTS) --level spmv_cluster=$(CLUSTER_RESULTS) \
	  --clocks spmv_lane=core_clk --clocks 'spmv_cluster=core_clk fabric_clk' \
	  --lefs 'spmv_lane=$(LANE_MACRO_LEFS)' --lefs 'spmv_cluster=$(CLUSTER_MACRO_LEFS)' \
	  --libs 'spmv_cluster=$(LANE_VIEWS)/spmv_lane_typical.lib' --spef '$(SIGNOFF_DIR)/{level}/parasitics/TT.spef' \
	  --power '$(SIGNOFF_DIR)/{level}/power' --activity '$(SIGNOFF_DIR)/{level}/activity/activity.tcl'

# the cluster's ports timed by its handed-off Liberty against flat timing of the cluster with its lanes,
# both on the sign-off runs' parasitics: setup at SS, hold at FF, by port group
PORT_MODEL_DIR ?= $(CHECKS_DIR)/port_model
.PHONY: port-model
port-model:
	python3 scripts/port_model_compare.py --timing '$(CHECK_TIMING)' \
	  --top-netlist $(CLUSTER_RESULTS)/6_final.v --lane-netlist $(LANE_RESULTS)/6_final.v \
	  --top-spef $(SIGNOFF_DIR)/spmv_cluster/parasitics/{corner}.spef --lane-spef $(SIGNOFF_DIR)/spmv_lane/parasitics/{corner}.spef \
	  --lib $(HANDOFF_DIR)/spmv_cluster/spmv_cluster_{corner}.lib --work $(PORT_MODEL_DIR) --out $(PORT_MODEL_DIR)/table.txt
