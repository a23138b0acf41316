set ::sdc_mode shift
source [file join [file dirname [info script]] processing_tile.sdc]
