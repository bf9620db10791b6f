include = ["signoff/channel_1200.limits.toml", "signoff/channel_1200_common.toml"]
design = "designs/channel_1200.json"

[files]
synth = "build/channel_1200/synth.v"
def = "build/channel_1200/final.def"
gds = "build/channel_1200/final.gds"

# RELEASE 1.5'S FLOORPLAN
[frozen]
start = "build/channel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a new implementation of the repaired RTL that must drop into the same place on the base die as release 1.5, so it keeps release 1.5's ports, pins, pin order and outline"

# GOALS
[[goal]]
figure = "power_mw"                # release 2.0: 7.886 mW at TT on the workload
max = 8.0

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
