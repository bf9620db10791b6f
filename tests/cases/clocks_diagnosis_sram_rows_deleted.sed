# Release 2.0's stage table at SS loses both clock paths of one SRAM.
# file: whirligig_1200/stages_SS.tsv
# expect: stages_SS.tsv: no sram clock path for u_event_unit_2.u_log_ram.u_macro
/\tu_event_unit_2\.u_log_ram\.u_macro\t/d
