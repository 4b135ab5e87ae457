rtl/pcf_pkg.sv
tests/cases/xcheck_bad/pcf_top.sv
