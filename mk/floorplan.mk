PLAN_OPENROAD = openroad -no_init -exit -threads 4
LANE_PLAN_ODB ?= $(LANE)/3_place.odb

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	env PLAN_ODB=$(LANE_PLAN_ODB) PLAN_LEVEL=sid_lane $(PLAN_OPENROAD) scripts/check_floorplan.tcl
	env UTIL_ODB=$(LANE_PLAN_ODB) UTIL_LEVEL=sid_lane UTIL_MIN=$(LANE_UTIL_MIN) UTIL_MAX=$(LANE_UTIL_MAX) \
	  $(PLAN_OPENROAD) scripts/check_utilization.tcl

check-floorplan-bad:
	@mkdir -p build/checks
	env PLAN_GOOD=$(LANE_PLAN_ODB) PLAN_BAD=build/checks/floorplan_bad.odb $(PLAN_OPENROAD) tests/cases/floorplan/turn_root_table.tcl
	@$(call expect_failure,env PLAN_ODB=build/checks/floorplan_bad.odb PLAN_LEVEL=sid_lane $(PLAN_OPENROAD) scripts/check_floorplan.tcl,build/checks/floorplan_bad.log,'turns its pin edge away')
