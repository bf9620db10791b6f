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
report = "build/signoff/channel/report.json"

# RELEASE 1.4'S FLOORPLAN
[frozen]
start = "build/whirligig/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new implementation of the repaired RTL that must drop into release 1.4's place on the base die; its floorplan stage reads the outline, pins and macro places of release 1.1's floorplan, which every later release kept (flow/floorplan), and the layout must keep them"

# GOALS
[[goal]]
figure = "power_mw"                # release 1.4: 59.92 mW at TT on the workload
max = 60.0

# FAULTS
# Each repair of the register bridge taken out again, and release 1.4's AHB write hold taken out,
# must fail the testbench.
[[fault]]
patch = "tests/faults/held_request_reset.patch"
fails = "bench"

# The forced capture that catches this one needs the design's inside, which the sign-off bench may
# not name, so it runs apart (make bridge-capture).
[[fault]]
patch = "tests/faults/unmapped_access_unanswered.patch"
command = "make bridge-capture BRIDGE_PERIODS=0.941 THREADS=4"
says = "never ended"

[[fault]]
patch = "tests/faults/ahb_write_hold_removed.patch"
fails = "bench"
