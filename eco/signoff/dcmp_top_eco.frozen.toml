# Frozen checks of the functional ECO, written by flow/eco_plan.tcl
[frozen]
start = "build/dcmp_top/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ['_20921_', '_20922_', '_22971_', '_22974_', '_22975_', '_22976_', '_22979_', '_22981_', '_22982_', '_22983_', '_22984_', '_22985_', '_22986_', '_22987_', '_22988_', '_22989_', '_22990_', '_22991_', '_22992_', '_22993_', '_22994_', '_22995_', '_22997_', '_22999_', '_23002_', '_23003_', '_23004_', '_23005_', '_23006_', '_23007_', '_23008_', '_23009_', '_23010_', '_23011_', '_23012_', '_23013_', '_23014_', '_23015_', '_23016_', '_23017_', '_23018_', '_23019_', '_23020_', '_23021_', '_23022_', '_23023_', '_23025_', '_23026_', '_23027_', 'place12473', 'hold17410', 'u_reg_file.depth_refused_reg']
reason = "the ECO removes 51 cells of logic that drive nothing once the old fan-in of the changed inputs is cut, and adds the new scan flops u_reg_file.depth_refused_reg as sinks of the clock tree"

[[goal]]
figure = "cells_added"
max = 187

[[goal]]
figure = "cells_removed"
max = 51

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 561
