source [file join [file dirname [info script]] .. whirligig_shift.sdc]
