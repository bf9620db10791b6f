include = ["signoff/channel.limits.toml", "signoff/channel_common.toml"]
design = "designs/channel.json"

[files]
synth = "build/channel/synth.v"
def = "build/channel_spares/final.def"
gds = "build/channel_spares/final.gds"

[frozen]
start = "build/channel_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["spare_*"]
reason = "the excepted cells are release 1.3's spare clusters (gates, scan flops and their tie cells), placed in fill with every input tied low and no output connected; nothing else may change"

# GOALS
[[goal]]
figure = "power_mw"                # release 1.2: 6.786 mW at TT on the workload
max = 6.80
