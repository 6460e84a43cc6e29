+incdir+rtl
+define+VXU_REGFILE_SRAM=vxu_sram_64x64
tb/models/fakeregfile_64x64.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/AOI22x1_ASAP7_75t_L.v
tb/models/TIEHIx1_ASAP7_75t_L.v
tb/models/TIELOx1_ASAP7_75t_L.v
rtl/vxu_sync.v
rtl/vxu_reset_sync.v
rtl/vxu_clock_gate.v
rtl/vxu_sram_64x64.v
rtl/vxu_regfile_copy.v
rtl/vxu_regfile.v
rtl/vxu_revision.v
rtl/vxu_apb.v
rtl/vxu_csa_tree.v
rtl/vxu_eac_adder.v
rtl/vxu_residue.v
rtl/vxu_adder.v
rtl/vxu_permute.v
rtl/vxu_operand.v
rtl/vxu_wfile.v
rtl/vxu_retire.v
rtl/vxu.v
tests/vxu_clear_review_tb.sv
