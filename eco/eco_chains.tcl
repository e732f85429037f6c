# ===========================================================================
# eco_chains.tcl : synchronizer stages kept together in the chains
# ===========================================================================

# The chain restitch of the release's clock tree step left some first
# stages of a synchronizer followed in their chain by another flip-flop,
# so the first stage also drove that flip-flop's scan input. Each second
# stage is taken out of its place and linked in right behind its first
# stage, as the stitch before placement had it.

# The flip-flop whose pin a net reaches, through buffers
proc reached_flop {net pin} {
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq $pin} {
        return $inst
      }
      if {[is_buffering $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set relinked 0
foreach first [$block getInsts] {
  if {![is_register $first] || ![regexp {(^|[./])stage1(\\?\[[0-9]+\\?\])?\$} [$first getName]]} {
    continue
  }
  set second [reached_flop [[$first findITerm QN] getNet] D]
  if {$second eq ""} {
    utl::error FLW 979 "Synchronizer stage [$first getName] drives no second stage."
  }
  set follower [reached_flop [[$first findITerm QN] getNet] SI]
  if {$follower eq $second} {
    continue
  }
  if {$follower eq ""} {
    utl::error FLW 981 "Synchronizer stage [$first getName] ends a chain."
  }

  # Out of its place: its follower takes the second stage's scan input net.
  set second_input [$second findITerm SI]
  set second_net   [$second_input getNet]
  set next [reached_flop [[$second findITerm QN] getNet] SI]
  if {$next ne ""} {
    set next_input [$next findITerm SI]
    touch [$next_input getNet]
    $next_input disconnect
    $next_input connect $second_net
  } else {
    utl::error FLW 980 "Second stage [$second getName] ends a chain."
  }
  $second_input disconnect

  # Into the chain right behind its first stage
  set follower_input [$follower findITerm SI]
  set first_net [$follower_input getNet]
  $follower_input disconnect
  $second_input connect $first_net
  $follower_input connect [[$second findITerm QN] getNet]
  foreach net [list $second_net $first_net [[$second findITerm QN] getNet]] {
    touch $net
  }
  incr relinked
  puts "ECO: [$second getName] linked behind [$first getName], ahead of [$follower getName]"
}
puts "ECO: $relinked synchronizer second stages relinked in the chains"
