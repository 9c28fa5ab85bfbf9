# willet_sl sign-off, second stepping
# The ECO keeps the clock tree, pins, pin order and outline of the routed base layout.
[frozen]
start = "build/willet_sl/pnr/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
