# Memory BIST mode
set ::sdc_mode mbist
source [file join [file dirname [info script]] sukkur_bde.sdc]
