# supplies of the buffers that timing repair added after the power grid
global_connect

# Repair buffers join no fence, so those that repair put inside one join it here, or
# legalization would push them out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set boxes [lmap box [$region getBoundaries] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] ||
        ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "[$group getName]: $joined cells inside it joined"
}
