# expect: no SRAM instance
s/\bu_event_unit_\([0-9]\)\.u_\([a-z]*\)_ram\.u_macro\b/u_event_unit_\1.u_\2_ram.u_array/g
