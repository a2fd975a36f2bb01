-f rtl/files.f
tb/macros/fakeram_256x64.sv
tb/macros/fakeram_256x128.sv
model/rca_model_pkg.sv
tb/rca_tb_pkg.sv
tb/rca_tb.sv
