# Lousada-VXU, functional mode of the 1.1 GHz speed grade: clk at 909 ps, every other constraint as at 1.0 GHz
set sdc_mode func
set func_period 909
source [file join [file dirname [info script]] vxu_common.sdc]
