include = ["signoff/whirligig.limits.toml", "signoff/whirligig_common.toml"]
design = "designs/whirligig_eco.json"

[files]
synth = "build/whirligig_eco/synth.v"
def = "build/whirligig_eco/final.def"
gds = "build/whirligig_eco/final.gds"

# HARDENED CHANNEL
[[macro]]
name = "channel"
lef = "build/channel_eco/channel.lef"
gds = "build/channel_eco/final.gds"
lib = { slow = "build/channel_eco/channel_ss.lib", typical = "build/channel_eco/channel_tt.lib", fast = "build/channel_eco/channel_ff.lib" }
report = "build/signoff/channel_eco/report.json"

# ECO
[frozen]
start = "build/whirligig/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["hold565*", "hold5660", "hold5661", "hold5664", "hold5665", "hold5666", "hold5667", "hold5668", "hold5669"]
reason = "the excepted cells are the top's shift padding of release 1.1 that hold no longer needs in either mode at SS or FF, which the ECO removes; hold5662 and hold5663 stay, since wd_in[36] of u_event_unit_2.u_log_ram would keep only 7.7 ps of hold at FF in both modes without them, under the 10 ps margin"

# GOALS
[[goal]]
figure = "power_mw"                # release 1.1: 79.86 mW at TT on the workload
max = 64.0
