include = ["signoff/whirligig.limits.toml", "signoff/whirligig_common.toml"]
design = "designs/whirligig_eco.json"

[files]
synth = "build/whirligig_eco/synth.v"
def = "build/whirligig_spares/final.def"
gds = "build/whirligig_spares/final.gds"

# HARDENED CHANNEL
[[macro]]
name = "channel"
lef = "build/channel_spares/channel.lef"
gds = "build/channel_spares/final.gds"
lib = { slow = "build/channel_spares/channel_ss.lib", typical = "build/channel_spares/channel_tt.lib", fast = "build/channel_spares/channel_ff.lib" }
report = "build/signoff/channel_spares/report.json"

[frozen]
start = "build/whirligig_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["spare_*"]
reason = "the excepted cells are release 1.3's spare clusters (gates, scan flops and their tie cells), placed in fill with every input tied low and no output connected; nothing else may change"

# GOALS
[[goal]]
figure = "power_mw"                # release 1.2: 59.91 mW at TT on the workload
max = 60.0
