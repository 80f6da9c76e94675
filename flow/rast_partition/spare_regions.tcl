# Every macro's RMW engine and coalescing buffer, the expander, the span buffer, the sweep engine
# and the readout get clusters within 150 um of their centre. Instance names keep the
# backslashes of the escaped generate index.
set ::rast_spare_regions {}
foreach index {0 1 2 3} {
  lappend ::rast_spare_regions [list rmw_engine_$index [list [format {g_macro\[%d\].u_rmw_engine.} $index]] 150 centre]
  lappend ::rast_spare_regions [list coalesce_buffer_$index [list [format {g_macro\[%d\].u_coalesce_buffer.} $index]] 150 centre]
}
lappend ::rast_spare_regions {expander {u_expander.} 150 centre}
lappend ::rast_spare_regions {span_buffer {u_span_buffer.} 150 centre}
lappend ::rast_spare_regions {sweep_engine {u_sweep_engine.} 150 centre}
lappend ::rast_spare_regions {readout {u_readout.} 150 centre}
