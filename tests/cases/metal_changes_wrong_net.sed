# expect: FAIL: spare_3_and2_0/Y is not on metal_0_free
s/^\(0	spare_3	spare_3_and2_0	Y	-	\).*/\1metal_0_free/
