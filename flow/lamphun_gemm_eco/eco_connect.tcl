# ==============================================================================
# eco_connect.tcl : spare connections of the ID fix on the routed top
# ==============================================================================

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set log [open $::env(ECO_CHANGES) w]

# Rule markers of the start layout, which the fix must leave as they are
detailed_route -check_only -output_drc $::env(ECO_START_DRC)

proc say {line} {
    global log
    puts $line
    puts $log $line
    flush $log
}

# Each row: action instance pin from to, then a note
set rows {}
set source [open $::env(ECO_CONNECTIONS) r]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5} {
        error "eco_connect: short row: $line"
    }
    lappend rows [lrange $fields 0 4]
}
close $source

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_connect: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_connect: no net $name"
    }
    return $net
}

proc flag_owner {name} {
    global block
    set inst [$block findInst $name]
    set net [$block findNet $name]
    if {($inst eq "NULL") == ($net eq "NULL")} {
        error "eco_connect: $name must name exactly one instance or net"
    }
    if {$inst ne "NULL"} {
        return [list instance $inst]
    }
    return [list net $net]
}

# ------------------------------------------------------------------------------
# Edits in list order
# ------------------------------------------------------------------------------
# The database refuses a pin change on a dont_touch instance or net, so each
# flag that the list does not clear first stops the stage here.
set touched [dict create]
set used [dict create]
foreach row $rows {
    lassign $row action name pin from to
    switch -- $action {
        clear - set {
            lassign [flag_owner $name] kind owner
            $owner setDoNotTouch [expr {$action eq "set"}]
            say "dont_touch $action $kind $name"
        }
        join - move {
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco_connect: no pin $name/$pin"
            }
            set old [$iterm getNet]
            set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
            if {$old_name ne $from} {
                error "eco_connect: $name/$pin is on $old_name, the list says $from"
            }
            set net [$block findNet $to]
            if {$net eq "NULL"} {
                if {![string match eco_id_* $to]} {
                    error "eco_connect: no net $to"
                }
                set net [odb::dbNet_create $block $to]
                $net setSigType SIGNAL
                say "net created $to"
            }
            if {$old ne "NULL"} {
                $iterm disconnect
                dict set touched $from 1
            }
            $iterm connect $net
            dict set touched $to 1
            if {$action eq "join"} {
                dict set used $name 1
            }
            say "$action $name/$pin $from -> $to"
        }
        default {
            error "eco_connect: unknown action $action"
        }
    }
}

# ------------------------------------------------------------------------------
# Checks of the result
# ------------------------------------------------------------------------------
# Every new net has one driver and a load, and no used spare keeps a tie.
dict for {name value} $touched {
    set net [find_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "eco_connect: net $name has $drivers drivers and $loads loads"
    }
}
dict for {name value} $used {
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_lo* [$net getName]]} {
            error "eco_connect: $name/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------
set names [lsort [dict keys $touched]]
foreach name $names {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    say "wire removed $name"
}
set out [open $::env(ECO_TOUCHED) w]
puts $out [join $names "\n"]
close $out

# ------------------------------------------------------------------------------
# State that DEF does not carry
# ------------------------------------------------------------------------------
set out [open $::env(ECO_STATE) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out "dont_touch instance [$inst getName]"
    }
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED COVER}} {
        puts $out "status [$inst getName] $status"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $out "dont_touch net [$net getName]"
    }
}
close $out
close $log

write_def $::env(ECO_PATCHED_DEF)
