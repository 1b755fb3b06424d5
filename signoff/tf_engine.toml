# ============================================================================
# tf_engine.toml
# Sign-off configuration of the engine partition
# ============================================================================

include = "signoff/tf_engine.limits.toml"
design  = "designs/tf_engine.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/tf_engine/spare.v"
def   = "build/layout/tf_engine/final.def"
gds   = "build/layout/tf_engine/final.gds"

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
sdc  = ["constraints/tf_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tf_engine_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tf_engine_mbist.sdc"]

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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every engine input is captured by a flop at the engine's edge and every
# output leaves from one, while the top has its own pipeline register on the
# other side. Of the 6.25 ns period the top keeps 3.75 ns for its flop, the
# wire across its strip and the skew between the two clock trees; the engine
# keeps 2.50 ns for its pin buffer and edge flop, uncertainty included.

# clock, reset and static test controls
[[timing.port]]
name   = ["clk_main", "rst_main_n", "test_mode", "scan_en"]
modes  = ["func", "shift", "mbist"]
driver = "sg13g2_buf_4"

# hits, segments, parameters, status and BIST handshake; in shift the same
# budgets count against clk_test
[[timing.port]]
name      = ["hit_*", "seg_*", "par_*", "sts_*", "bist_*", "eng_*"]
modes     = ["func", "shift", "mbist"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# scan data on clk_main outside shift, where scan_en holds the chains still
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# scan data in shift, half the clk_test period each way
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_main_n"]
modes  = ["func", "mbist"]
reason = "asynchronous main reset from the top, released by the engine's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_main_n"]
modes  = ["shift"]
reason = "test_mode passes the reset pin around the synchronizer, so scan controls every clear from the pin"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports with the outputs tied low; the four chains are stitched after placement"
