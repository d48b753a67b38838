tb/macros_gated/fakeram_256x64.v
tb/cells/ICGx2_ASAP7_75t_L.v
tests/unit/gated_bank_order_tb.sv
