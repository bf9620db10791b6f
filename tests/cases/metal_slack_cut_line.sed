# expect: unparsed slack line
0,/^slack	max	setup	/s/^\(slack	max	setup	0	[^	]*\)	.*/\1/
