set ::sdc_mode func
source [file join [file dirname [info script]] processing_tile.sdc]
