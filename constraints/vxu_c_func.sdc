# Lousada-VXU shorter-outline derivative, functional mode: the block's 1.0 GHz constraints
set sdc_mode func
source [file join [file dirname [info script]] vxu_common.sdc]
