set scan_enable 1
source [file join [file dirname [info script]] deflicker.sdc]
