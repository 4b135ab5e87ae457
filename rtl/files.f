rtl/pcf_pkg.sv
rtl/part/pcf_probe_pkg.sv
rtl/lib/pcf_clock_gate.sv
rtl/lib/pcf_sync.sv
rtl/lib/pcf_reset_sync.sv
rtl/lib/pcf_sram_256x32.sv
rtl/lib/pcf_sram_256x128.sv
rtl/lib/pcf_sram_64x28.sv
rtl/lib/pcf_regfile_64x64.sv
rtl/part/pcf_setup.sv
rtl/part/pcf_stepper.sv
rtl/part/pcf_crossbar.sv
rtl/part/pcf_bank_array.sv
rtl/part/pcf_compare.sv
rtl/part/pcf_reduce.sv
rtl/part/pcf_cmd_queue.sv
rtl/part/pcf_out_queue.sv
rtl/part/pcf_part.sv
rtl/top/pcf_reset.sv
rtl/top/pcf_req_stage.sv
rtl/top/pcf_dispatch.sv
rtl/top/pcf_cache.sv
rtl/top/pcf_rob.sv
rtl/top/pcf_result_queue.sv
rtl/top/pcf_ahb_slave.sv
rtl/top/pcf_regs.sv
rtl/top/pcf_perf.sv
rtl/top/pcf_mbist.sv
rtl/top/pcf_tap.sv
rtl/top/pcf_top.sv
