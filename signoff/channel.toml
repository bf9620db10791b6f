include = ["signoff/channel.limits.toml", "signoff/channel_common.toml"]
design = "designs/channel.json"

[files]
synth = "build/channel/synth.v"
def = "build/channel/final.def"
gds = "build/channel/final.gds"

# RELEASE 1.4'S FLOORPLAN
[frozen]
start = "build/channel/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new implementation of the repaired RTL that must drop into release 1.4's place on the base die; its floorplan stage reads the outline, pins and macro places of release 1.1's floorplan, which every later release kept (flow/floorplan), and the layout must keep them"

# GOALS
[[goal]]
figure = "power_mw"                # release 1.4: 6.787 mW at TT on the workload
max = 6.80

# FAULTS
# Each repair of release 1.5 taken out again must fail the testbench.
[[fault]]
patch = "tests/faults/stale_beat_delivered.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/event_lane_live_map.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_enable_reset.patch"
fails = "bench"
