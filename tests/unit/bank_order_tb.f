tb/macros/fakeram_256x64.v
tests/unit/bank_order_tb.sv
