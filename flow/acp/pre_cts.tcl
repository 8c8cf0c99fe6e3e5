source $::env(PROJECT_ROOT)/flow/common/pre_cts.tcl

# macro clock pins
# The builder puts the slices and SRAMs on one macro tree with the clock gates, ahead of the
# registers. They come off the clock net here and are hooked on again once the tree stands.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend ::macro_clock_pins $iterm
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
puts "macro clock pins held off the tree: [llength $::macro_clock_pins]"
if {[llength $::macro_clock_pins] != 7} {
  error "expected four slices and three SRAMs on clk"
}
