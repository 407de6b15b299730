include = "signoff/quagga_tdc.limits.toml"
design = "design.json"

[files]
synth = "build/quagga_tdc/1_synth.v"
odb = "build/quagga_tdc/6_final.odb"
gds = "build/quagga_tdc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement; the RTL ties scan_out low"
