# Scan capture mode
set ::sdc_mode capture
source [file join [file dirname [info script]] sukkur_bde.sdc]
