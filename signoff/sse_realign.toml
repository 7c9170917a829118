# ----------------------------------------------------------------------------
# sse_realign.toml : sign-off of release 1.1, the realignment ECO
# ----------------------------------------------------------------------------

include  = ["signoff/sse.limits.toml", "signoff/sse.power.toml"]
design   = "eco/realign/design.json"
patience = 3

# The test controller keeps the four shift clocks at a fixed stagger, so a
# path between scan groups in capture is a timed path, not a crossing.
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]


# Folder of the ECO's stages; the start is release 1.0's signed-off layout
[vars]
layout = "build/realign"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "$layout/synth/sse.v"
def   = "$layout/final/sse.def"
gds   = "$layout/final/sse.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so the slave needs only htrans[1], which tells a transfer from IDLE and BUSY"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The entries below hold in func, where core_clk and fabric_clk are
# asynchronous. In capture both domains run on the shift clocks.

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.acknowledge", "u_cdc.irq_level", "u_cdc.request", "u_cdc.granted"]
modes  = ["func"]
reason = "four-phase request and acknowledge, the interrupt level and the kernel-lock grant, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_sync.stage"]
modes  = ["func"]
reason = "the asynchronous core reset enters only its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_cdc.fabric_running", "u_reset_sync.u_sync.stage[1]"]
modes  = ["func"]
reason = "each domain sees the other's reset through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.staged_line", "u_ahb.staged_data", "u_cdc.request_index", "u_cdc.request_kernel",
          "u_cdc.request_wdata", "u_cdc.request_write"]
modes  = ["func"]
reason = "held by the fabric side from the request until the acknowledge; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.response_error", "u_cdc.response_rdata"]
modes  = ["func"]
reason = "held by the core until the request falls; the fabric side takes them on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

# The bump feed points come from the floorplan stage
[[rebuilt]]
committed = "signoff/sse.power.toml"
built     = "build/sse/floorplan/power_sources.toml"

# ----------------------------------------------------------------------------
# ECO on release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/sse/final/sse.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch adds the flip-flops hunting and misplaced, removes the four registered marker copies and sweeps the 103 gates of the old cones that drive nothing after the new cones are joined; the cells it adds (eco_*, and the routed repair's buffers) count only in cells_added"
except = [
  # Flip-flops the patch adds and removes
  "u_writer.hunting$_DFFE_PP_", "u_writer.misplaced$_SDFF_PP0_", "u_writer.last_expected$_DFF_P_",
  "u_writer.last_seen$_DFF_P_", "u_writer.user_expected$_DFF_P_", "u_writer.user_seen$_DFF_P_",
  # Gates of the old cones left without a load
  "_140964_", "_140965_", "_135821_", "_135822_", "_111982_", "_111983_",
  "_111782_", "_111783_", "_111784_", "_111785_", "_111786_", "_111775_",
  "_111776_", "_111777_", "_111778_", "_111779_", "_111897_", "_111899_",
  "_111965_", "_111998_", "_111967_", "_111969_", "_111972_", "_111975_",
  "_111979_", "_111981_", "_111984_", "hold21252", "_111948_", "_135814_",
  "_135815_", "_135816_", "_135817_", "_135818_", "rebuffer13029", "hold20621",
  "_111781_", "_111774_", "_111780_", "_111773_", "_111964_", "_111985_",
  "_111966_", "_111968_", "_111971_", "_111974_", "_111978_", "_111980_",
  "_111896_", "_111895_", "_135820_", "_096217_", "_096218_", "rebuffer1718",
  "_135813_", "_111961_", "_111960_", "rebuffer105", "hold19622", "_111772_",
  "_111762_", "_111945_", "_111970_", "_111973_", "_111771_", "_135819_",
  "_111990_", "rebuffer1869", "_121367_", "hold19621", "rebuffer9017", "_111770_",
  "_111989_", "rebuffer1868", "rebuffer142", "_121366_", "rebuffer9018", "_111769_",
  "rebuffer141", "_121365_", "rebuffer2309", "_111768_", "_121364_", "_111703_",
  "_121363_", "rebuffer2308", "_111767_", "_111704_", "_111701_", "_121362_",
  "_096214_", "_111766_", "_111700_", "_111702_", "rebuffer10829", "_111765_",
  "_111699_", "_111764_", "_111698_", "_111763_", "_111697_", "_111761_",
  "_111760_",
]

# The ECO's own targets, set from the patch's synthesized cones before the
# layout stage ran: 35 changed roots, whose copied cones hold 143 gates and
# 2 new flip-flops (145 cells), 4 flip-flops removed and 100 gates of the old
# cones swept, and 267 nets whose pins change. The ceilings leave half as
# much again for the buffers of the routed repair and for the neighbours'
# nets that the router has to move.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 220

[[goal]]
figure = "cells_removed"
max    = 160

[[goal]]
figure = "nets_rerouted"
max    = 400
