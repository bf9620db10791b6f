include = ["signoff/whirligig_1200.limits.toml", "signoff/whirligig_1200_common.toml"]
design = "designs/whirligig_1200.json"

[files]
synth = "build/whirligig_1200/synth.v"
def = "build/whirligig_1200/final.def"
gds = "build/whirligig_1200/final.gds"

# HARDENED CHANNEL
[[macro]]
name = "channel"
lef = "build/channel_1200/channel.lef"
gds = "build/channel_1200/final.gds"
lib = { slow = "build/channel_1200/channel_ss.lib", typical = "build/channel_1200/channel_tt.lib", fast = "build/channel_1200/channel_ff.lib" }
report = "build/signoff/channel_1200/report.json"

# RELEASE 1.4'S FLOORPLAN
[frozen]
start = "build/whirligig_metal/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a new implementation of release 1.4's RTL that must drop into the same place on the base die, so it keeps release 1.4's ports, pins, pin order and outline"

# GOALS
[[goal]]
figure = "power_mw"                # release 1.4: 59.92 mW at TT on the workload at 0.941 ns
max = 70.0
