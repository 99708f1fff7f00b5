THREADS ?= 8
LANE_JSON ?= designs/sid_lane.json

TECH = build/tech/asap7.tcl
STAGE = tclsh flow/lib/stage.tcl
OPENROAD = openroad -no_init -exit -threads $(THREADS)
json_list = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))

LANE = build/sid_lane
LANE_FILES = $(call json_list,$(LANE_JSON),files)
LANE_INCLUDES = $(call json_list,$(LANE_JSON),inc)
LANE_DEFINES = $(call json_list,$(LANE_JSON),defines)
LANE_SDC = constraints/sid_lane/flow.sdc constraints/sid_lane/lane.sdc

.PHONY: setup lane-synth lane-floorplan lane-place lane-cts lane-report lane-image

setup:
	$(STAGE) build/tech/setup.hash build/tech/setup.log "$(TECH)" "flow/setup/asap7.tcl" \
	  env FLOW_HOME=$(FLOW_HOME) tclsh flow/setup/asap7.tcl build/tech

lane-synth: setup
	@test -f $(LANE_JSON) || { echo "missing $(LANE_JSON)"; exit 1; }
	$(STAGE) $(LANE)/1_synth.hash $(LANE)/logs/1_synth.log "$(LANE)/1_synth.v" \
	  "flow/synth/synth.tcl flow/sid_lane/setup.tcl build/tech/setup.hash $(LANE_JSON) $(LANE_FILES)" \
	  env TMPDIR=/tmp DESIGN=sid_lane OUT=$(LANE) TECH=$(TECH) \
	  FILES="$(LANE_FILES)" INCLUDES="$(LANE_INCLUDES)" DEFINES="$(LANE_DEFINES)" \
	  yosys -q -l $(LANE)/logs/1_synth.yosys.log -c flow/synth/synth.tcl

lane-floorplan: lane-synth
	$(STAGE) $(LANE)/2_floorplan.hash $(LANE)/logs/2_floorplan.log "$(LANE)/2_floorplan.odb" \
	  "flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/sid_lane/setup.tcl flow/sid_lane/layer_rc.tcl flow/sid_lane/floorplan.tcl flow/sid_lane/pdn.tcl $(LANE_SDC) $(LANE)/1_synth.hash" \
	  env LEVEL=sid_lane $(OPENROAD) flow/lib/floorplan.tcl

lane-place: lane-floorplan
	$(STAGE) $(LANE)/3_place.hash $(LANE)/logs/3_place.log "$(LANE)/3_place.odb $(LANE)/3_place.def" \
	  "flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan.tcl flow/sid_lane/scan.tcl flow/sid_lane/setup.tcl flow/sid_lane/layer_rc.tcl $(LANE_SDC) $(LANE)/2_floorplan.hash" \
	  env LEVEL=sid_lane $(OPENROAD) flow/lib/place.tcl

lane-cts: lane-place
	$(STAGE) $(LANE)/4_cts.hash $(LANE)/logs/4_cts.log "$(LANE)/4_cts.odb" \
	  "flow/lib/common.tcl flow/lib/cts.tcl flow/lib/clock.tcl flow/lib/hold.tcl flow/sid_lane/clock.tcl flow/sid_lane/setup.tcl flow/sid_lane/layer_rc.tcl $(LANE_SDC) $(LANE)/3_place.hash" \
	  env LEVEL=sid_lane $(OPENROAD) flow/lib/cts.tcl

lane-report: lane-place
	for mode in func shift; do \
	  env LEVEL=sid_lane STAGE=3_place MODE=$$mode $(OPENROAD) flow/lib/report.tcl > $(LANE)/logs/3_place_$$mode.log 2>&1 || exit 1; \
	  head -9 $(LANE)/reports/3_place_$$mode.rpt; \
	done

lane-image: lane-place
	env LEVEL=sid_lane STAGE=3_place IMAGE=runs/sid_lane_place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/image.tcl

-include mk/*.mk
