# Aphidel-HS scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] aphidel_hs.sdc]
