include = ["signoff/whirligig.limits.toml", "signoff/whirligig_common.toml"]
design = "designs/whirligig.json"

[files]
synth = "build/whirligig/synth.v"
def = "build/whirligig/final.def"
gds = "build/whirligig/final.gds"

# HARDENED CHANNEL
[[macro]]
name = "channel"
lef = "build/channel/channel.lef"
gds = "build/channel/final.gds"
lib = { slow = "build/channel/channel_ss.lib", typical = "build/channel/channel_tt.lib", fast = "build/channel/channel_ff.lib" }
