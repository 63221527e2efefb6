FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build
FLOW_BUILD ?= $(BUILD_ROOT)/flow
FLOW_THREADS ?= 4

# synthesized netlists and the constraints the flow reads
LANE_NETLIST ?= $(BUILD_ROOT)/synth/spmv_lane/spmv_lane.v
LANE_SDC ?= $(PROJECT_ROOT)/constraints/spmv_lane.flow.sdc
CLUSTER_NETLIST ?= $(BUILD_ROOT)/synth/spmv_cluster/spmv_cluster.v
CLUSTER_SDC ?= $(PROJECT_ROOT)/constraints/spmv_cluster.flow.sdc

# DFFHQx4 has no scan twin, and the platform's own list is replaced on the command line. Of the
# platform's weak xp cells only the delay cells HB1xp67 to HB4xp67 are free, for hold repair
FLOW_DONT_USE ?= *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* SDFL* ICG* DFFHQx4*

LANE_RESULTS = $(FLOW_BUILD)/lane/results/asap7/spmv_lane/base
CLUSTER_RESULTS = $(FLOW_BUILD)/cluster/results/asap7/spmv_cluster/base

# lane abstract for the cluster, from the placed lane until the routed one exists
LANE_VIEWS = $(FLOW_BUILD)/lane/views
LANE_ABSTRACT_STAGE ?= 3_place

OPENROAD_GUI ?= openroad

# the stock flow for one level: $(1) level, $(2) results folder
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SCRIPTS)/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	LANE_NETLIST=$(LANE_NETLIST) LANE_SDC=$(LANE_SDC) \
	CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SDC=$(CLUSTER_SDC) \
	LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_RESULTS)/6_final.gds \
	-o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc $(addprefix -o ,$(call stage_sources,$(1)))

# inputs of the stages, by the first stage that reads them, compared by content
lane_stage_inputs = \
	2_1_floorplan:$(FLOW_SCRIPTS)/lane/config.mk,$(FLOW_SCRIPTS)/lane/floorplan.tcl,$(FLOW_SCRIPTS)/common/scan.tcl \
	2_3_floorplan_tapcell:$(FLOW_SCRIPTS)/common/tapcell.tcl \
	2_4_floorplan_pdn:$(FLOW_SCRIPTS)/lane/pdn.tcl,$(FLOW_SCRIPTS)/common/supply_pins.tcl \
	3_1_place_gp_skip_io:$(FLOW_SCRIPTS)/common/scan.tcl \
	3_3_place_gp:$(FLOW_SCRIPTS)/common/global_place.tcl \
	3_5_place_dp:$(FLOW_SCRIPTS)/common/placed.tcl \
	4_1_cts:$(FLOW_SCRIPTS)/common/cts_setup.tcl,$(FLOW_SCRIPTS)/common/cts.tcl,$(FLOW_SCRIPTS)/common/scan.tcl,$(LANE_SDC) \
	6_report:$(FLOW_SCRIPTS)/common/eco.tcl
cluster_stage_inputs = \
	2_1_floorplan:$(FLOW_SCRIPTS)/cluster/config.mk,$(FLOW_SCRIPTS)/cluster/floorplan.tcl,$(FLOW_SCRIPTS)/common/scan.tcl,$(LANE_VIEWS)/spmv_lane.lef,$(LANE_VIEWS)/spmv_lane_slow.lib,$(LANE_VIEWS)/spmv_lane_fast.lib \
	2_3_floorplan_tapcell:$(FLOW_SCRIPTS)/common/tapcell.tcl \
	2_4_floorplan_pdn:$(FLOW_SCRIPTS)/cluster/pdn.tcl,$(FLOW_SCRIPTS)/cluster/bumps.tcl,$(FLOW_SCRIPTS)/cluster/grid_check.tcl,$(FLOW_SCRIPTS)/common/supply_pins.tcl \
	3_1_place_gp_skip_io:$(FLOW_SCRIPTS)/common/scan.tcl \
	3_3_place_gp:$(FLOW_SCRIPTS)/common/global_place.tcl \
	3_5_place_dp:$(FLOW_SCRIPTS)/common/placed.tcl \
	4_1_cts:$(FLOW_SCRIPTS)/common/cts_setup.tcl,$(FLOW_SCRIPTS)/common/cts.tcl,$(FLOW_SCRIPTS)/common/scan.tcl,$(CLUSTER_SDC) \
	6_report:$(FLOW_SCRIPTS)/common/final_report.tcl,$(FLOW_SCRIPTS)/common/eco.tcl

# a level's inputs outside the build, which the stock flow would otherwise run again by their dates: $(1) level
comma := ,
stage_sources = $(sort $(filter-out $(FLOW_BUILD)/%,$(subst $(comma), ,$(foreach entry,$($(1)_stage_inputs),$(word 2,$(subst :, ,$(entry)))))))

# netlist and constraints in, and each stage whose inputs' contents differ from the sums kept in .inputs
# taken out, so that the stock flow runs it and those after it again. A stage's sums are kept once its
# database is newer than them, and a database without sums is taken as made from the inputs as they
# stand: $(1) results folder, $(2) netlist, $(3) constraints, $(4) inputs
define flow_prepare
	mkdir -p $(1)/.inputs
	cmp -s $(2) $(1)/1_2_yosys.v || cp $(2) $(1)/1_2_yosys.v
	cmp -s $(3) $(1)/1_2_yosys.sdc || cp $(3) $(1)/1_2_yosys.sdc
	if [ -f $(1)/1_synth.odb ] && [ $(1)/1_2_yosys.v -nt $(1)/1_synth.odb -o $(1)/1_2_yosys.sdc -nt $(1)/1_synth.odb ]; then \
	  rm -f $(1)/1_synth.odb; \
	fi
	for entry in $(4); do \
	  stage=$${entry%%:*}; sums=$(1)/.inputs/$$stage.sha256; \
	  case $$stage in 6_report) made=$(subst /results/,/logs/,$(1))/$$stage.log;; *) made=$(1)/$$stage.odb;; esac; \
	  now=$$(for input in $$(echo $${entry#*:} | tr , ' '); do sha256sum < $$input || exit 1; done) || exit 1; \
	  if [ -f $$sums.next ] && [ $$made -nt $$sums.next ]; then mv $$sums.next $$sums; fi; \
	  if [ ! -f $$made ]; then \
	    echo "$$now" > $$sums.next; \
	  elif [ ! -f $$sums ]; then \
	    echo "$$now" > $$sums; \
	  elif [ "$$now" != "$$(cat $$sums)" ]; then \
	    echo "$$stage: inputs changed, runs again"; \
	    rm $$made; echo "$$now" > $$sums.next; \
	  fi; \
	done
endef

# picture of a level: $(1) level, $(2) design, $(3) results folder, $(4) macro LEFs, $(5) stage: placed or routed
define flow_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(3)/$(if $(filter routed,$(5)),6_final,3_place).def \
	  PICTURE_IMAGE=$(FLOW_BUILD)/$(1)/$(2)_$(5).png PICTURE_LEFS="$(4)" \
	  $(OPENROAD_GUI) -gui -exit $(FLOW_SCRIPTS)/common/picture.tcl > $(FLOW_BUILD)/$(1)/picture_$(5).log 2>&1
endef

# GDS of a level, written again only when its DEF or a block's GDS is newer: the stock merge runs on every
# call and stamps the time into the file, which would change a signed-off block's GDS: $(1) level,
# $(2) results folder, $(3) blocks' GDS
define flow_gds
	if [ ! -f $(2)/6_final.gds ] || [ -n "$$(find $(2)/6_final.def $(3) -newer $(2)/6_final.gds)" ]; then \
	  $(call flow_make,$(1),$(2)) $(2)/6_final.gds && \
	  $(call flow_block_vias,$(2)/6_final.gds); \
	fi
endef

# ECO on the routed database, which writes the final views again: once after each final report,
# or when the ECO script's content differs from the sum kept when it last ran. The ECO script is also
# an input of the final report, so that a changed ECO starts again from the database before the last
# one: $(1) level, $(2) results folder, $(3) ECO script
define flow_eco
	eco_log=$(FLOW_BUILD)/$(1)/logs/asap7/$$(basename $$(dirname $(2)))/base/6_eco.log; \
	report_log=$(FLOW_BUILD)/$(1)/logs/asap7/$$(basename $$(dirname $(2)))/base/6_report.log; \
	sums=$(2)/.inputs/6_eco.sha256; now=$$(sha256sum < $(3)) || exit 1; \
	if [ ! -f $$eco_log ] || [ $$report_log -nt $$eco_log ] || { [ -f $$sums ] && [ "$$now" != "$$(cat $$sums)" ]; }; then \
	  $(call flow_make,$(1),$(2)) RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=6_eco run; \
	  grep -q '^eco: done' $$eco_log || { rm -f $$eco_log; exit 1; }; \
	fi; \
	mkdir -p $(2)/.inputs && echo "$$now" > $$sums
endef

# a level's via cells take its name, so that the GDS merge of the level above keeps them apart from its own
define flow_block_vias
	klayout -zz -rd gds=$(1) -r $(FLOW_SCRIPTS)/common/block_vias.py > $(dir $(1))block_vias.log
endef

LANE_MACRO_LEFS = $(foreach macro,fakeram7_64x256 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
CLUSTER_MACRO_LEFS = $(foreach macro,fakeregfile_128x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) $(LANE_VIEWS)/spmv_lane.lef

.PHONY: place-lane place-cluster lane-views route-lane route-cluster cluster-views

place-lane:
	$(call flow_prepare,$(LANE_RESULTS),$(LANE_NETLIST),$(LANE_SDC),$(lane_stage_inputs))
	$(call flow_make,lane,$(LANE_RESULTS)) place
	$(call flow_picture,lane,spmv_lane,$(LANE_RESULTS),$(LANE_MACRO_LEFS),placed)

# abstract and timing views of a level, one corner a session, since several loaded give every view
# the slow corner's delays, and written again only when the database is newer, since the level above
# starts again from its floorplan when they change: $(1) level, $(2) results folder, $(3) stage,
# $(4) views folder, $(5) corners, $(6) design
define flow_views
	mkdir -p $(4)
	for corner in $(5); do \
	  if [ "$$(cat $(4)/stage 2>/dev/null)" = $(3) ] && [ $(4)/$(6)_$$corner.lib -nt $(2)/$(3).odb ]; then continue; fi; \
	  $(call flow_make,$(1),$(2)) CORNERS=$$corner BLOCK_VIEW_STAGE=$(3) \
	    BLOCK_VIEWS=$(4) RUN_SCRIPT=$(FLOW_SCRIPTS)/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner run \
	    || exit 1; \
	done
	echo $(3) > $(4)/stage
endef

# the routed lane's views come from its database after the ECO, as route-lane leaves it
lane-views: place-lane
	if [ $(LANE_ABSTRACT_STAGE) = 6_final ]; then \
	  $(call flow_make,lane,$(LANE_RESULTS)) $(LANE_RESULTS)/6_final.def || exit 1; \
	  $(call flow_eco,lane,$(LANE_RESULTS),$(FLOW_SCRIPTS)/common/eco.tcl) || exit 1; \
	  $(call flow_gds,lane,$(LANE_RESULTS)) || exit 1; \
	fi
	$(call flow_views,lane,$(LANE_RESULTS),$(LANE_ABSTRACT_STAGE),$(LANE_VIEWS),slow typical fast,spmv_lane)

place-cluster: lane-views
	$(call flow_prepare,$(CLUSTER_RESULTS),$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(cluster_stage_inputs))
	$(call flow_make,cluster,$(CLUSTER_RESULTS)) place
	$(call flow_picture,cluster,spmv_cluster,$(CLUSTER_RESULTS),$(CLUSTER_MACRO_LEFS),placed)

# floorplan and scan targets of a placed level: $(1) level, $(2) results folder, $(3) block LEFs
PLATFORM_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
define flow_check
	CHECK_DEF=$(2)/3_place.def CHECK_LEFS="$(PLATFORM_LEFS) $(3)" CHECK_CONFIG=$(FLOW_SCRIPTS)/$(1)/config.mk \
	  $(OPENROAD_GUI) -exit -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.tcl
endef

.PHONY: floorplan-check check-floorplan-lane check-floorplan-cluster
floorplan-check: check-floorplan-lane

check-floorplan-lane:
	$(call flow_check,lane,$(LANE_RESULTS),$(LANE_MACRO_LEFS))

check-floorplan-cluster:
	$(call flow_check,cluster,$(CLUSTER_RESULTS),$(CLUSTER_MACRO_LEFS))

# routed levels to the final DEF and GDS that sign-off reads
route-lane: place-lane
	$(call flow_make,lane,$(LANE_RESULTS)) $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.sdc
	$(call flow_eco,lane,$(LANE_RESULTS),$(FLOW_SCRIPTS)/common/eco.tcl)
	$(call flow_gds,lane,$(LANE_RESULTS))
	$(call flow_picture,lane,spmv_lane,$(LANE_RESULTS),$(LANE_MACRO_LEFS),routed)

# the cluster is placed and routed again against the views of the routed lane
route-cluster: LANE_ABSTRACT_STAGE = 6_final
route-cluster: place-cluster
	$(call flow_make,cluster,$(CLUSTER_RESULTS)) $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_RESULTS)/6_final.v $(CLUSTER_RESULTS)/6_final.sdc
	$(call flow_eco,cluster,$(CLUSTER_RESULTS),$(FLOW_SCRIPTS)/common/eco.tcl)
	$(call flow_gds,cluster,$(CLUSTER_RESULTS),$(LANE_RESULTS)/6_final.gds)
	$(call flow_picture,cluster,spmv_cluster,$(CLUSTER_RESULTS),$(CLUSTER_MACRO_LEFS),routed)

# the cluster's own views for chip integration, at the two sign-off corners
CLUSTER_VIEWS = $(FLOW_BUILD)/cluster/views

cluster-views: route-cluster
	$(call flow_views,cluster,$(CLUSTER_RESULTS),6_final,$(CLUSTER_VIEWS),slow fast,spmv_cluster)
