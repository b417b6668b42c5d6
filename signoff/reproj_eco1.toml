include = ["signoff/reproj.limits.toml", "signoff/reproj.power.toml"]
design = "eco/eco1/design.json"

# the layout of engineering change 1, made from the frozen routed layout
[vars]
layout = "build/eco1"
start = "build/reproj"

# the netlist synthesized from the changed RTL, for equivalence
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The change may add cells and route new wires, but the outline, the pins,
# the clock tree and every cell of the frozen layout stay where they are.
[frozen]
start = "$start/final.def"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
reason = "the gates that fed only the changed registers of the range check drive nothing once the new cones are in, and are swept; no start cell is resized or moved"
# the swept gates, as flow/eco1.tcl lists them in reports/eco_change.txt
except = [
  "u_range._1508_", "u_range._1513_", "u_range._1515_", "u_range._1517_",
  "u_range._1519_", "u_range._1521_", "u_range._1522_", "u_range._1559_",
  "u_range._1563_", "u_range._1564_", "u_range._1582_", "u_range._1587_",
  "u_range._1588_", "u_range._1591_", "u_range._1592_", "u_range._1593_",
  "u_range._1594_", "u_range._1595_", "u_range._1596_", "u_range._1597_",
  "u_range._1598_", "u_range._1599_", "u_range._1600_", "u_range._1601_",
  "u_range._1602_", "u_range._1603_", "u_range._1605_", "u_range._1606_",
  "u_range._1608_", "u_range._1609_", "u_range._1610_", "u_range._1611_",
  "u_range._1612_", "u_range._1613_", "u_range._1614_", "u_range._1615_",
  "u_range._1616_", "u_range._1618_", "u_range._1619_", "u_range._1620_",
  "u_range._1621_", "u_range._1622_", "u_range._1623_", "u_range._1624_",
  "u_range._1625_", "u_range._1626_", "u_range._1627_", "u_range._1628_",
  "u_range._1629_", "u_range._1630_", "u_range._1631_", "u_range._1632_",
  "u_range._1633_", "u_range._1634_", "u_range._1635_", "u_range._1636_",
  "u_range._1637_", "u_range._1638_", "u_range._1639_", "u_range._1640_",
  "u_range._1641_", "u_range._1642_", "u_range._1643_", "u_range._1644_",
  "u_range._1645_", "u_range._1646_", "u_range._1647_", "u_range._1648_",
  "u_range._1649_", "u_range._1650_", "u_range._1651_", "u_range._1652_",
  "u_range._1653_", "u_range._1654_", "u_range._1655_", "u_range._1656_",
  "u_range._1657_", "u_range._1658_", "u_range._1659_", "u_range._1660_",
  "u_range._1661_", "u_range._1662_", "u_range._1663_", "u_range._1666_",
  "u_range._1667_", "u_range._1668_", "u_range._1669_", "u_range._1670_",
  "u_range._1671_", "u_range._1672_", "u_range._1673_", "u_range._1674_",
  "u_range._1675_", "u_range._1676_", "u_range._1677_", "u_range._1678_",
  "u_range._1679_", "u_range._1680_", "u_range._1681_", "u_range._1682_",
  "u_range._1683_", "u_range._1684_", "u_range._1685_", "u_range._1686_",
  "u_range._1687_", "u_range._1688_", "u_range._1689_", "u_range._1690_",
  "u_range._1691_", "u_range._1692_", "u_range._1693_", "u_range._1694_",
  "u_range._1695_", "u_range._1696_", "u_range._1697_", "u_range._1698_",
  "u_range._1699_", "u_range._1700_", "u_range._1701_", "u_range._1702_",
  "u_range._1703_", "u_range._1704_", "u_range._1705_", "u_range._1714_",
  "u_range._1715_", "u_range._1716_", "u_range._1717_", "u_range._1718_",
  "u_range._1719_", "u_range._1720_", "u_range._1721_", "u_range._1722_",
  "u_range._1723_", "u_range._1724_", "u_range._1725_", "u_range._1726_",
  "u_range._1727_", "u_range._1728_", "u_range._1729_", "u_range._1730_",
  "u_range._1731_", "u_range._1732_", "u_range._1733_", "u_range._1734_",
  "u_range._1735_", "u_range._1736_", "u_range._1737_", "u_range._1738_",
  "u_range._1739_", "u_range._1740_", "u_range._1741_", "u_range._1742_",
  "u_range._2532_", "u_range._2533_", "u_range._2534_", "u_range._2535_",
  "u_range._2543_", "rebuffer1188",
]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift-mode port budgets from the specification: 40% of the 5 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_sync.config_request", "u_ring_sync.config_ack", "u_ring_sync.status_request", "u_ring_sync.status_ack"]
reason = "request and acknowledge of the configuration and status four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.snapshot"]
to = ["u_ring_sync.config_copy"]
reason = "the ring holds the configuration snapshot still from before the request until the acknowledge returns, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.status_hold"]
to = ["u_ring.status_copy"]
reason = "the core holds the status word still from before the request until the acknowledge returns, and the ring loads it only on the synchronized request"

# the immediate reset synchronizer outputs that block the ports
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingest.valid_in", "u_comp.line_in", "u_comp.valid_out"]
modes = ["func"]
reason = "port_block, the output of u_core_rst_sync, clears the D inputs of these port registers from the assertion of rst_n, as the specification requires of the ports; a register that goes metastable there feeds only state that core_reset clears two clk edges later, before a status snapshot or the configuration copy can take it"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring.frame", "u_ring.configuration", "u_ring.update_pending", "u_ring.transfer_current"]
modes = ["func"]
reason = "ring_block, the output of u_ring_rst_sync, stops the host operations from the first ring_clk edge that samples ring_rst_n low; ring_reset overwrites all four registers two edges later, ring_out is undefined while the pin is low, and cfg_reset holds the core side, so the core never loads a snapshot taken in between"

# the reset pins in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters two-flop synchronizers in the domains that it resets"

# In shift mode test_mode selects each reset pin in place of its synchronizer,
# so the tester drives the resets as static signals.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"
