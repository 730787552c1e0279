# Clip-snap revision, from the patched copy that make eco-src builds
include = "signoff/kmr.limits.toml"
design = "build/eco/kmr_eco.json"
patience = 4

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"
