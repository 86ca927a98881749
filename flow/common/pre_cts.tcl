# A port buffer on a forwarded clock makes the tree builder skip that clock's
# net (CTS-0105), which left the half-rate flops with no tree at all. Every
# output port that a buffer drives straight from a clock gate loses that
# buffer here, and post_cts.tcl puts it back at the end of the tree.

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
        lappend ::forwarded_buffers [list [$port getName] [[$buffer getMaster] getName] [$driver getInst]]
        remove_buffers [$buffer getName]
        break
      }
    }
  }
}

# Generated clocks on a gate's output hide their registers from the master
# clock's latency balancing (CTS-0179), so the divided branch was left
# unbalanced by 0.8 ns. Both branches are built as one clock here, and
# post_cts.tcl reads the constraints again.
foreach clock [get_clocks *] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# The tree is estimated on the layers that clock nets are routed on (M4 and
# M5 in the lane, 20 mohm/um), not at the platform's 51 mohm/um. ORFS drops
# the routing layer settings at this step, so each level names its clock
# layers in CLOCK_RC_LAYERS.
set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)
