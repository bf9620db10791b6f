include = ["signoff/channel_1200.limits.toml", "signoff/channel_1200_common.toml"]
design = "designs/channel_1200.json"

[files]
synth = "build/channel_1200/synth.v"
def = "build/channel_1200/final.def"
gds = "build/channel_1200/final.gds"

# RELEASE 1.4'S FLOORPLAN
[frozen]
start = "build/channel_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a new implementation of release 1.4's RTL that must drop into the same place on the base die, so it keeps release 1.4's ports, pins, pin order and outline"

# GOALS
[[goal]]
figure = "power_mw"                # release 1.4: 6.787 mW at TT on the workload at 0.941 ns
max = 8.0
