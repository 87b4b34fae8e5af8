include = ["signoff/path_selector.limits.toml", "signoff/path_selector.common.toml"]
name = "path_selector_bstep_sticky"
design = "build/bstep_sticky/src/design.json"

# The B-step with the sticky overrun bit alone, built by
# make bstep-gds BSTEP_DIR=build/bstep_sticky.
# Its frozen table and goals repeat those of signoff/path_selector_bstep.toml.
[files]
synth = "build/bstep_sticky/synth/path_selector.v"
def = "build/bstep_sticky/flow/6_final.def"
gds = "build/bstep_sticky/flow/6_final.gds"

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
