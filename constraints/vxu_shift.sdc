# Lousada-VXU, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] vxu_common.sdc]
