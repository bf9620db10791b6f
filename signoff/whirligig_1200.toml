include = ["signoff/whirligig_1200.limits.toml", "signoff/whirligig_1200_common.toml"]
design = "designs/whirligig_1200.json"

[files]
synth = "build/whirligig_1200/synth.v"
def = "build/whirligig_1200/final.def"
gds = "build/whirligig_1200/final.gds"

# HARDENED CHANNEL
[[macro]]
name = "channel"
lef = "build/channel_1200/channel.lef"
gds = "build/channel_1200/final.gds"
lib = { slow = "build/channel_1200/channel_ss.lib", typical = "build/channel_1200/channel_tt.lib", fast = "build/channel_1200/channel_ff.lib" }
report = "build/signoff/channel_1200/report.json"

# RELEASE 1.5'S FLOORPLAN
[frozen]
start = "build/whirligig/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a new implementation of the repaired RTL that must drop into the same place on the base die as release 1.5, so it keeps release 1.5's ports, pins, pin order and outline"

# GOALS
[[goal]]
figure = "power_mw"                # release 2.1: 68.534 mW at TT on the workload
max = 70.0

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
