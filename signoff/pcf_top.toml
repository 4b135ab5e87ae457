include = ["signoff/pcf_top.limits.toml", "signoff/pcf_top_bumps.toml"]
design = "designs/pcf_top.json"
patience = 4

# The partition's views: the routed ones, or those written after its clock tree (-D part_views=build/pcf_part/abstract)
[vars]
part_views = "build/pcf_part/views"

[files]
synth = "build/pcf_top/synth.v"
def = "build/pcf_top/6_final.def"
gds = "build/pcf_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pcf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcf_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pcf_top/mbist.sdc"]

# Port budgets in shift mode, and scan outside it, at the same shares
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, and the TAP's asynchronous reset
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
# Resets: synchronous inputs of their own clock, sampled by a register at the top (NANTES-PCF
# integration notes, Port budgets)
[[timing.port]]
name = "tex_rst_n"
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fab_rst_n"
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["rtl/lib/model/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/lib/model/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/lib/model/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/lib/model/fakeram7_256x32.sv"]

[[macro]]
name = "pcf_part"
lef = "$part_views/pcf_part.lef"
gds = "build/pcf_part/6_final.gds"
lib = { slow = "$part_views/pcf_part_ss.lib", typical = "$part_views/pcf_part_tt.lib", fast = "$part_views/pcf_part_ff.lib" }

# Crossings
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "as IEEE 1149.1 requires, trst_n resets the TAP and MBIST_CTRL and releases them directly (NANTES-PCF interface, Resets); the controller stays in Test-Logic-Reset while TMS is high, and the bench's resets run releases trst_n and shifts through the TAP right after"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xfer_req"]
reason = "request of the register crossing's four-phase handshake, fab_clk to tex_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.tex_ack", "u_reset.u_tex.rst_out_n"]
reason = "acknowledge of the register crossing and the texture side's reset state, tex_clk to fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xfer_addr", "u_ahb.xfer_write", "u_ahb.xfer_wdata"]
reason = "address, direction and write data are held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata"]
reason = "read data is held from before the acknowledge rises until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.ctrl[0]", "u_tap.start_toggle"]
reason = "MBIST_CTRL mode bit and start toggle, tck to tex_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "MBIST done, tex_clk to tck"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "the chains that begin in a partition take the top's scan_in pins straight into its scan_in; the tester drives them in the shift mode alone, where shift.sdc times them, and with scan_en at 0 no register takes them (the functional and MBIST modes hold them as false paths)"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.first_macro", "u_mbist.first_addr", "u_mbist.fail_vector"]
reason = "the MBIST status word is held while done is high and the TAP captures it only behind the synchronized done"

# Scan
[[inserted]]
hold = { scan_en = 0, "pcf_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement; they reach the partitions' scan_in pins only then, and with scan_en at 0 those pins are read by no register"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata*", "ahb_htrans[0]"]
reason = "every sampler register keeps only bit 0 of a write, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands wherever a chain leaves a partition or changes clock root"

# Power: the 16-probe stream's marked window, the heavier of the two workloads at this level
# (123.3 mW against 122.5 mW for the parallel MBIST march, runs/power_workloads.rst)
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
