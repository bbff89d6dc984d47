include = ["signoff/miyako_pcl.limits.toml", "signoff/miyako_pcl.common.toml"]

# the compact outline: the standard outline's synthesized netlist, laid out on its own outline
[files]
synth = "build/flow/synth/miyako_pcl.v"
def = "build/compact/flow/final/miyako_pcl.def"
gds = "build/compact/flow/final/miyako_pcl.gds"

# outline frozen for the compact layout: the highest starting utilization at 1.6:1 at which the middle rows'
# openings, the junction, the south edge, the widest row and a strap offset clear of the macro sides hold,
# 2,352.48 x 1,470.42 um on the cell grid
[[goal]]
figure = "die_area_um2"
max = 3460000
