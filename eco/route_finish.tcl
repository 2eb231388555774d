# ==================================================================
#  route_finish.tcl  Router repair of the last held-route markers
# ==================================================================

source $::env(FLOW_DIR)/common.tcl

# Every net is regular here, so the router may move the wires next to
# a marker that the held-net route could not clear
read_physical
read_def $::env(ECO_DEF)
read_guides $::env(ECO_GUIDES)
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(ECO_OUT)/finished.def
