# Bad input for the clock-path slew check: a limit on clock-path slew that nothing measures yet.
set_max_transition 60 -clock_path [all_clocks]
