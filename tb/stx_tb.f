tb/stx_model_pkg.sv
tb/stx_line_card.sv
tb/stx_ahb_master.sv
tb/stx_tb.sv
