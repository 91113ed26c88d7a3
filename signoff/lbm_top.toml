include = "signoff/lbm_top.limits.toml"
design = "designs/lbm_top.json"

[files]
synth = "build/lbm_top/1_synth.v"
def = "build/lbm_top/final.def"
gds = "build/lbm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbm_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "lbm_tile"
lef = "build/lbm_tile/abstract/lbm_tile.lef"
gds = "build/lbm_tile/final.gds"
lib = { slow = "build/lbm_tile/abstract/lbm_tile_SS.lib", typical = "build/lbm_tile/abstract/lbm_tile_TT.lib", fast = "build/lbm_tile/abstract/lbm_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flip-flops are swapped in after the floorplan and chained after the first global placement"

# In the shift mode the tester drives and samples every port with 40% of the
# 5 ns period outside the block, the stream ports' share in the functional
# mode. The reset ports are bounded by set_max_delay alone.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The identification register is the only 32-bit register. The bits of its
# upper half that are 0 are 0 in every register, so they are constant.
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "APB read data bits that are 0 in the identification value and above every other register's 16 bits"

# Registers are word-aligned and at most 16 bits wide, so the address's byte
# bits and the upper half of the write data are not read.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB byte address bits and write data bits 31 to 16, which no register takes"

# clock crossings, as the specification's table of crossings gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.acknowledge", "u_command_crossing.core_ready", "u_controller.current", "u_register_file.request", "u_stream_load.load_active", "u_stream_load.load_error", "u_stream_unload.unload_active"]
reason = "the command request and acknowledge of the four-phase handshake and the core status levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first"]
reason = "the asynchronous core reset, asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first"]
reason = "the asynchronous APB reset, asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.timesteps", "u_register_file.coefficients", "u_register_file.command_unload"]
reason = "held data, loaded by an accepted CONTROL write and kept, through an APB reset too, until the next; the core takes it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_controller.completed", "u_command_crossing.refused"]
reason = "held data, stable while the acknowledge is high; the APB side takes it when the synchronized acknowledge rises"

# In the functional mode scan_en holds every tile's scan multiplexers on
# their data inputs, so the tiles never sample scan_in there.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan data into the tiles, taken only in the shift mode"
