# fixed cells
# the hit input registers stand fixed beside their pins (see global placement). A repair may resize one, and the
# larger cell then either overlapped its neighbour (DPL-0033 at fcb0da1) or, legalized, moved: at 0f6a7a5 the
# register of hit_lead_fine[135] ended 151.3 um from its pin (limit 150). A repair keeps its buffers, but every
# fixed cell that it resized gets its own master back in place, so that the fixed cells never move
proc fixed_masters {} {
  set fixed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      dict set fixed [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $fixed
}

proc restore_fixed_masters {fixed} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name master} $fixed {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      utl::info FLW 113 "[$inst getName]: resized to [[$inst getMaster] getName], given back $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  utl::info FLW 114 "$restored fixed cells given back their masters"
}
