# Top level ECO settings

# The second stepping changes the superlayer master alone; the top reads that master's
# new views and keeps its own cells, wires and clock tree.
set eco_frozen {all}
