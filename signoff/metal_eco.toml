include = "signoff/jenc_lane.toml"

# A metal-only change on a copy of the routed lane, judged against the release layout. The layout under test is
# given with -D lane_def=...
[frozen]
start = "build/jenc_lane/final.def"
keep = ["base_layers", "pins", "outline"]
