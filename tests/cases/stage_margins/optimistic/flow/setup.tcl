set flow(setup_margin,place) 30
set flow(setup_margin,cts) 30
