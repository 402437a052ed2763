include  = ["signoff/capoeira_cr.limits.toml", "signoff/capoeira_cr.sources.toml"]
design   = "design.json"
patience = 4                        # 80,000 cells and eight SRAMs

[vars]
build = "build"                     # signoff run ... -D build=DIR for another build folder

# ==============================================================================
# Implementation files
# ==============================================================================
# The flight revision is a timing ECO on the routed base, so the synthesis
# netlist is the base's.
[files]
synth = "$build/synth/synth.v"
odb   = "$build/eco/eco.odb"
gds   = "$build/eco/eco.gds"

# ==============================================================================
# Frozen against the base
# ==============================================================================
# Start cells whose names follow are the synthesised gates and the buffers of
# the base's repair stages and input ports, which the ECO may resize or move
# locally. Macros, flops, clock gates and tree cells have names outside these
# patterns. An entry that matches no change fails the check, so the list
# follows the changes that scripts/eco_changes.tcl lists for the ECO in hand.
[frozen]
start  = "$build/final/final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    "_*_",                          # synthesised gates, resized or moved locally
    "place*",                       # placement buffers, resized or moved locally
    "wire*",                        # long-wire buffers, resized or moved locally
    "input*",                       # port input buffers, resized or moved locally
]
reason = "the flight ECO repairs hold and transition by resizing these cells and legalizing them within 50 um, as the flight revision allows"

# ==============================================================================
# Flight targets
# ==============================================================================
# The 0.9 ns transition limit on core nets stands in the flight constraints,
# which the electrical check reads, because an included file's max_slew_ns
# cannot be set again here.
[[timing.clock]]
name = ["clk_core", "clk_reg"]
uncertainty_ns = [0.06, 0.38]       # hold, setup

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/capoeira_cr_flight.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/capoeira_cr_flight.shift.sdc"]

# ==============================================================================
# Power
# ==============================================================================
[power]
from_ns = "busy_start_ns"
to_ns   = "busy_end_ns"

# ==============================================================================
# Macros
# ==============================================================================
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views set a 0.04 ns transition limit on address and mask pins that no kit driver meets; the flight SDC holds them to 0.9 ns"

# ==============================================================================
# Scan
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ==============================================================================
# Crossings between clk_reg and clk_core
# ==============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.u_bridge.request", "u_reg_port.u_file.acknowledge", "u_reg_port.u_file.irq"]
reason = "the four-phase request and acknowledge and the interrupt level each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes  = ["func"]
reason = "outside pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset.first_stage", "u_reg_reset.second_stage"]
modes  = ["func"]
reason = "outside pin, asserted asynchronously and released through the register-side reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.u_bridge.access_address", "u_reg_port.u_bridge.access_write", "u_reg_port.u_bridge.access_write_data"]
reason = "held fields of a register transfer, steady while the request is up; the core uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.u_file.access_read_data"]
reason = "read data held while the acknowledge is up; the register side copies it only after the synchronized acknowledge"

# ==============================================================================
# Structure
# ==============================================================================
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register field lies in bits 3:0; the other write-data bits are reserved and ignored"
