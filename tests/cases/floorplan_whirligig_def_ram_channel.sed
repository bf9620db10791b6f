# expect: routing channel between the SRAMs of event unit 1 is
/^    - u_event_unit_1\.u_counter_ram\.u_macro /{h;x;s/.*FIXED \(( [0-9]* [0-9]* )\).*/\1/;x}
/^    - u_event_unit_1\.u_log_ram\.u_macro /{G;s/FIXED ( [0-9]* [0-9]* )\(.*\)\n\(.*\)$/FIXED \2\1/}
