include = ["signoff/channel.limits.toml", "signoff/channel_common.toml"]
design = "designs/channel.json"

[files]
synth = "build/channel/synth.v"
def = "build/channel/final.def"
gds = "build/channel/final.gds"
