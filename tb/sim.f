-f rtl/files.f
-f tb/files.f
rtl/lib/model/ICGx1_ASAP7_75t_R.sv
rtl/lib/model/fakeram7_256x32.sv
rtl/lib/model/fakeram7_64x28.sv
rtl/lib/model/fakeram_256x128.sv
rtl/lib/model/fakeregfile_64x64.sv
