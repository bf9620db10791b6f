# expect: 7 SRAMs, not 8
/^sram\tFF\tu_event_unit_2\.u_log_ram/d
