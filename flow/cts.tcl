# ------------------------------------------------------------------
# cts.tcl
# SRAM clock pins held back from the tree
# ------------------------------------------------------------------

# The tree builder puts SRAM clock pins on a branch of their own, which
# clocked the west SRAMs up to 200 ps ahead of their registers and the
# far east ones over 100 ps behind. They leave the port net here and are
# hung on the register tree once it is built (post_cts.tcl).
global sram_clock_pins

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 911 "[llength $sram_clock_pins] SRAM clock pins held back from the tree"
