tb/pcf_fault_pkg.sv
tb/pcf_ref.sv
tb/pcf_l2_model.sv
tb/pcf_ahb_master.sv
tb/pcf_tap_driver.sv
tb/pcf_tb.sv
