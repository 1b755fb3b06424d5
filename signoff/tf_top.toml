# ============================================================================
# tf_top.toml
# Sign-off configuration of the track fitter top level
# ============================================================================

include = "signoff/tf_top.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/tf_top/spare.v"
def   = "build/layout/tf_top/final.def"
gds   = "build/layout/tf_top/final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra DRC rules run for hours at this size and are left out, as a
# release run of over 10,000 cells leaves them out.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tf_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tf_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tf_top_mbist.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power and drop are judged over the steady full load: four whole windows
# from two windows after the first window with hits, as the workload run
# prints them, the same window as the project's own power figures.
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The project's models of the SRAMs behave as the kit's, and also enforce
# the datasheet's rule that no access may fall in the cycle before or after
# a change of BIST_EN: such a read returns, and such a write stores, the
# inverted word, which the kit's models do not model.
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# views of the placed and routed engine
[[macro]]
name = "tf_engine"
lef  = "build/layout/tf_engine/tf_engine.lef"
gds  = "build/layout/tf_engine/final.gds"
lib  = { slow = "build/layout/tf_engine/tf_engine_slow.lib", typical = "build/layout/tf_engine/tf_engine_typ.lib", fast = "build/layout/tf_engine/tf_engine_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------------
# In shift clk_test clocks every flop, and the functional ports keep their
# functional budgets against it.

# hit streams
[[timing.port]]
name      = ["hit_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# segment link
[[timing.port]]
name      = ["seg_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# register port
[[timing.port]]
name      = ["cfg_*"]
modes     = ["shift"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# scan data outside shift, where scan_en holds the chains still
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_main_n"]
to     = ["u_engine*.rst_main_n"]
modes  = ["func", "mbist"]
reason = "each engine releases the main reset through its own two-stage synchronizer, which the engine's sign-off run checks"

[[crossing]]
scheme = "reset"
from   = ["rst_main_n", "rst_cfg_n", "rst_test_n"]
modes  = ["func", "mbist"]
reason = "outside pins, each released by a two-stage synchronizer in its own domain; the engines synchronize rst_main_n themselves"

[[crossing]]
scheme = "other"
from   = ["rst_main_n", "rst_cfg_n", "rst_test_n"]
modes  = ["shift"]
reason = "test_mode passes each reset pin around its synchronizer, so scan controls every clear from the pins"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request_level"]
reason = "register port request, a level held through the four-phase handshake from clk_cfg to clk_main"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.ack_level"]
reason = "register port acknowledge, a level held through the handshake from clk_main back to clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "request words held from acceptance to the next request; clk_main loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.main_rdata"]
reason = "read data held while the acknowledge level is high; clk_cfg loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start_request"]
reason = "the TAP's BIST_START level from clk_test, synchronized and edge-detected in the register file"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.bist_status"]
reason = "BIST status levels from clk_main, each through a two-flop synchronizer; the register file changes done only after the other bits have stood for 16 clk_main cycles and changes them only while done is low, and the TAP takes them only with the synchronized done"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_engine*.scan_in"]
modes  = ["func", "mbist"]
reason = "with scan_en low the engines' scan inputs reach only deselected scan-data pins, so they carry no data outside shift"

[[crossing]]
scheme = "static"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "mbist"]
reason = "outside shift each scan output repeats the last flop of its chain, which the tester does not read; the placement stitches the chains, so any flop may end one"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hit_data_*[31]", "hit_data_*[30]", "hit_data_*[29]", "hit_data_*[28]"]
reason = "reserved bits of the hit word, ignored by the calibration stage"

[[allow]]
what   = "unread_input"
names  = ["hit_data_*[27]", "hit_data_*[26]", "hit_data_*[25]", "hit_data_*[24]"]
reason = "upper TDC time bits, which do not change the 16-bit time relative to the window"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports with the top's outputs tied low; the top's four chains are stitched after placement"
