include = ["signoff/whirligig.limits.toml", "signoff/whirligig_common.toml"]
design = "designs/whirligig_metal.json"

[files]
synth = "build/whirligig_metal/synth.v"
def = "build/whirligig_metal/final.def"
gds = "build/whirligig_metal/final.gds"

# HARDENED CHANNEL
[[macro]]
name = "channel"
lef = "build/channel_spares/channel.lef"
gds = "build/channel_spares/final.gds"
lib = { slow = "build/channel_spares/channel_ss.lib", typical = "build/channel_spares/channel_tt.lib", fast = "build/channel_spares/channel_ff.lib" }
report = "build/signoff/channel_spares/report.json"

# METAL-ONLY ECO
[frozen]
start = "build/whirligig_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "release 1.4 changes only connections: the AHB write hold is built from release 1.3's spare cells, which leave their tie nets, and only the changed nets are routed again"

# GOALS
[[goal]]
figure = "power_mw"                # release 1.3: 59.915 mW at TT on the workload
max = 60.0

# FAULTS
[[fault]]
patch = "tests/faults/ahb_write_hold_removed.patch"
build = "make metal-rtl"
fails = "bench"
