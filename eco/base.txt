commit 33bce48a2bb7d7b48e0b9ef1acc7082c94c96dcf
folder build/base
release vxu 1.4.2
release vxu_1g1 1.4.2
release vxu_t4 1.5.1
release vxu_c 1.6
