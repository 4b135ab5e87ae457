-f tb/sim.f
tb/pcf_sync_order.sv
