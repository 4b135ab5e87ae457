include = "signoff/pcf_top.limits.toml"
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

# Clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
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
scheme = "reset"
from = ["tex_rst_n", "fab_rst_n", "trst_n"]
reason = "each reset port is asserted asynchronously and released through its own reset synchronizer"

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
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.first_macro", "u_mbist.first_addr", "u_mbist.fail_vector"]
reason = "the MBIST status word is held while done is high and the TAP captures it only behind the synchronized done"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands wherever a chain leaves a partition or changes clock root"

# Supply bumps
# Each rail has a bump every 50 um in both directions, the two rails offset by half a pitch, on the
# M9 straps of the top grid (12.5 um pitch per rail from 3.0 um into the core). A bump is fed at three
# points 6 um apart along the strap under it. The grid follows the planned 540 x 318 um die.
[power]
sources.VDD = [
  ["M9", 4.88, 19], ["M9", 4.88, 25], ["M9", 4.88, 31],
  ["M9", 54.88, 19], ["M9", 54.88, 25], ["M9", 54.88, 31],
  ["M9", 104.88, 19], ["M9", 104.88, 25], ["M9", 104.88, 31],
  ["M9", 154.88, 19], ["M9", 154.88, 25], ["M9", 154.88, 31],
  ["M9", 204.88, 19], ["M9", 204.88, 25], ["M9", 204.88, 31],
  ["M9", 254.88, 19], ["M9", 254.88, 25], ["M9", 254.88, 31],
  ["M9", 304.88, 19], ["M9", 304.88, 25], ["M9", 304.88, 31],
  ["M9", 354.88, 19], ["M9", 354.88, 25], ["M9", 354.88, 31],
  ["M9", 404.88, 19], ["M9", 404.88, 25], ["M9", 404.88, 31],
  ["M9", 454.88, 19], ["M9", 454.88, 25], ["M9", 454.88, 31],
  ["M9", 504.88, 19], ["M9", 504.88, 25], ["M9", 504.88, 31],
  ["M9", 4.88, 69], ["M9", 4.88, 75], ["M9", 4.88, 81],
  ["M9", 54.88, 69], ["M9", 54.88, 75], ["M9", 54.88, 81],
  ["M9", 104.88, 69], ["M9", 104.88, 75], ["M9", 104.88, 81],
  ["M9", 154.88, 69], ["M9", 154.88, 75], ["M9", 154.88, 81],
  ["M9", 204.88, 69], ["M9", 204.88, 75], ["M9", 204.88, 81],
  ["M9", 254.88, 69], ["M9", 254.88, 75], ["M9", 254.88, 81],
  ["M9", 304.88, 69], ["M9", 304.88, 75], ["M9", 304.88, 81],
  ["M9", 354.88, 69], ["M9", 354.88, 75], ["M9", 354.88, 81],
  ["M9", 404.88, 69], ["M9", 404.88, 75], ["M9", 404.88, 81],
  ["M9", 454.88, 69], ["M9", 454.88, 75], ["M9", 454.88, 81],
  ["M9", 504.88, 69], ["M9", 504.88, 75], ["M9", 504.88, 81],
  ["M9", 4.88, 119], ["M9", 4.88, 125], ["M9", 4.88, 131],
  ["M9", 54.88, 119], ["M9", 54.88, 125], ["M9", 54.88, 131],
  ["M9", 104.88, 119], ["M9", 104.88, 125], ["M9", 104.88, 131],
  ["M9", 154.88, 119], ["M9", 154.88, 125], ["M9", 154.88, 131],
  ["M9", 204.88, 119], ["M9", 204.88, 125], ["M9", 204.88, 131],
  ["M9", 254.88, 119], ["M9", 254.88, 125], ["M9", 254.88, 131],
  ["M9", 304.88, 119], ["M9", 304.88, 125], ["M9", 304.88, 131],
  ["M9", 354.88, 119], ["M9", 354.88, 125], ["M9", 354.88, 131],
  ["M9", 404.88, 119], ["M9", 404.88, 125], ["M9", 404.88, 131],
  ["M9", 454.88, 119], ["M9", 454.88, 125], ["M9", 454.88, 131],
  ["M9", 504.88, 119], ["M9", 504.88, 125], ["M9", 504.88, 131],
  ["M9", 4.88, 169], ["M9", 4.88, 175], ["M9", 4.88, 181],
  ["M9", 54.88, 169], ["M9", 54.88, 175], ["M9", 54.88, 181],
  ["M9", 104.88, 169], ["M9", 104.88, 175], ["M9", 104.88, 181],
  ["M9", 154.88, 169], ["M9", 154.88, 175], ["M9", 154.88, 181],
  ["M9", 204.88, 169], ["M9", 204.88, 175], ["M9", 204.88, 181],
  ["M9", 254.88, 169], ["M9", 254.88, 175], ["M9", 254.88, 181],
  ["M9", 304.88, 169], ["M9", 304.88, 175], ["M9", 304.88, 181],
  ["M9", 354.88, 169], ["M9", 354.88, 175], ["M9", 354.88, 181],
  ["M9", 404.88, 169], ["M9", 404.88, 175], ["M9", 404.88, 181],
  ["M9", 454.88, 169], ["M9", 454.88, 175], ["M9", 454.88, 181],
  ["M9", 504.88, 169], ["M9", 504.88, 175], ["M9", 504.88, 181],
  ["M9", 4.88, 219], ["M9", 4.88, 225], ["M9", 4.88, 231],
  ["M9", 54.88, 219], ["M9", 54.88, 225], ["M9", 54.88, 231],
  ["M9", 104.88, 219], ["M9", 104.88, 225], ["M9", 104.88, 231],
  ["M9", 154.88, 219], ["M9", 154.88, 225], ["M9", 154.88, 231],
  ["M9", 204.88, 219], ["M9", 204.88, 225], ["M9", 204.88, 231],
  ["M9", 254.88, 219], ["M9", 254.88, 225], ["M9", 254.88, 231],
  ["M9", 304.88, 219], ["M9", 304.88, 225], ["M9", 304.88, 231],
  ["M9", 354.88, 219], ["M9", 354.88, 225], ["M9", 354.88, 231],
  ["M9", 404.88, 219], ["M9", 404.88, 225], ["M9", 404.88, 231],
  ["M9", 454.88, 219], ["M9", 454.88, 225], ["M9", 454.88, 231],
  ["M9", 504.88, 219], ["M9", 504.88, 225], ["M9", 504.88, 231],
  ["M9", 4.88, 269], ["M9", 4.88, 275], ["M9", 4.88, 281],
  ["M9", 54.88, 269], ["M9", 54.88, 275], ["M9", 54.88, 281],
  ["M9", 104.88, 269], ["M9", 104.88, 275], ["M9", 104.88, 281],
  ["M9", 154.88, 269], ["M9", 154.88, 275], ["M9", 154.88, 281],
  ["M9", 204.88, 269], ["M9", 204.88, 275], ["M9", 204.88, 281],
  ["M9", 254.88, 269], ["M9", 254.88, 275], ["M9", 254.88, 281],
  ["M9", 304.88, 269], ["M9", 304.88, 275], ["M9", 304.88, 281],
  ["M9", 354.88, 269], ["M9", 354.88, 275], ["M9", 354.88, 281],
  ["M9", 404.88, 269], ["M9", 404.88, 275], ["M9", 404.88, 281],
  ["M9", 454.88, 269], ["M9", 454.88, 275], ["M9", 454.88, 281],
  ["M9", 504.88, 269], ["M9", 504.88, 275], ["M9", 504.88, 281],
]
sources.VSS = [
  ["M9", 36.13, 44], ["M9", 36.13, 50], ["M9", 36.13, 56],
  ["M9", 86.13, 44], ["M9", 86.13, 50], ["M9", 86.13, 56],
  ["M9", 136.13, 44], ["M9", 136.13, 50], ["M9", 136.13, 56],
  ["M9", 186.13, 44], ["M9", 186.13, 50], ["M9", 186.13, 56],
  ["M9", 236.13, 44], ["M9", 236.13, 50], ["M9", 236.13, 56],
  ["M9", 286.13, 44], ["M9", 286.13, 50], ["M9", 286.13, 56],
  ["M9", 336.13, 44], ["M9", 336.13, 50], ["M9", 336.13, 56],
  ["M9", 386.13, 44], ["M9", 386.13, 50], ["M9", 386.13, 56],
  ["M9", 436.13, 44], ["M9", 436.13, 50], ["M9", 436.13, 56],
  ["M9", 486.13, 44], ["M9", 486.13, 50], ["M9", 486.13, 56],
  ["M9", 36.13, 94], ["M9", 36.13, 100], ["M9", 36.13, 106],
  ["M9", 86.13, 94], ["M9", 86.13, 100], ["M9", 86.13, 106],
  ["M9", 136.13, 94], ["M9", 136.13, 100], ["M9", 136.13, 106],
  ["M9", 186.13, 94], ["M9", 186.13, 100], ["M9", 186.13, 106],
  ["M9", 236.13, 94], ["M9", 236.13, 100], ["M9", 236.13, 106],
  ["M9", 286.13, 94], ["M9", 286.13, 100], ["M9", 286.13, 106],
  ["M9", 336.13, 94], ["M9", 336.13, 100], ["M9", 336.13, 106],
  ["M9", 386.13, 94], ["M9", 386.13, 100], ["M9", 386.13, 106],
  ["M9", 436.13, 94], ["M9", 436.13, 100], ["M9", 436.13, 106],
  ["M9", 486.13, 94], ["M9", 486.13, 100], ["M9", 486.13, 106],
  ["M9", 36.13, 144], ["M9", 36.13, 150], ["M9", 36.13, 156],
  ["M9", 86.13, 144], ["M9", 86.13, 150], ["M9", 86.13, 156],
  ["M9", 136.13, 144], ["M9", 136.13, 150], ["M9", 136.13, 156],
  ["M9", 186.13, 144], ["M9", 186.13, 150], ["M9", 186.13, 156],
  ["M9", 236.13, 144], ["M9", 236.13, 150], ["M9", 236.13, 156],
  ["M9", 286.13, 144], ["M9", 286.13, 150], ["M9", 286.13, 156],
  ["M9", 336.13, 144], ["M9", 336.13, 150], ["M9", 336.13, 156],
  ["M9", 386.13, 144], ["M9", 386.13, 150], ["M9", 386.13, 156],
  ["M9", 436.13, 144], ["M9", 436.13, 150], ["M9", 436.13, 156],
  ["M9", 486.13, 144], ["M9", 486.13, 150], ["M9", 486.13, 156],
  ["M9", 36.13, 194], ["M9", 36.13, 200], ["M9", 36.13, 206],
  ["M9", 86.13, 194], ["M9", 86.13, 200], ["M9", 86.13, 206],
  ["M9", 136.13, 194], ["M9", 136.13, 200], ["M9", 136.13, 206],
  ["M9", 186.13, 194], ["M9", 186.13, 200], ["M9", 186.13, 206],
  ["M9", 236.13, 194], ["M9", 236.13, 200], ["M9", 236.13, 206],
  ["M9", 286.13, 194], ["M9", 286.13, 200], ["M9", 286.13, 206],
  ["M9", 336.13, 194], ["M9", 336.13, 200], ["M9", 336.13, 206],
  ["M9", 386.13, 194], ["M9", 386.13, 200], ["M9", 386.13, 206],
  ["M9", 436.13, 194], ["M9", 436.13, 200], ["M9", 436.13, 206],
  ["M9", 486.13, 194], ["M9", 486.13, 200], ["M9", 486.13, 206],
  ["M9", 36.13, 244], ["M9", 36.13, 250], ["M9", 36.13, 256],
  ["M9", 86.13, 244], ["M9", 86.13, 250], ["M9", 86.13, 256],
  ["M9", 136.13, 244], ["M9", 136.13, 250], ["M9", 136.13, 256],
  ["M9", 186.13, 244], ["M9", 186.13, 250], ["M9", 186.13, 256],
  ["M9", 236.13, 244], ["M9", 236.13, 250], ["M9", 236.13, 256],
  ["M9", 286.13, 244], ["M9", 286.13, 250], ["M9", 286.13, 256],
  ["M9", 336.13, 244], ["M9", 336.13, 250], ["M9", 336.13, 256],
  ["M9", 386.13, 244], ["M9", 386.13, 250], ["M9", 386.13, 256],
  ["M9", 436.13, 244], ["M9", 436.13, 250], ["M9", 436.13, 256],
  ["M9", 486.13, 244], ["M9", 486.13, 250], ["M9", 486.13, 256],
  ["M9", 36.13, 294], ["M9", 36.13, 300], ["M9", 36.13, 306],
  ["M9", 86.13, 294], ["M9", 86.13, 300], ["M9", 86.13, 306],
  ["M9", 136.13, 294], ["M9", 136.13, 300], ["M9", 136.13, 306],
  ["M9", 186.13, 294], ["M9", 186.13, 300], ["M9", 186.13, 306],
  ["M9", 236.13, 294], ["M9", 236.13, 300], ["M9", 236.13, 306],
  ["M9", 286.13, 294], ["M9", 286.13, 300], ["M9", 286.13, 306],
  ["M9", 336.13, 294], ["M9", 336.13, 300], ["M9", 336.13, 306],
  ["M9", 386.13, 294], ["M9", 386.13, 300], ["M9", 386.13, 306],
  ["M9", 436.13, 294], ["M9", 436.13, 300], ["M9", 436.13, 306],
  ["M9", 486.13, 294], ["M9", 486.13, 300], ["M9", 486.13, 306],
]
