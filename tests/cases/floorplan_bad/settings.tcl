# ------------------------------------------------------------------------------
# settings.tcl  Flow settings that break the targets
# ------------------------------------------------------------------------------

set utilization 0.53
set aspect      1.6
set halo        2.0

set_routing_layers -signal M1-M8 -clock M4-M7
