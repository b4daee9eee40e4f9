# SPARE CHECK TEST: A BROKEN COPY
# Writes a copy of a final database with one fault of the kind SPARE_BREAK names, for the spare check to fail on,
# and a copy of its chain description (with a spare flop added for the chain fault). The used-pin fault reads the
# used-spare list, SPARE_USED.

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set break $::env(SPARE_BREAK)

# The spares and tie nets are dont_touch, which refuses every edit: lifted here and set again after the edit, so that
# the copy holds only the one fault.
proc keep_spares {value} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match spare_c* [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_c* [$net getName]]} {
            $net setDoNotTouch $value
        }
    }
}
keep_spares 0

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "break: no cell $name"
    }
    return $inst
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "break: no pin $name on [$inst getName]"
    }
    return $iterm
}

set chain_extra ""
switch $break {
    supply {
        # A spare's VDD pin left open, as a global connection that passes over a dont_touch cell leaves it.
        [pin [cell spare_c00_inv0] VDD] disconnect
    }
    input {
        # An input on another cluster's tie net.
        set iterm [pin [cell spare_c00_nor0] A]
        $iterm disconnect
        $iterm connect [$block findNet spare_c01_lo]
    }
    output {
        # A spare output that drives another spare's input.
        set net [odb::dbNet_create $block broken_output]
        [pin [cell spare_c00_inv0] Y] connect $net
        set iterm [pin [cell spare_c00_buf0] A]
        $iterm disconnect
        $iterm connect $net
    }
    flop_clock {
        # A spare flop clocked from a leaf of the tree.
        set leaf [$block findInst [lindex [lsort [lmap inst [$block getInsts] \
            {expr {[string match clkbuf_leaf_* [$inst getName]] ? [$inst getName] : [continue]}}]] 0]]
        set net ""
        foreach iterm [$leaf getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set net [$iterm getNet]
            }
        }
        set iterm [pin [cell spare_c00_dff0] CLK]
        $iterm disconnect
        $iterm connect $net
    }
    chain {
        # A spare flop in the chain description.
        set chain_extra "cell 0 99999 spare_c00_dff0 QN 0"
    }
    master {
        # One spare missing from a cluster.
        odb::dbInst_destroy [cell spare_c00_oai22_0]
    }
    distance {
        # The corner cluster moved 40 um west, which leaves the north-east corner of the core far from any cluster.
        foreach inst [$block getInsts] {
            if {[string match spare_c15_* [$inst getName]]} {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x - [ord::microns_to_dbu 40.0]}] $y
            }
        }
    }
    clock_buffer {
        # A cluster without its spare clock buffer.
        odb::dbInst_destroy [cell spare_c00_clkbuf]
    }
    used_pin {
        # A used spare's input moved onto the net of another used spare's pin in the used-spare list, as a swapped
        # connection would leave it.
        set lines {}
        set file [open $::env(SPARE_USED)]
        foreach line [split [read $file] "\n"] {
            set words [regexp -all -inline {\S+} $line]
            if {[llength $words] == 5 && ![string match "#*" [lindex $words 0]]} {
                lappend lines $words
            }
        }
        close $file
        set moved ""
        foreach line $lines {
            lassign $line name - - pin net
            set iterm [pin [cell $name] $pin]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            foreach other $lines {
                if {[lindex $other 0] ne $name && [lindex $other 4] ne $net} {
                    set moved [list $iterm [$block findNet [lindex $other 4]]]
                    break
                }
            }
            break
        }
        lassign $moved iterm wrong
        if {$moved eq "" || $wrong eq "NULL"} {
            error "break: no used input pin and wrong net found"
        }
        set from [$iterm getNet]
        set kept [list [$from isDoNotTouch] [$wrong isDoNotTouch]]
        $from setDoNotTouch 0
        $wrong setDoNotTouch 0
        $iterm disconnect
        $iterm connect $wrong
        $from setDoNotTouch [lindex $kept 0]
        $wrong setDoNotTouch [lindex $kept 1]
        puts "break: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$from getName]\
            to [$wrong getName]"
    }
    default {
        error "break: no fault named $break"
    }
}

keep_spares 1
write_db $::env(SPARE_OUT)
set in [open $::env(SPARE_CHAINS)]
set out [open $::env(SPARE_CHAINS_OUT) w]
puts -nonewline $out [read $in]
if {$chain_extra ne ""} {
    puts $out $chain_extra
}
close $in
close $out
