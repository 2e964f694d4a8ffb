tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/cells/TIEHIx1_ASAP7_75t_R.sv
rtl/cells/TIELOx1_ASAP7_75t_R.sv
rtl/tpe_pkg.sv
tests/unit/top/tpe_sync.sv
rtl/tpe_reset_sync.sv
rtl/tpe_clock_gate.sv
rtl/tpe_station.sv
rtl/tpe_dispatch.sv
rtl/tpe_merge.sv
rtl/tpe_io_south.sv
rtl/tpe_cfg.sv
rtl/tpe_cdc_bridge.sv
rtl/tpe_revision.sv
rtl/tpe_ahb_slave.sv
rtl/tpe_top.sv
tests/unit/top/tpe_slice.sv
tests/unit/top/tpe_top_unit_tb.sv
