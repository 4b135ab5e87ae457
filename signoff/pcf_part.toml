include = "signoff/pcf_part.limits.toml"
design = "designs/pcf_part.json"
patience = 4

[files]
synth = "build/pcf_part/synth.v"
def = "build/pcf_part/6_final.def"
gds = "build/pcf_part/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pcf_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcf_part/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pcf_part/mbist.sdc"]

# Port budgets: the top takes 55% of each boundary path (specification, Partition port budgets), and
# 30% of a scan output's in the shift mode, behind the chain's lockup latch
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros, and those of the top, whose bench tests the partition where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/lib/model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/lib/model/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/lib/model/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/lib/model/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch ahead of its scan output"

# Power: the 16-probe stream's steady window, which the bench marks
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
