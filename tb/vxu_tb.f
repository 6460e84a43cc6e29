tb/models/fakeregfile_64x64.v
tb/models/fakeregfile_128x64.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/AOI22x1_ASAP7_75t_L.v
tb/models/TIEHIx1_ASAP7_75t_L.v
tb/models/TIELOx1_ASAP7_75t_L.v
tb/vxu_model.sv
tb/vxu_tb.sv
