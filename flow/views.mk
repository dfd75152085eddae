# ============================================================================
# views.mk : hand-off views of the routed lane and top
# ============================================================================
# Included by the Makefile. Every view is read from the final database of
# its level and written to build/views. The final databases come from the
# flow's own stages, which make views never starts, so that a missing
# database stops it at once.

.PHONY: views views-lane views-top

VIEWS          := $(BUILD)/views
VIEWS_CORNERS  := slow typ fast
VIEWS_MODES    := func shift
VIEWS_SCRIPTS  := $(ROOT)/flow/scripts

VIEWS_LANE_RESULTS ?= $(LANE)/results
VIEWS_TOP_RESULTS  ?= $(TOP)/results
VIEWS_LANE_DB       = $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_LANE_RESULTS)/6_final.gds
VIEWS_TOP_DB        = $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.gds

# $(call views_run,level,script,log,variables). One OpenROAD session of the
# flow's environment, on one thread, with its work folders under
# build/views. AIC_LANE_VIEWS makes the top read the lane views built here.
views_run = $(call orfs,$(1),views,run, \
	WORK_HOME=$(VIEWS)/work/$(1) RESULTS_DIR=$(VIEWS)/work/$(1)/results LOG_DIR=$(VIEWS)/logs \
	REPORTS_DIR=$(VIEWS)/work/$(1)/reports OBJECTS_DIR=$(VIEWS)/work/$(1)/objects \
	NUM_CORES=1 AIC_LANE_VIEWS=$(VIEWS) ADDITIONAL_TYP_LIBS=$(if $(filter aic,$(1)),$(VIEWS)/aic_lane_typ.lib) \
	RUN_SCRIPT=$(VIEWS_SCRIPTS)/views_$(2).tcl RUN_LOG_NAME_STEM=$(1)_$(3) $(4))

# The same in sta, for the checks that read the views as integration does
views_sta = $(call views_run,$(1),$(2),$(3),OPENROAD_EXE=$(shell command -v sta) $(4))

views: views-lane views-top $(VIEWS)/README

# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------
VIEWS_FILES = $(addprefix $(VIEWS_SCRIPTS)/views_,abstract.tcl netlist.tcl spef.tcl timing.tcl sdc.tcl sdc_read.tcl flat.tcl) \
              $(ROOT)/scripts/views/merge_gds.py

$(VIEWS)/aic_lane.key: $(VIEWS_LANE_DB) FORCE
	$(call update_key,$@,$(VIEWS_LANE_DB) $(VIEWS_FILES) $(ROOT)/flow/aic_lane/config.mk \
	  $(wildcard $(ROOT)/flow/constraints/aic_lane*.sdc),$(FLOW_HOME) $(VIEWS_CORNERS) $(VIEWS_MODES))

$(VIEWS)/aic.key: $(VIEWS_TOP_DB) FORCE
	$(call update_key,$@,$(VIEWS_TOP_DB) $(VIEWS_FILES) $(ROOT)/flow/aic/config.mk \
	  $(filter-out $(ROOT)/flow/constraints/aic_lane%,$(wildcard $(ROOT)/flow/constraints/aic*.sdc)),$(FLOW_HOME) $(VIEWS_CORNERS) $(VIEWS_MODES))

# ----------------------------------------------------------------------------
# Per level
# ----------------------------------------------------------------------------
# $(call views_level,level,results,name,block_libraries,block_chains). The
# top reads the lane's timing models and chain description built here.
define views_level
$(VIEWS)/$(1).spef: $(VIEWS)/$(1).key
	$$(call views_run,$(1),spef,spef,AIC_VIEWS_ODB=$(2)/6_final.odb AIC_VIEWS_OUT=$$@)

$(VIEWS)/$(1).lef: $(VIEWS)/$(1).key
	$$(call views_run,$(1),abstract,abstract,AIC_VIEWS_ODB=$(2)/6_final.odb AIC_VIEWS_OUT=$$@)

$(VIEWS)/$(1).v $(VIEWS)/$(1)_scan_chains.txt &: $(VIEWS)/$(1).key $(4) $(5)
	$$(call views_run,$(1),netlist,netlist,CORNERS=slow AIC_VIEWS_ODB=$(2)/6_final.odb \
	  AIC_VIEWS_OUT=$(VIEWS)/$(1).v AIC_VIEWS_CHAINS=$(VIEWS)/$(1)_scan_chains.txt AIC_VIEWS_BLOCK_CHAINS="$(5)")

$(foreach corner,$(VIEWS_CORNERS),
$(VIEWS)/$(1)_$(corner).lib: $(VIEWS)/$(1).key $(VIEWS)/$(1).spef $(filter %_$(corner).lib,$(4))
	$$(call views_run,$(1),timing,timing_$(corner),CORNERS=$(corner) AIC_VIEWS_ODB=$(2)/6_final.odb \
	  AIC_VIEWS_SPEF=$(VIEWS)/$(1).spef AIC_VIEWS_SDC=$(ROOT)/flow/constraints/$(1).sdc AIC_VIEWS_OUT=$$@)
)

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),
$(VIEWS)/$(1)_$(mode)_$(corner).sdc: $(VIEWS)/$(1).key $(VIEWS)/$(1).spef $(filter %_$(corner).lib,$(4))
	$$(call views_run,$(1),sdc,sdc_$(mode)_$(corner),CORNERS=$(corner) AIC_VIEWS_ODB=$(2)/6_final.odb \
	  AIC_VIEWS_SPEF=$(VIEWS)/$(1).spef AIC_VIEWS_SDC=$(ROOT)/flow/constraints/$(1)_$(mode).sdc AIC_VIEWS_OUT=$$@)

$(VIEWS)/check/$(1)_$(mode)_$(corner).read: $(VIEWS)/$(1)_$(mode)_$(corner).sdc $(VIEWS)/$(1).v $(filter %_$(corner).lib,$(4))
	$$(call views_sta,$(1),sdc_read,sdc_read_$(mode)_$(corner),CORNERS=$(corner) \
	  AIC_VIEWS_NETLIST=$(VIEWS)/$(1).v AIC_VIEWS_SDC=$$<)
	@mkdir -p $$(@D)
	touch $$@
))

views-$(3): $(VIEWS)/$(1).gds $(VIEWS)/$(1).spef $(VIEWS)/$(1).lef $(VIEWS)/$(1).v \
            $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)_$(corner).lib) \
            $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/check/$(1)_$(mode)_$(corner).read))
endef

$(eval $(call views_level,aic_lane,$(VIEWS_LANE_RESULTS),lane,,))
$(eval $(call views_level,aic,$(VIEWS_TOP_RESULTS),top, \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/aic_lane_$(corner).lib),$(VIEWS)/aic_lane_scan_chains.txt))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The top's GDS holds the lane as an empty cell, so the lane's layout is
# merged in.
$(VIEWS)/aic_lane.gds: $(VIEWS)/aic_lane.key
	cp $(VIEWS_LANE_RESULTS)/6_final.gds $@

$(VIEWS)/aic.gds: $(VIEWS)/aic.key $(VIEWS)/aic_lane.key
	@mkdir -p $(VIEWS)/logs
	$(PYTHON_EXE) $(ROOT)/scripts/views/merge_gds.py --top $(VIEWS_TOP_RESULTS)/6_final.gds \
	  --block $(VIEWS_LANE_RESULTS)/6_final.gds --cell aic_lane --out $@ | tee $(VIEWS)/logs/merge_gds.log

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
views-top: $(VIEWS)/aic_flat.v

$(VIEWS)/aic_flat.v: $(VIEWS)/aic.v $(VIEWS)/aic_lane.v
	$(call views_sta,aic,flat,flat,CORNERS=slow ADDITIONAL_SLOW_LIBS= \
	  AIC_VIEWS_LANE_NETLIST=$(VIEWS)/aic_lane.v AIC_VIEWS_TOP_NETLIST=$(VIEWS)/aic.v AIC_VIEWS_OUT=$@)

$(VIEWS)/README: $(ROOT)/scripts/views/README
	@mkdir -p $(@D)
	cp $< $@
