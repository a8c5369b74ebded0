# Tumen-BTP sign-off, one flat level
include = "signoff/tumen_btp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tumen_btp/synth/tumen_btp.v"
odb = "build/tumen_btp/final/tumen_btp.odb"
gds = "build/tumen_btp/final/tumen_btp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros of the kit, with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; scan_in and scan_out stand unconnected in the RTL"
