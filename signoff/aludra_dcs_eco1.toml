include = "signoff/aludra_dcs.limits.toml"
design = "eco/eco1/design.json"

# The flat block has about 60,000 cells, so every tool gets three times its default time.
patience = 3

# The ECO's layout, and the synthesis of the patched RTL that it is proved against
[files]
synth = "build/flow/results/asap7/aludra_dcs/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/aludra_dcs/eco1/6_final.odb"
gds = "build/flow/results/asap7/aludra_dcs/eco1/6_final.gds"

# RELEASE 1.0 STAYS
# The start is release 1.0's signed-off database, as make signoff builds it. The ECO adds its
# cells in free sites, so every cell of 1.0 keeps its place. Fill cells under the new cells are
# taken out and the gaps beside them refilled, which the frozen check does not count.
[frozen]
start = "build/flow/results/asap7/aludra_dcs/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# The cone is bit 0 of the result in each of the two lanes: two NOR3 and one AO31 a lane, six
# cells and six new nets, and the eight result nets of each lane gain a load or a new driver.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aludra_dcs.sdc"]

# The second file frees scan_en again after the first holds it high.
[[mode]]
name = "shift"
sdc = ["constraints/aludra_dcs.sdc", "constraints/aludra_dcs_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in open"

# HAND-OFF VIEWS
# make views VIEWS_VARIANT=eco1 writes them into build/views-eco1 from the ECO's routed block.
[[rebuilt]]
committed = "views/eco1/aludra_dcs.lef"
built = "build/views-eco1/aludra_dcs.lef"

[[rebuilt]]
committed = "views/eco1/aludra_dcs_*.lib"
built = "build/views-eco1/aludra_dcs_*.lib"

[[rebuilt]]
committed = "views/eco1/aludra_dcs.*.sdc"
built = "build/views-eco1/aludra_dcs.*.sdc"
