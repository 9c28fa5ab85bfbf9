# willet_xt flat additions

# SRAM derate
# The partition files give the SRAMs 10% in place of 5%, because their views are typical only.
# A flat read takes the top's file alone, so the derate is repeated here for the SRAMs of the
# superlayer copies. The partitions' port budgets and the stage 2 reserve are not repeated,
# because the flat read times the paths that they budget.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
