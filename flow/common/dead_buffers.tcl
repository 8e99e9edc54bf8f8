# Buffers left without a load
# Repair can put two buffers on one net in the same call, the second taking over every load of
# the first. The first then drives nothing but an antenna diode: a cell that only burns power,
# and a net that the port detour check rejects (a port net of the top ended so, on a buffer
# that route repair had added). remove_dead_buffers removes each buffer or inverter whose output
# net has no input pin other than diodes and no port, with those diodes and that net, and
# returns the nets that fed them, which then have a pin fewer and must be routed again. Cells
# with an open output (spares, and load gates of antenna repair) have no output net and are
# not touched.
proc dead_buffer_masters {} {
  return {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__inv_*
    sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf*}
}

proc dead_buffers {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set buffer 0
    foreach pattern [dead_buffer_masters] {
      if {[string match $pattern $master]} { set buffer 1 }
    }
    if {!$buffer || [$inst isDoNotTouch]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] &&
            ![string match *diode* [[[$load getInst] getMaster] getName]]} {
          incr loads
        }
      }
      if {!$loads} { lappend dead $inst }
    }
  }
  return $dead
}

proc remove_dead_buffers {block} {
  set fed {}
  set diodes 0
  set dead [dead_buffers $block]
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {$cell ne $inst} {
            odb::dbInst_destroy $cell
            incr diodes
          }
        }
        odb::dbNet_destroy $net
      } else {
        lappend fed $net
      }
    }
    puts "Removed [$inst getName] ([[$inst getMaster] getName]): its output drove no load"
    odb::dbInst_destroy $inst
  }
  puts "Buffers without a load: [llength $dead] removed with $diodes diodes"
  return [lsort -unique $fed]
}
