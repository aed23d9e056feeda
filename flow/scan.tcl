# ------------------------------------------------------------------
# scan.tcl  Swap flip-flops to the kit's scan flip-flops
# ------------------------------------------------------------------
# OpenROAD's scan_replace crashes on this kit, so the swap is done on the
# database. Until the chains are stitched after the first global placement,
# each SI is tied back to its own QN, which holds the register in shift.

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan
run_hook scan_pre

set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

proc is_exempt {name} {
    foreach pattern $::scan_exempt {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twin [$master getName]] || [is_exempt [$inst getName]]} {
        if {[$master isSequential] && ![$master isBlock]} {
            incr kept
        }
        continue
    }
    # The scan twin has two more pins, so the instance is made anew under the
    # same name and takes over every connection.
    set name  [$inst getName]
    set wires {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            dict set wires [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]] $name]
    dict for {pin net} $wires {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }

    [$inst findITerm SE] connect $scan_enable
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_hold"]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $output
    incr swapped
}
puts "scan: $swapped flip-flops swapped, $kept sequential cells kept"

run_hook scan_post
save_stage 2_scan
