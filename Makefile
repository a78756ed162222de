SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_VARIANT ?= base
NUM_CORES := 8
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/asap7/vdp/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/asap7/vdp/$(FLOW_VARIANT)
LOGS := $(FLOW_WORK)/logs/asap7/vdp/$(FLOW_VARIANT)
VIEWS := $(CURDIR)/build/views/$(FLOW_VARIANT)
SYNTH_AREA := $(RESULTS)/synth_area.mk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 is
# barred because it has no scan twin. The platform's *xp* bars the hold buffers HB1xp67 to
# HB4xp67 too, which are freed here because BUFx2 hold chains of about five cells an input
# piled up in front of the SRAM pins.
DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) SYNTH_AREA_FILE=$(SYNTH_AREA) DONT_USE_CELLS='$(DONT_USE)'

# Release 1.0's rtl/ and tb/ are locked. Later releases are patches in eco/, which make source
# applies to a copy under build/eco/src, and the flow and the sign-off read that copy. Its files
# are named from rtl/, so that a copy that is missing fails the stage stamp.
SOURCE := build/eco/src
SOURCE_PATCHES := eco/rtl.patch eco/bench.patch eco/repair_rtl.patch eco/repair_bench.patch
RTL_DIR ?= $(CURDIR)/$(SOURCE)/rtl
RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/*.sv)))
COMMON := flow/config.mk flow/targets.mk

.PHONY: model synth outline floorplan place cts grt route finish views signoff check-layout early \
  timing-report layout-image routed-image flow-ci ci clean-flow FORCE

# stage inputs
# A stage reruns when the content of its inputs changes, never on file dates alone, so that a
# fresh checkout over a kept build/ starts only what changed. Each stage keeps the sha1 of its
# inputs and of the stage before it in a .inputs file, which is rewritten only when the sum moves.
TOOLS_VERSION := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null; echo $(FLOW_HOME))

define stage_inputs
$(RESULTS)/$(1).inputs: $(if $(3),$(RESULTS)/$(3).inputs) FORCE
	@mkdir -p $$(@D)
	@{ cd $(CURDIR) && sha1sum $(patsubst $(CURDIR)/%,%,$(2)); \
	   $(if $(3),cat $(RESULTS)/$(3).inputs;) echo '$(TOOLS_VERSION) $(DONT_USE)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SYNTH_INPUTS := $(RTL) $(COMMON) flow/synth.mk constraints/func.sdc
FLOORPLAN_INPUTS := $(COMMON) flow/floorplan.mk flow/synth_area.tcl flow/scan_swap.tcl flow/macro_place.tcl \
  flow/regions.tcl flow/util.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS := $(COMMON) flow/place.mk flow/scan_stitch.tcl flow/pin_place.tcl flow/pixel_pin_order.txt \
  flow/after_global_place.tcl flow/place_checks.tcl flow/fence_members.tcl constraints/func.sdc
CTS_INPUTS := $(COMMON) flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/fence_members.tcl constraints/func.sdc \
  flow/shift_hold.tcl constraints/shift.sdc
GRT_INPUTS := $(COMMON) flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl flow/fence_members.tcl
DETAIL_ROUTE_INPUTS := $(COMMON) flow/route.mk
ROUTE_INPUTS := $(COMMON) flow/eco.mk flow/eco.tcl flow/fence_members.tcl constraints/shift.sdc
FINISH_INPUTS := $(COMMON) flow/finish.mk flow/final_pre.tcl flow/final_post.tcl
VIEW_INPUTS := flow/views.tcl constraints/func.sdc constraints/shift.sdc flow/pixel_pin_order.txt /opt/signoff/sdc.tcl

$(eval $(call stage_inputs,1_synth,$(SYNTH_INPUTS)))
$(eval $(call stage_inputs,2_floorplan,$(FLOORPLAN_INPUTS),1_synth))
$(eval $(call stage_inputs,3_place,$(PLACE_INPUTS),2_floorplan))
$(eval $(call stage_inputs,4_cts,$(CTS_INPUTS),3_place))
$(eval $(call stage_inputs,5_1_grt,$(GRT_INPUTS),4_cts))
$(eval $(call stage_inputs,5_2_route,$(DETAIL_ROUTE_INPUTS),5_1_grt))
$(eval $(call stage_inputs,5_route,$(ROUTE_INPUTS),5_2_route))
$(eval $(call stage_inputs,6_final,$(FINISH_INPUTS),5_route))
$(eval $(call stage_inputs,views,$(VIEW_INPUTS),6_final))

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds

# synthesis
$(RESULTS)/1_synth.odb: $(RESULTS)/1_synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan in the fixed outline, with the synthesized area recorded
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.inputs $(RESULTS)/1_synth.odb
	$(ORFS) do-synth-area
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc

# placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_place.inputs $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, then delay cells at the inputs that shift mode reads short with the kit's Liberty
$(RESULTS)/4_cts.odb: $(RESULTS)/4_cts.inputs $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts
	rm -f $(RESULTS)/4_cts_shift_hold.odb
	$(ORFS) do-script SCRIPT=$(CURDIR)/flow/shift_hold.tcl SCRIPT_LOG=$(LOGS)/4_2_shift_hold.log
	mv $(RESULTS)/4_cts_shift_hold.odb $@

# global and detailed routing
$(RESULTS)/5_1_grt.odb: $(RESULTS)/5_1_grt.inputs $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_2_route_drt.odb: $(RESULTS)/5_2_route.inputs $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# timing ECO on the extracted routed database, then filler in every row
$(RESULTS)/5_route.odb: $(RESULTS)/5_route.inputs $(RESULTS)/5_2_route_drt.odb
	$(ORFS) do-eco
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# final report with extracted parasitics per corner, then the GDS
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.inputs $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# hand-off views: abstract LEF, Liberty per corner, netlist, SPEF, SDC by mode, pin order
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

views: $(VIEWS)/views.done

# Each mode's constraints are resolved on the routed tree in a session of each corner, as the
# sign-off reads them, and the last corner's session writes the hand-off SDC from all of them.
# flow/ keeps what each session held, for read-views.
$(VIEWS)/views.done: $(RESULTS)/views.inputs $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS) $(LOGS)
	rm -rf $(VIEWS)/flow $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc)
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) do-views VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS); \
	done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(ORFS) do-script SCRIPT=$(CURDIR)/flow/views.tcl SCRIPT_LOG=$(LOGS)/views_$${mode}_$$corner.log \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_DIR=$(VIEWS) \
	    VIEW_SDC=$(CURDIR)/constraints/$$mode.sdc; \
	done; done
	cp flow/pixel_pin_order.txt $(VIEWS)/
	touch $@

# the views as an integrator reads them: abstract and models in OpenROAD, timing in OpenSTA
READ_VIEWS := $(VIEWS)/read

.PHONY: read-views
read-views:
	test -f $(VIEWS)/views.done
	mkdir -p $(READ_VIEWS)
	rm -f $(READ_VIEWS)/failed
	VIEW_DIR=$(VIEWS) VIEW_TECH_LEF=$(firstword $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef)) \
	  VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_LAYERS_H="$$($(ORFS) print-IO_PLACER_H | sed 's/^[^:]*: *//')" \
	  VIEW_LAYERS_V="$$($(ORFS) print-IO_PLACER_V | sed 's/^[^:]*: *//')" \
	  openroad -exit -no_init -no_splash -threads 1 scripts/read_views.tcl 2>&1 | tee $(READ_VIEWS)/abstract.log \
	  || echo abstract >> $(READ_VIEWS)/failed
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW_DIR=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBS_slow="$(LIBS_slow)" \
	  VIEW_LIBS_typical="$(LIBS_typical)" VIEW_LIBS_fast="$(LIBS_fast)" \
	  sta -no_splash -exit -threads 1 scripts/read_views.tcl 2>&1 | tee $(READ_VIEWS)/timing_$${mode}_$$corner.log \
	    || echo timing_$${mode}_$$corner >> $(READ_VIEWS)/failed; \
	done; done
	if [ -s $(READ_VIEWS)/failed ]; then echo "FAIL read-views: $$(tr '\n' ' ' < $(READ_VIEWS)/failed)"; exit 1; fi
	echo "PASS read-views"

# sign-off: the command, then the project's own checks on the final layout
SIGNOFF_CONFIG ?= signoff/vdp.toml
SIGNOFF_NAME ?= vdp
SIGNOFF_CHECKS := $(CURDIR)/build/checks/$(FLOW_VARIANT)
PERMUTE_RECORD ?= runs/permute_paths.txt
EXCEPTION_RECORD ?= runs/exceptions.txt
CHECK_CORNERS := slow typical fast
SPEF := $(RESULTS)/6_final.spef

# The clock tree report holds every pin of both trees to the constraints' clock-path transition
# limit (set_max_transition -clock_path) at every corner and in both modes, and to the tighter
# 60 ps at the typical corner.
# Port registers lie within 30 ps of the mean in func, where the port budgets bind, and within
# 100 ps (1% of the period) in shift, where every register behind the reset pins is a port register.
SLEW_LIMIT_typical := 60
CLOCK_MODES := func shift
PORT_WINDOW_func := 30
PORT_WINDOW_shift := 100

define corner_libs
$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
endef
LIBS_slow := $(call corner_libs,SS)
LIBS_typical := $(call corner_libs,TT)
LIBS_fast := $(call corner_libs,FF)

# patched copy, laid anew on every call; the stages compare content, not dates
.PHONY: source
source:
	rm -rf $(SOURCE)
	mkdir -p $(SOURCE)
	cp -r rtl tb model tests $(SOURCE)/
	for patch in $(SOURCE_PATCHES); do patch -s -p1 -d $(SOURCE) < $$patch; done
	cp eco/design.json $(SOURCE)/design.json

# the patched copy against release 1.0's RTL: equal everywhere but the points that the patches change
.PHONY: equivalence
equivalence:
	eco/equivalence.sh rtl $(RTL_DIR) $(SIGNOFF_CHECKS)/equivalence

# shift-mode hold as an integrator reads the hand-off views, first with the kit's Liberty and
# then matched to the sign-off's reference registers
.PHONY: shift-hold
shift-hold:
	ECO_VIEW_DIR=$(VIEWS) ECO_VIEW_LIBS="$(LIBS_fast)" ECO_CHECK_HOLD_PS=10 \
	  sta -no_splash -exit -threads 1 eco/plain_shift_hold.tcl
	ECO_VIEW_DIR=$(VIEWS) ECO_VIEW_LIBS="$(LIBS_fast)" ECO_CHECK_HOLD_PS=10 \
	  ECO_SIGNOFF_SDC=$(CURDIR)/build/signoff/$(SIGNOFF_NAME)/timing/shift/FF/effective.sdc \
	  ECO_MATCHED_DIR=$(SIGNOFF_CHECKS)/matched_shift \
	  sta -no_splash -exit -threads 1 eco/matched_shift_hold.tcl

EXTRA_CHECKS ?= equivalence shift-hold

signoff: source
	$(MAKE) --no-print-directory finish views
	$(MAKE) --no-print-directory signoff-checks

SIGNOFF_DEFINES ?= -D variant=$(FLOW_VARIANT)
# The sign-off's faults check builds a bench for each planted fault at once; on all 15 cores of a
# 48 GB machine those builds ran out of memory, so the sign-off gets eight cores.
SIGNOFF_JOBS ?= 8

.PHONY: signoff-checks
signoff-checks:
	mkdir -p $(SIGNOFF_CHECKS)
	rm -f $(SIGNOFF_CHECKS)/failed
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || echo signoff >> $(SIGNOFF_CHECKS)/failed
	tests/scan/run.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(SIGNOFF_CHECKS)/scan \
	  || echo scan >> $(SIGNOFF_CHECKS)/failed
	tests/xprop/run.sh $(RTL_DIR) $(SIGNOFF_CHECKS)/xprop || echo xprop >> $(SIGNOFF_CHECKS)/failed
	$(MAKE) --no-print-directory release-check || echo release >> $(SIGNOFF_CHECKS)/failed
	for mode in $(CLOCK_MODES); do for corner in $(CHECK_CORNERS); do \
	  CLOCK_DESIGN=$(RESULTS)/6_final.odb CLOCK_SPEF=$(SPEF) CLOCK_SDC=constraints/$$mode.sdc CLOCK_MODE=$$mode \
	  CLOCK_PORT_WINDOW_PS=$$(test $$mode = func && echo $(PORT_WINDOW_func) || echo $(PORT_WINDOW_shift)) \
	  CLOCK_CORNERS=$$corner CLOCK_LIBS_slow="$(LIBS_slow)" CLOCK_LIBS_typical="$(LIBS_typical)" \
	  CLOCK_LIBS_fast="$(LIBS_fast)" CLOCK_SLEW_LIMIT_PS=$$(test $$corner != typical || echo $(SLEW_LIMIT_typical)) \
	  openroad -exit -no_init -no_splash scripts/clock_tree_report.tcl | tee $(SIGNOFF_CHECKS)/clock_tree_$${mode}_$$corner.log \
	    || echo clock_tree_$${mode}_$$corner >> $(SIGNOFF_CHECKS)/failed; \
	done; done
	VT_DESIGN=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/vt_mix.tcl \
	  | tee $(SIGNOFF_CHECKS)/vt_mix.log || echo vt_mix >> $(SIGNOFF_CHECKS)/failed
	PERMUTE_DESIGN=$(RESULTS)/6_final.odb PERMUTE_SPEF=$(SPEF) PERMUTE_SDC=constraints/func.sdc \
	  PERMUTE_CORNER=slow PERMUTE_LIBS="$(LIBS_slow)" PERMUTE_RECORD=$(PERMUTE_RECORD) \
	  openroad -exit -no_init -no_splash scripts/permute_paths.tcl \
	  | tee $(SIGNOFF_CHECKS)/permute_paths.log || echo permute_paths >> $(SIGNOFF_CHECKS)/failed
	EXCEPTION_DESIGN=$(RESULTS)/6_final.odb EXCEPTION_SPEF=$(SPEF) EXCEPTION_MODES="func shift" \
	  EXCEPTION_CORNER=slow EXCEPTION_LIBS="$(LIBS_slow)" EXCEPTION_REPORT=$(EXCEPTION_RECORD) \
	  openroad -exit -no_init -no_splash scripts/exception_report.tcl \
	  | tee $(SIGNOFF_CHECKS)/exceptions.log || echo exceptions >> $(SIGNOFF_CHECKS)/failed
	$(MAKE) --no-print-directory read-views || echo read_views >> $(SIGNOFF_CHECKS)/failed
	$(MAKE) --no-print-directory check-layout CHECK_ODB=$(RESULTS)/6_final.odb \
	  || echo utilization >> $(SIGNOFF_CHECKS)/failed
	$(if $(EXTRA_CHECKS),$(MAKE) --no-print-directory -k $(EXTRA_CHECKS) || echo $(EXTRA_CHECKS) >> $(SIGNOFF_CHECKS)/failed)
	if [ -s $(SIGNOFF_CHECKS)/failed ]; then echo "FAIL signoff: $$(tr '\n' ' ' < $(SIGNOFF_CHECKS)/failed)"; exit 1; fi
	echo "PASS signoff"

# the first bs_ and rf_ word after a core reset, with the reset synchronizer resolving early and
# late, in RTL simulation of the patched copy; then the same check on inputs that must fail it
.PHONY: release-check
release-check:
	tests/release/run.sh $(RTL_DIR) $(SIGNOFF_CHECKS)/release
	tests/release/faults.sh $(RTL_DIR) $(SIGNOFF_CHECKS)/release_faults

# checks on a database that is already built
CHECK_ODB ?= $(RESULTS)/3_place.odb

check-layout:
	test -f $(CHECK_ODB)
	$(ORFS) do-check-layout CHECK_ODB=$(CHECK_ODB)

early:
	test -f $(CHECK_ODB)
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --early $(CHECK_ODB)

REPORT_STAGE ?= 3_place
REPORT_MODE ?= func

timing-report:
	test -f $(RESULTS)/$(REPORT_STAGE).odb
	mkdir -p $(REPORTS)/$(REPORT_STAGE)/$(REPORT_MODE)
	$(ORFS) do-timing-report REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$(REPORT_MODE) \
	  REPORT_DIR=$(REPORTS)/$(REPORT_STAGE)/$(REPORT_MODE)

LAYOUT_ODB ?= $(RESULTS)/3_place.odb
LAYOUT_IMAGE ?= $(CURDIR)/runs/vdp_placed.png

layout-image:
	test -f $(LAYOUT_ODB)
	$(ORFS) do-layout-image LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_IMAGE=$(LAYOUT_IMAGE)

ROUTED_IMAGE ?= $(CURDIR)/runs/vdp_routed.png

routed-image:
	test -f $(RESULTS)/6_final.gds
	python3 scripts/gds_image.py $(RESULTS)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp $(ROUTED_IMAGE)

# continuous integration: the flow through detailed placement and its checks
flow-ci: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-layout early CHECK_ODB=$<

ci: source
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory release-check
	$(MAKE) --no-print-directory flow-ci

# bench cases from the reference model
model:
	python3 model/selftest.py
	python3 tests/gen_cases.py

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_WORK)/objects/asap7/vdp/$(FLOW_VARIANT) $(VIEWS)
