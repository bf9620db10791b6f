# expect: no NETS section
/^NETS /,$d
