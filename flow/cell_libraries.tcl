# Standard-cell Liberty files of one corner, named in full, in the order that synthesis read them. The kit has two
# releases of SIMPLE RVT at FF, and the earlier one matches the rest and sign-off.

proc cell_libraries {lib_dir corner} {
    set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    set files {}
    foreach vt {L SL R} {
        dict for {group release} $releases {
            set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
            set path $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.$suffix
            if {![file exists $path]} {
                error "missing cell library $path"
            }
            lappend files $path
        }
    }
    return $files
}
