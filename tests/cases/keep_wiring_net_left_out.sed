# expect: net metal_0_free is new but not on the change list
/^metal_0_free$/d
