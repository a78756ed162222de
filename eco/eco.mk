# Release 1.1 adds STATUS.SYNTAX as a functional ECO on the routed release 1.0 layout of the
# same variant. The RTL, bench, model and case changes are patches applied to a copy under
# build/eco/src; the patched copy is synthesized as the equivalence reference, and the
# changed registers' fan-in cones are copied from that netlist into the routed database.

BASE_VARIANT ?= $(FLOW_VARIANT)
ECO_VARIANT := $(BASE_VARIANT)_syntax
BASE_RESULTS := $(FLOW_WORK)/results/asap7/vdp/$(BASE_VARIANT)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/vdp/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/vdp/$(ECO_VARIANT)
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_THREADS := 8
ECO_PYTHON = openroad -python -exit -no_init -no_splash -threads $(ECO_THREADS)

.PHONY: eco-source eco-synth eco eco-views eco-signoff eco-checks

# patched copy, laid anew on every call; the stages below compare content, not dates
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	cp eco/design.json $(ECO_SRC)/design.json

eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO_VARIANT) RTL_DIR=$(CURDIR)/$(ECO_SRC)/rtl

# Three sub-stages, each with a content stamp of its scripts and of the stamp before it: the
# cones, placement, scan and input hold cells; the held-net routing and the splice; the stage's
# own timing and clock tree checks. A change to a check then reruns the check alone.
ECO_PLACE_INPUTS := eco/eco.mk eco/cone.py eco/functional.py eco/shift_hold.tcl
ECO_ROUTE_INPUTS := eco/held_route.py eco/splice.py eco/route_check.py eco/route_setup.tcl
ECO_CHECK_INPUTS := eco/check.tcl scripts/clock_tree_report.tcl

define eco_stamp
$(ECO_RESULTS)/$(1).inputs: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha1sum $(2); cat $(3); echo '$$(TOOLS_VERSION)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(eval $(call eco_stamp,eco_place,$(ECO_PLACE_INPUTS),$(BASE_RESULTS)/views.inputs $(ECO_RESULTS)/1_synth.inputs))
$(eval $(call eco_stamp,eco_route,$(ECO_ROUTE_INPUTS),$(ECO_RESULTS)/eco_place.inputs))
$(eval $(call eco_stamp,eco_check,$(ECO_CHECK_INPUTS),$(ECO_RESULTS)/eco_route.inputs))

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(NUM_CORES) RTL_DIR=$(CURDIR)/$(ECO_SRC)/rtl SYNTH_AREA_FILE=$(ECO_RESULTS)/synth_area.mk \
  DONT_USE_CELLS='$(DONT_USE)'
ECO_LEFS = $(shell $(ORFS_ECO) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>/dev/null | sed 's/^[^:]*: *//')
ECO_RCX = $(shell $(ORFS_ECO) print-RCX_RULES 2>/dev/null | sed 's/^[^:]*: *//')
BASE_VIEWS := $(CURDIR)/build/views/$(BASE_VARIANT)

# A round routes nets with every other net held, splices them in and runs the router's rule
# check on the result. A violation that is left after a round's routing between a routed net and
# a held one is cleared by releasing the held net (status 3). A violation that the rule check
# finds between a rerouted net and a held one, which the router did not see, becomes a guard
# shape of the held net, and the next round routes only the rerouted nets of those violations,
# from the database as it then stands (status 4). Every round stops after 20 iterations.
ECO_ROUTE_ITERATIONS := 20
ECO_ROUNDS := 1 2 3 4 5 6

# patch cones, placement, scan and the input hold cells
$(ECO_RESULTS)/eco_placed.odb: $(ECO_RESULTS)/eco_place.inputs | $(BASE_RESULTS)/6_final.odb \
  $(ECO_RESULTS)/1_synth.odb $(BASE_VIEWS)/views.done
	mkdir -p $(ECO_LOGS)
	ECO_BASE_SYNTH=$(BASE_RESULTS)/1_synth.odb ECO_PATCHED_SYNTH=$(ECO_RESULTS)/1_synth.odb \
	  ECO_CONE=$(ECO_RESULTS)/cone.json $(ECO_PYTHON) eco/cone.py 2>&1 | tee $(ECO_LOGS)/eco_1_cone.log
	ECO_START_ODB=$(BASE_RESULTS)/6_final.odb ECO_CONE=$(ECO_RESULTS)/cone.json \
	  ECO_CHAINS_IN=$(BASE_RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	  ECO_PLACED_ODB=$@.new ECO_PLACED_DEF=$(ECO_RESULTS)/eco_placed.def \
	  ECO_ROUTE_NETS=$(ECO_RESULTS)/eco_route_nets.txt ECO_CHANGES=$(ECO_RESULTS)/eco_changes_placed.json \
	  ECO_LIBS_fast="$(LIBS_fast)" ECO_LIBS_slow="$(LIBS_slow)" ECO_SHIFT_SDC=$(BASE_VIEWS)/shift.sdc \
	  ECO_SPEF=$(BASE_RESULTS)/6_final.spef SHIFT_HOLD_LIST=$(ECO_RESULTS)/shift_hold.txt \
	  $(ECO_PYTHON) eco/functional.py 2>&1 | tee $(ECO_LOGS)/eco_2_functional.log
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["added"]))' \
	  $(ECO_RESULTS)/eco_changes_placed.json > $(ECO_RESULTS)/eco_new_cells.txt
	mv $@.new $@

# held-net routing of the changed nets, their wiring spliced into the placed database, and the
# rule check, in rounds; within a round, an attempt that stops on a pin without access holds that
# pin's net as special wiring and starts again (at most ECO_ACCESS_RETRIES times in all)
ECO_ACCESS_RETRIES := 6
$(ECO_RESULTS)/eco_routed.odb: $(ECO_RESULTS)/eco_route.inputs $(ECO_RESULTS)/eco_placed.odb
	rm -f $(ECO_RESULTS)/eco_special_nets.txt $(ECO_RESULTS)/eco_route_drc.rpt $(ECO_RESULTS)/eco_route_guards.txt \
	  $(ECO_RESULTS)/eco_route_check.rpt $(ECO_RESULTS)/eco_route_check.txt $(ECO_RESULTS)/eco_route_again.txt \
	  $(ECO_RESULTS)/eco_round.def $(ECO_RESULTS)/eco_round.odb $@.new
	def=$(ECO_RESULTS)/eco_placed.def; into=$(ECO_RESULTS)/eco_placed.odb; nets=$(ECO_RESULTS)/eco_route_nets.txt; \
	retries=0; \
	for round in $(ECO_ROUNDS); do \
	  status=5; attempt=0; \
	  while [ $$status = 5 ]; do \
	    attempt=$$((attempt + 1)); status=0; log=$(ECO_LOGS)/eco_3_route_$${round}_$$attempt.log; \
	    ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$$def ECO_ROUTE_NETS=$$nets ECO_ROUTE_LOG=$$log \
	      ECO_SPECIAL_NETS=$(ECO_RESULTS)/eco_special_nets.txt ECO_ROUTE_DRC=$(ECO_RESULTS)/eco_route_drc.rpt \
	      ECO_ROUTE_GUARDS=$(ECO_RESULTS)/eco_route_guards.txt \
	      ECO_ROUTED_ODB=$(ECO_RESULTS)/eco_held_route.odb ECO_THREADS=$(ECO_THREADS) \
	      ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_SETUP="$$(cat eco/route_setup.tcl)" \
	      $(ECO_PYTHON) eco/held_route.py > $$log 2>&1 || status=$$?; \
	    grep '^held_route\|ERROR' $$log; \
	    if [ $$status = 5 ]; then retries=$$((retries + 1)); test $$retries -le $(ECO_ACCESS_RETRIES) || status=1; fi; \
	  done; \
	  test $$status = 0 || break; \
	  ECO_SPLICE_INTO=$$into ECO_ROUTED_ODB=$(ECO_RESULTS)/eco_held_route.odb ECO_ROUTE_NETS=$$nets \
	    ECO_SPLICED_ODB=$@.new $(ECO_PYTHON) eco/splice.py > $(ECO_LOGS)/eco_4_splice_$$round.log 2>&1 || status=$$?; \
	  grep '^splice\|ERROR' $(ECO_LOGS)/eco_4_splice_$$round.log; \
	  test $$status = 0 || break; \
	  ECO_CHECK_DB=$@.new ECO_ROUTE_NETS=$(ECO_RESULTS)/eco_route_nets.txt \
	    ECO_ROUTE_CHECK_RPT=$(ECO_RESULTS)/eco_route_check.rpt ECO_ROUTE_CHECK_SUMMARY=$(ECO_RESULTS)/eco_route_check.txt \
	    ECO_ROUTE_GUARDS=$(ECO_RESULTS)/eco_route_guards.txt ECO_ROUTE_AGAIN=$(ECO_RESULTS)/eco_route_again.txt \
	    ECO_ROUND_DEF=$(ECO_RESULTS)/eco_round.def ECO_THREADS=$(ECO_THREADS) \
	    $(ECO_PYTHON) eco/route_check.py > $(ECO_LOGS)/eco_4_check_$$round.log 2>&1 || status=$$?; \
	  grep '^route_check\|ERROR' $(ECO_LOGS)/eco_4_check_$$round.log; \
	  test $$status = 4 || break; \
	  cp $@.new $(ECO_RESULTS)/eco_round.odb; \
	  def=$(ECO_RESULTS)/eco_round.def; into=$(ECO_RESULTS)/eco_round.odb; nets=$(ECO_RESULTS)/eco_route_again.txt; \
	done; test $$status = 0
	python3 -c 'import json, os, sys; changes = json.load(open(sys.argv[1])); \
	  changes["special"] = open(sys.argv[2]).read().split() if os.path.exists(sys.argv[2]) else []; \
	  json.dump(changes, open(sys.argv[3], "w"), indent=1)' \
	  $(ECO_RESULTS)/eco_changes_placed.json $(ECO_RESULTS)/eco_special_nets.txt $(ECO_RESULTS)/eco_changes.json
	mv $@.new $@

# the stage's own hold and setup check against the start database, and the clock tree report
$(ECO_RESULTS)/5_2_route_drt.odb: $(ECO_RESULTS)/eco_check.inputs $(ECO_RESULTS)/eco_routed.odb
	ECO_CHECK_ODB=$(ECO_RESULTS)/eco_routed.odb ECO_CHECK_BASE_ODB=$(BASE_RESULTS)/6_final.odb \
	  ECO_CHECK_DIR=$(FLOW_WORK)/objects/asap7/vdp/$(ECO_VARIANT)/check ECO_CHECK_RCX=$(ECO_RCX) \
	  ECO_CHECK_LIBS_fast="$(LIBS_fast)" ECO_CHECK_LIBS_slow="$(LIBS_slow)" ECO_CHECK_HOLD_PS=$(ECO_CHECK_HOLD_PS) \
	  ECO_CHECK_TOLERANCE_PS=$(ECO_CHECK_TOLERANCE_PS) ECO_CHECK_NEW_CELLS=$(ECO_RESULTS)/eco_new_cells.txt \
	  openroad -exit -no_init -no_splash -threads $(ECO_THREADS) eco/check.tcl 2>&1 | tee $(ECO_LOGS)/eco_5_check.log
	for mode in $(CLOCK_MODES); do for corner in $(CHECK_CORNERS); do \
	  { CLOCK_DESIGN=$(ECO_RESULTS)/eco_routed.odb \
	  CLOCK_SPEF=$(FLOW_WORK)/objects/asap7/vdp/$(ECO_VARIANT)/check/eco.spef \
	  CLOCK_SDC=constraints/$$mode.sdc CLOCK_MODE=$$mode \
	  CLOCK_PORT_WINDOW_PS=$$(test $$mode = func && echo $(PORT_WINDOW_func) || echo $(PORT_WINDOW_shift)) \
	  CLOCK_CORNERS=$$corner CLOCK_LIBS_slow="$(LIBS_slow)" CLOCK_LIBS_typical="$(LIBS_typical)" \
	  CLOCK_LIBS_fast="$(LIBS_fast)" CLOCK_SLEW_LIMIT_PS=$$(test $$corner != typical || echo $(SLEW_LIMIT_typical)) \
	  openroad -exit -no_init -no_splash scripts/clock_tree_report.tcl > $(ECO_LOGS)/eco_5_clock_$${mode}_$$corner.log 2>&1; \
	  echo $$? > $(ECO_LOGS)/eco_5_clock_$${mode}_$$corner.status; } & \
	done; done; wait
	for mode in $(CLOCK_MODES); do for corner in $(CHECK_CORNERS); do \
	  cat $(ECO_LOGS)/eco_5_clock_$${mode}_$$corner.log; \
	  test "$$(cat $(ECO_LOGS)/eco_5_clock_$${mode}_$$corner.status)" = 0 || exit 1; \
	done; done
	cp $(BASE_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	cp $(ECO_RESULTS)/eco_routed.odb $@

# hold margin of the stage's own check, the specification's integration margin
ECO_CHECK_HOLD_PS := 10
# what an untouched endpoint under the margin may lose to the coupling of the new wires
ECO_CHECK_TOLERANCE_PS := 0.5

# the flavour swaps of release 1.0, fill, the final report with extraction, and the GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_2_route_drt.odb
	$(ORFS_ECO) do-eco
	$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ECO) do-gds

eco: $(ECO_RESULTS)/6_final.gds

# hand-off views of the ECO layout, made as release 1.0 makes its own
ECO_VIEWS := $(CURDIR)/build/views/$(ECO_VARIANT)

eco-views: $(ECO_VIEWS)/views.done

$(ECO_VIEWS)/views.done: $(ECO_RESULTS)/6_final.gds $(VIEW_INPUTS)
	mkdir -p $(ECO_VIEWS) $(ECO_LOGS)
	rm -rf $(ECO_VIEWS)/flow $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/$(mode).sdc)
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS_ECO) do-views VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEWS); \
	done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(ORFS_ECO) do-script SCRIPT=$(CURDIR)/flow/views.tcl SCRIPT_LOG=$(ECO_LOGS)/views_$${mode}_$$corner.log \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_DIR=$(ECO_VIEWS) \
	    VIEW_SDC=$(CURDIR)/constraints/$$mode.sdc; \
	done; done
	cp flow/pixel_pin_order.txt $(ECO_VIEWS)/
	touch $@

# sign-off of the ECO with its own configuration, then the project's own checks on its layout; the
# layout check reads the outline's synthesized area from release 1.0, whose floorplan the ECO keeps
eco-signoff: eco-synth
	$(MAKE) --no-print-directory eco eco-views
	$(MAKE) --no-print-directory signoff-checks FLOW_VARIANT=$(ECO_VARIANT) RTL_DIR=$(CURDIR)/$(ECO_SRC)/rtl \
	  SIGNOFF_CONFIG=signoff/vdp_eco.toml SIGNOFF_DEFINES="-D variant=$(BASE_VARIANT) -D eco=$(ECO_VARIANT)" \
	  PERMUTE_RECORD=runs/eco/permute_paths.txt EXCEPTION_RECORD=runs/eco/exceptions.txt \
	  EXTRA_CHECKS=eco-extra-checks BASE_VARIANT=$(BASE_VARIANT) SYNTH_AREA=$(BASE_RESULTS)/synth_area.mk

# the ECO's own checks: release 1.0 against the patched RTL, and the hold of shift mode as an
# integrator reads the hand-off views, first with the kit's Liberty and then matched to the sign-off
.PHONY: eco-extra-checks
eco-extra-checks:
	eco/equivalence.sh rtl $(ECO_SRC)/rtl build/eco/equivalence
	ECO_VIEW_DIR=$(CURDIR)/build/views/$(FLOW_VARIANT) ECO_VIEW_LIBS="$(LIBS_fast)" ECO_CHECK_HOLD_PS=$(ECO_CHECK_HOLD_PS) \
	  sta -no_splash -exit -threads 1 eco/plain_shift_hold.tcl
	ECO_VIEW_DIR=$(CURDIR)/build/views/$(FLOW_VARIANT) ECO_VIEW_LIBS="$(LIBS_fast)" ECO_CHECK_HOLD_PS=$(ECO_CHECK_HOLD_PS) \
	  ECO_SIGNOFF_SDC=$(CURDIR)/build/signoff/vdp_eco/timing/shift/FF/effective.sdc \
	  ECO_MATCHED_DIR=$(CURDIR)/build/checks/$(FLOW_VARIANT)/matched_shift \
	  sta -no_splash -exit -threads 1 eco/matched_shift_hold.tcl

# the ECO layout with its new cells and rerouted nets marked
ECO_IMAGE ?= $(CURDIR)/runs/eco/vdp_eco.png

.PHONY: eco-image
eco-image:
	test -f $(ECO_RESULTS)/6_final.odb
	openroad -python -exit -no_init -no_splash eco/eco_image.py dump $(ECO_RESULTS)/6_final.odb \
	  $(ECO_RESULTS)/eco_changes.json $(ECO_RESULTS)/eco_image_boxes.txt
	$(PYTHON_EXE) eco/eco_image.py draw $(ECO_RESULTS)/eco_image_boxes.txt $(ECO_IMAGE)
