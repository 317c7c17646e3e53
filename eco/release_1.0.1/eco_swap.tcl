# cells of the same function, smallest first, same flavour first
set like_cells {
  XOR2xp5 {XOR2x1 XOR2x2}
  XNOR2xp5 {XNOR2x1 XNOR2x2}
}

# FAx1, HAxp5 and MAJIxp5 come in one size only, so each is rebuilt from
# allowed gates of its own flavour. A gate is cell, output and input pairs of
# gate pin and source, where an upper-case name is a pin of the banned cell
# and a lower-case one a net between the new gates. Both outputs of FAx1 and
# HAxp5 are inverted (CON and SN).
set rebuilt_cells {
  FAx1 {
    {XNOR2x1 half {A A B B}}
    {XOR2x1 SN {A half B CI}}
    {MAJx2 carry {A A B B C CI}}
    {INVx1 CON {A carry}}
  }
  HAxp5 {
    {NAND2x1 CON {A A B B}}
    {XNOR2x1 SN {A A B B}}
  }
  MAJIxp5 {
    {MAJx2 majority {A A B B C C}}
    {INVx1 Y {A majority}}
  }
}

proc cell_counts { names } {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [lsearch -exact $names $master] >= 0 } {
      dict incr counts $master
    }
  }
  return $counts
}

# replace_banned takes signal_net from routed_repair.tcl, which the kit
# update's ECO sources beside this file.

# Every instance of a banned master is swapped or rebuilt in place; the new
# cells are left PLACED on its origin for the legaliser. Returns the count.
proc replace_banned { banned } {
  global like_cells rebuilt_cells vt_tags
  set block [ord::get_db_block]
  set db [ord::get_db]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [lsearch -exact $banned $master] < 0 } {
      continue
    }
    if { ![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> base tag] } {
      utl::error FLW 40 "banned cell $master has no flavour"
    }
    if { [dict exists $like_cells $base] } {
      set flavours [concat $tag [lsearch -all -inline -not -exact $vt_tags $tag]]
      set swapped 0
      foreach size [dict get $like_cells $base] {
        foreach flavour $flavours {
          set cell [$db findMaster ${size}_ASAP7_75t_$flavour]
          if { $cell ne "NULL" && [$inst swapMaster $cell] } {
            set swapped 1
            break
          }
        }
        if { $swapped } {
          break
        }
      }
      if { !$swapped } {
        utl::error FLW 41 "no allowed cell like [$inst getName] ($master)"
      }
    } elseif { [dict exists $rebuilt_cells $base] } {
      rebuild_cell $inst $tag [dict get $rebuilt_cells $base]
    } else {
      utl::error FLW 42 "no replacement for banned cell $master"
    }
    incr replaced
  }
  return $replaced
}

proc rebuild_cell { inst tag gates } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # gates whose output nobody reads are left out
  set needed {}
  set kept {}
  foreach gate [lreverse $gates] {
    lassign $gate cell output inputs
    if { [dict exists $nets $output] || [lsearch -exact $needed $output] >= 0 } {
      lappend kept $gate
      foreach { pin source } $inputs {
        lappend needed $source
      }
    }
  }

  odb::dbInst_destroy $inst
  set index 0
  foreach gate [lreverse $kept] {
    lassign $gate cell output inputs
    if { ![dict exists $nets $output] } {
      dict set nets $output [odb::dbNet_create $block ${name}_kit_net$index]
    }
    set master [$db findMaster ${cell}_ASAP7_75t_$tag]
    set new [odb::dbInst_create $block $master ${name}_kit$index]
    incr index
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    [$new findITerm Y] connect [dict get $nets $output]
    foreach { pin source } $inputs {
      if { ![dict exists $nets $source] } {
        utl::error FLW 43 "$name: input $source of the banned cell is not connected"
      }
      [$new findITerm $pin] connect [dict get $nets $source]
    }
  }
}
