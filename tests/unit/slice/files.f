../../../rtl/tpe_pkg.sv
../../../tb/cells/ICGx1_ASAP7_75t_R.sv
../../../rtl/tpe_clock_gate.sv
../../../rtl/macros/fakeram_256x64.sv
../../../rtl/macros/fakeram_256x128.sv
../../../rtl/macros/fakeram7_64x256.sv
../../../rtl/tpe_sram_256x64.sv
../../../rtl/tpe_sram_256x128.sv
../../../rtl/tpe_sram_64x256.sv
../../../rtl/tpe_slice_ingress.sv
../../../rtl/tpe_slice_scoreboard.sv
../../../rtl/tpe_slice_counter.sv
../../../rtl/tpe_slice_defer.sv
../../../rtl/tpe_slice_egress.sv
../../../rtl/tpe_slice_cfg.sv
../../../rtl/tpe_slice.sv
tb.sv
