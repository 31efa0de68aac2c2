include = "signoff/jenc.toml"
name = "jenc-eco"

# Release 2.2: the power-loss flag wired from spares by metal alone on release 2.1's routed top. Run by make
# eco-signoff, which gives the patched design file, the netlist synthesized from it and the ECO's layout:
#   -D top_design=build/eco/jenc.json -D top_synth=build/jenc_eco/1_synth.v -D top_build=build/jenc_eco
[frozen]
start = "build/jenc/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: every cell, pin and the outline stay as release 2.1 placed them, and only the wiring of the flag's nets and of the spares' ties may differ"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# A run without the ECO's layout would compare release 2.1's top with itself and pass.
[[goal]]
figure = "nets_rerouted"
min = 1
