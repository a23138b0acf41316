set ::sdc_mode func
source [file join [file dirname [info script]] stowage_dfe.sdc]
