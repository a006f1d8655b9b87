# Liberty files of one ASAP7 corner

# Return the platform's standard-cell Liberty files for a corner (WC or BC) and
# threshold list, from the file templates that its config.mk defines.
proc platform_liberty {platform corner thresholds} {
    set config [file join $platform config.mk]
    set handle [open $config]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle

    set template ""
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*export\\s+${corner}_NLDM_LIB_FILES_T\\s*\\??=\\s*(.*)$" $line -> files]} {
            set template $files
        }
    }
    if {$template eq ""} {
        error "no ${corner}_NLDM_LIB_FILES_T in $config"
    }

    set found {}
    foreach threshold $thresholds {
        set tag [regsub {VT$} $threshold ""]
        foreach file $template {
            set path [string map [list {$(LIB_DIR)} [file join $platform lib NLDM] PLACEHOLDER $tag] $file]
            if {![file readable $path]} {
                error "cannot read $path"
            }
            lappend found $path
        }
    }
    return $found
}
