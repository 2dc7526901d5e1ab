# aqm_slice: sign-off configuration of the partition

include = "signoff/aqm_slice.limits.toml"
design = "designs/aqm_slice.json"

# allow every tool three times its default time on the 1.6 mm2 core
patience = 3

# the routed slice after its timing ECO: round 2 is a copy of round 1 when round 1 meets sign-off timing;
# each round times the database before it
[vars]
database = "eco2"

[files]
synth = "build/aqm_slice/results/ihp-sg13g2/aqm_slice/base/1_2_yosys.v"
odb = "build/aqm_slice/results/ihp-sg13g2/aqm_slice/$database/6_final.odb"
gds = "build/aqm_slice/results/ihp-sg13g2/aqm_slice/$database/6_final.gds"

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/aqm_slice.sdc"]

# a powered slice runs exactly as in func when slices 2 and 3 are off
[[mode]]
name = "func_sw_off"
sdc = ["constraints/aqm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqm_slice_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the two chains after global placement"

# port budgets: the top's share of every slice port path, from the block floorplan
[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# reserved bits of the stream formats
[[allow]]
what = "constant_output"
names = ["verdict_data[0]", "verdict_data[1]", "verdict_data[2]"]
reason = "verdict bits 2:0 are reserved and always 0 (Gyumri-AQM interface, verdict format)"

[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]"]
reason = "descriptor bits 2:0 are reserved and ignored (Gyumri-AQM interface, descriptor format)"

[[allow]]
what = "unread_input"
names = ["report_data[16]", "report_data[17]", "report_data[18]", "report_data[19]", "report_data[20]", "report_data[21]", "report_data[22]"]
reason = "report bits 22:16 are reserved and ignored (Gyumri-AQM interface, report format)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer, clock mux or clamp for scan_mode to bypass; its clock gate takes scan_en, and the port keeps the slice scan ports alike with the top's"

# supply feed points where the top TopMetal2 straps cross the slice pins, as printed by flow/aqm_slice/supply_points.tcl
# from the routed slice and the block floorplan (make slice-supply-points)
[power]
sources.VDD = [
  ["TopMetal1", 1761.48, 99.38], ["TopMetal1", 1761.48, 199.38], ["TopMetal1", 1761.48, 299.38], ["TopMetal1", 1761.48, 399.38],
  ["TopMetal1", 1761.48, 499.38], ["TopMetal1", 1761.48, 599.38], ["TopMetal1", 1761.48, 699.38], ["TopMetal1", 1761.48, 799.38],
  ["TopMetal1", 1711.08, 99.38], ["TopMetal1", 1711.08, 199.38], ["TopMetal1", 1711.08, 299.38], ["TopMetal1", 1711.08, 399.38],
  ["TopMetal1", 1711.08, 499.38], ["TopMetal1", 1711.08, 599.38], ["TopMetal1", 1711.08, 699.38], ["TopMetal1", 1711.08, 799.38],
  ["TopMetal1", 1660.68, 99.38], ["TopMetal1", 1660.68, 199.38], ["TopMetal1", 1660.68, 299.38], ["TopMetal1", 1660.68, 399.38],
  ["TopMetal1", 1660.68, 499.38], ["TopMetal1", 1660.68, 599.38], ["TopMetal1", 1660.68, 699.38], ["TopMetal1", 1660.68, 799.38],
  ["TopMetal1", 1610.28, 99.38], ["TopMetal1", 1610.28, 199.38], ["TopMetal1", 1610.28, 299.38], ["TopMetal1", 1610.28, 399.38],
  ["TopMetal1", 1610.28, 499.38], ["TopMetal1", 1610.28, 599.38], ["TopMetal1", 1610.28, 699.38], ["TopMetal1", 1610.28, 799.38],
  ["TopMetal1", 1559.88, 99.38], ["TopMetal1", 1559.88, 199.38], ["TopMetal1", 1559.88, 299.38], ["TopMetal1", 1559.88, 399.38],
  ["TopMetal1", 1559.88, 499.38], ["TopMetal1", 1559.88, 599.38], ["TopMetal1", 1559.88, 699.38], ["TopMetal1", 1559.88, 799.38],
  ["TopMetal1", 1509.48, 99.38], ["TopMetal1", 1509.48, 199.38], ["TopMetal1", 1509.48, 299.38], ["TopMetal1", 1509.48, 399.38],
  ["TopMetal1", 1509.48, 499.38], ["TopMetal1", 1509.48, 599.38], ["TopMetal1", 1509.48, 699.38], ["TopMetal1", 1509.48, 799.38],
  ["TopMetal1", 1459.08, 99.38], ["TopMetal1", 1459.08, 199.38], ["TopMetal1", 1459.08, 299.38], ["TopMetal1", 1459.08, 399.38],
  ["TopMetal1", 1459.08, 499.38], ["TopMetal1", 1459.08, 599.38], ["TopMetal1", 1459.08, 699.38], ["TopMetal1", 1459.08, 799.38],
  ["TopMetal1", 1408.68, 99.38], ["TopMetal1", 1408.68, 199.38], ["TopMetal1", 1408.68, 299.38], ["TopMetal1", 1408.68, 399.38],
  ["TopMetal1", 1408.68, 499.38], ["TopMetal1", 1408.68, 599.38], ["TopMetal1", 1408.68, 699.38], ["TopMetal1", 1408.68, 799.38],
  ["TopMetal1", 1358.28, 99.38], ["TopMetal1", 1358.28, 199.38], ["TopMetal1", 1358.28, 299.38], ["TopMetal1", 1358.28, 399.38],
  ["TopMetal1", 1358.28, 499.38], ["TopMetal1", 1358.28, 599.38], ["TopMetal1", 1358.28, 699.38], ["TopMetal1", 1358.28, 799.38],
  ["TopMetal1", 1307.88, 99.38], ["TopMetal1", 1307.88, 199.38], ["TopMetal1", 1307.88, 299.38], ["TopMetal1", 1307.88, 399.38],
  ["TopMetal1", 1307.88, 499.38], ["TopMetal1", 1307.88, 599.38], ["TopMetal1", 1307.88, 699.38], ["TopMetal1", 1307.88, 799.38],
  ["TopMetal1", 1257.48, 99.38], ["TopMetal1", 1257.48, 199.38], ["TopMetal1", 1257.48, 299.38], ["TopMetal1", 1257.48, 399.38],
  ["TopMetal1", 1257.48, 499.38], ["TopMetal1", 1257.48, 599.38], ["TopMetal1", 1257.48, 699.38], ["TopMetal1", 1257.48, 799.38],
  ["TopMetal1", 1207.08, 99.38], ["TopMetal1", 1207.08, 199.38], ["TopMetal1", 1207.08, 299.38], ["TopMetal1", 1207.08, 399.38],
  ["TopMetal1", 1207.08, 499.38], ["TopMetal1", 1207.08, 599.38], ["TopMetal1", 1207.08, 699.38], ["TopMetal1", 1207.08, 799.38],
  ["TopMetal1", 1156.68, 99.38], ["TopMetal1", 1156.68, 199.38], ["TopMetal1", 1156.68, 299.38], ["TopMetal1", 1156.68, 399.38],
  ["TopMetal1", 1156.68, 499.38], ["TopMetal1", 1156.68, 599.38], ["TopMetal1", 1156.68, 699.38], ["TopMetal1", 1156.68, 799.38],
  ["TopMetal1", 1106.28, 99.38], ["TopMetal1", 1106.28, 199.38], ["TopMetal1", 1106.28, 299.38], ["TopMetal1", 1106.28, 399.38],
  ["TopMetal1", 1106.28, 499.38], ["TopMetal1", 1106.28, 599.38], ["TopMetal1", 1106.28, 699.38], ["TopMetal1", 1106.28, 799.38],
  ["TopMetal1", 1055.88, 99.38], ["TopMetal1", 1055.88, 199.38], ["TopMetal1", 1055.88, 299.38], ["TopMetal1", 1055.88, 399.38],
  ["TopMetal1", 1055.88, 499.38], ["TopMetal1", 1055.88, 599.38], ["TopMetal1", 1055.88, 699.38], ["TopMetal1", 1055.88, 799.38],
  ["TopMetal1", 1005.48, 99.38], ["TopMetal1", 1005.48, 199.38], ["TopMetal1", 1005.48, 299.38], ["TopMetal1", 1005.48, 399.38],
  ["TopMetal1", 1005.48, 499.38], ["TopMetal1", 1005.48, 599.38], ["TopMetal1", 1005.48, 699.38], ["TopMetal1", 1005.48, 799.38],
  ["TopMetal1", 955.08, 99.38], ["TopMetal1", 955.08, 199.38], ["TopMetal1", 955.08, 299.38], ["TopMetal1", 955.08, 399.38],
  ["TopMetal1", 955.08, 499.38], ["TopMetal1", 955.08, 599.38], ["TopMetal1", 955.08, 699.38], ["TopMetal1", 955.08, 799.38],
  ["TopMetal1", 904.68, 99.38], ["TopMetal1", 904.68, 199.38], ["TopMetal1", 904.68, 299.38], ["TopMetal1", 904.68, 399.38],
  ["TopMetal1", 904.68, 499.38], ["TopMetal1", 904.68, 599.38], ["TopMetal1", 904.68, 699.38], ["TopMetal1", 904.68, 799.38],
  ["TopMetal1", 854.28, 99.38], ["TopMetal1", 854.28, 199.38], ["TopMetal1", 854.28, 299.38], ["TopMetal1", 854.28, 399.38],
  ["TopMetal1", 854.28, 499.38], ["TopMetal1", 854.28, 599.38], ["TopMetal1", 854.28, 699.38], ["TopMetal1", 854.28, 799.38],
  ["TopMetal1", 803.88, 99.38], ["TopMetal1", 803.88, 199.38], ["TopMetal1", 803.88, 299.38], ["TopMetal1", 803.88, 399.38],
  ["TopMetal1", 803.88, 499.38], ["TopMetal1", 803.88, 599.38], ["TopMetal1", 803.88, 699.38], ["TopMetal1", 803.88, 799.38],
  ["TopMetal1", 753.48, 99.38], ["TopMetal1", 753.48, 199.38], ["TopMetal1", 753.48, 299.38], ["TopMetal1", 753.48, 399.38],
  ["TopMetal1", 753.48, 499.38], ["TopMetal1", 753.48, 599.38], ["TopMetal1", 753.48, 699.38], ["TopMetal1", 753.48, 799.38],
  ["TopMetal1", 703.08, 99.38], ["TopMetal1", 703.08, 199.38], ["TopMetal1", 703.08, 299.38], ["TopMetal1", 703.08, 399.38],
  ["TopMetal1", 703.08, 499.38], ["TopMetal1", 703.08, 599.38], ["TopMetal1", 703.08, 699.38], ["TopMetal1", 703.08, 799.38],
  ["TopMetal1", 652.68, 99.38], ["TopMetal1", 652.68, 199.38], ["TopMetal1", 652.68, 299.38], ["TopMetal1", 652.68, 399.38],
  ["TopMetal1", 652.68, 499.38], ["TopMetal1", 652.68, 599.38], ["TopMetal1", 652.68, 699.38], ["TopMetal1", 652.68, 799.38],
  ["TopMetal1", 602.28, 99.38], ["TopMetal1", 602.28, 199.38], ["TopMetal1", 602.28, 299.38], ["TopMetal1", 602.28, 399.38],
  ["TopMetal1", 602.28, 499.38], ["TopMetal1", 602.28, 599.38], ["TopMetal1", 602.28, 699.38], ["TopMetal1", 602.28, 799.38],
  ["TopMetal1", 551.88, 99.38], ["TopMetal1", 551.88, 199.38], ["TopMetal1", 551.88, 299.38], ["TopMetal1", 551.88, 399.38],
  ["TopMetal1", 551.88, 499.38], ["TopMetal1", 551.88, 599.38], ["TopMetal1", 551.88, 699.38], ["TopMetal1", 551.88, 799.38],
  ["TopMetal1", 501.48, 99.38], ["TopMetal1", 501.48, 199.38], ["TopMetal1", 501.48, 299.38], ["TopMetal1", 501.48, 399.38],
  ["TopMetal1", 501.48, 499.38], ["TopMetal1", 501.48, 599.38], ["TopMetal1", 501.48, 699.38], ["TopMetal1", 501.48, 799.38],
  ["TopMetal1", 451.08, 99.38], ["TopMetal1", 451.08, 199.38], ["TopMetal1", 451.08, 299.38], ["TopMetal1", 451.08, 399.38],
  ["TopMetal1", 451.08, 499.38], ["TopMetal1", 451.08, 599.38], ["TopMetal1", 451.08, 699.38], ["TopMetal1", 451.08, 799.38],
  ["TopMetal1", 400.68, 99.38], ["TopMetal1", 400.68, 199.38], ["TopMetal1", 400.68, 299.38], ["TopMetal1", 400.68, 399.38],
  ["TopMetal1", 400.68, 499.38], ["TopMetal1", 400.68, 599.38], ["TopMetal1", 400.68, 699.38], ["TopMetal1", 400.68, 799.38],
  ["TopMetal1", 350.28, 99.38], ["TopMetal1", 350.28, 199.38], ["TopMetal1", 350.28, 299.38], ["TopMetal1", 350.28, 399.38],
  ["TopMetal1", 350.28, 499.38], ["TopMetal1", 350.28, 599.38], ["TopMetal1", 350.28, 699.38], ["TopMetal1", 350.28, 799.38],
  ["TopMetal1", 299.88, 99.38], ["TopMetal1", 299.88, 199.38], ["TopMetal1", 299.88, 299.38], ["TopMetal1", 299.88, 399.38],
  ["TopMetal1", 299.88, 499.38], ["TopMetal1", 299.88, 599.38], ["TopMetal1", 299.88, 699.38], ["TopMetal1", 299.88, 799.38],
  ["TopMetal1", 249.48, 99.38], ["TopMetal1", 249.48, 199.38], ["TopMetal1", 249.48, 299.38], ["TopMetal1", 249.48, 399.38],
  ["TopMetal1", 249.48, 499.38], ["TopMetal1", 249.48, 599.38], ["TopMetal1", 249.48, 699.38], ["TopMetal1", 249.48, 799.38],
  ["TopMetal1", 199.08, 99.38], ["TopMetal1", 199.08, 199.38], ["TopMetal1", 199.08, 299.38], ["TopMetal1", 199.08, 399.38],
  ["TopMetal1", 199.08, 499.38], ["TopMetal1", 199.08, 599.38], ["TopMetal1", 199.08, 699.38], ["TopMetal1", 199.08, 799.38],
  ["TopMetal1", 148.68, 99.38], ["TopMetal1", 148.68, 199.38], ["TopMetal1", 148.68, 299.38], ["TopMetal1", 148.68, 399.38],
  ["TopMetal1", 148.68, 499.38], ["TopMetal1", 148.68, 599.38], ["TopMetal1", 148.68, 699.38], ["TopMetal1", 148.68, 799.38],
  ["TopMetal1", 98.28, 99.38], ["TopMetal1", 98.28, 199.38], ["TopMetal1", 98.28, 299.38], ["TopMetal1", 98.28, 399.38],
  ["TopMetal1", 98.28, 499.38], ["TopMetal1", 98.28, 599.38], ["TopMetal1", 98.28, 699.38], ["TopMetal1", 98.28, 799.38],
  ["TopMetal1", 47.88, 99.38], ["TopMetal1", 47.88, 199.38], ["TopMetal1", 47.88, 299.38], ["TopMetal1", 47.88, 399.38],
  ["TopMetal1", 47.88, 499.38], ["TopMetal1", 47.88, 599.38], ["TopMetal1", 47.88, 699.38], ["TopMetal1", 47.88, 799.38],
]
sources.VSS = [
  ["TopMetal1", 1786.68, 49.38], ["TopMetal1", 1786.68, 149.38], ["TopMetal1", 1786.68, 249.38], ["TopMetal1", 1786.68, 349.38],
  ["TopMetal1", 1786.68, 449.38], ["TopMetal1", 1786.68, 549.38], ["TopMetal1", 1786.68, 649.38], ["TopMetal1", 1786.68, 749.38],
  ["TopMetal1", 1736.28, 49.38], ["TopMetal1", 1736.28, 149.38], ["TopMetal1", 1736.28, 249.38], ["TopMetal1", 1736.28, 349.38],
  ["TopMetal1", 1736.28, 449.38], ["TopMetal1", 1736.28, 549.38], ["TopMetal1", 1736.28, 649.38], ["TopMetal1", 1736.28, 749.38],
  ["TopMetal1", 1685.88, 49.38], ["TopMetal1", 1685.88, 149.38], ["TopMetal1", 1685.88, 249.38], ["TopMetal1", 1685.88, 349.38],
  ["TopMetal1", 1685.88, 449.38], ["TopMetal1", 1685.88, 549.38], ["TopMetal1", 1685.88, 649.38], ["TopMetal1", 1685.88, 749.38],
  ["TopMetal1", 1635.48, 49.38], ["TopMetal1", 1635.48, 149.38], ["TopMetal1", 1635.48, 249.38], ["TopMetal1", 1635.48, 349.38],
  ["TopMetal1", 1635.48, 449.38], ["TopMetal1", 1635.48, 549.38], ["TopMetal1", 1635.48, 649.38], ["TopMetal1", 1635.48, 749.38],
  ["TopMetal1", 1585.08, 49.38], ["TopMetal1", 1585.08, 149.38], ["TopMetal1", 1585.08, 249.38], ["TopMetal1", 1585.08, 349.38],
  ["TopMetal1", 1585.08, 449.38], ["TopMetal1", 1585.08, 549.38], ["TopMetal1", 1585.08, 649.38], ["TopMetal1", 1585.08, 749.38],
  ["TopMetal1", 1534.68, 49.38], ["TopMetal1", 1534.68, 149.38], ["TopMetal1", 1534.68, 249.38], ["TopMetal1", 1534.68, 349.38],
  ["TopMetal1", 1534.68, 449.38], ["TopMetal1", 1534.68, 549.38], ["TopMetal1", 1534.68, 649.38], ["TopMetal1", 1534.68, 749.38],
  ["TopMetal1", 1484.28, 49.38], ["TopMetal1", 1484.28, 149.38], ["TopMetal1", 1484.28, 249.38], ["TopMetal1", 1484.28, 349.38],
  ["TopMetal1", 1484.28, 449.38], ["TopMetal1", 1484.28, 549.38], ["TopMetal1", 1484.28, 649.38], ["TopMetal1", 1484.28, 749.38],
  ["TopMetal1", 1433.88, 49.38], ["TopMetal1", 1433.88, 149.38], ["TopMetal1", 1433.88, 249.38], ["TopMetal1", 1433.88, 349.38],
  ["TopMetal1", 1433.88, 449.38], ["TopMetal1", 1433.88, 549.38], ["TopMetal1", 1433.88, 649.38], ["TopMetal1", 1433.88, 749.38],
  ["TopMetal1", 1383.48, 49.38], ["TopMetal1", 1383.48, 149.38], ["TopMetal1", 1383.48, 249.38], ["TopMetal1", 1383.48, 349.38],
  ["TopMetal1", 1383.48, 449.38], ["TopMetal1", 1383.48, 549.38], ["TopMetal1", 1383.48, 649.38], ["TopMetal1", 1383.48, 749.38],
  ["TopMetal1", 1333.08, 49.38], ["TopMetal1", 1333.08, 149.38], ["TopMetal1", 1333.08, 249.38], ["TopMetal1", 1333.08, 349.38],
  ["TopMetal1", 1333.08, 449.38], ["TopMetal1", 1333.08, 549.38], ["TopMetal1", 1333.08, 649.38], ["TopMetal1", 1333.08, 749.38],
  ["TopMetal1", 1282.68, 49.38], ["TopMetal1", 1282.68, 149.38], ["TopMetal1", 1282.68, 249.38], ["TopMetal1", 1282.68, 349.38],
  ["TopMetal1", 1282.68, 449.38], ["TopMetal1", 1282.68, 549.38], ["TopMetal1", 1282.68, 649.38], ["TopMetal1", 1282.68, 749.38],
  ["TopMetal1", 1232.28, 49.38], ["TopMetal1", 1232.28, 149.38], ["TopMetal1", 1232.28, 249.38], ["TopMetal1", 1232.28, 349.38],
  ["TopMetal1", 1232.28, 449.38], ["TopMetal1", 1232.28, 549.38], ["TopMetal1", 1232.28, 649.38], ["TopMetal1", 1232.28, 749.38],
  ["TopMetal1", 1181.88, 49.38], ["TopMetal1", 1181.88, 149.38], ["TopMetal1", 1181.88, 249.38], ["TopMetal1", 1181.88, 349.38],
  ["TopMetal1", 1181.88, 449.38], ["TopMetal1", 1181.88, 549.38], ["TopMetal1", 1181.88, 649.38], ["TopMetal1", 1181.88, 749.38],
  ["TopMetal1", 1131.48, 49.38], ["TopMetal1", 1131.48, 149.38], ["TopMetal1", 1131.48, 249.38], ["TopMetal1", 1131.48, 349.38],
  ["TopMetal1", 1131.48, 449.38], ["TopMetal1", 1131.48, 549.38], ["TopMetal1", 1131.48, 649.38], ["TopMetal1", 1131.48, 749.38],
  ["TopMetal1", 1081.08, 49.38], ["TopMetal1", 1081.08, 149.38], ["TopMetal1", 1081.08, 249.38], ["TopMetal1", 1081.08, 349.38],
  ["TopMetal1", 1081.08, 449.38], ["TopMetal1", 1081.08, 549.38], ["TopMetal1", 1081.08, 649.38], ["TopMetal1", 1081.08, 749.38],
  ["TopMetal1", 1030.68, 49.38], ["TopMetal1", 1030.68, 149.38], ["TopMetal1", 1030.68, 249.38], ["TopMetal1", 1030.68, 349.38],
  ["TopMetal1", 1030.68, 449.38], ["TopMetal1", 1030.68, 549.38], ["TopMetal1", 1030.68, 649.38], ["TopMetal1", 1030.68, 749.38],
  ["TopMetal1", 980.28, 49.38], ["TopMetal1", 980.28, 149.38], ["TopMetal1", 980.28, 249.38], ["TopMetal1", 980.28, 349.38],
  ["TopMetal1", 980.28, 449.38], ["TopMetal1", 980.28, 549.38], ["TopMetal1", 980.28, 649.38], ["TopMetal1", 980.28, 749.38],
  ["TopMetal1", 929.88, 49.38], ["TopMetal1", 929.88, 149.38], ["TopMetal1", 929.88, 249.38], ["TopMetal1", 929.88, 349.38],
  ["TopMetal1", 929.88, 449.38], ["TopMetal1", 929.88, 549.38], ["TopMetal1", 929.88, 649.38], ["TopMetal1", 929.88, 749.38],
  ["TopMetal1", 879.48, 49.38], ["TopMetal1", 879.48, 149.38], ["TopMetal1", 879.48, 249.38], ["TopMetal1", 879.48, 349.38],
  ["TopMetal1", 879.48, 449.38], ["TopMetal1", 879.48, 549.38], ["TopMetal1", 879.48, 649.38], ["TopMetal1", 879.48, 749.38],
  ["TopMetal1", 829.08, 49.38], ["TopMetal1", 829.08, 149.38], ["TopMetal1", 829.08, 249.38], ["TopMetal1", 829.08, 349.38],
  ["TopMetal1", 829.08, 449.38], ["TopMetal1", 829.08, 549.38], ["TopMetal1", 829.08, 649.38], ["TopMetal1", 829.08, 749.38],
  ["TopMetal1", 778.68, 49.38], ["TopMetal1", 778.68, 149.38], ["TopMetal1", 778.68, 249.38], ["TopMetal1", 778.68, 349.38],
  ["TopMetal1", 778.68, 449.38], ["TopMetal1", 778.68, 549.38], ["TopMetal1", 778.68, 649.38], ["TopMetal1", 778.68, 749.38],
  ["TopMetal1", 728.28, 49.38], ["TopMetal1", 728.28, 149.38], ["TopMetal1", 728.28, 249.38], ["TopMetal1", 728.28, 349.38],
  ["TopMetal1", 728.28, 449.38], ["TopMetal1", 728.28, 549.38], ["TopMetal1", 728.28, 649.38], ["TopMetal1", 728.28, 749.38],
  ["TopMetal1", 677.88, 49.38], ["TopMetal1", 677.88, 149.38], ["TopMetal1", 677.88, 249.38], ["TopMetal1", 677.88, 349.38],
  ["TopMetal1", 677.88, 449.38], ["TopMetal1", 677.88, 549.38], ["TopMetal1", 677.88, 649.38], ["TopMetal1", 677.88, 749.38],
  ["TopMetal1", 627.48, 49.38], ["TopMetal1", 627.48, 149.38], ["TopMetal1", 627.48, 249.38], ["TopMetal1", 627.48, 349.38],
  ["TopMetal1", 627.48, 449.38], ["TopMetal1", 627.48, 549.38], ["TopMetal1", 627.48, 649.38], ["TopMetal1", 627.48, 749.38],
  ["TopMetal1", 577.08, 49.38], ["TopMetal1", 577.08, 149.38], ["TopMetal1", 577.08, 249.38], ["TopMetal1", 577.08, 349.38],
  ["TopMetal1", 577.08, 449.38], ["TopMetal1", 577.08, 549.38], ["TopMetal1", 577.08, 649.38], ["TopMetal1", 577.08, 749.38],
  ["TopMetal1", 526.68, 49.38], ["TopMetal1", 526.68, 149.38], ["TopMetal1", 526.68, 249.38], ["TopMetal1", 526.68, 349.38],
  ["TopMetal1", 526.68, 449.38], ["TopMetal1", 526.68, 549.38], ["TopMetal1", 526.68, 649.38], ["TopMetal1", 526.68, 749.38],
  ["TopMetal1", 476.28, 49.38], ["TopMetal1", 476.28, 149.38], ["TopMetal1", 476.28, 249.38], ["TopMetal1", 476.28, 349.38],
  ["TopMetal1", 476.28, 449.38], ["TopMetal1", 476.28, 549.38], ["TopMetal1", 476.28, 649.38], ["TopMetal1", 476.28, 749.38],
  ["TopMetal1", 425.88, 49.38], ["TopMetal1", 425.88, 149.38], ["TopMetal1", 425.88, 249.38], ["TopMetal1", 425.88, 349.38],
  ["TopMetal1", 425.88, 449.38], ["TopMetal1", 425.88, 549.38], ["TopMetal1", 425.88, 649.38], ["TopMetal1", 425.88, 749.38],
  ["TopMetal1", 375.48, 49.38], ["TopMetal1", 375.48, 149.38], ["TopMetal1", 375.48, 249.38], ["TopMetal1", 375.48, 349.38],
  ["TopMetal1", 375.48, 449.38], ["TopMetal1", 375.48, 549.38], ["TopMetal1", 375.48, 649.38], ["TopMetal1", 375.48, 749.38],
  ["TopMetal1", 325.08, 49.38], ["TopMetal1", 325.08, 149.38], ["TopMetal1", 325.08, 249.38], ["TopMetal1", 325.08, 349.38],
  ["TopMetal1", 325.08, 449.38], ["TopMetal1", 325.08, 549.38], ["TopMetal1", 325.08, 649.38], ["TopMetal1", 325.08, 749.38],
  ["TopMetal1", 274.68, 49.38], ["TopMetal1", 274.68, 149.38], ["TopMetal1", 274.68, 249.38], ["TopMetal1", 274.68, 349.38],
  ["TopMetal1", 274.68, 449.38], ["TopMetal1", 274.68, 549.38], ["TopMetal1", 274.68, 649.38], ["TopMetal1", 274.68, 749.38],
  ["TopMetal1", 224.28, 49.38], ["TopMetal1", 224.28, 149.38], ["TopMetal1", 224.28, 249.38], ["TopMetal1", 224.28, 349.38],
  ["TopMetal1", 224.28, 449.38], ["TopMetal1", 224.28, 549.38], ["TopMetal1", 224.28, 649.38], ["TopMetal1", 224.28, 749.38],
  ["TopMetal1", 173.88, 49.38], ["TopMetal1", 173.88, 149.38], ["TopMetal1", 173.88, 249.38], ["TopMetal1", 173.88, 349.38],
  ["TopMetal1", 173.88, 449.38], ["TopMetal1", 173.88, 549.38], ["TopMetal1", 173.88, 649.38], ["TopMetal1", 173.88, 749.38],
  ["TopMetal1", 123.48, 49.38], ["TopMetal1", 123.48, 149.38], ["TopMetal1", 123.48, 249.38], ["TopMetal1", 123.48, 349.38],
  ["TopMetal1", 123.48, 449.38], ["TopMetal1", 123.48, 549.38], ["TopMetal1", 123.48, 649.38], ["TopMetal1", 123.48, 749.38],
  ["TopMetal1", 73.08, 49.38], ["TopMetal1", 73.08, 149.38], ["TopMetal1", 73.08, 249.38], ["TopMetal1", 73.08, 349.38],
  ["TopMetal1", 73.08, 449.38], ["TopMetal1", 73.08, 549.38], ["TopMetal1", 73.08, 649.38], ["TopMetal1", 73.08, 749.38],
  ["TopMetal1", 22.68, 49.38], ["TopMetal1", 22.68, 149.38], ["TopMetal1", 22.68, 249.38], ["TopMetal1", 22.68, 349.38],
  ["TopMetal1", 22.68, 449.38], ["TopMetal1", 22.68, 549.38], ["TopMetal1", 22.68, 649.38], ["TopMetal1", 22.68, 749.38],
]
