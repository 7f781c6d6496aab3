# Sign-off configuration of ECO 2 on release 2.0

include = ["signoff/l1d.limits.toml", "signoff/l1d.feedpoints.toml", "signoff/l1d.common.toml"]
name = "l1d_eco2"
design = "build/eco2/design.json"
patience = 4

# The ECO's final layout
[vars]
final = "build/eco2/final"

# The patched RTL, synthesized with the release's settings
[files]
synth = "build/eco2/synth/l1d.v"
odb = "$final/l1d.odb"
gds = "$final/l1d.gds"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave starts an access on psel alone so that one whose setup phase fell in reset still completes, the byte offset is ignored and only CTRL bit 0 and COMMAND bits 2 to 0 are writable"

# A metal-only change of release 2.0's routed layout
[frozen]
start = "build/final/l1d.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "after tape-out only the metal masks may change, and the top that integrated release 2.0 takes release 2.1's views without moving a wire"

# No cell may change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch uses 7 spares and changes 19 nets: the 7 spares' output nets, the 4 existing nets that
# the patch reads and the register's old data net, and the 7 tie nets that the used inputs leave.
# The detailed router may move a neighbor's wires for each net that it routes, so the bound is
# twice the nets changed.
[[goal]]
figure = "nets_rerouted"
max = 38
