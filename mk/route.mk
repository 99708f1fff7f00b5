# global route, detailed route, final database and GDS of either level
KIT_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)

LANE_ROUTE_INPUTS = flow/lib/common.tcl flow/sid_lane/setup.tcl flow/sid_lane/layer_rc.tcl $(LANE_SDC)
TOP_ROUTE_INPUTS = flow/lib/common.tcl flow/sid_engine/setup.tcl flow/sid_engine/layer_rc.tcl $(TOP_SDC) \
  $(ABSTRACT)/SS.hash $(ABSTRACT)/FF.hash

.PHONY: lane-grt lane-route lane-eco lane-final lane-gds top-cts top-grt top-route top-eco top-flat-eco top-final top-gds

lane-grt: lane-cts
	$(STAGE) $(LANE)/5_1_grt.hash $(LANE)/logs/5_1_grt.log "$(LANE)/5_1_grt.odb" \
	  "$(LANE_ROUTE_INPUTS) flow/lib/grt.tcl flow/lib/hold.tcl flow/sid_lane/route.tcl $(LANE)/4_cts.hash" \
	  env LEVEL=sid_lane $(OPENROAD) flow/lib/grt.tcl

lane-route: lane-grt
	$(STAGE) $(LANE)/5_2_route.hash $(LANE)/logs/5_2_route.log "$(LANE)/5_2_route.odb" \
	  "$(LANE_ROUTE_INPUTS) flow/lib/route.tcl flow/lib/fill.tcl flow/sid_lane/route.tcl $(LANE)/5_1_grt.hash" \
	  env LEVEL=sid_lane $(OPENROAD) flow/lib/route.tcl

# repairs on the extracted routed database, in two rounds for the lane
lane-eco: lane-route
	$(STAGE) $(LANE)/5_3_eco.hash $(LANE)/logs/5_3_eco.log "$(LANE)/5_3_eco.odb" \
	  "$(LANE_ROUTE_INPUTS) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl flow/lib/fill.tcl flow/lib/hold.tcl flow/sid_lane/route.tcl flow/sid_lane/eco.tcl $(LANE)/5_2_route.hash" \
	  env LEVEL=sid_lane $(OPENROAD) flow/lib/eco.tcl
	$(STAGE) $(LANE)/5_4_eco.hash $(LANE)/logs/5_4_eco.log "$(LANE)/5_4_eco.odb" \
	  "$(LANE_ROUTE_INPUTS) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl flow/lib/fill.tcl flow/lib/hold.tcl flow/sid_lane/route.tcl flow/sid_lane/eco.tcl $(LANE)/5_3_eco.hash" \
	  env LEVEL=sid_lane ECO_FROM=5_3_eco ECO_TO=5_4_eco $(OPENROAD) flow/lib/eco.tcl

lane-final: lane-eco
	$(STAGE) $(LANE)/6_final.hash $(LANE)/logs/6_final.log \
	  "$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef" \
	  "$(LANE_ROUTE_INPUTS) flow/lib/final.tcl $(LANE)/5_4_eco.hash" \
	  env LEVEL=sid_lane FINAL_FROM=5_4_eco $(OPENROAD) flow/lib/final.tcl

lane-gds: lane-final
	$(STAGE) $(LANE)/6_gds.hash $(LANE)/logs/6_gds.log "$(LANE)/6_final.gds" \
	  "flow/lib/gds.py $(LANE)/6_final.hash" \
	  $(PYTHON_EXE) flow/lib/gds.py sid_lane $(LANE)/6_final.def $(LANE)/6_final.gds $(KIT_LEFS) -- $(KIT_GDS)

top-cts: top-place
	$(STAGE) $(TOP)/4_cts.hash $(TOP)/logs/4_cts.log "$(TOP)/4_cts.odb" \
	  "$(TOP_ROUTE_INPUTS) flow/lib/cts.tcl flow/lib/clock.tcl flow/lib/hold.tcl flow/sid_engine/clock.tcl flow/sid_engine/tree.tcl $(TOP)/3_place.hash" \
	  env LEVEL=sid_engine $(OPENROAD) flow/lib/cts.tcl

top-grt: top-cts
	$(STAGE) $(TOP)/5_1_grt.hash $(TOP)/logs/5_1_grt.log "$(TOP)/5_1_grt.odb" \
	  "$(TOP_ROUTE_INPUTS) flow/lib/grt.tcl flow/lib/hold.tcl flow/sid_engine/route.tcl $(TOP)/4_cts.hash" \
	  env LEVEL=sid_engine $(OPENROAD) flow/lib/grt.tcl

top-route: top-grt
	$(STAGE) $(TOP)/5_2_route.hash $(TOP)/logs/5_2_route.log "$(TOP)/5_2_route.odb" \
	  "$(TOP_ROUTE_INPUTS) flow/lib/route.tcl flow/lib/fill.tcl flow/sid_engine/route.tcl $(TOP)/5_1_grt.hash" \
	  env LEVEL=sid_engine $(OPENROAD) flow/lib/route.tcl

top-eco: top-route
	$(STAGE) $(TOP)/5_3_eco.hash $(TOP)/logs/5_3_eco.log "$(TOP)/5_3_eco.odb" \
	  "$(TOP_ROUTE_INPUTS) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl flow/lib/fill.tcl flow/lib/hold.tcl flow/sid_engine/route.tcl flow/sid_engine/eco.tcl $(TOP)/5_2_route.hash" \
	  env LEVEL=sid_engine $(OPENROAD) flow/lib/eco.tcl
	$(STAGE) $(TOP)/5_4_eco.hash $(TOP)/logs/5_4_eco.log "$(TOP)/5_4_eco.odb" \
	  "$(TOP_ROUTE_INPUTS) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl flow/lib/fill.tcl flow/lib/hold.tcl flow/sid_engine/route.tcl flow/sid_engine/eco.tcl $(TOP)/5_3_eco.hash" \
	  env LEVEL=sid_engine ECO_FROM=5_3_eco ECO_TO=5_4_eco $(OPENROAD) flow/lib/eco.tcl
	$(STAGE) $(TOP)/5_5_eco.hash $(TOP)/logs/5_5_eco.log "$(TOP)/5_5_eco.odb" \
	  "$(TOP_ROUTE_INPUTS) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl flow/lib/fill.tcl flow/lib/hold.tcl flow/sid_engine/route.tcl flow/sid_engine/eco.tcl $(TOP)/5_4_eco.hash" \
	  env LEVEL=sid_engine ECO_FROM=5_4_eco ECO_TO=5_5_eco $(OPENROAD) flow/lib/eco.tcl

# threshold-voltage swaps chosen on flat timing with the routed lanes
top-flat-eco: top-eco lane-final
	$(STAGE) $(TOP)/5_6_flat.hash $(TOP)/logs/5_6_flat.log "$(TOP)/5_6_flat.odb $(TOP)/5_6_flat_swaps.txt" \
	  "$(TOP_ROUTE_INPUTS) flow/lib/flat_eco.tcl flow/lib/flat_swap.tcl flow/lib/extract.tcl flow/sid_engine/flat_eco.tcl \
	  constraints/sid_engine/func.sdc $(TOP)/5_5_eco.hash $(LANE)/6_final.hash" \
	  env LEVEL=sid_engine ECO_FROM=5_5_eco ECO_TO=5_6_flat FLAT_LANE_NETLIST=$(LANE)/6_final.v \
	  FLAT_LANE_SPEF=$(LANE)/6_final.spef $(OPENROAD) flow/lib/flat_eco.tcl

# three ECO rounds on the routed top: the router converges there, where on a
# top that left detailed route with violations it did not. the second round
# takes out the delay cells that the first round's count left in excess, and
# the third gives the north row buffer's slot gates a later clock.
top-final: top-flat-eco
	$(STAGE) $(TOP)/6_final.hash $(TOP)/logs/6_final.log \
	  "$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef" \
	  "$(TOP_ROUTE_INPUTS) flow/lib/final.tcl $(TOP)/5_6_flat.hash" \
	  env LEVEL=sid_engine FINAL_FROM=5_6_flat $(OPENROAD) flow/lib/final.tcl

top-gds: top-final lane-gds
	$(STAGE) $(TOP)/6_gds.hash $(TOP)/logs/6_gds.log "$(TOP)/6_final.gds" \
	  "flow/lib/gds.py $(TOP)/6_final.hash $(LANE)/6_gds.hash" \
	  $(PYTHON_EXE) flow/lib/gds.py sid_engine $(TOP)/6_final.def $(TOP)/6_final.gds \
	  $(KIT_LEFS) $(ABSTRACT)/sid_lane.lef -- $(KIT_GDS) $(LANE)/6_final.gds
