# Menton-FSC sign-off, saturating revision, a metal-only change of the base's routed database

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
def = "$eco/metal/final.def"
gds = "$eco/metal/final.gds"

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

# What the ECO leaves as the base's routed database had it: every cell, fill
# included, in its place, so that the revision shares the base's front-end
# masks
[frozen]
start = "$layout/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "ports", "outline"]
reason = "the revision is made from the spare and tie cells that the base placed beside each ALU, by changing wires and vias alone"

# No cell is added, removed, moved or resized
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
