include = ["signoff/whirligig_1200.limits.toml", "signoff/whirligig_1200_common.toml"]
design = "designs/whirligig_1200.json"

# The ECO changes no logic, so release 2.0's synthesis stays the reference.
[files]
synth = "build/whirligig_1200/synth.v"
def = "build/whirligig_1200_clocks/final.def"
gds = "build/whirligig_1200_clocks/final.gds"

# HARDENED CHANNEL
[[macro]]
name = "channel"
lef = "build/channel_1200/channel.lef"
gds = "build/channel_1200/final.gds"
lib = { slow = "build/channel_1200/channel_ss.lib", typical = "build/channel_1200/channel_tt.lib", fast = "build/channel_1200/channel_ff.lib" }
report = "build/signoff/channel_1200/report.json"

# CLOCK ECO ON RELEASE 2.0
[frozen]
start = "build/whirligig_1200/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "release 2.1 moves each SRAM clock gate one level up release 2.0's tree and takes out the delay cells that no longer serve, so the top keeps release 2.0's ports, pins, pin order, outline and logic"

# GOALS
[[goal]]
figure = "power_mw"                # release 2.0: 68.540 mW at TT on the workload; each gate's longer ungated clock wire costs about 0.12 uW per micron, and the goal leaves 60 uW for it
max = 68.60
