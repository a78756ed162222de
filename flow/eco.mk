# timing ECO on the routed database, with extracted parasitics at both corners, in ps
export ECO_SETUP_MARGIN = 5
# hold closes 1 ps above the specification's 10 ps integration margin
export ECO_HOLD_MARGIN = 11
export ECO_HOLD_SETUP_RESERVE = 40
# sinks behind a delay buffer, and the flops of any clock gate, at most this late, inside the
# 30 ps port window
export ECO_CLOCK_LATE_PS = 24

.PHONY: do-eco
do-eco:
	ECO_STEP=extract $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/5_2_eco_extract.log
	ECO_STEP=swap $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/5_2_eco.log
	ECO_STEP=shift SHIFT_SDC_FILE=$(PROJECT_ROOT)/constraints/shift.sdc $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco.tcl 2>&1 \
	  | tee $(LOG_DIR)/5_2_eco_shift.log
