# the core reset request's net loaded as by a long detour, so that the request reaches its first stage late;
# check_reset_order must fail on the core reset
set stage [get_pins {u_seg_engine.u_stream.u_core_request_sync.sync_q[0]$_DFF_PP0_/D}]
set_load 2.0 [get_nets -of_objects $stage]
