unit	cluster	instance	pin	from	to
0	spare_3	spare_3_inv_0	A	spare_3_low	net3002
0	spare_3	spare_3_inv_0	Y	-	metal_0_write
0	spare_3	spare_3_nand2_0	A	spare_3_low	_03594_
0	spare_3	spare_3_nand2_0	B	spare_3_low	_03636_
0	spare_3	spare_3_nand2_0	Y	-	metal_0_update
0	spare_3	spare_3_nand2_1	A	spare_3_low	_03665_
0	spare_3	spare_3_nand2_1	B	spare_3_low	_03666_
0	spare_3	spare_3_nand2_1	Y	-	metal_0_request
0	spare_3	spare_3_oai22_0	A1	spare_3_low	metal_0_update
0	spare_3	spare_3_oai22_0	A2	spare_3_low	metal_0_request
0	spare_3	spare_3_oai22_0	B1	spare_3_low	metal_0_write
0	spare_3	spare_3_oai22_0	B2	spare_3_low	metal_0_write
0	spare_3	spare_3_oai22_0	Y	-	metal_0_free
0	spare_3	_16841_	Y	_06558_	metal_0_waiting
0	spare_3	spare_3_and2_0	A	spare_3_low	metal_0_waiting
0	spare_3	spare_3_and2_0	B	spare_3_low	metal_0_free
0	spare_3	spare_3_and2_0	Y	-	_06558_
0	spare_3	_16825_	Y	_06542_	metal_0_empty
0	spare_3	spare_3_or2_0	A	spare_3_low	metal_0_empty
0	spare_3	spare_3_or2_0	B	spare_3_low	metal_0_waiting
0	spare_3	spare_3_or2_0	Y	-	_06542_
0	spare_3	spare_3_aoi22_0	A1	spare_3_low	_03724_
0	spare_3	spare_3_aoi22_0	B1	spare_3_low	_03724_
0	spare_3	spare_3_aoi22_0	A2	spare_3_low	metal_0_free
0	spare_3	spare_3_aoi22_0	B2	spare_3_low	metal_0_free
0	spare_3	spare_3_aoi22_0	Y	-	metal_0_issue_free
0	spare_3	_18546_	B	_05763_	metal_0_issue_free
1	spare_5	spare_5_nand2_0	A	spare_5_low	_03591_
1	spare_5	spare_5_nand2_0	B	spare_5_low	_03630_
1	spare_5	spare_5_nand2_0	Y	-	metal_1_update
1	spare_5	spare_5_nand2_1	A	spare_5_low	_03667_
1	spare_5	spare_5_nand2_1	B	spare_5_low	_03668_
1	spare_5	spare_5_nand2_1	Y	-	metal_1_request
1	spare_5	spare_5_oai22_0	A1	spare_5_low	metal_1_update
1	spare_5	spare_5_oai22_0	A2	spare_5_low	metal_1_request
1	spare_5	spare_5_oai22_0	B1	spare_5_low	net3173
1	spare_5	spare_5_oai22_0	B2	spare_5_low	net3173
1	spare_5	spare_5_oai22_0	Y	-	metal_1_free
1	spare_5	_14981_	Y	_04698_	metal_1_waiting
1	spare_5	spare_5_and2_0	A	spare_5_low	metal_1_waiting
1	spare_5	spare_5_and2_0	B	spare_5_low	metal_1_free
1	spare_5	spare_5_and2_0	Y	-	_04698_
1	spare_5	_19710_	Y	_09450_	metal_1_occupied
1	spare_5	spare_5_inv_0	A	spare_5_low	metal_1_occupied
1	spare_5	spare_5_inv_0	Y	-	metal_1_empty
1	spare_5	spare_5_nor2_0	A	spare_5_low	metal_1_empty
1	spare_5	spare_5_nor2_0	B	spare_5_low	metal_1_waiting
1	spare_5	spare_5_nor2_0	Y	-	_09450_
1	spare_5	spare_5_aoi22_0	A1	spare_5_low	_03727_
1	spare_5	spare_5_aoi22_0	B1	spare_5_low	_03727_
1	spare_5	spare_5_aoi22_0	A2	spare_5_low	metal_1_free
1	spare_5	spare_5_aoi22_0	B2	spare_5_low	metal_1_free
1	spare_5	spare_5_aoi22_0	Y	-	metal_1_issue_free
1	spare_5	_18156_	B	_05819_	metal_1_issue_free
2	spare_7	spare_7_nand2_0	A	spare_7_low	_03597_
2	spare_7	spare_7_nand2_0	B	spare_7_low	_03624_
2	spare_7	spare_7_nand2_0	Y	-	metal_2_update
2	spare_7	spare_7_nand2_1	A	spare_7_low	_03663_
2	spare_7	spare_7_nand2_1	B	spare_7_low	_03664_
2	spare_7	spare_7_nand2_1	Y	-	metal_2_request
2	spare_7	spare_7_oai22_0	A1	spare_7_low	metal_2_update
2	spare_7	spare_7_oai22_0	A2	spare_7_low	metal_2_request
2	spare_7	spare_7_oai22_0	B1	spare_7_low	net3173
2	spare_7	spare_7_oai22_0	B2	spare_7_low	net3173
2	spare_7	spare_7_oai22_0	Y	-	metal_2_free
2	spare_7	spare_7_nor2_0	A	spare_7_low	metal_2_free
2	spare_7	spare_7_nor2_0	B	spare_7_low	_05913_
2	spare_7	spare_7_nor2_0	Y	-	metal_2_held_issue
2	spare_7	spare_7_inv_0	A	spare_7_low	metal_2_held_issue
2	spare_7	spare_7_inv_0	Y	-	metal_2_not_held
2	spare_7	_16755_	Y	_06472_	metal_2_waiting
2	spare_7	spare_7_and2_0	A	spare_7_low	metal_2_waiting
2	spare_7	spare_7_and2_0	B	spare_7_low	metal_2_not_held
2	spare_7	spare_7_and2_0	Y	-	_06472_
2	spare_7	_18159_	Y	_07876_	metal_2_empty
2	spare_7	spare_7_or2_0	A	spare_7_low	metal_2_empty
2	spare_7	spare_7_or2_0	B	spare_7_low	metal_2_waiting
2	spare_7	spare_7_or2_0	Y	-	_07876_
2	spare_7	spare_7_aoi22_0	A1	spare_7_low	_03729_
2	spare_7	spare_7_aoi22_0	B1	spare_7_low	_03729_
2	spare_7	spare_7_aoi22_0	A2	spare_7_low	metal_2_free
2	spare_7	spare_7_aoi22_0	B2	spare_7_low	metal_2_free
2	spare_7	spare_7_aoi22_0	Y	-	metal_2_issue_free
2	spare_7	_21728_	B	_05884_	metal_2_issue_free
3	spare_9	spare_9_nand2_0	A	spare_9_low	_03600_
3	spare_9	spare_9_nand2_0	B	spare_9_low	_03618_
3	spare_9	spare_9_nand2_0	Y	-	metal_3_update
3	spare_9	spare_9_nand2_1	A	spare_9_low	_03661_
3	spare_9	spare_9_nand2_1	B	spare_9_low	_03662_
3	spare_9	spare_9_nand2_1	Y	-	metal_3_request
3	spare_9	spare_9_oai22_0	A1	spare_9_low	metal_3_update
3	spare_9	spare_9_oai22_0	A2	spare_9_low	metal_3_request
3	spare_9	spare_9_oai22_0	B1	spare_9_low	net3173
3	spare_9	spare_9_oai22_0	B2	spare_9_low	net3173
3	spare_9	spare_9_oai22_0	Y	-	metal_3_free
3	spare_9	_16987_	Y	_06704_	metal_3_waiting
3	spare_9	spare_9_and2_0	A	spare_9_low	metal_3_waiting
3	spare_9	spare_9_and2_0	B	spare_9_low	metal_3_free
3	spare_9	spare_9_and2_0	Y	-	_06704_
3	spare_9	_16969_	Y	_06686_	metal_3_empty
3	spare_9	spare_9_or2_0	A	spare_9_low	metal_3_empty
3	spare_9	spare_9_or2_0	B	spare_9_low	metal_3_waiting
3	spare_9	spare_9_or2_0	Y	-	_06686_
3	spare_9	spare_9_aoi22_0	A1	spare_9_low	_03731_
3	spare_9	spare_9_aoi22_0	B1	spare_9_low	_03731_
3	spare_9	spare_9_aoi22_0	A2	spare_9_low	metal_3_free
3	spare_9	spare_9_aoi22_0	B2	spare_9_low	metal_3_free
3	spare_9	spare_9_aoi22_0	Y	-	metal_3_issue_free
3	spare_9	_24827_	B	net3335	metal_3_issue_free
