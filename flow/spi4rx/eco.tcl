source flow/common.tcl
source flow/$level/setup.tcl
