rtl/symbol_align.sv
tests/unit/symbol_align_tb.sv
