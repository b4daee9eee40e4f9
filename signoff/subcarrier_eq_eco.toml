include = "signoff/subcarrier_eq.limits.toml"
design = "build/eco/designs/subcarrier_eq.json"

# RELEASE 1.1
# The released 1.0.1 partition with ERROR_PEAK added by a functional ECO. The RTL, bench and model are the patched
# copy's (make eco-tree); the netlist is the patched RTL synthesized with the frozen settings; the layout is the ECO
# stage's on the routed 1.0.1 database.

[files]
synth = "build/eco/subcarrier_eq/synth/subcarrier_eq.v"
def = "build/eco/subcarrier_eq/final/subcarrier_eq.def"
gds = "build/eco/subcarrier_eq/final/subcarrier_eq.gds"

[frozen]
start = "build/subcarrier_eq/final/subcarrier_eq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_2637_", "_2710_", "_2711_", "rebuffer1044", "rebuffer1156", "rebuffer1232", "rebuffer1233", "rebuffer1234",
    "rebuffer1235", "rebuffer1236", "rebuffer1237", "rebuffer1283", "rebuffer2154", "rebuffer2155", "rebuffer2274",
    "rebuffer331", "rebuffer334", "rebuffer739", "rebuffer888", "rebuffer952", "u_regs._1340_", "u_regs._1355_",
    "u_regs._1356_", "u_regs._1362_", "u_regs._1366_", "u_regs._1370_", "u_regs._1372_", "u_regs._1374_",
    "u_regs._1375_", "u_regs._1376_", "u_regs._1377_", "u_regs._1380_", "u_regs._1384_", "u_regs._1385_",
    "u_regs._1386_", "u_regs._1391_", "u_regs._1394_", "u_regs._1396_", "u_regs._1397_", "u_regs._1401_",
    "u_regs._1402_", "u_regs._1403_", "u_regs._1404_", "u_regs._1405_", "u_regs._1406_", "u_regs._1407_",
    "u_regs._1408_", "u_regs._1409_", "u_regs._1410_", "u_regs._1411_", "u_regs._1412_", "u_regs._1413_",
    "u_regs._1414_", "u_regs._1415_", "u_regs._1418_", "u_regs._1419_", "u_regs._1420_", "u_regs._1421_",
    "u_regs._1422_", "u_regs._1423_", "u_regs._1424_", "u_regs._1425_", "u_regs._1426_", "u_regs._1429_",
    "u_regs._1430_", "u_regs._1431_", "u_regs._1432_", "u_regs._1433_", "u_regs._1434_", "u_regs._1435_",
    "u_regs._1436_", "u_regs._1437_", "u_regs._1438_", "u_regs._1439_", "u_regs._1440_", "u_regs._1441_",
    "u_regs._1442_", "u_regs._1443_", "u_regs._1444_", "u_regs._1445_", "u_regs._1446_", "u_regs._1447_",
    "u_regs._1448_", "u_regs._1449_", "u_regs._1450_", "u_regs._1451_", "u_regs._1452_", "u_regs._1453_",
    "u_regs._1454_", "u_regs._1455_", "u_regs._1456_", "u_regs._1457_", "u_regs._1458_", "u_regs._1459_",
    "u_regs._1460_", "u_regs._1461_", "u_regs._1462_", "u_regs._1463_", "u_regs._1464_", "u_regs._1465_",
    "u_regs._1466_", "u_regs._1467_", "u_regs._1468_", "u_regs._1469_", "u_regs._1470_", "u_regs._1471_",
    "u_regs._1472_", "u_regs._1473_", "u_regs._1474_", "u_regs._1475_", "u_regs._1476_", "u_regs._1477_",
    "u_regs._1478_", "u_regs._1479_", "u_regs._1480_", "u_regs._1481_", "u_regs._1482_", "u_regs._1483_",
    "u_regs._1484_", "u_regs._1485_", "u_regs._1487_", "u_regs._1488_", "u_regs._1489_", "u_regs._1490_",
    "u_regs._1491_", "u_regs._1492_", "u_regs._1493_", "u_regs._1494_", "u_regs._1495_", "u_regs._1496_",
    "u_regs._1499_", "u_regs._1500_", "u_regs._1501_", "u_regs._1502_", "u_regs._1503_", "u_regs._1504_",
    "u_regs._1505_", "u_regs._1506_", "u_regs._1507_", "u_regs._1508_", "u_regs._1509_", "u_regs._1510_",
    "u_regs._1511_", "u_regs._1512_", "u_regs._1513_", "u_regs._1514_", "u_regs._1515_", "u_regs._1516_",
    "u_regs._1517_", "u_regs._1518_", "u_regs._1519_", "u_regs._1520_", "u_regs._1521_", "u_regs._1522_",
    "u_regs._1523_", "u_regs._1524_", "u_regs._1525_", "u_regs._1526_", "u_regs._1527_", "u_regs._1528_",
    "u_regs._1529_", "u_regs._1530_", "u_regs._1531_", "u_regs._1532_", "u_regs._1533_", "u_regs._1534_",
    "u_regs._1535_", "u_regs._1536_", "u_regs._1537_", "u_regs._1538_", "u_regs._1539_", "u_regs._1540_",
    "u_regs._1541_", "u_regs._1542_"
]
reason = "the ECO stage sweeps the read-multiplexer cones that the copied cones replace; the list is the stage's eco_removed.txt, which make eco-except-check compares with it"

# SCAN
# The flops become scan flops after the floorplan and the chains are stitched after placement, so the synthesized
# netlist has neither. Functional mode holds both test pins low.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

# UNREAD INPUTS
# The register bus is 32 bits wide at every partition, but no partition register has a field above bit 27
# (specification, partition registers), so synthesis keeps no flop for bits 31 to 28 of a write.

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register has a field above bit 27, so the top four bits of a register write are ignored"

[[mode]]
name = "func"
sdc = ["constraints/subcarrier_eq.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/subcarrier_eq.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SRAMS
# Power takes the specification's figure for each SRAM (macro_mw in the limits), which is added to what the SRAM's
# Liberty view gives. The kit's views carry placeholder clock energies of 3 to 6 mW a macro at 941 ps, so power reads
# copies of them without energy or leakage (make macro-power-views). Their timing is the kit's, a typical view alone.

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = { typical = "build/subcarrier_eq/macro_views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { typical = "build/subcarrier_eq/macro_views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
lib = { typical = "build/subcarrier_eq/macro_views/fakeregfile_32x46.lib" }

# PORT BUDGETS
# Derived from the group floorplan in the specification (partition floorplan section). The register and BIST
# buses leave the spine one cycle early, so they get more of the period.

[[timing.port]]
name = "bist_*"
input_ns = [-0.010, 0.400]
output_ns = [-0.015, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [-0.010, 0.400]
output_ns = [-0.015, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [-0.010, 0.170]
output_ns = [-0.015, 0.090]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# POWER
# Activity is counted over the workload run's sustained window, in which every partition takes a sample each cycle.
# Averaged over the whole run, which includes reset, acquisition and the restart, power read 8% lower.

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# ECO TARGETS
# No start cell may move. The bounds are the first run of the ECO stage (316 cells added, 174 removed, 882 nets
# rerouted) with about 10% to spare, so that a rerun that copies or reroutes more than that stands out.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 190

[[goal]]
figure = "nets_rerouted"
max = 970
