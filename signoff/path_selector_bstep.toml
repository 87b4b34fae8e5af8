include = ["signoff/path_selector.limits.toml", "signoff/path_selector.common.toml"]
name = "path_selector_bstep"
design = "build/bstep/src/design.json"

[files]
synth = "build/bstep/synth/path_selector.v"
def = "build/bstep/flow/6_final.def"
gds = "build/bstep/flow/6_final.gds"

# The B-step is made from spare cells by metal and via changes on the base's routed database.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "metal-only revision: instances, masters, placements, fill and every layer below Metal1 stay as in the base, and the grid's TopMetal1 straps and TopVia1 cuts stay too"

# no cell added, moved, resized or removed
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
