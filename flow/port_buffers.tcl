# Port buffers
# The stitch stage gives each data port a buffer of its own and marks it dont_touch, so that setup
# repair can't remove it. Hold repair, which never removes a buffer, stops on a port whose only load
# is a dont_touch cell (RSZ-3009, insert_buffer with no loads), so it runs with the marks lifted.

# Marks every BUFx2 on a port's net dont_touch and returns their count.
proc mark_port_buffers {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
                $inst setDoNotTouch 1
                incr count
            }
        }
    }
    return $count
}

# Runs script in the caller's frame with the dont_touch marks lifted, then sets them again.
proc with_port_buffers_free {script} {
    set marked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend marked $inst
        }
    }
    set failed [catch {uplevel 1 $script} message options]
    foreach inst $marked {
        $inst setDoNotTouch 1
    }
    return -options $options $message
}

# global_connect skips dont_touch cells (ODB-0383), which left the port buffers' supply pins
# unconnected, so they get them with the marks lifted. Called before each save from the stitch stage on.
proc connect_port_buffer_supplies {} {
    with_port_buffers_free {global_connect}
}
