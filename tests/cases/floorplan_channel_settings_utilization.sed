# expect: utilization 0.55 is over the specification's 0.50
s/^set utilization 0.50/set utilization 0.55/
