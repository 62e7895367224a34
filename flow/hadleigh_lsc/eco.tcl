# ECO FLOORS AND MARGINS (ps)
set setup_floor 10
set hold_floor 5
set setup_margin 20
set hold_margin 10
