# ECO FLOORS AND MARGINS (ps)
# Hold inside a slice copy reads a few ps worse when timed flat than alone,
# so the slice keeps more hold than the top.
set setup_floor 10
set hold_floor 8
set setup_margin 20
set hold_margin 12
