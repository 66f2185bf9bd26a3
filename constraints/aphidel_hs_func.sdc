# Aphidel-HS functional mode
set sdc_mode func
source [file join [file dirname [info script]] aphidel_hs.sdc]
