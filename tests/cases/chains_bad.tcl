# ------------------------------------------------------------------
# chains_bad.tcl  Stitched block with one lockup latch bypassed
# ------------------------------------------------------------------
# Reads CHECK_DB, a stitched block, and wires the first lockup latch's input
# straight to the SI that it fed, then writes BAD_DB. check_floorplan must
# fail its chains rule (make ci-floorplan).

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set input  [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    break
}

write_db $::env(BAD_DB)
