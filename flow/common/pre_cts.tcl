# A port buffer on a forwarded clock makes the tree builder skip that clock's
# net (CTS-0105), which left the half-rate flops with no tree at all. Every
# output port that a buffer drives straight from a clock gate loses that
# buffer here, and post_cts.tcl puts it back, the same cell at the same
# place, once the tree is built.

set block [ord::get_db_block]
set ::forwarded_buffers {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set source [[$buffer findITerm A] getNet]
    foreach driver [$source getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend ::forwarded_buffers [list [$port getName] [[$buffer getMaster] getName] [$buffer getLocation]]
        remove_buffers [$buffer getName]
        break
      }
    }
  }
}
