# One SRAM's own clock buffer 100 ps slower at every corner
set_assigned_delay -cell -from [get_pins u_event_unit_3.u_counter_ram.u_macro_clock_buffer/A] \
  -to [get_pins u_event_unit_3.u_counter_ram.u_macro_clock_buffer/Y] 100
