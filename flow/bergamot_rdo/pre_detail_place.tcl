# Buffers that repair inserted on the estimator's nets join no group, so the
# detailed placer would have to push them out of the fence. Every cell that
# placement left inside the fence joins its group instead.
set block [ord::get_db_block]
set region [$block findRegion estimator]
set group [lindex [$region getGroups] 0]
set box [lindex [$region getBoundaries] 0]
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
    }
}
puts "pre_detail_place: $joined cells inside the estimator fence joined its group"
