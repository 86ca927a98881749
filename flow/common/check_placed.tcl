# Checks a placed database in one mode (SIGNOFF_MODE) and exits non-zero on
# a name in the SDC that matches nothing, an unconstrained or otherwise
# incomplete timing setup, an illegal macro or an unconnected supply.

set failures {}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] slow_libs.tcl]

# names that match nothing
# Every query in the SDC goes through these wrappers, which fail where
# OpenSTA would only warn.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ${query}_unchecked
  proc $query {args} [format {
    set found [%s_unchecked {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::failures "%s $args matches nothing"
    }
    return $found
  } $query $query]
}
# The SDC is read as sign-off's early run reads it, as if the tree were built.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $::env(SDC_FILE)}]

# timing setup
# An input with no input delay must be an asynchronous one, bounded by
# set_max_delay, and an endpoint that check_setup finds unconstrained must be
# timed by such a bound alone, as sign-off allows. An output with no output
# delay must carry a forwarded clock.
proc captured {command} {
  set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_placed.[pid].txt]
  eval $command > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

proc setup_issues {args} {
  set issues {}
  set header ""
  foreach line [split [captured [list check_setup -verbose {*}$args]] "\n"] {
    if {[string match "  *" $line]} {
      dict lappend issues $header [string trim $line]
    } elseif {[string trim $line] ne ""} {
      set header [string trim $line]
      dict set issues $header {}
    }
  }
  return $issues
}

set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend forwarded [get_full_name $source]
  }
}

proc bounded {object} {
  return [string match "*max_delay*" [captured [list report_checks -to $object -format end]]]
}

dict for {header names} [setup_issues -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay] {
  set names [lmap name $names {expr {$name in $forwarded ? [continue] : $name}}]
  if {[string match "*unconstrained endpoint*" $header] && [llength $names] <= 100} {
    set names [lmap name $names {
      set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
      expr {[bounded $object] ? [continue] : $name}
    }]
  }
  if {[llength $names] > 10} {
    set names [concat [lrange $names 0 9] "and [expr {[llength $names] - 10}] more"]
  }
  if {[llength $names] || ![string match "*There *" $header]} {
    lappend failures "$header [join $names]"
  }
}

dict for {header names} [setup_issues -no_input_delay] {
  foreach port $names {
    if {![string match "*max_delay*" [captured [list report_checks -from [get_ports $port] -format end]]]} {
      lappend failures "input $port has neither an input delay nor a maximum delay"
    }
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $::env(SIGNOFF_MODE): $failure"
  }
  exit 1
}
puts "PASS $::env(SIGNOFF_MODE): constraints, macros and supplies"
