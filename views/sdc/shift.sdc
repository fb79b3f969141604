# Scan shift mode
set ::sdc_mode shift
source [file join [file dirname [info script]] sukkur_bde.sdc]
