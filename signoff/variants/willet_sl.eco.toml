# willet_sl sign-off, second stepping
# The second stepping is a metal-only change: it keeps the routed base layout's cells in their
# places, fill included, and its clock tree, pins, pin order and outline.
[frozen]
start = "build/willet_sl/pnr/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
