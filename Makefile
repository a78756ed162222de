SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_VARIANT ?= base
NUM_CORES := 8
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/asap7/vdp/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/asap7/vdp/$(FLOW_VARIANT)
OUTLINE := $(RESULTS)/outline.mk

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 is
# barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) OUTLINE_FILE=$(OUTLINE) DONT_USE_CELLS='$(DONT_USE)'

RTL_DIR ?= $(CURDIR)/rtl
RTL := $(wildcard $(RTL_DIR)/*.sv)
COMMON := flow/config.mk

.PHONY: synth outline floorplan place cts check-layout early timing-report layout-image flow-ci ci clean-flow

synth: $(RESULTS)/1_synth.odb
outline: $(OUTLINE)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# synthesis
$(RESULTS)/1_2_yosys.v: $(RTL) $(COMMON) flow/synth.mk constraints/func.sdc
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v constraints/func.sdc
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan
$(OUTLINE): $(RESULTS)/1_synth.odb flow/outline.tcl flow/floorplan.mk
	$(ORFS) do-outline

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(OUTLINE) flow/floorplan.mk flow/scan_swap.tcl
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/macro_place.tcl flow/regions.tcl flow/util.tcl
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement
$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb flow/place.mk flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb flow/pin_place.tcl flow/pixel_pin_order.txt
	$(ORFS) do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb flow/after_global_place.tcl flow/place_checks.tcl constraints/func.sdc
	$(ORFS) do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/fence_members.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl constraints/func.sdc
	$(ORFS) do-4_1_cts do-4_cts

# checks on the placed design
CHECK_ODB ?= $(RESULTS)/3_place.odb

# these read a database that is already built
check-layout:
	test -f $(CHECK_ODB)
	$(ORFS) do-check-layout CHECK_ODB=$(CHECK_ODB)

SIGNOFF_CONFIG ?= signoff/vdp.toml

early:
	test -f $(CHECK_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_ODB)

REPORT_STAGE ?= 3_place
REPORT_MODE ?= func

timing-report:
	test -f $(RESULTS)/$(REPORT_STAGE).odb
	mkdir -p $(REPORTS)/$(REPORT_STAGE)/$(REPORT_MODE)
	$(ORFS) do-timing-report REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$(REPORT_MODE) \
	  REPORT_DIR=$(REPORTS)/$(REPORT_STAGE)/$(REPORT_MODE)

LAYOUT_ODB ?= $(RESULTS)/3_place.odb

layout-image:
	test -f $(LAYOUT_ODB)
	$(ORFS) do-layout-image LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_IMAGE=$(CURDIR)/runs/vdp_placed.png

# continuous integration: the flow through detailed placement and its checks
flow-ci: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-layout early CHECK_ODB=$<

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) --no-print-directory flow-ci

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/vdp/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/vdp/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/vdp/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/vdp/$(FLOW_VARIANT)
