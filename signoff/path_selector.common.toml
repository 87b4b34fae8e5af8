[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.port_request", "u_register_file.core_acknowledge"]
reason = "the four-phase request and acknowledge levels each pass a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.port_write", "u_register_file.port_address", "u_register_file.port_write_data"]
reason = "the request's direction, address and data are held from before the request is raised until the acknowledge falls, and the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.core_read_data"]
to = ["u_register_file.reg_rdata"]
reason = "the read data holding register loads only behind the synchronized acknowledge, and the core holds its read data until the request falls or a core reset, which clears the port side's request and synchronized acknowledge through the port's own reset synchronizer, clears it"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through a reset synchronizer in each clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan, and the tester holds both resets steady while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[decks]
extra_rules = false            # over 10,000 cells, as at a release

# The chip's TopMetal2 straps run east-west every 180 um, VDD and VSS in turn, so each net's
# strap crosses the block's TopMetal1 straps every 360 um, four TopMetal1 pitches. Those crossings
# are the feed points (scripts/feed_points.py writes them from the DEF).
[power]
sources.VDD = [
  ["TopMetal1", 77.58, 101.12], ["TopMetal1", 167.58, 101.12], ["TopMetal1", 257.58, 101.12], ["TopMetal1", 347.58, 101.12], ["TopMetal1", 437.58, 101.12], ["TopMetal1", 527.58, 101.12], ["TopMetal1", 617.58, 101.12], ["TopMetal1", 707.58, 101.12], ["TopMetal1", 797.58, 101.12], ["TopMetal1", 887.58, 101.12], ["TopMetal1", 977.58, 101.12], ["TopMetal1", 1067.58, 101.12], ["TopMetal1", 1157.58, 101.12], ["TopMetal1", 1247.58, 101.12], ["TopMetal1", 1337.58, 101.12], ["TopMetal1", 1427.58, 101.12], ["TopMetal1", 1517.58, 101.12], ["TopMetal1", 1607.58, 101.12], ["TopMetal1", 1697.58, 101.12], ["TopMetal1", 1787.58, 101.12], ["TopMetal1", 1877.58, 101.12], ["TopMetal1", 1967.58, 101.12], ["TopMetal1", 2057.58, 101.12], ["TopMetal1", 2147.58, 101.12], ["TopMetal1", 2237.58, 101.12], ["TopMetal1", 2327.58, 101.12], ["TopMetal1", 2417.58, 101.12], ["TopMetal1", 2507.58, 101.12], ["TopMetal1", 2597.58, 101.12], ["TopMetal1", 2687.58, 101.12], ["TopMetal1", 2777.58, 101.12], ["TopMetal1", 2867.58, 101.12], ["TopMetal1", 2957.58, 101.12], ["TopMetal1", 3047.58, 101.12], ["TopMetal1", 3137.58, 101.12],
  ["TopMetal1", 77.58, 461.12], ["TopMetal1", 167.58, 461.12], ["TopMetal1", 257.58, 461.12], ["TopMetal1", 347.58, 461.12], ["TopMetal1", 437.58, 461.12], ["TopMetal1", 527.58, 461.12], ["TopMetal1", 617.58, 461.12], ["TopMetal1", 707.58, 461.12], ["TopMetal1", 797.58, 461.12], ["TopMetal1", 887.58, 461.12], ["TopMetal1", 977.58, 461.12], ["TopMetal1", 1067.58, 461.12], ["TopMetal1", 1157.58, 461.12], ["TopMetal1", 1247.58, 461.12], ["TopMetal1", 1337.58, 461.12], ["TopMetal1", 1427.58, 461.12], ["TopMetal1", 1517.58, 461.12], ["TopMetal1", 1607.58, 461.12], ["TopMetal1", 1697.58, 461.12], ["TopMetal1", 1787.58, 461.12], ["TopMetal1", 1877.58, 461.12], ["TopMetal1", 1967.58, 461.12], ["TopMetal1", 2057.58, 461.12], ["TopMetal1", 2147.58, 461.12], ["TopMetal1", 2237.58, 461.12], ["TopMetal1", 2327.58, 461.12], ["TopMetal1", 2417.58, 461.12], ["TopMetal1", 2507.58, 461.12], ["TopMetal1", 2597.58, 461.12], ["TopMetal1", 2687.58, 461.12], ["TopMetal1", 2777.58, 461.12], ["TopMetal1", 2867.58, 461.12], ["TopMetal1", 2957.58, 461.12], ["TopMetal1", 3047.58, 461.12], ["TopMetal1", 3137.58, 461.12],
  ["TopMetal1", 77.58, 821.12], ["TopMetal1", 167.58, 821.12], ["TopMetal1", 257.58, 821.12], ["TopMetal1", 347.58, 821.12], ["TopMetal1", 437.58, 821.12], ["TopMetal1", 527.58, 821.12], ["TopMetal1", 617.58, 821.12], ["TopMetal1", 707.58, 821.12], ["TopMetal1", 797.58, 821.12], ["TopMetal1", 887.58, 821.12], ["TopMetal1", 977.58, 821.12], ["TopMetal1", 1067.58, 821.12], ["TopMetal1", 1157.58, 821.12], ["TopMetal1", 1247.58, 821.12], ["TopMetal1", 1337.58, 821.12], ["TopMetal1", 1427.58, 821.12], ["TopMetal1", 1517.58, 821.12], ["TopMetal1", 1607.58, 821.12], ["TopMetal1", 1697.58, 821.12], ["TopMetal1", 1787.58, 821.12], ["TopMetal1", 1877.58, 821.12], ["TopMetal1", 1967.58, 821.12], ["TopMetal1", 2057.58, 821.12], ["TopMetal1", 2147.58, 821.12], ["TopMetal1", 2237.58, 821.12], ["TopMetal1", 2327.58, 821.12], ["TopMetal1", 2417.58, 821.12], ["TopMetal1", 2507.58, 821.12], ["TopMetal1", 2597.58, 821.12], ["TopMetal1", 2687.58, 821.12], ["TopMetal1", 2777.58, 821.12], ["TopMetal1", 2867.58, 821.12], ["TopMetal1", 2957.58, 821.12], ["TopMetal1", 3047.58, 821.12], ["TopMetal1", 3137.58, 821.12],
  ["TopMetal1", 77.58, 1181.12], ["TopMetal1", 167.58, 1181.12], ["TopMetal1", 257.58, 1181.12], ["TopMetal1", 347.58, 1181.12], ["TopMetal1", 437.58, 1181.12], ["TopMetal1", 527.58, 1181.12], ["TopMetal1", 617.58, 1181.12], ["TopMetal1", 707.58, 1181.12], ["TopMetal1", 797.58, 1181.12], ["TopMetal1", 887.58, 1181.12], ["TopMetal1", 977.58, 1181.12], ["TopMetal1", 1067.58, 1181.12], ["TopMetal1", 1157.58, 1181.12], ["TopMetal1", 1247.58, 1181.12], ["TopMetal1", 1337.58, 1181.12], ["TopMetal1", 1427.58, 1181.12], ["TopMetal1", 1517.58, 1181.12], ["TopMetal1", 1607.58, 1181.12], ["TopMetal1", 1697.58, 1181.12], ["TopMetal1", 1787.58, 1181.12], ["TopMetal1", 1877.58, 1181.12], ["TopMetal1", 1967.58, 1181.12], ["TopMetal1", 2057.58, 1181.12], ["TopMetal1", 2147.58, 1181.12], ["TopMetal1", 2237.58, 1181.12], ["TopMetal1", 2327.58, 1181.12], ["TopMetal1", 2417.58, 1181.12], ["TopMetal1", 2507.58, 1181.12], ["TopMetal1", 2597.58, 1181.12], ["TopMetal1", 2687.58, 1181.12], ["TopMetal1", 2777.58, 1181.12], ["TopMetal1", 2867.58, 1181.12], ["TopMetal1", 2957.58, 1181.12], ["TopMetal1", 3047.58, 1181.12], ["TopMetal1", 3137.58, 1181.12],
  ["TopMetal1", 77.58, 1541.12], ["TopMetal1", 167.58, 1541.12], ["TopMetal1", 257.58, 1541.12], ["TopMetal1", 347.58, 1541.12], ["TopMetal1", 437.58, 1541.12], ["TopMetal1", 527.58, 1541.12], ["TopMetal1", 617.58, 1541.12], ["TopMetal1", 707.58, 1541.12], ["TopMetal1", 797.58, 1541.12], ["TopMetal1", 887.58, 1541.12], ["TopMetal1", 977.58, 1541.12], ["TopMetal1", 1067.58, 1541.12], ["TopMetal1", 1157.58, 1541.12], ["TopMetal1", 1247.58, 1541.12], ["TopMetal1", 1337.58, 1541.12], ["TopMetal1", 1427.58, 1541.12], ["TopMetal1", 1517.58, 1541.12], ["TopMetal1", 1607.58, 1541.12], ["TopMetal1", 1697.58, 1541.12], ["TopMetal1", 1787.58, 1541.12], ["TopMetal1", 1877.58, 1541.12], ["TopMetal1", 1967.58, 1541.12], ["TopMetal1", 2057.58, 1541.12], ["TopMetal1", 2147.58, 1541.12], ["TopMetal1", 2237.58, 1541.12], ["TopMetal1", 2327.58, 1541.12], ["TopMetal1", 2417.58, 1541.12], ["TopMetal1", 2507.58, 1541.12], ["TopMetal1", 2597.58, 1541.12], ["TopMetal1", 2687.58, 1541.12], ["TopMetal1", 2777.58, 1541.12], ["TopMetal1", 2867.58, 1541.12], ["TopMetal1", 2957.58, 1541.12], ["TopMetal1", 3047.58, 1541.12], ["TopMetal1", 3137.58, 1541.12],
  ["TopMetal1", 77.58, 1901.12], ["TopMetal1", 167.58, 1901.12], ["TopMetal1", 257.58, 1901.12], ["TopMetal1", 347.58, 1901.12], ["TopMetal1", 437.58, 1901.12], ["TopMetal1", 527.58, 1901.12], ["TopMetal1", 617.58, 1901.12], ["TopMetal1", 707.58, 1901.12], ["TopMetal1", 797.58, 1901.12], ["TopMetal1", 887.58, 1901.12], ["TopMetal1", 977.58, 1901.12], ["TopMetal1", 1067.58, 1901.12], ["TopMetal1", 1157.58, 1901.12], ["TopMetal1", 1247.58, 1901.12], ["TopMetal1", 1337.58, 1901.12], ["TopMetal1", 1427.58, 1901.12], ["TopMetal1", 1517.58, 1901.12], ["TopMetal1", 1607.58, 1901.12], ["TopMetal1", 1697.58, 1901.12], ["TopMetal1", 1787.58, 1901.12], ["TopMetal1", 1877.58, 1901.12], ["TopMetal1", 1967.58, 1901.12], ["TopMetal1", 2057.58, 1901.12], ["TopMetal1", 2147.58, 1901.12], ["TopMetal1", 2237.58, 1901.12], ["TopMetal1", 2327.58, 1901.12], ["TopMetal1", 2417.58, 1901.12], ["TopMetal1", 2507.58, 1901.12], ["TopMetal1", 2597.58, 1901.12], ["TopMetal1", 2687.58, 1901.12], ["TopMetal1", 2777.58, 1901.12], ["TopMetal1", 2867.58, 1901.12], ["TopMetal1", 2957.58, 1901.12], ["TopMetal1", 3047.58, 1901.12], ["TopMetal1", 3137.58, 1901.12],
]
sources.VSS = [
  ["TopMetal1", 32.58, 281.12], ["TopMetal1", 122.58, 281.12], ["TopMetal1", 212.58, 281.12], ["TopMetal1", 302.58, 281.12], ["TopMetal1", 392.58, 281.12], ["TopMetal1", 482.58, 281.12], ["TopMetal1", 572.58, 281.12], ["TopMetal1", 662.58, 281.12], ["TopMetal1", 752.58, 281.12], ["TopMetal1", 842.58, 281.12], ["TopMetal1", 932.58, 281.12], ["TopMetal1", 1022.58, 281.12], ["TopMetal1", 1112.58, 281.12], ["TopMetal1", 1202.58, 281.12], ["TopMetal1", 1292.58, 281.12], ["TopMetal1", 1382.58, 281.12], ["TopMetal1", 1472.58, 281.12], ["TopMetal1", 1562.58, 281.12], ["TopMetal1", 1652.58, 281.12], ["TopMetal1", 1742.58, 281.12], ["TopMetal1", 1832.58, 281.12], ["TopMetal1", 1922.58, 281.12], ["TopMetal1", 2012.58, 281.12], ["TopMetal1", 2102.58, 281.12], ["TopMetal1", 2192.58, 281.12], ["TopMetal1", 2282.58, 281.12], ["TopMetal1", 2372.58, 281.12], ["TopMetal1", 2462.58, 281.12], ["TopMetal1", 2552.58, 281.12], ["TopMetal1", 2642.58, 281.12], ["TopMetal1", 2732.58, 281.12], ["TopMetal1", 2822.58, 281.12], ["TopMetal1", 2912.58, 281.12], ["TopMetal1", 3002.58, 281.12], ["TopMetal1", 3092.58, 281.12],
  ["TopMetal1", 32.58, 641.12], ["TopMetal1", 122.58, 641.12], ["TopMetal1", 212.58, 641.12], ["TopMetal1", 302.58, 641.12], ["TopMetal1", 392.58, 641.12], ["TopMetal1", 482.58, 641.12], ["TopMetal1", 572.58, 641.12], ["TopMetal1", 662.58, 641.12], ["TopMetal1", 752.58, 641.12], ["TopMetal1", 842.58, 641.12], ["TopMetal1", 932.58, 641.12], ["TopMetal1", 1022.58, 641.12], ["TopMetal1", 1112.58, 641.12], ["TopMetal1", 1202.58, 641.12], ["TopMetal1", 1292.58, 641.12], ["TopMetal1", 1382.58, 641.12], ["TopMetal1", 1472.58, 641.12], ["TopMetal1", 1562.58, 641.12], ["TopMetal1", 1652.58, 641.12], ["TopMetal1", 1742.58, 641.12], ["TopMetal1", 1832.58, 641.12], ["TopMetal1", 1922.58, 641.12], ["TopMetal1", 2012.58, 641.12], ["TopMetal1", 2102.58, 641.12], ["TopMetal1", 2192.58, 641.12], ["TopMetal1", 2282.58, 641.12], ["TopMetal1", 2372.58, 641.12], ["TopMetal1", 2462.58, 641.12], ["TopMetal1", 2552.58, 641.12], ["TopMetal1", 2642.58, 641.12], ["TopMetal1", 2732.58, 641.12], ["TopMetal1", 2822.58, 641.12], ["TopMetal1", 2912.58, 641.12], ["TopMetal1", 3002.58, 641.12], ["TopMetal1", 3092.58, 641.12],
  ["TopMetal1", 32.58, 1001.12], ["TopMetal1", 122.58, 1001.12], ["TopMetal1", 212.58, 1001.12], ["TopMetal1", 302.58, 1001.12], ["TopMetal1", 392.58, 1001.12], ["TopMetal1", 482.58, 1001.12], ["TopMetal1", 572.58, 1001.12], ["TopMetal1", 662.58, 1001.12], ["TopMetal1", 752.58, 1001.12], ["TopMetal1", 842.58, 1001.12], ["TopMetal1", 932.58, 1001.12], ["TopMetal1", 1022.58, 1001.12], ["TopMetal1", 1112.58, 1001.12], ["TopMetal1", 1202.58, 1001.12], ["TopMetal1", 1292.58, 1001.12], ["TopMetal1", 1382.58, 1001.12], ["TopMetal1", 1472.58, 1001.12], ["TopMetal1", 1562.58, 1001.12], ["TopMetal1", 1652.58, 1001.12], ["TopMetal1", 1742.58, 1001.12], ["TopMetal1", 1832.58, 1001.12], ["TopMetal1", 1922.58, 1001.12], ["TopMetal1", 2012.58, 1001.12], ["TopMetal1", 2102.58, 1001.12], ["TopMetal1", 2192.58, 1001.12], ["TopMetal1", 2282.58, 1001.12], ["TopMetal1", 2372.58, 1001.12], ["TopMetal1", 2462.58, 1001.12], ["TopMetal1", 2552.58, 1001.12], ["TopMetal1", 2642.58, 1001.12], ["TopMetal1", 2732.58, 1001.12], ["TopMetal1", 2822.58, 1001.12], ["TopMetal1", 2912.58, 1001.12], ["TopMetal1", 3002.58, 1001.12], ["TopMetal1", 3092.58, 1001.12],
  ["TopMetal1", 32.58, 1361.12], ["TopMetal1", 122.58, 1361.12], ["TopMetal1", 212.58, 1361.12], ["TopMetal1", 302.58, 1361.12], ["TopMetal1", 392.58, 1361.12], ["TopMetal1", 482.58, 1361.12], ["TopMetal1", 572.58, 1361.12], ["TopMetal1", 662.58, 1361.12], ["TopMetal1", 752.58, 1361.12], ["TopMetal1", 842.58, 1361.12], ["TopMetal1", 932.58, 1361.12], ["TopMetal1", 1022.58, 1361.12], ["TopMetal1", 1112.58, 1361.12], ["TopMetal1", 1202.58, 1361.12], ["TopMetal1", 1292.58, 1361.12], ["TopMetal1", 1382.58, 1361.12], ["TopMetal1", 1472.58, 1361.12], ["TopMetal1", 1562.58, 1361.12], ["TopMetal1", 1652.58, 1361.12], ["TopMetal1", 1742.58, 1361.12], ["TopMetal1", 1832.58, 1361.12], ["TopMetal1", 1922.58, 1361.12], ["TopMetal1", 2012.58, 1361.12], ["TopMetal1", 2102.58, 1361.12], ["TopMetal1", 2192.58, 1361.12], ["TopMetal1", 2282.58, 1361.12], ["TopMetal1", 2372.58, 1361.12], ["TopMetal1", 2462.58, 1361.12], ["TopMetal1", 2552.58, 1361.12], ["TopMetal1", 2642.58, 1361.12], ["TopMetal1", 2732.58, 1361.12], ["TopMetal1", 2822.58, 1361.12], ["TopMetal1", 2912.58, 1361.12], ["TopMetal1", 3002.58, 1361.12], ["TopMetal1", 3092.58, 1361.12],
  ["TopMetal1", 32.58, 1721.12], ["TopMetal1", 122.58, 1721.12], ["TopMetal1", 212.58, 1721.12], ["TopMetal1", 302.58, 1721.12], ["TopMetal1", 392.58, 1721.12], ["TopMetal1", 482.58, 1721.12], ["TopMetal1", 572.58, 1721.12], ["TopMetal1", 662.58, 1721.12], ["TopMetal1", 752.58, 1721.12], ["TopMetal1", 842.58, 1721.12], ["TopMetal1", 932.58, 1721.12], ["TopMetal1", 1022.58, 1721.12], ["TopMetal1", 1112.58, 1721.12], ["TopMetal1", 1202.58, 1721.12], ["TopMetal1", 1292.58, 1721.12], ["TopMetal1", 1382.58, 1721.12], ["TopMetal1", 1472.58, 1721.12], ["TopMetal1", 1562.58, 1721.12], ["TopMetal1", 1652.58, 1721.12], ["TopMetal1", 1742.58, 1721.12], ["TopMetal1", 1832.58, 1721.12], ["TopMetal1", 1922.58, 1721.12], ["TopMetal1", 2012.58, 1721.12], ["TopMetal1", 2102.58, 1721.12], ["TopMetal1", 2192.58, 1721.12], ["TopMetal1", 2282.58, 1721.12], ["TopMetal1", 2372.58, 1721.12], ["TopMetal1", 2462.58, 1721.12], ["TopMetal1", 2552.58, 1721.12], ["TopMetal1", 2642.58, 1721.12], ["TopMetal1", 2732.58, 1721.12], ["TopMetal1", 2822.58, 1721.12], ["TopMetal1", 2912.58, 1721.12], ["TopMetal1", 3002.58, 1721.12], ["TopMetal1", 3092.58, 1721.12],
]
