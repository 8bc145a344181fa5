source flow/str_top/route_hold.tcl
source flow/common/route_close.tcl
