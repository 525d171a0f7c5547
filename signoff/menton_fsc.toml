# Menton-FSC sign-off, base revision

include = "signoff/menton_fsc.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/layout"
synthesis = "build/synth"

[files]
synth = "$synthesis/menton_fsc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Operating modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Register-file macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Scan chains stitched during layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are swapped in and stitched by location during layout; the RTL ties scan_out low"
