# expect: has pins facing east, not west
s/^\(    - u_event_unit_0\.u_log_ram\.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/
