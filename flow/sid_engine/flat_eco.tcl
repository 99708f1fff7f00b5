# threshold-voltage swaps on flat timing, after the last ECO round. the lane
# views' input checks carry neither the lane's OCV nor the transition at a
# lane pin, so crossings are judged with the lanes as routed netlists.
set flow(flat_eco_target) 5
set flow(flat_eco_hold_floor) 10
set flow(flat_eco_max_swaps) 400
set flow(flat_eco_passes) 3
