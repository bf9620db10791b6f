# The channel's instance table loses its flops, so that it no longer sums to the run's power.
# expect: sums to
/\tSDFH/d
