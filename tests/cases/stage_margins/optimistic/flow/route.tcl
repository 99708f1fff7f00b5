set route(setup_margin) 30
