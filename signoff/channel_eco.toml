include = ["signoff/channel.limits.toml", "signoff/channel_common.toml"]
design = "designs/channel.json"

[files]
synth = "build/channel/synth.v"
def = "build/channel_eco/final.def"
gds = "build/channel_eco/final.gds"

[frozen]
start = "build/channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["hold2287", "hold2288", "hold2289", "hold229*", "hold23*", "hold24*", "hold250*", "hold251*", "hold252*", "hold253*", "hold254*", "hold255*", "hold256*", "hold257*", "hold2580", "hold2581", "hold2582"]
reason = "the excepted cells are the receive lanes' shift padding of release 1.1 (hold2287 to hold2582), which the ECO removes because the stack's window needs none of it; nothing else may change"

# GOALS
[[goal]]
figure = "power_mw"                # release 1.1: 6.883 mW at TT on the workload
max = 6.85
