# metal5 stripes on the rails
# Metal5 runs east to west like the Metal1 rails, so each stripe lies on a
# rail of its own net. The grid builder cannot draw them: a stripe blocks its
# via stacks from the rail below to TopMetal1 (PDN-0178, then PDN-0179), and
# a Metal1 to Metal5 connection along a rail becomes one via array as long as
# the rail, a wall across Metal2 to Metal4. So the stripes are added after
# the grid, and the grid's own stack joins each stripe to its rail under
# every TopMetal1 stripe that crosses it. Under a TopMetal1 stripe of the
# same net that stack also reaches TopMetal1.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rails_per_stripe 5
set stripe_width [expr {int(1.0 * $dbu)}]

# rails and TopMetal1 stripes of the core grid
set rails {}
set columns {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[$box getTechLayer] eq $metal1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list $net_name $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box getTechLayer] eq $top_metal1} {
                set column [list $net_name [$box xMin] [$box xMax]]
                if {[lsearch -exact $columns $column] < 0} {
                    lappend columns $column
                }
            }
        }
    }
}

# vias from Metal1 up to Metal5 that the grid put on a rail under a column
proc rail_stack {swire column_min column_max y} {
    set stack {}
    foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
            continue
        }
        set via [$box getBlockVia]
        if {[lsearch {Metal1 Metal2 Metal3 Metal4} [[$via getBottomLayer] getName]] < 0} {
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {([$box yMin] + [$box yMax]) / 2 == $y && $x > $column_min && $x < $column_max} {
            lappend stack [list $via [expr {$x - $column_min}]]
        }
    }
    return $stack
}

set stripes 0
set stacks 0
foreach rail $rails {
    lassign $rail net_name swire x_min y_min x_max y_max
    set y [expr {($y_min + $y_max) / 2}]
    if {int(round(double($y - $core_bottom) / $row_height)) % $rails_per_stripe != 0} {
        continue
    }
    odb::dbSBox_create $swire $metal5 $x_min [expr {$y - $stripe_width / 2}] $x_max [expr {$y + $stripe_width / 2}] STRIPE
    incr stripes

    # the stack under a column of the same net, copied under the others
    set stack {}
    foreach column $columns {
        lassign $column column_net column_min column_max
        if {$column_net eq $net_name && $column_min >= $x_min && $column_max <= $x_max} {
            set stack [rail_stack $swire $column_min $column_max $y]
            break
        }
    }
    if {[llength $stack] != 4} {
        error "metal5 stripes: [llength $stack] vias under the $net_name stripe at y = [expr {double($y) / $dbu}] um, not 4"
    }
    foreach column $columns {
        lassign $column column_net column_min column_max
        if {$column_net eq $net_name || $column_min < $x_min || $column_max > $x_max} {
            continue
        }
        foreach via $stack {
            lassign $via definition offset
            odb::dbSBox_create $swire $definition [expr {$column_min + $offset}] $y STRIPE
        }
        incr stacks
    }
}
puts "metal5 stripes: $stripes on rails, $stacks stacks under the other net's columns"
