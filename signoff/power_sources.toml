# written by scripts/power_sources.tcl from the floorplan database (make power-sources); do not edit
[power]
sources.VPWR = [
  ["met4", 1030.400, 1138.000],
  ["met4", 1030.400, 18.000],
  ["met4", 1030.400, 498.000],
  ["met4", 1030.400, 658.000],
  ["met4", 110.120, 1138.000],
  ["met4", 110.120, 18.000],
  ["met4", 110.120, 498.000],
  ["met4", 110.120, 658.000],
  ["met4", 1105.180, 1138.000],
  ["met4", 1105.180, 18.000],
  ["met4", 1105.180, 498.000],
  ["met4", 1105.180, 658.000],
  ["met4", 1149.680, 1138.000],
  ["met4", 1149.680, 18.000],
  ["met4", 1149.680, 498.000],
  ["met4", 1149.680, 658.000],
  ["met4", 1194.180, 1138.000],
  ["met4", 1194.180, 18.000],
  ["met4", 1194.180, 498.000],
  ["met4", 1194.180, 658.000],
  ["met4", 1238.680, 1138.000],
  ["met4", 1238.680, 18.000],
  ["met4", 1238.680, 498.000],
  ["met4", 1238.680, 658.000],
  ["met4", 1283.180, 1138.000],
  ["met4", 1283.180, 18.000],
  ["met4", 1283.180, 498.000],
  ["met4", 1283.180, 658.000],
  ["met4", 1327.680, 1138.000],
  ["met4", 1327.680, 18.000],
  ["met4", 1327.680, 498.000],
  ["met4", 1327.680, 658.000],
  ["met4", 1372.180, 1138.000],
  ["met4", 1372.180, 18.000],
  ["met4", 1372.180, 498.000],
  ["met4", 1372.180, 658.000],
  ["met4", 1416.680, 1138.000],
  ["met4", 1416.680, 18.000],
  ["met4", 1416.680, 498.000],
  ["met4", 1416.680, 658.000],
  ["met4", 1461.180, 1138.000],
  ["met4", 1461.180, 18.000],
  ["met4", 1461.180, 498.000],
  ["met4", 1461.180, 658.000],
  ["met4", 1505.680, 1138.000],
  ["met4", 1505.680, 18.000],
  ["met4", 1505.680, 498.000],
  ["met4", 1505.680, 658.000],
  ["met4", 154.620, 1138.000],
  ["met4", 154.620, 18.000],
  ["met4", 154.620, 498.000],
  ["met4", 154.620, 658.000],
  ["met4", 1550.180, 1138.000],
  ["met4", 1550.180, 18.000],
  ["met4", 1550.180, 498.000],
  ["met4", 1550.180, 658.000],
  ["met4", 1624.960, 1138.000],
  ["met4", 1624.960, 18.000],
  ["met4", 1624.960, 498.000],
  ["met4", 1624.960, 658.000],
  ["met4", 1669.460, 1138.000],
  ["met4", 1669.460, 18.000],
  ["met4", 1669.460, 498.000],
  ["met4", 1669.460, 658.000],
  ["met4", 1713.960, 1138.000],
  ["met4", 1713.960, 18.000],
  ["met4", 1713.960, 498.000],
  ["met4", 1713.960, 658.000],
  ["met4", 1758.460, 1138.000],
  ["met4", 1758.460, 18.000],
  ["met4", 1758.460, 498.000],
  ["met4", 1758.460, 658.000],
  ["met4", 1802.960, 1138.000],
  ["met4", 1802.960, 18.000],
  ["met4", 1802.960, 498.000],
  ["met4", 1802.960, 658.000],
  ["met4", 1847.460, 1138.000],
  ["met4", 1847.460, 18.000],
  ["met4", 1847.460, 498.000],
  ["met4", 1847.460, 658.000],
  ["met4", 1891.960, 1138.000],
  ["met4", 1891.960, 18.000],
  ["met4", 1891.960, 498.000],
  ["met4", 1891.960, 658.000],
  ["met4", 1936.460, 1138.000],
  ["met4", 1936.460, 18.000],
  ["met4", 1936.460, 498.000],
  ["met4", 1936.460, 658.000],
  ["met4", 1980.960, 1138.000],
  ["met4", 1980.960, 18.000],
  ["met4", 1980.960, 498.000],
  ["met4", 1980.960, 658.000],
  ["met4", 199.120, 1138.000],
  ["met4", 199.120, 18.000],
  ["met4", 199.120, 498.000],
  ["met4", 199.120, 658.000],
  ["met4", 2025.460, 1138.000],
  ["met4", 2025.460, 18.000],
  ["met4", 2025.460, 498.000],
  ["met4", 2025.460, 658.000],
  ["met4", 2069.960, 1138.000],
  ["met4", 2069.960, 18.000],
  ["met4", 2069.960, 498.000],
  ["met4", 2069.960, 658.000],
  ["met4", 243.620, 1138.000],
  ["met4", 243.620, 18.000],
  ["met4", 243.620, 498.000],
  ["met4", 243.620, 658.000],
  ["met4", 288.120, 1138.000],
  ["met4", 288.120, 18.000],
  ["met4", 288.120, 498.000],
  ["met4", 288.120, 658.000],
  ["met4", 332.620, 1138.000],
  ["met4", 332.620, 18.000],
  ["met4", 332.620, 498.000],
  ["met4", 332.620, 658.000],
  ["met4", 377.120, 1138.000],
  ["met4", 377.120, 18.000],
  ["met4", 377.120, 498.000],
  ["met4", 377.120, 658.000],
  ["met4", 421.620, 1138.000],
  ["met4", 421.620, 18.000],
  ["met4", 421.620, 498.000],
  ["met4", 421.620, 658.000],
  ["met4", 466.120, 1138.000],
  ["met4", 466.120, 18.000],
  ["met4", 466.120, 498.000],
  ["met4", 466.120, 658.000],
  ["met4", 510.620, 1138.000],
  ["met4", 510.620, 18.000],
  ["met4", 510.620, 498.000],
  ["met4", 510.620, 658.000],
  ["met4", 585.400, 1138.000],
  ["met4", 585.400, 18.000],
  ["met4", 585.400, 498.000],
  ["met4", 585.400, 658.000],
  ["met4", 629.900, 1138.000],
  ["met4", 629.900, 18.000],
  ["met4", 629.900, 498.000],
  ["met4", 629.900, 658.000],
  ["met4", 65.620, 1138.000],
  ["met4", 65.620, 18.000],
  ["met4", 65.620, 498.000],
  ["met4", 65.620, 658.000],
  ["met4", 674.400, 1138.000],
  ["met4", 674.400, 18.000],
  ["met4", 674.400, 498.000],
  ["met4", 674.400, 658.000],
  ["met4", 718.900, 1138.000],
  ["met4", 718.900, 18.000],
  ["met4", 718.900, 498.000],
  ["met4", 718.900, 658.000],
  ["met4", 763.400, 1138.000],
  ["met4", 763.400, 18.000],
  ["met4", 763.400, 498.000],
  ["met4", 763.400, 658.000],
  ["met4", 807.900, 1138.000],
  ["met4", 807.900, 18.000],
  ["met4", 807.900, 498.000],
  ["met4", 807.900, 658.000],
  ["met4", 852.400, 1138.000],
  ["met4", 852.400, 18.000],
  ["met4", 852.400, 498.000],
  ["met4", 852.400, 658.000],
  ["met4", 896.900, 1138.000],
  ["met4", 896.900, 18.000],
  ["met4", 896.900, 498.000],
  ["met4", 896.900, 658.000],
  ["met4", 941.400, 1138.000],
  ["met4", 941.400, 18.000],
  ["met4", 941.400, 498.000],
  ["met4", 941.400, 658.000],
  ["met4", 985.900, 1138.000],
  ["met4", 985.900, 18.000],
  ["met4", 985.900, 498.000],
  ["met4", 985.900, 658.000]
]
sources.VGND = [
  ["met4", 1038.400, 1146.000],
  ["met4", 1038.400, 26.000],
  ["met4", 1038.400, 506.000],
  ["met4", 1038.400, 666.000],
  ["met4", 1113.180, 1146.000],
  ["met4", 1113.180, 26.000],
  ["met4", 1113.180, 506.000],
  ["met4", 1113.180, 666.000],
  ["met4", 1157.680, 1146.000],
  ["met4", 1157.680, 26.000],
  ["met4", 1157.680, 506.000],
  ["met4", 1157.680, 666.000],
  ["met4", 118.120, 1146.000],
  ["met4", 118.120, 26.000],
  ["met4", 118.120, 506.000],
  ["met4", 118.120, 666.000],
  ["met4", 1202.180, 1146.000],
  ["met4", 1202.180, 26.000],
  ["met4", 1202.180, 506.000],
  ["met4", 1202.180, 666.000],
  ["met4", 1246.680, 1146.000],
  ["met4", 1246.680, 26.000],
  ["met4", 1246.680, 506.000],
  ["met4", 1246.680, 666.000],
  ["met4", 1291.180, 1146.000],
  ["met4", 1291.180, 26.000],
  ["met4", 1291.180, 506.000],
  ["met4", 1291.180, 666.000],
  ["met4", 1335.680, 1146.000],
  ["met4", 1335.680, 26.000],
  ["met4", 1335.680, 506.000],
  ["met4", 1335.680, 666.000],
  ["met4", 1380.180, 1146.000],
  ["met4", 1380.180, 506.000],
  ["met4", 1380.180, 666.000],
  ["met4", 1424.680, 1146.000],
  ["met4", 1424.680, 506.000],
  ["met4", 1424.680, 666.000],
  ["met4", 1469.180, 1146.000],
  ["met4", 1469.180, 26.000],
  ["met4", 1469.180, 506.000],
  ["met4", 1469.180, 666.000],
  ["met4", 1513.680, 1146.000],
  ["met4", 1513.680, 26.000],
  ["met4", 1513.680, 506.000],
  ["met4", 1513.680, 666.000],
  ["met4", 1558.180, 1146.000],
  ["met4", 1558.180, 26.000],
  ["met4", 1558.180, 506.000],
  ["met4", 1558.180, 666.000],
  ["met4", 162.620, 1146.000],
  ["met4", 162.620, 26.000],
  ["met4", 162.620, 506.000],
  ["met4", 162.620, 666.000],
  ["met4", 1632.960, 1146.000],
  ["met4", 1632.960, 26.000],
  ["met4", 1632.960, 506.000],
  ["met4", 1632.960, 666.000],
  ["met4", 1677.460, 1146.000],
  ["met4", 1677.460, 26.000],
  ["met4", 1677.460, 506.000],
  ["met4", 1677.460, 666.000],
  ["met4", 1721.960, 1146.000],
  ["met4", 1721.960, 26.000],
  ["met4", 1721.960, 506.000],
  ["met4", 1721.960, 666.000],
  ["met4", 1766.460, 1146.000],
  ["met4", 1766.460, 26.000],
  ["met4", 1766.460, 506.000],
  ["met4", 1766.460, 666.000],
  ["met4", 1810.960, 1146.000],
  ["met4", 1810.960, 26.000],
  ["met4", 1810.960, 506.000],
  ["met4", 1810.960, 666.000],
  ["met4", 1855.460, 1146.000],
  ["met4", 1855.460, 26.000],
  ["met4", 1855.460, 506.000],
  ["met4", 1855.460, 666.000],
  ["met4", 1899.960, 1146.000],
  ["met4", 1899.960, 506.000],
  ["met4", 1899.960, 666.000],
  ["met4", 1944.460, 1146.000],
  ["met4", 1944.460, 506.000],
  ["met4", 1944.460, 666.000],
  ["met4", 1988.960, 1146.000],
  ["met4", 1988.960, 26.000],
  ["met4", 1988.960, 506.000],
  ["met4", 1988.960, 666.000],
  ["met4", 2033.460, 1146.000],
  ["met4", 2033.460, 26.000],
  ["met4", 2033.460, 506.000],
  ["met4", 2033.460, 666.000],
  ["met4", 207.120, 1146.000],
  ["met4", 207.120, 26.000],
  ["met4", 207.120, 506.000],
  ["met4", 207.120, 666.000],
  ["met4", 2077.960, 1146.000],
  ["met4", 2077.960, 26.000],
  ["met4", 2077.960, 506.000],
  ["met4", 2077.960, 666.000],
  ["met4", 251.620, 1146.000],
  ["met4", 251.620, 26.000],
  ["met4", 251.620, 506.000],
  ["met4", 251.620, 666.000],
  ["met4", 296.120, 1146.000],
  ["met4", 296.120, 26.000],
  ["met4", 296.120, 506.000],
  ["met4", 296.120, 666.000],
  ["met4", 340.620, 1146.000],
  ["met4", 340.620, 506.000],
  ["met4", 340.620, 666.000],
  ["met4", 385.120, 1146.000],
  ["met4", 385.120, 506.000],
  ["met4", 385.120, 666.000],
  ["met4", 429.620, 1146.000],
  ["met4", 429.620, 26.000],
  ["met4", 429.620, 506.000],
  ["met4", 429.620, 666.000],
  ["met4", 474.120, 1146.000],
  ["met4", 474.120, 26.000],
  ["met4", 474.120, 506.000],
  ["met4", 474.120, 666.000],
  ["met4", 518.620, 1146.000],
  ["met4", 518.620, 26.000],
  ["met4", 518.620, 506.000],
  ["met4", 518.620, 666.000],
  ["met4", 593.400, 1146.000],
  ["met4", 593.400, 26.000],
  ["met4", 593.400, 506.000],
  ["met4", 593.400, 666.000],
  ["met4", 637.900, 1146.000],
  ["met4", 637.900, 26.000],
  ["met4", 637.900, 506.000],
  ["met4", 637.900, 666.000],
  ["met4", 682.400, 1146.000],
  ["met4", 682.400, 26.000],
  ["met4", 682.400, 506.000],
  ["met4", 682.400, 666.000],
  ["met4", 726.900, 1146.000],
  ["met4", 726.900, 26.000],
  ["met4", 726.900, 506.000],
  ["met4", 726.900, 666.000],
  ["met4", 73.620, 1146.000],
  ["met4", 73.620, 26.000],
  ["met4", 73.620, 506.000],
  ["met4", 73.620, 666.000],
  ["met4", 771.400, 1146.000],
  ["met4", 771.400, 26.000],
  ["met4", 771.400, 506.000],
  ["met4", 771.400, 666.000],
  ["met4", 815.900, 1146.000],
  ["met4", 815.900, 26.000],
  ["met4", 815.900, 506.000],
  ["met4", 815.900, 666.000],
  ["met4", 860.400, 1146.000],
  ["met4", 860.400, 506.000],
  ["met4", 860.400, 666.000],
  ["met4", 904.900, 1146.000],
  ["met4", 904.900, 506.000],
  ["met4", 904.900, 666.000],
  ["met4", 949.400, 1146.000],
  ["met4", 949.400, 26.000],
  ["met4", 949.400, 506.000],
  ["met4", 949.400, 666.000],
  ["met4", 993.900, 1146.000],
  ["met4", 993.900, 26.000],
  ["met4", 993.900, 506.000],
  ["met4", 993.900, 666.000]
]
