# Sign-off configuration of ECO 1 on release 1.1

include = ["signoff/l1d.limits.toml", "signoff/l1d.feedpoints.toml", "signoff/l1d.common.toml"]
name = "l1d_eco1"
design = "build/eco1/design.json"
patience = 4

# The ECO's final layout
[vars]
final = "build/eco1/final"

# The patched RTL, synthesized with the release's settings
[files]
synth = "build/eco1/synth/l1d.v"
odb = "$final/l1d.odb"
gds = "$final/l1d.gds"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave starts an access on psel alone so that one whose setup phase fell in reset still completes, the byte offset is ignored and only CTRL bit 0 and COMMAND bits 2 to 0 are writable"

# The ECO starts from release 1.1's routed database
[frozen]
start = "build/final/l1d.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_regs.request_field_q[2]*", "u_apb_regs.capture_field_q[2]*", "u_apb_regs.clear_counters_q*"]
reason = "the three registers are added by the patch and hang on the leaf nets of their nearest released siblings"

# The ECO's own targets on the frozen figures
# The patch holds 280 cells: 276 in the copied cones, 3 registers and 1 input buffer. Half as
# many again are allowed for the repair's buffers, and three nets rerouted for each patch cell
# (its own nets and the neighbors' wires that the detailed router moves).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "nets_rerouted"
max = 840
