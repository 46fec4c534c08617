rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeregfile_128x64.sv
