# Menton-FSC sign-off, saturating revision, made by ECO on the base's routed database

include = "signoff/menton_fsc.limits.toml"
design = "design_saturating.json"
patience = 3

[vars]
layout = "build/layout"
eco = "build/eco"

# The revision's synthesis (the patched RTL, built with the base's choices) is
# the netlist that the ECO's final netlist must equal
[files]
synth = "$eco/synth/menton_fsc.v"
def = "$eco/layout/final.def"
gds = "$eco/layout/final.gds"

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

# Scan chains stitched during the base's layout, unchanged by the ECO
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are swapped in and stitched by location during the base's layout; the RTL ties scan_out low"

# What the ECO leaves as the base's routed database had it
[frozen]
start = "$layout/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["eco_spare_*"]
reason = "the ECO takes its ORs, AO22s and buffers from the spare cells that the base placed beside each ALU, and places each one that it uses beside the registers it feeds or at its connections"

# The ECO's own bounds: at most 300 added cells, and at most 1% of the
# base's instances moved (116,131 cells without fill in R03; the bound is
# set on that count)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1161
