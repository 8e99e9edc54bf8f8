# SRAM clock pins off the clock while the tree is built
# The tree builder put the SRAMs' read clocks on branches of their own and delivered four of
# them about 0.6 ns after the top's registers at ss, so flat skew reached 0.87 to 0.91 ns in
# two layouts. The pins leave the net here and join the nearest register leaves of the tree
# after it is built (post_cts.tcl), so that they arrive with the registers around them.
source $::env(PROJECT_DIR)/flow/common/tie_padding.tcl

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 911 "[$inst getName]/$pin has no clock net"
    }
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins: [llength $::sram_clock_pins] taken off the clock for the tree"
