include  = ["signoff/capoeira_cr.limits.toml", "signoff/capoeira_cr.sources.toml"]
design   = "design.json"
patience = 4                        # 80,000 cells and eight SRAMs

# ==============================================================================
# Implementation files
# ==============================================================================
[files]
synth = "build/synth/synth.v"
odb   = "build/final/final.odb"
gds   = "build/final/final.gds"

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/capoeira_cr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/capoeira_cr.shift.sdc"]

# ==============================================================================
# Power
# ==============================================================================
# The busy window of the workload run is the full load, which sets the
# static drop.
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
reason = "the SRAM views set a 0.04 ns transition limit on address and mask pins that no kit driver meets; the SDC holds them to 1.2 ns"

# ==============================================================================
# Scan
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
