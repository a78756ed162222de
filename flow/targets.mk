# project steps in the flow's environment

.PHONY: do-synth-area
do-synth-area:
	SYNTH_AREA_DB=$(RESULTS_DIR)/1_synth.odb $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/synth_area.tcl

.PHONY: do-check-layout
do-check-layout:
	$(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/scripts/check_layout.tcl 2>&1 | tee $(LOG_DIR)/check_layout.log

.PHONY: do-layout-image
do-layout-image:
	LAYOUT_BOXES=$(OBJECTS_DIR)/layout_boxes.txt $(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/scripts/layout_dump.tcl
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_image.py $(OBJECTS_DIR)/layout_boxes.txt $(LAYOUT_IMAGE)

# a script of one's own on a stage's database, with the flow's libraries and constraints
.PHONY: do-script
do-script:
	$(OPENROAD_CMD) -no_splash $(SCRIPT) 2>&1 | tee $(SCRIPT_LOG)

.PHONY: do-timing-report
do-timing-report:
	$(OPENROAD_CMD) -no_splash $(PROJECT_ROOT)/scripts/timing_report.tcl 2>&1 | tee $(REPORT_DIR)/timing_report.log
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/timing_paths.py $(REPORT_DIR)/clk_paths.json > $(REPORT_DIR)/clk_paths_by_unit.md

# hand-off views of one corner, each in a session of its own
.PHONY: do-views
do-views:
	$(OPENROAD_CMD) -no_splash $(FLOW_DIR)/views.tcl 2>&1 | tee $(LOG_DIR)/views_$(VIEW_CORNER).log
