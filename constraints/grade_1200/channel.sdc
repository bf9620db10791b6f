source [file join [file dirname [info script]] .. channel.sdc]
