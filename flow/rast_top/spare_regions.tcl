# The AHB registers and the handshakes' sides, the FIFO's write and read sides, the mapper, the
# interpolator and the sequencer get clusters within 150 um of their centre. The readout and the
# span fan-out run along the channels and get them within 200 um of every register. A handshake
# or the FIFO spans two domains, and each domain's registers are covered by spares of that domain.
source [file dirname [file normalize [info script]]]/geometry.tcl

set ::rast_spare_regions {
  {ahb_regs {u_ahb_regs.} 150 centre}
  {config_core {u_config_core.} 150 centre}
  {config_vid {u_config_vid.} 150 centre}
  {counters_core {u_counters_core.} 150 centre}
  {counters_vid {u_counters_vid.} 150 centre}
  {perf_counters {u_perf_counters.} 150 centre}
  {fifo_write {u_stream.u_fifo.u_write.} 150 centre}
  {fifo_read {u_stream.u_fifo.u_read. u_stream.u_fifo.u_memory.} 150 centre}
  {interpolator {u_stream.u_interpolator.} 150 centre}
  {mapper {u_stream.u_mapper. u_stream.} 150 centre}
  {decay_sequencer {u_decay_sequencer.} 150 centre}
  {readout {u_readout.} 200 every}
  {channel_pipeline {u_span_fanout.} 200 every}
}

# KEEP-OUTS
# The crossing of the channels at the array centre and the horizontal channel's mouth at the strip
# carry more nets than they have tracks. Spare cells there took Metal1 tracks and pin access from
# them, and the global route's overflow grew from 131 to 963 units (runs/spares.rst), so no
# cluster stands within RAST_SPARE_CROSSING_KEEPOUT of the crossing or RAST_SPARE_MOUTH_KEEPOUT
# of the mouth, and registers there are not covered.
set layout [rast_layout]
set west [expr {[dict get $layout strip] + [dict get $layout width]}]
set south [dict get $layout height]
set crossing $::env(RAST_SPARE_CROSSING_KEEPOUT)
set mouth $::env(RAST_SPARE_MOUTH_KEEPOUT)
set ::rast_spare_keepouts [list \
  [list [expr {$west - $crossing}] [expr {$south - $crossing}] \
    [expr {$west + $::rast_channel_x + $crossing}] [expr {$south + $::rast_channel_y + $crossing}]] \
  [list [expr {[dict get $layout strip] - $mouth}] [expr {$south - $mouth}] \
    [expr {[dict get $layout strip] + $::env(RAST_CHANNEL_MOUTH) + $mouth}] [expr {$south + $::rast_channel_y + $mouth}]]]
proc rast_spare_keepout {x y} {
  foreach box $::rast_spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
