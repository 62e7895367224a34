# ECO FLOORS AND MARGINS (ps)
# The release's setup bar is 40 ps at SS at each level. After routing, the
# flow's extraction read the top's setup at 28.3 ps where sign-off read
# 35.6 ps (run top-15-route), so setup under 45 ps is repaired to 55 ps.
set setup_floor 45
set hold_floor 5
set setup_margin 55
set hold_margin 10
