set ::sdc_mode shift
source [file join [file dirname [info script]] stowage_dfe.sdc]
