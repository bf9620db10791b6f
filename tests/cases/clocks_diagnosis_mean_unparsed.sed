# Release 1.2's summary at FF gives no latest arrival for the top's flip-flops.
# file: whirligig_eco/summary_FF.tsv
# expect: '-' is not a number
/\ttop flip-flops\t/s/\t[0-9.]*$/\t-/
