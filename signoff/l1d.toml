# Sign-off configuration of the L1 data cache

include = "signoff/l1d.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/l1d.v"
odb = "build/final/l1d.odb"
gds = "build/final/l1d.gds"

# Seven-layer stack, written at build time from the installed kit
[platform]
lef = ["build/kit/tech.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# Macros with own models and power-free Liberty copies
[[macro]]
name = "fakeram_256x128"
lib = "build/kit/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/kit/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_shift.sdc"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
