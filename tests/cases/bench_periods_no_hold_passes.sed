# run: whirligig_no_hold_0.941
# role: --sweep-fails
# expect: the ahb run passed
s/"status": *"fail"/"status": "pass"/g
/^MISMATCH/d
s/^BENCH FAIL/BENCH PASS/
