# ==============================================================================
# lugger_wdp_eco.toml -- LUGGER-WDP metal-only ECO sign-off configuration
# ==============================================================================

include = "signoff/lugger_wdp.limits.toml"
design  = "design.json"

# The release database that the ECO starts from, and the ECO's folder
[vars]
start = "build/layout/lugger_wdp.final.def"
eco   = "build/eco"

[files]
synth = "build/synth/lugger_wdp.v"
def   = "$eco/lugger_wdp.final.def"
gds   = "$eco/lugger_wdp.final.gds"

# Longest bound in the constraints: cfg_rst_n and the idle ports
[timing]
max_delay_ns = 5.0

# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

[frozen]
start  = "$start"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "logic", "clock_tree"]
except = ["spare_*"]
reason = "Spare cells are rewired in metal: their inputs leave the island ties and their outputs take loads, and a spare flop joins a clock leaf"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["model/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "Reserved bits of the CONTROL and TIMING registers: writes ignore them and reads return 0"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_*.write_gray", "u_fifo_*.read_gray"]
reason = "Gray coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_ingress.core_up", "u_cmd_ingress.apply_req", "u_issue_control.dfi_up", "u_issue_control.apply_ack"]
reason = "Crossing status flags and the four-phase apply handshake between core and dfi"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.cfg_req", "u_register_port.snap_req", "u_cmd_ingress.cfg_ack", "u_cmd_ingress.core_loaded", "u_cmd_ingress.snap_ack"]
reason = "Four-phase configuration and snapshot handshakes between the register port and the core"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_*.g_entry*.storage"]
reason = "FIFO words are written before the write pointer moves and read only behind the synchronized pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_ingress.apply_config", "u_register_port.cfg_config", "u_cmd_ingress.snapshot"]
reason = "Held while the request or acknowledge is high, copied on the synchronized edge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "dfi_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "Asserted asynchronously, released through the reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "dfi_rst_n", "cfg_rst_n"]
modes  = ["shift", "capture"]
reason = "Test mode bypasses the reset synchronizers, and the tester holds each reset static through shift and capture"

# test_mode and scan_en are held by case analysis in every mode, so they form
# no crossing of their own.
[[crossing]]
scheme = "synchroniser"
from   = ["test_occ_core", "test_occ_dfi"]
reason = "Capture enables, synchronized in each clock controller before they open its PLL leg"

[[crossing]]
scheme = "static"
from   = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes  = ["capture"]
reason = "The tester holds the register port still through capture, so its inputs only load the scan state"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# A metal-only change leaves the released abstract as it is.
[[rebuilt]]
committed = "views/lugger_wdp.lef"
built     = "$eco/views/lugger_wdp.lef"
