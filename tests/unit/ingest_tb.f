tests/unit/ingest_tb.sv
rtl/occ_ingest_argmin.sv
rtl/occ_ingest_weight.sv
rtl/occ_ingest.sv
rtl/occ_clock_gate.sv
rtl/occ_sram_2048x39.sv
rtl/occ_regfile_64x64.sv
tb/cells/ICGx2_ASAP7_75t_L.v
tb/macros/fakeram7_2048x39.v
tb/macros/fakeregfile_64x64.v
