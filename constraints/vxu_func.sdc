# Lousada-VXU, functional mode
set sdc_mode func
source [file join [file dirname [info script]] vxu_common.sdc]
