# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net during tree building, so that the tree builder
# puts no SRAM on a macro tree of its own. post_cts.tcl hangs them on the tree.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 903 "pre_cts: [llength $::sram_clocks] SRAM clock pins held back"

# REGISTER GROUPS
# Loads are split in two along the longer side of their box until a group has at most
# gate_fanout pins within gate_span (half perimeter).
set gate_fanout 12
set gate_span [ord::microns_to_dbu 24]

proc dcs_groups {loads fanout span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count <= $fanout && $width + $height <= $span} {
    return [list $loads]
  }
  set parts [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set first [expr {max(1, int(round(double($count) * ($parts / 2) / $parts)))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  return [concat [dcs_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout $span] \
                 [dcs_groups [lrange $sorted $first end] $fanout $span]]
}

proc dcs_centre {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  return [list $x $y]
}

proc dcs_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# CLOCK GATE SPLIT
# Every clock gate drives its registers directly, so every gated branch has the same depth and
# the tree balances the gates' clock pins alone. A gate with a larger group gets a copy for each
# further group, on the same enable, test enable and clock, placed at that group's centre. The
# drive strength follows the group's size.
proc dcs_gate_master {count} {
  set name [expr {$count <= 6 ? "ICGx3_ASAP7_75t_L" : "ICGx4_ASAP7_75t_L"}]
  return [[ord::get_db] findMaster $name]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_count 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set groups [dcs_groups [dcs_clock_loads $gclk] $gate_fanout $gate_span]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == 0} {
      set driver $gate
      set net $gclk
      $driver swapMaster [dcs_gate_master [llength $group]]
    } else {
      set driver [odb::dbInst_create $block [dcs_gate_master [llength $group]] "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gclk getName]_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$driver findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
    }
    lassign [dcs_centre $group] x y
    $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$y - [[$driver getMaster] getHeight] / 2}]
    $driver setPlacementStatus PLACED
    incr gate_count
  }
}
utl::info FLW 922 "pre_cts: [llength $gates] clock gates split into $gate_count, at most $gate_fanout registers each"

# UNGATED REGISTER TAPS
# Registers without a clock gate are grouped in the same way, and each group gets a buffer at
# its centre in place of a gate, so that the root net carries only gate-level pins.
set tap_name [expr {[info exists ::env(CTS_TAP_MASTER)] ? $::env(CTS_TAP_MASTER) : "BUFx4f_ASAP7_75t_L"}]
set tap_master [[ord::get_db] findMaster $tap_name]
if {$tap_master eq "NULL"} {
  error "pre_cts: no tap master $tap_name"
}
set root [$block findNet clk]
set registers {}
foreach load [dcs_clock_loads $root] {
  set master [[[[lindex $load 0] getInst] getMaster] getName]
  if {![string match ICG* $master]} {
    lappend registers $load
  }
}
set taps 0
foreach group [dcs_groups $registers $gate_fanout $gate_span] {
  set tap [odb::dbInst_create $block $tap_master clkbuf_tap_$taps]
  set net [odb::dbNet_create $block clknet_tap_$taps]
  $net setSigType CLOCK
  [$tap findITerm A] connect $root
  [$tap findITerm Y] connect $net
  foreach load $group {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  lassign [dcs_centre $group] x y
  $tap setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  incr taps
}
utl::info FLW 923 "pre_cts: [llength $registers] ungated registers on $taps tap buffers"

# SCAN CHAINS BY CLOCK GROUP
set ::scan_group_centres {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && $net ne $root} {
    set loads [dcs_clock_loads $net]
    if {[llength $loads]} {
      dict set ::scan_group_centres [$net getName] [dcs_centre $loads]
    }
  }
}
source $::env(FLOW_DIR)/scan_stitch.tcl

# LEAF GROUPS
# With CTS_LEAF_FANOUT set, the gates and taps are grouped in the same way, and each group gets
# a clock buffer at its centre, so that the tree builder sees compact groups of even size in
# place of its own clusters. The derivative's own clusters spanned up to 60 um (c8-route-1).
if {[info exists ::env(CTS_LEAF_FANOUT)]} {
  set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_MASTER)]
  if {$leaf_master eq "NULL"} {
    error "pre_cts: no leaf master $::env(CTS_LEAF_MASTER)"
  }
  set leaves 0
  foreach group [dcs_groups [dcs_clock_loads $root] $::env(CTS_LEAF_FANOUT) \
                   [ord::microns_to_dbu $::env(CTS_LEAF_SPAN)]] {
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_group_$leaves]
    set net [odb::dbNet_create $block clknet_group_$leaves]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root
    [$leaf findITerm Y] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    lassign [dcs_centre $group] x y
    $leaf setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
    incr leaves
  }
  utl::info FLW 925 "pre_cts: gates and taps on $leaves leaf buffers, at most $::env(CTS_LEAF_FANOUT) each"
}

# LOAD PADDING
# With CTS_LOAD_MIN set, every clock net below the root that drives fewer pins gets dummy loads
# up to that count, so that a gate with one register is not 20 ps ahead of one with twelve.
if {[info exists ::env(CTS_LOAD_MIN)]} {
  set pad_master [[ord::get_db] findMaster $::env(CTS_LOAD_MASTER)]
  if {$pad_master eq "NULL"} {
    error "pre_cts: no dummy load master $::env(CTS_LOAD_MASTER)"
  }
  set pads 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} {
      continue
    }
    set count 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    for {} {$count < $::env(CTS_LOAD_MIN)} {incr count} {
      set pad [odb::dbInst_create $block $pad_master clkload_pad_$pads]
      [$pad findITerm A] connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      incr pads
    }
  }
  utl::info FLW 926 "pre_cts: $pads dummy loads bring every clock net to $::env(CTS_LOAD_MIN) pins"
}

# TEST-ENABLE NETS
# Each gate copy shares its gate's test enable, so a test-enable net of the placement's buffer tree
# can reach about 100 pins in a box of 8 x 8 um. Routed, such a net is a chain of pins and vias: in
# c8-route-3 a BUFx24 drove 97 gate copies at 20.3 ps and the last pin saw 429.6 ps (se-trace-1).
# Where the configuration sets ENABLE_FANOUT, every net that drives a test-enable pin (SE of a gate
# or a scan flop) and has more loads is split by place into groups of at most ENABLE_FANOUT pins
# within ENABLE_SPAN um (half perimeter), each behind an ENABLE_BUFFER at its centre. Only these
# nets change: a fanout limit in the constraints would bind every net in the later stages' repairs.
if {[env_var_exists_and_non_empty ENABLE_FANOUT]} {
  set enable_master [[ord::get_db] findMaster $::env(ENABLE_BUFFER)]
  if {$enable_master eq "NULL"} {
    error "pre_cts: no enable buffer master $::env(ENABLE_BUFFER)"
  }
  set enable_nets {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict set enable_nets [[$pin getNet] getName] [$pin getNet]
    }
  }
  set enable_split 0
  set enable_buffers 0
  set enable_widest 0
  dict for {name net} $enable_nets {
    set loads [dcs_clock_loads $net]
    set enable_widest [expr {max($enable_widest, [llength $loads])}]
    if {[llength $loads] <= $::env(ENABLE_FANOUT)} {
      continue
    }
    foreach group [dcs_groups $loads $::env(ENABLE_FANOUT) [ord::microns_to_dbu $::env(ENABLE_SPAN)]] {
      set buffer [odb::dbInst_create $block $enable_master enable_buf_$enable_buffers]
      set group_net [odb::dbNet_create $block enable_net_$enable_buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $group_net
      }
      lassign [dcs_centre $group] x y
      $buffer setLocation [expr {$x - [$enable_master getWidth] / 2}] [expr {$y - [$enable_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr enable_buffers
    }
    incr enable_split
  }
  utl::info FLW 963 "pre_cts: [dict size $enable_nets] test-enable nets (at most $enable_widest loads); $enable_split split by $enable_buffers buffers into groups of at most $::env(ENABLE_FANOUT) within $::env(ENABLE_SPAN) um"
}

# ENABLE NETS
# The copies load each enable and test enable with more pins and longer wire.
estimate_parasitics -placement
if {[env_var_exists_and_non_empty SLEW_MARGIN]} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
} else {
  repair_design
}
