run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
sid_lane_synth,300d27e,sid_lane,synth,,,,,,2960.3,20818,"Yosys 0.69, LVT; 20814 standard cells of which 2255 buffers and 1 tie, 18558 logic cells, 5664 flops, 4 SRAMs"
sid_lane_floorplan,300d27e,sid_lane,floorplan,0.000,0.000,-0.036,,,3375.9,20837,"77.22 x 154.44 um die, 53.8% of rows after the SDFH swap; ideal clocks, no wires; hold not repaired"
sid_lane_place_scan_en,none,sid_lane,place,-0.086,-84.871,,,,3514.6,21409,"scan_en setup timed at 1 GHz, worst path scan_en to SE; RTL before its commit"
sid_lane_place_margin0,300d27e,sid_lane,place,0.000,0.000,-0.014,,,3490.9,21248,"worst slack +0.5 ps at SS, placement margin 0; hold at FF not repaired; SRAM timing is an estimate"
sid_lane_place,300d27e,sid_lane,place,0.000,0.000,-0.014,,,3492.0,21256,"worst slack +32.2 ps at SS, placement margin 30 ps; 30 SLVT cells; hold at FF not repaired; SRAM timing is an estimate"
